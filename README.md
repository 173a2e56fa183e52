# Linhares-RXE

Linhares-RXE is an eight-engine counting regular-expression cluster for a deep packet inspection processor, built in
ASAP7 for 800 MHz. Each engine scans one flow at a time, one byte per cycle, with a 256-state head DFA and a tail NFA
of 40 states with bounded-repetition counters and back-reference captures, and keeps 64 flow contexts in its own SRAM.
The cluster takes 128-bit AXI4-Stream beats, scans 8 bytes per cycle (51.2 Gb/s) and sends 64-bit match events on a
valid/ready stream. Software programs it over APB. The engine (`rxe_engine`) is hardened once and placed eight times
in the top level (`rxe_cluster`).

![Routed cluster, layout run of ca4b0b8](runs/images/cluster_release.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in
`doc/design_review.rst` and what chip integration needs in `doc/integration.rst`.

## Status

The top's RTL changed after release 1.1: the APB access control and the engines take their reset through a copy that
asserts on a clock edge, and the `rst_n` pin gates `s_axis_tready` (record "Reset assertion at the top"). Every level
was laid out again on 27 December 2026 with the flow of commit abd8422 (the layout run of abd8422), and the cluster's
final stage ran once more on the same routed database with the closure rounds of commit ca4b0b8, which hold the
ingress inputs against the sign-off's port-budget reference as well as the flat mean (the layout run of ca4b0b8,
22:06 UTC on 27 December to 03:30 UTC on 28 December). The figures below come from that run: `make cluster-gds`, then
`make handoff eco1-cluster-gds eco2-cluster`, and the sign-off runs and own checks of `checks/signoff.sh`, each started
by hand with the same commands as soon as its inputs were rebuilt. Change order 2's stage stopped in its mend round,
which was mended (commit 5044b30) and run again by hand with the stage's command; its GDS, reports and hand-off views
were then made by make with the base's and change order 1's databases held as they were (`make -o`), since the
mended script is an input of their stages too. The engines' inputs and layouts are unchanged since
the layout run of abd8422, whose engine sign-off runs stand. It is not a release run: `make signoff` was not run from
start to end. No ECO script or patch was written for the mend: the levels were laid out again from the mended
sources. The SRAMs have a typical-only timing view, so every timing figure that touches them is an estimate.
`runs/signoff.csv` holds the figures that the sign-off runs recorded.
- Engine (`rxe_engine`): SIGNOFF PASS with 28 checks (layout run of abd8422); setup +16.7 ps at SS, hold +2.1 ps at
  FF, 0 router markers, DRC and LVS clean, 31.6 mW, drop 0.71%.
- Cluster (`rxe_cluster`): SIGNOFF OPEN with 28 checks passing; open only the drop run's `tool:` row (tried again:
  3.95% VDD and 3.61% VSS), for which the own feed-point check stands in (0.97% VDD, 1.71% VSS, passes). Setup +13.0 ps
  in func and +97.2 ps in the test modes at SS, hold +5.4 ps at FF in every mode, 0 router markers, DRC and LVS clean,
  equivalence against synthesis and RTL, crossings, the bench on RTL, gate-level simulation (24 of 24) and mutants
  pass; 256.2 mW on the bench's workload (estimate).
- Change order 1: the engine (`make eco1-engine`, 175 cells added of 300) signs off with SIGNOFF PASS and 29 checks.
  The top, the base top with the revised engine in its stream and views, reads SIGNOFF OPEN with 28 checks passing;
  open are the drop run's and the frozen check's `tool:` rows (its database is a byte copy of the base's; the own
  count of changed top cells reads 0 of 400).
