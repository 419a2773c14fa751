# ----------------------------------------------------------------------------
# top.mk : make targets of the top-level flow
# ----------------------------------------------------------------------------
TOP_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT       ?= $(abspath $(TOP_MK_DIR)/..)
FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad

TOP_FLOW   := $(TOP_MK_DIR)/tcm_top
TOP_BUILD  := $(ROOT)/build/tcm_top
TOP_STAMP  := $(TOP_BUILD)/stamps
TILE_OUT   := $(ROOT)/build/tcm_tile

# ============================================================================
# Settings
# ============================================================================

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from a
# design's config, so the whole list is given on make's command line.
TOP_DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_SYNTH_CORES  := 4
TOP_THREADS      := 8

# Placement runs side by side with other experiments, at 6 threads. Results
# repeat only at a fixed thread count, so each stage keeps its own.
top-floorplan top-pdn top-global top-place: TOP_THREADS = 6
# The detailed route runs alone on the machine's 15 cores. A variable of its
# own, since a target's setting would pass on to the stages it depends on.
TOP_ROUTE_THREADS := 14
TOP_MAX_LAYER    := M7

# The routed tile's own views once the tile flow has written them, else an
# abstract of the furthest tile stage so far (estimates only).
TOP_TILE_VIEWS ?= $(if $(wildcard $(TILE_OUT)/views/tcm_tile.lef),$(TILE_OUT)/views,$(TOP_BUILD)/tile_views)
TOP_TILE_DB    ?= $(firstword $(wildcard $(TILE_OUT)/4_place.odb $(TILE_OUT)/3_pdn.odb $(TILE_OUT)/2_floorplan.odb))
TOP_TILE_FILES  = $(TOP_TILE_VIEWS)/tcm_tile.lef $(TOP_TILE_VIEWS)/tcm_tile_slow.lib $(TOP_TILE_VIEWS)/tcm_tile_fast.lib

