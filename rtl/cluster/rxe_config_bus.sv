// Core side of the APB bridge and head of the configuration bus. A change of the synchronized
// request toggle takes the request registers of the pclk side and launches the access to one
// engine, to all engines (broadcast write) or to the cluster registers. The replies that come
// back along the spine are collected until every target has answered, and the response toggle
// is then set equal to the request toggle.
module rxe_config_bus (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [17:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        response_toggle,
  output logic        response_error,
  output logic [31:0] response_rdata,

  output logic [7:0]  bus_engine_valid,
  output logic        bus_cluster_valid,
  output logic        bus_write,
  output logic [13:0] bus_address,
  output logic [31:0] bus_wdata,

  input  logic [8:0]  reply_done,
  input  logic        reply_error,
  input  logic [31:0] reply_rdata
);

  localparam logic [3:0] TARGET_BROADCAST = 4'd8;
  localparam logic [3:0] TARGET_CLUSTER   = 4'd9;

  logic        request_toggle_sync;
  logic        seen_toggle;
  logic        detect;
  logic        launch;
  logic [17:0] address;
  logic [3:0]  target;
  logic [7:0]  engine_hit;
  logic        cluster_hit;
  logic        refused;
  logic [8:0]  reply_done_q;
  logic        reply_error_q;
  logic [31:0] reply_rdata_q;
  logic        busy;
  logic [8:0]  pending;
  logic        error_seen;
  logic [31:0] rdata_seen;
  logic        complete;

  rxe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_toggle_sync)
  );

  assign detect = request_toggle_sync != seen_toggle;

  // Toggle handshake
  // In reset both toggles follow the synchronized request toggle instead of clearing. A request
  // that was in flight when the reset came is thereby dropped, never served after the reset,
  // and the pclk side finds the handshake idle once the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_toggle     <= request_toggle_sync;
      response_toggle <= request_toggle_sync;
    end else begin
      if (detect) begin
        seen_toggle <= request_toggle_sync;
      end
      if (complete) begin
        response_toggle <= seen_toggle;
      end
    end
  end

  // Request capture
  // The pclk side wrote these registers on the edge that flipped the toggle, so they are
  // stable two core cycles before the synchronized toggle shows the change.
  always_ff @(posedge clk) begin
    if (detect) begin
      bus_write <= request_write;
      address   <= request_address;
      bus_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= detect;
    end
  end

  // Target decode
  assign target      = address[17:14];
  assign bus_address = address[13:0];
  assign cluster_hit = target == TARGET_CLUSTER;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      engine_hit[k] = target == 4'(k) || (target == TARGET_BROADCAST && bus_write);
    end
  end

  assign refused           = !(|engine_hit) && !cluster_hit;
  assign bus_engine_valid  = launch ? engine_hit : 8'h00;
  assign bus_cluster_valid = launch && cluster_hit;

  // Reply collection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_done_q  <= '0;
      reply_error_q <= 1'b0;
      reply_rdata_q <= '0;
    end else begin
      reply_done_q  <= reply_done;
      reply_error_q <= reply_error;
      reply_rdata_q <= reply_rdata;
    end
  end

  assign complete = busy && pending == 9'h000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      pending    <= '0;
      error_seen <= 1'b0;
      rdata_seen <= '0;
    end else if (launch) begin
      busy       <= 1'b1;
      pending    <= {cluster_hit, engine_hit};
      error_seen <= refused;
      rdata_seen <= '0;
    end else if (complete) begin
      busy <= 1'b0;
    end else if (busy) begin
      pending    <= pending & ~reply_done_q;
      error_seen <= error_seen || reply_error_q;
      rdata_seen <= rdata_seen | reply_rdata_q;
    end
  end

  // Response registers, read on pclk once the response toggle has crossed
  always_ff @(posedge clk) begin
    if (complete) begin
      response_error <= error_seen;
      response_rdata <= (error_seen || bus_write) ? 32'h0000_0000 : rdata_seen;
    end
  end

endmodule
