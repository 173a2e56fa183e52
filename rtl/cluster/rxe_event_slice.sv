// Three-entry event slice beside an engine. evt_ready is a register that allows an event in
// the next cycle, so one event may still arrive after the slice has stopped granting; it is
// raised while the occupancy after this cycle plus the event already allowed leaves room for
// one more. That keeps one event per cycle flowing with at most one entry in use.
module rxe_event_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        evt_valid,
  input  logic [60:0] evt_data,
  output logic        evt_ready,

  output logic        out_valid,
  output logic [60:0] out_data,
  input  logic        out_pop
);

  logic [2:0][60:0] entry;
  logic [2:0]       entry_clk;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;

  assign count_next = count + 2'(evt_valid) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 2'd0;
      out_valid     <= 1'b0;
      evt_ready     <= 1'b0;
    end else begin
      if (evt_valid) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (out_pop) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      count     <= count_next;
      out_valid <= count_next != 2'd0;
      evt_ready <= 3'(count_next) + 3'(evt_ready) <= 3'd2;
    end
  end

  // Entries
  for (genvar i = 0; i < 3; i++) begin : g_entry
    rxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (evt_valid && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= evt_data;
    end
  end

  always_comb begin
    case (read_pointer)
      2'd1:    out_data = entry[1];
      2'd2:    out_data = entry[2];
      default: out_data = entry[0];
    endcase
  end

endmodule
