Cluster clock trunk on SLVT
===========================

The record "Cluster clock trunk: global route against extraction" left the clock window open at 620.3 ps with the
trunk's long M6 guides widened, and a what-if on that database put only the trunk's twelve cells on their SLVT twins
and read 497.3 to 586.1 ps. This run builds that: the clock tree stage places the trunk's root buffer, its seven
inverters and the four engine taps as SLVT cells (``flow/cluster/cts.tcl``), the top reads the SLVT LEF, GDS and
buffer library for them, repair, the closure edits and the ECO rounds keep to LVT (``set_dont_use`` on the SLVT cells;
the closure and ECO resizing keep to LVT masters), and fill uses the SLVT fillers beside them, since filler placement
stopped with DPL-0050 without them (the first attempt of the final stage).

Build
-----

A scratch build outside the release run: a clean clone of commit 46176ab with its build folder holding the engine
and the cluster's synthesis of the release run of commit 4df5145 (the engine flow has not changed since; its final
database and views are those of that run). ``make cluster-gds`` at the flow's 8 threads, niced below the release run
that shared the machine, ran every cluster stage from the floorplan, since the stages' hashes cover
``flow/cluster/views.tcl``; the final stage ran again with the SLVT fillers of commit 9b1a418, which changed no earlier
stage's inputs. From 15:46 to 17:01 UTC on 26 December 2026: route 19 min 43 s with 0 violations, final stage, two
closure rounds (71 and 5 cells placed) and the marker round, GDS.

Clock readings
--------------

Arrival at SS in the flow's reports (block view, the engines as their timing views), against the release run of
4df5145 (LVT trunk, guides not widened):

.. list-table::
   :header-rows: 1

   * - Point
     - LVT trunk (release run of 4df5145)
     - SLVT trunk (this run)
   * - engine clock pins after the tree stage
     - 254.4 to 255.3 ps
     - 224.7 to 225.5 ps
   * - engine clock pins, global route (``make cluster-trunk-trace``)
     - 285.6 to 287.6 ps
     - 253.0 to 254.9 ps
   * - engine clock pins, final extraction (same trace)
     - 305.4 to 333.8 ps
     - 275.7 to 281.0 ps
   * - trunk wire off M6 and M7, worst net (final stage's check)
     - 55 um on M4 (``clknet_clk_trunk_east``)
     - 9.4 um
   * - top registers, final extraction
     - 485.0 to 533.3 ps (release run of b6d67fd)
     - 448.2 to 503.8 ps

The trunk stays on M6 (``runs/images/cluster_trunk_slvt.png`` is the final layout; the trunk's routed lengths per
layer are in the build's ``reports/6_final_trunk_wires.txt``: every inner trunk net has 142 to 147 um on M6 and at
most 3.5 um on M2). The spread of the engine entries falls from 28.4 ps to 5.3 ps.

Own checks on this build
------------------------

``make own-checks``, ``make scan-shift`` and ``make four-state-reset`` on the build's final netlists and SPEF:

- Clock window: insertion 586.0 ps at ``u_engine2``'s configuration registers (limit 595) and skew 81.7 ps (504.3 to
  586.0 ps, limit 100), flat with the 5% derate. Both met. The engines' entries read 278.2 to 283.6 ps there; the
  top's registers 512.1 to 570.5 ps.
- SLVT share: 12 of 18,535 cells at the top (0.1%), 28 of 244,687 in the whole cluster.
- Scan shift through the 36 chains and both four-state resets pass; utilization passes.
- Flat timing fails at one endpoint: setup -19.3 ps at SS in func from ``scan_in[12]`` to
  ``u_engine3/u_ingress_fifo/pin_data[112]``'s scan input (the release run of 4df5145 read +13.5 ps on this path).
  Every other mode and corner passes (hold +2.1 ps at FF, setup +77.3 ps in capture).
- Arbiter reserve: +52.0 ps against 100 ps (the release run of 4df5145: +35.2 ps).

The scan-input path
-------------------

The path runs from the west edge through seven buffers of the top (395.5 ps here, 360.2 ps in the release run of
4df5145: this build's closure round put a second repeater on it and a BUFx4f where that run had a BUFx6f) into engine
3, the easternmost column, where the engine's own hold repair put an HB4xp67 of 138.6 ps behind the pin. Its budget
counts from the mean register clock arrival, which the flat check finds in engine 1 at 551.8 ps, while the capturing
register in engine 3 is one of its earliest, at 460.7 ps with the early derate.

The flow cannot see it: its own timing, with the engines as their timing views, reads +29.4 ps on the same path on
this database, because the view's setup arc at the engine's scan input allows the data 53.3 ps after the engine's
clock pin (uncertainty included), where the flat netlist allows 5.2 ps: flat, the engine's inside takes 176.4 ps from
the pin to the scan input (the HB4xp67 alone 138.6 ps at the pin's 66.8 ps transition) against a capture clock 234.5
ps behind the engine's pin. How the view's 48 ps of optimism splits between the input transition, the derate and the
view's model was not traced. A what-if in a copy of the netlist with the last top buffer of the path (``place5498``) as BUFx16f read -12.9 ps
(``make check-flat-timing`` on the copy): 6.4 ps gained, not enough.

Sign-off on this build
----------------------

``signoff run signoff/rxe_cluster.toml`` on the build (not recorded): 28 checks passed; it failed ``levels`` and
``record`` because the scratch build held no sign-off run of the engine, so the engines counted no power (3.4 mW
instead of 256.2 mW) and the drop run passed with 0.91% and 0.81% on the top's own current alone. Run again with the
release run's engine report in place (``--only levels,power,ir``): levels passes, power reads 256.24 mW, and the drop
run reads 3.95% and 3.61% as before (the ``tool:`` row of the cluster's drop run). Every other check (timing, DRC,
LVS, equivalence, gate-level simulation, routing, electrical) passed in the first run.

Change orders on this top
-------------------------

``make eco1-cluster-gds`` merged the revised engine into this top's stream with the SLVT GDS. ``make eco2-cluster``
stopped first in the transplant, which had no Liberty view of the trunk's SLVT cells; commit 696b0ee gives it the
SLVT buffer library and leaves SLVT out of its mapping, and the stage then ran to its GDS and checks (17:39 to 18:59
UTC at the ECO rounds' 4 threads): 111 cells added, 81 resized and 49 moved (192 counted against the 400 by
``checks/eco_cells.py``), 208 changed nets routed with 0 markers after two passes, and the sign-off's equivalence and
frozen items pass (``--only equiv,frozen``). Timing on the rounds' own extraction: the grant paths read -115.3 ps at
SS (this base: +52.0 ps), against -222.2 ps in the release run of 4df5145, and the round's electrical report lists
pins over the 320 ps transition limit at SS (worst 455.7 ps, ``_15603_/C``), as on that run. The revision's full
sign-off was not run on this build.

Outcome
-------

The trunk's twelve cells on SLVT close the clock window (586.0 ps, 81.7 ps) on a build that keeps the trunk on M6, and
they are the cluster flow from commit 46176ab on. They open one flat-timing endpoint (-19.3 ps on the scan input into
engine 3 in func), whose cause is the engine view's optimism at that input and the long top path to the far column.
No release run has read this flow yet.
