Engine size against the tail state count
========================================

The engine's size moves most with ``TAIL_STATES``, because the successor mask grows with its square. We synthesized
the engine at the three points below with the flow's own synthesis settings (``make engine-synth``, ORFS, slow
corner, LVT first, no adder map, hierarchical) on the RTL of commit acd7f85, and counted every cell of the netlist,
macros and clock gates included. The plan asks for the count nearest 26,000 cells per engine.

.. list-table::
   :header-rows: 1

   * - ``TAIL_STATES``
     - Cells at synthesis
     - Against 26,000
   * - 32
     - 22,078
     - -15%
   * - 40
     - 26,102
     - +0.4%
   * - 48
     - 30,231
     - +16%

We set ``TAIL_STATES`` to 40. The later engine run on the same RTL counted 26,020 cells at synthesis, of which 5,139
are flops and 91 are clock gates. By unit: configuration registers 9,124, tail array 5,975, result FIFO 3,247,
context 2,264, ingress FIFO 2,123, class read 1,946, event build 427, byte select 413, head step 339.

The configuration registers are the largest unit, because the 40 x 40 successor mask and the 40 state words are flops.
The reference model and the generated cases were moved to 40 in the same commit, and all eleven bench runs passed.
