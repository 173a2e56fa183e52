Linhares-RXE interface
======================

Linhares-RXE is a cluster of eight regular-expression engines. Packets arrive on an AXI4-Stream ingress, each engine
scans the bytes of one flow at a time, and matches leave as 64-bit events on a valid/ready stream. Software programs the
engines and reads statistics over APB. This document gives what is seen at the cluster's ports and registers, and the
engine's own ports, fully enough to verify the design from them. Sizes that depend on the tail state count are given
for ``TAIL_STATES`` (package ``rxe_pkg``), which is 40 in this release and may be set from 24 to 48.

Revisions
---------

The design exists in three revisions. Each one contains the changes of the one before it, and whatever this document
does not mark as changed is the same in all three.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Revision
     - Change
     - Sections
   * - base
     - The design as frozen at netlist freeze
     -
   * - ECO 1
     - Open-ended repetition. Bit 16 of each ``COUNTER_BOUND`` register lets its counter hold at the lower bound
       instead of failing.
     - `Tail NFA`_, `Engine registers`_
   * - ECO 2
     - Urgent arbitration. Engines whose result FIFO is nearly full are served ahead of the others.
     - `Order between engines`_

Cluster ports
-------------

All ports are synchronous to ``clk`` except the APB group, which is synchronous to ``pclk``. The two clocks are
asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz (100 MHz in the test modes)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``s_axis_tvalid``
     - in
     - 1
     - Ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Ingress ready, a register output that ``rst_n`` gates low at the port
   * - ``s_axis_tdata``
     - in
     - 128
     - Packet bytes, byte 0 in bits [7:0]
   * - ``s_axis_tkeep``
     - in
     - 16
     - Byte enables, contiguous from byte 0
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 10
     - [2:0] engine, [8:3] flow slot, [9] new flow
   * - ``s_axis_engine_ready``
     - out
     - 8
     - Bit k set: a beat for engine k offered now is taken at once (a register output)
   * - ``m_evt_valid``
     - out
     - 1
     - Event valid, a register output
   * - ``m_evt_ready``
     - in
     - 1
     - Event ready
   * - ``m_evt_data``
     - out
     - 64
     - Event, see `Event format`_
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 20
     - Byte address, see `Address map`_
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready`` on a read
   * - ``apb_pready``
     - out
     - 1
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - Access refused, valid with ``apb_pready``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Held at 0 in functional operation
   * - ``scan_in``
     - in
     - 36
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - Scan chain outputs

Ingress
-------

A beat is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a rising edge of ``clk``. The
flow ID in ``s_axis_tuser[8:0]`` selects the engine with bits [2:0] and the engine's context slot with bits [8:3], so the
cluster holds 512 flows. The source may interleave the beats of different engines in any order, like a TDEST stream,
but sends the packets of one engine whole and in order. The engine takes the slot and the new-flow flag
(``s_axis_tuser[9]``) from the first beat of each packet, that is the first beat after a beat with ``s_axis_tlast``, or
the first beat after reset. On the other beats of a packet only bits [2:0] are used.

``s_axis_tuser[9]`` marks the first packet of a new flow. The engine then starts the packet from the initial context
(head state 0, no tail state, counters, captures and compare positions all zero) and not from the context stored for
the slot, even when the slot is the one that the engine scanned last. Software sets it whenever a flow ID is given to a
new connection.

``s_axis_tkeep`` must be all ones, or contiguous from byte 0 on a beat with ``s_axis_tlast``. A last beat may have
``s_axis_tkeep`` equal to zero, which ends the packet with no further bytes. Any other beat is malformed: its bytes are
dropped and counted in ``DROPPED_BYTES`` and ``MALFORMED_BEATS``, and the beat still goes to its engine as a zero-byte
beat with its last flag, slot and new-flow flag, so that a packet boundary is never lost. Dropped bytes take no
offset in the packet.

