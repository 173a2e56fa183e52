# rxe_engine sign-off configuration
# The supply feeds are generated from the power grid by flow/engine/feed_points.tcl (make engine-feeds)
include = ["signoff/rxe_engine.limits.toml", "signoff/rxe_engine.feeds.toml"]
design = "designs/rxe_engine.json"

[power]
mode = "func"

[vars]
variant = "base"
# The landing checks judge the placed database with -D layout=placed
layout = "final"
# Another build of the engine is judged with -D build=FOLDER
build = "build/rxe_engine"

[files]
synth = "$build/synth.v"
odb = "$build/$layout.odb"
gds = "$build/final.gds"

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
