Cluster, eighth pass: closure rounds that keep the wires
=========================================================

The eighth pass is the seventh pass's routed and extracted database (``finished.odb``) with the final stage run
again by make on the closure rounds of commit 977cdc1, eight threads. Nothing upstream of the final stage changed,
and the engine is the signed-off sixth pass. The seventh pass had left three items open: setup -27.3 ps at SS on the
test-mode ``rst_n`` path, one pin at 460.6 ps against the 320 ps transition limit, and the arbiter's reserve at
+12.1 ps against 100 ps.

Why the seventh pass's rounds hurt
----------------------------------

Each round of the seventh pass routed afresh every held net with M2 within 0.2 um of a new cell, because most free
sites of the spine lie under such wires. Those nets were routed again by the global router and often came back
longer. The slow pin is one of them: ``net4899`` runs 128 um along the spine on M4, and the second round let it go
because one of its M2 wires lay 36 nm below a new slew buffer. Its M4 track was taken by two nets let go in the same
round, and it came back over M5 to M7 at 1.7 times the length.

The same happened at scale when resized cells' nets were also cleared (commit 752af1d): two rounds let 198 held nets
go in round 2, 29 of them more than 20% longer (``net3835`` 170 to 263 um, ``_06064_`` 171 to 307 um), and func
setup fell to -119.4 ps.

What changed
------------

- No held net is cleared around new cells. The first pass routes the changed nets only.
- A net that had a wire and must be routed again gets route guides along the GCells of its old wire, one GCell wider
  on each side, joined by an L of M2 and M3 GCells to any pin that moved within 20 GCells (``ECO_GUIDE_REACH``). The
  global router routes only the nets without guides. The detailed router gets 20 iterations.
- Where a marker names a net in a later pass, that net (held or changed) is routed afresh inside guides along its
  last wire.
- The test-mode reset path is mended at its cause. The port's buffer ``input5688`` sits at (2.5, 129.9) um, but the
  first stage of the core reset's copy on ``pclk`` stood at x = 59.6 um beside its ``pclk`` leaf, about 50 ps of wire
  away. The edits now copy the path's test mux and inverter beside the port buffer for that stage alone, and move the
  synchronizer's two flops and the inverter between them next to it. They stay on their leaf, whose net grows from
  6.8 to 77.8 um.
- In func, the swaps also read the arbiter's reserve (135 ps of setup uncertainty on the 137 reserve registers, in a
  path group of their own). A swap stands only if it gains 10 ps, since every resized cell's nets are routed again
  and come back a few percent longer.

Attempts on the way
-------------------

All were run on a copy of ``finished.odb`` at four threads and judged with sign-off's timing, electrical and routing
checks.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Nets over new cells let go with their wires kept, not routed afresh
     - Stopped in its third pass: the global router gave the 622 let-go nets no guides, the detailed router left them
       as they were, and 16 M2 shorts with the new pins stayed through two passes
   * - Nets over new pins cleared (row margin only) and routed afresh
     - Stopped after round 1: 589 nets, 100 of them more than 20% longer (``net4935`` 141 to 328 um); func -46.8 ps,
       53 slew pins; capture and shift +23.3 ps (the reset copy worked)
   * - Guides along old wires, single-GCell corridors
     - Round 1: 835 of 903 nets guided, 87 markers after 10 iterations; func -31.0 ps, 56 slew pins. The reserve
       estimate of +65.9 ps read -10.4 ps once extracted, so the 84 swaps did not survive routing
   * - Guides one GCell wider, 20 iterations, at most 40 swaps
     - func -27.2 ps, capture and shift +32.8 ps, hold +3.9 ps, 34 slew pins, reserve -19.9 ps
   * - No clearing, marker nets routed inside their own guides
     - func -7.6 ps, capture and shift +55.9 ps, hold +5.3 ps, 0 slew pins, reserve -7.6 ps (six swaps of 1 to 6 ps
       estimate lost 38.6 ps once routed)
   * - The same with the 10 ps swap gain (kept, and rebuilt here by make)
     - see below

The kept rounds
---------------

