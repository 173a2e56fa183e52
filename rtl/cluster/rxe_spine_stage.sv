// Mid-spine register stage of every path between the west end and the engines
module rxe_spine_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             engine_rst_in_n,
  output logic             engine_rst_n,

  // Beats to the engines
  input  logic [7:0]       beat_valid_in,
  input  logic [127:0]     beat_data_in,
  input  logic [4:0]       beat_count_in,
  input  logic             beat_last_in,
  input  logic [5:0]       beat_slot_in,
  input  logic             beat_new_in,
  input  logic             malformed_in,
  input  logic [4:0]       dropped_in,
  output logic [7:0]       beat_valid,
  output logic [127:0]     beat_data,
  output logic [4:0]       beat_count,
  output logic             beat_last,
  output logic [5:0]       beat_slot,
  output logic             beat_new,
  output logic             malformed,
  output logic [4:0]       dropped,

  // Credits from the engines
  input  logic [7:0]       credit_in,
  output logic [7:0]       credit,

  // Configuration requests
  input  logic [7:0]       request_engine_valid_in,
  input  logic             request_cluster_valid_in,
  input  logic             request_write_in,
  input  logic [13:0]      request_address_in,
  input  logic [31:0]      request_wdata_in,
  output logic [7:0]       request_engine_valid,
  output logic             request_cluster_valid,
  output logic             request_write,
  output logic [13:0]      request_address,
  output logic [31:0]      request_wdata,

  // Configuration replies
  input  logic [7:0]       engine_done,
  input  logic [7:0]       engine_error,
  input  logic [7:0][31:0] engine_rdata,
  input  logic             cluster_done,
  input  logic             cluster_error,
  input  logic [31:0]      cluster_rdata,
  output logic [8:0]       reply_done,
  output logic             reply_error,
  output logic [31:0]      reply_rdata
);

  logic        beat_clk;
  logic        request_clk;
  logic        error_any;
  logic [31:0] rdata_any;

  // Engine reset
  // The engines take their reset from this copy beside them. Its input is the core reset's copy
  // that asserts on a clk edge, so this flop never samples a reset that changes between edges.
  always_ff @(posedge clk) begin
    engine_rst_n <= engine_rst_in_n;
  end

  // Beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      malformed  <= 1'b0;
    end else begin
      beat_valid <= beat_valid_in;
      malformed  <= malformed_in;
    end
  end

  rxe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (|beat_valid_in),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= beat_data_in;
    beat_count <= beat_count_in;
    beat_last  <= beat_last_in;
    beat_slot  <= beat_slot_in;
    beat_new   <= beat_new_in;
    dropped    <= dropped_in;
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit_in;
    end
  end

  // Requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_engine_valid  <= '0;
      request_cluster_valid <= 1'b0;
    end else begin
      request_engine_valid  <= request_engine_valid_in;
      request_cluster_valid <= request_cluster_valid_in;
    end
  end

  rxe_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((|request_engine_valid_in) || request_cluster_valid_in),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= request_write_in;
    request_address <= request_address_in;
    request_wdata   <= request_wdata_in;
  end

  // Replies
  // Read data is masked by its done flag, so the OR over all targets carries only the one
  // that answered.
  always_comb begin
    error_any = cluster_done && cluster_error;
    rdata_any = cluster_done ? cluster_rdata : 32'h0000_0000;
    for (int k = 0; k < 8; k++) begin
      error_any = error_any || (engine_done[k] && engine_error[k]);
      rdata_any = rdata_any | (engine_done[k] ? engine_rdata[k] : 32'h0000_0000);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_done  <= '0;
      reply_error <= 1'b0;
      reply_rdata <= '0;
    end else begin
      reply_done  <= {cluster_done, engine_done};
      reply_error <= error_any;
      reply_rdata <= rdata_any;
    end
  end

endmodule
