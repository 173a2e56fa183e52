Engine clock tree and routing, first pass
=========================================

This first pass took the placed engine through the clock tree, timing repair, global routing and detailed routing
with ``make engine-final`` (eight threads). Figures are OpenROAD's own, on placement or global-route parasitics, not
sign-off's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Overflow
     - Router violations
   * - Placed, ideal clocks
     - +68.2
     - +8.9 (slow)
     - 0
     - \-
   * - Clock tree, before repair
     - +39.8
     - -42.0
     - \-
     - \-
   * - Clock tree, after repair in func, shift and capture
     - +39.9
     - +10.0
     - \-
     - \-
   * - Global route, before repair
     - +10.7
     - -49.9
     - 0
     - \-
   * - Global route again, after hold repair
     - +15.4
     - +9.9
     - 0
     - \-
   * - Detailed route, latest pass seen
     - \-
     - \-
     - \-
     - 15,674 falling to 3

Hold repair added 6,310 buffers at the clock tree (5.2% of the area) and 235 more at the two global routes.

Clock tree
----------

Register clock arrivals at the slow corner were 274 to 307 ps (mean 290), a spread of 33 ps among registers and 49 ps
with the SRAMs, against the 80 ps limit and the 350 ps insertion cap. On global-route parasitics the class SRAM's clock
pin reads 403 ps, over the cap. Each SRAM has its own buffer at its clock pin, fed from the nearest leaf of the register
tree, and for four of the six macros that leaf is 25 to 37 um away. The long routed wire is slow, and at the fast
corner it also leaves the SRAM inputs short of their 50 ps hold time. The fix is to place each SRAM's buffer beside its
feeding leaf, so that it drives the long wire itself, and to build the tree again.

The tree builder put all 147 clock gates on a separate, shallower tree, so gated registers were clocked about 90 ps
early. A balancing loop in the clock tree stage adds delay buffers ahead of the gates (124 in three rounds) until the
gated and free registers arrive together.

Problems and fixes
------------------

- With the tree's double-spacing rule and the clock held to M4 and M5, the leaf nets of the configuration registers
  detoured about 300 um (600 ps of slew, setup -612 ps and hold -184 ps). Without the rule, and with the clock allowed
  on M2 to M5, the detours went away.
- Global routing with the timing views loaded cycled through more than 100 overflow iterations in 15 minutes. Without
  them, rounds of 10 iterations reach no overflow in about a minute.
- Repair reroutes changed nets incrementally and stopped on congestion (GRT-0232). The global-route stage now allows
  congestion, and the route stage routes again from scratch, stops on any overflow and checks the slack before
  detailed routing. That check stopped one run on a hold miss of -17.6 ps on scan paths, which a hold repair cleared.
- With the scan enable held at 1, OpenSTA passes no clock through the gates, so shift-mode hold is repaired with the
  scan enable left free.

The detailed route was stopped unfinished, in a pass that still held three markers, so no routed database was
saved. Not run: fill, the final database and GDS, timing on extracted parasitics, views from the routed database and the
engine's sign-off. The SRAM clock insertion is over its cap and is the next change to the clock tree stage.
