Engine placement
================

These runs took the engine from synthesis to placement with ``make engine`` (eight threads) and read setup at the
slow corner with ideal clocks, scan flops, clock gates, 5% OCV, 10% on the SRAMs and 35 ps of uncertainty.

First run: a false pass
-----------------------

The first placement at 32 tail states reported a worst setup slack of +260 ps. The scan swap had called the wrong
odb function, so every swapped flop was left with no CLK, D or QN connection, and whole paths had vanished from the
timer. The swap now fails on any flop with a missing connection, and placement stops if ``check_setup`` reports an
unclocked register or an unconstrained endpoint. Both checks were seen to fail once on a flop with D and with CLK
disconnected.

SLVT share and scan enable
--------------------------

With SLVT allowed in synthesis and repair, the placed engine had 25.8% SLVT cells against the specification's 25%.
A step after repair now moves every SLVT cell with more than 150 ps of slack to LVT, which moved all 6,070 of them
(0% SLVT, 58.8% LVT, 41.2% RVT). In the same runs the scan enable, held by case analysis, was never buffered, and its
net of about 5,000 loads gave 5,287 slew violations of up to 23 ns. The port buffering and electrical repair now run
with the case analysis lifted, and the SDC is read again afterwards. No slew violation is left.

Outline
-------

At 130 x 136 um the synthesized netlist filled 47.4% of the core (3,378 um2 of cells, 4,716 um2 of macros). We set the
outline to 132 x 137.7 um, which gives 46.0% at the floorplan, as the specification starts from.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Cells placed
     - Utilization at floorplan / placed
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - 40 states, first outline
     - 130 x 136
     - 25,162
     - 47.4% / 49.3%
     - +110.3
     - 0
     - +8.9
     - 0
   * - 40 states, final outline
     - 132 x 137.7
     - 25,120
     - 46.0% / 47.8%
     - +68.2
     - 0
     - +8.9
     - 0

Worst path of the final run, from the report of the placed database::

    u_tail_array/length[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       123.2
    ... admit and counter conditions, fan-out buffers       ...
    u_tail_array/_07723_/Y (OR4x1_ASAP7_75t_L)                   955.2
    u_context/staging[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)        1122.7
    data required time                                          1190.9
    slack (MET)                                                   68.2

The path is the tail step of a packet's last byte, forwarded into the staging register when the next packet resumes
the same slot. It is the first path that the clock tree and routing will press. The counter next-state and fail paths
had +252 ps, above the 100 ps reserve, and 69% of the sites within 20 um of the counters were free. Global routing on
M2 to M5 showed no overflow (M2 27.4%, M3 34.0%, M4 14.9%, M5 8.3%).

.. image:: images/engine_placed.png

Supply pins
-----------

``signoff run -D layout=placed --only placement,macros,grid`` on the placed database failed its grid check::

    fail pins: 12802 supply pins are on no net of their kind (global_connect ties cells that were added late):
    input2225/VDD, input2225/VSS, reset_n$_DFF_P_/VDD, ...

The scan flops, port buffers and repair cells all came after the power grid stage had tied the supplies. Placement now
runs ``global_connect`` before it saves the database, and the same check passes (placement 4 of 4, grid 7 of 7, macros
15 of 15) with the same slack. The landing checks now run it on both placed databases.

Not run: clock tree, routing and any sign-off beyond ``--early``. The timing views for the top come from this placed
database with ideal clocks.
