// Head DFA step over four 256x64 macros, one state per cycle.
// The next state selected from the 256 read bits goes straight back to the macro address pins, so the macros'
// address latch holds the state and a flop copy of the address feeds the stall path. Every other address source (the
// context load, the copy while no byte is stepped, the table access while halted) is chosen from flops before the
// read data arrives, which leaves a single 2:1 mux between the class select and the macros.
module rxe_head_step
  import rxe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  rxe_token_t  class_token,
  input  logic [15:0] class_one_hot,

  // Context load for the token behind
  input  logic        load,
  input  logic [7:0]  load_state,

  // Table access while halted
  input  logic        table_mode,
  input  logic [3:0]  table_enable,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [63:0] table_write_data,
  output logic [255:0] table_read_data,

  output rxe_token_t  head_token,
  output logic [7:0]  head_state,
  output logic        head_match,
  output logic        handoff,
  output logic [5:0]  entry_state
);

  logic [255:0] row;
  logic [15:0]  selected;
  logic [7:0]   address;
  logic [7:0]   address_copy;
  logic [7:0]   alternate;
  logic         use_alternate;
  logic         step;

  // Head macros, macro m holds classes 4m to 4m+3
  for (genvar m = 0; m < 4; m++) begin : g_macro
    rxe_sram_256x64 u_head_table (
      .clk         (clk),
      .chip_enable (table_mode ? table_enable[m] : 1'b1),
      .write_enable(table_mode && table_write),
      .address     (address),
      .write_data  (table_write_data),
      .read_data   (row[64*m +: 64])
    );
  end

  assign table_read_data = row;

  // Class select, an AND-OR tree on the one-hot class
  always_comb begin
    selected = '0;
    for (int c = 0; c < 16; c++) begin
      selected = selected | (row[16*c +: 16] & {16{class_one_hot[c]}});
    end
  end

  // Address
  assign step = class_token.valid && !class_token.empty;
  assign use_alternate = table_mode || load || !step;
  assign alternate = table_mode ? table_address : (load ? load_state : address_copy);
  assign address = use_alternate ? alternate : selected[7:0];

  always_ff @(posedge clk) begin
    address_copy <= address;
  end

  // Head result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_token.valid <= 1'b0;
    end else begin
      head_token.valid <= class_token.valid;
    end
  end

  always_ff @(posedge clk) begin
    head_token.empty <= class_token.empty;
    head_token.last <= class_token.last;
    head_token.slot <= class_token.slot;
    head_token.value <= class_token.value;
    head_match <= step && selected[8];
    handoff <= step && selected[9] && 32'(selected[15:10]) < TAIL_STATES;
    entry_state <= selected[15:10];
  end

  // State after the byte, kept across idle cycles for the context write-back
  always_ff @(posedge clk) begin
    if (class_token.valid) begin
      head_state <= step ? selected[7:0] : address_copy;
    end
  end

endmodule