- Change order 2: the engine (the layout of change order 1, judged with the revision's sources) signs off with SIGNOFF
  PASS and 29 checks. The top (`make eco2-cluster`, rebuilt on the mended base: 119 cells
  added, 146 resized and 72 moved at the top, against 400) reads SIGNOFF FAIL with 24 checks passing (failed routing, DRC and LVS on that short; open slack, electrical and ir). Setup misses by 190.7 ps at SS on the
  arbiter's grant paths (103 endpoints; release 1.1: -143.2 ps), 5 pins exceed the 320 ps transition limit at SS
  (worst 396.5 ps), and one short on M4 between VDD and net `_12264_` stays after the timing round's and the mend
  round's detailed routing; hold passes (+0.1 ps at FF), as do equivalence, frozen, crossings, bench and power. The
  stage's mend round first stopped on the escaped net names of the routing check's markers (mended in commit 5044b30,
  then rerun by hand with the stage's command), and make removes the stage's database when the mend leaves a marker,
  so the sign-off ran on the database that the mend round left. All of it is in `signoff/pending`.
- Own checks at the base: flat timing passes in every mode at SS and FF (setup +1.3 ps in func, +85.5 ps in capture,
  +94.4 ps in shift; hold +2.1 ps), the clock window passes (580.0 ps against 595, skew 79.9 ps from 500.1 ps, limit
  100; each engine 75.8 ps against 80), SLVT share, utilization, scan shift (4 engine and 36 cluster chains), both
  four-state resets, the reset cones and the feed-point drop pass, and the clock-path slew check is not applicable
  (the SDC sets no clock-path transition limit). The arbiter's ECO reserve fails at +55.8 ps against 100 ps (the best,
  +76.2 ps, was release 1.0's). Change order 1: flat timing, the window (580.0 ps, skew 79.7 ps), SLVT share,
  utilization, scan shift, both four-state resets and the reset cones pass. Change order 2: flat timing fails on the grant paths (setup -190.7 ps in func at
  SS; hold +0.1 ps), the window fails at 596.7 ps against 595 (skew 85.7 ps from 511.0 ps, met), and SLVT share,
  utilization, scan shift, both four-state resets and the reset cones pass.
- The reset checks: `make reset-spread` and the cluster bench's `reset_core +reset_ingress` fail on the RTL before the
  mend and pass on it; `make check-reset-cones` fails on that RTL on the 52 flops of the APB request and passes on this
  one (70 register groups reached, every one cleared by its reset or allowed with a reason).
- CI (`.ci/run` on a clean clone, empty HOME) passed 14 of 14 on commit 5044b30 (1,377 s) and on c55994d; the later
  commits change only documents, the pending list and the recorded figures.
- Known and left: the comment at the head of `flat_mean_reference` in `flow/cluster/flat_mean.tcl` says that sign-off
  reads the cluster flat; the sign-off command reads the engines as timing views. The file is an input of every
  cluster stage, so the comment was left for the next layout run.

| target | specification | measured (layout run of ca4b0b8; the engine's from the layout run of abd8422) | state |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1,250 ps | engine +16.7 ps; cluster +13.0 ps (func), +97.2 ps in the test modes; flat +1.3 ps; change order 2's top -190.7 ps on the grant paths | met at the base and change order 1, open at change order 2 |
| hold at FF, every mode | met | engine +2.1 ps; cluster +5.4 ps; flat +2.1 ps; change order 2's top +0.1 ps | met |
| insertion, cluster pin to flop / inside an engine | 595 ps / 350 ps | 580.0 ps (flat, own check; change order 2's top 596.7 ps) / 318.5 ps | met at the base and change order 1, open at change order 2 |
| skew per engine / across the cluster | 80 ps / 100 ps | 75.6 ps with the SRAM pins (75.8 ps in place) / 79.9 ps (500.1 to 580.0 ps) | met |
| engine clock entry from the cluster pin | 245 ps | 225.4 to 227.5 ps at the engines' clock pins (final stage's clock report, middle of early and late) | met |
| SLVT share | at most 25% | 2 cells in the engine, the trunk's 12 at the top (0.1%) | met |
| static IR drop per rail | 1% engine, 2% top | engine 0.71%; top 3.95% VDD and 3.61% VSS as the drop run models the engines, 0.97% VDD and 1.71% VSS at the worst feed point (own check) | met at the engine, open at the top (tool) |
| transition | 320 ps | both levels of the base and change order 1 met; change order 2's top: 5 pins at SS, worst 396.5 ps | met at the base and change order 1, open at change order 2 |
| DRC, LVS, routing | clean | engines, the cluster and change order 1's top: DRC and LVS clean, 0 router markers; change order 2's top: 1 short on M4 (VDD and `_12264_`) | met at the base and change order 1, open at change order 2 |
| throughput | 7.84 bytes/cycle | 7.99 | met in RTL simulation |
| scan shift, four-state reset | every chain, no unknown control output | engine 4 chains, cluster 36 chains, both resets pass at both levels, at the base and both revisions | met |
| mutants, both levels | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 at both levels (the cluster's sign-off run of this layout run, the engine's of abd8422) | met |
| coverage, lines and branches | 90% | 99.5% and 99.5% (engine), 99.7% and 98.8% (cluster), the sign-off runs named above | met |
| ECO reserve | 100 ps, 10% free sites, leaf room | engine counters +201.1 ps, 64.5% free, room; cluster arbiter +55.8 ps, 71.9% free, room | met at the engine, open at the cluster |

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