``s_axis_tready`` is low while ``rst_n`` is low (see `Resets`_), and otherwise falls only while the ingress buffer is
full. ``s_axis_engine_ready[k]`` is a register output. When it is set in a cycle, a beat for engine k transferred in
that cycle is passed on without stalling the stream. A beat for an engine whose bit is clear is still accepted while
``s_axis_tready`` is high, but it waits at the head of the ingress buffer until that engine has room, and every later
beat waits behind it. All bits are clear from the first ``clk`` edge of a core reset until every engine has initialized
its context memory (about 70 cycles after the reset ends), and then all rise together. A halted engine's bit falls once
its ingress buffer is full.

Events
------

An event is transferred when ``m_evt_valid`` and ``m_evt_ready`` are both high at a rising edge of ``clk``. The events of
one engine leave in byte order. Events of different engines are served one per cycle, in the order given in
`Order between engines`_. No event is ever dropped. An engine stops selecting bytes while its result FIFO holds more
than 10 events, so a FIFO whose events wait holds 11 to 16, and the engine's ingress bit falls once its input buffer
fills.

Event format
~~~~~~~~~~~~

An engine produces at most one event per byte. The event is made when the byte's head transition has its match bit
set, or when a tail state accepts on the byte, or both.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:61]
     - engine
     - Engine number, added by the cluster
   * - [60]
     - head match
     - The head transition on this byte has its match bit set
   * - [59]
     - tail match
     - At least one tail state accepts on this byte
   * - [58:53]
     - slot
     - Context slot of the flow
   * - [52:45]
     - head state
     - Head state after the byte
   * - [44:39]
     - tail state
     - Lowest-numbered tail state that accepts on this byte, 0 when there is none
   * - [38:31]
     - byte
     - The byte value
   * - [30:15]
     - offset
     - Offset of the byte in its packet, 0 for the first byte, wrapping at 65,536
   * - [14:0]
     - packet
     - Packet number of the engine, counting every packet from the core reset (0 for the first), wrapping at 32,768

Bits [60:0] are what the engine sends on its ``evt_data`` port. A zero-byte last beat ends a packet and counts in the
packet number, and a packet of zero bytes makes no event.

Latency
~~~~~~~

A byte is ready when its beat has been transferred on ``s_axis`` and the engine has scanned the byte before it in the
same engine's stream. Its event is transferred on ``m_evt`` at most 13 rising edges after the later of the edge that
transferred its beat and the edge one cycle after its predecessor became ready. The 13 cycles are 3 for the ingress
dispatch, 8 from the engine's input port to its event port, and 2 for the event slice and the output register. This
holds while ``m_evt_ready`` is high, no other engine has an event waiting and no beat waits at the head of the ingress
buffer for an engine without credit, with these exceptions, which add to it:

- a packet may start up to 2 cycles late, so its first byte may wait up to 2 more cycles and the bytes after it shift
  with it;
- a beat without bytes (a zero-byte last beat or a malformed beat) takes one cycle, as a byte does, and a packet
  without bytes may also start 2 cycles late;
- the first byte after a halt, a reset or an engine's own result-FIFO stall is not bound.

Order between engines
~~~~~~~~~~~~~~~~~~~~~

Each engine's events wait for the arbiter in a slice of three entries beside the engine. The arbiter picks at most one
waiting event per cycle. An event picked in cycle c is taken at the edge that ends cycle c into the ``m_evt``
registers, or into a one-entry skid register behind them when ``m_evt_valid`` is high and ``m_evt_ready`` is low. The
arbiter picks in every cycle in which an event is waiting and the skid register is empty, and the pick never depends
on ``m_evt_ready`` in the same cycle. In every revision the events of one engine keep their byte order, and no event
is dropped.

In the base and in ECO 1 the order is round-robin. The arbiter keeps the number of the last engine served and picks
the first engine with a waiting event after it, in the order 0, 1, ..., 7, 0. After the core reset the search starts
at engine 1, as if engine 0 had been served last.

