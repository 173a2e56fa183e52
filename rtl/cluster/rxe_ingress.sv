// AXI4-Stream ingress at the west end. Beats enter a two-entry skid buffer whose ready is a
// register, gated at the port by the rst_n pin, and the head beat is dispatched to its engine, at most one per cycle, when that
// engine holds a credit. Each engine's ready flag is registered one cycle ahead from the
// buffer's and the credits' next state, so a beat offered on a set flag goes out in the next
// cycle. Beats that break the tkeep rule go on as zero-byte beats and are counted.
module rxe_ingress (
  input  logic         clk,
  input  logic         rst_n,
  // The rst_n pin itself, which holds s_axis_tready low from the moment the core reset asserts
  input  logic         rst_pin_n,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [9:0]   s_axis_tuser,
  output logic [7:0]   s_axis_engine_ready,

  input  logic [7:0]   credit_return,

  output logic [7:0]   beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_count,
  output logic         beat_last,
  output logic [5:0]   beat_slot,
  output logic         beat_new,
  output logic         malformed,
  output logic [4:0]   dropped
);

  localparam int BEAT_WIDTH = 128 + 16 + 1 + 10;

  logic [BEAT_WIDTH-1:0] input_beat;
  logic [BEAT_WIDTH-1:0] head_beat;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic                  head_valid;
  logic                  skid_valid;
  logic [127:0]          head_data;
  logic [15:0]           head_keep;
  logic                  head_last;
  logic [9:0]            head_user;
  logic [2:0]            head_engine;
  logic [2:0]            skid_engine;
  logic [7:0][2:0]       credit;
  logic [7:0]            credit_return_q;

  logic                  accept;
  logic                  transfer;
  logic                  dispatch;
  logic                  head_from_input;
  logic                  head_from_skid;
  logic                  skid_load;
  logic                  head_valid_next;
  logic                  skid_valid_next;
  logic [7:0][2:0]       credit_next;
  logic [7:0][2:0]       credit_sum;
  logic                  idle_head_valid;
  logic                  idle_skid_valid;
  logic [2:0]            idle_engine;
  logic                  idle_dispatch;
  logic                  taken_to_head;
  logic                  taken_dispatch;
  logic [7:0]            ready_idle;
  logic [7:0]            ready_taken;
  logic [7:0]            ready_next;

  logic                  head_clk;
  logic                  skid_clk;
  logic                  beat_clk;
  logic                  keep_full;
  logic                  keep_contiguous;
  logic                  well_formed;
  logic [4:0]            keep_count;

  // Skid buffer
  assign input_beat = {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  assign {head_user, head_last, head_keep, head_data} = head_beat;
  assign head_engine = head_user[2:0];
  assign skid_engine = skid_beat[BEAT_WIDTH-8 -: 3];  // tuser[2:0] of the skid beat

  // The pin reaches only the port. Inside, a transfer is judged by the register, so no flop that
  // the reset does not clear has the asynchronously asserted reset in its enable or data cone.
  // While the pin is low and the register not yet cleared, a beat may be taken inside that the
  // source still holds, and the reset then clears it.
  assign s_axis_tready   = accept && rst_pin_n;
  assign transfer        = s_axis_tvalid && accept;
  assign dispatch        = head_valid && credit[head_engine] != 3'd0;
  assign head_from_skid  = skid_valid && dispatch;
  assign head_from_input = transfer && (!head_valid || dispatch);
  assign skid_load       = transfer && head_valid && !dispatch;

  assign head_valid_next = head_from_skid || head_from_input || (head_valid && !dispatch);
  assign skid_valid_next = skid_load || (skid_valid && !dispatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      accept        <= 1'b0;
    end else begin
      head_valid    <= head_valid_next;
      skid_valid    <= skid_valid_next;
      accept        <= !skid_valid_next;
    end
  end

  rxe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_skid || head_from_input),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= head_from_skid ? skid_beat : input_beat;
  end

  rxe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= input_beat;
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= credit_return;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      credit_next[k] = credit[k] + 3'(credit_return_q[k]) - 3'(dispatch && head_engine == 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // Engine ready flags
  // The flag for the next cycle is set when a beat for engine k taken then will find the head
  // free, or leaving, and a credit for k that the head beat does not use. Both outcomes of this
  // cycle's transfer are worked out from registers and the transfer selects one, because tvalid
  // and tuser arrive late in the cycle.
  always_comb begin
    idle_head_valid = head_from_skid || (head_valid && !dispatch);
    idle_skid_valid = skid_valid && !dispatch;
    idle_engine     = head_from_skid ? skid_engine : head_engine;
    idle_dispatch   = idle_head_valid && credit_next[idle_engine] != 3'd0;
    taken_to_head   = !head_valid || dispatch;
    taken_dispatch  = credit_next[s_axis_tuser[2:0]] != 3'd0;
    for (int k = 0; k < 8; k++) begin
      credit_sum[k]  = credit_next[k] + 3'(credit_return[k]);
      ready_idle[k]  = !idle_skid_valid && (!idle_head_valid || idle_dispatch)
                       && credit_sum[k] > 3'(idle_dispatch && idle_engine == 3'(k));
      ready_taken[k] = taken_to_head && taken_dispatch
                       && credit_sum[k] > 3'(s_axis_tuser[2:0] == 3'(k));
    end
    ready_next = transfer ? ready_taken : ready_idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_engine_ready <= '0;
    end else begin
      s_axis_engine_ready <= ready_next;
    end
  end

  // tkeep check
  // A beat is well formed when tkeep is all ones, or contiguous from byte 0 with tlast.
  always_comb begin
    keep_full       = &head_keep;
    keep_contiguous = 1'b1;
    keep_count      = '0;
    for (int i = 0; i < 15; i++) begin
      keep_contiguous = keep_contiguous && (head_keep[i] || !head_keep[i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      keep_count = keep_count + 5'(head_keep[i]);
    end
    well_formed = keep_full || (head_last && keep_contiguous);
  end

  // Dispatch register at the west end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      malformed  <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        beat_valid[k] <= dispatch && head_engine == 3'(k);
      end
      malformed <= dispatch && !well_formed;
    end
  end

  rxe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= head_data;
    beat_count <= well_formed ? keep_count : 5'd0;
    beat_last  <= head_last;
    beat_slot  <= head_user[8:3];
    beat_new   <= head_user[9];
    dropped    <= well_formed ? 5'd0 : keep_count;
  end

endmodule
