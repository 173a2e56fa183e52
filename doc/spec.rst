Linhares-RXE specification
==========================

Linhares-RXE is a cluster of eight regular-expression engines for a deep packet inspection processor, built in ASAP7
and clocked at 800 MHz. Each engine scans one flow at a time, one byte per cycle, and the cluster as a whole scans 8
bytes per cycle (51.2 Gb/s). The processor carries four clusters, 32 engines in all, for 200 Gb/s of inspection.

An engine matches with a hybrid automaton. A head DFA of 256 states follows the literal part of the patterns. Where a
pattern needs counting or a back-reference, the head hands the flow to a tail NFA of ``TAIL_STATES`` states, which has
four bounded-repetition counters and two capture buffers of 8 bytes. For example, the head DFA can find ``Host:`` and
hand over to a tail state that is bound to a counter and accepts once 4 to 16 bytes of a hostname class have followed.
Each flow's position in its patterns is its context. An engine keeps the contexts of 64 flows in a context memory and
swaps them at packet boundaries. Packets of different flows may then follow each other in any order, and a match can
span packets of one flow.

What is seen at the ports and registers (ports, register map, event format and the matching rules) is specified in
Linhares-RXE interface. This document describes the design behind it and the plan for its implementation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name or value
   * - Engine partition
     - ``rxe_engine``, hardened once and placed eight times as ``u_engine0`` to ``u_engine7``
   * - Top level
     - ``rxe_cluster``, with the ingress fan-out, event arbiter, statistics and APB register file
   * - Clocks
     - ``clk`` (core, 1.25 ns, 10 ns in the test modes), ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), both active low
   * - Modes
     - ``func``, ``capture``, ``shift``
   * - Size parameter
     - ``TAIL_STATES`` in package ``rxe_pkg``, 40 in this release, accepted from 24 to 48
   * - Sign-off configurations
     - ``signoff/rxe_engine.toml`` and ``signoff/rxe_cluster.toml``, variants ``base``, ``eco1`` and ``eco2``
   * - Planned size
     - 26,000 cells per engine, 12,000 at the top, about 220,000 in all, with 48 SRAM macros (26,020 and 13,275 at
       the first synthesis)

``TAIL_STATES`` is a package constant rather than a module parameter because the hardened engine is instantiated with
no parameter override. It moves the engine's size more than anything else. The cell counts above and the outlines
derived from them in `Floorplan`_ are planned values, and they are set again from the first synthesis.

Engine
------

Memories
~~~~~~~~

Each engine has six SRAM macros. They sit behind the wrappers ``rxe_sram_256x32``, ``rxe_sram_256x64`` and
``rxe_sram_64x256``, which hold the only macro instances in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Memory
     - Macro
     - Words x bits
     - Contents
   * - Byte class
     - ``fakeram7_256x32``
     - 256 x 32
     - For each byte value, the head class [3:0] and 24 class-membership bits [27:4]
   * - Head DFA
     - ``fakeram_256x64``, four
     - 256 x 64
     - For each head state, 16 entries of 16 bits. Macro m holds classes 4m to 4m+3
   * - Flow context
     - ``fakeram7_64x256``
     - 64 x 256
     - For each flow slot, the saved context (see `Saved context`_)

The kit's simulation models of ``fakeram_256x64`` and ``fakeram7_256x32`` OR each write into the old word, and
``fakeram7_64x256`` ships as an empty stub. We wrote simulation models of all three (``tb/macros``). A write replaces
the word, the read port changes only on an enabled read, and during a write the read port shows the old word.

Pipeline
~~~~~~~~

The engine is a pipeline of one cycle per stage. The table follows the first byte of a beat through an idle engine,
with edges counted from the one at which the engine's input registers take the beat. For a beat transferred on
``s_axis`` at edge c this is edge c+3. The later bytes of the beat follow one cycle apart.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Edge
     - Stage
     - Registered at the end of the stage
   * - 0
     - Input
     - The beat, byte count, last flag, slot and new-flow flag, at the engine's pins
   * - 1
     - Ingress FIFO
     - The beat, in one of four entries. The first beat of a packet can start the read of its context here
   * - 2
     - Byte select
     - The next byte of the head beat, in the class macro's address latch and in a byte register
   * - 3
     - Class read
     - The head class, decoded one-hot for the head select, and the admit vector (one bit per tail state)
   * - 4
     - Head step
     - The next head state in the head macros' address latch and in a flop copy, with the match and handoff bits
   * - 5
     - Tail step
     - The next candidate vector, the counters, capture buffers, lengths, recording flags and compare positions
   * - 6
     - Event build
     - The event, written into the result FIFO
   * - 7
     - Output
     - The result FIFO's output register, which drives ``evt_valid`` and ``evt_data``

A byte's event is in the output register 7 cycles after its beat was taken at the input pins, and the event slice in the
spine takes it at edge 8. With the three cycles of ingress dispatch in front of the engine and the two of the event path
behind it, this gives the 13-cycle bound of Linhares-RXE interface (Latency).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Part
     - Cycles
     - Registers that the byte passes
   * - Ingress dispatch
     - 3
     - Dispatch stage at the west end, mid-spine stage, engine input registers
   * - Engine
     - 8
     - Engine stages 1 to 7 (the 7-cycle port-to-port path), then the output register until the slice takes the event
   * - Event path
     - 2
     - Event slice, then the ``m_evt`` output register until the transfer
   * - Total
     - 13
     -

The bound has no spare cycle in this count. A stage added on these paths would break the contract.

The first byte of a packet keeps the same 7 cycles when the context port is free, because its context is read while
its beat is written into the FIFO and is waiting in the staging register when the byte reaches the head step.

The head step's match bit is held for one stage so that it joins the same byte's tail match in one event. This keeps the
events of an engine in byte order.

Ingress FIFO and byte select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress FIFO holds four beats of 128 bits, each with its byte count (0 to 16), last flag, slot and new-flow flag.
When a beat leaves the FIFO the engine sends one ``in_credit`` pulse. Byte select walks through the head beat one byte
per cycle and skips to the next beat after the last counted byte. A zero-byte last beat makes no event but ends the
packet, and it counts in the packet number like any other packet. The engine keeps a 15-bit packet number and a 16-bit
offset within the packet for the event.

