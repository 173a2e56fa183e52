Design review
=============

The architecture was reviewed against the requirements before design work started, and the plan was reviewed again
after it had been fixed. The reviews worked concrete cases through the design and reported only faults that they could
show with a failing case. Every finding held and was fixed in the plan. R1 to R12 come from the review of the
architecture and S1 to S3 from the review of the plan.

A finding is high when it gives wrong events, loses throughput in normal operation or breaks a limit of the
specification, and medium when it needs an unusual sequence or leaves a budget at risk. Runs are those of the cluster
testbench (``test=NAME``), and sign-off items are named by their check.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A packet of 1,518 bytes for engine 0 is followed by packets for engines 1 to 7. After engine 0's four credits
       its next beat waits at the head of the ingress, ``s_axis_tready`` stays low for about 1,450 cycles and the
       cluster scans 1.0 to 1.3 bytes per cycle. A halted or stalled engine blocks all eight in the same way.
     - high
     - The source interleaves beats by engine (``s_axis_tuser[2:0]`` acts as TDEST) and sends each engine's packets
       whole and in order. A registered ``s_axis_engine_ready[7:0]`` shows which engine takes a beat at once.
       Software stops an engine's flows before halting it.
     - ``test=workload`` (``FIGURE bytes_per_cycle``), ``test=halt`` with the other engines kept under traffic
   * - R2
     - Flow A, a one-byte packet of flow B, then A again. A's context is written four cycles after its last byte is
       selected, and A' reads the context from before A. Writing the outgoing context one cycle after the next read
       saves the state after byte L-2 (``xab`` then ``c`` misses ``abc``). A result-FIFO stall inside a swap loses
       the read word.
     - high
     - Staging register for the incoming context, write-back register taken after the last byte's tail step,
       forwarding from it on a slot match, and a cycle table of the swap in the specification. Only byte select
       stalls, so the staging register always catches its read word in the next cycle and no read needs repeating.
     - ``test=swap`` (A, B of 1 and 2 bytes, A', a match across a swap, ``+evt_stall`` for stalls in each cycle of
       a swap)
   * - R3
     - Without a read-ahead, B's first byte waits for the write and the read, and its event leaves 9 cycles after the
       byte reached the engine.
     - medium
     - The read-ahead of R2 keeps 7 cycles for the first byte, and back-to-back packets of three bytes or more swap
       with no idle cycle.
     - ``test=latency`` with the bench's per-byte latency assertion, first bytes after a swap included
   * - R4
     - With ``evt_ready`` registered at the engine, a two-entry slice takes an event twice, loses one, or passes two
       events in three cycles. A flow that matches on every byte stalls its engine while ``m_evt`` is idle.
     - high
     - ``evt_ready`` grants the next cycle, and the slice has three entries.
     - ``test=backpressure`` (a match on every byte with ``+evt_stall=50``, then ready held high for one event per
       cycle)
   * - R5
     - Eight flows per engine with sizes uniform over 256 to 1,518 bytes give engine totals about 15% apart. Measured
       from first to last byte, the throughput reads 6.6 to 7.5 bytes per cycle even for an ideal design.
     - high
     - Equal byte totals per engine from one rotated list of sizes, fewer than one event per eight bytes, and the
       figure taken over the window in which every engine holds input.
     - ``test=workload``, ``goals`` (``bench_bytes_per_cycle`` at least 7.84)
   * - R6
     - An engine in head state 0x35 is halted in mid-packet, and software writes head row 0xA0. The macros' address
       latch now holds 0xA0, so the engine resumes from next(0xA0, class) and saves that into the flow's slot.
     - high
     - A halt takes effect only at a packet boundary, after the outgoing context is in the context macro, and the
       next packet loads its context.
     - ``test=halt`` (halt in mid-packet, table rewrite, resume, events of that flow checked)
   * - R7
     - Flow 0x0A (engine 2, slot 1) ends on a beat with ``s_axis_tkeep`` 0x00F0 and ``s_axis_tlast``. Dropping the
       beat loses the last flag, and the next packet, of slot 3, runs on slot 1's context.
     - medium
     - The bytes are dropped and counted, and the beat goes on as a zero-byte last beat.
     - ``test=regs`` (malformed beats with and without ``s_axis_tlast``, ``DROPPED_BYTES`` and ``MALFORMED_BEATS``)
   * - R8
     - An APB write is in its access phase when ``rst_n`` asserts. If the ``pclk`` copy of the reset clears the APB
       state machine, the access hangs until ``presetn``, or it is repeated into the freshly reset core and answered
       OKAY.
     - medium
     - On the ``pclk`` side the core reset clears only the handshake. The APB state machine is reset by ``presetn``
       alone and ends the access with ``apb_pslverr``.
     - ``test=reset_core`` (``rst_n`` in each ``pclk`` cycle of an access with wait states), ``crossings``
   * - R9
     - The kit's models of ``fakeram_256x64`` and ``fakeram7_256x32`` OR each write into the old word, so a
       rewritten table cannot clear bits in simulation, and ``fakeram7_64x256`` ships only a stub.
     - medium
     - The project writes simulation models of all three macros.
     - ``test=halt`` (a rewrite that clears bits, read back), ``macros`` (model, LEF and Liberty pins agree)
   * - R10
     - The engine's M5 straps are its supply pins, so its drop run feeds them everywhere and reads about 0.2%, while
       the top sees only its via stacks. Over a head group (10 mW, stacks 50 um apart) the strap drop of about 1.6%
       is counted at neither level.
     - high
     - The top crosses each engine's M5 straps with M6 straps about every 20 um, and the engine's drop run is fed
       only at those crossings.
     - ``ir`` of ``rxe_engine`` with sources at the crossings, ``ir`` of ``rxe_cluster``
   * - R11
     - The kit's case (bumps 50 um apart as single points read 2.7% at 1.6 W/mm2), scaled to the head groups at
       about 2.2 W/mm2, gives 2.5 to 3.7% at the top, over its 2%.
     - medium
     - Each bump is modelled as its 16 um pad on the M9 straps, and the 3% split is set again from the first
       measured drops.
     - ``ir`` of ``rxe_cluster``, a drop map over the head groups in the run record
   * - R12
     - The head-group channel and the end strips were 20 um against channels of at most 12 um, and 2 x 136 + 12 is
       284 um, not the 294 um stated.
     - medium
     - A 12 um head channel, 12 um end strips and a die of 580 x 284 um (2.04 to 1) at 46.5% engine utilization.
     - Floorplan check in CI (channel widths, utilization, outline ratio), ``placement``
   * - S1
     - Flow A has captured ``abcd`` and compared ``ab`` of a back-reference when its packet ends. A packet of flow B
       follows, and A's next packet compares from position 0, because the saved context held no compare position.
     - high
     - Two 4-bit compare positions in the context word, 234 bits at 48 tail states.
     - ``test=swap`` (a back-reference split at every byte position with another flow in between),
       ``test=counters``
   * - S2
     - Each reset asserted asynchronously into the other domain's synchronous logic. A core reset just before a
       ``pclk`` edge reaches ``apb_pready`` but not ``apb_pslverr``, and a dropped write is reported as done.
       ``presetn`` alone near a ``clk`` edge lets the core see the cleared request toggle as a new request and repeat
       a write.
     - medium
     - Each reset enters the other domain through plain synchronizer flops, the request toggle cannot look like a
       new request, and each reset lasts at least 8 ``pclk`` cycles.
     - ``test=reset_core`` and ``test=reset_apb`` (reset in each ``pclk`` cycle of an access), ``test=reset_both``
       at the minimum length, ``crossings``
   * - S3
     - A flow ID is given to a new connection while the engine's last packet was on the same slot. The registers are
       kept, and the new connection starts in the middle of the old connection's pattern.
     - high
     - The new-flow flag ``s_axis_tuser[9]`` on the first beat makes the engine load the initial context, even when
       the slot is unchanged.
     - ``test=swap`` (new-flow flag with the same and with another slot)

The reviews also recomputed these budgets and found them sound: 4,716 um2 of macros per engine, 303 engine pins on
a 130 um edge (304 once S3 added ``in_new``), the head loop (about 650 ps needed of 920), the tail loop (about 1,090 ps
available), the clock trunk (about 210 ps of 245 over 511 um) and the longest port path at the top (engine 0's
occupancy to the statistics, about 460 um, within its share).
