# ----------------------------------------------------------------------------
# tcm_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include  = "signoff/tcm_top.limits.toml"
design   = "designs/tcm_top.json"
patience = 4

# The top's database. A partial run while working may name an earlier stage
# with -D stage=6_groute; a whole run reads the final one.
[vars]
stage = "7_final"

[files]
synth = "build/tcm_top/1_synth.v"
odb   = "build/tcm_top/$stage.odb"
gds   = "build/tcm_top/7_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/tcm_top/tcm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tcm_top/tcm_top_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "tcm_tile"
lef   = "build/tcm_tile/views/tcm_tile.lef"
gds   = "build/tcm_tile/7_final.gds"
lib   = { slow = "build/tcm_tile/views/tcm_tile_slow.lib", typical = "build/tcm_tile/views/tcm_tile_typical.lib", fast = "build/tcm_tile/views/tcm_tile_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched by the flow after global placement"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of BRESP and RRESP is 0 (doc/interface.rst section 1.3)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register field ends at bit 26 (HASH0) and reserved bits are ignored on write (doc/interface.rst section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]"]
reason = "A[2:0] select no word: every beat moves whole 64-bit words (doc/interface.rst section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["vc_gather_index[14]", "vc_gather_index[15]", "vc_gather_index[30]", "vc_gather_index[31]", "vc_gather_index[46]", "vc_gather_index[47]", "vc_gather_index[62]", "vc_gather_index[63]", "vc_gather_index[78]", "vc_gather_index[79]", "vc_gather_index[94]", "vc_gather_index[95]", "vc_gather_index[110]", "vc_gather_index[111]", "vc_gather_index[126]", "vc_gather_index[127]"]
reason = "a lane reads sample (base + index) mod 16384, so the top two bits of each 16-bit index drop out (doc/interface.rst section 2.3)"

# ============================================================================
# Crossings
# ============================================================================
# Register transfers between apb_pclk and clk use a four-phase handshake
# (doc/interface.rst section 4.3): the APB side holds the transfer word and raises
# request; the core side sees it through a two-stage synchronizer, loads or
# reads on capture and raises ack, which the APB side sees through its own.
# The APB side's view of the core reset (u_core_live_sync) clears request,
# done and the acknowledge's synchronizer at once.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_regs.request", "u_apb_regs.ack"]
gated_by = ["u_apb_regs.u_core_live_sync.stage[1]"]
reason   = "handshake request into clk through a two-stage tcm_sync, and acknowledge into apb_pclk through a two-stage tcm_sync_clear, which the APB side's view of the core reset clears"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.transfer_commit", "u_apb_regs.transfer_select", "u_apb_regs.transfer_apply", "u_apb_regs.transfer_hash", "u_apb_regs.transfer_weights"]
reason = "the transfer word is loaded with the request and held until the acknowledge returns; the core side reads it only on capture, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.core_read_data"]
to     = ["u_apb_regs.read_data"]
reason = "the core loads read data on capture and holds it until request falls; the APB side loads it when the synchronized acknowledge is seen, which a core reset clears, so only from a capture for the current request after the last core reset, at the edge where request falls"

# Both resets assert asynchronously and release through their own
# synchronizers. In test mode the synchronizers are bypassed, which only the
# functional mode leaves out.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage", "u_north_reset_sync.stage"]
modes  = ["func"]
reason = "core reset into its two synchronizers, the core one and the AXI slave's own in the north band"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage[1]"]
to     = ["u_apb_regs.u_core_live_sync.stage"]
modes  = ["func"]
reason = "the synchronized core reset into the APB side's view of it, a two-stage tcm_reset_sync clocked by apb_pclk"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset_sync.stage"]
modes  = ["func"]
reason = "APB reset into its synchronizer"