Four entries are enough to keep a fed engine busy. An engine needs 16 cycles to scan a full beat, while the credit
loop through the spine (dispatch, two stages out, the FIFO, the credit pulse and two stages back) takes about eight.

Class table and admit vector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The selected byte addresses the class macro directly. At the next edge the engine registers the head class, decoded to
16 one-hot lines, and the admit vector. A tail state's admit bit is its selected membership bit, or 1 for a class
select of 24 or more. Both are registered here so that neither the class lookup nor the membership select enters the
head or tail loop.

Head step
~~~~~~~~~

The head state is not held in a separate flop. The next state goes straight back to the address pins of the four head
macros, and their address latch is the state register. In one cycle the four macros return 256 bits, the one-hot class
selects one 16-bit entry, and the entry's next state goes through the load mux to the address pins again. The load mux
chooses between this next state, the incoming context's head state at a packet boundary, the flop copy while the engine
is stalled, and the table address of a configuration access while it is halted. The flop copy of the state feeds the
context and the events.

A head entry holds the next state [7:0], a match bit [8], a handoff bit [9] and the tail entry state [15:10]. A handoff
makes the entry state a candidate for the next byte when the entry state is below ``TAIL_STATES``.

Tail array
~~~~~~~~~~

The tail array follows Linhares-RXE interface (Tail NFA). Each state has a class select, an accept bit, a successor
row, a counter binding and a capture binding, all in core-domain registers. The four 8-bit counters have a lower and an
upper bound each and fail their state at 255. The two capture buffers record up to 8 bytes each and are compared byte
by byte for a back-reference.

The step for one byte is the loop from the candidate vector to the next candidate vector. Everything that does not
depend on the candidate vector is computed beside it. The admit vector comes registered from the class read, the
counter compares use only the registered counts and bounds, and the byte compare uses only the registered capture
buffers and compare positions. What is left in the loop is the AND with the candidate vector, the exit decision, the
successor OR over ``TAIL_STATES`` rows as a balanced tree, and the join of the registered handoff from the head step.

Result FIFO and stall
~~~~~~~~~~~~~~~~~~~~~

The result FIFO holds 16 events of 61 bits. Its output register is written directly when the FIFO is empty, which saves
the cycle through the FIFO. ``evt_ready`` from the slice allows one event in the next cycle, and ``evt_occupancy`` is
the FIFO's fill register.

Byte select stops while the result FIFO holds more than 10 events, which leaves a free entry for each byte already
between byte select and the FIFO write, since each of them can still make an event. The bytes in flight complete, and no
event is ever dropped. During the stall the head macros are addressed from the state copy, which keeps the address latch
on the live state.

Configuration and table access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's configuration port takes one request at a time and answers each with a one-cycle ``cfg_done``. The decode
is registered. The tail registers (``STATE_CFG``, ``SUCCESSOR``, ``COUNTER_BOUND``) are flops, and the tables
(``CLASS``, ``HEAD``) are the class and head macros. The rules for refusing an access to a running engine are those of
Linhares-RXE interface (Engine registers).

Because the head macros have no write mask, a 16-bit ``HEAD`` write reads the 64-bit word of its state, replaces one
entry and writes the word back. This is allowed only while the engine is halted, like any table access.

Context swap
~~~~~~~~~~~~

Each engine keeps the context of the flow that it is scanning in the pipeline itself: the head state in the address
latch of the head macros, and the tail vector, counters, captures, lengths, recording flags and compare positions in
the tail array's registers. The 64 stored contexts live in the context macro, which has a single port. Two 256-bit
registers sit beside it. The staging register holds the context of the next packet before that packet reaches the
head and tail stages, and the write-back register holds the outgoing context until it is written.

How a packet starts is decided once for each packet, in packet order, as soon as the packet's first beat is in the
ingress FIFO or in the input register:

.. list-table::
   :header-rows: 1

   * - Case
     - Decision
     - Staging register
   * - Same slot as the packet before, new-flow flag clear
     - Continue
     - Not used
   * - New-flow flag set
     - Swap
     - Loaded with the initial context (all zero)
   * - Slot being written back in this cycle
     - Swap
     - Loaded with the outgoing context as it is caught
   * - Slot held in the write-back register
     - Swap
     - Loaded from the write-back register
   * - Any other slot
     - Swap
     - Read from the context macro, loaded in the next cycle

A swap decision needs the staging register to be free, which it is from the cycle in which the previous swap packet
loads it. A read also needs the port, which a write-back takes first. The first byte of the packet may be selected in
the cycle after the decision. In the following cycle the head macros are addressed with the staging head state, and
one cycle later the tail registers load the staging tail part while the write-back register catches the outgoing
context, which is written into the macro in the next cycle.

The outgoing context is caught only on a swap to another slot, so a packet that continues the same slot causes no read
and no write. A new-flow packet of the same slot drops the old context without writing it.

Back-to-back packets
^^^^^^^^^^^^^^^^^^^^

Packet A (slot 1) ends with byte a2, packet B (slot 2) has three bytes and packet C (slot 3) follows. Cycle 0 is the
cycle in which a2 is selected. B was decided earlier, so its context is already in the staging register. A byte is
selected in one cycle, its class is read in the next, its head step follows, and its tail step comes one cycle after
that. Each column gives what happens in the cycle, and a register named with "at the end" takes its value at the
clock edge that ends it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Byte select
     - Head stage
     - Tail stage
     - Context port
     - Staging
     - Write-back
   * - 0
     - a2
     - step a0
     - step of the byte before a0
     - idle
     - B
     - older context
   * - 1
     - b0, swap
     - step a1
     - step a0
     - idle
     - B
     - older context
   * - 2
     - b1
     - step a2, macros address B's head state at the end
     - step a1
     - idle
     - B
     - older context
   * - 3
     - b2
     - step b0
     - step a2, load B and catch A at the end
     - read slot 3, C decided
     - B
     - A at the end
   * - 4
     - c0, swap
     - step b1
     - step b0
     - write slot 1
     - C at the end
     - A
   * - 5
     - c1
     - step b2, macros address C's head state at the end
     - step b1
     - idle
     - C
     - A
   * - 6
     - c2
     - step c0
     - step b2, load C and catch B at the end
     - idle, or the read for the next packet
     - C
     - B at the end
   * - 7
     - c3
     - step c1
     - step c0
     - write slot 2
     - free
     - B

