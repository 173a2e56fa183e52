// APB3 slave on pclk. An access is held in the request registers and announced to the core by
// flipping the request toggle, and apb_pready rises when the core's response toggle comes back
// equal to it. While the core is in reset, as seen through the synchronized copy of its reset,
// accesses end with apb_pslverr and no request is sent.
module rxe_apb_bridge (
  input  logic        pclk,
  // The APB reset as its synchronizer gives it, for the output registers, and its copy that
  // asserts on a pclk edge, for the access control. A presetn that falls between edges must
  // not reach issue, the enable of the toggle and the 51 request flops, which it does not clear.
  input  logic        apb_port_rst_n,
  input  logic        apb_rst_n,
  input  logic        core_active,

  input  logic        apb_psel,
  // apb_paddr[1:0] are ignored. apb_penable is not needed, because apb_pready rises at the
  // earliest in the cycle after an access is taken, which is always an access phase.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic [19:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request_toggle,
  output logic        request_write,
  output logic [17:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    DONE
  } state_t;

  // Covers a core reset release of two clk edges plus up to three pclk edges of synchronizer
  localparam logic [2:0] PATIENCE = 3'd6;

  state_t     state;
  logic [2:0] inactive_cycles;
  logic       response_toggle_sync;
  logic       outstanding;
  logic       start;
  logic       issue;
  logic       refuse;
  logic       answer;

  // Response toggle
  // Three stages, one more than the core reset's copy, so that a toggle moved by the core reset
  // itself is never seen here before the reset is.
  rxe_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_response_sync (
    .clk (pclk),
    .d   (response_toggle),
    .q   (response_toggle_sync)
  );

  assign outstanding = response_toggle_sync != request_toggle;

  // Access control
  // An access is taken from IDLE on psel, so one that starts while the APB reset is still
  // being released is not missed. It waits in HOLD while a request abandoned by an APB reset is
  // still being served, and while the core is in reset. A core reset that has just been
  // released shows here only some pclk cycles later, so an access is refused only after the
  // core has stayed in reset for PATIENCE cycles of its wait.
  assign start  = apb_rst_n && ((state == IDLE && apb_psel) || state == HOLD);
  assign issue  = start && core_active && !outstanding;
  assign refuse = apb_rst_n && !core_active
                  && ((start && inactive_cycles == PATIENCE) || state == WAIT);
  assign answer = apb_rst_n && core_active && state == WAIT && !outstanding;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || core_active || !start) begin
      inactive_cycles <= 3'd0;
    end else if (inactive_cycles != PATIENCE) begin
      inactive_cycles <= inactive_cycles + 3'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
    end else if (refuse || answer) begin
      state <= DONE;
    end else if (issue) begin
      state <= WAIT;
    end else if (start) begin
      state <= HOLD;
    end else if (state == DONE) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_port_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (refuse) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (answer) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= response_error;
      apb_prdata  <= response_rdata;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end
  end

  // Request toggle
  // It flips only when an access is issued and is cleared only while the core is in reset,
  // when the core side follows it instead of comparing. presetn never moves it, so an APB reset
  // alone cannot look like a new request. The clear comes at most four pclk cycles into a core
  // reset and reaches the core side well inside the eight-cycle minimum.
  always_ff @(posedge pclk) begin
    if (!core_active) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Request registers, held until the next access
  always_ff @(posedge pclk) begin
    if (issue) begin
      request_write   <= apb_pwrite;
      request_address <= apb_paddr[19:2];
      request_wdata   <= apb_pwdata;
    end
  end

endmodule
