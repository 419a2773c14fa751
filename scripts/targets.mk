# ----------------------------------------------------------------------------
# targets.mk : own target checks and flat timing
# ----------------------------------------------------------------------------
TARGETS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT         ?= $(abspath $(TARGETS_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
STA          ?= sta

# The furthest stage of each level unless a database is named.
TARGETS_STAGES   := 7_final 6_route 5_cts 4_place 3_pdn 2_floorplan
TILE_TARGETS_DB  ?= $(firstword $(wildcard $(foreach stage,$(TARGETS_STAGES),$(ROOT)/build/tcm_tile/$(stage).odb)))
TOP_TARGETS_DB   ?= $(firstword $(wildcard $(foreach stage,$(TARGETS_STAGES),$(ROOT)/build/tcm_top/$(stage).odb)))

# $(1) level, $(2) database
TARGETS_RUN = cd $(ROOT) && TARGETS_LEVEL=$(1) TARGETS_DB=$(2) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
              $(OPENROAD) -no_init -no_splash -threads 4 -exit $(TARGETS_DIR)/check_targets.tcl

# ============================================================================
# Targets outside sign-off
# ============================================================================

.PHONY: check-targets-tile check-targets-top

check-targets-tile:
	@test -n "$(TILE_TARGETS_DB)" || { echo "check-targets-tile: no tile database in build/tcm_tile"; exit 1; }
	$(call TARGETS_RUN,tcm_tile,$(TILE_TARGETS_DB))

check-targets-top:
	@test -n "$(TOP_TARGETS_DB)" || { echo "check-targets-top: no top database in build/tcm_top"; exit 1; }
	$(call TARGETS_RUN,tcm_top,$(TOP_TARGETS_DB))

# ============================================================================
# Flat timing
# ============================================================================

# FLAT_PARASITICS=signoff reads both levels' final netlists and SPEF from
# their sign-off runs. FLAT_PARASITICS=estimated first writes them from the
# latest databases with placement estimates, for use before anything is
# routed; its figures are no sign-off.
FLAT_PARASITICS ?= signoff
FLAT_MODES      := func shift
FLAT_CORNERS    := slow fast
FLAT_WORK       ?= $(ROOT)/build/targets/flat_timing

# $(1) level, $(2) database
FLAT_VIEW_RUN   = cd $(ROOT) && FLAT_LEVEL=$(1) FLAT_DB=$(2) FLAT_WORK=$(FLAT_WORK) FLAT_PARASITICS=estimated \
                  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                  $(OPENROAD) -no_init -no_splash -threads 4 -exit $(TARGETS_DIR)/flat_timing.tcl

.PHONY: flat-timing

# A sign-off run's --out folder of each level; empty is sign-off's default.
FLAT_SIGNOFF_TCM_TOP  ?=
FLAT_SIGNOFF_TCM_TILE ?=

flat-timing:
	@mkdir -p $(FLAT_WORK)
ifeq ($(FLAT_PARASITICS),estimated)
	@test -n "$(TILE_TARGETS_DB)" -a -n "$(TOP_TARGETS_DB)" || { echo "flat-timing: a level has no database"; exit 1; }
	$(call FLAT_VIEW_RUN,tcm_tile,$(abspath $(TILE_TARGETS_DB))) > $(FLAT_WORK)/estimated_tcm_tile.log
	$(call FLAT_VIEW_RUN,tcm_top,$(abspath $(TOP_TARGETS_DB))) > $(FLAT_WORK)/estimated_tcm_top.log
endif
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_WORK)/$${mode}_$${corner}.log; \
	    if ( cd $(ROOT) && FLAT_WORK=$(FLAT_WORK) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_PARASITICS=$(FLAT_PARASITICS) \
	         FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	         FLAT_SIGNOFF_TCM_TOP=$(FLAT_SIGNOFF_TCM_TOP) FLAT_SIGNOFF_TCM_TILE=$(FLAT_SIGNOFF_TCM_TILE) \
	         $(STA) -no_init -no_splash -threads 4 -exit $(TARGETS_DIR)/flat_timing.tcl ) > $$log 2>&1 \
	       && grep -q '^PASS ' $$log; then :; else failed=$$((failed + 1)); fi; \
	    grep -E '^(PASS|FAIL|boundary) ' $$log || { echo "FAIL  flat $$mode $$corner: no result, see $$log"; tail -3 $$log; }; \
	  done; \
	done; \
	echo "flat timing: $$failed of 4 runs failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Bus plan
# ============================================================================

TOP_ROUTE_DB ?= $(ROOT)/build/tcm_top/7_final.odb

.PHONY: bus-plan

bus-plan:
	@test -f $(TOP_ROUTE_DB) || { echo "bus-plan: no routed top in $(TOP_ROUTE_DB)"; exit 1; }
	@mkdir -p $(ROOT)/build/targets
	cd $(ROOT) && $(OPENROAD) -python -no_splash -exit $(TARGETS_DIR)/bus_plan.py $(TOP_ROUTE_DB) \
	  --table $(ROOT)/build/targets/bus_plan_table.rst

# ============================================================================
# Tile port budgets
# ============================================================================

# The tile is timed alone first, as it was signed off, for the times that
# its SDC allows at each port. The top is then timed against them at every
# tile position, on its extracted parasitics where the final SPEF exists and
# on placement estimates otherwise. The scan ports are judged in the shift
# mode of both levels and every other port in the functional mode.
BUDGET_DB      ?= $(ROOT)/build/tcm_top/7_final.odb
BUDGET_TILE_DB ?= $(ROOT)/build/tcm_tile/$(or $(TILE_VIEW_SOURCE),7_final).odb
BUDGET_VIEWS   ?= $(or $(TOP_TILE_VIEWS),$(ROOT)/build/tcm_tile/views)
BUDGET_WORK    ?= $(ROOT)/build/targets/tile_budgets
BUDGET_MODES   := func shift

# $(1) the level's variables
BUDGET_RUN = cd $(ROOT) && $(1) BUDGET_WORK=$(BUDGET_WORK) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
             $(OPENROAD) -no_init -no_splash -threads 4 -exit $(TARGETS_DIR)/tile_budgets.tcl

# Every mode of a level is timed in a session of its own, because OpenSTA
# can't remove the input delays with a reference pin that the SDCs set once
# a clock tree is built.
BUDGET_TILE_VARS = BUDGET_LEVEL=tcm_tile BUDGET_TILE_DB=$(BUDGET_TILE_DB) TILE_BUILD=$(dir $(BUDGET_TILE_DB)) \
                   TILE_FLOW=$(ROOT)/flow/tcm_tile
BUDGET_TOP_VARS  = BUDGET_LEVEL=tcm_top BUDGET_DB=$(BUDGET_DB) TOP_BUILD=$(dir $(BUDGET_DB)) \
                   TOP_FLOW=$(ROOT)/flow/tcm_top TOP_TILE_VIEWS=$(BUDGET_VIEWS) TOP_MAX_LAYER=$(or $(TOP_MAX_LAYER),M7)

# $(1) level, $(2) the level's variables
BUDGET_MODE_RUNS = for mode in $(BUDGET_MODES); do \
                     log=$(BUDGET_WORK)/$(1)_$$mode.log; \
                     ( $(call BUDGET_RUN,$(2) BUDGET_MODE=$$mode) ) > $$log 2>&1 \
                       || { grep -E '^(FAIL|Error)' $$log || tail -3 $$log; exit 1; }; \
                     grep '^tile_budgets:' $$log; \
                   done

.PHONY: tile-budgets

tile-budgets:
	@test -f $(BUDGET_DB) || { echo "FAIL  tile budgets: no top database $(BUDGET_DB)"; exit 1; }
	@test -f $(BUDGET_TILE_DB) || { echo "FAIL  tile budgets: no tile database $(BUDGET_TILE_DB)"; exit 1; }
	@test -f $(BUDGET_VIEWS)/tcm_tile_slow.lib || { echo "FAIL  tile budgets: no tile views in $(BUDGET_VIEWS)"; exit 1; }
	@mkdir -p $(BUDGET_WORK)
	@rm -f $(BUDGET_WORK)/tile_ports_*.tcl $(BUDGET_WORK)/top_*.tcl $(BUDGET_WORK)/tile_budgets_table.rst
	@$(call BUDGET_MODE_RUNS,tile,$(BUDGET_TILE_VARS))
	@$(call BUDGET_MODE_RUNS,top,$(BUDGET_TOP_VARS))
	@$(call BUDGET_RUN,BUDGET_LEVEL=report) > $(BUDGET_WORK)/report.log 2>&1; \
	  status=$$?; \
	  grep -E '^(untimed|missed|PASS|FAIL) ' $(BUDGET_WORK)/report.log \
	    || { echo "FAIL  tile budgets: no result, see $(BUDGET_WORK)/report.log"; tail -3 $(BUDGET_WORK)/report.log; exit 1; }; \
	  grep '^tile_budgets: table' $(BUDGET_WORK)/report.log; \
	  exit $$status

# ============================================================================
# Cells by unit
# ============================================================================

# Each level is synthesized twice with its own ORFS settings, once flat as
# in the flow and once with every module kept, in folders of its own. The
# tile's views are those of the top's synthesis.
UNIT_WORK   ?= $(ROOT)/build/unit_cells
UNIT_TABLE  ?= $(ROOT)/doc/unit_cells_table.rst
UNIT_LEVELS := tcm_tile tcm_top
UNIT_KINDS  := flat hier

# $(1) level, $(2) kind, $(3) 1 to keep the hierarchy
UNIT_SYNTH = MAKEFLAGS= make --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk TILE_VIEWS=$(TOP_TILE_VIEWS) \
               WORK_HOME=$(UNIT_WORK)/$(1)/$(2) FLOW_VARIANT=$(2) \
               RESULTS_DIR=$(UNIT_WORK)/$(1)/$(2) LOG_DIR=$(UNIT_WORK)/$(1)/$(2)/logs \
               REPORTS_DIR=$(UNIT_WORK)/$(1)/$(2)/reports OBJECTS_DIR=$(UNIT_WORK)/$(1)/$(2)/objects \
               NUM_CORES=2 DONT_USE_CELLS='$(TOP_DONT_USE)' \
               SYNTH_HIERARCHICAL=$(3) SYNTH_MINIMUM_KEEP_SIZE=0 \
               $(UNIT_WORK)/$(1)/$(2)/1_2_yosys.v

.PHONY: unit-cells

unit-cells: top-views
	@test -f $(TOP_TILE_VIEWS)/tcm_tile_slow.lib || { echo "unit-cells: no tile views in $(TOP_TILE_VIEWS)"; exit 1; }
	@rm -rf $(UNIT_WORK)
	@for level in $(UNIT_LEVELS); do \
	  for kind in $(UNIT_KINDS); do \
	    mkdir -p $(UNIT_WORK)/$$level/$$kind; \
	    hierarchical=0; [ $$kind = hier ] && hierarchical=1; \
	    echo "unit-cells: $$level $$kind"; \
	    $(call UNIT_SYNTH,$$level,$$kind,$$hierarchical) > $(UNIT_WORK)/$$level/$$kind/synth.log 2>&1 \
	      || { tail -5 $(UNIT_WORK)/$$level/$$kind/synth.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) $(TARGETS_DIR)/unit_cells.py $(UNIT_WORK) --table $(UNIT_TABLE)

# ============================================================================
# Shift exceptions
# ============================================================================

# Whether the shift mode's two scan_enable false paths remove paths, on the
# netlist of a sign-off run's --out folder (scripts/check_shift_exceptions.tcl).
SHIFT_SIGNOFF_TOP ?= build/signoff/tcm_top
SHIFT_WORK        := $(ROOT)/build/targets/shift_exceptions
SHIFT_RUN = cd $(ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SHIFT_NETLIST=$(SHIFT_SIGNOFF_TOP)/layout/final.v \
              SHIFT_TILE_LIB=$(ROOT)/build/tcm_tile/views/tcm_tile_slow.lib SHIFT_WORK=$(SHIFT_WORK) SHIFT_WITHOUT=$(1) \
              $(STA) -no_init -no_splash -threads 4 -exit $(TARGETS_DIR)/check_shift_exceptions.tcl

.PHONY: check-shift-exceptions
check-shift-exceptions:
	@mkdir -p $(SHIFT_WORK)
	$(call SHIFT_RUN,0) > $(SHIFT_WORK)/with.log 2>&1 || { tail -3 $(SHIFT_WORK)/with.log; exit 1; }
	$(call SHIFT_RUN,1) > $(SHIFT_WORK)/without.log 2>&1 || { tail -3 $(SHIFT_WORK)/without.log; exit 1; }
	@failed=0; \
	for pair in "clk apb_pclk" "apb_pclk clk"; do \
	  with=$$(grep "^COUNT $$pair " $(SHIFT_WORK)/with.log | awk '{print $$4}'); \
	  without=$$(grep "^COUNT $$pair " $(SHIFT_WORK)/without.log | awk '{print $$4}'); \
	  if [ -n "$$with" ] && [ -n "$$without" ] && [ "$$with" -eq 0 ] && [ "$$without" -gt 0 ]; then r=PASS; else r=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$r  false path $$pair through scan_enable: $${with:-none} SE endpoints with it, $${without:-none} without it"; \
	done; \
	echo "shift exceptions: $$failed of 2 failed"; \
	[ $$failed -eq 0 ]
