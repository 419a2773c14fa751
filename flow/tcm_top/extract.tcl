# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed top database, in a session of its own
# ----------------------------------------------------------------------------
# extract_parasitics drops the router's patches from the database it works
# on, so a session that goes on to route or write the database reads its
# parasitics from here instead: with the patches gone, the trim's detailed
# route of run r16 found over two million violations. The cut layers take
# the kit's via resistances (platforms/asap7/setRC.tcl, in ohms), which the
# extraction otherwise leaves at 0.
read_db $::env(EXTRACT_DB)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
