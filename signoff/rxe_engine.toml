# rxe_engine sign-off configuration
include = "signoff/rxe_engine.limits.toml"
design = "designs/rxe_engine.json"

[vars]
variant = "base"

[files]
synth = "build/rxe_engine/synth.v"
odb = "build/rxe_engine/final.odb"
gds = "build/rxe_engine/final.gds"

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
sdc = ["constraints/rxe_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxe_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_engine.sdc"]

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

# Supply feeds
# The cluster's M6 straps cross the engine's M5 straps about every 20 um (VDD at y = 4 + 20k, VSS at y = 14 + 20k in
# the engine's frame), and these crossings are the only places where the engine is fed.
[power]
mode = "func"
sources.VDD = [
  ["M5", 4.26, 4], ["M5", 4.26, 24], ["M5", 4.26, 44], ["M5", 4.26, 64], ["M5", 4.26, 84], ["M5", 4.26, 104], ["M5", 4.26, 124],
  ["M5", 9.66, 4], ["M5", 9.66, 24], ["M5", 9.66, 44], ["M5", 9.66, 64], ["M5", 9.66, 84], ["M5", 9.66, 104], ["M5", 9.66, 124],
  ["M5", 15.06, 4], ["M5", 15.06, 24], ["M5", 15.06, 44], ["M5", 15.06, 64], ["M5", 15.06, 84], ["M5", 15.06, 104], ["M5", 15.06, 124],
  ["M5", 20.46, 4], ["M5", 20.46, 24], ["M5", 20.46, 44], ["M5", 20.46, 64], ["M5", 20.46, 84], ["M5", 20.46, 104], ["M5", 20.46, 124],
  ["M5", 25.86, 4], ["M5", 25.86, 24], ["M5", 25.86, 44], ["M5", 25.86, 64], ["M5", 25.86, 84], ["M5", 25.86, 104], ["M5", 25.86, 124],
  ["M5", 31.26, 4], ["M5", 31.26, 24], ["M5", 31.26, 44], ["M5", 31.26, 64], ["M5", 31.26, 84], ["M5", 31.26, 104], ["M5", 31.26, 124],
  ["M5", 36.66, 4], ["M5", 36.66, 24], ["M5", 36.66, 44], ["M5", 36.66, 64], ["M5", 36.66, 84], ["M5", 36.66, 104], ["M5", 36.66, 124],
  ["M5", 42.06, 4], ["M5", 42.06, 24], ["M5", 42.06, 44], ["M5", 42.06, 64], ["M5", 42.06, 84], ["M5", 42.06, 104], ["M5", 42.06, 124],
  ["M5", 47.46, 4], ["M5", 47.46, 24], ["M5", 47.46, 44], ["M5", 47.46, 64], ["M5", 47.46, 84], ["M5", 47.46, 104], ["M5", 47.46, 124],
  ["M5", 52.86, 4], ["M5", 52.86, 24], ["M5", 52.86, 44], ["M5", 52.86, 64], ["M5", 52.86, 84], ["M5", 52.86, 104], ["M5", 52.86, 124],
  ["M5", 58.26, 4], ["M5", 58.26, 24], ["M5", 58.26, 44], ["M5", 58.26, 64], ["M5", 58.26, 84], ["M5", 58.26, 104], ["M5", 58.26, 124],
  ["M5", 63.66, 4], ["M5", 63.66, 24], ["M5", 63.66, 44], ["M5", 63.66, 64], ["M5", 63.66, 84], ["M5", 63.66, 104], ["M5", 63.66, 124],
  ["M5", 69.06, 4], ["M5", 69.06, 24], ["M5", 69.06, 44], ["M5", 69.06, 64], ["M5", 69.06, 84], ["M5", 69.06, 104], ["M5", 69.06, 124],
  ["M5", 74.46, 4], ["M5", 74.46, 24], ["M5", 74.46, 44], ["M5", 74.46, 64], ["M5", 74.46, 84], ["M5", 74.46, 104], ["M5", 74.46, 124],
  ["M5", 79.86, 4], ["M5", 79.86, 24], ["M5", 79.86, 44], ["M5", 79.86, 64], ["M5", 79.86, 84], ["M5", 79.86, 104], ["M5", 79.86, 124],
  ["M5", 85.26, 4], ["M5", 85.26, 24], ["M5", 85.26, 44], ["M5", 85.26, 64], ["M5", 85.26, 84], ["M5", 85.26, 104], ["M5", 85.26, 124],
  ["M5", 90.66, 4], ["M5", 90.66, 24], ["M5", 90.66, 44], ["M5", 90.66, 64], ["M5", 90.66, 84], ["M5", 90.66, 104], ["M5", 90.66, 124],
  ["M5", 96.06, 4], ["M5", 96.06, 24], ["M5", 96.06, 44], ["M5", 96.06, 64], ["M5", 96.06, 84], ["M5", 96.06, 104], ["M5", 96.06, 124],
  ["M5", 101.46, 4], ["M5", 101.46, 24], ["M5", 101.46, 44], ["M5", 101.46, 64], ["M5", 101.46, 84], ["M5", 101.46, 104], ["M5", 101.46, 124],
  ["M5", 106.86, 4], ["M5", 106.86, 24], ["M5", 106.86, 44], ["M5", 106.86, 64], ["M5", 106.86, 84], ["M5", 106.86, 104], ["M5", 106.86, 124],
  ["M5", 112.26, 4], ["M5", 112.26, 24], ["M5", 112.26, 44], ["M5", 112.26, 64], ["M5", 112.26, 84], ["M5", 112.26, 104], ["M5", 112.26, 124],
  ["M5", 117.66, 4], ["M5", 117.66, 24], ["M5", 117.66, 44], ["M5", 117.66, 64], ["M5", 117.66, 84], ["M5", 117.66, 104], ["M5", 117.66, 124],
  ["M5", 123.06, 4], ["M5", 123.06, 24], ["M5", 123.06, 44], ["M5", 123.06, 64], ["M5", 123.06, 84], ["M5", 123.06, 104], ["M5", 123.06, 124],
  ["M5", 128.46, 4], ["M5", 128.46, 24], ["M5", 128.46, 44], ["M5", 128.46, 64], ["M5", 128.46, 84], ["M5", 128.46, 104], ["M5", 128.46, 124],
]
sources.VSS = [
  ["M5", 3.78, 14], ["M5", 3.78, 34], ["M5", 3.78, 54], ["M5", 3.78, 74], ["M5", 3.78, 94], ["M5", 3.78, 114], ["M5", 3.78, 134],
  ["M5", 9.18, 14], ["M5", 9.18, 34], ["M5", 9.18, 54], ["M5", 9.18, 74], ["M5", 9.18, 94], ["M5", 9.18, 114], ["M5", 9.18, 134],
  ["M5", 14.58, 14], ["M5", 14.58, 34], ["M5", 14.58, 54], ["M5", 14.58, 74], ["M5", 14.58, 94], ["M5", 14.58, 114], ["M5", 14.58, 134],
  ["M5", 19.98, 14], ["M5", 19.98, 34], ["M5", 19.98, 54], ["M5", 19.98, 74], ["M5", 19.98, 94], ["M5", 19.98, 114], ["M5", 19.98, 134],
  ["M5", 25.38, 14], ["M5", 25.38, 34], ["M5", 25.38, 54], ["M5", 25.38, 74], ["M5", 25.38, 94], ["M5", 25.38, 114], ["M5", 25.38, 134],
  ["M5", 30.78, 14], ["M5", 30.78, 34], ["M5", 30.78, 54], ["M5", 30.78, 74], ["M5", 30.78, 94], ["M5", 30.78, 114], ["M5", 30.78, 134],
  ["M5", 36.18, 14], ["M5", 36.18, 34], ["M5", 36.18, 54], ["M5", 36.18, 74], ["M5", 36.18, 94], ["M5", 36.18, 114], ["M5", 36.18, 134],
  ["M5", 41.58, 14], ["M5", 41.58, 34], ["M5", 41.58, 54], ["M5", 41.58, 74], ["M5", 41.58, 94], ["M5", 41.58, 114], ["M5", 41.58, 134],
  ["M5", 46.98, 14], ["M5", 46.98, 34], ["M5", 46.98, 54], ["M5", 46.98, 74], ["M5", 46.98, 94], ["M5", 46.98, 114], ["M5", 46.98, 134],
  ["M5", 52.38, 14], ["M5", 52.38, 34], ["M5", 52.38, 54], ["M5", 52.38, 74], ["M5", 52.38, 94], ["M5", 52.38, 114], ["M5", 52.38, 134],
  ["M5", 57.78, 14], ["M5", 57.78, 34], ["M5", 57.78, 54], ["M5", 57.78, 74], ["M5", 57.78, 94], ["M5", 57.78, 114], ["M5", 57.78, 134],
  ["M5", 63.18, 14], ["M5", 63.18, 34], ["M5", 63.18, 54], ["M5", 63.18, 74], ["M5", 63.18, 94], ["M5", 63.18, 114], ["M5", 63.18, 134],
  ["M5", 68.58, 14], ["M5", 68.58, 34], ["M5", 68.58, 54], ["M5", 68.58, 74], ["M5", 68.58, 94], ["M5", 68.58, 114], ["M5", 68.58, 134],
  ["M5", 73.98, 14], ["M5", 73.98, 34], ["M5", 73.98, 54], ["M5", 73.98, 74], ["M5", 73.98, 94], ["M5", 73.98, 114], ["M5", 73.98, 134],
  ["M5", 79.38, 14], ["M5", 79.38, 34], ["M5", 79.38, 54], ["M5", 79.38, 74], ["M5", 79.38, 94], ["M5", 79.38, 114], ["M5", 79.38, 134],
  ["M5", 84.78, 14], ["M5", 84.78, 34], ["M5", 84.78, 54], ["M5", 84.78, 74], ["M5", 84.78, 94], ["M5", 84.78, 114], ["M5", 84.78, 134],
  ["M5", 90.18, 14], ["M5", 90.18, 34], ["M5", 90.18, 54], ["M5", 90.18, 74], ["M5", 90.18, 94], ["M5", 90.18, 114], ["M5", 90.18, 134],
  ["M5", 95.58, 14], ["M5", 95.58, 34], ["M5", 95.58, 54], ["M5", 95.58, 74], ["M5", 95.58, 94], ["M5", 95.58, 114], ["M5", 95.58, 134],
  ["M5", 100.98, 14], ["M5", 100.98, 34], ["M5", 100.98, 54], ["M5", 100.98, 74], ["M5", 100.98, 94], ["M5", 100.98, 114], ["M5", 100.98, 134],
  ["M5", 106.38, 14], ["M5", 106.38, 34], ["M5", 106.38, 54], ["M5", 106.38, 74], ["M5", 106.38, 94], ["M5", 106.38, 114], ["M5", 106.38, 134],
  ["M5", 111.78, 14], ["M5", 111.78, 34], ["M5", 111.78, 54], ["M5", 111.78, 74], ["M5", 111.78, 94], ["M5", 111.78, 114], ["M5", 111.78, 134],
  ["M5", 117.18, 14], ["M5", 117.18, 34], ["M5", 117.18, 54], ["M5", 117.18, 74], ["M5", 117.18, 94], ["M5", 117.18, 114], ["M5", 117.18, 134],
  ["M5", 122.58, 14], ["M5", 122.58, 34], ["M5", 122.58, 54], ["M5", 122.58, 74], ["M5", 122.58, 94], ["M5", 122.58, 114], ["M5", 122.58, 134],
  ["M5", 127.98, 14], ["M5", 127.98, 34], ["M5", 127.98, 54], ["M5", 127.98, 74], ["M5", 127.98, 94], ["M5", 127.98, 114], ["M5", 127.98, 134],
]
