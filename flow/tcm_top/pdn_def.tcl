# ----------------------------------------------------------------------------
# pdn_def.tcl : the power grid stage as 7_final.def, for make top-pdn-drc
# ----------------------------------------------------------------------------
read_db $::env(TOP_BUILD)/3_pdn.odb
write_def $::env(TOP_BUILD)/7_final.def
