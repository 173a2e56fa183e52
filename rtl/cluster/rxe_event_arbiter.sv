// Eight-way round-robin arbiter at the east end. The grant depends only on the slices' valid
// flags and the registered skid flag, never on m_evt_ready, so the path from a slice to the
// grant and back to the slice does not carry the output delay. The m_evt registers take the
// granted event with the engine number in bits [63:61], and a skid register holds one granted
// event while m_evt_ready is low.
module rxe_event_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       slice_valid,
  input  logic [7:0][60:0] slice_data,
  output logic [7:0]       slice_pop,

  input  logic [7:0][4:0]  evt_occupancy,
  output logic [7:0][4:0]  occupancy,

  output logic             m_evt_valid,
  input  logic             m_evt_ready,
  output logic [63:0]      m_evt_data,

  output logic [7:0]       event_taken
);

  logic [7:0]  above_last;
  logic [7:0]  request_above;
  logic [7:0]  grant;
  logic        granted;
  logic [2:0]  grant_engine;
  logic [60:0] grant_data;
  logic [63:0] grant_event;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        output_free;
  logic        output_clk;
  logic        skid_clk;

  // Round robin
  // above_last marks the engines after the last one served. The lowest requesting engine among
  // them wins, else the lowest requesting engine overall. The skid flag gates only the pops, so
  // its load stays off the grant logic.
  assign request_above = slice_valid & above_last;
  assign grant         = request_above != 8'h00 ? request_above & (~request_above + 8'd1)
                                                : slice_valid & (~slice_valid + 8'd1);
  assign granted       = slice_valid != 8'h00 && !skid_valid;
  assign slice_pop     = skid_valid ? 8'h00 : grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 8'hFE;
    end else if (granted) begin
      above_last <= ~(grant | (grant - 8'd1));
    end
  end

  always_comb begin
    grant_engine = 3'd0;
    grant_data   = '0;
    for (int k = 0; k < 8; k++) begin
      grant_engine = grant_engine | (grant[k] ? 3'(k) : 3'd0);
      grant_data   = grant_data | (grant[k] ? slice_data[k] : 61'd0);
    end
  end

  assign grant_event = {grant_engine, grant_data};

  // Output and skid registers
  // m_evt_ready arrives late, so it only enables the output register's clock gate and steers
  // the two valid flags. The skid register loads whenever it is empty, which is harmless
  // because its contents count only once skid_valid is set.
  assign output_free = !m_evt_valid || m_evt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_evt_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (output_free) begin
      m_evt_valid <= skid_valid || granted;
      skid_valid  <= 1'b0;
    end else if (granted) begin
      skid_valid <= 1'b1;
    end
  end

  rxe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_evt_data <= skid_valid ? skid_data : grant_event;
  end

  rxe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= grant_event;
  end

  // Transfer pulses and occupancy copies for the statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_taken <= '0;
      occupancy   <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        event_taken[k] <= m_evt_valid && m_evt_ready && m_evt_data[63:61] == 3'(k);
      end
      occupancy <= evt_occupancy;
    end
  end

endmodule
