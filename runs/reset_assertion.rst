Reset assertion at the top
==========================

Both resets assert asynchronously at their synchronizers. Two places at the top let that assertion meet logic that acts
on clock edges. The APB bridge took the asynchronous copy of ``presetn`` into ``issue``, the enable of the request
toggle and of the 51 request flops, none of which ``presetn`` clears. A ``presetn`` falling near a ``pclk`` edge could
then flip the toggle while the request word kept the previous access, so the core carried out that write again, or
load only part of the word, so the core wrote a mixture of two accesses. And ``s_axis_tready`` was a register with a
synchronous reset, so it was still high at the first ``clk`` edge of a core reset, and a beat offered there was taken
and cleared by the same edge.

Mend
----

- The APB access control and the request registers take ``presetn`` through two more ``pclk`` flops
  (``u_apb_reset_edge``), so every one of them sees the reset change on one edge, on a timed path. The APB output
  registers, which the reset clears, keep the synchronizer's output and still fall at the first edge.
- The engines' reset copy beside them (``u_spine_stage.engine_rst_n``) sampled the asynchronous core reset in one
  flop and fed flops that the engines' reset does not clear. It now samples a two-flop copy on ``clk``
  (``u_core_reset_edge``), so the engines and the statistics enter and leave reset two cycles later than before.
- ``s_axis_tready`` is the ingress register gated by the ``rst_n`` pin. Inside, a transfer is judged by the register
  alone. The cluster SDC bounds the pin-to-port path to 750 ps with the port's 500 ps output budget, which leaves
  250 ps inside the cluster.

The mend adds four flops and a few gates to the top. It changes no engine source, so the engine's flow inputs are those
of release 1.1.

Tests and checks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the mend (a90383a)
     - This commit
   * - ``make reset-spread``: three bridge copies with their resets 0 to 160 ps apart, ``presetn`` at 26 phases
       around the edge that issues write B
     - FAIL, 15 of 130 trials (write A twice, or a word mixed from A and B)
     - PASS, 130 trials, A once, B once
   * - cluster bench ``reset_core +reset_ingress``: ``rst_n`` falls 0.001 to 1.249 ns after the edge at which a beat
       is offered
     - FAIL (the beat is taken at the first edge and lost)
     - PASS at all five offsets, the beat is taken 4 cycles after the release
   * - ``make check-reset-cones``: every register that an asynchronously asserted reset reaches must be cleared by it
     - FAIL on the 52 flops of ``request_toggle``, ``request_write``, ``request_address`` and ``request_wdata``
     - PASS, 70 register groups reached

Scan restitch at the clock tree stage
-------------------------------------

The first layout of the mended top failed its sign-off preview on one register. Equivalence and RTL equivalence both
found ``u_config_bus.bus_write``'s next state changed, the crossing check found a new path from ``request_toggle`` to
``bus_write``, and every gate-level run of the final netlist saw APB reads refused:

.. code-block:: text

   fail registers: 1 of 3436 registers' next states differ from the synthesised netlist: u_config_bus.bus_write
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_bridge.request_toggle (pclk) to u_config_bus.bus_write (clk)
   ERROR at 194.087 ns, cycle 155, script word 0: APB read of 0x90000: apb_pslverr 1, expected 0

Tracing the input of the configuration bus's NAND at each stage found the change at the clock tree stage. The stage
orders the top's chains again by clock leaf and then moves the chain's end. It took the first repeater on the old last
flop's net that reached ``scan_out``, and with the new flops the ``pclk`` chain ended on ``request_write``, whose three
BUFx6f also fed the configuration bus. Moving the first of them put ``request_toggle`` on ``bus_write``. The stage now
follows the repeaters toward the port and moves the first pin behind which the port is the only load
(``flow/cluster/cts.tcl``). After the fix, a comparison of the placed and clock tree databases, with every logic input
traced through buffers to its source and scan and clock pins left out, differs only by pin swaps on symmetric inputs
and the cloned entry clock gates. The engine's flow uses the shared helper unchanged. Its chains passed equivalence and
gate-level simulation in the same preview, so its layout was not rebuilt.

Mend round on a cell marker
---------------------------

The second layout's routing check named four end-of-line markers on M2 between the cell
``u_reset_control.u_core_reset_to_apb.q`` and net6035. The mend round passed the cell's name to the route round as a
net, and the final stage stopped (``net inst:u_reset_control.u_core_reset_to_apb.q$_DFF_P_ ... not found``). A marker's
cell keeps its pins, so the round now reroutes only the net (``flow/eco/mend_round.sh``). In the third layout the round
rerouted net6035 alone and the check then found no marker.

Hold at the ingress inputs
--------------------------

The layout of abd8422 signed off with hold missed by 1.7 ps at FF on 12 ``s_axis`` inputs into the ingress skid and
head registers (``s_axis_tuser[7]`` to ``u_ingress.skid_beat[152]``), while the cluster's closure rounds had read the
same paths at +2.9 ps. The port budgets of ``clk`` count from a reference register. The sign-off command times the
cluster with the engines as their timing views, so its ``at_mean_arrival`` takes the register nearest the mean of the
top's registers (``u_statistics.g_engine[4].u_events.count[12]`` at FF). The closure rounds took the register nearest
the flat mean, which counts the engines' registers too (``flow/cluster/flat_mean.tcl``). Read on that final database
with the sign-off's extraction, the closure rounds' session gave:

.. code-block:: text

   flat mean:    u_ingress.skid_beat[152]$_DFF_P_/D 2.94 ps (from s_axis_tuser[7])
   views' mean:  u_ingress.skid_beat[152]$_DFF_P_/D -1.96 ps (from s_axis_tuser[7])
   views' mean:  72 hold endpoints under the rounds' 5 ps margin in func, none under the flat mean

The hold pass of each mode in ``flow/cluster/closure_edits.tcl`` now runs once with each reference (commit ca4b0b8).
In the layout run of ca4b0b8 the first round put 81 of its 88 delay cells on endpoints that only the views' mean
showed, and the second round 40 of 40, all in front of ingress registers. The sign-off's hold then read +5.4 ps at FF
in every mode, and setup +13.0 ps at SS in func (was +15.2 ps) and +97.2 ps in the test modes. Flat timing, which counts from the flat mean,
reads hold +2.1 ps inside an engine as before and setup +1.3 ps (was +1.6 ps) on ``s_axis_tuser[0]`` into
``u_ingress.s_axis_engine_ready[1]``.

What was not done
-----------------

- The physical window in which a beat is lost (``rst_n`` falling less than 250 ps plus the source's setup time before
  an edge) is a property of any asynchronous assertion. The bench's simulation has no gate delays and does not
  exercise it.
- The bench does not exercise a ``presetn`` that keeps write B from being issued, because the access control sees the
  reset only at the third ``pclk`` edge and B is always issued in the sweep.
- No ECO was made on a routed database: the machine's build folder was empty, and every level was laid out again from
  the mended sources. The hold change reran the cluster's final stage on the routed database of that layout.
- The comment at the head of ``flat_mean_reference`` (``flow/cluster/flat_mean.tcl``) says that sign-off reads the
  cluster flat; it reads the engines as timing views. The file feeds every cluster stage's content stamp, so the
  comment was left as it is in this run.
