// Reset synchronizer: asynchronous assertion, release on the second clock edge
module rxe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The pin drives the reset in test mode, because these two flops have no scan twin
  assign rst_n = test_mode ? async_rst_n : stage[1];

endmodule
