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
     - not signed off
     - ``make eco2-cluster`` (ECO scripts of commit 752af1d) runs end to end on the seventh-pass top: 98 cells added and 3 resized or moved (limit
       400), 641 nets rerouted, 19,111 held nets unchanged, 0 router markers, and sign-off's equiv and frozen checks
       pass. Setup does not close: the grant paths read -262.8 ps at SS (base +11.3 ps), since the patch puts about
       210 ps on the root of ``grant[4]`` and the base keeps 11.3 ps of the 100 ps reserve. Two further attempts, whose
       scripts are not in the repository, mapped the patch for a 10 fF load, let it read the routed complements of
       old nets, and sized the failing endpoints one by one with repeaters on long two-pin wires: -163.6 ps, with 63
       clock nets routed afresh and the slices' clock 68 ps later (hold -13.8 ps at FF), then -165.6 ps with no clock
       net touched (hold +3.1 ps, 308 cells counted). The worst path then runs from an urgent flag through an
       inverter and an AND5x1 (57 ps each), the grant multiplexer, the old grant buffers and two data-multiplexer
       wires of 83 and 127 ps. The full sign-off was not run.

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

Not checked: change order 2's timing closure and its full sign-off at the top, the hand-off of the revisions
(``make handoff-eco1``, ``handoff-eco2``; the base's hand-off ran), and release 1.0.
