Cluster spine and clock balance, third and fourth passes
========================================================

The second pass stalled in detailed routing at 79 markers, 77 of them in the spine at x 243 to 271 um. This record
covers what crowds that stretch, the clock balance that caused it, and the two runs that followed.

What was in the spine
---------------------

A map of the spine in bins of 8 um (``make cluster-spine-map``, cells whose centre lies between the two engine rows)
put the hot stretch at 30 to 33% cell area after placement, like the rest of the spine, and at 52 to 56% with 10.5 to
12 pins per um2 after global route, against 25 to 40% elsewhere. Hold buffers made up half of the cells there, 180 to
220 a bin (second pass, global route):

.. code-block:: text

   x   240- 248 cells   375 util 52.7% pins/um2 10.63  {hold 183} {wire 29} {g_slice[5] 25} {g_slice[1] 22}
   x   248- 256 cells   392 util 52.4% pins/um2 10.50  {hold 191} {g_slice[1] 27} {g_slice[5] 20} {clkbuf 17}
   x   256- 264 cells   434 util 56.0% pins/um2 12.04  {hold 219} {g_slice[5] 28} {wire 25} {g_slice[1] 17}
   x   264- 272 cells   377 util 51.7% pins/um2 10.78  {hold 183} {g_slice[5] 24} {g_slice[1] 23} {wire 14}

Traced back, these buffers sat on the paths from ``u_engine1/evt_data`` and ``u_engine5/evt_data`` into the entries of
event slices 1 and 5, six to ten on each bit. The slices' gated leaves were the latest clock pins of the top: 604 to
613 ps at the tree and 670 to 693 ps at global route, against about 503 ps at the engines' registers. Two things put
them there. The tree step padded each column's gated root by the mean of all its gates, so a gate that was late
already was carried further. And the balance ran only on the tree step's estimate, which sees clock wires with M6's
resistance, while the slices' leaves are routed on the lower layers.

Third pass (commit 3f97c74)
---------------------------

The column roots of gated registers are now padded only as far as their latest gate allows, and every group is
balanced again on the global route's wires, where delay buffers ahead of a group's root are added or taken out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Top registers at the tree, SS
     - 546.9 to 613.0 ps
     - 542.9 to 575.7 ps
   * - Top registers at global route, SS
     - 487.9 to 668.3 ps
     - 456.8 to 545.5 ps (engine registers about 491)
   * - Hold buffers in the spine at x 232 to 296 um
     - about 1,200
     - 719
   * - Cell area in the hottest bins
     - 52 to 56%
     - 45 to 48%
   * - Setup at SS and hold at FF after repair, global route
     - +11.3 ps, +6.7 ps
     - +12.7 ps, +14.5 ps
   * - Router markers
     - 89 after 10 passes, 79 after 11 (stopped)
     - 3,918, 558, 126, 70, 35, 31, 31, then 0 after 8 passes (about 40 minutes)

The hold buffers at the tree and global route together hardly changed (3,445 against 3,341): the test modes'
shift hops at the top take 1,359 of them, and the hold checks at the engine boundary still take several buffers a
bit. The boundary's hold comes from the corners. The window is set at SS, and at FF the engines' registers move
earlier by a larger share than the top's wire-heavy branches. For example, at FF ``u_engine1/evt_data[60]`` changes
at 341.9 ps while its slice entry is clocked at 389.8 ps, behind an ICG whose input wire runs about 100 um.

Once extracted, the third pass read -54.0 ps of setup at SS (slice 2's ``out_valid`` into the arbiter's
``m_evt_data``), and the engine clock pins came out at 286.5 to 314.3 ps against 221.8 to 226.5 at global route. The
trunk report gave the cause:

.. code-block:: text

   tool net total_wl #pins #vias M1_wl M2_wl M3_wl M4_wl M5_wl M6_wl M7_wl
   drt: clknet_clk_trunk_west 167.619 7 69 0 36.918 4.221 111.6 14.88 0 0
   drt: clknet_clk_trunk_east 160.284 7 50 0 0.972 0.798 2.562 1.676 145.06 9.216

The balance at global route had changed the west trunk half's loads, and its incremental route gave the net the
signal layers. Its guides were on M2 to M5 already in the global route's database.

Fourth pass (commit of this record's fix)
-----------------------------------------

After the balance the design is routed again in full, which puts every clock net that drives no register back on M6
and M7, and the global-route stage stops when a trunk net runs less than three quarters of its guides there. The check
was seen to fail on the third pass's database (``trunk net clknet_clk_trunk_west runs 0 of 249 um of its guides on M6
and M7``).

At global route the trunk is now on M6 and M7 (west half 180 of 199 um of guides, east 178 of 198 um), and the engine
clock pins read 224.8 to 225.8 ps. The full route after the balance also moved the west registers earlier, since the
balance had measured them behind the misrouted trunk half, and the top registers spread from 405.8 to 594.7 ps
against about 492 at the engines' registers. Setup after repair was +0.3 ps at SS and hold +13.7 ps at FF. The balance
has to be measured on the final trunk: either the delay buffers of the global-route balance go below each root, where
a changed net is a leaf that may take the signal layers, or the balance and a full route repeat until no group moves.
Neither is in this pass.

The fourth pass routed clean after 12 passes (16,758, 5,409, 4,572, 909, 375, 140, 46, 45, 45, 2, 2, 0 markers). The
trunk stayed on M6 (west half 139.6 of 160.5 um), and the flow's extracted report read:

.. code-block:: text

   func, extracted                  slow  setup    -18.4 ps  hold     16.5 ps
   func, extracted                  fast  setup    234.5 ps  hold      5.6 ps
   capture, extracted               slow  setup    -65.5 ps  hold     16.5 ps
     slow: engine clock pins min 287.8 mean 295.5 max 300.3 ps (8 pins)
     slow: top registers min 482.4 mean 548.8 max 638.8 ps (3332 pins)
     slow: engine registers about 562.3 ps (pin mean and 266.8 ps inside)

The engine clock pins came out about 70 ps later than at global route even with the trunk on M6, so the global
route's estimate of the trunk is short by that much, and the latest top register (638.8 ps) is over the 595 ps cap.
Where the 70 ps come from (the via stacks down to the trunk buffers' pins, the non-default rule's width, or the
estimate's M6 values against the extraction rules) has not been traced. The worst setup path runs from slice 3's
``out_valid`` across the spine into the arbiter's ``m_evt_data`` (1,080 ps of logic and wire), and the capture and shift
misses are the test-mode ``rst_n`` path into ``u_core_reset_to_apb.stage[0]``, whose start counts from the late clock.

Not done here: the balance on the final trunk, the trunk estimate, and the arbiter's grant path, which the
specification's ECO reserve also wants 100 ps faster.
