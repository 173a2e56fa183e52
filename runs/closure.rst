Closure record
==============

This record gives, for the base and each revision, the verdict of each level, the commit that built it, what each
change cost, and what failed or went unchecked. The verdicts are those of one ``make signoff`` with
``SIGNOFF_RECORD=1`` on a clean checkout of commit b6d67fd (release 1.0) with an empty build folder (26 December 2026,
15:45 to 20:10 UTC, with no step outside make), which built every level of the base and both revisions to GDS and ran the sign-off
command at every level and the own checks (figures in ``runs/signoff.csv``). Timing that touches the SRAMs rests on
their typical-only view, so it is an estimate.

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
     - Engine flow of commit b6d67fd, whose final database is the sixth pass's byte for byte. Setup +16.7 ps at SS,
       hold +2.1 ps at FF, 28,269 cells, 31.6 mW, drop 0.71%.
   * - base
     - cluster
     - SIGNOFF OPEN (28 pass)
     - Cluster flow of commit b6d67fd: the trunk's long M6 guides widened, its cells LVT; the trunk stays on M6 (at
       most 5.2 um off). Setup +29.6 ps in func and +64.4 ps in the test modes at SS, hold +5.1 ps at FF, no pin over
       the transition limit, 256.2 mW. Open: the drop run's model of the engines (a ``tool:`` row, tried again in this
       run; 0.97% VDD and 1.71% VSS at the feed points by the own check). Own checks failing: the clock window's end,
       620.3 ps (its skew, 88.6 ps, passes), and the arbiter reserve, +76.2 ps; flat timing passes (+11.3 ps setup,
       +2.1 ps hold).
   * - ECO 1
     - engine
     - SIGNOFF PASS (29 pass)
     - ``make eco1-engine`` on the base engine: 175 cells added (limit 300), every other net's wires unchanged.
       Setup +17.1 ps, hold +2.5 ps. The counter paths fell from +206.9 to +52.0 ps.
   * - ECO 1
     - cluster
     - SIGNOFF OPEN (28 pass)
     - The base top with the revised engine in its stream and views, 0 cells added or moved at the top; ``make
       signoff`` now builds the revision's copy of the top's database itself. Setup +29.6 ps, hold +5.1 ps, 256.2 mW.
       Open: the drop run's model of the engines and the frozen check, which cannot judge a database against its own
       byte copy (both ``tool:`` rows, tried again; ``checks/eco_cells.py`` reads 0 cells changed at the top). Own
       checks on this revision: flat timing passes (+9.8 ps setup, +2.5 ps hold), skew 88.5 ps passes, insertion
       620.3 ps fails as on the base; SLVT, utilization, scan shift through 4 and 36 chains and both four-state
       resets pass.
   * - ECO 2
     - engine
     - SIGNOFF PASS (29 pass)
     - The engine of ECO 1, unchanged, judged with the revision's sources. Its frozen items are change order 1's
       against the base engine, since the check cannot judge a database against itself.
   * - ECO 2
     - cluster
     - SIGNOFF FAIL (25 pass)
     - ``make eco2-cluster`` on the base top: 121 cells added, 151 resized and 84 moved (272 counted against
       the 400 by ``checks/eco_cells.py``), equivalence and frozen items pass. Failed: routing and LVS, on three M2
       shorts between ``net5563``, ``net5564`` and ``net6274`` at y 145.5 um that the timing round's router had not
       flagged; the stage had no mend round (added after this run, see the README). Open: setup -205.6 ps at SS on the
       grant paths (80 endpoints), hold +6.2 ps at FF, 9 pins over the transition limit at SS (worst 420.4 ps), and
       the drop run's ``tool:`` row. Each cut is joined to a copy of its cone on the urgent requests by one AO21x2 or
       AO22x2; the copies and the select start from the slice ``out_valid`` registers, which launch last. Earlier
       attempts: the patch in series on the old grant (-262.8 ps), mapped for a 10 fF load with endpoint sizing
       (-165.6 ps on the seventh pass), every cut rebuilt on its last-arriving inputs (stopped at 1,154 router
       markers; four roots only, -244.0 ps), one multiplexer per cut (-268.7 ps on the eighth pass, -222.2 ps in the
       release run of 4df5145). Own checks on this revision: flat setup -205.6 ps in func (the same paths), insertion
       633.3 ps and skew 83.6 ps; SLVT, utilization, scan shift through 4 and 36 chains and both four-state resets
       pass.