In ECO 2 an engine can be urgent. Engine k is urgent in cycle c when its result FIFO occupancy in cycle c - 2 was 12
or more, so urgency follows the occupancy with a delay of exactly D = 2 cycles. The occupancy in a cycle is the value
on the engine's ``evt_occupancy`` port in that cycle, which is the number of events in its result FIFO (0 to 16, also
read in ``STATUS[6:2]``). It does not count the event in the engine's output register. The rules for a pick in cycle
c are:

- When at least one engine with a waiting event is urgent, the pick goes to the first urgent engine with a waiting
  event after the last engine served, in the round-robin order above.
- When no engine with a waiting event is urgent, or all of them are, the pick is the same as in the base.
- The last engine served is recorded for every pick, urgent or not, so both kinds of pick share one round-robin
  position.

An engine stops being urgent as soon as its occupancy two cycles earlier is 11 or less. For example, an engine whose
FIFO holds 12 events in cycles 10 and 11 and 11 events from cycle 12 on is urgent in cycles 12 and 13 and is not
urgent from cycle 14. Note that an engine that is not urgent waits for as long as an urgent engine has an event
waiting, so ECO 2 gives no bound on its wait.

Matching
--------

Each engine scans its bytes with a head DFA and a tail NFA. The context of a flow is the head state, the tail candidate
vector, the four counters, the two capture buffers with their lengths and recording flags, and the two compare
positions. A flow's context is kept across its packets, and every rule below applies across packet boundaries of one
flow exactly as inside a packet.

Head DFA
~~~~~~~~

For byte ``b`` in head state ``s``: the class table gives ``CLASS[b]``, whose bits [3:0] are the head class ``c`` and bits
[27:4] are the 24 membership bits ``member[23:0]``. The head entry ``HEAD[s][c]`` gives the next state (bits [7:0]), the
match bit (bit 8), the handoff bit (bit 9) and the tail entry state (bits [15:10]). When the handoff bit is set and the
entry state is below ``TAIL_STATES``, that tail state becomes a candidate for the next byte of the flow. The initial head
state is 0.

Tail NFA
~~~~~~~~

The tail has ``TAIL_STATES`` states, each configured by ``STATE_CFG``, ``SUCCESSOR`` and the counter bounds. For each byte
``b`` the engine starts from the candidate vector ``E`` left by the previous byte and computes, for every state ``j``:

1. ``admit[j]`` is 1 when the state's class select is 24 or more, or when ``member[select]`` is 1.
2. Counter condition. A state bound to counter ``k`` (counter enable set) computes ``n`` from ``c = count[k]``, by the
   rule that ``OPEN[k]`` selects. ``OPEN[k]`` is bit 16 of ``COUNTER_BOUND[k]`` from ECO 1 on, and 0 in the base.

   - ``OPEN[k] = 0``: ``n = (c != 0) ? c + 1 : 1``. The state fails when ``n > UPPER[k]`` or ``n == 255``.
   - ``OPEN[k] = 1``: ``m = (c != 0) ? c + 1 : 1`` and ``n = min(m, max(LOWER[k], 1))``. The state never fails here,
     and ``UPPER[k]`` is not used.

   In both cases the state may exit when ``n >= LOWER[k]``. ``m`` and ``n`` are computed without wrapping, so a count
   of 255 gives 256, which fails when ``OPEN[k]`` is 0. A state with no counter never fails here and may always exit.
3. Capture condition. A recording state for buffer ``m`` fails when its buffer is recording and already holds 8 bytes.
   A comparing state for buffer ``m`` is admitted only when ``length[m] != 0``, ``position[m] < length[m]`` and ``b``
   equals byte ``position[m]`` of the buffer. It may exit when ``position[m] + 1 == length[m]``. Other states may
   always exit here.
4. ``active[j] = E[j] & admit[j]`` and the conditions of steps 2 and 3 hold. ``exit[j]`` is ``active[j]`` and both
   conditions allow an exit.
5. The byte has a tail match when some state has ``exit[j]`` and its accept bit. The lowest such ``j`` goes in the
   event.
6. The next candidate vector is the OR, over active states, of the successor row when ``exit[j]``, or of the state's own
   bit of its successor row (its self loop) when it is active but may not exit, ORed with the head's entry state for
   this byte (see above).

