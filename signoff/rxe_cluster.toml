include = "signoff/rxe_cluster.limits.toml"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/rxe_cluster/1_synth.v"
odb = "build/rxe_cluster/6_final.odb"
gds = "build/rxe_cluster/6_final.gds"

# Ports that the specification gives no budget: scan chains, clocks, resets and test controls
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["capture", "shift"]
input_pct = [0, 40]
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
lef = "build/rxe_engine/views/rxe_engine.lef"
gds = "build/rxe_engine/6_final.gds"
lib = { slow = "build/rxe_engine/views/rxe_engine_SS.lib", typical = "build/rxe_engine/views/rxe_engine_TT.lib", fast = "build/rxe_engine/views/rxe_engine_FF.lib" }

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
sdc = ["constraints/rxe_cluster.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxe_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_cluster.sdc"]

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
reason = "outside pins, asserted asynchronously and released through the two-flop reset synchronizers of their own domains"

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched after placement, and scan_out[35:32] are tied low until then"

# Bumps: one VDD and one VSS bump every 50 um each way, each a 16 um pad over one M9 strap of its
# net. VDD pads are centred at (25 + 50i, 25 + 50j) and VSS pads at (50 + 50i, 50 + 50j), and each
# feeds its strap at five points 4 um apart along the pad.
[power]
sources.VDD = [
    ["M9", 23.0, 17.0], ["M9", 23.0, 21.0], ["M9", 23.0, 25.0], ["M9", 23.0, 29.0], ["M9", 23.0, 33.0],
    ["M9", 73.0, 17.0], ["M9", 73.0, 21.0], ["M9", 73.0, 25.0], ["M9", 73.0, 29.0], ["M9", 73.0, 33.0],
    ["M9", 123.0, 17.0], ["M9", 123.0, 21.0], ["M9", 123.0, 25.0], ["M9", 123.0, 29.0], ["M9", 123.0, 33.0],
    ["M9", 173.0, 17.0], ["M9", 173.0, 21.0], ["M9", 173.0, 25.0], ["M9", 173.0, 29.0], ["M9", 173.0, 33.0],
    ["M9", 223.0, 17.0], ["M9", 223.0, 21.0], ["M9", 223.0, 25.0], ["M9", 223.0, 29.0], ["M9", 223.0, 33.0],
    ["M9", 273.0, 17.0], ["M9", 273.0, 21.0], ["M9", 273.0, 25.0], ["M9", 273.0, 29.0], ["M9", 273.0, 33.0],
    ["M9", 323.0, 17.0], ["M9", 323.0, 21.0], ["M9", 323.0, 25.0], ["M9", 323.0, 29.0], ["M9", 323.0, 33.0],
    ["M9", 373.0, 17.0], ["M9", 373.0, 21.0], ["M9", 373.0, 25.0], ["M9", 373.0, 29.0], ["M9", 373.0, 33.0],
    ["M9", 423.0, 17.0], ["M9", 423.0, 21.0], ["M9", 423.0, 25.0], ["M9", 423.0, 29.0], ["M9", 423.0, 33.0],
    ["M9", 473.0, 17.0], ["M9", 473.0, 21.0], ["M9", 473.0, 25.0], ["M9", 473.0, 29.0], ["M9", 473.0, 33.0],
    ["M9", 523.0, 17.0], ["M9", 523.0, 21.0], ["M9", 523.0, 25.0], ["M9", 523.0, 29.0], ["M9", 523.0, 33.0],
    ["M9", 573.0, 17.0], ["M9", 573.0, 21.0], ["M9", 573.0, 25.0], ["M9", 573.0, 29.0], ["M9", 573.0, 33.0],
    ["M9", 23.0, 67.0], ["M9", 23.0, 71.0], ["M9", 23.0, 75.0], ["M9", 23.0, 79.0], ["M9", 23.0, 83.0],
    ["M9", 73.0, 67.0], ["M9", 73.0, 71.0], ["M9", 73.0, 75.0], ["M9", 73.0, 79.0], ["M9", 73.0, 83.0],
    ["M9", 123.0, 67.0], ["M9", 123.0, 71.0], ["M9", 123.0, 75.0], ["M9", 123.0, 79.0], ["M9", 123.0, 83.0],
    ["M9", 173.0, 67.0], ["M9", 173.0, 71.0], ["M9", 173.0, 75.0], ["M9", 173.0, 79.0], ["M9", 173.0, 83.0],
    ["M9", 223.0, 67.0], ["M9", 223.0, 71.0], ["M9", 223.0, 75.0], ["M9", 223.0, 79.0], ["M9", 223.0, 83.0],
    ["M9", 273.0, 67.0], ["M9", 273.0, 71.0], ["M9", 273.0, 75.0], ["M9", 273.0, 79.0], ["M9", 273.0, 83.0],
    ["M9", 323.0, 67.0], ["M9", 323.0, 71.0], ["M9", 323.0, 75.0], ["M9", 323.0, 79.0], ["M9", 323.0, 83.0],
    ["M9", 373.0, 67.0], ["M9", 373.0, 71.0], ["M9", 373.0, 75.0], ["M9", 373.0, 79.0], ["M9", 373.0, 83.0],
    ["M9", 423.0, 67.0], ["M9", 423.0, 71.0], ["M9", 423.0, 75.0], ["M9", 423.0, 79.0], ["M9", 423.0, 83.0],
    ["M9", 473.0, 67.0], ["M9", 473.0, 71.0], ["M9", 473.0, 75.0], ["M9", 473.0, 79.0], ["M9", 473.0, 83.0],
    ["M9", 523.0, 67.0], ["M9", 523.0, 71.0], ["M9", 523.0, 75.0], ["M9", 523.0, 79.0], ["M9", 523.0, 83.0],
    ["M9", 573.0, 67.0], ["M9", 573.0, 71.0], ["M9", 573.0, 75.0], ["M9", 573.0, 79.0], ["M9", 573.0, 83.0],
    ["M9", 23.0, 117.0], ["M9", 23.0, 121.0], ["M9", 23.0, 125.0], ["M9", 23.0, 129.0], ["M9", 23.0, 133.0],
    ["M9", 73.0, 117.0], ["M9", 73.0, 121.0], ["M9", 73.0, 125.0], ["M9", 73.0, 129.0], ["M9", 73.0, 133.0],
    ["M9", 123.0, 117.0], ["M9", 123.0, 121.0], ["M9", 123.0, 125.0], ["M9", 123.0, 129.0], ["M9", 123.0, 133.0],
    ["M9", 173.0, 117.0], ["M9", 173.0, 121.0], ["M9", 173.0, 125.0], ["M9", 173.0, 129.0], ["M9", 173.0, 133.0],
    ["M9", 223.0, 117.0], ["M9", 223.0, 121.0], ["M9", 223.0, 125.0], ["M9", 223.0, 129.0], ["M9", 223.0, 133.0],
    ["M9", 273.0, 117.0], ["M9", 273.0, 121.0], ["M9", 273.0, 125.0], ["M9", 273.0, 129.0], ["M9", 273.0, 133.0],
    ["M9", 323.0, 117.0], ["M9", 323.0, 121.0], ["M9", 323.0, 125.0], ["M9", 323.0, 129.0], ["M9", 323.0, 133.0],
    ["M9", 373.0, 117.0], ["M9", 373.0, 121.0], ["M9", 373.0, 125.0], ["M9", 373.0, 129.0], ["M9", 373.0, 133.0],
    ["M9", 423.0, 117.0], ["M9", 423.0, 121.0], ["M9", 423.0, 125.0], ["M9", 423.0, 129.0], ["M9", 423.0, 133.0],
    ["M9", 473.0, 117.0], ["M9", 473.0, 121.0], ["M9", 473.0, 125.0], ["M9", 473.0, 129.0], ["M9", 473.0, 133.0],
    ["M9", 523.0, 117.0], ["M9", 523.0, 121.0], ["M9", 523.0, 125.0], ["M9", 523.0, 129.0], ["M9", 523.0, 133.0],
    ["M9", 573.0, 117.0], ["M9", 573.0, 121.0], ["M9", 573.0, 125.0], ["M9", 573.0, 129.0], ["M9", 573.0, 133.0],
    ["M9", 23.0, 167.0], ["M9", 23.0, 171.0], ["M9", 23.0, 175.0], ["M9", 23.0, 179.0], ["M9", 23.0, 183.0],
    ["M9", 73.0, 167.0], ["M9", 73.0, 171.0], ["M9", 73.0, 175.0], ["M9", 73.0, 179.0], ["M9", 73.0, 183.0],
    ["M9", 123.0, 167.0], ["M9", 123.0, 171.0], ["M9", 123.0, 175.0], ["M9", 123.0, 179.0], ["M9", 123.0, 183.0],
    ["M9", 173.0, 167.0], ["M9", 173.0, 171.0], ["M9", 173.0, 175.0], ["M9", 173.0, 179.0], ["M9", 173.0, 183.0],
    ["M9", 223.0, 167.0], ["M9", 223.0, 171.0], ["M9", 223.0, 175.0], ["M9", 223.0, 179.0], ["M9", 223.0, 183.0],
    ["M9", 273.0, 167.0], ["M9", 273.0, 171.0], ["M9", 273.0, 175.0], ["M9", 273.0, 179.0], ["M9", 273.0, 183.0],
    ["M9", 323.0, 167.0], ["M9", 323.0, 171.0], ["M9", 323.0, 175.0], ["M9", 323.0, 179.0], ["M9", 323.0, 183.0],
    ["M9", 373.0, 167.0], ["M9", 373.0, 171.0], ["M9", 373.0, 175.0], ["M9", 373.0, 179.0], ["M9", 373.0, 183.0],
    ["M9", 423.0, 167.0], ["M9", 423.0, 171.0], ["M9", 423.0, 175.0], ["M9", 423.0, 179.0], ["M9", 423.0, 183.0],
    ["M9", 473.0, 167.0], ["M9", 473.0, 171.0], ["M9", 473.0, 175.0], ["M9", 473.0, 179.0], ["M9", 473.0, 183.0],
    ["M9", 523.0, 167.0], ["M9", 523.0, 171.0], ["M9", 523.0, 175.0], ["M9", 523.0, 179.0], ["M9", 523.0, 183.0],
    ["M9", 573.0, 167.0], ["M9", 573.0, 171.0], ["M9", 573.0, 175.0], ["M9", 573.0, 179.0], ["M9", 573.0, 183.0],
    ["M9", 23.0, 217.0], ["M9", 23.0, 221.0], ["M9", 23.0, 225.0], ["M9", 23.0, 229.0], ["M9", 23.0, 233.0],
    ["M9", 73.0, 217.0], ["M9", 73.0, 221.0], ["M9", 73.0, 225.0], ["M9", 73.0, 229.0], ["M9", 73.0, 233.0],
    ["M9", 123.0, 217.0], ["M9", 123.0, 221.0], ["M9", 123.0, 225.0], ["M9", 123.0, 229.0], ["M9", 123.0, 233.0],
    ["M9", 173.0, 217.0], ["M9", 173.0, 221.0], ["M9", 173.0, 225.0], ["M9", 173.0, 229.0], ["M9", 173.0, 233.0],
    ["M9", 223.0, 217.0], ["M9", 223.0, 221.0], ["M9", 223.0, 225.0], ["M9", 223.0, 229.0], ["M9", 223.0, 233.0],
    ["M9", 273.0, 217.0], ["M9", 273.0, 221.0], ["M9", 273.0, 225.0], ["M9", 273.0, 229.0], ["M9", 273.0, 233.0],
    ["M9", 323.0, 217.0], ["M9", 323.0, 221.0], ["M9", 323.0, 225.0], ["M9", 323.0, 229.0], ["M9", 323.0, 233.0],
    ["M9", 373.0, 217.0], ["M9", 373.0, 221.0], ["M9", 373.0, 225.0], ["M9", 373.0, 229.0], ["M9", 373.0, 233.0],
    ["M9", 423.0, 217.0], ["M9", 423.0, 221.0], ["M9", 423.0, 225.0], ["M9", 423.0, 229.0], ["M9", 423.0, 233.0],
    ["M9", 473.0, 217.0], ["M9", 473.0, 221.0], ["M9", 473.0, 225.0], ["M9", 473.0, 229.0], ["M9", 473.0, 233.0],
    ["M9", 523.0, 217.0], ["M9", 523.0, 221.0], ["M9", 523.0, 225.0], ["M9", 523.0, 229.0], ["M9", 523.0, 233.0],
    ["M9", 573.0, 217.0], ["M9", 573.0, 221.0], ["M9", 573.0, 225.0], ["M9", 573.0, 229.0], ["M9", 573.0, 233.0],
    ["M9", 23.0, 267.0], ["M9", 23.0, 271.0], ["M9", 23.0, 275.0], ["M9", 23.0, 279.0], ["M9", 23.0, 283.0],
    ["M9", 73.0, 267.0], ["M9", 73.0, 271.0], ["M9", 73.0, 275.0], ["M9", 73.0, 279.0], ["M9", 73.0, 283.0],
    ["M9", 123.0, 267.0], ["M9", 123.0, 271.0], ["M9", 123.0, 275.0], ["M9", 123.0, 279.0], ["M9", 123.0, 283.0],
    ["M9", 173.0, 267.0], ["M9", 173.0, 271.0], ["M9", 173.0, 275.0], ["M9", 173.0, 279.0], ["M9", 173.0, 283.0],
    ["M9", 223.0, 267.0], ["M9", 223.0, 271.0], ["M9", 223.0, 275.0], ["M9", 223.0, 279.0], ["M9", 223.0, 283.0],
    ["M9", 273.0, 267.0], ["M9", 273.0, 271.0], ["M9", 273.0, 275.0], ["M9", 273.0, 279.0], ["M9", 273.0, 283.0],
    ["M9", 323.0, 267.0], ["M9", 323.0, 271.0], ["M9", 323.0, 275.0], ["M9", 323.0, 279.0], ["M9", 323.0, 283.0],
    ["M9", 373.0, 267.0], ["M9", 373.0, 271.0], ["M9", 373.0, 275.0], ["M9", 373.0, 279.0], ["M9", 373.0, 283.0],
    ["M9", 423.0, 267.0], ["M9", 423.0, 271.0], ["M9", 423.0, 275.0], ["M9", 423.0, 279.0], ["M9", 423.0, 283.0],
    ["M9", 473.0, 267.0], ["M9", 473.0, 271.0], ["M9", 473.0, 275.0], ["M9", 473.0, 279.0], ["M9", 473.0, 283.0],
    ["M9", 523.0, 267.0], ["M9", 523.0, 271.0], ["M9", 523.0, 275.0], ["M9", 523.0, 279.0], ["M9", 523.0, 283.0],
    ["M9", 573.0, 267.0], ["M9", 573.0, 271.0], ["M9", 573.0, 275.0], ["M9", 573.0, 279.0], ["M9", 573.0, 283.0],
]
sources.VSS = [
    ["M9", 52.0, 42.0], ["M9", 52.0, 46.0], ["M9", 52.0, 50.0], ["M9", 52.0, 54.0], ["M9", 52.0, 58.0],
    ["M9", 102.0, 42.0], ["M9", 102.0, 46.0], ["M9", 102.0, 50.0], ["M9", 102.0, 54.0], ["M9", 102.0, 58.0],
    ["M9", 152.0, 42.0], ["M9", 152.0, 46.0], ["M9", 152.0, 50.0], ["M9", 152.0, 54.0], ["M9", 152.0, 58.0],
    ["M9", 202.0, 42.0], ["M9", 202.0, 46.0], ["M9", 202.0, 50.0], ["M9", 202.0, 54.0], ["M9", 202.0, 58.0],
    ["M9", 252.0, 42.0], ["M9", 252.0, 46.0], ["M9", 252.0, 50.0], ["M9", 252.0, 54.0], ["M9", 252.0, 58.0],
    ["M9", 302.0, 42.0], ["M9", 302.0, 46.0], ["M9", 302.0, 50.0], ["M9", 302.0, 54.0], ["M9", 302.0, 58.0],
    ["M9", 352.0, 42.0], ["M9", 352.0, 46.0], ["M9", 352.0, 50.0], ["M9", 352.0, 54.0], ["M9", 352.0, 58.0],
    ["M9", 402.0, 42.0], ["M9", 402.0, 46.0], ["M9", 402.0, 50.0], ["M9", 402.0, 54.0], ["M9", 402.0, 58.0],
    ["M9", 452.0, 42.0], ["M9", 452.0, 46.0], ["M9", 452.0, 50.0], ["M9", 452.0, 54.0], ["M9", 452.0, 58.0],
    ["M9", 502.0, 42.0], ["M9", 502.0, 46.0], ["M9", 502.0, 50.0], ["M9", 502.0, 54.0], ["M9", 502.0, 58.0],
    ["M9", 552.0, 42.0], ["M9", 552.0, 46.0], ["M9", 552.0, 50.0], ["M9", 552.0, 54.0], ["M9", 552.0, 58.0],
    ["M9", 52.0, 92.0], ["M9", 52.0, 96.0], ["M9", 52.0, 100.0], ["M9", 52.0, 104.0], ["M9", 52.0, 108.0],
    ["M9", 102.0, 92.0], ["M9", 102.0, 96.0], ["M9", 102.0, 100.0], ["M9", 102.0, 104.0], ["M9", 102.0, 108.0],
    ["M9", 152.0, 92.0], ["M9", 152.0, 96.0], ["M9", 152.0, 100.0], ["M9", 152.0, 104.0], ["M9", 152.0, 108.0],
    ["M9", 202.0, 92.0], ["M9", 202.0, 96.0], ["M9", 202.0, 100.0], ["M9", 202.0, 104.0], ["M9", 202.0, 108.0],
    ["M9", 252.0, 92.0], ["M9", 252.0, 96.0], ["M9", 252.0, 100.0], ["M9", 252.0, 104.0], ["M9", 252.0, 108.0],
    ["M9", 302.0, 92.0], ["M9", 302.0, 96.0], ["M9", 302.0, 100.0], ["M9", 302.0, 104.0], ["M9", 302.0, 108.0],
    ["M9", 352.0, 92.0], ["M9", 352.0, 96.0], ["M9", 352.0, 100.0], ["M9", 352.0, 104.0], ["M9", 352.0, 108.0],
    ["M9", 402.0, 92.0], ["M9", 402.0, 96.0], ["M9", 402.0, 100.0], ["M9", 402.0, 104.0], ["M9", 402.0, 108.0],
    ["M9", 452.0, 92.0], ["M9", 452.0, 96.0], ["M9", 452.0, 100.0], ["M9", 452.0, 104.0], ["M9", 452.0, 108.0],
    ["M9", 502.0, 92.0], ["M9", 502.0, 96.0], ["M9", 502.0, 100.0], ["M9", 502.0, 104.0], ["M9", 502.0, 108.0],
    ["M9", 552.0, 92.0], ["M9", 552.0, 96.0], ["M9", 552.0, 100.0], ["M9", 552.0, 104.0], ["M9", 552.0, 108.0],
    ["M9", 52.0, 142.0], ["M9", 52.0, 146.0], ["M9", 52.0, 150.0], ["M9", 52.0, 154.0], ["M9", 52.0, 158.0],
    ["M9", 102.0, 142.0], ["M9", 102.0, 146.0], ["M9", 102.0, 150.0], ["M9", 102.0, 154.0], ["M9", 102.0, 158.0],
    ["M9", 152.0, 142.0], ["M9", 152.0, 146.0], ["M9", 152.0, 150.0], ["M9", 152.0, 154.0], ["M9", 152.0, 158.0],
    ["M9", 202.0, 142.0], ["M9", 202.0, 146.0], ["M9", 202.0, 150.0], ["M9", 202.0, 154.0], ["M9", 202.0, 158.0],
    ["M9", 252.0, 142.0], ["M9", 252.0, 146.0], ["M9", 252.0, 150.0], ["M9", 252.0, 154.0], ["M9", 252.0, 158.0],
    ["M9", 302.0, 142.0], ["M9", 302.0, 146.0], ["M9", 302.0, 150.0], ["M9", 302.0, 154.0], ["M9", 302.0, 158.0],
    ["M9", 352.0, 142.0], ["M9", 352.0, 146.0], ["M9", 352.0, 150.0], ["M9", 352.0, 154.0], ["M9", 352.0, 158.0],
    ["M9", 402.0, 142.0], ["M9", 402.0, 146.0], ["M9", 402.0, 150.0], ["M9", 402.0, 154.0], ["M9", 402.0, 158.0],
    ["M9", 452.0, 142.0], ["M9", 452.0, 146.0], ["M9", 452.0, 150.0], ["M9", 452.0, 154.0], ["M9", 452.0, 158.0],
    ["M9", 502.0, 142.0], ["M9", 502.0, 146.0], ["M9", 502.0, 150.0], ["M9", 502.0, 154.0], ["M9", 502.0, 158.0],
    ["M9", 552.0, 142.0], ["M9", 552.0, 146.0], ["M9", 552.0, 150.0], ["M9", 552.0, 154.0], ["M9", 552.0, 158.0],
    ["M9", 52.0, 192.0], ["M9", 52.0, 196.0], ["M9", 52.0, 200.0], ["M9", 52.0, 204.0], ["M9", 52.0, 208.0],
    ["M9", 102.0, 192.0], ["M9", 102.0, 196.0], ["M9", 102.0, 200.0], ["M9", 102.0, 204.0], ["M9", 102.0, 208.0],
    ["M9", 152.0, 192.0], ["M9", 152.0, 196.0], ["M9", 152.0, 200.0], ["M9", 152.0, 204.0], ["M9", 152.0, 208.0],
    ["M9", 202.0, 192.0], ["M9", 202.0, 196.0], ["M9", 202.0, 200.0], ["M9", 202.0, 204.0], ["M9", 202.0, 208.0],
    ["M9", 252.0, 192.0], ["M9", 252.0, 196.0], ["M9", 252.0, 200.0], ["M9", 252.0, 204.0], ["M9", 252.0, 208.0],
    ["M9", 302.0, 192.0], ["M9", 302.0, 196.0], ["M9", 302.0, 200.0], ["M9", 302.0, 204.0], ["M9", 302.0, 208.0],
    ["M9", 352.0, 192.0], ["M9", 352.0, 196.0], ["M9", 352.0, 200.0], ["M9", 352.0, 204.0], ["M9", 352.0, 208.0],
    ["M9", 402.0, 192.0], ["M9", 402.0, 196.0], ["M9", 402.0, 200.0], ["M9", 402.0, 204.0], ["M9", 402.0, 208.0],
    ["M9", 452.0, 192.0], ["M9", 452.0, 196.0], ["M9", 452.0, 200.0], ["M9", 452.0, 204.0], ["M9", 452.0, 208.0],
    ["M9", 502.0, 192.0], ["M9", 502.0, 196.0], ["M9", 502.0, 200.0], ["M9", 502.0, 204.0], ["M9", 502.0, 208.0],
    ["M9", 552.0, 192.0], ["M9", 552.0, 196.0], ["M9", 552.0, 200.0], ["M9", 552.0, 204.0], ["M9", 552.0, 208.0],
    ["M9", 52.0, 242.0], ["M9", 52.0, 246.0], ["M9", 52.0, 250.0], ["M9", 52.0, 254.0], ["M9", 52.0, 258.0],
    ["M9", 102.0, 242.0], ["M9", 102.0, 246.0], ["M9", 102.0, 250.0], ["M9", 102.0, 254.0], ["M9", 102.0, 258.0],
    ["M9", 152.0, 242.0], ["M9", 152.0, 246.0], ["M9", 152.0, 250.0], ["M9", 152.0, 254.0], ["M9", 152.0, 258.0],
    ["M9", 202.0, 242.0], ["M9", 202.0, 246.0], ["M9", 202.0, 250.0], ["M9", 202.0, 254.0], ["M9", 202.0, 258.0],
    ["M9", 252.0, 242.0], ["M9", 252.0, 246.0], ["M9", 252.0, 250.0], ["M9", 252.0, 254.0], ["M9", 252.0, 258.0],
    ["M9", 302.0, 242.0], ["M9", 302.0, 246.0], ["M9", 302.0, 250.0], ["M9", 302.0, 254.0], ["M9", 302.0, 258.0],
    ["M9", 352.0, 242.0], ["M9", 352.0, 246.0], ["M9", 352.0, 250.0], ["M9", 352.0, 254.0], ["M9", 352.0, 258.0],
    ["M9", 402.0, 242.0], ["M9", 402.0, 246.0], ["M9", 402.0, 250.0], ["M9", 402.0, 254.0], ["M9", 402.0, 258.0],
    ["M9", 452.0, 242.0], ["M9", 452.0, 246.0], ["M9", 452.0, 250.0], ["M9", 452.0, 254.0], ["M9", 452.0, 258.0],
    ["M9", 502.0, 242.0], ["M9", 502.0, 246.0], ["M9", 502.0, 250.0], ["M9", 502.0, 254.0], ["M9", 502.0, 258.0],
    ["M9", 552.0, 242.0], ["M9", 552.0, 246.0], ["M9", 552.0, 250.0], ["M9", 552.0, 254.0], ["M9", 552.0, 258.0],
]
