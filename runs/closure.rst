Closure record
==============

This record gives, for the base and each revision, the verdict of each level, the commit that built it, what each
change cost, and what failed or went unchecked.

Layout run of 4bb2048
---------------------

Every level was laid out again from an empty build folder on 28 December 2026 with the flow of commit 4bb2048: the
engine (08:12 to 09:55 UTC), the cluster (09:55 to 12:30), change order 1's engine (to 11:12) and change order 2's
synthesis, then change order 2's top stage, the hand-off views and change order 1's stream, and the sign-off runs and
own checks of ``checks/signoff.sh`` as their inputs were built. The run was stopped at 14:40 UTC and went on in the same
build folder from 15:18 to 18:40 UTC to finish change order 2's top, its own checks and change order 1's top
sign-off.
The closure rounds of the base keep routing out of the tracks along the clock trunk and around supply markers (commit
04c0253), which moved the cluster's figures a little against the layout run of ca4b0b8.

Change order 2's top stage. The timing round (flop sizing, the 300 ps transition guard and 8 threads, commits 23cb428
and 4bb2048) had ended at 14:45 UTC with 0 markers of its own router after three passes, and the stop came during the
sign-off's routing check that follows it (``flow/eco/mend_round.sh``). That step was run again outside make with the stage's
command:

- The check found 7 markers on M2 (two shorts, one spacing, three end-of-line and one corner spacing) between three
  flops that the timing round had sized up (``u_event_arbiter.urgent[0]``, ``[3]`` and ``[6]``) and the held wires of
  three neighbouring nets (``net4122``, ``net7631``, ``eco2_net83``). The round's router routes only the changed nets and
  does not report held wires that a grown cell now lies under.
- The check read OPEN rather than FAIL, since the pending list still named routing rows of change order 2, and the mend
  script took only PASS or FAIL as a verdict, so it stopped with "no verdict". The script now takes OPEN too and lets
  the check's items decide (commit f4c5b15). That stop also removed the round's database, as the stage's recipe does
  after a failed mend; the round's last session (fill, database, extraction: ``flow/eco/round_finish.tcl``) was rerun
  from the round's saved third-pass database and gave the same slack report.
- The mend round rerouted the three nets in one pass with 0 markers, and the routing check then passed.
- ``make eco2-cluster handoff eco1-cluster-gds`` then built the rest of the stage, the hand-off views and change
  order 1's stream from that database. make judges the cluster's final stage by the content of its inputs, the mend
  script among them, so this make ran with the script as it was before that commit: the cluster's final stage and
  change order 1's engine stage had run with it, and their routing checks read PASS, which both versions take the
  same way. The first start of this make, with the new script in place, began the cluster's final stage again and was
  stopped within two minutes, before it wrote anything.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Revision
     - Level
     - Verdict
     - What stays open
   * - base
     - engine
     - SIGNOFF PASS (28 pass)
     - Setup +16.7 ps at SS, hold +2.1 ps at FF, 31.6 mW, drop 0.71%; the same figures as the layout run of abd8422.
   * - base
     - cluster
     - SIGNOFF OPEN (28 pass; ir open)
     - Setup +17.2 ps at SS, hold +6.5 ps at FF (recorded worst over the modes). The drop run's ``tool:`` row reads
       3.95% VDD and 3.61% VSS again. DRC, LVS, routing (0 markers), equivalence, RTL equivalence, crossings, bench,
       gate-level simulation (24 of 24) and mutants (29 of 30, 19 of 20) pass; 256.1 mW. Own checks: flat timing
       (+4.4 ps setup in func, +2.1 ps hold), the clock window (553.7 ps, skew 77.3 ps), SLVT share, utilization,
       scan shift, both four-state resets, the reset cones and the feed-point drop (0.97% VDD, 1.71% VSS) pass; the
       arbiter's ECO reserve fails at +54.4 ps against 100 ps.
   * - ECO 1
     - engine
     - SIGNOFF PASS (29 pass)
     - ``make eco1-engine`` on the new engine.
   * - ECO 1
     - cluster
     - SIGNOFF OPEN (28 pass; frozen and ir open)
     - The base top with the revised engine, 0 cells changed at the top; frozen and ir stay ``tool:`` rows (tried again:
       the same message, and 3.95% VDD and 3.62% VSS). Setup +17.2 ps, hold +6.5 ps, mutants 29 of 30 and 19 of 20,
       DRC and LVS clean. Own checks: flat timing (+7.1 ps setup, +2.4 ps hold), the window (553.7 ps), SLVT share,
       utilization, scan shift, both four-state resets and the reset cones pass; the clock-path slew check is not
       applicable.
   * - ECO 2
     - engine
     - SIGNOFF PASS (29 pass)
     - The engine of ECO 1, judged with the revision's sources.
   * - ECO 2
     - cluster
     - SIGNOFF OPEN (27 pass; slack, electrical, ir open)
     - 117 cells added, 103 resized and 53 moved at the top (220 of 400). Routing (0 markers after the mend round),
       DRC, LVS, frozen, equivalence, crossings, bench, gate-level simulation (24 of 24) and mutants (29 of 30, 19 of
       20) pass; hold +5.5 ps at FF, 256.2 mW. Setup -78.7 ps at SS in func on 38 grant endpoints (-1.01 ns in all,
       ``g_slice[5]`` out_valid to ``m_evt_data[22]``), 133.1 ps below the base's worst grant endpoint; 2 pins over
       the transition limit at SS (``place3621/A`` 391.9 ps, ``place3632/A`` 348.4 ps), both repeaters that the timing
       round sized from BUFx3 to BUFx12f, whose drivers' nets its 300 ps guard judged before they were routed again;
       the drop run's ``tool:`` row. Own checks: flat timing fails on the same grant paths (-78.7 ps in func at SS;
       +109.8 ps and +118.7 ps in the test modes; hold +2.4 ps); the window (553.5 ps, skew 76.9 ps), SLVT share and
       utilization pass; the clock-path slew check is not applicable; scan shift (36
       chains), both four-state resets and the reset cones pass.

