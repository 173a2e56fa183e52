Engine views over the input transition, and the port budgets' flat reference
============================================================================

The record "Cluster clock trunk on SLVT" closed the clock window in a scratch build and opened one flat-timing endpoint:
setup -19.3 ps at SS in func from ``scan_in[12]`` into engine 3's ``u_ingress_fifo/pin_data[112]`` scan input, which
the top's own timing read at +29.4 ps. This record traces that gap to its two causes, fixes both in the flow, and shows
the fix on a scratch build of the cluster.

The two causes
--------------

Both were read on that build's final database, in a session of the top with the engines as their timing views
(the closure rounds' session setup) and in the flat check's own sessions.

1. **The views' input checks were single figures at 0 ps of transition.** ``write_timing_model`` writes each input's
   setup and hold as one scalar, at the transition that the session sets on the port; the views are written without
   drivers, so that is 0 ps. The top drives the engines' data pins with 40 ps (tenth percentile), 85 ps (median) and
   223 ps (ninetieth percentile) at the slow corner on that build, up to 288 ps. Behind ``scan_in[0]`` of the engine
   sits a hold delay cell (HB4xp67), whose delay grows with its input's transition: in the engine alone at SS, with
   the extracted wires, that path's slack falls by 5.3, 11.6 and 18.7 ps at 20, 40 and 60 ps on the pin against 0 ps.
   The view's setup for a falling input was -88.3 ps at every transition; at 66.8 ps, the pin's transition on that
   build, the new table gives -68.2 ps.
2. **The port budgets counted from a different register in the flow than in flat timing.** The constraints set the
   budgets against the mean register clock arrival (``at_mean_arrival``), which skips blocks. Flat, the engines'
   41,160 registers are most of the cluster's 44,492 on ``clk`` and the mean lies at 507.2 ps (middle of early and
   late, SS); with the engines as views, the mean covers the top's 3,332 registers alone, 497.4 ps, and the reference
   register the flow picked arrived 34.0 ps earlier (late arrival, 517.8 against 551.8 ps) than the one flat timing
   picked. So every core input had that much more time in the flow than flat, and every core output that much less.

Changes
-------

- ``flow/scripts/view_tables.tcl`` writes a view once for each input transition of 10, 40, 80, 160 and 320 ps and
  turns every input's setup and hold into a table over the constrained pin's transition, with the first write as the
  frame; it stops if a check is missing in any write or a constraint is of another type. The engine's views
  (``flow/engine/views.tcl``, each corner in a session of its own as before) and the cluster's hand-off views
  (``flow/handoff/cluster_views.tcl``) use it. Clock-to-output arcs keep the ideal clock edge.
- The engine's latency file gives, besides the late mean register latency that the top's tree is balanced to, the
  number of registers and their mean latency midway between early and late (``mean_clock_arrival``): SS 263.0 ps,
  5,139 registers, 245.2 ps.
- ``flow/cluster/flat_mean.tcl`` (``flat_mean_reference``) counts each engine's registers at its clock pin's arrival
  plus that middle latency, adds the top's registers, and names the top register nearest that mean at every corner,
  as ``at_mean_arrival`` does among the registers it sees. The cluster's constraints take it where a session defines
  it (the cluster flow, the ECO rounds at the top and the hand-off sessions) and ``at_mean_arrival`` otherwise, so
  sign-off and the flat check, which read the cluster flat, are unchanged. Change order 2's rounds get the engine's
  latency file for it; a first attempt of that stage without it stopped in its first round
  (``can't read "::env(ENGINE_LATENCY)"``).
- The closure rounds held the engines' input paths to 50 ps, since the rounds read them up to 48 ps better than flat
  timing (``flow/cluster/closure_edits.tcl``). With the two fixes they take the common 5 ps; see the first build
  below for what the 50 ps rule did.
- The final stage's check of the trunk's wires off M6 and M7 counted every piece, pin access included, against 10 um.
  It now counts the pieces away from the net's own pins (more than 5 um from all of them) and writes a line a net
  (``reports/6_final_trunk_layers.txt``): the feed inverters beside each tap put three pins of a trunk net within 4 um
  in one row, and the router joins them on M2 (``clknet_clk_trunk_west``: 10.6 um off M6 and M7 in all, 7.9 um of it
  M2 at taps 0 and 1, where the old check stopped the first build's final stage). On that route database the new check
  reads at most 2.4 um away from the pins (``clknet_clk_trunk_east``); with a reach of 0 um it fails on
  ``clknet_clk_trunk_west`` at 10.6 um, as the old check did.

On the SLVT build's final database, the top's own timing with the new views and reference reads the ``scan_in[12]``
path at +1.0 ps (flat -19.3 ps). Of the 20.3 ps left, 9.9 ps is the reference (541.9 against 551.8 ps: the views'
middle latency comes from an ideal clock edge at the engine's pin, 245.2 ps against 255.0 ps flat, where the pin sees
44 ps of transition) and 10.4 ps lies inside the engine (the hold cell's input transition after the engine's own wire
and the wire from the pin). Neither part was mended; see the outcome.

Build
-----

A scratch build outside any release run: the engine's database of release 1.0 (the engine flow is unchanged), its
views written again with the tables, and the cluster from synthesis at the flow's 8 threads, with a working commit of the
two fixes (not kept on main, whose commit c5a0632 holds the same logic in shared scripts). The final stage ran three
times:

1. 21:13 to 22:01 UTC on 26 December 2026, synthesis to the final stage: global route without overflow (func setup
   +44.6 ps and hold +14.8 ps after its repair, arbiter grant paths +105.4 ps with the flow's reserve margin), 0
   router markers. The final stage stopped at the old trunk check (10.6 um against 10 um).
2. The final stage again with that check's limit at 11 um in the scratch checkout only: the second closure round put
   a repeater halfway along the 108 um net behind ``place5407`` on ``scan_in[11]`` into engine 2, under the 50 ps
   rule at +47.0 ps, and made ``place5407`` a BUFx12f; the round read +101.9 ps before the new nets had wires, its own
   extraction -13.6 ps, and flat timing -14.5 ps, since the larger buffer loads the BUFx3 before it.
3. The final stage with the common 5 ps (as in commit 1d4e9ee): neither round touched the engines' inputs, and the second
   round ended at func setup +4.3 ps and hold +5.6 ps on its own extraction, 0 failing endpoints.

The trunk stays on M6 (``runs/images/cluster_views_transition.png`` is the final layout).

A later working commit whose flow files are those of main's commit 1d4e9ee (the same logic moved into
``flow/scripts/view_tables.tcl`` and ``flow/cluster/flat_mean.tcl``, the hand-off and change order 2 settings, the new
trunk check and the 5 ps margin) ran the same way in a clean clone of its own with the engine folder copied in: ``make cluster-gds`` wrote the engine's views
again and the cluster from synthesis, 23:29 to 00:52 UTC. Its final netlist and DEF are byte for byte those of the
third build, its SPEF differs only in the date line, and its trunk check reads at most 2.4 um away from the pins
(10.6 um in all), so the figures below stand for the flow of commit 1d4e9ee.

Own checks on the third build
-----------------------------

``make own-checks``, ``make scan-shift`` and ``make four-state-reset`` on the build's final netlists and SPEF:

- Flat timing passes in every mode and corner: setup +9.8 ps in func at SS (``s_axis_tuser[0]`` into
  ``u_ingress.s_axis_engine_ready[0]``), +92.3 ps in capture, +102.4 ps in shift; hold +2.1 ps at FF. The
  ``scan_in[11]`` path reads +26.0 ps flat and +46.9 ps in the top's own session on the same extraction (9.6 ps of
  the gap in the reference, 538.6 against 548.2 ps).
- Clock window: insertion 582.3 ps at engine 1's configuration registers (limit 595) and skew 86.4 ps (495.9 to 582.3
  ps, limit 100), both met.
- Arbiter reserve: +38.2 ps against 100 ps (``g_slice[2]``'s ``out_valid`` into ``m_evt_data[31]``); the SLVT build
  read +52.0 ps. SLVT share and utilization pass; the engine's counters keep +201.1 ps.
- Scan shift through the engine's 4 and the cluster's 36 chains passes, and so do the four-state resets of both
  levels on RTL and netlist.

Sign-off on the third build
---------------------------

``signoff run signoff/rxe_cluster.toml`` on the build (not recorded; the engine's sign-off run of release 1.0 in the
folder, whose database the build shares): SIGNOFF OPEN with 29 checks passing. Setup +19.0 ps in func and +101.5 ps in
the test modes at SS, hold +3.8 ps at FF, with the engines timed by the new views; DRC, LVS, routing (0 markers),
equivalence, gate-level simulation, mutants, clocks and power (256.2 mW) pass. Open is only the drop run, as before
(the ``tool:`` row: 3.95% VDD, 3.61% VSS).

Change order 2 on this top
--------------------------

``make eco2-cluster`` on the third build, at the ECO rounds' 4 threads. The first attempt stopped in its first round,
whose constraints now call ``flat_mean_reference`` without the engine latency file in the stage's environment (fixed
in commit c5a0632). The second, with it, rebuilt change order 1's engine by make (the same
transplant: 171 gates and 4 scan flops; the mend round routed 3 nets of 2 markers again, and the check then found
none) and ran change order 2's patch round (112 cells
placed, 201 changed nets routed, 0 markers after four passes, func setup -106.2 ps on the round's extraction) and its
timing round (270 changed nets, 0 markers after two passes, worst transition 503.7 ps at ``eco2_cell73/B``). The
sign-off's routing check then found no marker but failed on the item that flags the pending row
``rxe_cluster-eco2:routing`` as stale, and the mend script stopped the stage as if markers were left (mended in commit
aa46522; the rows left ``signoff/pending`` in e6ea42f). The third attempt, with the two rows out of the scratch
checkout's pending file, ran the timing round again (the same 125 cells placed, 270 nets, 0 markers after two
passes) to its GDS, 01:24 to 02:16 UTC: the routing check found no marker, the sign-off's equivalence and frozen
items pass (``--only equiv,frozen``), and ``checks/eco_cells.py`` counts 235 cells (115 added, 120 resized) against
the 400. On the round's own extraction the grant paths read -143.2 ps at SS (56 failing endpoints, ``urgent[6]`` to
``m_evt_data[32]``; this base keeps +38.2 ps of the reserve), and 34 pins exceed the 320 ps transition limit at SS
(worst 503.7 ps at ``eco2_cell73/B``). The revision's full sign-off was not run on this build.

Outcome
-------

The two fixes bring the top's own timing within about 20 ps of flat timing on the engines' input paths, from 48 ps,
and flat timing passes on the third build, with the clock window met. The residue is listed as a weakness: the views'
clock latency is written with an ideal clock edge, so the flow's port reference stays about 10 ps early, and the hold
cells behind the engine's pins see a slower transition than the pin's. Only flat timing, which ``make signoff`` runs,
judges those paths in full. No release run has read this flow yet.
