# rxe_engine sign-off configuration of revision eco2: change order 2, which leaves the engine as change order 1 made it
# The revision's sources are the patched copy that eco/eco.mk builds in build/eco2/src. The layout part gives the
# revision's databases and what stays frozen from the base.
include = ["signoff/rxe_engine.limits.toml", "signoff/rxe_engine.feeds.toml", "signoff/rxe_engine_eco2.layout.toml"]
name = "rxe_engine-$variant"
design = "build/eco2/rxe_engine.json"

[power]
mode = "func"

[vars]
variant = "eco2"

# SRAMs, with the project's own models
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
sdc = ["constraints/rxe_engine.sdc", "constraints/rxe_engine_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxe_engine.sdc", "constraints/rxe_engine_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_engine.sdc", "constraints/rxe_engine_scan.sdc"]

# Port budgets of the partition: every port is registered at the pin, so each side takes 40% of the period.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low; the flops become scan flops and the chains are stitched at placement"
