// Class table read: registers the head class one-hot and each tail state's admit bit
module rxe_class_read
  import rxe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  rxe_token_t                    select_token,
  input  logic                          select_load,
  input  logic                          class_read,
  input  logic [7:0]                    class_address,

  // Table access while halted
  input  logic                          table_mode,
  input  logic                          table_enable,
  input  logic                          table_write,
  input  logic [7:0]                    table_address,
  input  logic [31:0]                   table_write_data,
  output logic [31:0]                   table_read_data,

  input  rxe_state_cfg_t [TAIL_STATES-1:0] state_cfg,

  output rxe_token_t                    class_token,
  output logic                          class_load,
  output logic [15:0]                   class_one_hot,
  output logic [TAIL_STATES-1:0]        admit
);

  logic [31:0] entry;
  logic [31:0] member;

  rxe_sram_256x32 u_class_table (
    .clk         (clk),
    .chip_enable (table_mode ? table_enable : class_read),
    .write_enable(table_mode && table_write),
    .address     (table_mode ? table_address : class_address),
    .write_data  (table_write_data),
    .read_data   (entry)
  );

  assign table_read_data = entry;
  assign member = {8'hff, entry[27:4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_token.valid <= 1'b0;
      class_load <= 1'b0;
    end else begin
      class_token.valid <= select_token.valid;
      class_load <= select_load;
    end
  end

  always_ff @(posedge clk) begin
    class_token.empty <= select_token.empty;
    class_token.last <= select_token.last;
    class_token.slot <= select_token.slot;
    class_token.value <= select_token.value;
  end

  // Head class, decoded early for the head select
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      class_one_hot[c] <= entry[3:0] == 4'(c);
    end
  end

  // Admit bits, selects of 24 and above take every byte
  for (genvar j = 0; j < TAIL_STATES; j++) begin : g_admit
    logic [4:0] class_select;

    assign class_select = state_cfg[j].class_select;

    always_ff @(posedge clk) begin
      admit[j] <= member[class_select];
    end
  end

endmodule
