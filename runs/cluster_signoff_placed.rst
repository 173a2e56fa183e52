Sign-off on the placed databases
================================

We ran the whole sign-off of the cluster on its placed database, ``signoff run signoff/rxe_cluster.toml -D
layout=3_place -j 4``, to see which checks already hold before the clock tree and routing. The run ended SIGNOFF FAIL
with 14 checks passed. Every failure is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed
     - lock, design, bench, coverage, mutants, gatesim (22 of 22 runs on the synthesized netlist), size, equiv, rtl,
       crossings (13 of 13), placement, macros, grid, goals (``bench_bytes_per_cycle`` 7.99)
   * - Not applicable
     - frozen, antenna (the kit has no antenna rules), rebuilt, faults
   * - Failed, no routed database
     - routing (15,797 of 15,804 signal nets open), parasitics, corners, slack, clocks, electrical, sdc, constrained,
       exceptions, power, ir
   * - Failed, no GDS
     - drc, lvs, levels (the engine has no GDS yet)
   * - Failed, design
     - structure: ``scan_out[35:32]`` constant and ``scan_in[35:32]`` unread, because the top's four chains are not
       stitched
   * - Failed, project
     - record: ``runs/signoff.csv`` has no row yet

The structure failure is the only one that the placed design itself causes. The mutant run caught 29 of 30 and 19 of
20, with the two equivalent survivors of `Testbench, mutants and coverage <bench.rst>`_.

The engine's run of the logic, timing, layout, decks and project groups on its placed database (``signoff run
signoff/rxe_engine.toml -D layout=placed --only logic,timing,layout,decks,project -j 3``) passed lock, placement, grid,
size, structure, equiv, macros, crossings (4 of 4) and rtl. It failed routing (25,832 of 25,862 signal nets open),
parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, power and ir for want of a routed
database, drc and lvs for want of a GDS, and record. The function group of the engine passed in the landing checks
(bench and mutants) and in the coverage run of `Testbench, mutants and coverage <bench.rst>`_, and its gate-level
simulation was not run at this level.
