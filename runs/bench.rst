Testbench, mutants and coverage
===============================

The cluster testbench runs eleven cases from the reference model, and the engine is tested where it stands (instance
``dut.u_engine0`` and its seven copies). All runs below used ``signoff run --only design,bench,mutants,coverage``.

First runs
----------

On the first complete RTL, seven of the eleven runs passed. The bench found three faults, each fixed at its cause:

- an APB access in the first ``pclk`` cycle after ``presetn`` rose hung, because the bridge missed the setup phase while
  its own synchronized reset was still low;
- an APB access in the first cycle after ``rst_n`` rose ended with ``apb_pslverr``, where the specification lets it
  wait and complete;
- word 1 of ``SUCCESSOR[j]`` read as ``0xffffffff`` instead of 0 at 32 tail states, a select past the end of the word.

With these fixed, all eleven runs passed at 32 and then at 40 tail states. The workload measured
``FIGURE bytes_per_cycle 7.99`` (33,282 bytes in 4,167 cycles), against the goal of 7.84.

Mutants
-------

The first mutant run of the cluster caught 22 of 30 mutants (bar 26) and 13 of 20 in control logic (bar 14). Most
survivors sat in one engine copy (``u_engine6``, ``u_engine1``) in tail states, capture logic or per-state register
bits that the directed cases only used on engine 0. The cases were then extended: every tail register word of every
engine is written and read back in ``regs``, the counter and capture cases run on all eight engines and sweep every
state and both buffers, halts land on every engine and once under event back-pressure, and APB reads drive random
``apb_pwdata``. The POLL limit fell to 600 reads, so a hanging mutant fails within about 42 us.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines
     - Branches
     - RTL simulation
   * - cluster, first run
     - 22
     - 13
     - \-
     - \-
     - 32.9 s
   * - cluster, stronger cases
     - 29
     - 19
     - 99.72%
     - 99.39%
     - 28.6 s
   * - engine, stronger cases
     - 28 (one set aside)
     - 19
     - 99.48%
     - 99.50%
     - 26.9 s

The simulation times are under the 40 s limit but above the 15 s aim. About 80% of the simulated time is APB traffic,
each access taking about seven ``pclk`` cycles through the bridge's round trip.

Remaining survivors, each read from the RTL:

- cluster 26, ``record_fail`` with a length bit stuck at 0: it changes the result only at a length of 12, and a length
  never exceeds 8;
- cluster 108, ``bus_write`` hold value stuck at 0 in the configuration bus: after launch it feeds only the read data of
  a write's reply, which is always 0;
- engine 11, class macro chip enable stuck at 1: only extra reads, whose data no register takes;
- engine 101, capture byte 7 written on every append: byte 7 matters only at a length of 8, which the eighth append
  reaches by writing it correctly;
- engine 24, ``compare_member[0][27]`` stuck at 1: reachable, but only when state 27 is active on the byte just before a
  compare of buffer 0 with two or more bytes begins. No case builds that yet, so it is listed as a weakness of the
  cases.

Not run here: gate-level simulation, the scan shift simulation and the four-state reset check.
