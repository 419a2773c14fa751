# ----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings of the top level
# ----------------------------------------------------------------------------
TOP_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_VIEWS ?= $(TOP_ROOT)/build/tcm_top/tile_views

export PLATFORM        = asap7
export DESIGN_NAME     = tcm_top
export DESIGN_NICKNAME = tcm_top

# ============================================================================
# Sources
# ============================================================================

# The tile is a hardened block, known to synthesis by its Liberty view alone,
# like the lane buffers.
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/rtl/, \
                         tcm_pkg.sv \
                         tcm_clock_gate.sv \
                         tcm_sync.sv \
                         tcm_sync_clear.sv \
                         tcm_reset_sync.sv \
                         tcm_station.sv \
                         tcm_lane_sram.sv \
                         tcm_gather_front.sv \
                         tcm_sorter.sv \
                         tcm_ls_front.sv \
                         tcm_axi_slave.sv \
                         tcm_return.sv \
                         tcm_retire.sv \
                         tcm_apb_regs.sv \
                         tcm_top.sv)
export SDC_FILE           = $(TOP_ROOT)/flow/tcm_top/tcm_top.sdc
export SYNTH_HDL_FRONTEND = slang

# ============================================================================
# Hardened tile and lane buffers
# ============================================================================

# The kit's Verilog model of the register file does not parse, so it is
# never read. Its Liberty view makes it a black box.
export ADDITIONAL_LEFS = $(TILE_VIEWS)/tcm_tile.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/tcm_tile_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# ============================================================================
# Mapping
# ============================================================================

export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT           = RVT LVT SLVT
export SYNTH_HIERARCHICAL     = 0

# The stock adder map (FAx1, HAxp5) and ABC inside 'synth' gave slow logic
# at this size, so adders go through the final ABC run with the rest.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# The flat netlist otherwise merges flip-flops with equal inputs across
# instances: the core reset synchronizer into the north one, the tiles'
# station copies into one, so that sign-off's rtl check found 589 RTL
# registers with no partner. Every flip-flop is kept.
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/tcm_top/keep_registers.tcl
