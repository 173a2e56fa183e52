Cluster clock trunk: global route against extraction
=====================================================

The insertion row of the open items left one gap untraced: at global route the clock trunk brought every engine's
clock pin to within a few picoseconds of the others, and the final extraction read the same pins 20 to 48 ps later
and 28.4 ps apart. That spread alone is most of the cluster's clock window miss. This record traces it on the routed
database that the release run built (cluster flow of commit 4df5145; its global-route and routed databases are the
seventh pass's byte for byte, its final database the closure test's of the record "Cluster closure: input ports into
the engines"), with ``make cluster-trunk-trace``: ``flow/cluster/trunk_trace.tcl`` reads each trunk
net's load-by-load wire delay and slew at SS on the global route's estimate and on the final extraction, and
``flow/cluster/trunk_picture.py`` draws the routed trunk and sums its wires by layer. No database was changed.

Readings
--------

Arrival at each engine's clock pin, SS, rise, in the block view (the engines as their timing views):

.. list-table::
   :header-rows: 1

   * - Engine
     - Global route
     - Extracted
     - Difference
   * - 0 and 4
     - 287.5, 287.6
     - 310.1, 309.5
     - +22.6, +21.9
   * - 1 and 5
     - 287.5, 287.6
     - 316.9, 316.9
     - +29.4, +29.3
   * - 2 and 6
     - 285.8, 286.0
     - 333.8, 333.4
     - +48.0, +47.4
   * - 3 and 7
     - 285.6, 285.7
     - 305.7, 305.4
     - +20.1, +19.7

The trunk is a line along the spine's centre: root, two repeaters, a centre inverter, a middle inverter on each side
and a half driver on each side that feeds its two engine columns, 72 um either way. Wire delay and slew at SS (rise)
on the nets where the two readings part:

.. list-table::
   :header-rows: 1

   * - Net, load
     - Global route
     - Extracted
     - Routed wire by layer (um)
   * - ``clknet_clk_trunk_repeater_2``, centre inverter
     - 18.7 ps, 70.7 ps
     - 30.6 ps, 105.0 ps
     - M6 88.9, M4 8.6, M5 2.0
   * - ``clknet_clk_trunk_east_middle``, east half driver
     - 13.0 ps, 57.4 ps
     - 17.3 ps, 70.8 ps
     - M6 69.4, M4 1.8
   * - ``clknet_clk_trunk_east``, column 2 tap (engines 2 and 6)
     - 19.5 ps, 87.1 ps
     - 40.8 ps, 138.5 ps
     - M6 86.3, M4 55.0, M2 6.9, M3 3.1
   * - ``clknet_clk_trunk_east``, column 3 tap (engines 3 and 7)
     - 19.5 ps, 87.1 ps
     - 19.4 ps, 92.4 ps
     - (same net)
   * - ``clknet_clk_trunk_west``, column 1 tap (engines 1 and 5)
     - 19.7 ps, 87.7 ps
     - 25.5 ps, 101.8 ps
     - M6 124.4, M4 21.5, M2 2.1, M3 2.0
   * - ``clknet_clk_trunk_west``, column 0 tap (engines 0 and 4)
     - 19.8 ps, 87.8 ps
     - 20.3 ps, 92.0 ps
     - (same net)

.. image:: images/cluster_trunk_trace.png

The picture shows one row per trunk net, from the port (top) to the two half drivers (bottom), at true x along the
die; green is M6, red M4, orange M2 and M3, black marks the loads. The east half's branch back to column 2 and the
end of the west half's branch to column 1 run on M4 with M2 and M3 jogs, where the global route had given them M6.

Cause
-----

- The global route gave every trunk net M6 over its whole length (its guides leave M6 and M7 only at the pin
  gcells), and the stage's layer check passed. The detailed router moved three pieces off M6: 55 um of the east
  half's branch to column 2, 21.5 um of the west half's branch to column 1, and 8.6 um of the second repeater's
  net. All trunk cells sit on the centre line (y 143.6 to 144.2 um), and the nets overlap along it: each half driver
  sits half way between its columns (x 149.6 and 437.6 um) and its middle inverter at the inner column (x 221.6 and
  365.6 um), so the branch back to the inner column runs beside the net that feeds the half driver; on the west side
  the repeater chain from the port at the west edge and the centre net run along the same stretch too. With the
  trunk's double spacing these nets share the M6 tracks of one gcell row. Which neighbour or supply row took the
  track at each detour was not traced further.
- The router made the same choice with the trunk alone. ``make cluster-trunk-alone`` (``flow/cluster/trunk_alone.tcl``,
  4 threads) takes the global route's database, marks every other signal net special and clears its guides, and
  routes the trunk in detail (80 s, 0 markers): 59.6 um of M4 on the east half and 17.1 um on the west half. The
  detour is the trunk's own, not a loss to other nets in negotiation.
- On M4 among the spine's signal wires the detour costs more: the column 2 branch reads 26.8 ps with the trunk alone
  and 40.8 ps in the full extraction. That, with its higher slew into the tap (138.5 against 92.4 ps), makes
  engines 2 and 6 about 28 ps later than 3 and 7, and engines 1 and 5 about 7 ps later than 0 and 4.
- The part that every engine shares, about 20 ps on the path to engines 3 and 7, is mostly the second repeater's M4
  piece (+11.9 ps on that net), then the middle net (+4.3 ps) and small steps elsewhere. The straight M6 nets read
  about as estimated: the root net's wire delay is 18.0 ps estimated and 17.7 ps extracted, its resistance higher
  (1,348 ohm over 95.7 um, about 14 ohm/um with its vias, against 11.9) and its capacitance lower (15.0 against
  17.1 fF).

The guides
----------

Each long M6 guide of the trunk is one gcell row tall, so the overlapping trunk nets and their double spacing share
the few M6 tracks of that row. ``make cluster-trunk-alone TRUNK_WIDEN=1.2`` widens those guides by 1.2 um above and
below and routes the trunk alone again (82 s, 0 markers): every trunk net stays on M6 (M4 0.7 um on the east half
and 2.6 um on the west half, at the pins).

.. list-table::
   :header-rows: 1

   * - Trunk alone, SS, rise (no neighbours: only the spread is meaningful)
     - Entries (ps)
     - Spread (ps)
   * - Guides as saved
     - 236.5 to 251.6
     - 15.1
   * - Guides widened by 1.2 um
     - 239.8 to 245.4
     - 5.6

.. image:: images/cluster_trunk_wide.png

Alone, the trunk's wires carry half to two thirds of their full capacitance (the root net 10.0 fF against 15.0 fF,
the east half 15.0 against 28.9 fF in the final extraction), so these arrivals are about 60 to 80 ps early; the spread is what the guides decide. Taking
the final extraction's path to engines 3 and 7 without the second repeater's detour gives about 293 ps, and with
every engine within a few picoseconds of that the window would read roughly 520 to 600 ps: within 100 ps, and a few
picoseconds past 595 ps. This
is an estimate from pieces, not a run.

