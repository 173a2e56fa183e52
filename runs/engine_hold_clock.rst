Engine hold buffers and SRAM clock pins, third pass
===================================================

The second pass put 6,552 hold buffers into the engine at the clock tree and 269 more at global route, on 26,014
synthesized cells and about 5,100 flops. The class SRAM's clock pin read 361.4 ps against the 350 ps cap, and the
skew with the SRAM pins was 93.8 ps against 80. This pass finds the cause of both and fixes them in the flow (commit
21da2a7). The run was made from the second pass's placed database with the flow's scripts in a build folder of its
own, at four threads up to global route and eight from detailed routing on.

Census
------

``flow/engine/hold_census.tcl`` follows every hold buffer to the endpoint it serves, sorts the endpoints by class and
reads their hold slack on the tree before repair (``clock_tree.odb``, placement estimate, both corners). On the second
pass's global-route database:

.. code-block:: text

   class         endpoints  buffers  buf/end  med bef    worst  in marg med lead med hold med data  other lf
   scan               3927     4572      1.0      2.3    -31.9     2523     31.3      4.9     39.0      3923
   sram                294     1041      4.0    -22.3    -79.1       13     35.2     50.0     74.9       294
   data                189      134      1.0      9.1      0.5      128     28.2      4.7     51.7       189
   port                191      732      4.0    -30.2    -40.1        1        -      4.7        -         0
     same leaf         708 hops,      0 with hold buffers
     other leaf       4426 hops,   3923 with hold buffers

Four causes stand behind the count:

- The chains were stitched by location at placement, before any clock leaf existed, so 4,426 of 5,139 hops crossed
  from one leaf to another. A hop's only data delay is the flop's clock-to-output (39 ps at FF), and the capture
  clock ran 31 ps after the launch clock on such hops (about half of it OCV on the unshared part of the tree). None of
  the 708 hops within a leaf needed a buffer.
- The repair margin of 10 ps: 2,523 of the scan endpoints met hold before repair and were short only of the margin.
- The SRAM clock pins were fed from a leaf driver up to 82.5 um away, 35 to 93 ps after the flops that launch into
  them, against the macros' 50 ps hold time.
- Each buffer gives 13 ps at FF, so an SRAM pin or an input port took four. The kit's delay cells give about 30 ps,
  but the flow's don't-use list bars every xp cell.

Loading the fast corner alone changed no functional endpoint's hold slack by more than 0.3 ps, so the repair does
not mix corners in this block.

Fixes
-----

- The chains are stitched again by clock leaf once the tree is built (``flow/scripts/scan_leaves.tcl``). Each chain
  keeps its flops and ports and visits its leaves nearest first. Leaf crossings fell from 4,427 to 992.
- The SRAM clock pins hang on the register tree: each has a BUFx16f beside its pin, fed from the nearest leaf driver
  measured along the wire around the macros, and the leaf drivers that carry them are upsized. Tree buffers stranded
  behind a macro are moved to their loads.
- The hold margin is 5 ps at every stage, and hold repair may use the HB delay cells.
- The route stage's global route takes 30 congestion rounds. With 10, three nets were left across the head macros on
  M4 (GRT-0116, 383 overflow at x 49 to 63 um), which stopped the earlier try of the SRAM clock change.
- Repair at global route takes a 25% slew margin, because two result-FIFO nets were 16 ps over the limit after
  extraction.

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (f75c660)
     - Third pass (21da2a7)
   * - Hold buffers at the tree, func and test modes
     - 6,552
     - 1,104
   * - Hold buffers after global route
     - 6,821
     - 1,157 (HB4xp67)
   * - Scan endpoints with hold buffers
     - 3,927 (4,572 buffers)
     - 657 (652)
   * - SRAM input pins with hold buffers
     - 294 (1,041)
     - 259 (276)
   * - Functional data endpoints with hold buffers
     - 189 (134)
     - 30 (29)
   * - Input ports with hold buffers
     - 191 (732)
     - 191 (194)
   * - Register and SRAM clock pins, SS
     - class SRAM at 361.4 ps, 93.8 ps of skew with the SRAM pins (extracted, final database)
     - registers 271.6 to 328.2 ps, SRAMs 302.3 to 332.5 ps (global route)
   * - Setup at SS, hold at FF, route stage's global route
     - \-
     - +28.8 ps, +5.0 ps

The input ports still take one delay cell each. Their minimum input delay of 0 counts from the mean register clock
arrival, and the pin registers are clocked about 40 ps after it. That needs a measured minimum input delay from the
cluster or pin registers clocked at the mean, and it is left open.

The figures are at global route, on the placement estimate of the SRAMs' typical-only view, so they are estimates.

Detailed routing
----------------

The router converged more slowly than in the second pass: 15,956 markers after its first pass, 654 after the tenth and
263 after the seventeenth, where the second pass had 47. At the tenth pass 645 of the 654 markers lay in one spot at x
50 to 62 um and y 28 to 52 um, the configuration registers under the head macros (931 cells of ``u_config`` and 142
clock buffers at 65% cell area, against 68% in the second pass). The leaf order of the chains is the likely cause: it
doubled the chains' wire from 10,166 to 21,952 um, with 442 hops over 10 um against 24, and that block has many small
leaves. A next order should keep the leaves but walk them, and the flops inside them, the way the placement order walks
the flops (bands that alternate direction), so that a hop stays short.
