// Ingress beat FIFO with its packet start queue and credit return.
// Beats are registered at the pins and written into one of four entries. The slot and new-flow flag of every
// packet's first beat go into a start queue of their own, which the context unit reads ahead of the bytes. When that
// queue is empty, the first beat in the pin register is offered directly, so that its context read is issued in the
// same cycle as its FIFO write.
module rxe_ingress_fifo
  import rxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Ports
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  input  logic [4:0]           in_count,
  input  logic                 in_last,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_new,
  output logic                 in_credit,

  // Head beat
  output logic                 head_valid,
  output logic [127:0]         head_data,
  output logic [4:0]           head_count,
  output logic                 head_last,
  input  logic                 pop,

  // Packet starts
  output logic                 start_valid,
  output logic [SLOT_BITS-1:0] start_slot,
  output logic                 start_new,
  input  logic                 start_pop,

  input  logic                 initialized
);

  // Pin registers
  logic                 pin_valid;
  logic [127:0]         pin_data;
  logic [4:0]           pin_count;
  logic                 pin_last;
  logic [SLOT_BITS-1:0] pin_slot;
  logic                 pin_new;
  logic                 expect_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= in_data;
    pin_count <= in_count;
    pin_last <= in_last;
    pin_slot <= in_slot;
    pin_new <= in_new;
  end

  // First beat of a packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
    end else if (pin_valid) begin
      expect_first <= pin_last;
    end
  end

  // Beat entries
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fill;
  wire  [127:0] entry_data  [INGRESS_DEPTH];
  wire  [4:0]   entry_count [INGRESS_DEPTH];
  wire          entry_last  [INGRESS_DEPTH];

  for (genvar i = 0; i < INGRESS_DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = pin_valid && write_pointer == i;

    rxe_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [127:0] stored_data;
    logic [4:0]   stored_count;
    logic         stored_last;

    always_ff @(posedge entry_clk) begin
      stored_data <= pin_data;
      stored_count <= pin_count;
      stored_last <= pin_last;
    end

    assign entry_data[i] = stored_data;
    assign entry_count[i] = stored_count;
    assign entry_last[i] = stored_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (pin_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + 3'(pin_valid) - 3'(pop);
    end
  end

  assign head_valid = fill != 3'd0;
  assign head_data = entry_data[read_pointer];
  assign head_count = entry_count[read_pointer];
  assign head_last = entry_last[read_pointer];

  // Start queue
  logic                 pin_start;
  logic                 queue_push;
  logic                 queue_pop;
  logic [1:0]           queue_write_pointer;
  logic [1:0]           queue_read_pointer;
  logic [2:0]           queue_fill;
  logic [SLOT_BITS-1:0] queue_slot [INGRESS_DEPTH];
  logic                 queue_new  [INGRESS_DEPTH];

  assign pin_start = pin_valid && expect_first;
  assign queue_pop = start_pop && queue_fill != 3'd0;
  assign queue_push = pin_start && !(start_pop && queue_fill == 3'd0);

  assign start_valid = queue_fill != 3'd0 || pin_start;
  assign start_slot = queue_fill != 3'd0 ? queue_slot[queue_read_pointer] : pin_slot;
  assign start_new = queue_fill != 3'd0 ? queue_new[queue_read_pointer] : pin_new;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_write_pointer] <= pin_slot;
      queue_new[queue_write_pointer] <= pin_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_fill <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_fill <= queue_fill + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Credits, four after initialization and one per freed entry
  logic [2:0] initial_credits;
  logic       credit;

  assign credit = pop || (initialized && initial_credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 3'd4;
      in_credit <= 1'b0;
    end else begin
      if (initialized && !pop && initial_credits != 3'd0) begin
        initial_credits <= initial_credits - 3'd1;
      end
      in_credit <= credit;
    end
  end

endmodule
