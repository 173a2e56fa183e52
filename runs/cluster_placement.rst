Cluster placement
=================

This run took the cluster from synthesis to placement with ``make cluster-place`` (four threads), on the engine views
written from the engine's placed database at 132 x 137.7 um. Timing is read at the slow corner with ideal clocks,
placement parasitics and the engines timed by their Liberty views.

The die follows from the engine size: two rows of four engines on a 12 um spine, 12 um channels and 12 um end strips,
587.95 x 287.82 um (2.04 to 1, 169,224 um2). The engines sit in the north row as they are and in the south row
mirrored (MX), so every pin edge faces the spine. The top's 13,275 synthesized cells became 14,702 after repair
(3,432 flops, 49 clock gates, 3,890 buffers and inverters), all LVT, and nearly all of them lie in the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, slow corner
     - WNS +138.7 ps, TNS 0
   * - Hold, fast corner
     - WNS -6.7 ps with ideal clocks and a 0 ps minimum input delay; left for the clock tree stage
   * - Slew, capacitance, fanout
     - no violation
   * - Global route (``make cluster-congestion``)
     - no overflow after 27 extra iterations; M2 20.7%, M4 20.0%, M6 9.8%
   * - Floorplan check
     - 18 of 18 items pass
   * - ``signoff run --early``
     - lock, placement, sdc, constrained and exceptions pass in every mode

Worst path, from the placed database's report::

    scan_in[28] (in)                       500.0 input external delay
    input243/Y (BUFx4_ASAP7_75t_L)         555.6
    place6121/Y (BUFx3_ASAP7_75t_L)        977.3
    u_engine7/scan_in[0] (rxe_engine)      997.5 data arrival time
    library setup time                     -78.9
    slack (MET)                            138.7

The path crosses about 500 um of the die from the west edge to the south-east engine, which the specification's scan
pin plan (scan inputs west, outputs east) makes the longest. Register to register, the worst path is in the event
arbiter (+260.7 ps), so the 100 ps reserve for urgent arbitration holds at this stage.

An earlier run was placed with a stale engine LEF while the engine flow was rewriting its views. The sign-off macros
check reported the mismatch and a new run fixed it. The grid check also found repair buffers left off the supply nets,
and placement now ends with ``global_connect``.

.. image:: images/cluster_placed.png

Not run: scan stitching at the top (its four chains, with chain 35 on ``pclk``), the clock trees, routing and the full
sign-off. Until the top's chains are stitched, ``scan_out[35:32]`` are constant and ``scan_in[35:32]`` unread, which the
structure check of a full run will report.
