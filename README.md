# Linhares-RXE

Linhares-RXE is an eight-engine counting regular-expression cluster for a deep packet inspection processor, built in
ASAP7 for 800 MHz. Each engine scans one flow at a time, one byte per cycle, with a 256-state head DFA and a tail NFA
of 40 states with bounded-repetition counters and back-reference captures, and keeps 64 flow contexts in its own SRAM.
The cluster takes 128-bit AXI4-Stream beats, scans 8 bytes per cycle (51.2 Gb/s) and sends 64-bit match events on a
valid/ready stream. Software programs it over APB. The engine (`rxe_engine`) is hardened once and placed eight times
in the top level (`rxe_cluster`).

![Placed cluster](runs/images/cluster_placed.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst` and the review of the plan in
`doc/design_review.rst`.

## Status

Nothing is signed off yet. Both levels are synthesized at full size and placed on the designed floorplan, and the
testbench, mutant and coverage checks pass at both levels. The engine has had a first clock tree and routing pass;
the cluster ends at placement. Clock trees, routing, scan stitching at the top, GDS and a passing `signoff run` are the
next work. The figures below come from the sources of commit a11f10f (the RTL and cases are unchanged since the runs
that made them), and each row names its run record in `runs/`. The SRAMs have a typical-only timing view, taken with
a 10% derate at every corner, so every engine timing figure is an estimate.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with 5% OCV | 1,250 ps | engine WNS +68.2 ps placed, +15.4 ps at global route; cluster +138.7 ps placed, ideal clocks (`runs/engine_placement.rst`, `runs/cluster_placement.rst`) | open: not timed on extracted parasitics |
| hold at FF, every mode | met | engine +9.9 ps at global route (`runs/engine_route_first.rst`); cluster -6.7 ps placed with ideal clocks | open |
| insertion delay, cluster pin to flop / inside an engine | 595 ps / 350 ps | engine registers 274 to 307 ps, class SRAM 403 ps at global route; cluster tree not built | open |
| skew per engine / across the cluster | 80 ps / 100 ps | engine 33 ps among registers, 49 ps with the SRAMs; cluster not built | open |
| SLVT share | at most 25% | 0% in both levels at placement | met at placement |
| engine utilization at floorplan | 46% | 46.0% (132 x 137.7 um) | met |
| outline | about 2:1, channels at most 12 um | 587.95 x 287.82 um (2.04:1), 12 um channels, spine and strips | met |
| cells | about 26,000 per engine, 12,000 at the top | 26,020 per engine at synthesis (`TAIL_STATES` 40), 13,275 at the top | recorded (`runs/engine_tail_states.rst`) |
| SRAM macros | 48 | 48 | met |
| throughput, `FIGURE bytes_per_cycle` | 7.84 | 7.99 (`runs/bench.rst`) | met in RTL simulation |
| byte-to-event latency | 8 cycles port to port | asserted on every byte in the latency run, worst 13 cluster cycles (3 + 8 + 2) | met in RTL simulation |
| mutants, cluster / engine | 26 of 30 and 14 of 20 | 29 and 19 / 28 and 19 | met |
| coverage, lines and branches | 90% | cluster 99.7% and 99.4%, engine 99.5% and 99.5% | met |
| static IR drop per rail | 3% (1% engine, 2% top) | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| two functional ECOs | signed off | not started | open |

Open items and their reasons are listed in `signoff/pending`. The test command is `make test`, which `.ci/run` calls.

## Requirements

The tools are the installed ones: `signoff` (the project's sign-off command; only its verdict SIGNOFF PASS signs a
level off), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
Python 3.11 and the ASAP7 kit of the flow's platform folder. `pytest` is installed by the landing script.

## Use

| command | what it does |
|---|---|
| `make test` | the landing checks: generated cases, model tests, bench and mutants at both levels, both flows through placement, early constraint checks and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make engine` | engine synthesis, floorplan, power grid, placement and its views for the top |
| `make cluster-place` | cluster synthesis, floorplan, engine placement, pins, power grid and placement |
| `make bench` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make early` | `signoff run --early` at both levels on the placed databases |

Results go to `build/`, which the checkout does not hold. Each flow stage saves a database and runs again only when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `rxe_pkg.sv`, `engine/`, `cluster/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the cluster testbench and the project's models of the three SRAM macros |
| `model/` | the Python reference model, its tests and the case generator |
| `tests/` | generated cases, the floorplan check and the landing script |
| `constraints/` | one SDC per level, with the modes `func`, `capture` and `shift` |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |
