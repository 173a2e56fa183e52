--- a/model/rxe_model.py
+++ b/model/rxe_model.py
@@ -33,6 +33,11 @@
 PEAK_OCCUPANCY = 0x90108
 ID_VALUE = 0x52584531
 
+# Event arbiter: an engine is urgent while the occupancy of its result FIFO, as the arbiter sees it URGENT_DELAY
+# cycles later, is URGENT_LEVEL or more
+URGENT_LEVEL = 12
+URGENT_DELAY = 2
+
 # Capture modes
 CAPTURE_RECORD = 1
 CAPTURE_COMPARE = 2
@@ -46,6 +51,18 @@
     return BROADCAST_BASE | (word << 2)
 
 
+def next_grant(waiting, urgent, last):
+    """The engine that the event arbiter serves next, from the sets of engines with an event waiting and of urgent
+    engines: the first urgent one with an event waiting in round-robin order after the last engine served, else the
+    first waiting one in that order. None when nothing waits."""
+    candidates = (waiting & urgent) or waiting
+    for step in range(1, ENGINES + 1):
+        engine = (last + step) % ENGINES
+        if engine in candidates:
+            return engine
+    return None
+
+
 def is_malformed(keep, last):
     if keep == 0xFFFF:
         return False
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -27,6 +27,14 @@
 OP_DRAIN = 6
 OP_RESET = 7
 OP_CHECK_LATENCY = 8
+OP_EVENT_READY = 9
+OP_ORDER = 10
+
+# m_evt_ready as the run's option gives it, held low, held high, or stalled at a given rate
+READY_OPTION = 0
+READY_HELD = 1
+READY_STEADY = 2
+READY_RANDOM = 3
 
 # Cycles for an engine to scan the bytes still in its ingress path once its events are out
 SETTLE_CYCLES = 128
@@ -129,8 +137,9 @@
     def wait(self, cycles):
         self.op(OP_WAIT, cycles)
 
-    def drain(self):
-        self.op(OP_DRAIN, 0)
+    def drain(self, events=0):
+        """Wait for every expected event, or for the first `events` of the case."""
+        self.op(OP_DRAIN, events)
 
     def reset(self, core, apb, length=0):
         self.model.reset(core=core, apb=apb)
@@ -139,6 +148,17 @@
     def check_latency(self, on):
         self.op(OP_CHECK_LATENCY, int(on))
 
+    def event_ready(self, mode, stall=0):
+        self.op(OP_EVENT_READY, mode | (stall << 8))
+
+    def order(self, pending, occupancy):
+        """Judge the order of the events of a settled stall, with pending[k] events of engine k in the cluster and
+        occupancy[k] of them in its result FIFO."""
+        payload = 0
+        for engine in range(rxe.ENGINES):
+            payload |= (pending[engine] << (8 * engine)) | (occupancy[engine] << (64 + 5 * engine))
+        self.op(OP_ORDER, payload)
+
     def finish(self, folder):
         self.op(OP_END, 0)
         unused = self.table_writes - self.needed
@@ -1639,6 +1659,83 @@
     return case.finish(folder)
 
 