In cycle 2 the next state of a2 goes to a2's event and to the write-back register, and the macros take B's head state
instead, so the step of b0 in cycle 3 reads B's row. The swap of a packet of three bytes or more costs no idle cycle
when the next packet is already waiting.

Three cases cost one cycle each. A packet after a one-byte packet on the same slot waits one cycle, because a packet is
decided only after the previous packet's first byte is selected. A packet that needs a context read waits one cycle
when it arrives in the cycle in which the write-back holds the context port, even after a packet of three bytes or
more. Each beat without bytes (a zero-byte last beat, a packet of zero bytes or a malformed beat) takes one cycle, and
a packet of zero bytes is a packet start like any other.

Short packets
^^^^^^^^^^^^^

Packet A (slot 1) ends with a2, packet B (slot 2) has one byte, and packet A' (slot 1) follows. A' cannot be decided
before cycle 3, because B holds the staging register until it loads. In cycle 3 the outgoing context of A is caught,
and A' takes the same value into the staging register at the same edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Byte select
     - Head stage
     - Tail stage
     - Context port
     - Staging
     - Write-back
   * - 0
     - a2
     - step a0
     - step of the byte before a0
     - idle
     - B
     - older context
   * - 1
     - b0, swap
     - step a1
     - step a0
     - idle
     - B
     - older context
   * - 2
     - idle
     - step a2, macros address B's head state at the end
     - step a1
     - idle
     - B
     - older context
   * - 3
     - idle
     - step b0
     - step a2, load B and catch A at the end
     - idle, A' decided
     - A at the end
     - A at the end
   * - 4
     - a'0, swap
     - idle
     - step b0
     - write slot 1
     - A
     - A
   * - 5
     - a'1
     - idle, macros address A's head state at the end
     - idle
     - idle
     - A
     - A
   * - 6
     - a'2
     - step a'0
     - load A and catch B at the end
     - idle
     - A
     - B at the end
   * - 7
     - a'3
     - step a'1
     - step a'0
     - write slot 2
     - free
     - B

With a packet B of one byte there are two idle cycles (2 and 3) before A' starts. With B of two bytes, b1 is selected
in cycle 2 and only cycle 3 is idle, and with three bytes or more there is none. The counts are the same when the
third packet is on another slot, which is then read from the macro in cycle 3 instead, so a stream of one-byte packets
on changing slots runs at one byte every three cycles. A new-flow packet of the same slot as the packet before it
takes the initial context and waits one cycle after a one-byte packet, because its decision follows the previous
packet's first byte.

When the decision for a packet comes later, for example because its first beat has only just arrived, its slot may
still equal the slot in the write-back register. The write-back register then supplies it, also in the cycle in which
that register is being written into the macro, so the read does not wait for the port.

Stalls
^^^^^^

The byte select is the only stage that waits. It stops selecting while the result FIFO holds more than 10 events, so
that every token already past it can still place its event, and it waits before the first byte of a packet until the
packet is decided. Every stage behind it moves on each cycle. A read issued for the staging register is therefore
always caught in the next cycle, and the staging register keeps it until the packet loads, however long the stall.
No read is ever lost, so none is repeated.

For example, if the result FIFO fills in cycle 3 of the back-to-back case, C is still read in cycle 3 and caught at the
end of cycle 4, and c0 is selected in the first cycle with room. A is written in cycle 4 as usual.

Halt, reset and initialization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A halt request stops the decisions and the start of new packets. Once the byte select is between packets and no token
is left in the byte select, class or head stage, the context in the pipeline is caught in the write-back register,
written in the next cycle, and the engine reports itself halted. A decision made before the halt is dropped and made
again after the resume, because the pipeline no longer holds a context. The first packet after a resume therefore
loads its context, most often from the write-back register.

After the core reset the engine writes the initial context into slots 0 to 63, one per cycle, and only then sends its
four ingress credits. The pipeline holds no context after reset, so the first packet is always loaded.

New flows
~~~~~~~~~

``s_axis_tuser[9]`` reaches the engine as ``in_new`` with the first beat of a packet. It tells the engine that the
flow ID now belongs to a new connection, which must not start from the old flow's context. A new-flow packet starts
from the initial context, which is all zero, and no read is issued for it. This holds when the slot is unchanged too.
Without the flag a packet on the same slot keeps the registers, and a reused flow ID would go on from the middle of a
pattern that the old connection had started.

When the slot changes, the outgoing context is saved as usual. When the new flow's slot is the one waiting in the
write-back register, the initial context takes priority over forwarding, and the pending write still goes to the macro.
It is replaced when the new flow's context is saved in turn.

Saved context
~~~~~~~~~~~~~

The context word holds everything that the matching rules carry from one byte to the next. Besides the head state, the
candidate vector, the counters and the capture buffers, it holds the capture lengths, the recording flags and the two
4-bit compare positions. The compare positions matter when a back-reference is split across packets. Take a flow that
captured ``abcd`` and has compared ``ab`` of a back-reference when its packet ends. If another flow runs in between, the
next packet of the flow must go on comparing from position 2, not from 0.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Field
     - Bits at 40 states
     - Bits at 48 states
   * - Head state
     - 8
     - 8
   * - Candidate vector
     - 40
     - 48
   * - Counters, four of 8 bits
     - 32
     - 32
   * - Capture buffers, two of 8 bytes
     - 128
     - 128
   * - Capture lengths, two of 4 bits (0 to 8)
     - 8
     - 8
   * - Compare positions, two of 4 bits
     - 8
     - 8
   * - Recording flags, two
     - 2
     - 2
   * - Total
     - 226
     - 234

At 234 bits the largest accepted size still fits the 256-bit word. Unused bits are written as 0.

Halt
~~~~

