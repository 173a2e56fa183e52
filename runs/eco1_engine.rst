Route round and change order 1 on the routed engine
===================================================

An earlier try at rerouting four nets on the routed engine made the router route the whole block and stop on
DRT-1231 at a pin of a net it had not been asked to touch. The ECO round of ``flow/eco/route_round.tcl`` follows the
ECO notes of ``signoff help closing``: it reads the routed database and its extraction, makes the edits, places the
new and resized cells with every other cell locked, and then routes only the nets whose pins changed. Every other net
is held as special wiring of its own shapes while the router runs, so it keeps its wires exactly, and the round then
fills, extracts and writes the database, DEF and netlist again. ``flow/eco/compare_wires.py`` compares every held
net's wires between the input and the output.

Route round on the engine of commit f75c660
-------------------------------------------

Two result-FIFO drivers upsized (BUFx2 to BUFx4) and a buffer inserted on two nets:

.. code-block:: text

   nets rerouted                     8, every one with changed or moved pins; 0 held nets let go
   held nets with identical wires    33,892 of 33,892 and 2 of 2 special nets (compare_wires.py PASS)
   router markers                    0 after one pass
   minutes                           3.5 in all (0.7 read and edits, 1.2 route, 1.6 fill, database, extraction)

A first version left 8 markers in 16 minutes. It had also been given the four nets of that database's three router
markers: two of them sat on the head macros' abutment (no route could be clean there, see the sixth engine pass), and
the global router did not see the held wires, which were also read half a width too long at each end. Both faults
are fixed. The same round now ends the engine's final stage (closure round).

Change order 1 on the signed-off engine
---------------------------------------

``make eco1-engine`` (with ``ECO_BASE`` set to the sixth engine pass) synthesizes the patched RTL with the engine's
settings, finds the registers whose fan-in changed and copies their cones into the routed database by register name
(``flow/eco/transplant.py``), then runs the route round, a second round for the timing it costs
(``flow/eco/timing_fix.tcl``), fill, GDS and views, and counts the cells with ``checks/eco_cells.py``.

.. code-block:: text

   transplant     171 gates and 4 scan flops, 59 pins reconnected, proved after 3 SAT runs
   round 1        175 new cells, 373 changed nets, 0 held nets let go, 0 markers, 10.5 minutes
                  setup -22.6 ps at SS (u_tail_array/length[4] -> u_context/staging[79] through the patch)
   round 2        3 swaps of patch cells, 5 nets routed, 0 markers, 6.1 minutes
   extracted      setup +17.1 ps at SS, hold +2.3 ps at FF (capture +2.3, shift +4.7)
   wires          28,881 of 28,881 held nets and 2 of 2 special nets identical
   cells          175 added, 0 removed or moved, limit 300: PASS
   sign-off       equiv PASS (6 of 6), frozen PASS (5 of 5, the 4 OPEN flops listed as clock tree changes)

.. list-table::
   :header-rows: 1

   * - Counter paths, worst setup at SS
     - Base (sixth pass)
     - ECO 1
   * - ``count[*]``
     - +206.9 ps
     - +52.0 ps
   * - ``fail_flag[*]``
     - +217.8 ps
     - +98.2 ps
   * - ``exit_flag[*]``
     - +201.1 ps
     - +116.4 ps
   * - ``open_flag[*]``
     - \-
     - +729.1 ps

The counters keep positive slack after the change, but the count paths fall well under the 100 ps that the
specification's ECO reserve set aside for this change: the patch's saturation mux sits after the base compare on
the count path. The revision's full sign-off, its cluster and change order 2 have not been run.

The revision's full sign-off
----------------------------

The first full sign-off of the revision failed routing and LVS on two shorts that the route round's own router had not
reported: a VIA23 of ``net1040`` (the new write-data net of the OPEN flops) left on the M2 wire of the held net
``u_tail_array/_01404_``, and a via of ``u_config/_00844_`` beside it. The rest of the run passed.

.. code-block:: text

   fail rules/Short/M2: net1040 and u_tail_array/_01404_ at 74.124 56.817 um
   fail shorts: u_config/_00844_ to u_tail_array/_01404_ on V2 at 74.241 56.817 um

Why the router placed the via without a marker of its own was not found. The ECO stage now asks the sign-off's routing
check about each revision's database after its rounds, and a last round routes the nets of its markers again
(``flow/eco/mend_round.sh``). On this revision that round rerouted the three nets in 3.4 minutes, and the check then
passed. The revision built again by ``make eco1-engine`` with the mend round reads SIGNOFF PASS with 29 checks
(``signoff run signoff/rxe_engine_eco1.toml --record``): setup +17.1 ps at SS, hold +2.5 ps at FF, 175 cells added,
374 nets rerouted and 28,880 held nets unchanged.