Against release 1.1 (-143.2 ps, 32 transition pins, the window at 595.6 ps) change order 2's top is clean and better on
each figure. The short between VDD and ``_12264_`` of the layout run of ca4b0b8 did not recur in this run, whose
rounds keep routing out of the tracks around supply markers and along the clock trunk (commit 04c0253); whether that
or the new base's other routing made the difference was not traced. The window's 16.7 ps over the base in that run is gone too (553.5 ps against the base's 553.7 ps);
its cause was not traced then and was not traced here.

Excerpt of change order 2's timing round (``reports/slack.txt``; "start" is the functional round's database)::

    start, extracted                 slow  setup   -203.7 ps  hold     26.9 ps
    round, extracted                 slow  setup    -78.8 ps  hold     25.5 ps
    round, extracted                 fast  setup    166.0 ps  hold      5.5 ps
    round, extracted                 failing endpoints: setup 39, hold 0

Excerpt of the routing check before and after the mend round (``flow/eco/mend_round.sh``)::

    OPEN  routing      5 of 9 items passed, 486 s
            fail rules/Short/M2: 2 ... inst:u_event_arbiter.urgent[6]$_SDFF_PN0_ and net7631 at 412.100 143.523 um, ...
    mend: 3 nets of 7 markers routed again
    round    3.5 min  detailed route, pass 1: 3 nets routed afresh, 0 let go, 0 markers on 0 nets
    mend: no router marker after the mend round

Excerpt of change order 2's top sign-off::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 6330 s
    OPEN  slack        59 of 60 items passed
            fail setup/func/SS: -0.078681 ns (at least 0), g_slice[5].u_event_slice.out_valid$_SDFF_PN0_/QN to
            u_event_arbiter.m_evt_data[22]$_DFF_P_/D; 38 of 8516 endpoints miss, by 1.013 ns in all
    OPEN  electrical   13 of 19 items passed
            fail slew/func/SS: 2 pins over; worst place3621/A 0.392 ns (at most 0.32), place3632/A 0.3484 ns
    SIGNOFF OPEN rxe_cluster-eco2 (not signed off): 27 passed; open: ir, slack, electrical

The picture at the head of the README is the cluster's final database of this run (``make cluster-picture``).

Layout run of ca4b0b8
---------------------