Writing 1 to ``CTRL[0]`` requests a halt, which the engine takes only at a packet boundary. It finishes the packet that
it is scanning, captures the last context, writes it into the context macro, and only then sets ``STATUS[0]``. An
engine between packets halts at once.

The rule comes from the head macros' address latch, which is the live head state. A table access while halted
addresses the macros and overwrites the latch. If an engine could halt in mid-packet in head state 0x35 and software
then wrote head row 0xA0, the engine would step from state 0xA0 on resume and save the result into the flow's slot.
Taking the halt only after the context is in the macro leaves no live state in the latch. After a resume the next packet
loads its context from the context macro as after any swap, even when its slot is the one scanned before the halt.

While halted the engine keeps its ingress FIFO and credits, and its ready bit on ``s_axis_engine_ready`` falls once the
FIFO is full.

Initialization
~~~~~~~~~~~~~~

After the core reset each engine writes the initial context into its 64 slots, one per cycle, and then sets
``STATUS[1]`` and sends four ``in_credit`` pulses. The dispatch holds the engine's ready bit low until the credits
arrive, about 70 cycles after ``rst_n`` rises. The first packet after the reset is loaded like any other.

Cluster
-------

Ingress and dispatch
~~~~~~~~~~~~~~~~~~~~

The ingress is a registered skid buffer of two entries, and ``s_axis_tready`` is a flop gated by ``rst_n``. At its
output the ``s_axis_tkeep`` check finds malformed beats (see Linhares-RXE interface, Ingress). Such a beat's bytes are
dropped and counted, and the beat still goes on as a zero-byte beat with its last flag, slot and new-flow flag, so that
the packet boundary is kept.

Dispatch sends at most one beat per cycle to the engine named by ``s_axis_tuser[2:0]``, if that engine has a credit.
The beat passes a register at the west end and one at mid-spine before the engine's input registers. Each engine has a
credit counter, which is 0 after reset and counts the engine's ``in_credit`` pulses, returned through the same two
stages. ``s_axis_engine_ready[k]`` is set when engine k holds a credit that no beat on its way has claimed. A beat for
an engine with no credit waits at the head of the skid buffer, and the stream behind it waits too. That is why the
source interleaves beats by engine and follows the ready bits.

Eight engines that each scan one byte per cycle need one 16-byte beat per two cycles on average, and dispatch can
send one per cycle.

Event path
~~~~~~~~~~

Each engine's events go through a three-entry register slice in the spine next to the engine. The slice drives the
engine's ``evt_ready`` from a register, and a grant allows one event in the next cycle. When the slice fills, one event
can already be on its way, and the third entry takes it. The slice still passes one event per cycle.

An eight-way round-robin arbiter at the east end takes one event per cycle from the slices, adds the engine number as
bits [63:61] and drives the registered ``m_evt`` outputs.

Statistics
~~~~~~~~~~

The statistics block sits beside the arbiter. For each engine it counts the events transferred on ``m_evt`` and the
cycles in which the result FIFO was full, and it keeps the peak occupancy. The last two come from each engine's
registered ``evt_occupancy``. The occupancy buses also reach the arbiter, where the second change order will use them.
The ingress counts malformed beats and dropped bytes. The registers are listed in Linhares-RXE interface (Cluster
registers).

APB bridge and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB state machine runs on ``pclk`` and handles one access at a time. It holds the address and write data steady and
toggles a request flag, which crosses to ``clk`` through a two-flop synchronizer. The held buses are sampled only after
the synchronized toggle has changed and need no synchronizer. On the core side the address is decoded, the cluster
registers are served directly, and engine accesses go out on a pipelined configuration bus along the spine, to one
engine or, for a broadcast write, to all eight. A broadcast is refused when any engine refuses it. The read data and
error flag are then held while a response toggle crosses back, and ``apb_pready`` stays low until it arrives.

Resets
------

Both resets assert asynchronously and release synchronously to the clock of their domain through reset synchronizers at
the west end. All other flops have a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. The
synchronized resets act on the following clock edges. Both clocks must run while a reset is asserted.

A reset that falls between clock edges is safe only for a flop that it clears, since such a flop is cleared again at the
next edge whatever it took at the first. Every flop that the synchronizers' outputs reach is of that kind. The APB
access control, which drives the request toggle and the request registers that ``presetn`` does not clear, and the
engines, which hold flops that their reset does not clear, take their reset through two more plain flops of their own
clock instead. Their reset thus asserts on a clock edge, on a timed path, and every flop behind it sees it on the same
edge. A ``presetn`` that falls just before the edge at which the bridge issues a request issues it on the toggle and all
51 request flops together, or on none of them. The engines and the statistics take their reset from the core reset's
copy through one more flop beside the engines, so they enter and leave reset three ``clk`` edges after the rest of the
top.

The core reset also enters the ``pclk`` domain through two plain synchronizer flops with no asynchronous path, so that
it asserts and releases there on a ``pclk`` edge. This means that the flops behind
``apb_pready`` and ``apb_pslverr`` see a core reset in the same cycle. With an asynchronous path, a core reset just
before a ``pclk`` edge could reach ``apb_pready`` and miss ``apb_pslverr``, and a dropped write would be reported as
done.

The outcome of each case at the ports is given in Linhares-RXE interface (Resets). The design reaches it as follows.

``rst_n`` alone
   The engines, dispatch and credits, event path, statistics and the core side of the bridge are cleared. The pin itself
   gates ``s_axis_tready`` at the port, so that no beat is taken once the reset is asserted, while the ingress judges a
   transfer by the register behind the gate, so that no flop has the pin in its cone. ``s_axis_engine_ready`` and
   ``m_evt_valid`` are registers cleared by the synchronized reset and fall at the first ``clk`` edge of the reset. Once
   the ``pclk`` side sees the core reset, an access in progress or starting ends with ``apb_pslverr``, and that side
   clears its request toggle. While in reset, the core side's record of the last request follows the synchronized
   request toggle, so that both sides leave the reset in step. The APB state machine itself is reset only by
   ``presetn``. The access ends instead of hanging, and it is never repeated into the core after the reset.