Fourth attempt: the full route with widened guides
--------------------------------------------------

The change was then tried on the whole cluster. A copy of the release run's global-route database had the trunk's
15 long M6 guides widened by 1.2 um by a scratch script, the same edit that ``widen_trunk_guides`` in
``flow/cluster/trunk_route.tcl`` now makes before the global-route stage saves its database, and the route stage,
the final stage with its two closure rounds and the marker round ran on it with the committed scripts at the flow's
8 threads, niced below the release run (detailed route 24 minutes, 0 markers; the marker round found none). make's
own run of the changed global-route stage has not been run, so the trial's database is not yet one that make
rebuilds.

Every trunk net stayed on M6: at most 5.2 um of a net off M6 and M7 once routed (the pin stacks), against 66.3 um on
the east half before. The final stage now stops when a trunk net runs more than 10 um off M6 and M7
(``check_trunk_routed_layers``): it passes on the trial and stops on the release run's database (the second
repeater's net, 11.0 um) and on a report line it cannot read.

.. list-table::
   :header-rows: 1

   * - Reading (SS unless marked)
     - Release run (guides as saved)
     - Widened guides (trial)
   * - Engine clock pins, final stage's report (middle of early and late)
     - 255.7 to 280.7 ps
     - 254.3 to 264.1 ps
   * - Final stage before the closure rounds: func setup at SS, hold at FF
     - -13.0 ps, -22.5 ps
     - -8.3 ps, -2.5 ps
   * - Own check, cluster insertion (limit 595 ps)
     - 640.3 ps
     - 620.3 ps (engine 1's configuration registers)
   * - Own check, skew across the cluster (limit 100 ps)
     - 106.4 ps (533.9 to 640.3 ps)
     - 88.6 ps (531.7 to 620.3 ps), met
   * - Own check, flat timing (func setup at SS, hold at FF)
     - +3.9 ps, +2.1 ps, met
     - +11.3 ps, +2.1 ps, met
   * - Own check, arbiter reserve (100 ps)
     - +35.2 ps
     - +76.2 ps

.. image:: images/cluster_trunk_trial.png

The trial's final layout (the top's M6 wiring over the engines' outlines), drawn by ``flow/cluster/picture.py``.

The own checks ran with ``make own-checks`` on the trial's netlist and SPEF and the release run's engine; SLVT
share and utilization pass, the clock slew check is not applicable as before. The sign-off command was not run on
the trial: the release run's sign-off was using the machine.

What remains is the window's end, 25.3 ps past 595 ps. In the flat check the engines' entries now read 305.0 to
317.6 ps (12.6 ps apart, 28.7 before), and each engine's registers follow 226.7 to 302.7 ps behind its entry. The
clock window what-if (``flow/cluster/clock_vt_what_if.tcl``, now with ``WHAT_IF_CELLS`` to narrow the cells it
swaps) read the trial flat at SS in func with only the trunk's twelve cells (root, repeaters, centre, middles,
halves and the four taps) on their SLVT twins:

