// Statistics counter on its own clock gate, cleared by reset or by STAT_CLEAR
module rxe_stat_counter #(
  parameter int WIDTH      = 32,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  increment,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic count_clk;

  rxe_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || increment),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // A clear wins over an increment in the same cycle
  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + WIDTH'(step);
    end
  end

endmodule
