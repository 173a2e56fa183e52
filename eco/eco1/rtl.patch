--- a/rtl/engine/rxe_engine.sv
+++ b/rtl/engine/rxe_engine.sv
@@ -131,6 +131,7 @@
   logic [TAIL_STATES-1:0][TAIL_STATES-1:0] successor;
   logic [3:0][7:0]                         lower;
   logic [3:0][7:0]                         upper;
+  logic [3:0]                              open_ended;
   logic                                    class_enable;
   logic                                    class_write;
   logic [7:0]                              class_table_address;
@@ -161,6 +162,7 @@
     .successor       (successor),
     .lower           (lower),
     .upper           (upper),
+    .open_ended      (open_ended),
     .class_enable    (class_enable),
     .class_write     (class_write),
     .class_address   (class_table_address),
@@ -249,6 +251,7 @@
     .successor    (successor),
     .lower        (lower),
     .upper        (upper),
+    .open_ended   (open_ended),
     .outgoing     (outgoing),
     .accept_vector(accept_vector)
   );
--- a/rtl/engine/rxe_engine_config.sv
+++ b/rtl/engine/rxe_engine_config.sv
@@ -29,6 +29,7 @@
   output wire [TAIL_STATES-1:0][TAIL_STATES-1:0] successor,
   output wire [3:0][7:0]            lower,
   output wire [3:0][7:0]            upper,
+  output wire [3:0]                 open_ended,
 
   // Class table
   output logic                      class_enable,
@@ -196,19 +197,19 @@
   logic [TAIL_STATES-1:0] successor_row;
   logic [63:0]            successor_padded;
   logic [31:0]            successor_word;
-  logic [15:0]            bound_word;
+  logic [16:0]            bound_word;
   rxe_state_cfg_t         state_row;
 
   // Bits of states at or above TAIL_STATES read as 0
   assign successor_row = successor[address[$clog2(TAIL_STATES):1]];
   assign successor_padded = 64'(successor_row);
   assign successor_word = address[0] ? successor_padded[63:32] : successor_padded[31:0];
-  assign bound_word = {upper[address[1:0]], lower[address[1:0]]};
+  assign bound_word = {open_ended[address[1:0]], upper[address[1:0]], lower[address[1:0]]};
   assign state_row = state_cfg[address[$clog2(TAIL_STATES)-1:0]];
 
   assign register_data = ({31'd0, halt_request} & {32{is_ctrl}})
                          | ({25'd0, occupancy, initialized, halted} & {32{is_status}})
-                         | ({16'd0, bound_word} & {32{is_bound}})
+                         | ({15'd0, bound_word} & {32{is_bound}})
                          | ({20'd0, state_row} & {32{is_state}})
                          | (successor_word & {32{is_successor}});
 
@@ -221,7 +222,7 @@
     end
   end
 
-  // Counter bounds, bit 16 is reserved and not stored
+  // Counter bounds and open flags
   for (genvar k = 0; k < 4; k++) begin : g_bound
     logic bound_enable;
     logic bound_clk;
@@ -236,17 +237,21 @@
     );
 
     logic [15:0] stored;
+    logic        open_flag;
 
     always_ff @(posedge bound_clk) begin
       if (!rst_n) begin
         stored <= '0;
+        open_flag <= 1'b0;
       end else begin
         stored <= data[15:0];
+        open_flag <= data[16];
       end
     end
 
     assign lower[k] = stored[7:0];
     assign upper[k] = stored[15:8];
+    assign open_ended[k] = open_flag;
   end
 
   // State configuration and successor rows
--- a/rtl/engine/rxe_tail_array.sv
+++ b/rtl/engine/rxe_tail_array.sv
@@ -2,7 +2,7 @@
 // Everything that does not depend on the candidate vector is prepared from registers: the admit bits come from the
 // class read, the counter bound compares are made for the counter's next value and kept as flags beside it, and the
 // byte is compared against every capture byte one cycle ahead. Inside the loop each state then gates one prepared
-// successor row, and the rows are ORed together.
+// successor row, and the rows are ORed together. An open counter never fails and holds at its lower bound.
 module rxe_tail_array
   import rxe_pkg::*;
 (
@@ -25,6 +25,7 @@
   input  logic [TAIL_STATES-1:0][TAIL_STATES-1:0] successor,
   input  logic [3:0][7:0]                   lower,
   input  logic [3:0][7:0]                   upper,
+  input  logic [3:0]                        open_ended,
 
   output rxe_tail_context_t                 outgoing,
   output logic [TAIL_STATES-1:0]            accept_vector
@@ -126,6 +127,9 @@
 
   for (genvar k = 0; k < 4; k++) begin : g_counter
     logic       counter_active;
+    logic [7:0] counted;
+    logic [7:0] ceiling;
+    logic       saturated;
     logic [7:0] stepped;
     logic [8:0] following;
     logic [8:0] loaded_following;
@@ -134,18 +138,26 @@
 
     assign counter_active = |(active & counter_member[k]);
 
-    assign stepped = count[k] == 8'd0 ? 8'd1 : count[k] + 8'd1;
-    assign following = {1'b0, stepped} + 9'd1;
-    assign fail_stepped = following > {1'b0, upper[k]} || following == 9'd255;
-    assign exit_stepped = following >= {1'b0, lower[k]};
+    // Open counter
+    // The exit flag already says whether the count has reached the lower bound, so it selects the held value with no
+    // compare of its own. The compares below still see the count before holding, and a held count exits through
+    // the saturated term instead.
+    assign counted = count[k] == 8'd0 ? 8'd1 : count[k] + 8'd1;
+    assign ceiling = lower[k] == 8'd0 ? 8'd1 : lower[k];
+    assign saturated = open_ended[k] && exit_flag[k];
+    assign stepped = saturated ? ceiling : counted;
+
+    assign following = {1'b0, counted} + 9'd1;
+    assign fail_stepped = !open_ended[k] && (following > {1'b0, upper[k]} || following == 9'd255);
+    assign exit_stepped = saturated || following >= {1'b0, lower[k]};
 
     assign loaded_following = staging.count[k] == 8'd0 ? 9'd1 : {1'b0, staging.count[k]} + 9'd1;
-    assign fail_loaded[k] = loaded_following > {1'b0, upper[k]} || loaded_following == 9'd255;
+    assign fail_loaded[k] = !open_ended[k] && (loaded_following > {1'b0, upper[k]} || loaded_following == 9'd255);
     assign exit_loaded[k] = loaded_following >= {1'b0, lower[k]};
 
     // An idle counter restarts at 1 on its next byte
     assign count_next[k] = counter_active ? stepped : 8'd0;
-    assign fail_next[k] = counter_active ? fail_stepped : upper[k] == 8'd0;
+    assign fail_next[k] = counter_active ? fail_stepped : !open_ended[k] && upper[k] == 8'd0;
     assign exit_next[k] = counter_active ? exit_stepped : lower[k] <= 8'd1;
   end
 