After the byte the shared state is updated:

- Counter ``k`` becomes ``n`` when any state bound to it is active, and 0 otherwise.
- Buffer ``m`` records when any recording state for it is active: if its recording flag is set, the byte is appended
  and the length grows by one; otherwise the byte becomes byte 0 and the length becomes 1. The recording flag is then 1
  when a recording state for the buffer was active, and 0 otherwise. The buffer's bytes and length are otherwise kept.
- Compare position ``m`` becomes ``position + 1`` when a comparing state for buffer ``m`` is active and the compare is
  not complete, and 0 otherwise (including when it completes).

Several states may share a counter or a buffer. They then share ``n``, the append and the position exactly as above.

An open counter (ECO 1) rises by one per byte until it reaches ``LOWER[k]``, or 1 when ``LOWER[k]`` is 0, and then
holds there, so its states may exit on every later byte. With ``LOWER[k] = 3`` an active state sees ``n`` = 1, 2, 3,
3, 3 and may exit from the third byte on, however long the run. With ``LOWER[k] = 255`` the count climbs to 255 and
stays. As before, the counter becomes 0 when no state bound to it is active, so the next run starts again at 1.

A held count is an ordinary 8-bit value and is saved and restored with the context like any other count. ``OPEN`` is
configuration, not context, so it is not swapped with the flows. It can only be written while the engine is halted,
and a change then applies from the next byte to whatever count the context holds. For example, a context that holds
count 10 on a counter with ``LOWER`` = 5 gives ``n = 5`` on its next active byte once ``OPEN`` is set.

Context swaps
~~~~~~~~~~~~~

When a packet's slot differs from the slot of the packet before it in the same engine, the engine saves the old flow's
context and loads the new one's. When the slot is the same, nothing is saved or loaded and the context simply goes on.
A new-flow packet loads the initial context, whether or not the slot changes. The outcome is exactly as if each slot's
context were kept apart, including for a swap into a slot whose context is still being written back. The swap is
internal and has no effect on the ports other than the bounded idle cycles of `Latency`_.

Address map
-----------

``apb_paddr`` is a byte address and bits [1:0] are ignored. Bits [19:16] select the target.

.. list-table::
   :header-rows: 1

   * - ``apb_paddr[19:16]``
     - Target
   * - 0 to 7
     - Engine 0 to 7, word address ``apb_paddr[15:2]``
   * - 8
     - All engines, writes only (broadcast)
   * - 9
     - Cluster registers
   * - 10 to 15
     - None: every access is refused

Outside a reset and the first 4 ``pclk`` cycles after its release, an access ends after at most 5 wait states. The
bridge issues the request at the edge that ends the setup phase, the request crosses into ``clk`` through two
synchronizer flops, and the configuration bus and its target answer within about 15 ``clk`` cycles, under the 16 that
fit in two ``pclk`` cycles. The response then crosses back through three synchronizer flops, so ``apb_pready`` is high
in the sixth cycle of the access phase at the latest.

A refused access ends with ``apb_pslverr`` high. A refused read returns 0. Only one APB access is in progress at a time,
so two accesses never meet inside the cluster. A broadcast write is offered to all eight engines at once, each engine
takes or refuses it by its own rules, and the access is refused when any engine refused it. The engines that took it
keep the write.

Engine registers
~~~~~~~~~~~~~~~~

Word addresses within an engine's space. Fields not listed read as 0 and are not stored. A write or read of a table
(``CLASS``, ``HEAD``) is refused while the engine is running, because the class and head memories are read on every
cycle. A write to any register other than ``CTRL`` is refused while the engine is running. Register reads are always
allowed. Any other address is refused.