.. code-block:: text

   closure: func mode, 2 swaps, worst setup 9.3 ps
   closure: func reserve mode, place3962 to BUFx12f_ASAP7_75t_L, u_event_arbiter.m_evt_data[46]$_DFF_P_/D -69.2 -> -36.9 ps
   closure: func reserve mode, place3951 to BUFx12f_ASAP7_75t_L, u_event_arbiter.m_evt_data[35]$_DFF_P_/D -56.4 -> -30.7 ps
   closure: rst_n path at -29.6 ps, _17317_ as reset_copy0, _17318_ as reset_copy1, _17320_ as reset_copy2 beside input5688
   closure: 32 slew buffers, 25 delay cells
   round    1.8 min  nets routed inside their old wires' guides: 63 of 131
   round    8.4 min  kept pass 2: 0 markers, 131 changed nets routed, 66 held nets let go (let_go.txt)
   ...
   closure: func reserve mode, clone8467 to BUFx12f_ASAP7_75t_L, u_event_arbiter.m_evt_data[35]$_DFF_P_/D -62.0 -> -43.1 ps
   round    2.4 min  kept pass 1: 0 markers, 4 changed nets routed, 0 held nets let go (let_go.txt)
   mend: no router marker

Sign-off on the final database (``signoff run signoff/rxe_cluster.toml --record``, eight threads) reads SIGNOFF
OPEN with 28 checks passing. The only open item is the drop run's ``tool:`` row, unchanged from the seventh pass
(3.95% VDD and 3.61% VSS as the tool models the engines; ``make check-feed-drop`` on this run reads 0.97% VDD and
1.71% VSS at the feed points with the engines' current spread over their straps).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Seventh pass
     - Eighth pass
   * - setup at SS, func
     - +10.8 ps
     - +16.2 ps (``s_axis_tuser[0]`` into the ingress)
   * - setup at SS, capture and shift
     - -27.3 ps (test-mode ``rst_n``)
     - +56.7 ps (same path)
   * - hold at FF
     - +4.7 ps
     - +5.2 ps
   * - pins over 320 ps at SS
     - 1 (460.6 ps)
     - 0
   * - routing, DRC, LVS
     - clean
     - clean
   * - power with the engines
     - 256.2 mW
     - 256.2 mW

A first sign-off run of this database counted the engines at 0 W and was stopped: the engine's final stage had been
run again by make (its scripts' content had changed), and although the database, DEF and netlist came out byte for
byte the same, the stream carries a new date, so the engine's recorded run no longer matched its GDS. The engine was
signed off again on it (SIGNOFF PASS, 28 checks, the same figures) and the cluster run was repeated.

The first round took 10.7 minutes and the second 4.6. They routed 131 and 4 changed nets. The first round's
second pass routed the four nets of two markers again inside their guides and let 66 held nets near them go with
their wires kept. ``net4899`` was in neither round's lists.

The project's own checks on this database (``make own-checks``, ``scan-shift-cluster``,
``four-state-reset-cluster``, ``check-eco-reserve``): scan shift through all 36 chains and the four-state reset pass,
SLVT share and channels pass. Three items fail and stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Own check
     - Seventh pass
     - Eighth pass
   * - flat setup at SS, func
     - -2.3 ps (``m_evt_ready``)
     - -0.3 ps (``scan_in[12]`` into ``u_engine3``'s ingress FIFO scan input; +2.9 ps on the seventh pass)
   * - flat setup at SS, capture / shift
     - -38.2 / -28.8 ps
     - +44.5 / +54.3 ps
   * - flat hold at FF
     - met
     - +2.1 ps
   * - insertion / skew, flat
     - 658.0 / 104.6 ps
     - 639.4 / 106.4 ps
   * - arbiter reserve
     - +12.1 ps
     - +35.4 ps

The flat func miss is on a scan path, timed in func as well: the port's chain has ``place5500`` (BUFx3) driving
32.8 fF at a 111 ps slew, and the engine's hold buffer behind the pin takes 134.6 ps in the flat netlist, while the
rounds judge the top against the engine's timing view and read the path with margin. It was not mended in this pass.

.. image:: images/cluster_final.png
