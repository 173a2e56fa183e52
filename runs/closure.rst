Closure record
==============

This record gives, for the base and each revision, the verdict of each level, the commit that built it, what each
change cost, and what failed or went unchecked. The verdicts are those of one ``make signoff`` with
``SIGNOFF_RECORD=1`` on a clean checkout of commit 4df5145 with an empty build folder (26 December 2026, 10:06 to
14:59 UTC), which built every level of the base and both revisions to GDS and ran the sign-off command at every level
and the own checks (figures in ``runs/signoff.csv``). Timing that touches the SRAMs rests on their typical-only view,
so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Revision
     - Level
     - Verdict
     - Built by, and what stays open
   * - base
     - engine
     - SIGNOFF PASS (28 pass)
     - Engine flow of commit 4df5145, whose final database is the sixth pass's byte for byte. Setup +16.7 ps at SS,
       hold +2.1 ps at FF, 28,269 cells, 31.6 mW, drop 0.71%.
   * - base
     - cluster
     - SIGNOFF OPEN (28 pass)
     - Cluster flow of commit 4df5145, whose final database is that of the record "Cluster closure: input ports into
       the engines" byte for byte. Setup +16.1 ps in func and +55.9 ps in the test modes at SS, hold +5.2 ps at FF,
       no pin over the transition limit, 256.2 mW. Open: the drop run's model of the engines (a ``tool:`` row, tried
       again in this run; 0.97% VDD and 1.71% VSS at the feed points by the own check). Own checks failing: the clock
       window, 640.3 ps and 106.4 ps of skew, and the arbiter reserve, +35.2 ps; flat timing passes (+3.9 ps setup,
       +2.1 ps hold).
   * - ECO 1
     - engine
     - SIGNOFF PASS (29 pass)
     - ``make eco1-engine`` on the base engine: 175 cells added (limit 300), every other net's wires unchanged.
       Setup +17.1 ps, hold +2.5 ps. The counter paths fell from +206.9 to +52.0 ps.
   * - ECO 1
     - cluster
     - SIGNOFF OPEN (28 pass, second run)
     - The base top with the revised engine in its stream and views, 0 cells added or moved at the top. In the run
       its sign-off stopped on a missing database (see below); run again in the same build folder with ``--record``:
       setup +16.1 ps, hold +5.2 ps, 256.2 mW. Open: the drop run's model of the engines and the frozen check, which
       cannot judge a database against its own byte copy (both ``tool:`` rows, tried again; the own count
       ``checks/eco_cells.py`` reads 0 cells changed at the top). Own checks on this revision: flat timing passes,
       window 640.3 ps and 106.2 ps as on the base; SLVT, utilization, scan shift through 4 and 36 chains and both
       four-state resets pass.
   * - ECO 2
     - engine
     - SIGNOFF PASS (29 pass)
     - The engine of ECO 1, unchanged, judged with the revision's sources. Its frozen items are change order 1's
       against the base engine, since the check cannot judge a database against itself.
   * - ECO 2
     - cluster
     - SIGNOFF OPEN (27 pass)
     - ``make eco2-cluster`` on the base top: 121 cells added, 151 resized and 88 moved (272 counted against
       the 400 by ``checks/eco_cells.py``), every held
       net's wires unchanged, 0 router markers, equivalence and frozen items pass. Setup does not close: -222.2 ps at
       SS on the grant paths (97 endpoints), hold +3.9 ps at FF, 17 pins over the transition limit at SS (worst
       434.9 ps), and the drop run's ``tool:`` row. Each cut is joined to a copy of its cone on the urgent requests by
       one AO21x2 or AO22x2, which alone costs about 35 ps against the base's +35.2 ps on ``grant[4]``; the copies
       and the select start from the slice ``out_valid`` registers, which launch 37 to 55 ps after the round-robin
       pointer. Earlier attempts: the patch in series on the old grant (-262.8 ps), mapped for a 10 fF load with
       endpoint sizing (-165.6 ps on the seventh pass), every cut rebuilt on its last-arriving inputs (stopped at
       1,154 router markers; four roots only, -244.0 ps), one multiplexer per cut (-268.7 ps on the eighth pass).
       Own checks on this revision: flat setup -222.2 ps in func (the same paths), window 659.4 ps and 104.8 ps
       (19 ps later at the latest register than the base, not traced); SLVT, utilization, scan shift through 4 and
       36 chains and both four-state resets pass.

