# Linhares-RXE

Linhares-RXE is an eight-engine counting regular-expression cluster for a deep packet inspection processor, built in
ASAP7 for 800 MHz. Each engine scans one flow at a time, one byte per cycle, with a 256-state head DFA and a tail NFA
of 40 states with bounded-repetition counters and back-reference captures, and keeps 64 flow contexts in its own SRAM.
The cluster takes 128-bit AXI4-Stream beats, scans 8 bytes per cycle (51.2 Gb/s) and sends 64-bit match events on a
valid/ready stream. Software programs it over APB. The engine (`rxe_engine`) is hardened once and placed eight times
in the top level (`rxe_cluster`).

![Routed cluster, release 1.0](runs/images/cluster_release.png)

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review of the plan in
`doc/design_review.rst` and what chip integration needs in `doc/integration.rst`.

## Status

Release 1.0 is commit b6d67fd. Its figures below come from one `make signoff` (with `SIGNOFF_RECORD=1`) on a clean
checkout of that commit with an empty build folder, on 26 December 2026 from 15:45 to 20:10 UTC, with no step
outside make. It built every level of the base and both revisions to GDS and their hand-off views, then ran the sign-off
command at every level and the project's own checks; `runs/signoff.csv` holds the figures that it recorded. The SRAMs
have a typical-only timing view, so every timing figure that touches them is an estimate. No level of the cluster
reads SIGNOFF PASS: the open and failed items are listed below and in `signoff/pending`.
- Engine (`rxe_engine`): SIGNOFF PASS with 28 checks; setup +16.7 ps at SS, hold +2.1 ps at FF, 0 router markers, DRC
  and LVS clean, 31.6 mW, drop 0.71%.
- Cluster (`rxe_cluster`): SIGNOFF OPEN with 28 checks passing; the one open item is the drop run, a `tool:` row in
  `signoff/pending` (tried again with signoff 1.6d in this run): it ties each engine's whole current to the straps at
  the engine's centre line and reads 3.95% VDD and 3.61% VSS, while `make check-feed-drop` on the same run, with the
  engines' current spread over their straps, reads 0.97% VDD and 1.71% VSS at the worst feed point and 1.22% and 1.62%
  at the worst top node, within the top's 2% (with the engine's 0.71%, at most 2.42% of the 3% per rail). Setup +29.6
  ps in func and +64.4 ps in the test modes at SS, hold +5.1 ps at FF, 0 router markers, DRC, LVS, equivalence,
  gate-level simulation and power (256.2 mW) pass. The clock trunk stays on M6 with its long guides widened.
- Change order 1 at the engine (`make eco1-engine`, 175 cells added of 300): SIGNOFF PASS with 29 checks, setup +17.1
  ps, hold +2.5 ps. At the top (the base top with the revised engine in its stream and views, 0 cells changed):
  SIGNOFF OPEN with 28 checks passing; open are the drop run and the frozen check, which cannot judge the top's
  database against its own byte copy (both `tool:` rows, tried again in this run; `checks/eco_cells.py` reads 0 cells
  changed at the top). Setup +29.6 ps, hold +5.1 ps, 256.2 mW.
- Change order 2 at the engine (the same layout as change order 1, judged with the revision's sources): SIGNOFF PASS
  with 29 checks. At the top (`make eco2-cluster`: 121 cells added, 151 resized and 84 moved, 272 counted against the
  400 by `checks/eco_cells.py`): SIGNOFF FAIL with 25 checks passing. Failed: routing and LVS, on three M2 shorts
  between `net5563`, `net5564` and `net6274` that the stage's own router had not flagged (the stage had no mend
  round; see below). Open: setup -205.6 ps at SS on the grant paths (80 endpoints), 9 pins over the 320 ps transition
  limit at SS (worst 420.4 ps), and the drop run's `tool:` row. Four different patch structures left the grant paths
  108 to 269 ps short: the selection and the copied cones add more delay than the 76.2 ps that the base keeps of the
  arbiter's 100 ps reserve.
- Own checks, base: flat timing passes in every mode at SS and FF (setup +11.3 ps, hold +2.1 ps), the cluster's skew
  passes (88.6 ps, 531.7 to 620.3 ps, limit 100), SLVT share and utilization pass, scan shift through 4 and 36 chains
  and the four-state reset at both levels pass, the feed-point drop passes; the clock-path slew check is not
  applicable (the SDC sets no clock-path transition limit), and the summary now says so. Two fail: the cluster's
  insertion, 620.3 ps against 595 ps, and the arbiter's ECO reserve, +76.2 ps against 100 ps. Change order 1: flat
  timing, skew, SLVT, utilization, scan shift and both four-state resets pass; insertion reads 620.3 ps. Change order
  2: the same pass, flat setup fails with the grant paths (-205.6 ps) and insertion reads 633.3 ps (skew 83.6 ps).