.. list-table::
   :header-rows: 1

   * - Word address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - [0] halt request
   * - 0x0001
     - ``STATUS``
     - RO
     - [0] halted, [1] initialized, [6:2] result FIFO occupancy (0 to 16)
   * - 0x0010 + k, k = 0 to 3
     - ``COUNTER_BOUND[k]``
     - RW
     - [7:0] lower bound, [15:8] upper bound, [16] ``OPEN`` in ECO 1 and ECO 2 (reserved and read as 0 in the base)
   * - 0x0100 + j, j below ``TAIL_STATES``
     - ``STATE_CFG[j]``
     - RW
     - [4:0] class select (0 to 23 a membership bit, 24 to 31 every byte), [5] accept, [6] counter enable, [8:7]
       counter, [10:9] capture mode (0 none, 1 record, 2 compare, 3 none), [11] capture buffer
   * - 0x0200 + 2j + w, w = 0 or 1
     - ``SUCCESSOR[j]``
     - RW
     - Bit i of word w is successor state 32w + i. Bits of states at or above ``TAIL_STATES`` read 0.
   * - 0x0400 + b, b = 0 to 255
     - ``CLASS[b]``
     - RW, halted
     - [3:0] head class, [27:4] membership bits, [31:28] stored and not used
   * - 0x1000 + 16s + c
     - ``HEAD[s][c]``
     - RW, halted
     - [7:0] next state, [8] match, [9] handoff, [15:10] tail entry state

After the core reset every register reads as 0, except that ``STATUS[1]`` rises when the context memory has been
initialized. The tables are memories and the reset leaves them as they were, so after power-up their content is unknown
until software writes them, and after a later reset they keep what was written. A write to ``STATUS`` is refused.

An engine counts as running from the core reset until a halt has taken effect, and again from the write that resumes
it. An engine whose halt has been asked for but has not yet taken effect is still running.

Halt
~~~~

Writing 1 to ``CTRL[0]`` asks for a halt. The engine finishes the packet that it is scanning, including every byte of it
that is still to arrive, writes the flow's context back, and only then sets ``STATUS[0]``. An engine that is between
packets halts at once, and ``STATUS[0]`` is set by the time the ``CTRL`` write that asks for the halt completes. Writing
0 before the halt has taken effect withdraws the request. While halted it scans nothing and its ingress buffer may fill.
Writing 0 resumes it, and the next packet loads its context from the context memory as after any swap. Software stops
sending an engine's flows before halting it, so in normal use the halt takes effect as soon as the current packet ends.

Cluster registers
~~~~~~~~~~~~~~~~~

Byte addresses. All counters are 32 bits and wrap. An increment and a clear in the same cycle give 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x90000
     - ``ID``
     - RO
     - 0x52584531
   * - 0x90004
     - ``CONFIG``
     - RO
     - [7:0] ``TAIL_STATES``, [11:8] engine count (8)
   * - 0x90008
     - ``STAT_CLEAR``
     - WO
     - Writing 1 to bit 0 clears every register below, ``PEAK_OCCUPANCY`` included. Reads are refused.
   * - 0x90010
     - ``MALFORMED_BEATS``
     - RO
     - Malformed ingress beats
   * - 0x90014
     - ``DROPPED_BYTES``
     - RO
     - Bytes dropped from malformed beats (set bits of their ``s_axis_tkeep``)
   * - 0x90100 + 16k
     - ``EVENTS[k]``
     - RO
     - Events of engine k transferred on ``m_evt``
   * - 0x90104 + 16k
     - ``FULL_CYCLES[k]``
     - RO
     - Cycles in which engine k's result FIFO held 16 events
   * - 0x90108 + 16k
     - ``PEAK_OCCUPANCY[k]``
     - RO
     - [4:0] highest result FIFO occupancy of engine k

A write to a read-only register, a read of ``STAT_CLEAR`` and any other address in this space are refused.

Resets
------

