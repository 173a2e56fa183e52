// APB bridge and configuration bus across a presetn whose copies reach the bridge's flops at different times
module rxe_reset_spread_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.02;
  localparam int RESET_MIN_PCLK = 8;
  localparam int SETTLE_PCLK = 12;
  localparam int AFTER_RESET_PCLK = 40;
  localparam int APB_TIMEOUT = 200;
  localparam int REPLY_CYCLES = 4;

  // Bridge copies: the request toggle, request_write with request_address, and request_wdata
  localparam int COPIES = 3;
  localparam int TOGGLE = 0;
  localparam int ADDRESS = 1;
  localparam int DATA = 2;

  localparam logic [19:0] ADDRESS_A = 20'h2_0040;
  localparam logic [31:0] DATA_A = 32'h0000_AAAA;
  localparam logic [19:0] ADDRESS_B = 20'h5_048C;
  localparam logic [31:0] DATA_B = 32'h0000_BBBB;
  localparam logic [55:0] LAUNCH_A = {1'b0, 8'b0000_0100, 1'b1, 14'h0010, DATA_A};
  localparam logic [55:0] LAUNCH_B = {1'b0, 8'b0010_0000, 1'b1, 14'h0123, DATA_B};

  logic clk = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [19:0] apb_paddr;
  logic [31:0] apb_pwdata;

  logic test_mode = 0;
  wire core_rst_n;
  wire engine_rst_in_n;
  wire apb_port_rst_n;
  wire apb_rst_n;
  wire core_active_apb;

  logic [COPIES-1:0] copy_rst_n;
  logic [COPIES-1:0] copy_port_rst_n;
  real copy_delay [COPIES];
  wire [31:0] copy_prdata [COPIES];
  wire [COPIES-1:0] copy_pready;
  wire [COPIES-1:0] copy_pslverr;
  wire [COPIES-1:0] copy_toggle;
  wire [COPIES-1:0] copy_write;
  wire [17:0] copy_address [COPIES];
  wire [31:0] copy_wdata [COPIES];

  wire response_toggle;
  wire response_error;
  wire [31:0] response_rdata;
  wire [7:0] bus_engine_valid;
  wire bus_cluster_valid;
  wire bus_write;
  wire [13:0] bus_address;
  wire [31:0] bus_wdata;
  logic [REPLY_CYCLES-1:0][8:0] reply_line;

  bit monitor_on;
  logic [55:0] launches [$];
  int trials;
  int failures;
  int b_launched;

  // Clocks, with pclk off the clk grid and drifting against it
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PERIOD * 0.37);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Design
  // Ports connect by name, so that a revision with more or fewer reset outputs still builds
  rxe_reset_control u_reset_control (.*);

  // Each copy's resets lag the reset control's by its own wire delay, in both directions
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    always @(apb_rst_n) copy_rst_n[copy] <= #(copy_delay[copy]) apb_rst_n;
    always @(apb_port_rst_n) copy_port_rst_n[copy] <= #(copy_delay[copy]) apb_port_rst_n;

    rxe_reset_spread_copy u_copy (
      .pclk            (pclk),
      .copy_rst_n      (copy_rst_n[copy]),
      .copy_port_rst_n (copy_port_rst_n[copy]),
      .core_active     (core_active_apb),
      .apb_psel        (apb_psel),
      .apb_penable     (apb_penable),
      .apb_pwrite      (apb_pwrite),
      .apb_paddr       (apb_paddr),
      .apb_pwdata      (apb_pwdata),
      .apb_prdata      (copy_prdata[copy]),
      .apb_pready      (copy_pready[copy]),
      .apb_pslverr     (copy_pslverr[copy]),
      .request_toggle  (copy_toggle[copy]),
      .request_write   (copy_write[copy]),
      .request_address (copy_address[copy]),
      .request_wdata   (copy_wdata[copy]),
      .response_toggle (response_toggle),
      .response_error  (response_error),
      .response_rdata  (response_rdata)
    );
  end

  rxe_config_bus u_config_bus (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request_toggle    (copy_toggle[TOGGLE]),
    .request_write     (copy_write[ADDRESS]),
    .request_address   (copy_address[ADDRESS]),
    .request_wdata     (copy_wdata[DATA]),
    .response_toggle   (response_toggle),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .bus_engine_valid  (bus_engine_valid),
    .bus_cluster_valid (bus_cluster_valid),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_wdata         (bus_wdata),
    .reply_done        (reply_line[REPLY_CYCLES-1]),
    .reply_error       (1'b0),
    .reply_rdata       (32'h0000_0000)
  );

  // Targets answer every launch a few cycles later, as the spine and the engines' pins do
  always @(posedge clk) begin
    if (!core_rst_n) reply_line <= '0;
    else reply_line <= {reply_line[REPLY_CYCLES-2:0], {bus_cluster_valid, bus_engine_valid}};
  end

  // Launches on the configuration bus
  always @(posedge clk) begin
    if (monitor_on && (bus_engine_valid !== 8'h00 || bus_cluster_valid !== 1'b0))
      launches.push_back({bus_cluster_valid, bus_engine_valid, bus_write, bus_address, bus_wdata});
  end

  function automatic string launch_text(logic [55:0] launch);
    string name;
    name = launch === LAUNCH_A ? "A" : launch === LAUNCH_B ? "B" : "neither A nor B";
    return $sformatf("engines %08b cluster %b write %b word 0x%04h data 0x%08h (%s)", launch[54:47], launch[55],
                     launch[46], launch[45:32], launch[31:0], name);
  endfunction

  // APB master
  task automatic apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_setup(logic [19:0] address, logic [31:0] data);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
  endtask

  // Starts on a falling pclk edge and returns on one
  task automatic apb_write(logic [19:0] address, logic [31:0] data, output bit error);
    int edges;
    apb_setup(address, data);
    @(negedge pclk);
    apb_penable = 1;
    edges = 0;
    error = 1;
    forever begin
      @(posedge pclk);
      edges++;
      if (copy_pready[TOGGLE] === 1'b1) begin
        error = copy_pslverr[TOGGLE] !== 1'b0;
        break;
      end
      if (edges > APB_TIMEOUT) break;
    end
    @(negedge pclk);
    apb_idle();
  endtask

  // One trial: write A from both resets, then write B with presetn falling `phase` ns from B's issue edge
  task automatic trial(int spread, real phase);
    int count_a;
    int count_b;
    int count_other;
    bit error;
    real fallen;
    string where;

    // Reset delay of each copy
    case (spread)
      0: begin copy_delay[TOGGLE] = 0.000; copy_delay[ADDRESS] = 0.000; copy_delay[DATA] = 0.000; end
      1: begin copy_delay[TOGGLE] = 0.080; copy_delay[ADDRESS] = 0.000; copy_delay[DATA] = 0.000; end
      2: begin copy_delay[TOGGLE] = 0.000; copy_delay[ADDRESS] = 0.080; copy_delay[DATA] = 0.080; end
      3: begin copy_delay[TOGGLE] = 0.080; copy_delay[ADDRESS] = 0.000; copy_delay[DATA] = 0.160; end
      default: begin copy_delay[TOGGLE] = 0.080; copy_delay[ADDRESS] = 0.160; copy_delay[DATA] = 0.000; end
    endcase
    where = $sformatf("reset delay toggle %0.0f ps, address %0.0f ps, data %0.0f ps, presetn %0.0f ps %s the issue edge of B",
                      copy_delay[TOGGLE] * 1000.0, copy_delay[ADDRESS] * 1000.0, copy_delay[DATA] * 1000.0,
                      (phase < 0.0 ? -phase : phase) * 1000.0, phase < 0.0 ? "before" : "after");

    // Both resets, which line the copies up again
    monitor_on = 0;
    rst_n = 0;
    presetn = 0;
    #(real'(RESET_MIN_PCLK) * PCLK_PERIOD);
    rst_n = 1;
    presetn = 1;
    repeat (SETTLE_PCLK) @(negedge pclk);
    launches.delete();
    monitor_on = 1;

    // Write A completes
    apb_write(ADDRESS_A, DATA_A, error);
    if (error) $display("FAIL %s: write A ended with apb_pslverr or no apb_pready", where);
    repeat (2) @(negedge pclk);

    // Write B, abandoned by presetn. The master drops psel on its own next falling edge, not at the reset,
    // so psel is still high at the issue edge as it would be behind a synchronously reset master.
    apb_setup(ADDRESS_B, DATA_B);
    #(PCLK_PERIOD / 2.0 + phase);
    presetn = 0;
    fallen = $realtime;
    @(negedge pclk);
    apb_idle();
    #(fallen + real'(RESET_MIN_PCLK) * PCLK_PERIOD - $realtime);
    presetn = 1;
    repeat (AFTER_RESET_PCLK) @(negedge pclk);

    // A once, B at most once, nothing else. A presetn after the issue edge leaves B to be carried out, which also
    // shows that the sweep is aligned to that edge.
    count_a = 0;
    count_b = 0;
    count_other = 0;
    foreach (launches[i]) begin
      if (launches[i] === LAUNCH_A) count_a++;
      else if (launches[i] === LAUNCH_B) count_b++;
      else count_other++;
    end
    if (count_b == 1) b_launched++;
    trials++;
    if (error || count_a != 1 || count_b > 1 || count_other != 0 || (phase > 0.0 && count_b != 1)) begin
      failures++;
      $display("FAIL %s: A launched %0d times, B %0d, other words %0d", where, count_a, count_b, count_other);
      foreach (launches[i]) $display("  launch %0d: %s", i, launch_text(launches[i]));
    end
  endtask

  initial begin
    real phases [$];

    apb_idle();
    rst_n = 0;
    presetn = 0;
    monitor_on = 0;
    trials = 0;
    failures = 0;
    b_launched = 0;
    for (int copy = 0; copy < COPIES; copy++) copy_delay[copy] = 0.0;

    // Odd multiples of 10 ps, so no copy's reset lands exactly on the edge, and the 40 ps case
    for (int step = -12; step <= 12; step++) phases.push_back(0.010 + 0.020 * real'(step));
    phases.push_back(-0.040);

    for (int spread = 0; spread < 5; spread++)
      foreach (phases[i]) trial(spread, phases[i]);

    if (failures != 0) $fatal(1, "reset spread: FAIL, %0d of %0d trials", failures, trials);
    $display("reset spread: PASS, %0d trials, A once, B carried out in %0d of them, no other word", trials,
             b_launched);
    $finish;
  end

endmodule

// One copy of the bridge, all of whose reset inputs arrive through one wire
module rxe_reset_spread_copy (
  input  logic        pclk,
  input  logic        copy_rst_n,
  input  logic        copy_port_rst_n,
  input  logic        core_active,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [19:0] apb_paddr,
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

  wire apb_rst_n = copy_rst_n;
  wire apb_port_rst_n = copy_port_rst_n;

  rxe_apb_bridge u_apb_bridge (.*);

endmodule