``presetn`` alone
   The APB output registers are cleared from the first ``pclk`` edge, and the APB state machine from the third, through
   its copy of the reset. Traffic and events go on. The ``pclk`` side keeps its request toggle through an APB reset and
   clears it only together with the core side, during a core reset. What the core sees of the toggle therefore changes
   only with a real access, and no write is repeated. A request that reached the core before the reset is carried out
   once, and the first access after the reset waits until its response has come back.

Both together
   As for ``rst_n``, with the APB side reset as well.

After a release, an APB access may wait until the other domain has left reset, and the engines need their 64 cycles of
initialization before the ready bits rise.

The minimum length of each reset is 8 ``pclk`` cycles (80 ns). A reset must last for one round trip of the handshake,
so that the other domain's answer comes back while the first domain is still in reset. We count each crossing in
``pclk`` cycles, the slower clock, which covers the crossings into ``clk`` with room to spare.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - ``pclk`` cycles
   * - The core reset reaches the APB side, with up to one cycle to the next ``pclk`` edge and two synchronizer flops
     - 3
   * - The APB side acts at its next edge, ends the access and clears its request toggle
     - 1
   * - The cleared toggle crosses into the core through two synchronizer flops, with up to one cycle to the first edge
     - 3
   * - The core takes it as its record of the last request while it is still in reset
     - 1
   * - Total
     - 8

The round trip of ``rst_n`` sets the figure. ``presetn`` needs no copy in the core domain, because the request toggle
is never cleared by it, and it takes the same minimum, which covers its own synchronizer with a wide margin. In the
test modes ``clk`` runs at 10 ns, and the round trip can then take the whole 80 ns, so an APB access across a core
reset of minimum length is not covered in the capture and shift modes. Eighty nanoseconds are also 64 ``clk`` cycles, far more than the core
pipelines need, since the deepest of them has eight stages.

In ``test_mode`` the raw reset pins drive the synchronized resets directly. The tester then controls the reset in the
capture and shift modes.

Clocks, modes and test
----------------------

Clocks
~~~~~~

The ``clk`` pin is on the west edge at the spine. The top's tree is a balanced trunk of inverters on M6 and M7, one
every 72 to 98 um, from the pin to four taps in the spine, one for each engine column. Its wires are drawn at minimum
width with double spacing, because the kit's extraction charges one width per layer and a wider wire only misled the
global route's estimate, and they are routed before all other nets so that they run straight through the spine. Each tap drives the clock pins of
the north and the south engine of its column. Inside each engine a local tree reaches the registers, and the SRAM clock
pins are taken off the macro tree and hung on the register tree, so that the macros are clocked with the flops around
them. The top's registers are balanced to the engines' internal registers to keep skew off the port paths between the
levels. ``pclk`` has a small separate tree in the west strip. The budgets are given under `Clock insertion`_.

Modes
~~~~~

The tester drives ``clk`` and ``pclk`` directly in the test modes, and no clock mux is needed.