The run's own summary (the last lines of ``checks/signoff.sh``; make then stopped with status 2, as it does while
any level is not SIGNOFF PASS):

.. code-block:: text

   rxe_engine: SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rxe_cluster: SIGNOFF OPEN rxe_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, r...
   rxe_engine_eco1: SIGNOFF PASS rxe_engine-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rxe_cluster_eco1: SIGNOFF FAIL rxe_cluster-eco1 (not signed off): 6 passed; failed: gatesim, equiv, rtl, struct...
   rxe_engine_eco2: SIGNOFF PASS rxe_engine-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rxe_cluster_eco2: SIGNOFF OPEN rxe_cluster-eco2 (not signed off): 27 passed; open: ir, slack, electrical; not a...
   own-checks: FAILED
   scan-shift: passed
   four-state-reset: passed
   check-feed-drop: passed
   eco1_check-flat-timing: passed
   eco1_check-insertion-delay: FAILED
   eco1_check-slvt-share: passed
   eco1_check-utilization-channels: passed
   eco1_check-clock-slew: passed
   eco1_scan-shift: passed
   eco1_four-state-reset-engine: passed
   eco1_four-state-reset-cluster: passed
   eco2_check-flat-timing: FAILED
   eco2_check-insertion-delay: FAILED
   eco2_check-slvt-share: passed
   eco2_check-utilization-channels: passed
   eco2_check-clock-slew: passed
   eco2_scan-shift: passed
   eco2_four-state-reset-engine: passed
   eco2_four-state-reset-cluster: passed

The summary prints "passed" for each revision's clock-path slew check because its make target exits 0; the check
itself reports NOT APPLICABLE (the SDC sets no clock-path transition limit), so those lines mean "not applicable".
The summary does not yet tell the two apart.

``make signoff`` did not build change order 1's own copy of the top's database (the recipe of
``build/eco_flow/eco1/rxe_cluster.odb``), so that revision's top sign-off stopped on missing files in the run (SIGNOFF
FAIL, 6 checks passing). The copy was made by hand in the same build folder and that sign-off run again with
``--record``; commit 15fd1f7 adds the copy to ``make signoff``. For that reason release 1.0 is not claimed.

Change order 1 on the routed engine first left two shorts that the route round's own router had not flagged: a via of
a rerouted net on a held net's M2 wire (``net1040`` and ``u_config/_00844_`` on ``u_tail_array/_01404_``). The
sign-off's routing check found them. The ECO stage now runs that check after its rounds and routes the named nets
again in one more round (``flow/eco/mend_round.sh``), which cleared both in 3.4 minutes.

The engine's final stage shares the ECO round's scripts, which changed after the sixth pass was built. It was run
again with the scripts of commit 752af1d in a scratch folder at the flow's 8 threads: the final database, DEF and
netlist came out byte for byte the same as the signed-off engine's, and the SPEF differed only in its date line.
The same commit made the cluster's closure rounds also route afresh the nets over resized cells, and two rounds of it
on the seventh pass's finished database read func setup -119.4 ps (seventh pass +10.8 ps), with 198 held nets let go
in the second round and 29 of them more than 20% longer. Its reset-pin change to the rounds' constraints had no effect,
since OpenSTA neither removes nor replaces an input delay given against a reference pin. Both files are back at the
state that built the seventh pass, whose final-stage inputs now hash as they did then.

The cluster's eighth pass ran that final stage again with the closure rounds of commit 977cdc1, which keep every
held net's wire and route changed nets inside guides along their old ones (run record "Cluster, eighth pass"). The
engine's final stage, whose inputs include the same round scripts, was run again by make: database, DEF and netlist
came out byte for byte the same, but the stream's date changed, so the engine was signed off again (PASS, the same
figures) before the cluster runs. ``make eco1-engine`` run again into a scratch folder with the committed scripts
gave the same final DEF and netlist as the signed-off revision.

The hand-off views of the base and both revisions were built by the same run (``make handoff`` is a prerequisite
of ``make signoff``); change order 2's come from a database that misses timing. Not done: timing closure of change
order 2 at the top, the cluster's clock window (traced, with a trial in the record "Cluster clock trunk: global
route against extraction"), and release 1.0.