+# Urgent arbitration from a settled stall of m_evt_ready. The plug engine's first events fill the m_evt register and
+# the skid register behind it and the rest its slice, so that every other engine's events stand in its slice (three)
+# and its result FIFO. Each stall gives the event counts of the other engines in engine order, the plug engine and
+# the way m_evt_ready then drains it.
+STALL_HELD = 2
+SLICE_ENTRIES = 3
+PLUG_EVENTS = STALL_HELD + SLICE_ENTRIES
+URGENT_STALLS = (
+    # FIFOs of 11, 12 and 13 events, with plain engines ahead of the urgent ones
+    ((14, 4, 15, 16, 2, 15, 8), 7, READY_STEADY),
+    # Several urgent engines in turn among plain ones, up to a full FIFO
+    ((15, 9, 18, 3, 19, 1, 16), 3, READY_STEADY),
+    # One urgent engine at exactly 12, which falls to 11 when it is served
+    ((10, 10, 11, 10, 15, 10, 9), 0, READY_STEADY),
+    # Every waiting engine urgent, then none
+    ((17, 15, 16, 15, 15, 17, 15), 5, READY_STEADY),
+    ((14, 13, 3, 14, 0, 9, 14), 6, READY_STEADY),
+    # Urgent and plain engines under a stalling m_evt_ready
+    ((2, 15, 16, 14, 5, 15, 17), 2, READY_RANDOM),
+)
+
+
+def drain_order(pending, occupancy, last, lag):
+    """Engines in grant order for a stall drained with m_evt_ready high, one grant a cycle. A grant lowers its
+    engine's occupancy as the arbiter sees it lag grants later."""
+    pending = list(pending)
+    order = []
+    while any(pending):
+        waiting = {k for k in range(rxe.ENGINES) if pending[k]}
+        seen = [occupancy[k] - sum(1 for engine in order[:max(0, len(order) - lag + 1)] if engine == k)
+                for k in range(rxe.ENGINES)]
+        urgent = {k for k in waiting if seen[k] >= rxe.URGENT_LEVEL}
+        last = rxe.next_grant(waiting, urgent, last)
+        order.append(last)
+        pending[last] -= 1
+    return order
+
+
+def urgent_drain(case, rng, counts, plug, ready):
+    engines = [engine for engine in range(rxe.ENGINES) if engine != plug]
+    events = {engine: count for engine, count in zip(engines, counts)}
+    case.drain(len(case.model.events))
+    case.event_ready(READY_HELD)
+
+    first = len(case.model.events)
+    case.beat(plug, *packet_beats(rng, rng.randrange(64), random_payload(rng, PLUG_EVENTS, bytes(range(256))))[0])
+    case.wait(40)
+    streams = {engine: packet_beats(rng, rng.randrange(64), random_payload(rng, events[engine], bytes(range(256))),
+                                    new=rng.random() < 0.2, noise=True) for engine in engines if events[engine]}
+    send_shuffled(case, streams)
+    case.wait(120)
+
+    # One event for every byte
+    made = [0] * rxe.ENGINES
+    for _, event in case.model.events[first:]:
+        made[event >> 61] += 1
+    events[plug] = PLUG_EVENTS
+    pending = [events[engine] for engine in range(rxe.ENGINES)]
+    if made != pending:
+        raise CaseError(f"backpressure stall gives {made} events, planned {pending}")
+    occupancy = [max(0, count - SLICE_ENTRIES) for count in pending]
+    occupancy[plug] = 0
+
+    # The stall must tell the urgent order from plain round robin where it has urgent and plain engines
+    waiting_after = list(pending)
+    waiting_after[plug] -= STALL_HELD
+    lag = rxe.URGENT_DELAY + 2
+    mixed = 0 < sum(value >= rxe.URGENT_LEVEL for value in occupancy) < sum(value > 0 for value in waiting_after)
+    if mixed and drain_order(waiting_after, occupancy, plug, lag) == drain_order(waiting_after, [0] * rxe.ENGINES, plug, lag):
+        raise CaseError(f"backpressure stall {counts} drains in plain round-robin order")
+
+    case.order(pending, occupancy)
+    case.event_ready(ready, 50 if ready == READY_RANDOM else 0)
+    case.drain(len(case.model.events))
+    case.event_ready(READY_OPTION)
+
+
 def case_backpressure(folder):
     case = Case("backpressure", 909)
     rng = case.random
@@ -1656,6 +1753,10 @@
         streams[engine] = beats
     send_shuffled(case, streams)
     settle(case)
+
+    for counts, plug, ready in URGENT_STALLS:
+        urgent_drain(case, rng, counts, plug, ready)
+    settle(case)
     final_checks(case)
     return case.finish(folder)
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -414,3 +414,24 @@
         send(cluster, 0, 0, b"a")
 
 
+
+
+def test_urgent_engine_served_ahead_of_round_robin():
+    assert rxe.next_grant({0, 1, 2, 5}, {5}, 0) == 5
+    assert rxe.next_grant({0, 1, 2, 5}, set(), 0) == 1
+
+
+def test_urgent_engines_take_turns():
+    assert rxe.next_grant({1, 3, 6}, {1, 6}, 2) == 6
+    assert rxe.next_grant({1, 3, 6}, {1, 6}, 6) == 1
+    assert rxe.next_grant({1, 3, 6}, {1, 6}, 1) == 6
+
+
+def test_all_or_none_urgent_is_plain_round_robin():
+    waiting = {0, 4, 7}
+    for last in range(rxe.ENGINES):
+        assert rxe.next_grant(waiting, waiting, last) == rxe.next_grant(waiting, set(), last)
+
+    # An urgent engine with no event waiting changes nothing
+    assert rxe.next_grant({2, 3}, {6}, 2) == 3
+    assert rxe.next_grant(set(), {1}, 0) is None
--- a/tb/rxe_cluster_tb.sv
+++ b/tb/rxe_cluster_tb.sv
@@ -33,6 +33,24 @@
   localparam logic [3:0] OP_DRAIN = 4'd6;
   localparam logic [3:0] OP_RESET = 4'd7;
   localparam logic [3:0] OP_CHECK_LATENCY = 4'd8;
