// Reset synchronizers of both clock domains and the core reset's copy on pclk
module rxe_reset_control (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic core_active_apb
);

  // Own-domain resets
  rxe_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  rxe_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // The core reset reaches the APB logic through plain flops, so it asserts there on a pclk
  // edge and every flop behind apb_pready and apb_pslverr sees it in the same cycle.
  rxe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_to_apb (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_active_apb)
  );

endmodule