The run's own summary (the last lines of ``checks/signoff.sh``; make then stopped with status 2, as it does while
any level is not SIGNOFF PASS):

.. code-block:: text

   rxe_engine: SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rxe_cluster: SIGNOFF OPEN rxe_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, r...
   rxe_engine_eco1: SIGNOFF PASS rxe_engine-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rxe_cluster_eco1: SIGNOFF OPEN rxe_cluster-eco1 (not signed off): 28 passed; open: frozen, ir; not applicable: ...
   rxe_engine_eco2: SIGNOFF PASS rxe_engine-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   rxe_cluster_eco2: SIGNOFF FAIL rxe_cluster-eco2 (not signed off): 25 passed; failed: routing, lvs; open: ir, sla...
   own-checks: FAILED (see build/signoff/logs/own-checks.log)
   scan-shift: passed
   four-state-reset: passed
   check-feed-drop: passed
   eco1_check-flat-timing: passed
   eco1_check-insertion-delay: FAILED (see build/signoff/logs/eco1_check-insertion-delay.log)
   eco1_check-slvt-share: passed
   eco1_check-utilization-channels: passed
   eco1_check-clock-slew: not applicable (clock_slew)
   eco1_scan-shift: passed
   eco1_four-state-reset-engine: passed
   eco1_four-state-reset-cluster: passed
   eco2_check-flat-timing: FAILED (see build/signoff/logs/eco2_check-flat-timing.log)
   eco2_check-insertion-delay: FAILED (see build/signoff/logs/eco2_check-insertion-delay.log)
   eco2_check-slvt-share: passed
   eco2_check-utilization-channels: passed
   eco2_check-clock-slew: not applicable (clock_slew)
   eco2_scan-shift: passed
   eco2_four-state-reset-engine: passed
   eco2_four-state-reset-cluster: passed

.. image:: images/cluster_release.png

The cluster's final layout in this run (``flow/cluster/picture.py`` on its final DEF; engines as their abstracts).

The base's own checks (``own-checks``) fail on the insertion and the arbiter reserve; their clock-path slew item is
not applicable, as the revisions' lines say.

Since the release, main's cluster flow puts the clock trunk's twelve cells on SLVT (record "Cluster clock trunk on
SLVT": window 504.3 to 586.0 ps in a scratch build, one flat setup endpoint at -19.3 ps), writes the engine views'
input checks as tables over the transition and counts the port budgets from the flat mean (record "Engine views over
the input transition": flat timing +9.8 ps, window 495.9 to 582.3 ps in a second scratch build), and change order
2's stage ends with a mend round. No release run has read any of them. The mend round was run outside make on a copy of this run's
change order 2 database (``flow/eco/mend_round.sh signoff/rxe_cluster_eco2.toml`` with the stage's environment and
``-D eco_odb=final``): the routing check found the three shorts, one round routed ``net5563``, ``net5564`` and
``net6274`` again in 1.3 minutes with 0 markers, and the check then passed, 9.3 minutes in all. With the copy's GDS streamed as the stage streams it, the sign-off's routing and LVS checks
passed on it (``--only routing,lvs``); the rest of that revision's sign-off was not run on the copy.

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
of ``make signoff``); change order 2's come from a database that misses timing and has three shorts. Not done:
timing closure and a clean route of change order 2 at the top, the cluster's insertion in a release run (the SLVT
trunk closes it in a scratch build), and the arbiter's 100 ps reserve.