+  localparam logic [3:0] OP_EVENT_READY = 4'd9;
+  localparam logic [3:0] OP_ORDER = 4'd10;
+
+  // m_evt_ready as +evt_stall gives it, held low, held high, or stalled at a rate that the case gives
+  localparam int READY_OPTION = 0;
+  localparam int READY_HELD = 1;
+  localparam int READY_STEADY = 2;
+  localparam int READY_RANDOM = 3;
+
+  // Urgent arbitration: an engine is urgent while the arbiter sees a result FIFO occupancy of URGENT_LEVEL or more,
+  // URGENT_DELAY cycles after the FIFO's own fill level (Linhares-RXE interface, Order between engines)
+  localparam int URGENT_LEVEL = 12;
+  localparam int URGENT_DELAY = 2;
+  // A grant frees a slice entry, the slice's registered evt_ready lets the engine read its FIFO in the next cycle, and
+  // the fill level falls at the edge after that. The urgent flag shows a grant this many grants later.
+  localparam int URGENT_LAG = URGENT_DELAY + 2;
+  // Events already granted when a stall has settled: the m_evt register and the skid register behind it
+  localparam int ORDER_HELD = 2;
 
   // Ports
   logic clk = 0;
@@ -171,12 +189,28 @@
   int latency_spread [32];
 
   // Events
+  int ready_mode;
+  int ready_stall;
   bit evt_stall_state;
   int evt_stall_run;
   bit evt_hold_valid;
   logic [63:0] evt_hold_data;
   int events_seen [ENGINES];
 
+  // Order across engines, judged from a settled stall until its events are out
+  bit order_on;
+  bit order_steady;
+  int order_skip;
+  int order_index;
+  int order_last;
+  int order_pending [ENGINES];
+  int order_fill [ENGINES];
+  int order_grant_edge [ENGINES][$];
+  int order_grant_index [ENGINES][$];
+  int order_judged;
+  int order_decided;
+  int order_runs;
+
   // Throughput window
   int warm_count [ENGINES];
   longint window_bytes;
@@ -307,6 +341,7 @@
         OP_POLL: budget += 400;
         OP_WAIT: budget += longint'(script[i][31:0]);
         OP_RESET: budget += 1500;
+        OP_ORDER: budget += 80 * ENGINES;
         default: ;
       endcase
     budget *= 2;
@@ -345,9 +380,19 @@
     latency_checked = 0;
     latency_worst = 0;
     for (int i = 0; i < 32; i++) latency_spread[i] = 0;
+    ready_mode = READY_OPTION;
+    ready_stall = 0;
     evt_stall_state = 0;
     evt_stall_run = 0;
     evt_hold_valid = 0;
+    order_on = 0;
+    order_steady = 0;
+    order_skip = 0;
+    order_index = 0;
+    order_last = 0;
+    order_judged = 0;
+    order_decided = 0;
+    order_runs = 0;
     evt_hold_data = '0;
     window_bytes = 0;
     window_cycles = 0;
@@ -527,12 +572,95 @@
     chain_ready[engine] = ready;
   endfunction
 
