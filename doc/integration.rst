Linhares-RXE integration notes
==============================

The cluster ``rxe_cluster`` is one hard block for the processor. It contains eight ``rxe_engine`` partitions and the
shared logic between them, and it is placed four times on the chip. These notes give what chip integration needs to
place it, connect it, time it and feed it. What the ports do is specified in Linhares-RXE interface, and why the block
is built this way is explained in Linhares-RXE specification.

Outline
-------

The die is 587.952 um wide and 287.82 um tall (169,224 um2), with its origin at the south-west corner. The core takes
the full width and runs from y = 0.27 um to 287.55 um. The engines (132 x 137.7 um each) stand in two rows of four
along a spine that runs west to east at y = 137.97 to 149.85 um, with its centre line at y = 143.91 um. The north row
(``u_engine0`` to ``u_engine3``) is placed R0 and the south row (``u_engine4`` to ``u_engine7``) MX, at x = 12, 156,
300 and 444 um.

The top routes signals on M1 to M7, the engines on M1 to M5, and M8 and M9 carry the supply meshes over the whole die.
The abstract blocks every layer from M1 to M9 over the whole outline, so nothing of the chip may be routed across the
cluster. The supply pins are the M9 straps, 1.6 um wide and running the full height. VDD straps lie at x = 12.5 um and
every 12.5 um after it, and each VSS strap lies 6.25 um east of a VDD strap.

The outline, the pins, the macros and the clock tree are frozen and stay the same in every revision (see
`Revisions`_).

Pins
----

The ingress, APB and clocks are on the west edge, and the events leave on the east edge. Every signal pin is on M4 at
the die's edge, at least 0.144 um from its neighbors. The band is the range that ``flow/cluster/pins.tcl`` gives
the placer, and the placed range is where the pins stage put them. The abstract (``rxe_cluster.lef``) gives each pin's
exact place.

=====  =================  =================  ======================================================  ====
Edge   Band, y (um)       Placed, y (um)     Ports                                                   Pins
=====  =================  =================  ======================================================  ====
West   142.91 to 144.91   144.88             ``clk``                                                 1
West   103.91 to 183.91   131.20 to 155.10   ``rst_n``, ``s_axis_*``                                 166
West   185.91 to 223.91   185.92 to 223.79   ``pclk``, ``presetn``, ``apb_*``                        91
West   73.91 to 101.91    96.49 to 101.82    ``scan_en``, ``test_mode``, ``scan_in[35:0]``           38
East   118.91 to 168.91   138.25 to 147.61   ``m_evt_valid``, ``m_evt_ready``, ``m_evt_data[63:0]``  66
East   83.91 to 116.91    111.76 to 116.80   ``scan_out[35:0]``                                      36
=====  =================  =================  ======================================================  ====

The clock pin sits on the spine's centre line because the trunk starts there. The ingress and event pins are packed
near the spine too, so the chip's ingress source is best placed facing the middle of the west edge and the event queue
facing the middle of the east edge.

Clocks
------

``clk`` is the core clock (1.25 ns, or 10 ns in the test modes) and ``pclk`` the APB clock (10 ns), asynchronous to
``clk``. Inside the block, a balanced trunk on M6 and M7 takes ``clk`` from its pin to four taps in the spine, and each
tap feeds the north and the south engine of its column. The tree is balanced so that every register and SRAM clock pin
of the cluster sees ``clk`` within a window of 100 ps that closes at most 595 ps after the pin, at the slow corner. The
top's registers are balanced to the mean arrival at the engines' registers, which is the arrival at the engine's clock
pin plus the engine's own mean latency. ``pclk`` has a small tree of its own in the west strip and no insertion target.

