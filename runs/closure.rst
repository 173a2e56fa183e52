Closure record
==============

This record gives, for the base and each revision, the verdict of each level, the commit of the flow that built it,
what each change cost, and what failed or went unchecked. The verdicts are those of ``signoff run --record`` (figures
in ``runs/signoff.csv``). Timing that touches the SRAMs rests on their typical-only view, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Revision
     - Level
     - Verdict
     - Built by, and what stays open
   * - base
     - engine
     - SIGNOFF PASS
     - Engine flow of commit 9117fae (sixth pass). Setup +16.7 ps at SS, hold +2.1 ps at FF, 28,269 cells.
   * - base
     - cluster
     - SIGNOFF OPEN (26 pass)
     - Cluster flow of the commit that adds this record (seventh pass) around the sixth engine pass. Open: setup -27.3 ps at SS on
       the test-mode ``rst_n`` path (capture and shift), one pin at 460.6 ps of transition, and the drop run's model of
       the engines (a ``tool:`` row; 0.97% VDD and 1.71% VSS by the own check).
   * - ECO 1
     - engine
     - SIGNOFF PASS (29 pass)
     - ``make eco1-engine`` on the base engine: 175 cells added (limit 300), 374 nets rerouted, every other net's wires
       unchanged. Setup +17.1 ps, hold +2.3 ps. The counter paths fell from +206.9 to +52.0 ps.
   * - ECO 1
     - cluster
     - not signed off
     - The base top with the revised engine in its stream and views, 0 cells added or moved at the top. Its run
       carries the base top's open items and, in addition, took the engines' power from Liberty alone (3.4 mW for the
       whole cluster against 256.2 mW in the base run), so its power and drop checks passed without the engines'
       current and mean nothing. The sign-off takes a hardened block's power from that block's own run, and did not
       take the revised engine's run (``rxe_engine-eco1``) as that; the configuration can give it with
       ``power.macro_mw`` and does not yet. For the same reason its levels check failed ("no run of its own has
       judged this GDS"), although the revised engine's own run reads SIGNOFF PASS on that GDS. The frozen check
       cannot compare a database with its own byte copy (a ``tool:`` row). Verdict of that run: SIGNOFF FAIL (26
       passed; frozen, slack, electrical and levels failed; the slack and electrical rows for the revision were
       added to the pending list after it had started).
   * - ECO 2
     - engine
     - not run
     - The engine of ECO 1 unchanged.
   * - ECO 2
     - cluster
     - not run
     - The top's script (urgent flags in the arbiter) was being written on an earlier routed top and was not applied
       to this one.

Change order 1 on the routed engine first left two shorts that the route round's own router had not flagged: a via of
a rerouted net on a held net's M2 wire (``net1040`` and ``u_config/_00844_`` on ``u_tail_array/_01404_``). The
sign-off's routing check found them. The ECO stage now runs that check after its rounds and routes the named nets
again in one more round (``flow/eco/mend_round.sh``), which cleared both in 3.4 minutes.

Not checked: change order 2 at either level, the hand-off of each revision built in one run (``make handoff``), the
own checks on the revisions, and release 1.0. The engine's final stage shares the ECO round's scripts, which have
changed since the sixth pass was built, and has not been run again with them.
