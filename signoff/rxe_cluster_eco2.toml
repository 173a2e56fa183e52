# rxe_cluster sign-off configuration of revision eco2: change order 2 (urgent arbitration at the top), on top of change order 1
# The revision's sources are the patched copy that eco/eco.mk builds in build/eco2/src. The layout part gives the
# revision's databases and what stays frozen from the base.
include = ["signoff/rxe_cluster.limits.toml", "signoff/rxe_cluster.bumps.toml", "signoff/rxe_cluster_eco2.layout.toml"]
name = "rxe_cluster-$variant"
design = "build/eco2/rxe_cluster.json"

[vars]
variant = "eco2"
# Change order 2 leaves the engine as change order 1 made it, so the revision's engine is revision 1's
engine_views = "build/eco_flow/eco1/views"
engine_gds = "build/eco_flow/eco1/final.gds"

# Ports that the specification gives no budget: scan chains, clocks, resets and test controls
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
load_ff = 10

# In the test modes rst_n also reaches the core reset's copy on pclk, a crossing held to one functional period, so the
# tester drives it within 5% of the test clock's period
[[timing.port]]
name = "rst_n"
modes = ["capture", "shift"]
input_pct = [0, 5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["capture", "shift"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

# Engine partition, hardened by its own flow
[[macro]]
name = "rxe_engine"
lef = "$engine_views/rxe_engine.lef"
gds = "$engine_gds"
lib = { slow = "$engine_views/rxe_engine_SS.lib", typical = "$engine_views/rxe_engine_TT.lib", fast = "$engine_views/rxe_engine_FF.lib" }
# The engine's own sign-off of the same revision, which the levels check reads
report = "build/signoff/rxe_engine_eco2/report.json"

# SRAMs inside the engines
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxe_cluster.sdc", "constraints/rxe_cluster_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxe_cluster.sdc", "constraints/rxe_cluster_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_cluster.sdc", "constraints/rxe_cluster_scan.sdc"]

# APB bridge: toggle handshake with held request and response words
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle"]
to = ["u_config_bus.u_request_sync.stage*"]
reason = "the APB request toggle, synchronized into clk by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_address*", "u_apb_bridge.request_wdata*"]
reason = "held on pclk from the toggle's flip until the next access, and captured on clk only when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_bus.response_toggle"]
to = ["u_apb_bridge.u_response_sync.stage*"]
stages = 3
reason = "the core's response toggle, synchronized into pclk by three flops"

[[crossing]]
scheme = "qualified"
from = ["u_config_bus.response_error", "u_config_bus.response_rdata*"]
reason = "written on clk before the response toggle flips, and read on pclk only once the synchronized toggle matches the request"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the two-flop reset synchronizers of their own domains. Every flop that the asynchronous assertion reaches behind them is cleared by it. The APB access control and the engines hold flops that their reset does not clear, so they take a further two-flop copy that asserts on a clock edge. rst_n also gates s_axis_tready at the port, under a delay bound of its own"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "in test_mode the pins drive the synchronized resets directly, so that the tester controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.u_core_reset.stage*"]
to = ["u_reset_control.u_core_reset_to_apb.stage*"]
reason = "the synchronized core reset, copied into pclk by two flops so that the APB side refuses accesses while the core is in reset"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-addressed, and apb_pready rises at the earliest in the cycle after the setup phase, which is always an access phase"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]",
         "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "the top's four chains are stitched after placement; the RTL leaves scan_in[35:32] unread and ties scan_out[35:32] low"