The cap of 595 ps is the one of the neighboring packet buffer and event queue, so the chip's tree can balance the
cluster's ``clk`` pin with theirs. All port budgets count from the mean register arrival (see `Port budgets`_).

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Figure at the slow corner
     - Target
     - Measured
   * - ``clk`` pin to the latest register or SRAM clock pin
     - 595 ps
     - 553.7 ps (engine 2's configuration registers, flat timing with the 5% derate)
   * - ``clk`` pin to each engine's clock pin
     - 245 ps
     - 225.4 to 227.5 ps (the final stage's clock report, extracted, the engines as their timing views, middle of
       early and late)
   * - Engine clock pin to any register or SRAM clock pin
     - 350 ps
     - 318.5 ps
   * - Skew within an engine
     - 80 ps
     - 75.6 ps with the SRAM pins
   * - Skew across the cluster
     - 100 ps
     - 77.3 ps (476.4 to 553.7 ps)
   * - Mean arrival at the top's registers
     - none
     - 469.5 ps (the final stage's clock report, mean over the top's 3,334 registers)
   * - ``pclk`` pin to any register
     - none
     - about 100 ps (global route)

The measured figures come from the layout run of commit 4bb2048, read on the extracted final databases by the
sign-off command and the project's own checks, and the engines' clock pins by the final stage's clock report. Every figure that includes an SRAM rests on its typical-only view, so all of them are
estimates. The window is met at both ends: the trunk's twelve SLVT cells bring ``clk`` to the engines' clock pins
about 17 ps inside the plan's 245 ps. Release 1.0, with the trunk on LVT, read 620.3 ps at the window's end.

Resets
------

Both resets are active low, assert asynchronously and are released through two-flop synchronizers at the west end. The
outcome of each reset at the ports is given in Linhares-RXE interface (Resets). Both clocks must run while a reset is
asserted. ``rst_n`` also gates ``s_axis_tready`` at the port. The cluster SDC bounds that path to 250 ps inside the
cluster (750 ps less the port's 500 ps output budget).

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Reset
     - Clears
     - Minimum length
     - In the test modes
   * - ``rst_n``
     - The engines, dispatch and credits, event path, statistics and the core side of the APB bridge
     - 8 ``pclk`` cycles (80 ns)
     - Drives the core reset directly, and the tester drives it within 5% of the test period (500 ps) after the
       ``clk`` edge
   * - ``presetn``
     - The APB side of the bridge
     - 8 ``pclk`` cycles (80 ns)
     - Drives the APB reset directly, within 40% of the test period (4 ns) after the ``pclk`` edge

The minimum length covers one round trip of the reset handshake between the two domains (Linhares-RXE specification,
Resets). After ``rst_n`` rises the engines initialize their context memories, and ``s_axis_engine_ready`` stays low for
about 70 cycles.

Scan
----

The block has full scan with 36 chains, shifted at 100 MHz with ``scan_en`` and ``test_mode`` at 1. In capture only
``test_mode`` is 1, and in functional use both must be tied to 0. The tester drives ``clk`` and ``pclk`` directly in
both test modes, since there is no clock mux. Every ``scan_in`` pin is on the west edge and every ``scan_out`` pin on
the east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 40

   * - Chains
     - Through
     - Clock
     - Flops per chain (first pass)
   * - ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]``
     - Engine k
     - ``clk``
     - 1,284 or 1,285
   * - ``scan_in[34:32]`` to ``scan_out[34:32]``
     - Top
     - ``clk``
     - 1,134, 1,125 and 1,071
   * - ``scan_in[35]`` to ``scan_out[35]``
     - Top
     - ``pclk``
     - 98

No chain mixes the two clocks or ends on the first stage of a synchronizer. The chains are stitched after placement,
so their order and lengths belong to one build. The tester's patterns must be generated from the netlist of the
revision that is taped out, because each ECO adds flops to existing chains.

Power
-----

The block is fed from the chip's bump array through its M9 straps. Our drop run takes one VDD and one VSS bump every
50 um in each direction. VDD bumps are centred at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um
from the cluster's origin, and only bumps wholly on the die count, which gives 72 VDD and 55 VSS bumps. Each is modelled
as its 16 um pad, which feeds every M9 strap of its net under it at five points 4 um apart. The points are written by
``flow/cluster/bumps.py`` into the cluster's sign-off configuration (``make cluster-bumps``, and ``make
cluster-bumps-check`` fails when the committed file differs from the generator's output).

The static drop limit of 3% on each rail is shared between the levels, since their drops add. Our drop run starts at
the bump pads, so the drop in the package and in the bumps themselves is not part of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 14 10 44 32

   * - Level
     - Share
     - Fed at
     - Measured
   * - Engine
     - 1%
     - The M5 points under the top's M6 straps
     - 0.71% (4.9 mV)
   * - Top
     - 2%
     - The bump pads on the M9 straps
     - 3.95% VDD and 3.61% VSS, worst over the engines, as the drop run models them; 0.97% VDD and 1.71% VSS at the worst feed point with the
       engines' current spread over their straps (own check)
   * - Rail
     - 3%
     -
     - about 4.7% on VDD as the drop run models the engines (sum of the two); 0.71% + 1.71% = 2.42% on VSS with
       the engines' current spread over their straps (own check)

Each SRAM is counted at 2.5 mW. An engine drew 31.6 mW on the testbench's workload, 28.7 mW of it in the SRAMs
(estimate, from the SRAMs' typical view). The cluster drew 256.1 mW on the same workload (sign-off's power check in the layout
run of commit 4bb2048), an estimate on the same view. The drop figures hold only for
the bump pattern above. If the chip places the cluster so that its bumps fall elsewhere (another pitch or offset, or a
mirrored cluster), the generator's offsets must be set to match and the top's drop run repeated.

Port budgets
------------

Each budget is the part of the period that the chip may use outside the cluster, counted from the mean clock arrival at
the cluster's registers. An input budget of 500 ps means the data may arrive at the pin up to 500 ps after that
arrival, and an output budget of 500 ps means the chip needs the data 500 ps before the next edge. The minimum delay is
0 on every port, so the chip's data must not change before the clock edge. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF in our runs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 26 34

   * - Ports
     - Clock
     - ``func``, each way
     - ``capture`` and ``shift``, each way
   * - ``s_axis_*``
     - ``clk``
     - 500 ps
     - 40% (4,000 ps)
   * - ``m_evt_*``
     - ``clk``
     - 625 ps
     - 50% (5,000 ps)
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``clk``
     - 40% (500 ps)
     - 40% (4,000 ps)
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``pclk``
     - 40% (4,000 ps)
     - 40% (4,000 ps)
   * - ``rst_n``
     - ``clk`` (test)
     - 1.25 ns to the synchronizers, no hold check
     - 5% (500 ps), input only
   * - ``presetn``
     - ``pclk`` (test)
     - 1.25 ns to the synchronizers, no hold check
     - 40% (4,000 ps), input only

``clk``, ``pclk``, ``scan_en`` and ``test_mode`` have no budget. ``scan_en`` and ``test_mode`` are held at each mode's
values, so they must be static within a mode. In the hand-off SDCs each budget is written as a plain delay against the
clock pin of one register that stands for the mean arrival (``-reference_pin``). That is the top's register nearest the
mean over all the cluster's registers on ``clk``, the engines' included: the hand-off sessions read the engines as
timing views, so they count each engine's registers at its clock pin's arrival plus the mean latency inside that the
engine's views give (``flow/cluster/flat_mean.tcl``), as the cluster's flow does. Read flat, the constraints pick
the register nearest the same mean by ``at_mean_arrival``.

Engine pins and budgets
-----------------------

Each engine has 304 pins on M5, all on its pin edge facing the spine. That is the south edge in the north row and the
north edge in the mirrored south row, and both rows keep the same order from west to east: configuration (82),
ingress (143), clock and reset (2), scan (9), occupancy (5) and events (63). Every engine input and output is registered
at the pin, so the top gets 40% of the period on each side of every engine pin (500 ps in ``func``, 4,000 ps for the
scan pins in ``shift``).

The table ``engine_pins.csv`` lists every pin of all eight instances (2,432 rows), in the die's coordinates.

=============  ==============================================================================================
Column         Contents
=============  ==============================================================================================
instance       ``u_engine0`` to ``u_engine7``
pin            Engine port, with its bit
direction      ``input`` or ``output``
edge           Edge of the engine that the pin lies on
layer          Pin layer
x_um, y_um     Pin centre in the die
mode           ``func``, or ``shift`` for the scan pins, or ``all`` for ``clk``
period_ps      Clock period of that mode
outside_ps     Budget of the top outside the engine, taken from the engine's written SDC of that mode
=============  ==============================================================================================

The rows follow the database's order, so sort by ``x_um`` to read the order along the edge. ``make handoff``
writes the table of each revision together with its other views. ``engine_budgets.py`` stops with an error when a pin
has no budget in the SDC.

Hand-off views
--------------

``make handoff`` (also the default goal) builds both levels of the base and of both revisions to their final
databases and GDS and writes the views below into ``build/handoff/REVISION``, where ``REVISION`` is ``base``,
``eco1`` or ``eco2`` (``make handoff-eco1`` writes one of them). The steps themselves take seconds, and every file is
written again on each call. Logs go to ``build/handoff/REVISION/logs``.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - File in ``build/handoff/REVISION``
     - Contents
     - Written by
   * - ``rxe_engine/rxe_engine.gds``, ``.v``, ``.spef``
     - The engine's layout, netlist and parasitics
     - Copied from the engine's final database
   * - ``rxe_engine/rxe_engine.lef``, ``rxe_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Abstract and timing views, each corner written in a session of its own, setup and hold at each data input as a
       table over the input's transition (10 to 320 ps)
     - ``flow/engine/views.tcl``
   * - ``rxe_engine/rxe_engine_func.sdc``, ``_capture.sdc``, ``_shift.sdc``
     - One self-contained SDC a mode
     - ``flow/handoff/engine_sdc.tcl``
   * - ``rxe_cluster/rxe_cluster.gds``, ``.v``, ``.spef``
     - The cluster's layout with the engines merged in, its netlist and parasitics
     - Copied from the cluster's final database
   * - ``rxe_cluster/rxe_cluster.lef``, ``rxe_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Abstract and timing views, each corner written in a session of its own, setup and hold at each data input as a
       table over the input's transition (10 to 320 ps)
     - ``flow/handoff/cluster_views.tcl``
   * - ``rxe_cluster/rxe_cluster_func.sdc``, ``_capture.sdc``, ``_shift.sdc``
     - One self-contained SDC a mode
     - ``flow/handoff/cluster_sdc.tcl``
   * - ``rxe_cluster/engine_pins.csv``
     - Each engine's pin order and budgets
     - ``flow/handoff/engine_pins.tcl`` and ``flow/handoff/engine_budgets.py``

The kit has one set of extraction rules, so one SPEF serves every corner of a level. ``eco1`` keeps the base top's
netlist and parasitics and carries the revised engine in its GDS and views. ``eco2`` has the revised top around
``eco1``'s engine.

The cluster's Liberty views are written with ideal drivers on the inputs, so the chip's own drivers are counted once,
in its timing. The tool that writes them gives each input's setup and hold as one figure at the transition that the
session sets, so the views are written once for each of 10, 40, 80, 160 and 320 ps and each input check becomes a table
over the input's transition (``flow/scripts/view_tables.tcl``): at 0 ps the engine's scan inputs read up to 20 ps
better than at the 60 ps that the top gives them. Clock-to-output arcs keep the ideal clock transition. The SRAMs have only a typical timing view, so every view that times through an engine is an estimate.

Revisions
---------

The block comes in three revisions, each with its own sign-off variant (``base``, ``eco1`` and ``eco2``). Each ECO is a
script on the routed database of the revision before it, so the last revision holds both changes. Each may add or move
up to 300 cells in each engine and 400 at the top.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Revision
     - Change
     - Level
     - Seen at the ports
   * - base
     - As specified
     - Both
     -
   * - ECO 1
     - Open-ended repetition. Bit 16 of each ``COUNTER_BOUND`` register makes its counter saturate at the lower
       bound instead of failing at 255 (about 60 gates and 4 flops per engine, in the tail loop)
     - Engine
     - The bit is stored and reads back, and matches change for patterns that set it
   * - ECO 2
     - Urgent arbitration. Engines whose result FIFO holds 12 or more events are served round-robin ahead of the
       others (about 90 gates and 8 flops at the top)
     - Top
     - The order of events of different engines on ``m_evt``. Each engine's events stay in byte order

The outline, the pins and their places, the macros, the power grid, the bump pattern and the clock tree are the same in
all three revisions. New flops join existing clock leaves and scan chains, so the abstract and the clock figures hold
for every revision, while the netlist, the parasitics, the timing views and the chain lengths must be taken from the
revision that is used. ECO 1 changes the engine, so all eight instances change together and the engine's own views are
renewed as well.

Open points
-----------

- The top's drop run feeds each engine's current in at its centre line and reads 3.95% (VDD) and 3.61% (VSS). With the
  current spread over the engines' straps, the project's own solve reads 0.97% and 1.71% at the worst feed point, so
  the top's share of 2% holds only by that check.
- The top's flow reads the engines' input paths about 20 ps better than flat timing (half in the port budgets'
  reference, whose engine latency comes from an ideal clock edge at the engine's pin, half inside the engine). Flat
  timing, which judges them, passes (+4.4 ps setup in func at SS over the whole cluster, +2.1 ps hold at FF, in the
  layout run of 4bb2048).
- The bump pattern is our assumption of the chip's array, not the chip's own bump map.
- Change order 2's top misses setup by 78.7 ps at the slow corner on the arbiter's grant paths and has 2 pins over the
  transition limit at SS (worst 391.9 ps), in the layout run of 4bb2048. Its routing, DRC and LVS are clean, so its
  hand-off views (``make handoff-eco2``) come from a clean database that misses timing on those paths.
