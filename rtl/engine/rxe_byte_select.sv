// Byte select: takes one byte per cycle from the head beat and issues it as a token.
// The first token of a packet waits until the context unit has decided how the packet starts, and no token leaves
// while the result FIFO lacks room for the events already under way. A zero-byte last beat becomes an empty token, so
// that the packet boundary passes down the pipeline, and any other zero-byte beat is dropped here.
module rxe_byte_select
  import rxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Head beat
  input  logic                 head_valid,
  input  logic [127:0]         head_data,
  input  logic [4:0]           head_count,
  input  logic                 head_last,
  output logic                 pop,

  // Packet start decision
  input  logic                 decided,
  input  logic                 decided_swap,
  input  logic [SLOT_BITS-1:0] decided_slot,
  input  logic                 halt_block,
  output logic                 start_taken,

  input  logic                 room,

  // Class table read
  output logic                 class_read,
  output logic [7:0]           class_address,

  output rxe_token_t           select_token,
  output logic                 select_load,
  output logic                 at_packet_start
);

  logic [3:0]           byte_index;
  logic [SLOT_BITS-1:0] packet_slot;
  logic                 zero;
  logic                 final_byte;
  logic                 produces_token;
  logic                 may_start;
  logic                 issue;
  logic                 token_last;
  logic [7:0]           value;

  assign zero = head_count == 5'd0;
  assign final_byte = zero || {1'b0, byte_index} == head_count - 5'd1;
  assign produces_token = !zero || head_last;
  assign may_start = !at_packet_start || (decided && !halt_block);
  assign issue = head_valid && produces_token && room && may_start;
  assign token_last = head_last && final_byte;

  assign pop = (issue && final_byte) || (head_valid && zero && !head_last);
  assign start_taken = issue && at_packet_start;

  assign value = head_data[8*byte_index +: 8];
  assign class_read = issue && !zero;
  assign class_address = value;

  // Position in the beat and packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index <= '0;
      at_packet_start <= 1'b1;
    end else begin
      if (issue) begin
        byte_index <= final_byte ? 4'd0 : byte_index + 4'd1;
        at_packet_start <= token_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_taken) begin
      packet_slot <= decided_slot;
    end
  end

  // Token register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_token.valid <= 1'b0;
      select_load <= 1'b0;
    end else begin
      select_token.valid <= issue;
      select_load <= start_taken && decided_swap;
    end
  end

  always_ff @(posedge clk) begin
    select_token.empty <= zero;
    select_token.last <= token_last;
    select_token.slot <= at_packet_start ? decided_slot : packet_slot;
    select_token.value <= value;
  end

endmodule
