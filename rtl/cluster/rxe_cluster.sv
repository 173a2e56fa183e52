// The Linhares-RXE cluster holds eight rxe_engine partitions along a west-to-east spine, with
// the ingress dispatch and the APB bridge at the west end, event slices beside the engines, and
// the event arbiter and statistics at the east end. Every path along the spine is registered
// at the west end, at mid-spine and at the engine's own pins.
module rxe_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [9:0]   s_axis_tuser,
  output logic [7:0]   s_axis_engine_ready,

  output logic         m_evt_valid,
  input  logic         m_evt_ready,
  output logic [63:0]  m_evt_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [19:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // scan_in[35:32] feed the top's own chains, which are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_port_rst_n;
  logic apb_rst_n;
  logic core_active_apb;
  logic engine_rst_in_n;
  logic engine_rst_n;

  // APB handshake
  logic        request_toggle;
  logic        request_write;
  logic [17:0] request_address;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_rdata;

  // Configuration bus
  logic [7:0]       bus_engine_valid;
  logic             bus_cluster_valid;
  logic             bus_write;
  logic [13:0]      bus_address;
  logic [31:0]      bus_wdata;
  logic [7:0]       cfg_valid;
  logic             cluster_valid;
  logic             cfg_write;
  logic [13:0]      cfg_address;
  logic [31:0]      cfg_wdata;
  logic [7:0]       cfg_done;
  logic [7:0]       cfg_error;
  logic [7:0][31:0] cfg_rdata;
  logic             cluster_done;
  logic             cluster_error;
  logic [31:0]      cluster_rdata;
  logic [8:0]       reply_done;
  logic             reply_error;
  logic [31:0]      reply_rdata;

  // Ingress
  logic [7:0]   west_valid;
  logic [127:0] west_data;
  logic [4:0]   west_count;
  logic         west_last;
  logic [5:0]   west_slot;
  logic         west_new;
  logic         west_malformed;
  logic [4:0]   west_dropped;
  logic [7:0]   in_valid;
  logic [127:0] in_data;
  logic [4:0]   in_count;
  logic         in_last;
  logic [5:0]   in_slot;
  logic         in_new;
  logic         malformed;
  logic [4:0]   dropped;
  logic [7:0]   in_credit;
  logic [7:0]   credit_return;

  // Events
  logic [7:0]       evt_valid;
  logic [7:0]       evt_ready;
  logic [7:0][60:0] evt_data;
  logic [7:0][4:0]  evt_occupancy;
  logic [7:0]       slice_valid;
  logic [7:0][60:0] slice_data;
  logic [7:0]       slice_pop;
  logic [7:0][4:0]  occupancy;
  logic [7:0]       event_taken;

  rxe_reset_control u_reset_control (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .engine_rst_in_n (engine_rst_in_n),
    .apb_port_rst_n  (apb_port_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_active_apb (core_active_apb)
  );

  // West end
  rxe_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .apb_port_rst_n  (apb_port_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_active     (core_active_apb),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  rxe_config_bus u_config_bus (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .response_toggle   (response_toggle),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .bus_engine_valid  (bus_engine_valid),
    .bus_cluster_valid (bus_cluster_valid),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_wdata         (bus_wdata),
    .reply_done        (reply_done),
    .reply_error       (reply_error),
    .reply_rdata       (reply_rdata)
  );

  rxe_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rst_pin_n           (rst_n),
    .scan_en             (scan_en),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_engine_ready (s_axis_engine_ready),
    .credit_return       (credit_return),
    .beat_valid          (west_valid),
    .beat_data           (west_data),
    .beat_count          (west_count),
    .beat_last           (west_last),
    .beat_slot           (west_slot),
    .beat_new            (west_new),
    .malformed           (west_malformed),
    .dropped             (west_dropped)
  );

  // Mid-spine
  rxe_spine_stage u_spine_stage (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .engine_rst_in_n          (engine_rst_in_n),
    .engine_rst_n             (engine_rst_n),
    .beat_valid_in            (west_valid),
    .beat_data_in             (west_data),
    .beat_count_in            (west_count),
    .beat_last_in             (west_last),
    .beat_slot_in             (west_slot),
    .beat_new_in              (west_new),
    .malformed_in             (west_malformed),
    .dropped_in               (west_dropped),
    .beat_valid               (in_valid),
    .beat_data                (in_data),
    .beat_count               (in_count),
    .beat_last                (in_last),
    .beat_slot                (in_slot),
    .beat_new                 (in_new),
    .malformed                (malformed),
    .dropped                  (dropped),
    .credit_in                (in_credit),
    .credit                   (credit_return),
    .request_engine_valid_in  (bus_engine_valid),
    .request_cluster_valid_in (bus_cluster_valid),
    .request_write_in         (bus_write),
    .request_address_in       (bus_address),
    .request_wdata_in         (bus_wdata),
    .request_engine_valid     (cfg_valid),
    .request_cluster_valid    (cluster_valid),
    .request_write            (cfg_write),
    .request_address          (cfg_address),
    .request_wdata            (cfg_wdata),
    .engine_done              (cfg_done),
    .engine_error             (cfg_error),
    .engine_rdata             (cfg_rdata),
    .cluster_done             (cluster_done),
    .cluster_error            (cluster_error),
    .cluster_rdata            (cluster_rdata),
    .reply_done               (reply_done),
    .reply_error              (reply_error),
    .reply_rdata              (reply_rdata)
  );

  // Engines
  rxe_engine u_engine0 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .in_valid      (in_valid[0]),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_slot       (in_slot),
    .in_new        (in_new),
    .in_credit     (in_credit[0]),
    .evt_valid     (evt_valid[0]),
    .evt_ready     (evt_ready[0]),
    .evt_data      (evt_data[0]),
    .evt_occupancy (evt_occupancy[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[0]),
    .cfg_error     (cfg_error[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  rxe_engine u_engine1 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .in_valid      (in_valid[1]),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_slot       (in_slot),
    .in_new        (in_new),
    .in_credit     (in_credit[1]),
    .evt_valid     (evt_valid[1]),
    .evt_ready     (evt_ready[1]),
    .evt_data      (evt_data[1]),
    .evt_occupancy (evt_occupancy[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[1]),
    .cfg_error     (cfg_error[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  rxe_engine u_engine2 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .in_valid      (in_valid[2]),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_slot       (in_slot),
    .in_new        (in_new),
    .in_credit     (in_credit[2]),
    .evt_valid     (evt_valid[2]),
    .evt_ready     (evt_ready[2]),
    .evt_data      (evt_data[2]),
    .evt_occupancy (evt_occupancy[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[2]),
    .cfg_error     (cfg_error[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  rxe_engine u_engine3 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .in_valid      (in_valid[3]),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_slot       (in_slot),
    .in_new        (in_new),
    .in_credit     (in_credit[3]),
    .evt_valid     (evt_valid[3]),
    .evt_ready     (evt_ready[3]),
    .evt_data      (evt_data[3]),
    .evt_occupancy (evt_occupancy[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[3]),
    .cfg_error     (cfg_error[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  rxe_engine u_engine4 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .in_valid      (in_valid[4]),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_slot       (in_slot),
    .in_new        (in_new),
    .in_credit     (in_credit[4]),
    .evt_valid     (evt_valid[4]),
    .evt_ready     (evt_ready[4]),
    .evt_data      (evt_data[4]),
    .evt_occupancy (evt_occupancy[4]),
    .cfg_valid     (cfg_valid[4]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[4]),
    .cfg_error     (cfg_error[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  rxe_engine u_engine5 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .in_valid      (in_valid[5]),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_slot       (in_slot),
    .in_new        (in_new),
    .in_credit     (in_credit[5]),
    .evt_valid     (evt_valid[5]),
    .evt_ready     (evt_ready[5]),
    .evt_data      (evt_data[5]),
    .evt_occupancy (evt_occupancy[5]),
    .cfg_valid     (cfg_valid[5]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[5]),
    .cfg_error     (cfg_error[5]),
    .cfg_rdata     (cfg_rdata[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  rxe_engine u_engine6 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .in_valid      (in_valid[6]),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_slot       (in_slot),
    .in_new        (in_new),
    .in_credit     (in_credit[6]),
    .evt_valid     (evt_valid[6]),
    .evt_ready     (evt_ready[6]),
    .evt_data      (evt_data[6]),
    .evt_occupancy (evt_occupancy[6]),
    .cfg_valid     (cfg_valid[6]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[6]),
    .cfg_error     (cfg_error[6]),
    .cfg_rdata     (cfg_rdata[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  rxe_engine u_engine7 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .in_valid      (in_valid[7]),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_slot       (in_slot),
    .in_new        (in_new),
    .in_credit     (in_credit[7]),
    .evt_valid     (evt_valid[7]),
    .evt_ready     (evt_ready[7]),
    .evt_data      (evt_data[7]),
    .evt_occupancy (evt_occupancy[7]),
    .cfg_valid     (cfg_valid[7]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[7]),
    .cfg_error     (cfg_error[7]),
    .cfg_rdata     (cfg_rdata[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  assign scan_out[35:32] = 4'b0000;

  // Event slices beside the engines
  for (genvar k = 0; k < 8; k++) begin : g_slice
    rxe_event_slice u_event_slice (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .evt_valid (evt_valid[k]),
      .evt_data  (evt_data[k]),
      .evt_ready (evt_ready[k]),
      .out_valid (slice_valid[k]),
      .out_data  (slice_data[k]),
      .out_pop   (slice_pop[k])
    );
  end

  // East end
  rxe_event_arbiter u_event_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slice_valid   (slice_valid),
    .slice_data    (slice_data),
    .slice_pop     (slice_pop),
    .evt_occupancy (evt_occupancy),
    .occupancy     (occupancy),
    .m_evt_valid   (m_evt_valid),
    .m_evt_ready   (m_evt_ready),
    .m_evt_data    (m_evt_data),
    .event_taken   (event_taken)
  );

  rxe_statistics u_statistics (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .scan_en            (scan_en),
    .event_taken        (event_taken),
    .occupancy          (occupancy),
    .malformed          (malformed),
    .dropped            (dropped),
    .request_valid      (cluster_valid),
    .request_write      (cfg_write),
    .request_address    (cfg_address),
    .request_wdata_bit0 (cfg_wdata[0]),
    .reply_done         (cluster_done),
    .reply_error        (cluster_error),
    .reply_rdata        (cluster_rdata)
  );

endmodule