``rst_n`` resets the core domain: the engines, the dispatch and credits, the event path, the statistics and the core
side of the APB bridge. ``presetn`` resets the APB side of the bridge. Each may be asserted alone or both together, at
any time, and each must stay low for at least 8 ``pclk`` cycles (80 ns). Both assert asynchronously. Their release is
synchronized into the domain's own clock. The core reset also reaches the APB side through synchronizer flops, so that
it acts there on a ``pclk`` edge. ``presetn`` does not reach the core at all, because nothing that it clears is seen
there.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low, ``presetn`` high
     - ``s_axis_tready`` falls with ``rst_n``, at most 250 ps after it at the port, so a beat offered at the next
       ``clk`` edge stays with the source unless that edge comes sooner than 250 ps plus the source's setup time, and a
       beat taken there is lost in the reset. ``s_axis_engine_ready`` and ``m_evt_valid`` fall at the first ``clk`` edge
       after ``rst_n`` falls, so an event offered at that edge with ``m_evt_ready`` high is transferred there. All three
       stay low while ``rst_n`` is low. Events of bytes taken before the reset may be lost, from some point on in each
       engine's order. Every counter, register and context is cleared. An APB access that is in progress, or starts
       while the core is in reset, ends with ``apb_pslverr`` and is never repeated into the core after the reset. Its
       write may or may not have taken effect before the reset cleared it. An access whose response the core had already
       sent when ``rst_n`` fell may still end without ``apb_pslverr``, up to 3 ``pclk`` cycles after the fall, and its
       write then took effect before the reset. An access that starts in the last 6 ``pclk`` cycles of a core reset may
       instead wait and be carried out once after it.
   * - ``presetn`` low, ``rst_n`` high
     - Traffic and events go on unchanged. ``apb_pready`` and ``apb_pslverr`` are low from the first ``pclk`` edge after
       ``presetn`` falls. An access that was in progress is abandoned and its request, if it reached the core, is
       carried out there but never repeated.
   * - Both low
     - As for ``rst_n``, and the APB side is reset too.
   * - First cycle after a release
     - The ports behave normally. An APB access that starts in the first 4 ``pclk`` cycles after ``presetn`` or
       ``rst_n`` rises may take up to 9 wait states, with ``apb_pready`` low until the APB access control and the other
       domain have left reset.
       ``s_axis_tready`` may be high in the first cycle after ``rst_n`` rises, but ``s_axis_engine_ready`` stays low
       until the engines have initialized their context memories.

In ``test_mode`` the raw reset pins drive the reset synchronizers' outputs directly. The tester drives ``rst_n`` within
5% of the test clock's period after its edge, because the pin also reaches the core reset's copy on ``pclk``, and
``presetn`` within 40%.

Engine ports
------------

Each engine is the hardened partition ``rxe_engine``. Every input and output is registered at the pin. All ports are
synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Clock and synchronous reset from the cluster
   * - ``in_valid``
     - in
     - 1
     - Beat valid, at most one beat per free entry that has been credited
   * - ``in_data``
     - in
     - 128
     - Beat bytes
   * - ``in_count``
     - in
     - 5
     - Number of bytes, 0 to 16
   * - ``in_last``
     - in
     - 1
     - Last beat of a packet
   * - ``in_slot``
     - in
     - 6
     - Context slot, used on a packet's first beat
   * - ``in_new``
     - in
     - 1
     - New flow, used on a packet's first beat
   * - ``in_credit``
     - out
     - 1
     - One pulse per freed ingress FIFO entry. After reset the engine sends four pulses once its context memory is
       initialized.
   * - ``evt_valid``
     - out
     - 1
     - Event valid
   * - ``evt_ready``
     - in
     - 1
     - The engine may send an event in the next cycle
   * - ``evt_data``
     - out
     - 61
     - Event bits [60:0]
   * - ``evt_occupancy``
     - out
     - 5
     - Result FIFO occupancy, 0 to 16, registered
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle request
   * - ``cfg_write``
     - in
     - 1
     - Write when 1, read when 0
   * - ``cfg_addr``
     - in
     - 14
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_done``
     - out
     - 1
     - One-cycle response, one for each request
   * - ``cfg_error``
     - out
     - 1
     - The request was refused, valid with ``cfg_done``
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_done``
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

The cluster sends at most one configuration request to an engine at a time and waits for its ``cfg_done``.
