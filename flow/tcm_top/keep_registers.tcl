# ----------------------------------------------------------------------------
# keep_registers.tcl : no merging of equal flip-flops in synthesis
# ----------------------------------------------------------------------------
setattr -set keep 1 {t:$dff} {t:$aldff} {t:$adff} {t:$dffe} {t:$sdff} {t:$sdffe}
