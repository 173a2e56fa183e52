Runs
====

Each row is one run of a flow stage. Figures are at the slow corner for setup and the fast corner for hold, with ideal
clocks before the clock tree. A dash means the stage did not reach that figure. The engine's timing rests on the
SRAMs' typical-only view with a 10% derate, so its slacks are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 32 tail states, first netlist
     - engine
     - placement
     - +260 (false, scan flops unconnected)
     - 0
     - \-
     - \-
     - \-
     - 20,623 cells
     - `Engine placement <engine_placement.rst>`_
   * - 40 tail states, 130 x 136 um
     - engine
     - placement
     - +110.3
     - 0
     - +8.9
     - 0
     - \-
     - 25,162 cells, 49.3%
     - `Engine placement <engine_placement.rst>`_
   * - 40 tail states, 132 x 137.7 um
     - engine
     - placement
     - +68.2
     - 0
     - +8.9
     - 0
     - \-
     - 25,120 cells, 47.8%
     - `Engine placement <engine_placement.rst>`_
   * - first clock tree and route
     - engine
     - detailed route (not finished)
     - +15.4 (global route)
     - \-
     - +9.9 (global route)
     - 0
     - 3 router markers at the last pass seen
     - 6,645 hold buffers added
     - `Engine clock tree and routing, first pass <engine_route_first.rst>`_
   * - 588 x 288 um die
     - cluster
     - placement
     - +138.7
     - 0
     - -6.7
     - 0
     - \-
     - 14,702 top cells, 169,224 um2 die
     - `Cluster placement <cluster_placement.rst>`_

   * - second clock tree and route, fill, threshold swap
     - engine
     - final database and GDS
     - +38.5 (extracted)
     - 0
     - +0.7 (extracted)
     - 0
     - 3 router markers
     - 33,156 cells, 52.5%
     - `Engine clock tree, routing and final database, second pass <engine_route_second.rst>`_
   * - first trunk, route and fill (commit 481e36c)
     - cluster
     - final database and GDS
     - +11.3 (extracted)
     - 0
     - -2.1 (sign-off, FF)
     - 0
     - 0 router markers; 6,221 deck markers from the GDS merge
     - 17,639 top cells
     - `Cluster clock trunk, routing and sign-off <cluster_route.rst>`_
   * - second pass (commit 9bc1eae)
     - cluster
     - detailed route (not finished)
     - +11.3 (global route)
     - \-
     - +6.7 (global route)
     - 0
     - 79 router markers after 11 passes, in the spine at x 243 to 271 um
     - 18 output registers moved
     - `Cluster clock trunk, routing and sign-off <cluster_route.rst>`_
   * - third pass, clock balance at global route (commit 3f97c74)
     - cluster
     - final database and GDS
     - -54.0 (extracted, flow), -74.1 (sign-off, capture)
     - \-
     - +3.7 (extracted, FF)
     - 0
     - 0 router markers after 8 passes
     - 13,275 synthesized top cells
     - `Cluster spine and clock balance <cluster_route_third.rst>`_
   * - fourth pass, full route after the balance (commit a653c3f)
     - cluster
     - final database and GDS
     - -18.4 (extracted, flow)
     - \-
     - +4.6 (extracted, FF)
     - 0
     - 0 router markers after 12 passes
     - 13,275 synthesized top cells
     - `Cluster spine and clock balance <cluster_route_third.rst>`_
   * - third pass, leaf-ordered chains and SRAM clocks (commit 21da2a7)
     - engine
     - global route, then detailed route
     - +28.8 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - see the record
     - 1,157 hold buffers at global route (6,821 before)
     - `Engine hold buffers and SRAM clock pins <engine_hold_clock.rst>`_
   * - fourth pass, chains ordered by cost, SRAM supply vias (commit 2db189b)
     - engine
     - final database, sign-off
     - +15.2
     - 0
     - -1.1 (two SRAM pins)
     - 0
     - 4 router markers, 1 DRC marker
     - 2,100 hold buffers at global route
     - `Engine chains by cost and SRAM supply vias <engine_route_fourth.rst>`_
   * - trunk routed first, gate copies, arbiter reserve (commit 20aada9, engine of f75c660)
     - cluster
     - global route
     - +22.6
     - 0
     - +14.9
     - 0
     - \-
     - 2,471 hold buffers (3,776 before)
     - `Cluster trunk, window and arbiter reserve <cluster_clock_fifth.rst>`_
   * - sixth pass, head pairs apart, hold swaps, closure round (commit 9117fae)
     - engine
     - final database, sign-off
     - +16.7
     - 0
     - +2.1
     - 0
     - 0 router markers, 0 DRC markers, SIGNOFF PASS
     - 2,057 hold buffers, 28,269 cells, 50.8%
     - `Engine head pairs apart, hold swaps and the closure round <engine_route_sixth.rst>`_
   * - change order 1 on the sixth engine pass (commit 1dd1bfe)
     - engine, ECO 1
     - final database, equiv and frozen
     - +17.1
     - 0
     - +2.3
     - 0
     - 0 router markers
     - 175 cells added (limit 300)
     - `Route round and change order 1 on the routed engine <eco1_engine.rst>`_
   * - seventh pass, leaf drivers, repair session routes around the trunk, closure rounds
     - cluster
     - final database, sign-off
     - +10.8 (func); -27.3 (test-mode rst_n)
     - -27.3
     - +4.7
     - 0
     - 0 router markers, DRC and LVS clean
     - 1 pin over 320 ps
     - `Cluster, seventh pass <cluster_route_seventh.rst>`_
   * - change order 1 with the mend round, full sign-off
     - engine, ECO 1
     - final database, sign-off
     - +17.1
     - 0
     - +2.5
     - 0
     - 0 router markers, SIGNOFF PASS
     - 175 cells added (limit 300)
     - `Closure record <closure.rst>`_
   * - change order 1 at the top with the engine's own run named, full sign-off
     - cluster, ECO 1
     - final database, sign-off
     - +10.8 (func); -27.3 (test-mode rst_n)
     - -27.3
     - +4.7
     - 0
     - 0 router markers, SIGNOFF OPEN
     - 0 cells at the top; 1 pin over 320 ps
     - `Closure record <closure.rst>`_
   * - change order 2 at the engine (change order 1's layout), full sign-off
     - engine, ECO 2
     - final database, sign-off
     - +17.1
     - 0
     - +2.5
     - 0
     - 0 router markers, SIGNOFF PASS
     - 175 cells added (limit 300)
     - `Closure record <closure.rst>`_
   * - eighth pass, closure rounds that keep the wires (seventh pass's routed database)
     - cluster
     - final database, sign-off
     - +16.2 (func); +56 (test modes)
     - 0
     - +5.2
     - 0
     - 0 router markers, DRC and LVS clean, SIGNOFF OPEN (ir, tool)
     - 0 pins over 320 ps; 61 cells added by the rounds
     - `Cluster, eighth pass <cluster_closure_eighth.rst>`_
   * - change order 1 at the top on the eighth pass, full sign-off
     - cluster, ECO 1
     - final database, sign-off
     - +16.2 (func)
     - 0
     - +5.2
     - 0
     - 0 router markers, SIGNOFF OPEN (frozen and ir, tool)
     - 0 cells at the top
     - `Closure record <closure.rst>`_
   * - change order 2 at the top on the eighth pass, one multiplexer per cut, full sign-off
     - cluster, ECO 2
     - final database, sign-off
     - -268.7 (func, grant paths)
     - -9,248.6 (flat)
     - +4.2
     - 0
     - 0 router markers, DRC and LVS clean, SIGNOFF OPEN (slack, electrical, ir)
     - 270 cells changed (limit 400); 10 pins over 320 ps
     - `Closure record <closure.rst>`_
   * - closure rounds with repeaters on input-port paths into the engines, on a copy of the eighth pass
     - cluster
     - final database, rounds' reports and flat check
     - +18.9 (rounds), +3.9 (flat)
     - 0
     - +5.2
     - 0
     - 0 router markers, SIGNOFF OPEN (ir, tool), not recorded
     - one repeater and one sized buffer beyond the eighth pass's rounds
     - `Cluster closure: input ports into the engines <cluster_closure_inputs.rst>`_
   * - release run: one make signoff on a clean checkout of commit 4df5145, empty build folder, SIGNOFF_RECORD=1
     - every level, base and both revisions
     - GDS, hand-off views, sign-off at every level, own checks
     - engine +16.7; cluster +16.1 (func); ECO 2 top -222.2 (grant paths)
     - 0 (base)
     - engine +2.1; cluster +5.2
     - 0
     - 0 router markers, DRC and LVS clean; engines SIGNOFF PASS, cluster OPEN (ir, tool), ECO 1 top FAIL on a missing
       database, OPEN (frozen, ir, tools) once run again, ECO 2
       top OPEN (slack, electrical, ir)
     - window 640.3 ps and 106.4 ps, arbiter reserve +35.2 ps (own checks, failing)
     - `Closure record <closure.rst>`_
   * - clock trunk traced on the release run's database; the trunk alone in detailed routing, guides as saved and
       widened by 1.2 um
     - cluster
     - global route and final databases read; trunk-only detailed route (not saved)
     - \-
     - \-
     - \-
     - \-
     - 0 router markers (trunk alone)
     - engine entries 285.6 to 287.6 ps estimated, 305.4 to 333.8 ps extracted; trunk alone spread 15.1 ps, 5.6 ps
       widened
     - `Cluster clock trunk: global route against extraction <cluster_trunk_trace.rst>`_
   * - release run (release 1.0): one make signoff on a clean checkout of commit b6d67fd, empty build folder,
       SIGNOFF_RECORD=1, trunk guides widened
     - every level, base and both revisions
     - GDS, hand-off views, sign-off at every level, own checks
     - engine +16.7; cluster +29.6 (func), flat +11.3; ECO 2 top -205.6 (grant paths)
     - 0 (base)
     - engine +2.1; cluster +5.1; flat +2.1
     - 0
     - base: 0 router markers, DRC and LVS clean; engines SIGNOFF PASS, cluster OPEN (ir, tool), ECO 1 top OPEN
       (frozen, ir, tools), ECO 2 top FAIL (three M2 shorts in routing and LVS; slack, electrical, ir open)
     - window 531.7 to 620.3 ps (skew 88.6 ps met, insertion over 595 ps), arbiter reserve +76.2 ps
     - `Closure record <closure.rst>`_
   * - the clock trunk's twelve cells on SLVT, guides widened, scratch build from the floorplan at 8 threads
     - cluster
     - final database, GDS, own checks, sign-off (not recorded)
     - +29.4 (rounds, func); -19.3 (flat, scan_in[12] into engine 3)
     - 0 (rounds)
     - +2.5 (rounds); +2.1 (flat)
     - 0
     - 0 router markers; sign-off 28 pass, levels and record failed for want of an engine run in the scratch build,
       then levels and power pass and the drop run reads 3.95% (tool) with it
     - window 504.3 to 586.0 ps (skew 81.7 ps), both met; arbiter reserve +52.0 ps; 12 SLVT cells at the top
     - `Cluster clock trunk on SLVT <cluster_trunk_slvt.rst>`_
   * - engine views with input checks over the transition and the port budgets' flat reference, scratch build of
       the cluster from synthesis at 8 threads, closure rounds' engine-input margin 50 ps
     - cluster
     - final stage (stopped once at the old trunk-layer check, then run with its limit at 11 um)
     - -13.6 (rounds, func); -14.5 (flat, scan_in[11] into engine 2, behind the 50 ps rule's repeater)
     - \-
     - +5.6 (rounds)
     - 0
     - 0 router markers
     - \-
     - `Engine views over the input transition <cluster_views_transition.rst>`_
   * - the same build's final stage with the engine inputs at the common 5 ps margin
     - cluster
     - final database, GDS, own checks, sign-off (not recorded)
     - +4.3 (rounds, func); +19.0 (sign-off); +9.8 (flat)
     - 0
     - +5.6 (rounds); +3.8 (sign-off); +2.1 (flat)
     - 0
     - 0 router markers; SIGNOFF OPEN, 29 pass, open the drop run (tool); own checks pass but the arbiter reserve
     - window 495.9 to 582.3 ps (skew 86.4 ps), both met; arbiter reserve +38.2 ps
     - `Engine views over the input transition <cluster_views_transition.rst>`_
   * - change order 2 on that top (make eco2-cluster, ECO rounds at 4 threads; third attempt, the first two stopped
       on a missing latency file and on a stale pending row)
     - cluster, revision eco2
     - GDS, equivalence and frozen (sign-off --only)
     - -143.2 (rounds, grant paths, 56 endpoints)
     - \-
     - +5.6 (rounds)
     - 0
     - 0 router markers; 34 pins over 320 ps (worst 503.7 ps)
     - 235 cells counted of 400
     - `Engine views over the input transition <cluster_views_transition.rst>`_
   * - release run (release 1.1): one make signoff on a clean checkout of commit 97c6d6b, empty build folder,
       SIGNOFF_RECORD=1, trunk on SLVT, engine views over the input transition, port budgets from the flat mean
     - every level, base and both revisions
     - GDS, hand-off views, sign-off at every level, own checks
     - engine +16.7; cluster +19.0 (func), flat +9.8; ECO 2 top -143.2 (grant paths)
     - 0 (base)
     - engine +2.1; cluster +3.8; flat +2.1
     - 0
     - every level 0 router markers, DRC and LVS clean; engines SIGNOFF PASS, cluster OPEN (ir, tool), ECO 1 top
       OPEN (frozen, ir, tools), ECO 2 top OPEN (slack, electrical, ir)
     - window 495.9 to 582.3 ps (skew 86.4 ps), both met; arbiter reserve +38.2 ps; ECO 2 window end 595.6 ps
     - `Closure record <closure.rst>`_

   * - reset mend, first layout (flow of e43d940): the clock tree stage's scan restitch rewired bus_write
     - cluster
     - final database, sign-off preview
     - +1.2 (final stage's own reading)
     - 0
     - +5.2
     - 0
     - equivalence, crossings and gate-level simulation fail on u_config_bus.bus_write; dropped
     - 4 flops added by the mend
     - `Reset assertion at the top <reset_assertion.rst>`_
   * - reset mend, second layout (commit 45c3fab): restitch moves only the port's pin
     - cluster
     - final stage, stopped in its mend round
     - -3.4 (final stage's own reading)
     - \-
     - +5.1
     - 0
     - 4 end-of-line markers between a cell and net6035; the mend round took the cell for a net
     - \-
     - `Reset assertion at the top <reset_assertion.rst>`_
   * - layout run of abd8422: every level from an empty build folder, sign-off of the base, ECO 1 and both revisions' engines
     - engine, cluster, ECO 1
     - final database, sign-off
     - engine +16.7; cluster +15.2 (func), +98.3 (test modes); flat +1.6
     - 0
     - engine +2.1; cluster -1.7 (12 s_axis input endpoints); flat +2.1
     - 0
     - 0 router markers; engines SIGNOFF PASS; cluster not signed off (hold, drop run's tool row)
     - change order 2's top not rebuilt
     - `Closure record <closure.rst>`_
   * - layout run of ca4b0b8: the cluster's final stage with hold judged against both port-budget references, then
       both revisions' tops and sign-off
     - cluster, ECO 1, ECO 2
     - final database, sign-off
     - cluster +13.0 (func), +97.2 (test modes); flat +1.3; ECO 2 top -190.7 (grant paths)
     - 0
     - cluster +5.4; flat +2.1; ECO 2 top +0.1
     - 0
     - cluster and ECO 1 top SIGNOFF OPEN (tool rows only), 0 router markers; ECO 2 top: 1 short on M4 left by its
       mend round (VDD and _12264_)
     - 128 delay cells at the top, 121 of them at the ingress
     - `Closure record <closure.rst>`_

   * - layout run of 4bb2048: every level from an empty build folder, change order 2's top finished after a stop
     - engine, cluster, ECO 1, ECO 2
     - final database, sign-off
     - engine +16.7; cluster +17.2; flat +4.4 (func); ECO 2 top -78.7 (38 grant endpoints)
     - ECO 2 top -1,012.5
     - engine +2.1; cluster +6.5; flat +2.1; ECO 2 top +5.5
     - 0
     - 0 markers, DRC and LVS clean at every level and revision; engines SIGNOFF PASS; cluster and ECO 1 top SIGNOFF OPEN (tool rows only); ECO 2 top SIGNOFF OPEN (slack, transition, tool row)
     - ECO 2 top: 117 cells added, 103 resized, 53 moved
     - `Closure record <closure.rst>`_

Other records: `Engine size against the tail state count <engine_tail_states.rst>`_,
`Testbench, mutants and coverage <bench.rst>`_, `Sign-off on the placed databases <cluster_signoff_placed.rst>`_ and
`Engine sign-off on the final database <engine_signoff.rst>`_.
