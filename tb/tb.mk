# ------------------------------------------------------------------
# tb.mk : Verilator build and runs of the top-level testbench
# ------------------------------------------------------------------

BENCH_DIR    ?= build/bench
BENCH_PERIOD ?= 1.111
BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_32x46.v tb/models/ICGx1_ASAP7_75t_R.v
BENCH_RTL    := rtl/tcm_pkg.sv $(filter-out rtl/tcm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB     := tb/tcm_bench_pkg.sv tb/tcm_top_tb.sv
BENCH_SIM    := $(BENCH_DIR)/obj/tcm_top_tb

.PHONY: bench-build bench-run

bench-build: $(BENCH_SIM)

$(BENCH_SIM): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module tcm_top_tb \
	  -Mdir $(BENCH_DIR)/obj -o tcm_top_tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

# One run per line of tb/runs.txt. A run passes only when its last line, after Verilator's own closing
# lines (which start with "- "), is BENCH PASS. A failed run shows its BENCH FAIL line, or the first error
# when a design assertion stopped it.
bench-run: bench-build
	@status=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_SIM) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS  $$name  $$ms ms"; \
	  else \
	    echo "FAIL  $$name  $$ms ms: $$(grep -m 1 -E 'BENCH FAIL|%Error' $$log || echo "$$last")"; \
	    status=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	done < tb/runs.txt; \
	exit $$status