The layout run of abd8422 left the cluster's hold missed by 1.7 ps at FF on 12 ``s_axis`` inputs, because the closure
rounds counted the port budgets from another reference register than the sign-off command does (record "Reset
assertion at the top", section "Hold at the ingress inputs"). Commit ca4b0b8 judges the rounds' hold against both. In
the same build folder on 27 and 28 December 2026 (22:06 to 03:30 UTC), ``make cluster-gds`` reran the cluster's final stage on the routed
database of that run (22:06 to 22:47 UTC), then ``make handoff eco1-cluster-gds eco2-cluster`` rebuilt the revisions'
tops and the hand-off views, and the sign-off runs and own checks were started by hand with the commands of
``checks/signoff.sh`` as soon as their inputs were rebuilt. The engine's layout and inputs are unchanged, so its
sign-off runs are those of the layout run of abd8422. The cluster's and change order 1's first sign-off runs failed only
on the pending rows of the hold miss that was gone; the rows were removed (commit c55994d) and both runs repeated.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Revision
     - Level
     - Verdict
     - What stays open
   * - base
     - engine
     - SIGNOFF PASS (28 pass)
     - Layout run of abd8422: setup +16.7 ps at SS, hold +2.1 ps at FF, 31.6 mW, drop 0.71%.
   * - base
     - cluster
     - SIGNOFF OPEN (28 pass; ir open)
     - Setup +13.0 ps in func and +97.2 ps in the test modes at SS; hold +5.4 ps at FF in every mode (128 delay
       cells from the closure rounds, 121 of them in front of ingress registers that only the sign-off's reference
       showed). The drop run's ``tool:`` row reads 3.95% VDD and 3.61% VSS again. DRC, LVS, routing (0 markers),
       equivalence, RTL equivalence, crossings, bench, gate-level simulation (24 of 24) and mutants pass; 256.2 mW.
       Own checks: flat timing (+1.3 ps setup, +2.1 ps hold), the clock window (580.0 ps, skew 79.9 ps), SLVT share,
       utilization, scan shift (36 chains), both four-state resets, the reset cones and the feed-point drop (0.97%
       VDD, 1.71% VSS) pass; the arbiter's ECO reserve fails at +55.8 ps against 100 ps.
   * - ECO 1
     - engine
     - SIGNOFF PASS (29 pass)
     - Layout run of abd8422.
   * - ECO 1
     - cluster
     - SIGNOFF OPEN (28 pass; frozen and ir open)
     - The base top with the revised engine, 0 cells changed at the top; frozen and ir stay ``tool:`` rows. Own
       checks: flat timing (+1.3 ps setup, +2.4 ps hold), the window (580.0 ps, skew 79.7 ps), SLVT share,
       utilization, scan shift, both four-state resets and the reset cones pass; the clock-path slew check is not
       applicable.
   * - ECO 2
     - engine
     - SIGNOFF PASS (29 pass)
     - Layout run of abd8422: the engine of ECO 1, judged with the revision's sources.
   * - ECO 2
     - cluster
     - SIGNOFF FAIL (24 pass; routing, drc, lvs fail; slack, electrical, ir open)
     - Rebuilt on the mended base: 119 cells added, 146 resized and 72 moved at the top. Setup -190.7 ps at SS on
       the grant paths (103 endpoints), 5 pins over the transition limit at SS (worst 396.5 ps), one short on M4
       between VDD and ``_12264_`` (lvs, routing), hold +0.1 ps at FF; equivalence, frozen, crossings, bench and power
       pass. The timing round kept that marker after four passes, and the mend round, run again by hand with the
       stage's command once its net names were mended (commit 5044b30), kept it after four more. make removes the
       stage's database when the mend leaves a marker; the sign-off read the one that the mend round left. Own checks: flat timing fails on the
       grant paths (-190.7 ps; hold +0.1 ps), the window reads 596.7 ps against 595 (skew 85.7 ps), SLVT share,
       utilization, scan shift, both four-state resets and the reset cones pass.

.. image:: images/cluster_release.png

The cluster's final layout in this run (``flow/cluster/picture.py`` on its final DEF; engines as their abstracts).

Layout run of abd8422
---------------------

The top's RTL changed after release 1.1 (record "Reset assertion at the top"), and every level was laid out again from
an empty build folder on 27 December 2026 with the flow of commit abd8422. The engine came from ``make engine-final``
(16:04 to 16:48 UTC, started at commit a90383a, whose engine inputs are those of abd8422), the cluster and both
revisions from ``make handoff eco1-cluster-gds`` at abd8422 (20:03 UTC on), and the sign-off runs and own checks from
the commands of ``checks/signoff.sh``, each started by hand once its inputs were rebuilt. The first two cluster layouts
of this session were dropped: the first had a scan restitch that rewired ``bus_write`` and the second stopped in its
mend round (records "Reset assertion at the top" and the commits 45c3fab and abd8422). Change order 2's top stage was
still routing its patch on the new base when the run was stopped, so that revision's top was not rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Revision
     - Level
     - Verdict
     - What stays open
   * - base
     - engine
     - SIGNOFF PASS (28 pass)
     - Setup +16.7 ps at SS, hold +2.1 ps at FF, 31.6 mW, drop 0.71%, as in release 1.1.
   * - base
     - cluster
     - SIGNOFF FAIL (27 pass; slack fails, ir open)
     - Setup +15.2 ps in func and +98.3 ps in the test modes at SS. Hold -1.7 ps at FF on 12 of 8,494 endpoints, every
       one an ``s_axis`` input into the ingress skid or head registers. The drop run's ``tool:`` row reads 3.95% VDD and
       3.61% VSS again. Equivalence, RTL equivalence, crossings, routing (0 markers), LVS, power, bench, gate-level
       simulation (24 of 24), mutants and DRC pass. Own checks: flat timing
       (+1.6 ps setup, +2.1 ps hold), the clock window (579.4 ps, skew 79.9 ps), SLVT share and utilization pass; the
       arbiter's ECO reserve fails at +55.8 ps against 100 ps.
   * - ECO 1
     - engine
     - SIGNOFF PASS (29 pass)
     - Rebuilt by make, since its mend round's script changed.
   * - ECO 1
     - cluster
     - not signed off (slack fails, frozen and ir open)
     - The base top with the revised engine in its stream and views, 0 cells changed at the top. The same hold miss as
       the base; frozen and ir stay ``tool:`` rows. Own checks: flat timing, the window, SLVT share and utilization
       pass.
   * - ECO 2
     - engine
     - SIGNOFF PASS (29 pass)
     - The engine of ECO 1, judged with the revision's sources.
   * - ECO 2
     - cluster
     - not run
     - The stage's patch round was still in detailed routing on the new base when the run was stopped. Its last
       verdict, SIGNOFF OPEN on the top before the mend, is in the release 1.1 table below.

Release 1.1 (commit 97c6d6b)
----------------------------

The verdicts are those of one ``make signoff`` with
``SIGNOFF_RECORD=1`` on a clean checkout of commit 97c6d6b (release 1.1) with an empty build folder (27 December 2026,
02:35 to 08:33 UTC, with no step outside make), which built every level of the base and both revisions to GDS and ran
the sign-off command at every level and the own checks (figures in ``runs/signoff.csv``). Timing that touches the
SRAMs rests on their typical-only view, so it is an estimate.

Compared with release 1.0 (commit b6d67fd, 26 December 2026), this commit's cluster flow puts the clock trunk's twelve
cells on SLVT (record "Cluster clock trunk on SLVT"), writes the engine views' input checks as tables over the input
transition and counts the top's port budgets from the flat mean (record "Engine views over the input transition"),
and ends change order 2's stage with the mend round. The engine flow is unchanged: the engine's final database is
byte for byte that of release 1.0. The cluster's final database, DEF and netlist are byte for byte those of the
scratch build of the record "Engine views over the input transition", and so is change order 2's final DEF.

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
     - Engine flow of commit 97c6d6b, unchanged since release 1.0; its final database is byte for byte the sixth
       pass's. Setup +16.7 ps at SS, hold +2.1 ps at FF, 28,269 cells, 31.6 mW, drop 0.71%.
   * - base
     - cluster
     - SIGNOFF OPEN (28 pass)
     - Cluster flow of commit 97c6d6b: the trunk's twelve cells on SLVT, its long M6 guides widened, the engines'
       views with input checks over the transition, port budgets from the flat mean. Setup +19.0 ps in func and
       +101.5 ps in the test modes at SS, hold +3.8 ps at FF, no pin over the transition limit, 0 router markers,
       256.2 mW, mean register arrival 495.8 ps. Open: the drop run's model of the engines (a ``tool:`` row, tried
       again in this run; 0.97% VDD and 1.71% VSS at the feed points by the own check). Own checks: flat timing
       (+9.8 ps setup, +2.1 ps hold), the clock window (582.3 ps, skew 86.4 ps), SLVT, utilization, scan shift, both
       resets and the feed-point drop pass; the arbiter reserve fails, +38.2 ps against 100 ps.
   * - ECO 1
     - engine
     - SIGNOFF PASS (29 pass)
     - ``make eco1-engine`` on the base engine: 175 cells added (limit 300), every other net's wires unchanged.
       Setup +17.1 ps, hold +2.5 ps. The counter paths fell from +206.9 to +52.0 ps.
   * - ECO 1
     - cluster
     - SIGNOFF OPEN (28 pass)
     - The base top with the revised engine in its stream and views, 0 cells added or moved at the top. Setup +19.0
       ps, hold +3.8 ps, 256.2 mW. Open: the drop run's model of the engines and the frozen check, which cannot judge
       a database against its own byte copy (both ``tool:`` rows, tried again; ``checks/eco_cells.py`` reads 0 cells
       changed at the top). Own checks on this revision: flat timing (+10.5 ps setup, +2.4 ps hold), the window
       (582.3 ps, skew 86.2 ps), SLVT, utilization, scan shift through 4 and 36 chains and both four-state resets
       pass.
   * - ECO 2
     - engine
     - SIGNOFF PASS (29 pass)
     - The engine of ECO 1, unchanged, judged with the revision's sources. Its frozen items are change order 1's
       against the base engine, since the check cannot judge a database against itself.
   * - ECO 2
     - cluster
     - SIGNOFF OPEN (27 pass)
     - ``make eco2-cluster`` on the base top: 115 cells added, 120 resized and 66 moved (added and resized, 235
       of the 400), with its rounds and the mend step, whose routing check found no marker ("mend: no router
       marker"), so nothing was routed again. Routing (0 markers), DRC, LVS, equivalence and frozen pass. Open: setup -143.2 ps at SS on the grant
       paths (55 endpoints, ``urgent[6]`` to ``m_evt_data[32]``), hold +4.5 ps at FF, 32 pins over the transition
       limit at SS (8 at TT and FF; worst 503.7 ps at ``eco2_cell73/B``, the eight patched grant roots on one
       INVx4's net), and the drop run's ``tool:`` row. Own checks on this revision: flat setup -143.2 ps in func (the
       same paths), the window's end 595.6 ps against 595 (skew 80.0 ps; the trunk's wires are the base's, but the
       stage's extraction reads its centre and east nets about 5 fF heavier, a cause not traced); SLVT, utilization,
       scan shift through 4 and 36 chains and both four-state resets pass.

The run's own summary (the last lines of ``checks/signoff.sh``; make then stopped with status 2, as it does
while any level is not SIGNOFF PASS):

.. code-block:: text

   rxe_engine: SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rxe_cluster: SIGNOFF OPEN rxe_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,...
   rxe_engine_eco1: SIGNOFF PASS rxe_engine-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, r...
   rxe_cluster_eco1: SIGNOFF OPEN rxe_cluster-eco1 (not signed off): 28 passed; open: frozen, ir; not applicable...
   rxe_engine_eco2: SIGNOFF PASS rxe_engine-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, r...
   rxe_cluster_eco2: SIGNOFF OPEN rxe_cluster-eco2 (not signed off): 27 passed; open: ir, slack, electrical; not...
   own-checks: FAILED (see build/signoff/logs/own-checks.log)
   scan-shift: passed
   four-state-reset: passed
   check-feed-drop: passed
   eco1_check-flat-timing: passed
   eco1_check-insertion-delay: passed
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

In release 1.1 the trunk stayed on M6 and M7: the final stage's layer check read at most 2.4 um of trunk wire off
those layers away from the nets' pins (``clknet_clk_trunk_east``).

Clock window
~~~~~~~~~~~~

The final stage's clock report (extracted, engines as their timing views) puts ``clk`` at the engines' clock pins
225.0 to 228.8 ps after the cluster pin at SS (middle of early and late; budget 245 ps) and the top's registers at
458.7 to 510.0 ps (mean 474.3 ps); the engines' registers lie about 263.0 ps inside their pin. Flat, with the 5%
derate, the own check reads the latest register at 582.3 ps (limit 595) and the window at 495.9 to 582.3 ps (skew 86.4 ps,
limit 100).

What stayed open
~~~~~~~~~~~~~~~~

- The drop run's model of the engines (``tool:`` rows of the base and both revisions' tops); the own check
  ``feed_drop`` stands in (0.97% VDD and 1.71% VSS at the worst feed point).
- Change order 1's frozen check at the top (``tool:``), which cannot judge a database against its own byte copy;
  ``checks/eco_cells.py`` stands in.
- The arbiter's 100 ps ECO reserve: +38.2 ps in this run (+76.2 ps in release 1.0); the rest is wire delay on the
  spine's long data-multiplexer nets.
- Change order 2 at the top: setup on the grant paths and pins over the transition limit (see the table).
- The engines' input paths: the top's flow reads them about 20 ps better than flat timing (record "Engine views over
  the input transition"); flat timing judges them in this run and passes.
