// Cluster registers and statistics at the east end, beside the arbiter. Each engine's events,
// full-FIFO cycles and peak occupancy are counted from the arbiter's transfer pulses and
// occupancy copies, and the ingress reports malformed beats through the spine. Requests come
// from the configuration bus and are answered one cycle after their input register.
module rxe_statistics (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [7:0]      event_taken,
  input  logic [7:0][4:0] occupancy,
  input  logic            malformed,
  input  logic [4:0]      dropped,

  input  logic            request_valid,
  input  logic            request_write,
  input  logic [13:0]     request_address,
  input  logic            request_wdata_bit0,
  output logic            reply_done,
  output logic            reply_error,
  output logic [31:0]     reply_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4531;

  // Word addresses within the cluster space
  localparam logic [13:0] ADDRESS_ID         = 14'h0000;
  localparam logic [13:0] ADDRESS_CONFIG     = 14'h0001;
  localparam logic [13:0] ADDRESS_STAT_CLEAR = 14'h0002;
  localparam logic [13:0] ADDRESS_MALFORMED  = 14'h0004;
  localparam logic [13:0] ADDRESS_DROPPED    = 14'h0005;
  localparam logic [8:0]  ENGINE_BLOCK       = 9'h002;

  logic             malformed_q;
  logic [4:0]       dropped_q;
  logic             request_valid_q;
  logic             request_write_q;
  logic [13:0]      request_address_q;
  logic             request_wdata_bit0_q;
  logic             clear;
  logic [31:0]      malformed_beats;
  logic [31:0]      dropped_bytes;
  logic [7:0][31:0] events;
  logic [7:0][31:0] full_cycles;
  logic [7:0][4:0]  peak_occupancy;
  logic [2:0]       engine;
  logic [1:0]       engine_register;
  logic             readable;
  logic [31:0]      read_value;
  logic             write_accepted;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_q     <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      malformed_q     <= malformed;
      request_valid_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    dropped_q <= dropped;
    if (request_valid) begin
      request_write_q      <= request_write;
      request_address_q    <= request_address;
      request_wdata_bit0_q <= request_wdata_bit0;
    end
  end

  assign clear = request_valid_q && request_write_q && request_address_q == ADDRESS_STAT_CLEAR
                 && request_wdata_bit0_q;

  // Ingress counters
  rxe_stat_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (1)
  ) u_malformed_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (malformed_q),
    .step      (1'b1),
    .count     (malformed_beats)
  );

  rxe_stat_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (5)
  ) u_dropped_bytes (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (malformed_q),
    .step      (dropped_q),
    .count     (dropped_bytes)
  );

  // Engine counters
  for (genvar k = 0; k < 8; k++) begin : g_engine
    rxe_stat_counter #(
      .WIDTH      (32),
      .STEP_WIDTH (1)
    ) u_events (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (clear),
      .increment (event_taken[k]),
      .step      (1'b1),
      .count     (events[k])
    );

    rxe_stat_counter #(
      .WIDTH      (32),
      .STEP_WIDTH (1)
    ) u_full_cycles (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (clear),
      .increment (occupancy[k] == 5'd16),
      .step      (1'b1),
      .count     (full_cycles[k])
    );

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        peak_occupancy[k] <= 5'd0;
      end else if (occupancy[k] > peak_occupancy[k]) begin
        peak_occupancy[k] <= occupancy[k];
      end
    end
  end

  // Register decode
  // Engine k's block starts at word 0x40 + 4k: EVENTS, FULL_CYCLES, PEAK_OCCUPANCY and a hole.
  assign engine          = request_address_q[4:2];
  assign engine_register = request_address_q[1:0];

  always_comb begin
    readable   = 1'b1;
    read_value = 32'h0000_0000;
    if (request_address_q[13:5] == ENGINE_BLOCK) begin
      case (engine_register)
        2'd0:    read_value = events[engine];
        2'd1:    read_value = full_cycles[engine];
        2'd2:    read_value = {27'd0, peak_occupancy[engine]};
        default: readable   = 1'b0;
      endcase
    end else begin
      case (request_address_q)
        ADDRESS_ID:        read_value = ID_VALUE;
        ADDRESS_CONFIG:    read_value = {20'd0, 4'd8, 8'(rxe_pkg::TAIL_STATES)};
        ADDRESS_MALFORMED: read_value = malformed_beats;
        ADDRESS_DROPPED:   read_value = dropped_bytes;
        default:           readable   = 1'b0;
      endcase
    end
  end

  assign write_accepted = request_address_q == ADDRESS_STAT_CLEAR;

  // Reply register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_done  <= 1'b0;
      reply_error <= 1'b0;
      reply_rdata <= '0;
    end else begin
      reply_done  <= request_valid_q;
      reply_error <= request_valid_q && (request_write_q ? !write_accepted : !readable);
      reply_rdata <= (request_valid_q && !request_write_q && readable) ? read_value : 32'h0000_0000;
    end
  end

endmodule
