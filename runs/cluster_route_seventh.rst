Cluster, seventh pass: leaf drivers, the repair session's global route, and a full route around the signed-off engine
=====================================================================================================================

This pass runs the cluster flow from synthesis around the engine of the sixth pass after its closure round (the
engine views that signed off), eight threads. Two faults turned up on the way, each fixed in the flow before the
pass went on.

Leaf drivers away from their registers
--------------------------------------

At the tree stage the worst register clock pin slew read 81.3 ps at SS, and 98.2 ps at global route, on the
``pclk`` registers of the APB bridge (``request_wdata[1]``). Their leaf buffer ``clkbuf_3_7_0_pclk`` stood at
y = 141 um while its 21 registers sat in the west strip at y = 179 to 188 um. The strip beside the APB pins is full
of their registers, so the legalizer had put the buffer on the nearest free site, in the spine 40 um away. Among all
leaves, 28 drivers stood more than 10 um from their loads' centre, up to 53.9 um.

``pull_leaf_drivers`` in ``flow/cluster/clock_balance.tcl`` now sets each such driver FIRM on the free site nearest
its loads' centre, and the next legalization moves the ordinary cells out of its way.

.. code-block:: text

   leaf drivers set beside their loads: 28
     clkbuf_3_3_0_pclk 53.9 um
     clkbuf_3_2_0_pclk 51.5 um
     clkbuf_3_7_0_pclk 50.7 um
     clkbuf_4_15_0_clknet_clk_register_tap_2 47.6 um
     ...

.. list-table::
   :header-rows: 1

   * - Worst register clock pin slew at SS
     - Before
     - After
   * - Tree stage
     - 81.3 ps (``u_apb_bridge.request_wdata[4]``)
     - 45.0 ps (``u_engine6/clk``)
   * - Global route
     - 98.2 ps (``u_apb_bridge.request_wdata[1]``)
     - 36.8 ps (``u_ingress.s_axis_tready``)

Setup and hold at the tree stage did not change (+50.2 ps and +10.0 ps after repair, against +50.0 and +10.0).

The global route of the repair session
--------------------------------------

The first detailed route of this pass converged slowly: 35,855, 24,708, 20,825, 16,123 and 14,083 markers after
the first five passes, about nine minutes each, where the fourth pass had fallen from 16,758 to 909 in four. It was
stopped. The cause lies in the global-route stage of the previous flow change. The trunk is routed first and alone
in a session of its own, which saves every net's guides, and repair then runs in a second session. That session's
global router held no route of its own, so the incremental routes of repair's changes were laid through gcells that
were already full, and the saved guides carried that into detailed routing. On the same repaired database, the other
nets routed again in one session around the trunk's guides gave 13,483 markers after the first pass, 3,576 of them
left in the pass's report, all in the spine.

``route_around_trunk`` (``flow/cluster/trunk_route.tcl``) now routes every net but the trunk in both sessions, with
the trunk's M6 and M7 gcells blocked and its guides kept, so the repair session's router holds every route before
its incremental routes.

.. list-table::
   :header-rows: 1

   * - Global route, SS setup and FF hold
     - Before
     - After
   * - func, repaired
     - +9.7 / +13.1 ps
     - +11.0 / +12.3 ps
   * - arbiter grant paths
     - +113.1 ps
     - +116.4 ps
   * - capture, legalized
     - +0.8 / +15.0 ps
     - +144.7 / +3.9 ps
   * - overflow
     - 0
     - 0
   * - detailed route, markers after passes 1 and 2
     - 35,855 and 24,708
     - 13,714 and 3,330

Routed, and the closure rounds
------------------------------

Detailed routing then converged as the fourth pass had (13,714, 3,330 and on to 0 markers in 13 passes, 44 minutes).
On the extracted wires the final stage read setup -13.0 ps at SS in func (``m_evt_ready`` into the arbiter's output
gate), hold -22.5 ps at FF on scan hops between the slices (7 endpoints), 7 pins over the 320 ps transition limit,
and -32.2 ps in capture and shift on the test-mode ``rst_n`` into the core reset's copy on ``pclk``. A sign-off run on
that database agreed with each figure, and found DRC, LVS, routing, clocks, levels and the rest clean.

The final stage now ends with closure rounds (``flow/cluster/closure_edits.tcl`` through ``flow/eco/route_round.tcl``,
the engine's ECO round at the cluster's level): buffers halfway along nets whose loads read over 290 ps, drive
strength swaps on the worst path in each mode, a copy of a far driver beside its endpoint, and delay cells in front of
each endpoint under 5 ps of hold. Each round places its cells with every other cell locked and routes only the
changed nets and those over the new cells, while every other net keeps its wires.

.. list-table::
   :header-rows: 1

   * - Attempt on the test-mode ``rst_n`` path (capture and shift, SS)
     - Result once extracted
   * - Repair at global route in the test modes, 20 ps setup margin
     - +144.7 ps at global route, -32.2 ps extracted: the reset tree's first inverter stood 50 um east of the copy
   * - Closure, the first far driver from the path's start copied beside its load (a buffer 104 um upstream)
     - -87.4 ps: the long wire moved onto the weak AO21 of the test mux
   * - Closure, the endpoint's own driver copied beside the endpoint
     - -14.4 ps (sign-off), with func setup +10.6 ps and hold +1.3 ps

.. list-table::
   :header-rows: 1

   * - Extracted, SS setup and FF hold
     - Routed
     - Closure round 1
     - Round 2 (kept)
     - Round 3 (not kept)
   * - func
     - -13.0 / -22.5 ps
     - +10.6 / +1.3 ps
     - +10.8 / +4.7 ps
     - -7.0 / +5.2 ps
   * - capture and shift (test-mode ``rst_n``)
     - -32.2 ps
     - -14.4 ps
     - -27.3 ps
     - -24.7 ps (flow's reading)
   * - pins over 320 ps
     - 7 (352.8 ps)
     - 8 (419.9 ps)
     - 1 (460.6 ps at ``place4899/A``)
     - \-
   * - cells added, nets routed
     - \-
     - 61 cells, 609 nets
     - 26 cells, 259 nets
     - 9 cells, 106 nets

Each round also routes afresh every held net with M2 within 0.2 um of a new cell (``ECO_CLEAR_MARGIN``), since in the
spine most sites lie under such wires and a new cell would find no pin access. Those nets move, and some grow: the
second round laid ``net4899`` 1.7 times longer, which is the one pin left over the transition limit. A third round
buffered it but left a new setup miss in func, so the flow keeps two rounds. A round that holds the cleared nets to
their old layers and length would serve better and has not been written.

The sign-off run on the kept database (``signoff run signoff/rxe_cluster.toml --record``) is in ``runs/signoff.csv``.
The top's drop run still feeds each engine's current in at its centre line (3.95% VDD, 3.61% VSS as run), and the own
check ``make check-feed-drop`` on that run reads 0.97% VDD and 1.71% VSS at the worst feed point with the engines'
current spread over their straps.

.. image:: images/cluster_final.png
