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

Figures below come from one `make signoff` (with `SIGNOFF_RECORD=1`) on a clean checkout of commit 4df5145 with an
empty build folder, on 26 December 2026 from 10:06 to 14:59 UTC. It built every level of the base and both
revisions to GDS and their hand-off views, then ran the sign-off command at every level and the project's own
checks; `runs/signoff.csv` holds the figures that it recorded. It reproduced byte for byte the engine's sixth-pass
final database and the cluster's final database of the record "Cluster closure: input ports into the engines". The
SRAMs have a typical-only timing view, so every timing figure that touches them is an estimate.

One make rule was missing: change order 1's sign-off at the top reads the revision's own copy of the top's database,
which no target of `make signoff` built, so that run stopped on missing files (SIGNOFF FAIL, 6 checks passing). The
rule's recipe, a copy of the top's final database, was then run by hand in the same build folder and that one
sign-off run again with `--record`; its figures below come from that second run. Commit 15fd1f7 makes `make signoff`
build the copy. Release 1.0 is therefore not claimed: it needs one `make signoff` that runs through without a hand
step, and the levels below that read SIGNOFF OPEN stay open in any case.
- Engine (`rxe_engine`): SIGNOFF PASS with 28 checks; setup +16.7 ps at SS, hold +2.1 ps at FF, 0 router markers, DRC
  and LVS clean, 31.6 mW, drop 0.71%.
- Cluster (`rxe_cluster`): SIGNOFF OPEN with 28 checks passing; the one open item is the drop run, a `tool:` row in
  `signoff/pending` (tried again with signoff 1.6d in this run): it ties each engine's whole current to the straps at
  the engine's centre line and reads 3.95% VDD and 3.61% VSS, while `make check-feed-drop` on the same run, with the
  engines' current spread over their straps, reads 0.97% VDD and 1.71% VSS at the worst feed point and 1.21% and 1.62%
  at the worst top node, within the top's 2% (with the engine's 0.71%, at most 2.42% of the 3% per rail). Setup +16.1
  ps in func and +55.9 ps in capture and shift at SS, hold +5.2 ps at FF, 0 router markers, DRC, LVS, equivalence,
  gate-level simulation and power (256.2 mW) pass.
- Change order 1 at the engine (`make eco1-engine`, 175 cells added of 300): SIGNOFF PASS with 29 checks, setup +17.1
  ps, hold +2.5 ps. At the top (the base top with the revised engine in its stream and views, 0 cells changed):
  SIGNOFF OPEN with 28 checks passing in the second run; open are the drop run and the frozen check, which cannot
  judge the top's database against its own byte copy (both `tool:` rows, tried again in this run; the own count
  `checks/eco_cells.py` reads 0 cells changed at the top). Setup +16.1 ps, hold +5.2 ps, 256.2 mW.
