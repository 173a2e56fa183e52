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
     - SIGNOFF OPEN (28 pass)
     - Cluster flow of commit 341f03b up to routing (seventh pass) and the final stage's closure rounds of commit
       283591e (eighth pass), around the sixth engine pass. Setup +16.2 ps at SS, hold +5.2 ps at FF, no pin over the
       transition limit. Open: the drop run's model of the engines (a ``tool:`` row; 0.97% VDD and 1.71% VSS by the
       own check). Own checks failing: insertion 639.4 ps and skew 106.4 ps, flat setup -0.3 ps on a scan input in
       func, arbiter reserve +35.4 ps.
   * - ECO 1
     - engine
     - SIGNOFF PASS (29 pass)
     - ``make eco1-engine`` on the base engine: 175 cells added (limit 300), 374 nets rerouted, every other net's wires
       unchanged. Setup +17.1 ps, hold +2.3 ps. The counter paths fell from +206.9 to +52.0 ps.
   * - ECO 1
     - cluster
     - SIGNOFF OPEN (28 pass)
     - The eighth-pass top with the revised engine in its stream and views, 0 cells added or moved at the top. The
       configuration names the revised engine's own sign-off run, so the levels check takes it, and power counts each
       engine from that run (256.2 mW for the cluster). Setup +16.2 ps, hold +5.2 ps. Open: the drop run's model of
       the engines and the frozen check, which cannot judge a database against its own byte copy (both ``tool:``
       rows, tried again with signoff 1.6d; the own count ``checks/eco_cells.py`` reads 0 cells changed at the top).
       The own checks on this revision (engine of ECO 1, eighth-pass top): flat setup +0.2 ps in func, +44.8 and
       +53.8 ps in capture and shift, hold met; insertion 639.4 ps and skew 106.2 ps fail as on the base.
       Scan shift through 4 and 36 chains and both four-state resets pass.
   * - ECO 2
     - engine
     - SIGNOFF PASS (29 pass)
     - The engine of ECO 1, unchanged, judged with the revision's sources. Its frozen items are change order 1's
       against the base engine (pins, pin order, outline and the clock tree apart from the four new flops), since the
       check cannot judge a database against itself.
   * - ECO 2
     - cluster
     - SIGNOFF OPEN (27 pass)
     - ``make eco2-cluster`` (scripts of commit 1b67dd2, output folder set on make's command line) on the eighth-pass
       top: 119 cells added, 151 resized and 88 moved (270 of 400), every held net's wires unchanged, 0 router
       markers. Setup does not close: -186.8 ps at SS on the grant paths after the functional round and -268.7 ps
       after the timing round, hold +4.2 ps at FF, 10 pins over the transition limit. Each cut is joined to a copy of
       its cone on the urgent requests by one AO21x2 or AO22x2, which alone costs about 35 ps against the base's
       +35.4 ps on ``grant[4]``; the copies and the select start from the slice ``out_valid`` registers, which launch
       37 to 55 ps after the round-robin pointer and later still under the patch's added load; and the mapper gives
       the copies three to five levels, with a different structure from one mapping of the same logic to the next.
       Why the timing round lost 82 ps once routed, where its sizing session estimated -169.8 ps, was not analysed.
       Earlier attempts: the patch in series on the old grant (-262.8 ps), mapped for a 10 fF load with endpoint
       sizing (-165.6 ps on the seventh pass), every cut rebuilt on its last-arriving inputs (273 gates, stopped at
       1,154 router markers; four roots only, -244.0 ps).
       ``signoff run --record`` on it reads SIGNOFF OPEN with 27 checks passing (equiv, frozen, DRC, LVS, routing,
       gatesim and power among them); open: slack, electrical and the drop run's ``tool:`` row.
       The own checks on this revision: flat setup -268.7 ps in func (the same paths), +29.8 and +38.4 ps in capture
       and shift, hold met; insertion 655.5 ps and skew 103.8 ps (551.7 to 655.5 ps), 16 ps later at the latest
       register than the base, which was not traced. Scan shift through 4 and 36 chains and both four-state resets pass.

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

The hand-off views of the base and both revisions were built (``make handoff-base``, ``handoff-eco1``,
``handoff-eco2``); change order 2's come from a database that misses timing. Not done: timing closure of change
order 2 at the top, and release 1.0 (no single ``make signoff`` from a clean checkout has built and judged every
level).
