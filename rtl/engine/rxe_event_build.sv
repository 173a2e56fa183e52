// Event build: joins the head and tail results of a byte and numbers it within its packet
module rxe_event_build
  import rxe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   head_valid,
  input  logic                   head_empty,
  input  logic                   head_last,
  input  logic [SLOT_BITS-1:0]   head_slot,
  input  logic [7:0]             head_value,
  input  logic [7:0]             head_state,
  input  logic                   head_match,
  input  logic [TAIL_STATES-1:0] accept_vector,

  output logic                   event_valid,
  output logic [EVENT_BITS-1:0]  event_data
);

  // Head result, delayed to meet the tail result
  logic                 tail_valid;
  logic                 tail_empty;
  logic                 tail_last;
  logic [SLOT_BITS-1:0] tail_slot;
  logic [7:0]           tail_value;
  logic [7:0]           tail_head_state;
  logic                 tail_head_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    tail_empty <= head_empty;
    tail_last <= head_last;
    tail_slot <= head_slot;
    tail_value <= head_value;
    tail_head_state <= head_state;
    tail_head_match <= head_match;
  end

  // Lowest accepting state
  logic       tail_match;
  logic [5:0] tail_state;

  always_comb begin
    tail_state = '0;
    for (int j = TAIL_STATES - 1; j >= 0; j--) begin
      if (accept_vector[j]) begin
        tail_state = 6'(j);
      end
    end
  end

  assign tail_match = |accept_vector;

  // Offset and packet number
  logic [15:0] offset;
  logic [14:0] packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      packet <= '0;
    end else if (tail_valid) begin
      if (tail_last) begin
        offset <= '0;
        packet <= packet + 15'd1;
      end else begin
        offset <= offset + 16'd1;
      end
    end
  end

  // Event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= tail_valid && !tail_empty && (tail_head_match || tail_match);
    end
  end

  always_ff @(posedge clk) begin
    event_data[EVENT_HEAD_MATCH] <= tail_head_match;
    event_data[EVENT_TAIL_MATCH] <= tail_match;
    event_data[EVENT_SLOT_LSB +: SLOT_BITS] <= tail_slot;
    event_data[EVENT_HEAD_STATE_LSB +: 8] <= tail_head_state;
    event_data[EVENT_TAIL_STATE_LSB +: 6] <= tail_state;
    event_data[EVENT_BYTE_LSB +: 8] <= tail_value;
    event_data[EVENT_OFFSET_LSB +: 16] <= offset;
    event_data[EVENT_PACKET_LSB +: 15] <= packet;
  end

endmodule