- Change order 2 at the engine (the same layout as change order 1, judged with the revision's sources): SIGNOFF PASS
  with 29 checks. At the top (`make eco2-cluster`: 121 cells added, 151 resized and 88 moved, 272 counted against the
  400 by `checks/eco_cells.py`; equivalence and frozen items pass): SIGNOFF OPEN with 27 checks passing; setup -222.2
  ps at SS on the grant paths (97 endpoints), 17 pins over the 320 ps transition limit at SS (worst 434.9 ps), and the
  drop run's `tool:` row, all three in `signoff/pending`. Four different patch structures left the grant paths 108 to
  269 ps short: the selection and the copied cones add more delay than the 35.2 ps that the base keeps of the
  arbiter's 100 ps reserve.
- Own checks, base: flat timing passes in every mode at SS and FF (setup +3.9 ps, hold +2.1 ps), SLVT share and
  utilization pass, scan shift through 4 and 36 chains and the four-state reset at both levels pass; the clock-path
  slew check is not applicable (the SDC sets no clock-path transition limit). Two fail: the cluster's clock window,
  640.3 ps against 595 ps with 106.4 ps of skew (533.9 to 640.3 ps) against 100 ps, and the arbiter's ECO reserve,
  +35.2 ps against 100 ps. Change order 1: flat timing, SLVT, utilization, scan shift and both four-state resets pass;
  the window reads 640.3 ps and 106.2 ps. Change order 2: the same pass, flat setup fails with the grant paths (-222.2
  ps) and the window reads 659.4 ps and 104.8 ps.
- The clock window's cause is traced (record "Cluster clock trunk: global route against extraction"): the detailed
  router put 55 um and 21.5 um of the trunk's inner branches and 8.6 um of a repeater net on M4, because each long M6
  guide of the trunk is one gcell row shared by overlapping trunk nets. Commit 15fd1f7 widens those guides in the
  global route stage and stops the final stage on a trunk net more than 10 um off M6 and M7. Tried on a copy of this
  run's global route (routed, closed, own checks; not signed off): skew 88.6 ps (met), insertion 620.3 ps, flat timing
  met, arbiter reserve +76.2 ps. A what-if with the trunk's twelve cells on their SLVT twins reads 497.3 to 586.1 ps
  with flat timing met; that is the next step. No `make signoff` has yet built the cluster with these changes, so
  main's cluster flow is ahead of the figures below.
- CI (`.ci/run` on a clean clone, empty HOME) passed 12 of 12 on commit 4df5145 before this run and on commit 463cd1f
  after it; later commits change only documents and run records (`runs/`).

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1,250 ps | engine +16.7 ps; cluster +16.1 ps (func), +55.9 ps in the test modes; flat +3.9 ps | met |
| hold at FF, every mode | met | engine +2.1 ps; cluster +5.2 ps | met (estimate) |
| insertion, cluster pin to flop / inside an engine | 595 ps / 350 ps | cluster 640.3 ps (flat, own check) / engine 318.5 ps | met at the engine, open at the cluster |
| skew per engine / across the cluster | 80 ps / 100 ps | 75.6 ps with the SRAM pins / 106.4 ps (533.9 to 640.3 ps) | met at the engine, open at the cluster |
| engine clock entry from the cluster pin | 245 ps | 305.4 to 333.8 ps extracted at the engines' clock pins (`make cluster-trunk-trace`) | open |
| SLVT share | at most 25% | 2 cells in the engine, none at the top | met |
| static IR drop per rail | 1% engine, 2% top | engine 0.71%; top 3.95% (VDD) and 3.61% (VSS) as the drop run models the engines, 0.97% and 1.71% at the feed points with their current spread (own check) | met at the engine, open at the top (tool) |
| transition | 320 ps | both levels met | met |
| DRC, LVS, routing | clean | both levels clean, 0 router markers | met |
| throughput | 7.84 bytes/cycle | 7.99 | met in RTL simulation |
| scan shift, four-state reset | every chain, no unknown control output | engine 4 chains, cluster 36 chains, both resets pass at both levels | met |
| mutants, both levels | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | met |
| coverage, lines and branches | 90% | 99.5% and 99.5% (engine), 99.7% and 99.4% (cluster) | met |
| ECO reserve | 100 ps, 10% free sites, leaf room | engine counters +201.1 ps, 64.5% free, room; cluster arbiter +35.2 ps, 70.9% free, room | met at the engine, open at the cluster |

Both levels end their final stage with closure rounds: new and resized cells for what routing left, placed with every
other cell locked and routed alone while every other net keeps its wires (`flow/eco/route_round.tcl`), and the
sign-off's routing check, whose markers a last round reroutes (`flow/eco/mend_round.sh`). The change orders use the
same rounds.

The frozen outline is the die of 587.95 x 287.82 um (169,224 um2) with engines of 132 x 137.7 um (18,176 um2). Run
records are in `runs/`, and `runs/signoff.csv`, written by `signoff run --record`, holds the recorded figures of each
level and revision. The test command is `make test`, which `.ci/run` calls; `make signoff` builds every level of the
base and both revisions and runs the sign-off command and the own checks (`SIGNOFF_RECORD=1` renews the record).

## Requirements

The tools are the installed ones: `signoff` (the project's sign-off command; only its verdict SIGNOFF PASS signs a
level off), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
Python 3.11 and the ASAP7 kit of the flow's platform folder. `pytest` is installed by the landing script, and `scipy`
by `make check-feed-drop`, which imports it.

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
| `make check-feed-drop` | the top's drop at the engines' feed points, from the cluster's sign-off run |
| `make early` | `signoff run --early` at both levels on the placed databases |
| `make cluster-trunk-trace` | the clock trunk on the global route's estimate and on the final extraction, load by load, and its routed wires by layer |
| `make cluster-trunk-alone` | the clock trunk alone in detailed routing on the global route's database (`TRUNK_WIDEN` widens its M6 guides), traced and drawn |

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
