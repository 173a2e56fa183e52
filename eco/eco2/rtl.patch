--- a/rtl/cluster/rxe_event_arbiter.sv
+++ b/rtl/cluster/rxe_event_arbiter.sv
@@ -2,7 +2,8 @@
 // flags and the registered skid flag, never on m_evt_ready, so the path from a slice to the
 // grant and back to the slice does not carry the output delay. The m_evt registers take the
 // granted event with the engine number in bits [63:61], and a skid register holds one granted
-// event while m_evt_ready is low.
+// event while m_evt_ready is low. Engines whose result FIFO holds 12 or more events are urgent
+// and take their turns ahead of the others.
 module rxe_event_arbiter (
   input  logic             clk,
   input  logic             rst_n,
@@ -23,6 +24,9 @@
 );
 
   logic [7:0]  above_last;
+  logic [7:0]  urgent;
+  logic [7:0]  urgent_request;
+  logic [7:0]  request;
   logic [7:0]  request_above;
   logic [7:0]  grant;
   logic        granted;
@@ -35,13 +39,18 @@
   logic        output_clk;
   logic        skid_clk;
 
+  // Urgent engines first
+  // When any engine with a waiting event is urgent, only the urgent ones request.
+  assign urgent_request = slice_valid & urgent;
+  assign request        = urgent_request != 8'h00 ? urgent_request : slice_valid;
+
   // Round robin
   // above_last marks the engines after the last one served. The lowest requesting engine among
   // them wins, else the lowest requesting engine overall. The skid flag gates only the pops, so
   // its load stays off the grant logic.
-  assign request_above = slice_valid & above_last;
+  assign request_above = request & above_last;
   assign grant         = request_above != 8'h00 ? request_above & (~request_above + 8'd1)
-                                                : slice_valid & (~slice_valid + 8'd1);
+                                                : request & (~request + 8'd1);
   assign granted       = slice_valid != 8'h00 && !skid_valid;
   assign slice_pop     = skid_valid ? 8'h00 : grant;
 
@@ -104,14 +113,18 @@
     skid_data <= grant_event;
   end
 
-  // Transfer pulses and occupancy copies for the statistics
+  // Transfer pulses, occupancy copies and urgent flags
+  // The urgent flags are taken from the copies rather than from the engines' pins, which keeps
+  // the long occupancy wires free of logic. Urgency therefore lags the FIFO by two cycles.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_taken <= '0;
       occupancy   <= '0;
+      urgent      <= '0;
     end else begin
       for (int k = 0; k < 8; k++) begin
         event_taken[k] <= m_evt_valid && m_evt_ready && m_evt_data[63:61] == 3'(k);
+        urgent[k]      <= occupancy[k] >= 5'd12;
       end
       occupancy <= evt_occupancy;
     end
