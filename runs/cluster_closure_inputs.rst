Cluster closure: input ports into the engines, and the clock window
===================================================================

These runs start from the eighth pass's routed and extracted database (``finished.odb`` of the cluster flow of
commit 977cdc1, engine sixth pass) and run the final stage's two closure rounds and the marker round again in a
scratch folder, eight threads, with the closure edits changed as below; the kept version is that of commit 66f151c.
Each result was judged with the project's flat check (``make check-flat-timing`` on the copy's netlist and SPEF,
the engine's final netlist and SPEF in each of its eight places).

Cause of the flat miss
----------------------

The eighth pass's flat check read -0.3 ps at SS in func from ``scan_in[12]`` into ``u_engine3``'s ingress FIFO scan
input, where the block-level sign-off read func met (+16.2 ps worst) and the rounds' own timing read this path at
+42.8 ps. Two things make up the 43 ps:

- The port budget counts from the mean clock arrival at the registers. Flat, the engines' own registers are in that
  mean, which falls at 590.1 ps; with the engines as blocks it falls at 575.1 ps (577.9 ps in sign-off), so every
  input path starts about 15 ps later in the flat check.
- The engine's timing view gives its ``scan_in[0]`` pin a setup time of -88.3 ps. In the flat netlist the pin's
  hold buffer (134.6 ps), input buffer (35.8 ps) and register leave the pin about 39 ps less.

The path itself crosses the spine from the west ports to engine 3 on two single-load nets of 120 and 114 um, the
first driven by a BUFx3 (``place5500``) at 111 ps of slew into about 72 ps of wire delay.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rounds' reading of the path
     - Flat, func, SS
   * - Eighth pass, no step for these paths
     - +42.8 ps
     - -0.3 ps
   * - Paths from input ports into engine pins sized to 50 ps: ``place5500`` to BUFx12f
     - 39.8 to 70.0 ps
     - -9.8 ps: the net came back from routing with 8% more capacitance and the wire delay to the next buffer rose
       from 97.5 to 125.6 ps with its cell
   * - A BUFx12f repeater halfway along the 120 um net, behind the BUFx3
     - 39.8 to 77.6 ps
     - -6.3 ps: the BUFx3 still drove the first 60 um at 70 ps of slew, 45 ps of wire delay
   * - The repeater, and the BUFx3 before it sized to BUFx12f with it (kept)
     - 39.8 to 110.5 ps
     - +13.5 ps on this path; the check passes, worst +3.9 ps on ``s_axis_tuser[0]`` into the ingress

Each attempt changed only the second round: the first round reads the path at +60.6 ps on the extraction before the
rounds, and its rerouting brought it to +39.8 ps. The kept rounds added one repeater and sized one buffer beyond the
eighth pass's edits; they routed with no marker and the marker round found none.

.. code-block:: text

   closure: func engine inputs mode, 0 repeaters                                              (round 1)
   closure: func engine inputs mode, closure_repeater0_buffer halfway along net5499 (120.4 um)
            after place5500 (BUFx3_ASAP7_75t_L to BUFx12f_ASAP7_75t_L), u_engine3/scan_in[0] 39.8 -> 110.5 ps
   round    4.7 min  kept pass 2: 0 markers, 7 changed nets routed, 51 held nets let go (let_go.txt)
   mend: no router marker

   flat, worst setup paths across the engine edges (func, SS)
        +13.5 ps  scan_in[12] -> u_engine3/u_ingress_fifo/pin_data[112]$_DFF_P_/SI
        +46.5 ps  scan_in[15] -> u_engine3/u_result_fifo/g_entry[3].stored[4]$_DFF_P_/SI
   pass  setup func slow     +3.9 ps  s_axis_tuser[0] -> u_ingress.s_axis_engine_ready[0]$_SDFF_PN0_/D
   pass  hold func fast      +2.1 ps
   flat_timing: PASS

The rounds' own reports on the kept copy read setup +18.9 ps at SS in func, +58.7 and +55.7 ps in capture and
shift, hold +5.2 ps at FF, and no electrical miss, against +19.0, +59.5, +56.6 and +5.2 ps on the eighth pass.

Sign-off of the kept copy
-------------------------

The kept copy's final database, DEF and netlist are byte for byte those that the run of ``make signoff`` on a clean
checkout of commit 375814b later built (its SPEF differs only in its header). Its GDS was merged with the engine's by
the cluster flow's own rule, and ``signoff run signoff/rxe_cluster.toml`` with ``-D layout`` on the copy (eight
threads, not recorded) read:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 509 s
           fail drop/VDD: 3.9531 % (at most 2), 27.7 mV at u_engine6 (366.36, 69.12) [open: tool: ...]
           fail drop/VSS: 3.6146 % (at most 2), 25.3 mV at u_engine0 (77.88, 218.699) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1556 s
   SIGNOFF OPEN rxe_cluster (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   figures: setup func SS +16.1 ps, capture and shift SS +55.9 ps, hold FF +5.2 ps, 0 router markers, 256.2 mW,
            clock latency 532.0 ps and skew 57.9 ps as sign-off reads them with the engines as blocks
   Maximum resident set size (kbytes): 8005108

Change order 2 built on this copy by the committed scripts (``ECO_CLUSTER_BASE`` set to it, in a scratch folder; the
patch is byte for byte the one built on the eighth pass) read, with ``--only slack,electrical``, setup -222.2 ps at
SS on the grant paths (97 endpoints) and 17 pins over the 320 ps transition limit at SS (worst 434.9 ps), against
-268.7 ps and 10 pins on the eighth pass: the items that ``signoff/pending`` lists for it stay open.

.. image:: images/cluster_closure_inputs.png

The kept copy's final layout (top wires over the engines' outlines); it differs from the eighth pass by two cells.

Clock window what-if
--------------------

``flow/cluster/clock_vt_what_if.tcl`` reads the eighth pass flat at SS in func, lists the top's clock cells (788
buffers, inverters and clock gates reached from ``clk``, outside the engines), puts each on its SLVT twin, which has
the same footprint and pins, and reads every register's clock arrival again. It changes no database.

.. code-block:: text

   before: window 533.0 to 639.4 ps (106.4 ps); top 553.3 to 615.1 ps
   before: u_engine2 entry 334.9 ps, registers 563.6 to 639.4 ps (228.7 to 304.5 ps after entry)
   before: u_engine7 entry 306.2 ps, registers 533.0 to 608.7 ps (226.8 to 302.5 ps after entry)
   slvt: window 478.3 to 605.9 ps (127.7 ps); top 478.3 to 535.3 ps
   slvt: u_engine2 entry 301.2 ps, registers 530.0 to 605.9 ps (228.8 to 304.7 ps after entry)
   slvt: u_engine7 entry 272.9 ps, registers 499.1 to 574.9 ps (226.2 to 301.9 ps after entry)

Each engine's registers span about 76 ps behind its entry, and the entries span 28.7 ps, so the engines alone take
106.4 ps of the 100 ps window. Faster cells at the top move the whole window earlier but leave the entries' spread,
and they move the top's own registers further than the engines'. Closing the window needs the entries within about
20 ps of each other and none after about 290 ps, which is a change to the trunk before routing, not to the cells on
a routed one. The insertion and skew items stay in ``signoff/pending`` with this reading.

Tool rows tried again
---------------------

With signoff 1.6d, ``--only ir`` on the eighth pass read 3.95% (VDD) and 3.61% (VSS) again, and ``--only frozen``
on change order 1's cluster stopped again with "frozen.start is the final layout itself"; the revision's engine view
is byte for byte the base's, so its top database is the base's. Both stay ``tool:`` rows.