.. code-block:: text

   clock cells kept by 'clk_trunk_* clk_tap_*': 12
   before: window 531.7 to 620.3 ps (88.6 ps); top 552.1 to 603.7 ps
   slvt: window 497.3 to 586.1 ps (88.8 ps); top 522.6 to 574.1 ps
   slvt: u_engine1 entry 283.7 ps, registers 510.2 to 586.1 ps (226.6 to 302.4 ps after entry)
   slvt: u_engine7 entry 271.2 ps, registers 497.3 to 573.0 ps (226.0 to 301.8 ps after entry)

Both limits of the window hold in that reading: 586.1 ps against 595 and 88.8 ps against 100. The same twelve cells
were then put on their SLVT twins in a scratch copy of the trial's netlist (same footprint and pins, the trial's
SPEF unchanged), and ``make check-insertion-delay`` and ``make check-flat-timing`` ran on it with the release run's
engine: insertion 586.1 ps and skew 88.8 ps (497.3 to 586.1 ps), both met; flat setup +15.4 ps in func at SS
(+85.0 and +94.5 ps in capture and shift) and hold +2.1 ps at FF, met in every mode at both corners. This is a
what-if on a netlist that no flow stage wrote, not a built design.

What it means for the next attempt
----------------------------------

Widening the guides closes the skew and not the insertion. The next run builds the cluster with the trunk's twelve
cells on their SLVT twins from the tree stage on (the cluster's cell lists then need the SLVT library for those
cells only; twelve cells are far inside the 25% share) and with the widened guides, and signs it off. The insertion
item stays in the open items until then.

