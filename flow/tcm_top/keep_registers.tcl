# ----------------------------------------------------------------------------
# keep_registers.tcl : every RTL register kept under its own name
# ----------------------------------------------------------------------------

# Arrays as registers
# Unpacked arrays (the credit counters, the B and R ID queues) are read as
# memories. Mapped later, they were widened to two words and had their read
# address flops copied, so their registers lost the RTL's names. They are
# mapped here instead, one register per element.
yosys proc
memory_collect
memory_map

# One flip-flop per bit
# wreduce merges equal bits of one wide flip-flop even when it is kept, as
# with ls_write[1:0], so every flip-flop is split into bits first.
simplemap {t:$dff} {t:$dffe} {t:$adff} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$aldffe} {t:$dffsr} {t:$dffsre}

# Flip-flops that nothing reads, such as a loop's local variable, go before
# they are kept.
opt_clean
setattr -set keep 1 {t:$_*DFF*}