- CI (`.ci/run` on a clean clone, empty HOME) passed 12 of 12 on commit b6d67fd, and after the release on commits
  b89852d, ac4dc91, 038cef1 and b3c49bf (the views change's flow); the later commits change only documents.

After the release, main's flow changes in three places, none yet read by a release run, so the pending rows of change
order 2's routing and LVS, which release 1.0 failed, are no longer listed:
- The clock trunk's twelve cells are SLVT (commits 46176ab to 696b0ee; record "Cluster clock trunk on SLVT"). A
  scratch build of the cluster from the floorplan with this flow, at the flow's 8 threads on the engine database and
  views of release 1.0 (the same bytes in both release runs), read the window at 504.3 to 586.0 ps with 81.7 ps of
  skew (both limits met), the arbiter reserve at +52.0 ps, scan shift and both resets passing. Its sign-off passed 28
  checks and failed levels and record, since the scratch folder held no sign-off run of the engine and so counted no
  engine power; with that run in place, levels and power (256.24 mW) pass and the drop run reads as on the release
  (the `tool:` row). It opens
  one flat setup endpoint, -19.3 ps at SS in func from `scan_in[12]` into engine 3, which the engines' timing views
  hid from the top's flow (they read +29.4 ps there); the next item mends that. Change order 2's stage ran
  on that top to its GDS: 192 cells counted, 0 markers, equivalence and frozen pass, grant paths -115.3 ps on the
  stage's own extraction.
- The views' input checks are tables over the input transition (`flow/scripts/view_tables.tcl`; they were single
  figures at 0 ps), and the top's flow counts the port budgets from the mean over all the cluster's registers, the
  engines' included (`flow/cluster/flat_mean.tcl`; it saw the top's registers alone, 34 ps earlier at SS), with the
  closure rounds' engine-input margin back at the common 5 ps; the hand-off views and SDCs use both, and the trunk's
  layer check counts wire away from the net's pins (record "Engine views over the input transition"). A scratch
  build of the cluster from synthesis with this flow, on release 1.0's engine database: flat timing passes (setup
  +9.8 ps, hold +2.1 ps), the window reads 495.9 to 582.3 ps (skew 86.4 ps), both met, scan shift and both resets
  pass, and the arbiter reserve reads +38.2 ps; its sign-off (not recorded) reads SIGNOFF OPEN with 29 checks
  passing (setup +19.0 ps, hold +3.8 ps), open only the drop run's `tool:` row. The flow still reads the engines'
  input paths about 20 ps better than flat timing (listed in the record); only flat timing judges them in full.
  Change order 2's stage on that top ran to its GDS: 235 cells counted, 0 markers, equivalence and frozen pass, grant
  paths -143.2 ps and 34 pins over the transition limit on the stage's own extraction.
- Change order 2's stage ends with the mend round that the cluster's closure and change order 1 already have: the
  sign-off's routing check reads the timing round's database and one more round routes the nets of its markers.
  On a copy of release 1.0's database of that stage, the check found the three shorts, the round routed the three
  nets again in 1.3 minutes, and the check then passed (9.3 minutes in all). Sign-off's routing and LVS checks on the mended copy, with its GDS
  streamed as the stage streams it, then passed (`--only routing,lvs`). On the views change's scratch build the
  stage's routing check found no marker and failed only on its item for the pending row, which a row with nothing
  failing under it fails; so the routing and LVS rows left `signoff/pending`, and the mend script counts the routing
  as clean when only that item fails.

| target | specification | measured (release run of b6d67fd) | state |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1,250 ps | engine +16.7 ps; cluster +29.6 ps (func), +64.4 ps in the test modes; flat +11.3 ps | met |
| hold at FF, every mode | met | engine +2.1 ps; cluster +5.1 ps; flat +2.1 ps | met (estimate) |
| insertion, cluster pin to flop / inside an engine | 595 ps / 350 ps | cluster 620.3 ps (flat, own check) / engine 318.5 ps; main's SLVT trunk 586.0 ps and 582.3 ps in two scratch builds | met at the engine, open at the cluster |
| skew per engine / across the cluster | 80 ps / 100 ps | 75.6 ps with the SRAM pins / 88.6 ps (531.7 to 620.3 ps) | met |
| engine clock entry from the cluster pin | 245 ps | 254.3 to 264.1 ps at the engines' clock pins (final stage's clock report); main's SLVT trunk 275.7 to 281.0 ps extracted in a scratch build (`make cluster-trunk-trace`) | open |
| SLVT share | at most 25% | 2 cells in the engine, none at the top (main's flow: the trunk's 12 cells) | met |
| static IR drop per rail | 1% engine, 2% top | engine 0.71%; top 3.95% (VDD) and 3.61% (VSS) as the drop run models the engines, 0.97% and 1.71% at the feed points with their current spread (own check) | met at the engine, open at the top (tool) |
| transition | 320 ps | both levels met | met |
| DRC, LVS, routing | clean | both levels of the base clean, 0 router markers (change order 2's top: three shorts) | met at the base |
| throughput | 7.84 bytes/cycle | 7.99 | met in RTL simulation |
| scan shift, four-state reset | every chain, no unknown control output | engine 4 chains, cluster 36 chains, both resets pass at both levels | met |
| mutants, both levels | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | met |
| coverage, lines and branches | 90% | 99.5% and 99.5% (engine), 99.7% and 99.4% (cluster) | met |
| ECO reserve | 100 ps, 10% free sites, leaf room | engine counters +201.1 ps, 64.5% free, room; cluster arbiter +76.2 ps, 70.9% free, room | met at the engine, open at the cluster |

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