=========  ===========  =============  =========  =========
Mode       ``scan_en``  ``test_mode``  ``clk``    ``pclk``
=========  ===========  =============  =========  =========
func       0            0              1.25 ns    10 ns
capture    0            1              10 ns      10 ns
shift      1            1              10 ns      10 ns
=========  ===========  =============  =========  =========

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The design has full scan with 36 chains. Each engine has four, on ``scan_in[3:0]`` and ``scan_out[3:0]``, which the
cluster connects to ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` for engine k. The top has four more on
``scan_in[35:32]`` and ``scan_out[35:32]``, one of them on ``pclk``. No chain mixes the two clocks, and no chain ends on
the first stage of a synchronizer. Scan flops are swapped in and the chains stitched by placement after synthesis, so
the RTL declares the scan ports and ties the outputs low. Chains are balanced in length within each level, and their
lengths are set from the first synthesis.

Clock gates (``ICGx*_ASAP7_75t_L`` behind ``rxe_clock_gate``) gate the register banks and FIFOs in both levels. Their
test enable is ``scan_en``, which opens all gates while the chains shift. In ``test_mode`` the reset synchronizers are
bypassed as described under `Resets`_.

Floorplan
---------

Utilization here means standard-cell and macro area over the core, measured on the synthesized netlist at floorplan.
Scan, the clock tree and timing repair add to it later.

Engine outline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Area
   * - Head macros, four of 16.72 x 42 um
     - 2,809 um2
   * - Class macro, 8.36 x 42 um
     - 351 um2
   * - Context macro, 33.25 x 46.8 um
     - 1,556 um2
   * - Macros in one engine
     - 4,716 um2
   * - Standard cells, 26,020 at the first synthesis with 40 tail states
     - 3,378 um2
   * - Core needed at 46% utilization, (4,716 + 3,378) / 0.46
     - 17,596 um2
   * - Outline 132 x 137.7 um, core 129.82 x 135.54 um inside a margin of four rows
     - 17,595 um2 of core, 46.0%

The plan started from about 26,000 cells in 3,500 um2 and an outline of 130 x 136 um. The first synthesis set it again
to 132 um wide and 137.7 um tall. The height takes the head group's two stacked macros (84 um) and the FIFO
rows along the pin edge. The width takes, from west to east, the class macro, the head group, the tail array, the
escape zone and the context macro (97 um of macros and zone), and it gives the 304 engine pins a pitch of about
0.43 um. The outline is fixed at RTL freeze.

Inside the engine
~~~~~~~~~~~~~~~~~

The macros' pins are all on one edge, on M4. In R0 that edge faces west, and each macro is turned so that its pins face
the logic that uses them.

- The four head macros form two facing pairs, MY on the west and R0 on the east, around a 12 um channel. The group is
  45.4 um wide and 84 um tall. The channel holds the head select, the load mux, the state copy and the hold buffers of
  the macros' inputs. The kit's macros need about 50 ps of hold at each corner, which is about five buffers an input
  (estimate).
- The class macro sits between the ingress FIFO and the head group, with its pins toward the head group.
- The context macro stands at the east side in R0, with its pin edge facing the tail array. A 10 um escape zone of low
  placement density is kept in front of its 512 data pins, so that the 256-bit buses in and out can leave the macro.
- The ingress FIFO and the configuration decode lie along the west half of the pin edge, and the result FIFO along the
  east half.

The successor network, the 256-bit context buses and the macro read buses make the engine wire-bound. We keep the logic
of each loop next to the macros it reads.

Engine pins
~~~~~~~~~~~

All engine ports are on the pin edge, which faces the spine. In the north row that is the engine's south edge. The
south row is mirrored (MX), which keeps the west-to-east order of the pins. Pins are on the vertical layers, in this
order from west to east.

================  ======  ==============================================================
Group             Pins    Ports
================  ======  ==============================================================
Configuration     82      ``cfg_*``
Ingress           143     ``in_*``
Clock and reset   2       ``clk``, ``rst_n``
Scan              9       ``scan_en``, ``scan_in``, ``scan_out``
Occupancy         5       ``evt_occupancy``
Events            63      ``evt_valid``, ``evt_ready``, ``evt_data``
================  ======  ==============================================================

Cluster outline
~~~~~~~~~~~~~~~

The engines stand in two rows of four along a west-to-east spine. Engines 0 to 3 form the north row and engines 4 to 7
the south row, both from west to east. Engines k and k+4 then share a column, a clock tap and a mid-spine dispatch
stage. No channel or strip is wider than 12 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - Width, 587.95 um
     - 12 (west strip) + 4 x 132 (engines) + 3 x 12 (channels) + 12 (east strip), rounded down to whole sites
   * - Height, 287.82 um
     - 137.7 (north row) + 12 (spine) + 137.7 (south row), rounded down to whole rows, and one row above and below
   * - Aspect ratio, 2.04 to 1
     - 587.95 / 287.82
   * - Area for the top's cells
     - 587.95 x 287.82 - 8 x 132 x 137.7 = 23,813 um2

The top's 14,702 placed cells take 2,027 um2, most of them in the spine (1,555 um2 of its 7,000). The west strip holds
the skid buffer, the first dispatch stage, the APB bridge, the reset synchronizers and the ``pclk`` tree. The east strip holds
the arbiter, the ``m_evt`` registers and the statistics.

Cluster pins
~~~~~~~~~~~~

Ingress, APB and the clocks are on the west edge, and the events leave on the east edge. Positions are measured from the
spine's center line, north positive.

=====  ================  ======================================================================
Edge   Band              Ports
=====  ================  ======================================================================
West   at the spine      ``clk``
West   -40 to +40 um     ``rst_n``, ``s_axis_*``
West   +42 to +80 um     ``pclk``, ``presetn``, ``apb_*``
West   -70 to -42 um     ``scan_en``, ``test_mode``, ``scan_in``
East   -25 to +25 um     ``m_evt_*``
East   -60 to -27 um     ``scan_out``
=====  ================  ======================================================================

Power
-----

The engines route signals on M1 to M5 and bring their supplies up to M5 straps, which also serve as their supply pins.
The top routes signals on M1 to M7 and puts M8 and M9 meshes over the whole die. Over each engine, M6 straps cross the
engine's M5 straps at a pitch of about 20 um, with via stacks from there up to M9. The cluster is fed from the chip's
bump array, taken as one VDD and one VSS bump every 50 um in each direction, centred from (25, 25) um for VDD and from
(50, 50) um for VSS, and each bump that lies wholly on the die is modelled as its 16 um pad on the M9 straps of its net.

Each SRAM counts 2.5 mW, 15 mW for an engine and 120 mW for the cluster. The head groups, at about 2.2 W/mm2, are the
hot spots.

The static drop limit of 3% on each rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Level
     - Share
     - Fed at
     - Estimate
   * - Engine
     - 1%
     - The M5 points under the top's M6 straps, about 20 um apart
     - about 0.5%
   * - Top
     - 2%
     - 16 um pads on the M9 straps, each rail every 50 um
     - about 1.8% over the head groups
   * - Rail
     - 3%
     -
     -

The engine's drop run is fed only at the crossing points, not along whole straps. The drop along its M5 straps between
two stacks is then counted inside the engine. With stacks 50 um apart that drop would be about 1.6% over a head group.
Since it grows with the square of the span, 20 um brings it to about 0.26%, and the cell rails add about 0.2%. At the
top, bumps fed as single points read about 2.7% at 1.6 W/mm2 on this kit, and points spread over a 16 um pad read 1.3%.
Scaled to 2.2 W/mm2 that is about 1.8%. These figures are estimates. The split is set again from the first measured
drops, and the sum stays at 3%.

Timing
------

Corners and derates
~~~~~~~~~~~~~~~~~~~

Setup is met at SS, 0.63 V and 100 C, and hold at the slow and the fast corner. The period is 1,250 ps with 35 ps of
setup and 10 ps of hold uncertainty. Cells and nets carry 5% of OCV. The SRAMs, which have only a typical view, carry
10%. Their clock to output of 218 ps and setup of 50 ps become 240 and 55 ps. Figures that rest on these SRAM values
are estimates.

Loops
~~~~~

The head and tail steps each take one cycle per byte, because the next byte depends on them.

.. list-table::
   :header-rows: 1
   :widths: 10 50 22 18

   * - Loop
     - Path
     - Available
     - Needed
   * - Head
     - Head macros' clock to the 256 read bits, 16:1 select in four levels, load mux, address fan-out to four macros
     - 1,250 - 35 - 240 - 55 = 920 ps for the select, load mux and fan-out (estimate)
     - about 650 ps (estimate)
   * - Tail
     - Candidate vector, admit and conditions, successor OR over ``TAIL_STATES`` rows, handoff join
     - about 1,150 ps, or 1,090 ps after the 5% derate
     -

The tail loop's 1,150 ps are the period less the uncertainty and about 65 ps for the flops' clock to output and setup.

Port budgets
~~~~~~~~~~~~

Because each engine input and output is registered at the pin, the engine needs little of the period between a pin and
its register. Its port budgets give the top 40% of the period on each side of the engine, and the engine's side of the
pin gets the rest. The cluster's budgets are the specification's limits. All budgets count from the mean clock arrival
at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Ports
     - ``func``
     - Test modes
     - Clock
   * - Engine, all ports
     - 500 ps each way (40%)
     - 40% each way
     - ``clk``
   * - ``s_axis_*``
     - 500 ps each way
     - 40% each way
     - ``clk``
   * - ``m_evt_*``
     - 625 ps each way
     - 50% each way
     - ``clk``
   * - ``apb_*``
     - 4.0 ns each way
     - 4.0 ns each way
     - ``pclk``
   * - Crossings between ``clk`` and ``pclk``, reset inputs
     - at most 1.25 ns
     - at most 1.25 ns
     -

The longest port path at the top runs from engine 0's occupancy output to the statistics at the east end, about
460 um, within the top's share. The paths from the event slices of the west columns to the arbiter are as long, and
they are register to register.

Clock insertion
~~~~~~~~~~~~~~~

The cap of 595 ps matches the neighboring packet buffer and event queue, and it is split between the levels.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Segment
     - Budget
   * - Cluster ``clk`` pin to each engine's clock pin (trunk, about 511 um)
     - 245 ps (about 210 ps expected)
   * - Engine clock pin to any register or SRAM clock pin
     - 350 ps
   * - Cluster ``clk`` pin to any flop
     - 595 ps
   * - Skew within an engine
     - 80 ps
   * - Skew across the cluster
     - 100 ps

Clock window
~~~~~~~~~~~~

The skew limit across the cluster covers every flop and SRAM clock pin, the engines' inside included, so all of them
must arrive within one window of 100 ps that closes at or before 595 ps at the slow corner. We derive the window from
the engine outward, because the engine's own spread is fixed once the engine is routed and the top has to fit
around it.

Inside the engine the tree is built to one range for registers and SRAM clock pins alike, about 270 to 340 ps after
the engine's clock pin at the slow corner (70 ps, inside the engine's 80 ps). The trunk brings ``clk`` to all eight
engine clock pins within a few picoseconds of each other, at a time P after the cluster pin. The engines' sinks then
lie between P + 270 and P + 340 ps, so P may be at most 255 ps for the window to close by 595 ps. With LVT cells the inverter
trunk read 285.6 to 287.6 ps at global route and, once extracted, 305 to 334 ps, since the detailed router moved some
of its inner branches to M4 until its long M6 guides were widened; the engines' sinks then lay between about 534 and
640 ps, over the window's end. With the trunk's twelve cells on SLVT, the same routed trunk read 497.3 to 586.1 ps
over every register clock pin in a what-if, and the flow builds it so (see `Threshold voltages`_).

The top's registers are balanced to the middle of the engines' registers, P plus the engine's mean register latency
that its views give, at the slow corner. Each column's free registers and each clock gate form a group, and a group
is moved by delay buffers ahead of its root, first on the tree's estimated wires and again on the global route's.
A clock gate whose registers spread over more than 40 um is copied once for each 40 um stretch. A leaf may not span
more than about 40 um of the spine, since a longer leaf spreads its own registers by some tens
of picoseconds and, worse, runs its slow and fast corners apart (its wire scales less with the corner than the
engine's cells do). The hold checks at the engine boundary are the ones that show such a spread first.

Note that the window is set at the slow corner. At the fast corner the engines' sinks move earlier by a larger share
than the top's wire-heavy branches, so the top registers capturing from an engine come out a few tens of picoseconds
late against it, which the flow's hold repair pays for with buffers at the event slices.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT, RVT and SLVT, with LVT first so that flops and clock buffers are LVT. SLVT is limited to 25% of
the cells, counted on the final netlist of each level and of the whole cluster. LVT is not restricted. At the top,
synthesis and repair use LVT alone, and the clock trunk's twelve cells (the root buffer, the inverters of the trunk and
the four engine taps) are SLVT, which switches faster on the same footprint and moves the engines' clock entry earlier
(see `Clock window`_).

ECO reserve
-----------

Two functional changes are planned after netlist freeze. Each is a script on the routed database and may add or move
up to 300 cells in each engine and 400 at the top. Macros, pins, outlines and the clock tree stay frozen, and new flops
join existing clock leaves and scan chains.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Change
     - Function
     - Size
   * - ECO 1
     - Bit 16 of each ``COUNTER_BOUND`` register makes its counter saturate at the lower bound instead of failing at
       255 (open-ended repetition)
     - About 60 gates and 4 flops per engine, in the tail loop
   * - ECO 2
     - Engines whose result FIFO holds 12 or more events are served round-robin ahead of the others
     - About 90 gates and 8 flops at the top

The base design leaves room for them:

- At least 100 ps of setup slack at the slow corner on the counter next-state and fail paths and on the arbiter grant
  paths.
- At least 10% free sites within 20 um of the counters and of the arbiter.
- Room on a nearby clock leaf for the new flops.

ECO 1 is built on the routed base and ECO 2 on the routed ECO 1. The last revision holds both changes.

The base RTL stays frozen, so that the base database can always be rebuilt. Each change is a patch under ``eco/``
that is applied to a copy of ``rtl/``, ECO 2's on top of ECO 1's. ``eco/check_patches.sh`` applies both
patches to a scratch copy, lints every revision at both levels with Verilator and counts the cells that each patch
adds. No existing register is renamed in either patch, because the ECO script copies the fan-in cones of the changed
registers from the new netlist into the routed database by register name.

ECO 1, open counters
~~~~~~~~~~~~~~~~~~~~

The rule is given in Linhares-RXE interface (Tail NFA). Each ``g_bound[k]`` block of ``rxe_engine_config`` gets one
flop, ``open_flag``, beside the 16 bound bits in ``stored``. It takes bit 16 of a ``COUNTER_BOUND`` write, is cleared
by the core reset and is read back in bit 16. It is clocked through the same gate as the bounds, so it joins their
clock leaf. The four flags reach the tail array as ``open_ended[3:0]``. They are not in the context word.

The tail array keeps its scheme of deciding the bounds one cycle ahead. Beside ``count[k]`` it holds ``fail_flag[k]``
and ``exit_flag[k]``, the fail and exit decisions for the counter's next step, and the loop reads only these flags.
For an open counter ``exit_flag[k]`` says whether the incremented count has reached the lower bound, and that is also
the condition for holding. So the hold needs no compare of its own:

- ``saturated`` is ``open_ended[k]`` and ``exit_flag[k]``.
- The stepped count is the ceiling, ``max(LOWER, 1)``, when ``saturated`` is set and the incremented count otherwise.
- The next exit flag is ``saturated`` ORed with the base compare, which still works on the incremented count. With
  count 255 that increment wraps, and the ``saturated`` term then gives the exit.
- The fail flag is forced to 0 for an open counter in all three places that compute it: the context load, a step and
  an idle counter.

All of this sits on the data inputs of the muxes that ``counter_active`` selects, between the count register and the
count and flag registers. ``counter_active`` comes out of the loop, through the OR over the states bound to the
counter, and it still drives the same mux selects, so the tail loop gets no new level. The path from the count
register to ``count`` gains the hold mux, and the paths to the flags gain one gate. Both are register-to-register
paths outside the loop. They have not been timed yet.

Per counter the change needs about 16 gates: 4 for the zero test of ``LOWER`` and the ceiling, 1 for ``saturated``, 8
for the hold mux, 1 for the exit OR and 2 for the fail gating. The four counters and the read-back of bit 16 make
about 70 gates and 4 flops per engine.

ECO 2, urgent arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~

The rule is given in Linhares-RXE interface (Order between engines). The arbiter gets eight flops, ``urgent[7:0]``,
in the block that already registers the occupancy copies for the statistics, with the same synchronous reset. Flag k
is set when the copy ``occupancy[k]`` reads 12 or more, which is bit 4, or bits 3 and 2 together, one complex gate per
engine.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Register
     - Holds the occupancy of cycle c in cycle
   * - Result FIFO fill level in the engine, which drives ``evt_occupancy`` directly
     - c
   * - Occupancy copy in the arbiter
     - c + 1
   * - Urgent flag
     - c + 2

The urgent flags therefore lag the FIFO by D = 2 cycles. We take them from the copies rather than from the engines'
ports because the occupancy wires run up to 460 um from engine 0 and carry the longest port path at the top. A gate
on them would cut into that path, while one more cycle of delay changes nothing that the change order asks for.

The round robin itself is unchanged. It now runs on ``request`` instead of ``slice_valid``, where ``request`` is
``slice_valid & urgent`` when that is not zero, and ``slice_valid`` otherwise. The pointer ``above_last`` is updated
on every grant as before. ``granted`` and the pops still depend only on ``slice_valid`` and ``skid_valid``, so the
grant never sees ``m_evt_ready``. The grant paths from the slice valid flags gain an AND, an OR of eight in two levels
and a 2:1 mux ahead of the round robin, which has not been timed yet.

The change needs 8 compare gates, 8 ANDs, 3 gates for the OR of eight and 8 muxes, about 27 gates and 8 flops, well
under the 90 gates planned for it.

Cell counts
~~~~~~~~~~~

``eco/check_patches.sh`` synthesizes each revision flat with Yosys (``read_slang``, ``synth -flatten``), and maps it
to the ASAP7 LVT cells at the slow corner for a rough count. The engine is a black box at the top. The table gives the
cells that each patch adds to the revision before it, flops included.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Patch and module
     - Yosys gates before ABC
     - Yosys gates after ABC
     - ASAP7 cells
     - Flops
   * - ECO 1, ``rxe_tail_array``
     - +108
     - -6
     - +70
     - 0
   * - ECO 1, ``rxe_engine_config``
     - +10
     - +16
     - +23
     - +4
   * - ECO 1, ``rxe_engine``
     - +118
     - -2
     - +19
     - +4
   * - ECO 2, ``rxe_event_arbiter``
     - +135
     - +62
     - -278
     - +8
   * - ECO 2, ``rxe_cluster`` without the engines
     - +127
     - +57
     - +16
     - +8

ABC restructures whole modules, so a small patch can move a module's count in either direction by more than the patch
itself. The arbiter, for example, maps to 278 fewer ASAP7 cells after ECO 2 although it gained logic. The counts
before ABC are the steadiest, and they are high because Yosys maps every compare and mux to plain gates there. Both patches stay far
inside the 300 cells per engine and 400 at the top that an ECO may add.

Verification
------------

A Python reference model computes the expected events of each test case from the rules of Linhares-RXE interface. The
self-checking testbench drives the cluster and compares every event with the model's list, engine by engine. It tests
the engines where they stand. The cases are generated into ``tests/cases`` by ``model/gen_cases.py``.

================  =========================================================================================
Run               What it covers
================  =========================================================================================
workload          64 flows, equal byte totals per engine, prints ``FIGURE bytes_per_cycle``
regs              Register map, refused accesses, malformed beats, statistics, read-back of every tail word
reset_core        ``rst_n`` alone in mid-traffic and in each ``pclk`` cycle of an access
reset_apb         ``presetn`` alone in mid-traffic and in each ``pclk`` cycle of an access
reset_both        Both resets from a random state, at the minimum length
swap              Short packets between swaps, split matches and back-references, new flows, stalls in swaps
halt              Halt in mid-packet on every engine, table rewrite, resume, a halt under event back-pressure
counters          Bounded repetition, captures and back-references on all engines, every state and buffer
backpressure      A match on every byte with random ``m_evt_ready``, then one event per cycle
random            Random tables and packets on all engines
latency           The 13-cycle bound for every byte, first bytes after a swap included
backref           Back-references after a one-byte separator, every tail state as the separator on both buffers
================  =========================================================================================

The throughput figure is the number of bytes taken on ``s_axis`` per cycle over the window in which every engine holds
input. Its goal of 7.84 is 98% of 8, which allows for swaps and for the ends of the window.

The revisions keep the same twelve runs and add their cases to two of them. In ECO 1 the counters run also sets and
clears ``OPEN`` on every counter of every engine, with a lower bound of 0, lower equal to upper, runs of 253 to 300
bytes with the bit clear and set, held counts saved and restored across swaps, and the bit changed while an engine is
halted. In ECO 2 the backpressure run adds six stalls whose drains a monitor in the testbench checks grant by grant:
result FIFOs of 11, 12 and 13 events, several urgent engines in turn, an engine that stops being urgent as it is
served, every engine urgent, and urgent and plain engines under random ``m_evt_ready``.
