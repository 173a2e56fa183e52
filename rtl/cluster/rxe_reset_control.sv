// Reset synchronizers of both clock domains, the copies of their resets that assert on a clock
// edge, and the core reset's copy on pclk
module rxe_reset_control (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic engine_rst_in_n,
  output logic apb_port_rst_n,
  output logic apb_rst_n,
  output logic core_active_apb
);

  logic core_edge_rst_n;
  logic apb_edge_rst_n;

  // Own-domain resets: asynchronous assertion, release on the second edge of the own clock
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
    .rst_n       (apb_port_rst_n)
  );

  // Copies that assert on a clock edge
  // The APB access control drives the request toggle and the request registers, which presetn
  // does not clear, and the engines hold flops that their reset does not clear. Each takes its
  // reset through two more plain flops of its own clock, so that every flop behind it sees the
  // reset change on one edge, on a timed path. In test_mode the pins drive these copies directly.
  rxe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_apb_reset_edge (
    .clk (pclk),
    .d   (apb_port_rst_n),
    .q   (apb_edge_rst_n)
  );

  rxe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_edge (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_edge_rst_n)
  );

  assign apb_rst_n       = test_mode ? presetn : apb_edge_rst_n;
  assign engine_rst_in_n = test_mode ? rst_n : core_edge_rst_n;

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
