# Linhares-RXE

Linhares-RXE is an eight-engine counting regular-expression cluster for a deep packet inspection processor, built in
ASAP7 for 800 MHz. Each engine scans one flow at a time, one byte per cycle, with a 256-state head DFA and a tail NFA
of 40 states with bounded-repetition counters and back-reference captures, and keeps 64 flow contexts in its own SRAM.
The cluster takes 128-bit AXI4-Stream beats, scans 8 bytes per cycle (51.2 Gb/s) and sends 64-bit match events on a
valid/ready stream. Software programs it over APB. The engine (`rxe_engine`) is hardened once and placed eight times
in the top level (`rxe_cluster`).

![Routed cluster](runs/images/cluster_final.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in
`doc/design_review.rst` and what chip integration needs in `doc/integration.rst`.

## Status

Nothing is signed off. The figures below come from two builds. The engine's are from its database built by the engine
flow of commit f75c660 (sign-off with `--record`). The cluster's are from its database built by the cluster flow of
commit a653c3f around that engine, with `signoff run --record` and the own checks on it: 23 checks pass (gatesim,
equiv, rtl, structure, crossings, power, LVS and parasitics among them, now that the netlist reads), and ir, drc,
slack, clocks, electrical and levels are open. The engine flow of commit 21da2a7 cut the engine's hold buffers from
6,821 to 1,157 and put every SRAM clock pin inside the engine's window at global route, but its detailed route did not
converge (273 markers when stopped) and it has no final database, so `make` at this commit builds an engine that is
not yet routed clean. Every open item is in `signoff/pending`, with its figure and cause. The SRAMs have a
typical-only timing view, so every timing figure that touches them is an estimate.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1,250 ps | engine +38.5 ps; cluster -18.4 ps (arbiter grant path), -64.3 ps on the test-mode reset path | open at the cluster |
| hold at FF, every mode | met | engine +0.7 ps; cluster +5.8 ps; flat timing met | met (estimate) |
| insertion, cluster pin to flop / inside an engine | 595 ps / 350 ps | 683.6 ps / class SRAM pin 361.4 ps | open |
| skew per engine / across the cluster | 80 ps / 100 ps | 93.8 ps with the SRAM pins / 168.6 ps | open |
| engine clock pin arrival from the cluster pin | 245 ps | 287.8 to 300.3 ps | open |
| SLVT share | at most 25% | 43 swapped cells in the engine, none at the top | met |
| static IR drop per rail | 1% engine, 2% top | engine 0.63%; top 3.97% (VDD), 3.63% (VSS) | open at the top |
| DRC, LVS | clean | cluster LVS passes; 5,701 M4.W.3 and 42 M4.S.2 markers on the engine grid's via pads; engine LVS open on one router short | open |
| routing | clean | cluster 0 markers; engine 3 markers | open at the engine |
| throughput | 7.84 bytes/cycle | 7.99 | met in RTL simulation |
| scan shift, four-state reset | every chain, no unknown control output | engine 4 chains, cluster 36 chains; both pass | met |
| mutants, both levels | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | met |
| coverage, lines and branches | 90% | 99.5% and 99.5% (engine), in CI | met |
| ECO reserve | 100 ps, 10% free sites, leaf room | engine counters +231.9 ps, 64% free, room; cluster arbiter -18.4 ps | open at the cluster |

The two change orders are written: RTL and test patches in `eco/` (ECO 1, open-ended repetition; ECO 2, urgent
arbitration), their rules in the interface, and `make eco1-bench eco2-bench` runs the revised benches, which pass at
both levels with mutants and coverage at the usual bars. They have not been applied to a routed database yet.

The frozen outline is the die of 587.95 x 287.82 um (169,224 um2) with engines of 132 x 137.7 um (18,176 um2). Run
records are in `runs/`, and `runs/signoff.csv`, written by `signoff run --record`, holds both levels' recorded figures.
The test command is `make test`, which `.ci/run` calls; `make signoff` builds every level and runs the sign-off command
and the own checks (`SIGNOFF_RECORD=1` renews the record).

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
| `make engine-final`, `make cluster-gds` | each level to its final database and GDS |
| `make signoff` | every level to GDS and its hand-off views, then `signoff run` at both levels and the own checks |
| `make bench` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make eco1-bench`, `make eco2-bench` | each revision's sources from the patches in `eco/`, and its bench at both levels |
| `make cluster-bumps` | writes the bump feed points of the cluster's drop run from their generator |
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
| `eco/` | the change orders as RTL and test patches, and the make steps that build each revision |
| `doc/` | specification, interface, design review and integration notes |