+  // Next grant: the first urgent engine with an event waiting after the last one served, else the first waiting one
+  function automatic int next_grant(logic [7:0] waiting, logic [7:0] urgent, int last);
+    logic [7:0] candidates;
+    int engine;
+    candidates = (waiting & urgent) != 8'h00 ? waiting & urgent : waiting;
+    for (int step = 1; step <= ENGINES; step++) begin
+      engine = (last + step) % ENGINES;
+      if (candidates[engine]) return engine;
+    end
+    return -1;
+  endfunction
+
+  function automatic string engine_set(logic [7:0] engines);
+    string text;
+    text = "";
+    for (int engine = 0; engine < ENGINES; engine++)
+      if (engines[engine]) text = {text, text == "" ? "" : " ", $sformatf("%0d", engine)};
+    return text == "" ? "none" : text;
+  endfunction
+
+  // Each transfer of a tracked drain is the arbiter's next grant. The occupancy that the arbiter sees is the settled
+  // one less the grants that have reached its urgent flag. In a steady drain one grant is made at every edge, so that
+  // is known exactly. Under a stalling m_evt_ready a grant may have reached it any time after it was made, so an
+  // engine is taken as urgent or not only where both counts agree, and the grant must fit some choice between.
+  function automatic void order_check(int engine, int edge_number);
+    logic [7:0] waiting;
+    logic [7:0] sure;
+    logic [7:0] maybe;
+    logic [7:0] open;
+    logic [7:0] allowed;
+    logic [7:0] allowed_plain;
+    int reached;
+    int made;
+
+    if (!order_on) return;
+    if (order_pending[engine] == 0) begin
+      fail($sformatf("engine %0d sent more events than the tracked stall holds", engine));
+      order_on = 0;
+      return;
+    end
+
+    if (order_skip > 0) order_skip--;
+    else begin
+      waiting = '0;
+      sure = '0;
+      maybe = '0;
+      for (int k = 0; k < ENGINES; k++) begin
+        if (order_pending[k] == 0) continue;
+        waiting[k] = 1;
+        reached = 0;
+        foreach (order_grant_edge[k][i])
+          if ((order_steady ? edge_number - order_grant_edge[k][i] : order_index - order_grant_index[k][i]) >= URGENT_LAG)
+            reached++;
+        made = order_steady ? reached : order_grant_index[k].size();
+        if (order_fill[k] - reached >= URGENT_LEVEL) maybe[k] = 1;
+        if (order_fill[k] - made >= URGENT_LEVEL) sure[k] = 1;
+      end
+      open = maybe & ~sure;
+      allowed = '0;
+      for (int subset = 0; subset < 256; subset++)
+        if ((8'(subset) & ~open) == 8'h00) allowed[next_grant(waiting, sure | 8'(subset), order_last)] = 1;
+      allowed_plain = '0;
+      allowed_plain[next_grant(waiting, 8'h00, order_last)] = 1;
+      order_judged++;
+      if (allowed != allowed_plain) order_decided++;
+      if (!allowed[engine])
+        fail($sformatf("engine %0d served after engine %0d; waiting %s, urgent %s%s, so expected %s",
+                       engine, order_last, engine_set(waiting), engine_set(sure),
+                       open != 8'h00 ? {", perhaps ", engine_set(open)} : "", engine_set(allowed)));
+    end
+
+    order_grant_edge[engine].push_back(edge_number);
+    order_grant_index[engine].push_back(order_index);
+    order_pending[engine]--;
+    order_last = engine;
+    order_index++;
+    for (int k = 0; k < ENGINES; k++)
+      if (order_pending[k] != 0) return;
+    order_on = 0;
+    if (verbose) $display("order: stall %0d drained at cycle %0d", order_runs, edge_number);
+  endfunction
+
   function automatic void receive_event(logic [63:0] data, int edge_number);
     int engine;
     int index;
 
     engine = int'(data[63:61]);
     progress();
+    order_check(engine, edge_number);
     if (expected_next[engine] >= expected_list[engine].size()) begin
       fail($sformatf("engine %0d extra event after all %0d expected: %s", engine, expected_list[engine].size(),
                      event_text(data)));
@@ -569,6 +697,7 @@
     blind_next = 0;
     evt_hold_valid = 0;
     stream_grace = 0;
+    order_on = 0;
     for (int engine = 0; engine < ENGINES; engine++) begin
       blind_waiting[engine] = 0;
       warm_count[engine] = 0;
@@ -651,13 +780,19 @@
 
   function automatic void drive_event_ready();
     logic [31:0] draw;
-    if (latency_on || evt_stall == 0) begin
+    int stall;
+    if (ready_mode == READY_HELD) begin
+      m_evt_ready = 0;
+      return;
+    end
+    stall = ready_mode == READY_RANDOM ? ready_stall : evt_stall;
+    if (latency_on || ready_mode == READY_STEADY || stall == 0) begin
       m_evt_ready = 1;
       return;
     end
     if (evt_stall_run == 0) begin
       draw = next_random(RANDOM_READY);
-      evt_stall_state = draw % 100 < evt_stall;
+      evt_stall_state = draw % 100 < stall;
       // Mostly single cycles, with some runs long enough to fill a result FIFO
       evt_stall_run = draw[31:30] == 2'd0 ? 1 + int'(draw[29:25]) : 1;
     end
@@ -758,6 +893,8 @@
       evt_hold_valid = rst_n && m_evt_valid === 1'b1 && !m_evt_ready;
       evt_hold_data = m_evt_data;
 
+      if (order_on && order_index > 0 && !m_evt_ready) order_steady = 0;
+
       // Events held back by m_evt_ready leave every engine's next byte unbound
       if (!m_evt_ready)
         for (int engine = 0; engine < ENGINES; engine++) unanchored[engine] = 1;
@@ -916,16 +1053,47 @@
 
   // Script operations
 
+  // Arms the order check on a settled stall. The occupancy of every result FIFO is read back first, so that a case
+  // whose stall did not settle as planned fails here and not later on the order.
+  task automatic order_start(logic [159:0] word);
+    logic [31:0] rdata;
+    logic error;
+    bit aborted;
+    int edges;
+    int fill;
+
+    if (ready_mode != READY_HELD) fail("ORDER while m_evt_ready is not held low");
+    for (int k = 0; k < ENGINES; k++) begin
+      apb_transfer(0, {k[3:0], 16'h0004}, next_random(RANDOM_APB), 0, rdata, error, aborted, edges);
+      fill = int'(word[64 + 5 * k +: 5]);
+      if (error !== 1'b0 || aborted) fail($sformatf("ORDER: STATUS read of engine %0d refused", k));
+      else if (int'(rdata[6:2]) != fill)
+        fail($sformatf("ORDER: engine %0d result FIFO holds %0d events at the stall, the case planned %0d", k,
+                       rdata[6:2], fill));
+      order_pending[k] = int'(word[8 * k +: 8]);
+      order_fill[k] = fill;
+      order_grant_edge[k].delete();
+      order_grant_index[k].delete();
+    end
+    order_on = 1;
+    order_steady = 1;
+    order_skip = ORDER_HELD;
+    order_index = 0;
+    order_runs++;
+    progress();
+  endtask
+
   task automatic wait_ingress_idle();
     while (!ingress_idle()) @(negedge clk);
   endtask
 
-  task automatic wait_drained();
+  // Waits for every expected event, or with a limit for those of the case's first `limit` events
+  task automatic wait_drained(int limit = 0);
     bit pending;
     forever begin
       pending = 0;
       for (int engine = 0; engine < ENGINES; engine++)
-        if (engine_pending(engine)) pending = 1;
+        if (engine_pending(engine) && (limit == 0 || expected_list[engine][expected_next[engine]] <= limit)) pending = 1;
       if (!pending) break;
       @(negedge clk);
     end
@@ -1143,9 +1311,16 @@
           in_wait = 0;
         end
         OP_POLL: poll(word);
-        OP_DRAIN: wait_drained();
+        OP_DRAIN: wait_drained(int'(word[31:0]));
         OP_RESET: reset_operation(word);
         OP_CHECK_LATENCY: latency_on = word[0];
+        OP_EVENT_READY: begin
+          ready_mode = int'(word[1:0]);
+          ready_stall = int'(word[15:8]);
+          evt_stall_run = 0;
+          if (order_on && ready_mode != READY_STEADY) order_steady = 0;
+        end
+        OP_ORDER: order_start(word);
         default: begin
           fail($sformatf("unknown script operation %0d", word[159:156]));
           return;
@@ -1178,6 +1353,14 @@
       for (int i = 0; i < 32; i++)
         if (latency_spread[i] != 0) $display("  %0d cycles: %0d events", i, latency_spread[i]);
     end
+    if (order_on) begin
+      missing = 0;
+      for (int engine = 0; engine < ENGINES; engine++) missing += order_pending[engine];
+      fail($sformatf("a tracked stall still holds %0d events at the end", missing));
+    end
+    if (order_runs > 0)
+      $display("order: %0d stalls tracked, %0d grants judged, %0d of them where urgency changes the choice", order_runs,
+               order_judged, order_decided);
     if (print_figure) begin
       if (window_cycles < 100) fail($sformatf("throughput window of %0d cycles is too short to measure", window_cycles));
       figure = real'(window_bytes) / real'(window_cycles);
