# Linhares-RXE

Linhares-RXE is an eight-engine counting regular-expression cluster for a deep packet inspection processor, built in
ASAP7 for 800 MHz. Each engine scans one flow at a time, one byte per cycle, with a 256-state head DFA and a tail NFA
of 40 states with bounded-repetition counters and back-reference captures, and keeps 64 flow contexts in its own SRAM.
The cluster takes 128-bit AXI4-Stream beats, scans 8 bytes per cycle (51.2 Gb/s) and sends 64-bit match events on a
valid/ready stream. Software programs it over APB. The engine (`rxe_engine`) is hardened once and placed eight times
in the top level (`rxe_cluster`).

![Routed cluster, layout run of 4bb2048](runs/images/cluster_release.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in
`doc/design_review.rst` and what chip integration needs in `doc/integration.rst`.

## Status

Every level was laid out again from an empty build folder on 28 December 2026 (08:12 to 18:40 UTC, stopped from 14:40
to 15:18 and then finished in the same build folder) with the flow of commit 4bb2048 (the layout run of 4bb2048):
`make engine-views`, `make cluster-gds`, `make eco1-engine`, change order 2's synthesis, then `make eco2-cluster
handoff eco1-cluster-gds`, and the sign-off runs and own checks of `checks/signoff.sh`, each started with the same
commands as soon as its inputs were built. Change order 2's mend step (the sign-off's routing check and the round that
reroutes its markers' nets) ran outside make with the stage's command and the mend script of commit f4c5b15, which takes
the check's OPEN verdict too; every other stage ran at 4bb2048. The RTL is that of the reset mend (record "Reset
assertion at the top"). It is not a release run: `make signoff` was not run from start to end. The SRAMs have a
typical-only timing view, so every timing figure that touches them is an estimate. `runs/signoff.csv` holds the
figures that the sign-off runs recorded.
- Engine (`rxe_engine`): SIGNOFF PASS with 28 checks; setup +16.7 ps at SS, hold +2.1 ps at FF, 0 router markers, DRC
  and LVS clean, 31.6 mW, drop 0.71%.
- Cluster (`rxe_cluster`): SIGNOFF OPEN with 28 checks passing; open only the drop run's `tool:` row (tried again:
  3.95% VDD and 3.61% VSS), for which the own feed-point check stands in (0.97% VDD, 1.71% VSS, passes). Setup
  +17.2 ps at SS, hold +6.5 ps at FF (the recorded worst over the modes), 0 router markers, DRC and LVS clean,
  equivalence against synthesis and RTL, crossings, the bench on RTL, gate-level simulation (24 of 24) and mutants
  (29 of 30, 19 of 20) pass; 256.1 mW on the bench's workload (estimate).
- Change order 1: the engine (`make eco1-engine`) signs off with SIGNOFF PASS and 29 checks. The top, the base top
  with the revised engine in its stream and views, reads SIGNOFF OPEN with 28 checks passing; open are only the frozen
  check's and the drop run's `tool:` rows (its database is a byte copy of the base's; tried again, same message and
  3.95% / 3.62%). Setup +17.2 ps, hold +6.5 ps, DRC and LVS clean.
- Change order 2: the engine (the layout of change order 1, judged with the revision's sources) signs off with SIGNOFF
  PASS and 29 checks. The top (`make eco2-cluster`: 117 cells added, 103 resized and 53 moved at the top, 220 of the
  400 allowed) reads SIGNOFF OPEN with 27 checks passing: routing (0 markers), DRC, LVS, frozen, equivalence,
  crossings, bench, gate-level simulation and mutants pass, hold +5.5 ps at FF. Open: setup -78.7 ps at SS in func on
  the arbiter's grant paths (38 endpoints; release 1.1: -143.2 ps), 2 pins over the 320 ps transition limit at SS
  (worst 391.9 ps; release 1.1: 32 pins), and the drop run's `tool:` row. Each is in `signoff/pending` with its cause.
- Own checks at the base: flat timing passes in every mode at SS and FF (setup +4.4 ps in func, +108.6 ps in capture,
  +118.2 ps in shift; hold +2.1 ps), the clock window passes (553.7 ps against 595, skew 77.3 ps from 476.4 ps, limit
  100; each engine 75.6 ps against 80), SLVT share, utilization, scan shift, both four-state resets, the reset cones
  and the feed-point drop pass, and the clock-path slew check is not applicable (the SDC sets no clock-path
  transition limit). The arbiter's ECO reserve fails at +54.4 ps against 100 ps. Change order 1: flat timing (+7.1 ps
  setup, +2.4 ps hold), the window (553.7 ps), SLVT share, utilization, scan shift, both four-state resets and the
  reset cones pass. Change order 2: flat timing fails on the grant paths (-78.7 ps in func at SS; +109.8 ps and
  +118.7 ps in the test modes; hold +2.4 ps), and the window (553.5 ps, skew 76.9 ps), SLVT share and utilization
  pass, as do scan shift (36 chains), both four-state resets and the reset cones; the clock-path slew check is not
  applicable.
- The reset checks: `make reset-spread` and the cluster bench's `reset_core +reset_ingress` fail on the RTL before the
  mend and pass on it; `make check-reset-cones` fails on that RTL on the 52 flops of the APB request and passes on this
  one (70 register groups reached, every one cleared by its reset or allowed with a reason).
  The mend was laid out by a new layout run of every level, not by an ECO on routed databases, so the tree holds no
  ECO script or metal change for it.
- CI (`.ci/run` on a clean clone, empty HOME) passed 14 of 14 on commit 237cd0f in 1,229 s; the later commits
  change only wording in the README and the closure record.
- Known and left: the comment at the head of `flat_mean_reference` in `flow/cluster/flat_mean.tcl` says that sign-off
  reads the cluster flat; the sign-off command reads the engines as timing views. The file is an input of every
  cluster stage, so the comment was left for the next layout run. Change order 2's timing round routes only its
  changed nets, and its own router does not report held wires that a cell it sized up now lies under (7 M2 markers at
  three sized flops in this run); the mend step after it finds and reroutes them.

| target | specification | measured (layout run of 4bb2048) | state |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1,250 ps | engine +16.7 ps; cluster +17.2 ps; flat +4.4 ps (func), +108.6 ps in the test modes; change order 2's top -78.7 ps on the grant paths | met at the base and change order 1, open at change order 2 |
| hold at FF, every mode | met | engine +2.1 ps; cluster +6.5 ps; flat +2.1 ps; change order 2's top +5.5 ps (flat +2.4 ps) | met |
| insertion, cluster pin to flop / inside an engine | 595 ps / 350 ps | 553.7 ps (flat, own check; change order 2's top 553.5 ps) / 318.5 ps | met |
| skew per engine / across the cluster | 80 ps / 100 ps | 75.6 ps with the SRAM pins (75.8 ps in place) / 77.3 ps (476.4 to 553.7 ps) | met |
| engine clock entry from the cluster pin | 245 ps | 225.4 to 227.5 ps at the engines' clock pins (final stage's clock report, middle of early and late) | met |
| SLVT share | at most 25% | 2 cells in the engine, the trunk's 12 at the top (0.1%) | met |
| static IR drop per rail | 1% engine, 2% top | engine 0.71%; top 3.95% VDD and 3.61% VSS as the drop run models the engines, 0.97% VDD and 1.71% VSS at the worst feed point (own check) | met at the engine, open at the top (tool) |
| transition | 320 ps | both levels of the base and change order 1 met; change order 2's top: 2 pins at SS, worst 391.9 ps | met at the base and change order 1, open at change order 2 |
| DRC, LVS, routing | clean | every level of the base and both revisions: DRC and LVS clean, 0 router markers | met |
| throughput | 7.84 bytes/cycle | 7.99 | met in RTL simulation |
| scan shift, four-state reset | every chain, no unknown control output | engine 4 chains, cluster 36 chains, both resets pass at both levels, at the base and both revisions | met |
| mutants, both levels | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 at both levels (the sign-off runs of the layout run of 4bb2048) | met |
| coverage, lines and branches | 90% | 99.5% and 99.5% (engine), 99.7% and 98.8% (cluster), the sign-off runs named above | met |
| ECO reserve | 100 ps, 10% free sites, leaf room | engine counters +201.1 ps, 64.5% free, room; cluster arbiter +54.4 ps, 71.9% free, room | met at the engine, open at the cluster |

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
| `make test` | the landing checks: generated cases, model tests, the reset spread and reset cone checks, bench and mutants at both levels, both flows through placement, early constraint checks and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make engine` | engine synthesis, floorplan, power grid, placement and its views for the top |
| `make cluster-place` | cluster synthesis, floorplan, engine placement, pins, power grid and placement |
| `make engine-final`, `make cluster-gds` | each level to its final database and GDS |
| `make signoff` | every level to GDS and its hand-off views, then `signoff run` at both levels and the own checks |
| `make bench` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make eco1-bench`, `make eco2-bench` | each revision's sources from the patches in `eco/`, and its bench at both levels |
| `make cluster-bumps` | writes the bump feed points of the cluster's drop run from their generator |
| `make check-feed-drop` | the top's drop at the engines' feed points, from the cluster's sign-off run |
| `make check-reset-cones` | every register of the top that an asynchronously asserted reset reaches is cleared by it (RTL, yosys) |
| `make reset-spread` | the APB bridge and configuration bus in Icarus with the APB reset reaching the bridge's flops at different times |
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