ORFS_TOP = MAKEFLAGS= make --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(TOP_FLOW)/config.mk TILE_VIEWS=$(TOP_TILE_VIEWS) \
             WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=base \
             RESULTS_DIR=$(TOP_BUILD) LOG_DIR=$(TOP_BUILD)/logs \
             REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects \
             NUM_CORES=$(TOP_SYNTH_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_OPENROAD = cd $(ROOT) && \
               TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
               PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
               $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit

TOP_SETUP = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/tcm_top.sdc $(TOP_TILE_FILES)

# ============================================================================
# Content stamps
# ============================================================================

# As in the tile flow: a stage runs again only when the hash of its input
# files and of its command differs from its stamp. File dates are never
# read. $(1) stage, $(2) inputs, $(3) output, $(4) command.
define top_stage
	@mkdir -p $(TOP_STAMP) $(TOP_BUILD)/logs
	@hash=$$( { sha256sum $(2) | cut -d' ' -f1; echo '$(subst ','\'',$(4))'; } | sha256sum | cut -c1-32 ); \
	if [ -f $(3) ] && [ "$$(cat $(TOP_STAMP)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "top $(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  echo "top $(1): running"; \
	  rm -f $(TOP_STAMP)/$(1); \
	  start=$$(date +%s); \
	  { $(4); } || exit 1; \
	  echo "top $(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(TOP_STAMP)/$(1); \
	fi
endef

# ============================================================================
# Stages
# ============================================================================

.PHONY: top-views top-synth top-floorplan top-pdn top-global top-place top-picture top-floorplan-picture top-check top-cts top-groute top-route top-eco top-eco-route top-trim top-trim-repair top-hold top-final top-zoom top-pdn-drc top-ir-probe

# One session per corner, each from the tile's SDC without its driving cell.
TOP_VIEW_RUN = TILE_DB=$(TOP_TILE_DB) TILE_SDC=$(ROOT)/flow/tcm_tile/tcm_tile.sdc \
               TILE_VIEWS=$(TOP_TILE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
               $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit

top-views:
ifeq ($(TOP_TILE_VIEWS),$(TOP_BUILD)/tile_views)
	@test -n "$(TOP_TILE_DB)" || { echo "top views: no tile database in $(TILE_OUT)"; exit 1; }
	@mkdir -p $(TOP_TILE_VIEWS)
	$(call top_stage,views,$(TOP_TILE_DB) $(ROOT)/flow/tcm_tile/tcm_tile.sdc $(TOP_FLOW)/tile_views.tcl,\
	  $(TOP_TILE_VIEWS)/tcm_tile_fast.lib,\
	  for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner $(TOP_VIEW_RUN) -log $(TOP_BUILD)/logs/0_views_$$corner.log \
	      $(TOP_FLOW)/tile_views.tcl >/dev/null || exit 1; \
	  done)
else
	@echo "top views: the tile's own views in $(TOP_TILE_VIEWS)"
endif

# The RTL list comes from config.mk through ORFS, so it is kept in one place.
top-synth: top-views
	$(eval TOP_RTL := $(shell $(ORFS_TOP) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p'))
	@test -n "$(TOP_RTL)" || { echo "top synth: no RTL list from config.mk"; exit 1; }
	$(call top_stage,synth,$(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/keep_registers.tcl $(TOP_FLOW)/tcm_top.sdc,$(TOP_BUILD)/1_synth.v,\
	  rm -f $(TOP_BUILD)/1_* $(TOP_BUILD)/clock_period.txt $(TOP_BUILD)/mem*.json && \
	  $(ORFS_TOP) synth && cp $(TOP_BUILD)/1_2_yosys.v $(TOP_BUILD)/1_synth.v)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_STAMP)/synth $(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl,\
	  $(TOP_BUILD)/2_floorplan.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log $(TOP_FLOW)/floorplan.tcl >/dev/null)

top-pdn: top-floorplan
	$(call top_stage,pdn,$(TOP_STAMP)/floorplan $(TOP_SETUP) $(TOP_FLOW)/pdn.tcl,\
	  $(TOP_BUILD)/3_pdn.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_pdn.log $(TOP_FLOW)/pdn.tcl >/dev/null)

top-global: top-pdn
	$(call top_stage,global,$(TOP_STAMP)/pdn $(TOP_SETUP) $(TOP_FLOW)/global.tcl \
	  $(TOP_FLOW)/scan_swap.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/stations.tcl $(TOP_FLOW)/port_buffers.tcl,\
	  $(TOP_BUILD)/4_1_global.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_1_global.log $(TOP_FLOW)/global.tcl >/dev/null)

top-place: top-global
	$(call top_stage,place,$(TOP_STAMP)/global $(TOP_SETUP) $(TOP_FLOW)/place.tcl,\
	  $(TOP_BUILD)/4_place.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_place.log $(TOP_FLOW)/place.tcl >/dev/null)

# A picture of any top database, for the run records:
# make top-picture TOP_PICTURE_DB=4_place
TOP_PICTURE_DB ?= 4_place
top-picture:
	cd $(ROOT) && echo "read_db $(TOP_BUILD)/$(TOP_PICTURE_DB).odb; write_def $(TOP_BUILD)/$(TOP_PICTURE_DB).def" | \
	  $(OPENROAD) -no_init -no_splash -exit >/dev/null
	$(KLAYOUT) -zz -rd source=$(TOP_BUILD)/$(TOP_PICTURE_DB).def -rd target=$(TOP_BUILD)/tcm_top_$(TOP_PICTURE_DB).png \
	  -rd width=520 -rd height=1560 -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd tile_lef=$(TOP_TILE_VIEWS)/tcm_tile.lef -r $(TOP_FLOW)/picture.py

# The top's cells by what they are, its macros, keep-out and pins, from
# any top database (runs/tcm_top_r12_floorplan.png is r12's):
# make top-floorplan-picture TOP_FLOORPLAN_DB=build/tcm_top_r12/7_final.odb
TOP_FLOORPLAN_DB  ?= $(TOP_BUILD)/7_final.odb
TOP_FLOORPLAN_PNG ?= $(TOP_BUILD)/tcm_top_floorplan.png
top-floorplan-picture:
	@mkdir -p $(TOP_BUILD)
	cd $(ROOT) && $(OPENROAD) -python -exit $(TOP_FLOW)/floorplan_shapes.py \
	  $(TOP_FLOORPLAN_DB) $(TOP_BUILD)/floorplan_shapes.json
	cd $(ROOT) && $(KLAYOUT) -zz -rd shapes=$(TOP_BUILD)/floorplan_shapes.json \
	  -rd target=$(TOP_FLOORPLAN_PNG) -rd height=1100 -r $(TOP_FLOW)/floorplan_picture.py

top-check: top-place
	cd $(ROOT) && TOP_MAX_LAYER=$(TOP_MAX_LAYER) $(OPENROAD) -python -exit \
	  $(ROOT)/scripts/check_top_floorplan.py $(TOP_BUILD)/4_place.odb

top-cts: top-place
	$(call top_stage,cts,$(TOP_STAMP)/place $(TOP_SETUP) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/flow_timing.tcl,\
	  $(TOP_BUILD)/5_cts.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_cts.log $(TOP_FLOW)/cts.tcl >/dev/null)

top-groute: top-cts
	$(call top_stage,groute,$(TOP_STAMP)/cts $(TOP_SETUP) $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/flow_timing.tcl,\
	  $(TOP_BUILD)/6_groute.odb,\
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_groute.log $(TOP_FLOW)/groute.tcl >/dev/null)

# A first pass may bound the router and keep its violations:
# make top-final TOP_ROUTE_END_ITER=5 TOP_ROUTE_KEEP_DRC=1
TOP_ROUTE_END_ITER ?=
TOP_ROUTE_KEEP_DRC ?= 0
top-route: top-groute
	$(call top_stage,route,$(TOP_STAMP)/groute $(TOP_SETUP) $(TOP_FLOW)/route.tcl,\
	  $(TOP_BUILD)/6_route.odb,\
	  export TOP_ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) TOP_ROUTE_KEEP_DRC=$(TOP_ROUTE_KEEP_DRC) && \
	  $(subst -threads $(TOP_THREADS),-threads $(TOP_ROUTE_THREADS),$(TOP_OPENROAD)) \
	    -log $(TOP_BUILD)/logs/6_route.log $(TOP_FLOW)/route.tcl >/dev/null)

# The routed database's slew, capacitance, setup and hold misses are
# repaired on its extracted parasitics, and the design is routed again along
# the kept guides. The repair session runs at 6 threads, the count of
# runs/top_route.rst section 21, and its route at the route's count.
TOP_ECO_THREADS := 6
TOP_ECO_OPENROAD = $(subst -threads $(TOP_THREADS),-threads $(TOP_ECO_THREADS),$(TOP_OPENROAD))

top-eco: top-route
	$(call top_stage,eco,$(TOP_STAMP)/route $(TOP_SETUP) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/flow_timing.tcl,\
	  $(TOP_BUILD)/6_eco_groute.odb,\
	  $(TOP_ECO_OPENROAD) -log $(TOP_BUILD)/logs/6_eco.log $(TOP_FLOW)/eco.tcl >/dev/null)

top-eco-route: top-eco
	$(call top_stage,eco_route,$(TOP_STAMP)/eco $(TOP_SETUP) $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/flow_timing.tcl,\
	  $(TOP_BUILD)/6_eco.odb,\
	  export TOP_ROUTE_KEEP_DRC=$(TOP_ROUTE_KEEP_DRC) && \
	  $(subst -threads $(TOP_THREADS),-threads $(TOP_ROUTE_THREADS),$(TOP_OPENROAD)) \
	    -log $(TOP_BUILD)/logs/6_eco_route.log $(TOP_FLOW)/eco_route.tcl >/dev/null)

# Targeted repairs of the ECO's routed database (trim.tcl): clock feeds of
# the port registers and of the long clock nets, the upper tile rows' chain
# heads, delay cells on setup paths, then design, setup and hold repair on
# parasitics with the kit's via resistances, and a detailed route of every
# net along its guide (trim_repair.tcl, a session of its own, at the route's
# thread count).
top-trim: top-eco-route
	$(call top_stage,trim,$(TOP_STAMP)/eco_route $(TOP_SETUP) $(TOP_FLOW)/trim.tcl $(TOP_FLOW)/trim_parasitics.tcl $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/flow_timing.tcl,\
	  $(TOP_BUILD)/6_trim_edit.odb,\
	  $(TOP_ECO_OPENROAD) -log $(TOP_BUILD)/logs/6_trim.log $(TOP_FLOW)/trim.tcl >/dev/null)

top-trim-repair: top-trim
	$(call top_stage,trim_repair,$(TOP_STAMP)/trim $(TOP_SETUP) $(TOP_FLOW)/trim_repair.tcl $(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/trim_parasitics.tcl $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/flow_timing.tcl,\
	  $(TOP_BUILD)/6_trim.odb,\
	  export TOP_ROUTE_KEEP_DRC=$(TOP_ROUTE_KEEP_DRC) && \
	  $(subst -threads $(TOP_THREADS),-threads $(TOP_ROUTE_THREADS),$(TOP_OPENROAD)) \
	    -log $(TOP_BUILD)/logs/6_trim_repair.log $(TOP_FLOW)/trim_repair.tcl >/dev/null)

# Delay cells in front of the endpoints whose hold misses in sign-off's view
# and a clock driver of their own for the moved chain heads, on the trim's
# routed database (hold_fix.tcl), and a detailed route of only the changed
# nets, at the route's thread count.
top-hold: top-trim-repair
	$(call top_stage,hold,$(TOP_STAMP)/trim_repair $(TOP_SETUP) $(TOP_FLOW)/hold_fix.tcl $(TOP_FLOW)/hold_procs.tcl $(TOP_FLOW)/eco_common.tcl $(TOP_FLOW)/trim_parasitics.tcl $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/flow_timing.tcl,\
	  $(TOP_BUILD)/6_hold.odb,\
	  export TOP_ROUTE_KEEP_DRC=$(TOP_ROUTE_KEEP_DRC) && \
	  $(subst -threads $(TOP_THREADS),-threads $(TOP_ROUTE_THREADS),$(TOP_OPENROAD)) \
	    -log $(TOP_BUILD)/logs/6_hold.log $(TOP_FLOW)/hold_fix.tcl >/dev/null)

# ============================================================================
# Final database, stream and picture
# ============================================================================

PYTHON       ?= python3
KLAYOUT      ?= klayout
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_VTS      := R L SL
TOP_LEFS      = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(TOP_PLATFORM)/lef/fakeregfile_32x46.lef \
                $(TOP_TILE_VIEWS)/tcm_tile.lef
TOP_GDS_LIBS  = $(foreach vt,$(TOP_VTS),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(TILE_OUT)/7_final.gds

# The technology file's LEF paths count from the DEF's folder. The routed
# tile's stream replaces its abstract, and the kit's register files and the
# tile's fakerams have no layout, so their cells stay empty.
TOP_STREAM = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
               --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
               --output $(TOP_BUILD)/objects/klayout.lyt \
               --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) && \
             GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz \
               -rd design_name=tcm_top -rd in_def=$(TOP_BUILD)/7_final.def \
               -rd in_files='$(TOP_GDS_LIBS)' -rd seal_file= \
               -rd out_file=$(TOP_BUILD)/7_final.gds \
               -rd tech_file=$(TOP_BUILD)/objects/klayout.lyt -rd layer_map= \
               -r $(FLOW_HOME)/util/def2stream.py >$(TOP_BUILD)/logs/7_stream.log 2>&1

# The tile's picture script draws M2 to M5 and the cell outlines.
TOP_PICTURE = $(KLAYOUT) -zz -rd source=$(TOP_BUILD)/7_final.def \
                -rd target=$(TOP_BUILD)/tcm_top_route.png -rd width=400 -rd height=1200 \
                -rd lefs='$(TOP_LEFS)' -r $(ROOT)/flow/tcm_tile/picture.py >$(TOP_BUILD)/logs/7_picture.log 2>&1

# A window of the routed top at full detail, in um:
# make top-zoom TOP_ZOOM_WINDOW='60 40 130 110'
TOP_ZOOM_WINDOW ?= 60 40 130 110
top-zoom:
	$(KLAYOUT) -zz -rd source=$(TOP_BUILD)/7_final.def -rd target=$(TOP_BUILD)/tcm_top_zoom.png \
	  -rd width=800 -rd height=800 -rd window='$(TOP_ZOOM_WINDOW)' \
	  -rd lefs='$(TOP_LEFS)' -r $(TOP_FLOW)/zoom_picture.py >$(TOP_BUILD)/logs/7_zoom.log 2>&1

# Sign-off's drc on the power grid stage alone (runs/top_route.rst section
# 18): the stage is written as 7_final.def and streamed as the final stage
# is, so a change to pdn.tcl reaches drc without a whole build. The check's
# gds/cells item fails by construction, since no standard cell is placed;
# only the rule items speak for the grid. It overwrites 7_final.def and
# 7_final.gds, so it refuses a build folder that holds a final stage:
#   git worktree add ../grid HEAD && cd ../grid && make top-pdn-drc
PDN_DRC_JOBS ?= 6
top-pdn-drc:
	@test ! -f $(TOP_BUILD)/7_final.odb || { echo "top-pdn-drc: $(TOP_BUILD) holds a final stage; run in a checkout of its own"; exit 1; }
	$(MAKE) --no-print-directory -C $(ROOT) top-pdn
	@test -f $(TILE_OUT)/7_final.gds || { echo "top-pdn-drc: no tile GDS in $(TILE_OUT)"; exit 1; }
	@mkdir -p $(TOP_BUILD)/objects
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/pdn_def.log $(TOP_FLOW)/pdn_def.tcl >/dev/null
	$(TOP_STREAM)
	cd $(ROOT) && signoff run signoff/tcm_top.toml --only drc -D stage=3_pdn -j $(PDN_DRC_JOBS) --out build/signoff/pdn_drc

# Static drop of the power grid stage with only the tiles and lane buffers
# drawing (scripts/ir_probe.tcl, runs/top_route.rst section 19): a way to
# compare grids before a whole build. Sign-off's ir check judges the final
# database.
top-ir-probe: top-pdn
	cd $(ROOT) && IR_PROBE_DB=$(TOP_BUILD)/3_pdn.odb IR_PROBE_OUT=$(TOP_BUILD)/objects/ir_probe \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/ir_probe.tcl 2>&1 | tee $(TOP_BUILD)/logs/ir_probe.log | grep FLW-064; \
	  test $${PIPESTATUS[0]} -eq 0

# The final stage takes the hold stage's route; with TOP_HOLD=0 the trim's,
# with TOP_TRIM=0 the ECO's route, and with TOP_ECO=0 the route.
TOP_ECO  ?= 1
TOP_TRIM ?= 1
TOP_HOLD ?= 1
TOP_LAST_STAGE = $(if $(filter 1,$(TOP_ECO)),$(if $(filter 1,$(TOP_TRIM)),$(if $(filter 1,$(TOP_HOLD)),hold,trim_repair),eco_route),route)
TOP_FINAL_FROM = $(TOP_LAST_STAGE)
TOP_FINAL_DB   = $(if $(filter hold,$(TOP_LAST_STAGE)),6_hold,$(if $(filter trim_repair,$(TOP_LAST_STAGE)),6_trim,$(if $(filter eco_route,$(TOP_LAST_STAGE)),6_eco,6_route)))

top-final: top-$(subst _,-,$(TOP_LAST_STAGE))
	@test -f $(TILE_OUT)/7_final.gds || { echo "top final: no routed tile stream in $(TILE_OUT)"; exit 1; }
	$(call top_stage,final,$(TOP_STAMP)/$(TOP_FINAL_FROM) $(TOP_SETUP) $(TOP_FLOW)/final.tcl $(TOP_FLOW)/flow_timing.tcl \
	  $(ROOT)/flow/tcm_tile/picture.py $(TILE_OUT)/7_final.gds,\
	  $(TOP_BUILD)/7_final.gds,\
	  rm -f $(TOP_BUILD)/7_final.gds && mkdir -p $(TOP_BUILD)/objects && \
	  export TOP_FINAL_DB=$(TOP_FINAL_DB) && \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_final.log $(TOP_FLOW)/final.tcl >/dev/null && \
	  $(TOP_STREAM) && $(TOP_PICTURE))
