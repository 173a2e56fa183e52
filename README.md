# Linhares-RXE

Linhares-RXE is an eight-engine counting regular-expression cluster for a deep packet inspection processor, built in
ASAP7 for 800 MHz. Each engine scans one flow at a time, one byte per cycle, with a 256-state head DFA and a tail NFA
of 40 states with bounded-repetition counters and back-reference captures, and keeps 64 flow contexts in its own SRAM.
The cluster takes 128-bit AXI4-Stream beats, scans 8 bytes per cycle (51.2 Gb/s) and sends 64-bit match events on a
valid/ready stream. Software programs it over APB. The engine (`rxe_engine`) is hardened once and placed eight times
in the top level (`rxe_cluster`).

![Routed cluster, release 1.1](runs/images/cluster_release.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in
`doc/design_review.rst` and what chip integration needs in `doc/integration.rst`.

## Status

Release 1.1 is commit 97c6d6b. Its figures below come from one `make signoff` (with `SIGNOFF_RECORD=1`) on a clean
checkout of that commit with an empty build folder, on 27 December 2026 from 02:35 to 08:33 UTC, with no step
outside make. It built every level of the base and both revisions to GDS and their hand-off views, then ran the
sign-off command at every level and the project's own checks; `runs/signoff.csv` holds the figures that it recorded,
and the record "Closure record" in `runs/` gives each level's verdict. The SRAMs have a typical-only timing view, so
every timing figure that touches them is an estimate. No level of the cluster reads SIGNOFF PASS: the open and failed
items are listed below and in `signoff/pending`. Release 1.0 (commit b6d67fd) had the clock trunk on LVT and missed
the clock window's end at 620.3 ps; the run table keeps its figures.
- Engine (`rxe_engine`): SIGNOFF PASS with 28 checks; setup +16.7 ps at SS, hold +2.1 ps at FF, 0 router markers, DRC
  and LVS clean, 31.6 mW, drop 0.71%. Its final database is byte for byte that of release 1.0.
- Cluster (`rxe_cluster`): SIGNOFF OPEN with 28 checks passing; the one open item is the drop run, a `tool:`
  row in `signoff/pending` (tried again with signoff 1.6d in this run): it ties each engine's whole current to the
  straps at the engine's centre line and reads 3.95% VDD and 3.61% VSS, while `make check-feed-drop` on the same run,
  with the
  engines' current spread over their straps, reads 0.97% VDD and 1.71% VSS at the worst feed point, within the top's
  2%. Setup
  +19.0 ps in func and +101.5 ps in the test modes at SS, hold +3.8 ps at FF, 0 router
  markers; DRC, LVS, equivalence, gate-level simulation and power (256.2 mW) pass. The clock trunk's twelve
  cells are SLVT, the engines' views give their input checks as tables over the input transition, and the top's
  port budgets count from the mean over all the cluster's registers.
- Change order 1 at the engine (`make eco1-engine`, 175 cells added of 300): SIGNOFF PASS with 29 checks. At the top
  (the base top with the revised engine in its stream and views, 0 cells changed): SIGNOFF OPEN with 28
  checks passing; open are the drop run and the frozen check, which cannot judge the top's database against its own
  byte copy (both `tool:` rows, tried again in this run; `checks/eco_cells.py` reads 0 cells changed at the top).
- Change order 2 at the engine (the same layout as change order 1, judged with the revision's sources): SIGNOFF PASS
  with 29 checks. At the top (`make eco2-cluster`): 115 cells added, 120 resized and 66 moved (235 counted against the
  400): SIGNOFF OPEN with 27 checks passing. Routing (0 markers), DRC, LVS, equivalence and the frozen check pass.
  Open: setup -143.2 ps at SS on the grant paths (55 endpoints, `urgent[6]` to `m_evt_data[32]`), 32 pins over the 320
  ps transition limit at SS (8 at TT and FF, worst 503.7 ps at `eco2_cell73/B`), and the drop run's `tool:` row. Four
  patch structures have left the grant paths 108 to 269 ps short, since the selection and the copied cones add more
  delay than the 38.2 ps that this base keeps of the arbiter's 100 ps reserve.
- Own checks, base: flat timing passes in every mode at SS and FF (setup +9.8 ps in func, +92.3 ps in capture,
  +102.4 ps in shift; hold +2.1 ps), the clock window passes (582.3 ps against 595, skew 86.4 ps from 495.9 ps,
  limit 100; each engine 75.8 ps against 80), SLVT share (12 cells at the top) and utilization pass, scan shift
  through 4 and 36 chains and the four-state reset at both levels pass, the feed-point drop passes; the clock-path
  slew check is not applicable (the SDC sets no clock-path transition limit). One fails: the arbiter's ECO reserve,
  +38.2 ps against 100 ps (four attempts in `signoff/pending`; the best, +76.2 ps, was release 1.0's). Change order
  1: flat timing (+10.5 ps, hold +2.4 ps), the window (582.3 ps, skew 86.2 ps), SLVT, utilization, scan shift and both
  four-state resets pass. Change order 2: flat setup fails with the grant paths (-143.2 ps in func; hold +2.5 ps), and
  the window's end reads 595.6 ps against 595 ps (skew 80.0 ps), 13.3 ps over the base's with the trunk's wires
  unchanged (see `signoff/pending`); SLVT, utilization, scan shift through 4 and 36 chains and both four-state resets
  pass.
- CI (`.ci/run` on a clean clone, empty HOME) passed 12 of 12 on commit 97c6d6b; the later commits change only
  documents, the pending list and the recorded figures.

| target | specification | measured (release run of 97c6d6b) | state |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1,250 ps | engine +16.7 ps; cluster +19.0 ps (func), +101.5 ps in the test modes; flat +9.8 ps | met |
| hold at FF, every mode | met | engine +2.1 ps; cluster +3.8 ps; flat +2.1 ps | met (estimate) |
| insertion, cluster pin to flop / inside an engine | 595 ps / 350 ps | 582.3 ps (flat, own check) / 318.5 ps | met |
| skew per engine / across the cluster | 80 ps / 100 ps | 75.6 ps with the SRAM pins (75.8 ps in place) / 86.4 ps (495.9 to 582.3 ps) | met |
| engine clock entry from the cluster pin | 245 ps | 225.0 to 228.8 ps at the engines' clock pins (final stage's clock report, middle of early and late) | met |
| SLVT share | at most 25% | 2 cells in the engine, the trunk's 12 at the top (0.1%) | met |
| static IR drop per rail | 1% engine, 2% top | engine 0.71%; top 3.95% VDD and 3.61% VSS as the drop run models the engines, 0.97% VDD and 1.71% VSS at the feed points with their current spread (own check) | met at the engine, open at the top (tool) |
| transition | 320 ps | both levels of the base met (change order 2's top: 32 pins at SS, worst 503.7 ps) | met at the base |
| DRC, LVS, routing | clean | every level and revision clean, 0 router markers | met |
| throughput | 7.84 bytes/cycle | 7.99 | met in RTL simulation |
| scan shift, four-state reset | every chain, no unknown control output | engine 4 chains, cluster 36 chains, both resets pass at both levels | met |
| mutants, both levels | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | met |
| coverage, lines and branches | 90% | 99.5% and 99.5% (engine), 99.7% and 99.4% (cluster) | met |
| ECO reserve | 100 ps, 10% free sites, leaf room | engine counters +201.1 ps, 64.5% free, room; cluster arbiter +38.2 ps, 69.3% free, room | met at the engine, open at the cluster |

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
