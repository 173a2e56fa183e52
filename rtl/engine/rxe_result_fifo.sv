// Result FIFO of 16 events with the event output register.
// An event goes straight into the output register when the FIFO is empty and the spine grants the cycle, otherwise
// into the FIFO. The grant on evt_ready is used in its own cycle, through one gate into the output register, because
// it allows a send in the next cycle only. The room flag tells the byte select whether the events of every token under
// way still fit.
module rxe_result_fifo
  import rxe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      event_valid,
  input  logic [EVENT_BITS-1:0]     event_data,

  output logic                      evt_valid,
  input  logic                      evt_ready,
  output logic [EVENT_BITS-1:0]     evt_data,
  output logic [OCCUPANCY_BITS-1:0] evt_occupancy,

  output logic                      room
);

  // Tokens in the byte select, class, head, tail and event stages, and the one being issued
  localparam int UNDER_WAY = 6;

  logic [3:0]                write_pointer;
  logic [3:0]                read_pointer;
  logic [OCCUPANCY_BITS-1:0] fill;
  logic [OCCUPANCY_BITS-1:0] fill_next;
  wire  [EVENT_BITS-1:0]     entry [RESULT_DEPTH];
  logic                      filled;
  logic                      push;
  logic                      pop;

  assign filled = fill != '0;
  assign pop = evt_ready && filled;
  assign push = event_valid && !(evt_ready && !filled);
  assign fill_next = fill + OCCUPANCY_BITS'(push) - OCCUPANCY_BITS'(pop);

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = push && write_pointer == i;

    rxe_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [EVENT_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= event_data;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      room <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill_next;
      room <= fill_next <= OCCUPANCY_BITS'(RESULT_DEPTH - UNDER_WAY);
      evt_valid <= evt_ready && (filled || event_valid);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    evt_data <= filled ? entry[read_pointer] : event_data;
  end

  assign evt_occupancy = fill;

endmodule
