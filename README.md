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

Figures below come from the runs recorded in `runs/signoff.csv` (`signoff run --record`). The engine is its sixth
pass, whose final stage make ran again at commit 283591e with the same database as result. The cluster is its eighth
pass, the seventh pass's routed database with the final stage's closure rounds of that commit. Change order 2 at the
top was built by the scripts of commit 1b67dd2. The SRAMs have a typical-only timing view, so every timing figure
that touches them is an estimate. Commit 66f151c changed the cluster's closure rounds after these runs (see below),
and commits 185f741 and 375814b the make rules that an empty build folder needs; no full sign-off has yet read a
database built by them. `.ci/run` passed on commit 375814b, and later commits change only this file and the run
records.

- The engine (`rxe_engine`) is signed off: SIGNOFF PASS with 28 checks, and the project's own checks on it pass.
- The cluster (`rxe_cluster`) reads SIGNOFF OPEN with 28 checks passing (run record "Cluster, eighth pass"). The one
  open item is the drop run, a `tool:` row in `signoff/pending`: it ties each engine's whole current to the straps at
  the engine's centre line and reads 3.95% VDD and 3.61% VSS, while `make check-feed-drop` on the same run, with the
  engines' current spread over their straps, reads the top's share within its 2%. Setup, hold, transition, DRC, LVS,
  routing, equivalence, gate-level simulation and power pass.
- Change order 1 is applied by script to the signed-off engine (`make eco1-engine`) and reads SIGNOFF PASS with 29
  checks at the engine. Its cluster, the eighth-pass top with the revised engine, reads SIGNOFF OPEN with 28 checks
  passing: the drop run's `tool:` row and the frozen check, which cannot judge the top's database against its own
  byte copy (also a `tool:` row). Change order 2 at the engine, the same layout, reads SIGNOFF PASS with 29 checks.
  `make eco1-engine` run again into a scratch folder with the committed scripts gave the same final DEF and netlist
  byte for byte. The hand-off views of the base and of change order 1 (`make handoff-base`, `make handoff-eco1`) are
  built from these databases.
- The project's own checks on the cluster fail three items: insertion 639.4 ps and skew 106.4 ps (flat), flat setup
  -0.3 ps in func from `scan_in[12]` into an engine's scan input (the block-level sign-off reads +16.2 ps), and the
  arbiter's ECO reserve at +35.4 ps against 100 ps. Scan shift through all 36 chains and the four-state reset pass.
  The closure rounds of commit 66f151c put a repeater on the long nets of input-port paths into the engines and size
  a weak driver before it; run again on a copy of the eighth pass, the flat check passes at +3.9 ps (that path
  +13.5 ps; record "Cluster closure: input ports into the engines"). The same record reads the clock window with
  every top clock cell on its SLVT twin: 478.3 to 605.9 ps, so the window needs a trunk that brings the engines'
  entries within about 20 ps of each other, not faster cells.
- Change order 2 at the top is applied by script (`make eco2-cluster`, 270 of 400 cells, equivalence and frozen
  items pass) and reads SIGNOFF OPEN with 27 checks passing: setup misses by 268.7 ps at SS on the grant paths and
  10 pins are over the transition limit, both in `signoff/pending` with their cause, beside the drop run's `tool:`
  row. Four different patch structures left the grant paths 108 to 269 ps short: the selection and the copied cones
  add more delay than the 35.4 ps that the base keeps of the arbiter's 100 ps reserve. Its database was built by the
  scripts of commit 1b67dd2. The hand-off views of all three revisions are built (`make handoff`).
- Release 1.0 is not done. `make signoff` on a clean checkout of commit 375814b, with an empty build folder, was
  started (its first two starts, on 66f151c and 185f741, stopped at once on make rules that only an empty build folder
  exercises, which those two commits fix). It built every level of the base and both revisions to GDS and their
  hand-off views, and its sign-off step had given the engine SIGNOFF PASS with 27 checks (the lock check not
  applicable in that folder) when it was stopped by hand during the other sign-off runs; the sign-off step remains. It
  reproduced byte for byte the engine's sixth-pass final database, DEF and netlist, the cluster's seventh-pass routed
  database, change order 1's engine, and the final database of the record "Cluster closure: input ports into the
  engines"; its change order 2 at the top equals the scratch build below.
- Sign-off of that cluster database (the same bytes as the run's), without `--record`: SIGNOFF OPEN with 29 checks
  passing, open only the drop run's `tool:` row; setup +16.1 ps in func and +55.9 ps in capture and shift at SS,
  hold +5.2 ps at FF, 0 router markers, 256.2 mW. Change order 2 built on it by the committed scripts, in a scratch
  folder (`--only slack,electrical`): setup -222.2 ps at SS on the grant paths and 17 pins over the transition
  limit at SS (worst 434.9 ps), both items still open as `signoff/pending` lists them.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1,250 ps | engine +16.7 ps; cluster +16.2 ps (func), +56 ps in the test modes | met |
| hold at FF, every mode | met | engine +2.1 ps; cluster +5.2 ps | met (estimate) |
| insertion, cluster pin to flop / inside an engine | 595 ps / 350 ps | cluster 639.4 ps (flat, own check) / engine 318.5 ps | met at the engine, open at the cluster |
| skew per engine / across the cluster | 80 ps / 100 ps | 75.6 ps with the SRAM pins / 106.4 ps (533.0 to 639.4 ps) | met at the engine, open at the cluster |
| engine clock entry from the cluster pin | 245 ps | 306.2 to 334.9 ps extracted (first cell inside each engine) | open |
| SLVT share | at most 25% | 2 cells in the engine, none at the top | met |
| static IR drop per rail | 1% engine, 2% top | engine 0.71%; top 3.95% (VDD) and 3.61% (VSS) as the drop run models the engines, 0.97% and 1.71% at the feed points with their current spread (own check) | met at the engine, open at the top (tool) |
| transition | 320 ps | both levels met | met |
| DRC, LVS, routing | clean | both levels clean, 0 router markers | met |
| throughput | 7.84 bytes/cycle | 7.99 | met in RTL simulation |
| scan shift, four-state reset | every chain, no unknown control output | engine 4 chains, cluster 36 chains, both resets pass at both levels | met |
| mutants, both levels | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | met |
| coverage, lines and branches | 90% | 99.5% and 99.5% (engine), in CI | met |
| ECO reserve | 100 ps, 10% free sites, leaf room | engine counters +201.1 ps, 64.5% free, room; cluster arbiter +35.4 ps, 70.9% free, room | met at the engine, open at the cluster |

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
