// Self-checking testbench of rxe_cluster, driven by the cases in tests/cases
module rxe_cluster_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 8;
  localparam int SCRIPT_WORDS = 1 << 18;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam int BYTE_HISTORY = 1 << 16;
  localparam int PACKET_HISTORY = 1 << 15;
  localparam int LATENCY_LIMIT = 13;
  localparam int SHORT_SWAP_EXTRA = 2;
  // A hanging mutant must fail within about 50 us of a poll
  localparam int POLL_LIMIT = 600;
  localparam int APB_TIMEOUT = 2000;
  localparam int RESET_MIN_PCLK = 8;
  localparam int RESET_INSIDE_PCLK = 12;
  localparam int PHASE_INSIDE = -3;
  localparam logic [31:0] ID_VALUE = 32'h5258_4531;
  localparam logic [19:0] ADDRESS_ID = 20'h90000;
  localparam logic [19:0] ADDRESS_CONFIG = 20'h90004;
  localparam int HELD_ENGINE = 3;
  localparam logic [5:0] HELD_SLOT = 6'd17;
  localparam logic [7:0] HELD_MATCH = 8'h58;
  localparam logic [7:0] HELD_OTHER = 8'h2e;
  localparam int HELD_FIRST = 4;
  localparam int HELD_SECOND = 13;
  localparam int HELD_WAIT = 400;
  localparam int HELD_CYCLES = 6000;
  localparam int HALT_READS = 20;

  localparam int RANDOM_INGRESS = 0;
  localparam int RANDOM_READY = 1;
  localparam int RANDOM_APB = 2;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_APB_WRITE = 4'd2;
  localparam logic [3:0] OP_APB_READ = 4'd3;
  localparam logic [3:0] OP_WAIT = 4'd4;
  localparam logic [3:0] OP_POLL = 4'd5;
  localparam logic [3:0] OP_DRAIN = 4'd6;
  localparam logic [3:0] OP_RESET = 4'd7;
  localparam logic [3:0] OP_CHECK_LATENCY = 4'd8;

  // Ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [9:0] s_axis_tuser;
  wire [7:0] s_axis_engine_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [19:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire m_evt_valid;
  logic m_evt_ready;
  wire [63:0] m_evt_data;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  rxe_cluster dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_engine_ready(s_axis_engine_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .m_evt_valid(m_evt_valid),
    .m_evt_ready(m_evt_ready),
    .m_evt_data(m_evt_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Options
  string test_name;
  string cases_dir;
  real clk_period;
  real pclk_period;
  int evt_stall;
  int blind_percent;
  int seed;
  int max_errors;
  int watchdog_cycles;
  int max_cycles;
  int warm_beats;
  bit reset_sweep;
  bit print_figure;
  bit verbose;
  bit reset_ingress;

  // Case data
  logic [159:0] script [SCRIPT_WORDS];
  logic [79:0] expected [EXPECT_WORDS];
  int expected_list [ENGINES][$];
  int expected_next [ENGINES];
  int script_pc;
  int current_op;
  int current_segment;

  // Run state
  int cycle;
  int errors;
  bit finishing;
  int last_progress;
  bit in_wait;
  bit checks_armed;
  bit apb_checks_armed;
  int core_reset_edges;
  int apb_reset_edges;
  int core_release_edges;
  int resets_done [3];
  int last_access_edges;
  int checked_edges;
  logic [31:0] random_state [3];

  // Ingress
  int beat_queue [ENGINES][$];
  bit ingress_hold;
  bit offer_valid;
  int offer_engine;
  int offer_word;
  bit blind_next;
  int round_robin;
  bit release_request;
  bit release_apb;
  bit release_blind;
  int beats_sent [ENGINES];
  int bytes_sent [ENGINES];
  int blind_beats;
  bit blind_waiting [ENGINES];
  int stream_grace;

  // Packets and byte ready times, per engine
  bit in_packet [ENGINES];
  int packet_count [ENGINES];
  int byte_count [ENGINES];
  int packet_length [ENGINES];
  logic [5:0] packet_slot [ENGINES];
  bit previous_valid [ENGINES];
  bit previous_short [ENGINES];
  logic [5:0] previous_slot [ENGINES];
  int swap_extra [ENGINES];
  int packet_start [ENGINES][PACKET_HISTORY];
  int byte_edge [ENGINES][BYTE_HISTORY];
  byte byte_extra [ENGINES][BYTE_HISTORY];
  int chain_index [ENGINES];
  int chain_ready [ENGINES];
  bit unanchored [ENGINES];
  bit latency_on;
  int latency_checked;
  int latency_worst;
  int latency_spread [32];

  // Events
  bit evt_stall_state;
  int evt_stall_run;
  bit evt_hold_valid;
  logic [63:0] evt_hold_data;
  int events_seen [ENGINES];

  // Throughput window
  int warm_count [ENGINES];
  longint window_bytes;
  longint window_cycles;

  // APB master
  bit apb_busy;
  int apb_sequence;
  bit apb_abort;

  // Beat held across a core reset by a source outside it
  bit held_source;
  bit held_offered;
  int held_reset_edges;
  bit held_first_edge_ready;
  int held_taken;
  bit held_taken_in_reset;
  real held_taken_at;
  int held_events;

  // Reporting

  function automatic void fail(string message);
    if (finishing) return;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d, script word %0d: %s", $realtime, cycle, current_op, message);
    if (errors >= max_errors) stop_failed($sformatf("%0d error(s)", errors));
  endfunction

  function automatic void stop_failed(string reason);
    if (finishing) return;
    $display("BENCH FAIL: test %s, %s", test_name, reason);
    finishing = 1;
    $finish;
  endfunction

  function automatic string event_text(logic [63:0] data);
    return $sformatf("%016h (engine %0d head %0d tail %0d slot %0d state 0x%02h tail_state %0d byte 0x%02h offset %0d packet %0d)",
                     data, data[63:61], data[60], data[59], data[58:53], data[52:45], data[44:39], data[38:31],
                     data[30:15], data[14:0]);
  endfunction

  // xorshift32, one stream each for the ingress, m_evt_ready and the APB idle values
  function automatic logic [31:0] next_random(int stream);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 17;
    random_state[stream] ^= random_state[stream] << 5;
    return random_state[stream];
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // Options and case files

  task automatic read_options();
    real period_value;
    int value;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    clk_period = 1.25;
    if ($value$plusargs("period_ns=%f", period_value)) clk_period = period_value;
    pclk_period = 10.02;
    if ($value$plusargs("pclk_ns=%f", period_value)) pclk_period = period_value;
    evt_stall = 0;
    if ($value$plusargs("evt_stall=%d", value)) evt_stall = value;
    blind_percent = 0;
    if ($value$plusargs("blind=%d", value)) blind_percent = value;
    seed = 1;
    if ($value$plusargs("seed=%d", value)) seed = value;
    max_errors = 3;
    if ($value$plusargs("max_errors=%d", value)) max_errors = value;
    watchdog_cycles = 5000;
    if ($value$plusargs("watchdog=%d", value)) watchdog_cycles = value;
    max_cycles = 0;
    if ($value$plusargs("max_cycles=%d", value)) max_cycles = value;
    warm_beats = 8;
    if ($value$plusargs("warm=%d", value)) warm_beats = value;
    reset_sweep = 1;
    if ($value$plusargs("reset_sweep=%d", value)) reset_sweep = value != 0;
    print_figure = test_name == "workload" || $test$plusargs("figure");
    verbose = $test$plusargs("verbose");
    reset_ingress = $test$plusargs("reset_ingress");
    if (clk_period <= 0.0 || pclk_period <= 0.0) fail("clock periods must be positive");
    if (evt_stall < 0 || evt_stall > 95) fail("+evt_stall must be 0 to 95");
  endtask

  task automatic load_case();
    string script_file;
    string expect_file;
    int count;

    $display("test %s: clk %0.3f ns, pclk %0.3f ns, evt_stall %0d%%, blind %0d%%, seed %0d", test_name, clk_period,
             pclk_period, evt_stall, blind_percent, seed);

    // Unwritten words keep an all-ones marker, so a short or missing file shows up below
    for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = '1;
    for (int i = 0; i < EXPECT_WORDS; i++) expected[i] = '1;
    script_file = {cases_dir, "/", test_name, ".script.hex"};
    expect_file = {cases_dir, "/", test_name, ".expect.hex"};
    $readmemh(script_file, script);
    $readmemh(expect_file, expected);
    if (script[0] === '1) fail({"no script read from ", script_file});
    if (expected[0] === '1) fail({"no expected events read from ", expect_file});
    if (errors != 0) return;

    count = int'(expected[0][31:0]);
    if (count < 0 || count > EXPECT_WORDS - 2) begin
      fail($sformatf("expected event count %0d out of range", count));
      return;
    end
    for (int i = 1; i <= count; i++) begin
      if (expected[i] === '1) begin
        fail($sformatf("%s holds fewer events than its count %0d", expect_file, count));
        return;
      end
      expected_list[expected[i][63:61]].push_back(i);
    end
    if (expected[count + 1] !== '1) fail($sformatf("%s holds more events than its count %0d", expect_file, count));
    for (int engine = 0; engine < ENGINES; engine++) expected_next[engine] = 0;
    if (max_cycles == 0) max_cycles = cycle_budget(count) + (reset_ingress ? HELD_CYCLES : 0);
    $display("%0d expected events, at most %0d cycles", count, max_cycles);
  endtask

  // Twice an estimate of the run from its script (an APB access takes about 56 clk cycles), so that a mutant
  // that only slows the cluster down fails too
  function automatic int cycle_budget(int events);
    longint budget;
    budget = 4000 + 3 * longint'(events);
    for (int i = 0; i < SCRIPT_WORDS && script[i] !== '1; i++)
      case (script[i][159:156])
        OP_BEAT: budget += 3;
        OP_APB_WRITE, OP_APB_READ: budget += 80;
        OP_POLL: budget += 400;
        OP_WAIT: budget += longint'(script[i][31:0]);
        OP_RESET: budget += 1500;
        default: ;
      endcase
    budget *= 2;
    return budget > 64'd2_000_000_000 ? 2_000_000_000 : int'(budget);
  endfunction

  task automatic clear_state();
    script_pc = 0;
    current_op = 0;
    current_segment = 0;
    cycle = 0;
    errors = 0;
    finishing = 0;
    last_progress = 0;
    in_wait = 0;
    checks_armed = 0;
    apb_checks_armed = 0;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    core_release_edges = 0;
    for (int kind = 0; kind < 3; kind++) resets_done[kind] = 0;
    last_access_edges = 0;
    checked_edges = 0;
    ingress_hold = 1;
    offer_valid = 0;
    offer_engine = 0;
    offer_word = 0;
    blind_next = 0;
    round_robin = 0;
    release_request = 0;
    release_apb = 0;
    release_blind = 0;
    blind_beats = 0;
    stream_grace = 0;
    latency_on = 0;
    latency_checked = 0;
    latency_worst = 0;
    for (int i = 0; i < 32; i++) latency_spread[i] = 0;
    evt_stall_state = 0;
    evt_stall_run = 0;
    evt_hold_valid = 0;
    evt_hold_data = '0;
    window_bytes = 0;
    window_cycles = 0;
    apb_busy = 0;
    apb_sequence = 0;
    apb_abort = 0;
    held_source = 0;
    held_offered = 0;
    max_errors = 3;
    for (int engine = 0; engine < ENGINES; engine++) begin
      beats_sent[engine] = 0;
      bytes_sent[engine] = 0;
      blind_waiting[engine] = 0;
      events_seen[engine] = 0;
      warm_count[engine] = 0;
      expected_next[engine] = 0;
    end
    clear_packets();
  endtask

  // Packet tracking restarts with the core reset, like the engines' packet numbers
  function automatic void clear_packets();
    for (int engine = 0; engine < ENGINES; engine++) begin
      in_packet[engine] = 0;
      packet_count[engine] = 0;
      byte_count[engine] = 0;
      packet_length[engine] = 0;
      packet_slot[engine] = '0;
      previous_valid[engine] = 0;
      previous_short[engine] = 0;
      previous_slot[engine] = '0;
      swap_extra[engine] = 0;
      chain_index[engine] = -1;
      chain_ready[engine] = -1000000;
      unanchored[engine] = 1;
    end
  endfunction

  // Ingress bookkeeping

  function automatic int beat_bytes(logic [159:0] word, output bit malformed);
    logic [15:0] keep;
    keep = word[143:128];
    malformed = 0;
    if (keep == 16'hffff) return 16;
    if (word[144] && (keep & (keep + 16'd1)) == 16'd0) return $countones(keep);
    malformed = 1;
    return 0;
  endfunction

  // Each byte gets the edge of its beat and the extra cycles allowed after a short packet's swap.
  // Ready times are chained later, when an event asks for them.
  function automatic void accept_beat(int word_index, int edge_number);
    logic [159:0] word;
    logic [9:0] user;
    int engine;
    int count;
    bit malformed;
    int index;

    word = script[word_index];
    user = word[154:145];
    engine = int'(user[2:0]);
    count = beat_bytes(word, malformed);

    if (!in_packet[engine]) begin
      if (previous_valid[engine] && previous_short[engine] && (user[8:3] != previous_slot[engine] || user[9]))
        swap_extra[engine] += SHORT_SWAP_EXTRA;
      packet_start[engine][packet_count[engine] % PACKET_HISTORY] = byte_count[engine];
      packet_length[engine] = 0;
      packet_slot[engine] = user[8:3];
      in_packet[engine] = 1;
    end

    for (int i = 0; i < count; i++) begin
      index = byte_count[engine] % BYTE_HISTORY;
      byte_edge[engine][index] = edge_number;
      byte_extra[engine][index] = byte'(swap_extra[engine]);
      swap_extra[engine] = 0;
      byte_count[engine]++;
    end
    packet_length[engine] += count;

    if (word[144]) begin
      in_packet[engine] = 0;
      previous_valid[engine] = 1;
      previous_short[engine] = packet_length[engine] <= 2;
      previous_slot[engine] = packet_slot[engine];
      packet_count[engine]++;
    end

    beats_sent[engine]++;
    bytes_sent[engine] += count;
    warm_count[engine]++;
  endfunction

  function automatic bit any_blind_waiting();
    for (int engine = 0; engine < ENGINES; engine++)
      if (blind_waiting[engine]) return 1;
    return 0;
  endfunction

  function automatic bit ingress_idle();
    if (offer_valid) return 0;
    for (int engine = 0; engine < ENGINES; engine++)
      if (beat_queue[engine].size() != 0) return 0;
    return 1;
  endfunction

  function automatic void queue_beat(int word_index);
    beat_queue[script[word_index][147:145]].push_back(word_index);
  endfunction

  function automatic void queue_following_beats();
    while (script_pc < SCRIPT_WORDS && script[script_pc][159:156] == OP_BEAT) begin
      queue_beat(script_pc);
      script_pc++;
    end
  endfunction

  // Events and latency

  function automatic bit engine_pending(int engine);
    int index;
    if (expected_next[engine] >= expected_list[engine].size()) return 0;
    index = expected_list[engine][expected_next[engine]];
    return int'(expected[index][79:64]) <= current_segment;
  endfunction

  function automatic void drop_old_segments();
    int index;
    for (int engine = 0; engine < ENGINES; engine++)
      while (expected_next[engine] < expected_list[engine].size()) begin
        index = expected_list[engine][expected_next[engine]];
        if (int'(expected[index][79:64]) >= current_segment) break;
        expected_next[engine]++;
      end
  endfunction

  // A byte is ready one cycle after the byte before it, or at its own beat's edge if that is later
  function automatic void check_latency(int engine, logic [63:0] data, int edge_number);
    int start;
    int target;
    int ready;
    int index;

    start = packet_start[engine][int'(data[14:0]) % PACKET_HISTORY];
    target = start + int'(data[30:15]);
    if (int'(data[14:0]) >= packet_count[engine] + (in_packet[engine] ? 1 : 0) || target >= byte_count[engine]) begin
      fail($sformatf("engine %0d event for a byte not yet sent: %s", engine, event_text(data)));
      return;
    end
    if (target <= chain_index[engine]) return;
    if (byte_count[engine] - target > BYTE_HISTORY) return;

    ready = chain_ready[engine];
    for (int i = chain_index[engine] + 1; i <= target; i++) begin
      index = i % BYTE_HISTORY;
      ready = (byte_edge[engine][index] > ready + 1 ? byte_edge[engine][index] : ready + 1) + int'(byte_extra[engine][index]);
    end

    // After a halt, a reset or a stall the first event sets the chain again instead of being judged
    if (verbose && unanchored[engine])
      $display("latency anchor: engine %0d ready %0d, event edge %0d, %s", engine, ready, edge_number, event_text(data));
    if (unanchored[engine]) begin
      if (edge_number - LATENCY_LIMIT > ready) ready = edge_number - LATENCY_LIMIT;
      unanchored[engine] = 0;
    end else if (latency_on) begin
      latency_checked++;
      if (edge_number - ready > latency_worst) latency_worst = edge_number - ready;
      if (edge_number - ready >= 0 && edge_number - ready < 32) latency_spread[edge_number - ready]++;
      if (verbose) $display("latency %0d: beat edge %0d, ready %0d, event edge %0d, %s", edge_number - ready,
                            byte_edge[engine][target % BYTE_HISTORY], ready, edge_number, event_text(data));
      if (edge_number - ready > LATENCY_LIMIT)
        fail($sformatf("engine %0d event %0d cycles after its byte was ready (limit %0d): %s",
                       engine, edge_number - ready, LATENCY_LIMIT, event_text(data)));
    end
    chain_index[engine] = target;
    chain_ready[engine] = ready;
  endfunction

  function automatic void receive_event(logic [63:0] data, int edge_number);
    int engine;
    int index;

    engine = int'(data[63:61]);
    progress();
    if (expected_next[engine] >= expected_list[engine].size()) begin
      fail($sformatf("engine %0d extra event after all %0d expected: %s", engine, expected_list[engine].size(),
                     event_text(data)));
      return;
    end
    index = expected_list[engine][expected_next[engine]];
    if (int'(expected[index][79:64]) > current_segment) begin
      fail($sformatf("engine %0d extra event, next expected is in segment %0d (now %0d): seen %s", engine,
                     expected[index][79:64], current_segment, event_text(data)));
      return;
    end
    if (data !== expected[index][63:0]) begin
      fail($sformatf("engine %0d event %0d (expected word %0d) differs\n  expected %s\n  seen     %s", engine,
                     expected_next[engine], index, event_text(expected[index][63:0]), event_text(data)));
      expected_next[engine]++;
      return;
    end
    expected_next[engine]++;
    events_seen[engine]++;
    if (verbose) $display("%0.3f ns event %s", $realtime, event_text(data));
    check_latency(engine, data, edge_number);

    // Another engine's event may have held this one up at the arbiter
    for (int other = 0; other < ENGINES; other++)
      if (other != engine) unanchored[other] = 1;
  endfunction

  // Core reset bookkeeping, at the moment rst_n falls

  function automatic void core_reset_begin();
    drop_old_segments();
    clear_packets();
    offer_valid = 0;
    blind_next = 0;
    evt_hold_valid = 0;
    stream_grace = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      blind_waiting[engine] = 0;
      warm_count[engine] = 0;
    end
  endfunction

  // Clock domain processes

  bit clocks_running = 0;

  initial begin
    clk = 0;
    wait (clocks_running);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts off the clk grid and drifts against it, so the crossings see every phase
  initial begin
    pclk = 0;
    wait (clocks_running);
    #(pclk_period * 0.37);
    forever begin
      pclk = ~pclk;
      #(pclk_period / 2.0);
    end
  end

  function automatic void drive_idle_ingress();
    logic [31:0] noise;
    s_axis_tvalid = 0;
    noise = next_random(RANDOM_INGRESS);
    s_axis_tdata = {4{noise}};
    s_axis_tkeep = noise[15:0];
    s_axis_tlast = noise[16];
    s_axis_tuser = noise[26:17];
  endfunction

  function automatic void drive_beat(int engine);
    logic [159:0] word;
    word = script[beat_queue[engine][0]];
    offer_valid = 1;
    offer_engine = engine;
    offer_word = beat_queue[engine][0];
    s_axis_tvalid = 1;
    s_axis_tdata = word[127:0];
    s_axis_tkeep = word[143:128];
    s_axis_tlast = word[144];
    s_axis_tuser = word[154:145];
  endfunction

  // Offers go out on the falling edge, so they see the s_axis_engine_ready of the coming edge
  function automatic void choose_beat();
    int engine;
    bit waiting;
    int choice;

    choice = -1;
    waiting = 0;
    for (int step = 1; step <= ENGINES; step++) begin
      engine = (round_robin + step) % ENGINES;
      if (beat_queue[engine].size() != 0) begin
        waiting = 1;
        if (choice < 0 && (s_axis_engine_ready[engine] || blind_next)) choice = engine;
      end
    end
    if (choice < 0 && waiting && blind_percent > 0 && !latency_on && next_random(RANDOM_INGRESS) % 100 < blind_percent)
      for (int step = 1; step <= ENGINES && choice < 0; step++) begin
        engine = (round_robin + step) % ENGINES;
        if (beat_queue[engine].size() != 0) choice = engine;
      end
    if (choice >= 0) begin
      drive_beat(choice);
      round_robin = choice;
      blind_next = 0;
    end
  endfunction

  function automatic void drive_event_ready();
    logic [31:0] draw;
    if (latency_on || evt_stall == 0) begin
      m_evt_ready = 1;
      return;
    end
    if (evt_stall_run == 0) begin
      draw = next_random(RANDOM_READY);
      evt_stall_state = draw % 100 < evt_stall;
      // Mostly single cycles, with some runs long enough to fill a result FIFO
      evt_stall_run = draw[31:30] == 2'd0 ? 1 + int'(draw[29:25]) : 1;
    end
    m_evt_ready = !evt_stall_state;
    evt_stall_run--;
  endfunction

  always @(negedge clk) begin
    if (clocks_running) begin
      if (release_request) begin
        rst_n = 1;
        if (release_apb) begin
          presetn = 1;
          apb_abort = 0;
        end
        if (release_blind) begin
          ingress_hold = 0;
          blind_next = 1;
        end
        release_request = 0;
      end
      drive_event_ready();
      if (held_source) begin
        if (!held_offered) drive_idle_ingress();
      end else begin
        if (!offer_valid && rst_n && !ingress_hold) choose_beat();
        if (!offer_valid) drive_idle_ingress();
      end
    end
  end

  always @(posedge clk) begin
    bit transfer;
    bit all_hold;
    int count;
    bit malformed;

    if (clocks_running) begin
      cycle++;

      if (!rst_n) begin
        core_reset_edges++;
        core_release_edges = 0;
      end else begin
        core_reset_edges = 0;
        core_release_edges++;
      end
      // The first reset starts from an unknown state, so it gets a few more edges before it is judged
      if (core_reset_edges >= 4) checks_armed = 1;

      // Outputs held low in the core reset
      if (checks_armed && core_reset_edges >= 2 && (s_axis_tready !== 1'b0 || s_axis_engine_ready !== 8'h00 || m_evt_valid !== 1'b0))
        fail($sformatf("in the core reset: s_axis_tready %b s_axis_engine_ready %b m_evt_valid %b", s_axis_tready,
                       s_axis_engine_ready, m_evt_valid));
      if (checks_armed && rst_n && $isunknown({s_axis_tready, s_axis_engine_ready, m_evt_valid}))
        fail("unknown value on s_axis_tready, s_axis_engine_ready or m_evt_valid");
      if (checks_armed && rst_n && m_evt_valid === 1'b1 && $isunknown(m_evt_data)) fail("unknown value on m_evt_data");

      // Ingress transfer
      transfer = rst_n && !held_source && s_axis_tvalid && s_axis_tready === 1'b1;
      all_hold = rst_n;
      for (int engine = 0; engine < ENGINES; engine++)
        if (beat_queue[engine].size() == 0 || warm_count[engine] < warm_beats) all_hold = 0;
      count = 0;
      if (transfer) begin
        if (!s_axis_engine_ready[offer_engine]) begin
          blind_waiting[offer_engine] = 1;
          blind_beats++;
          if (verbose)
            $display("%0.3f ns beat for engine %0d taken without s_axis_engine_ready, %0d cycles after rst_n rose",
                     $realtime, offer_engine, core_release_edges);
        end
        count = beat_bytes(script[offer_word], malformed);
        accept_beat(offer_word, cycle);
        void'(beat_queue[offer_engine].pop_front());
        offer_valid = 0;
        progress();
      end
      if (all_hold) begin
        window_cycles++;
        window_bytes += count;
      end
      for (int engine = 0; engine < ENGINES; engine++)
        if (beat_queue[engine].size() == 0) warm_count[engine] = 0;

      // A stream that follows s_axis_engine_ready never stalls. A beat sent without it may hold the stream
      // until its engine has room again.
      for (int engine = 0; engine < ENGINES; engine++)
        if (blind_waiting[engine] && s_axis_engine_ready[engine]) begin
          blind_waiting[engine] = 0;
          stream_grace = 4;
        end
      if (stream_grace > 0) stream_grace--;
      if (rst_n && !held_source && core_release_edges > 8 && stream_grace == 0 && !any_blind_waiting() &&
          s_axis_tready !== 1'b1)
        fail("s_axis_tready low although every beat followed s_axis_engine_ready");

      // Events
      if (rst_n && evt_hold_valid && (m_evt_valid !== 1'b1 || m_evt_data !== evt_hold_data))
        fail($sformatf("m_evt changed while valid and not ready: was %s, now valid %b data %016h",
                       event_text(evt_hold_data), m_evt_valid, m_evt_data));
      if (rst_n && !held_source && m_evt_valid === 1'b1 && m_evt_ready) receive_event(m_evt_data, cycle);
      evt_hold_valid = rst_n && m_evt_valid === 1'b1 && !m_evt_ready;
      evt_hold_data = m_evt_data;

      // Events held back by m_evt_ready leave every engine's next byte unbound
      if (!m_evt_ready)
        for (int engine = 0; engine < ENGINES; engine++) unanchored[engine] = 1;

      // Watchdogs
      if (in_wait || !rst_n) last_progress = cycle;
      if (cycle - last_progress > watchdog_cycles) begin
        report_state();
        fail($sformatf("no progress for %0d cycles", watchdog_cycles));
        stop_failed("watchdog");
      end
      if (cycle > max_cycles) begin
        report_state();
        stop_failed($sformatf("over %0d cycles", max_cycles));
      end
    end
  end

  always @(posedge pclk) begin
    if (clocks_running) begin
      if (!presetn) apb_reset_edges++;
      else apb_reset_edges = 0;
      if (apb_reset_edges >= 4) apb_checks_armed = 1;
      if (apb_checks_armed && apb_reset_edges >= 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        fail($sformatf("in the APB reset: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
      if (apb_checks_armed && presetn && $isunknown(apb_pready)) fail("unknown value on apb_pready");
      if (apb_checks_armed && presetn && apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata}))
        fail("unknown value on apb_pslverr or apb_prdata");
    end
  end

  function automatic void report_state();
    $display("state: script word %0d, segment %0d, cycle %0d, rst_n %b presetn %b", current_op, current_segment, cycle,
             rst_n, presetn);
    for (int engine = 0; engine < ENGINES; engine++)
      $display("  engine %0d: %0d beats queued, %0d sent, %0d of %0d events, ready %b%s", engine,
               beat_queue[engine].size(), beats_sent[engine], expected_next[engine], expected_list[engine].size(),
               s_axis_engine_ready[engine],
               expected_next[engine] < expected_list[engine].size() ?
                 {", next ", event_text(expected[expected_list[engine][expected_next[engine]]][63:0])} : "");
    $display("  s_axis_tvalid %b tready %b, m_evt_valid %b ready %b, apb busy %b", s_axis_tvalid, s_axis_tready,
             m_evt_valid, m_evt_ready, apb_busy);
  endfunction

  // APB master

  function automatic void drive_idle_apb();
    logic [31:0] noise;
    noise = next_random(RANDOM_APB);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = noise[0];
    apb_paddr = noise[31:12];
    apb_pwdata = {noise[15:0], noise[31:16]};
  endfunction

  function automatic string access_name(logic write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  function automatic bit is_control(logic [19:0] address);
    return address[19:16] <= 4'd8 && address[15:2] == 14'd0;
  endfunction

  // Halts and resumes leave the next byte unbound
  function automatic void note_control_write(logic [19:0] address);
    if (!is_control(address)) return;
    for (int engine = 0; engine < ENGINES; engine++)
      if (address[19:16] == 4'd8 || int'(address[19:16]) == engine) unanchored[engine] = 1;
  endfunction

  // Starts on a falling pclk edge, or at once when start_now is set (the caller is on that edge)
  task automatic apb_transfer(input logic write, input logic [19:0] address, input logic [31:0] wdata, input bit start_now,
                              output logic [31:0] rdata, output logic error, output bit aborted, output int edges);
    rdata = '0;
    error = 0;
    aborted = 0;
    edges = 0;
    if (!start_now) @(negedge pclk);
    if (apb_abort) begin
      aborted = 1;
      return;
    end
    apb_busy = 1;
    apb_sequence++;
    if (write) note_control_write(address);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    edges++;
    if (apb_abort) aborted = 1;
    if (!aborted) begin
      @(negedge pclk);
      if (apb_abort) aborted = 1;
      else apb_penable = 1;
    end
    while (!aborted) begin
      @(posedge pclk);
      edges++;
      if (apb_abort) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (edges > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%05h had no apb_pready in %0d pclk cycles", access_name(write), address,
                       APB_TIMEOUT));
        break;
      end
    end
    if (!aborted) begin
      progress();
      if (write) note_control_write(address);
      // The bus goes idle on the next falling edge unless another access starts there (back to back)
      apb_sequence++;
      fork
        begin : idle_after_access
          int started;
          started = apb_sequence;
          @(negedge pclk);
          if (apb_sequence == started && !apb_abort) drive_idle_apb();
        end
      join_none
    end
    apb_busy = 0;
  endtask

  task automatic apb_checked(input logic write, input logic [19:0] address, input logic [31:0] data,
                             input logic [31:0] mask, input bit error_expected, input bit start_now,
                             output logic [31:0] rdata);
    logic error;
    bit aborted;
    int edges;

    // apb_pwdata of a read carries noise, so that a read which stores its data anywhere shows up
    apb_transfer(write, address, write ? data : next_random(RANDOM_APB), start_now, rdata, error, aborted, edges);
    if (aborted) fail($sformatf("APB access to 0x%05h abandoned", address));
    if (error !== error_expected)
      fail($sformatf("APB %s of 0x%05h: apb_pslverr %b, expected %b", access_name(write), address, error,
                     error_expected));
    if (!write && error === 1'b1 && rdata !== 32'h0)
      fail($sformatf("refused APB read of 0x%05h returned 0x%08h, not 0", address, rdata));
    if (!write && (rdata & mask) !== (data & mask))
      fail($sformatf("APB read of 0x%05h: 0x%08h, expected 0x%08h under mask 0x%08h", address, rdata, data, mask));
    checked_edges = edges;
  endtask

  // Script operations

  task automatic wait_ingress_idle();
    while (!ingress_idle()) @(negedge clk);
  endtask

  task automatic wait_drained();
    bit pending;
    forever begin
      pending = 0;
      for (int engine = 0; engine < ENGINES; engine++)
        if (engine_pending(engine)) pending = 1;
      if (!pending) break;
      @(negedge clk);
    end
  endtask

  task automatic poll(logic [159:0] word);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int edges;
    int reads;

    reads = 0;
    forever begin
      apb_transfer(0, word[19:0], next_random(RANDOM_APB), 0, rdata, error, aborted, edges);
      reads++;
      if (error !== 1'b0 || aborted) begin
        fail($sformatf("POLL read of 0x%05h refused", word[19:0]));
        break;
      end
      if ((rdata & word[83:52]) == (word[51:20] & word[83:52])) break;
      if (reads >= POLL_LIMIT) begin
        fail($sformatf("POLL of 0x%05h: 0x%08h under mask 0x%08h not seen in %0d reads, last 0x%08h", word[19:0],
                       word[51:20], word[83:52], POLL_LIMIT, rdata));
        break;
      end
    end
  endtask

  // Resets

  task automatic assert_resets(bit core, bit apb);
    if (apb) begin
      presetn = 0;
      apb_abort = 1;
      apb_psel = 0;
      apb_penable = 0;
    end
    if (core) begin
      rst_n = 0;
      core_reset_begin();
    end
  endtask

  // The core reset ends on a falling clk edge, where the driver can offer a beat in the same instant
  task automatic release_resets(bit core, bit apb, bit last);
    if (core) begin
      if (last) queue_following_beats();
      release_apb = apb;
      release_blind = last;
      release_request = 1;
      wait (release_request == 0);
    end else begin
      @(negedge pclk);
      presetn = 1;
      apb_abort = 0;
    end
  endtask

  function automatic logic [19:0] control_address(int engine);
    return {engine[3:0], 16'h0000};
  endfunction

  // One reset pulse of the given kind, with rst_n or presetn falling in pclk cycle `phase` of an access that starts
  // two pclk cycles in (-1: one cycle before its setup, -2: no access at all, PHASE_INSIDE: the access starts
  // four cycles after the reset, inside a long one)
  task automatic reset_pulse(bit core, bit apb, int phase, real fraction, int length, bit last, int engine);
    real lead;
    real asserted_at;
    bit access_done;
    int access_delay;

    @(negedge pclk);
    access_delay = 2;
    if (phase == PHASE_INSIDE) begin
      lead = fraction * 0.5 * pclk_period;
      access_delay = 4;
    end else if (phase == 0) lead = 2.0 * pclk_period + fraction * 0.5 * pclk_period;
    else lead = 2.0 * pclk_period + (real'(phase) - 0.5 + fraction) * pclk_period;
    asserted_at = -1.0;
    access_done = phase < -1 && phase != PHASE_INSIDE;
    if (verbose)
      $display("%0.3f ns reset rst_n %0d presetn %0d, phase %0d of an access of %0d edges", $realtime, core, apb, phase,
               last_access_edges);

    fork
      if (phase >= -1 || phase == PHASE_INSIDE) begin : access_in_progress
        logic [31:0] rdata;
        logic error;
        bit aborted;
        int edges;
        int after;

        repeat (access_delay) @(negedge pclk);
        // A core reset is probed with a halt request, which must not come back after the reset
        if (core) apb_transfer(1, control_address(engine), 32'h1, 1, rdata, error, aborted, edges);
        else apb_transfer(0, ADDRESS_CONFIG, next_random(RANDOM_APB), 1, rdata, error, aborted, edges);
        if (verbose)
          $display("%0.3f ns access in progress: %0d edges, apb_pslverr %b, aborted %0d, reset fell at %0.3f ns", $realtime,
                   edges, error, aborted, asserted_at);
        if (core && !aborted) begin
          if (asserted_at < 0.0) begin
            if (error !== 1'b0) fail("halt request before the core reset refused");
          end else begin
            // The core reset needs a few pclk edges to reach the APB side, so an access that ends within
            // three edges of it may still complete normally
            after = int'($ceil(($realtime - asserted_at) / pclk_period - 0.001));
            if (after > 3 && error !== 1'b1)
              fail($sformatf("APB write in progress at the core reset ended %0d pclk edges after rst_n fell without apb_pslverr",
                             after));
          end
        end
        access_done = 1;
      end
      begin : pulse
        logic [31:0] rdata;
        bit on_time;

        #(lead);
        asserted_at = $realtime;
        assert_resets(core, apb);
        #(real'(length) * pclk_period);
        release_resets(core, apb, last);
        on_time = access_done;
        wait (access_done);

        // Access in the first pclk cycle after the release
        apb_checked(0, ADDRESS_ID, ID_VALUE, '1, 0, !core && on_time, rdata);
        if (core) apb_checked(0, control_address(engine), 32'h0, '1, 0, 0, rdata);
      end
    join
    progress();
  endtask

  task automatic reset_operation(logic [159:0] word);
    bit core;
    bit apb;
    int length;
    int kind;
    int access_edges;
    int phases [$];
    real fraction;

    core = word[0];
    apb = word[1];
    length = word[47:32] == 16'd0 ? RESET_MIN_PCLK : int'(word[47:32]);
    if (!core && !apb) begin
      fail("RESET with neither rst_n nor presetn");
      return;
    end
    kind = core ? (apb ? 2 : 0) : 1;
    access_edges = last_access_edges > 1 ? last_access_edges : 6;
    current_segment++;

    // The first reset of each kind alone is swept over every pclk cycle of an access, later ones take one phase each.
    // A long core reset also gets an access that starts well inside it, which must be refused.
    if (kind != 2 && reset_sweep && resets_done[kind] == 0)
      for (int phase = core ? -1 : 0; phase <= access_edges; phase++) phases.push_back(phase);
    else
      phases.push_back(apb ? (resets_done[kind] * 3) % (access_edges + 1) : (resets_done[kind] * 3) % (access_edges + 2) - 1);
    if (core && length >= RESET_INSIDE_PCLK) phases.push_front(PHASE_INSIDE);
    resets_done[kind]++;

    if (core) ingress_hold = 1;
    foreach (phases[i]) begin
      fraction = 0.1 + 0.8 * ((real'(i + 1) * 0.618034 + real'(resets_done[kind]) * 0.25) -
                              $floor(real'(i + 1) * 0.618034 + real'(resets_done[kind]) * 0.25));
      reset_pulse(core, apb, phases[i], fraction, length, i == phases.size() - 1, (resets_done[kind] + i) % ENGINES);
    end
  endtask

  // Beat held across a core reset

  function automatic logic [127:0] held_data();
    logic [127:0] data;
    for (int i = 0; i < 16; i++) data[8 * i +: 8] = (i == HELD_FIRST || i == HELD_SECOND) ? HELD_MATCH : HELD_OTHER;
    return data;
  endfunction

  // The beat is the first packet after the reset, so both events carry packet 0
  function automatic logic [63:0] held_event(int offset);
    return {3'(HELD_ENGINE), 1'b1, 1'b0, HELD_SLOT, 8'h00, 6'd0, HELD_MATCH, 16'(offset), 15'd0};
  endfunction

  always @(posedge clk) begin
    if (clocks_running && held_source) begin
      if (!rst_n) begin
        held_reset_edges++;
        if (s_axis_tready !== 1'b0 && held_reset_edges == 1) held_first_edge_ready = 1;
        else if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready %b at clk edge %0d of the core reset", s_axis_tready, held_reset_edges));
      end

      if (held_offered && s_axis_tvalid && s_axis_tready === 1'b1) begin
        held_taken++;
        held_taken_in_reset = !rst_n;
        held_taken_at = $realtime;
        held_offered = 0;
        if (s_axis_tdata !== held_data() || s_axis_tkeep !== 16'hffff || s_axis_tlast !== 1'b1 ||
            s_axis_tuser !== {1'b1, HELD_SLOT, 3'(HELD_ENGINE)})
          fail("the held beat changed while it was offered");
      end

      if (rst_n && m_evt_valid === 1'b1 && m_evt_ready) begin
        if (held_events >= 2) fail($sformatf("extra event after the held beat's two: %s", event_text(m_evt_data)));
        else if (m_evt_data !== held_event(held_events == 0 ? HELD_FIRST : HELD_SECOND))
          fail($sformatf("held beat's event %0d differs\n  expected %s\n  seen     %s", held_events,
                         event_text(held_event(held_events == 0 ? HELD_FIRST : HELD_SECOND)), event_text(m_evt_data)));
        held_events++;
        progress();
      end
    end
  end

  function automatic logic [19:0] engine_word(int engine, logic [13:0] word);
    return {engine[3:0], word, 2'b00};
  endfunction

  task automatic wait_held_engine_ready();
    int cycles;
    cycles = 0;
    while (s_axis_engine_ready[HELD_ENGINE] !== 1'b1 || s_axis_tready !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > HELD_WAIT) begin
        fail($sformatf("engine %0d not ready for the held beat %0d cycles after the core reset", HELD_ENGINE, HELD_WAIT));
        return;
      end
    end
  endtask

  // The source offers its beat 1 ps after a clk edge and keeps it until a transfer, and rst_n falls `offset` ns after
  // that edge. The simulation has no gate delays, so the beat must stay with the source at every offset.
  task automatic held_beat_reset(real offset);
    real released_at;
    int cycles;

    wait_held_engine_ready();
    @(posedge clk);
    #(0.001);
    held_reset_edges = 0;
    held_first_edge_ready = 0;
    held_taken = 0;
    held_taken_in_reset = 0;
    held_events = 0;
    s_axis_tvalid = 1;
    s_axis_tdata = held_data();
    s_axis_tkeep = 16'hffff;
    s_axis_tlast = 1;
    s_axis_tuser = {1'b1, HELD_SLOT, 3'(HELD_ENGINE)};
    held_offered = 1;
    if (offset > 0.001) #(offset - 0.001);
    if (s_axis_tready !== 1'b1) fail("s_axis_tready low before the core reset, so the held beat tests nothing");

    assert_resets(1, 0);
    #(real'(RESET_MIN_PCLK) * pclk_period);
    release_resets(1, 0, 0);
    released_at = $realtime;

    cycles = 0;
    while (held_events < 2 && !held_taken_in_reset && cycles < HELD_WAIT) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);

    if (held_first_edge_ready)
      fail($sformatf("s_axis_tready not low at the first clk edge after rst_n fell %0.3f ns after an edge%s", offset,
                     held_taken_in_reset ? ", so the beat was taken in the reset and lost" : ""));
    else if (held_taken_in_reset && held_events != 0)
      fail($sformatf("the beat taken at the first clk edge of the core reset made %0d events", held_events));
    else if (!held_taken_in_reset && held_taken != 1)
      fail($sformatf("held beat not transferred within %0d cycles after the core reset", HELD_WAIT));
    else if (!held_taken_in_reset && held_events != 2)
      fail($sformatf("held beat made %0d events, expected 2", held_events));
    else if (!held_taken_in_reset)
      $display("reset_ingress: rst_n fell %0.3f ns after an edge, beat kept, taken %0d cycles after the release, 2 events",
               offset, int'($floor((held_taken_at - released_at) / clk_period)) + 1);
    else
      $display("reset_ingress: rst_n fell %0.3f ns after an edge, beat taken at the first edge and lost", offset);
    progress();
  endtask

  // Only the head table is used, which the core reset keeps, so nothing is written again after each reset. The tail
  // registers that the reset clears stay zero.
  task automatic reset_ingress_run();
    logic [31:0] rdata;
    logic error;
    bit aborted;
    int edges;
    int reads;
    real offsets [$];

    ingress_hold = 1;
    wait_ingress_idle();
    held_source = 1;
    held_offered = 0;

    // A core reset first, so the engine is between packets whatever the script left
    assert_resets(1, 0);
    #(real'(RESET_MIN_PCLK) * pclk_period);
    release_resets(1, 0, 0);
    wait_held_engine_ready();

    // Halt, then every byte of the beat stays in head state 0 and the match byte matches
    apb_checked(1, control_address(HELD_ENGINE), 32'h1, '0, 0, 0, rdata);
    reads = 0;
    do begin
      apb_transfer(0, engine_word(HELD_ENGINE, 14'h0001), next_random(RANDOM_APB), 0, rdata, error, aborted, edges);
      reads++;
    end while (rdata[0] !== 1'b1 && error === 1'b0 && !aborted && reads < HALT_READS);
    if (rdata[0] !== 1'b1 || error !== 1'b0)
      fail($sformatf("engine %0d not halted for the held beat's tables after %0d STATUS reads", HELD_ENGINE, reads));
    apb_checked(1, engine_word(HELD_ENGINE, 14'h0400 + 14'(HELD_OTHER)), 32'h0000_000e, '0, 0, 0, rdata);
    apb_checked(1, engine_word(HELD_ENGINE, 14'h0400 + 14'(HELD_MATCH)), 32'h0000_000f, '0, 0, 0, rdata);
    apb_checked(1, engine_word(HELD_ENGINE, 14'h1000 + 14'd14), 32'h0000_0000, '0, 0, 0, rdata);
    apb_checked(1, engine_word(HELD_ENGINE, 14'h1000 + 14'd15), 32'h0000_0100, '0, 0, 0, rdata);
    apb_checked(1, control_address(HELD_ENGINE), 32'h0, '0, 0, 0, rdata);

    offsets = '{0.001, 0.2 * clk_period, 0.4 * clk_period, 0.48 * clk_period, clk_period - 0.001};
    foreach (offsets[i]) begin
      if (finishing) break;
      held_beat_reset(offsets[i]);
    end
    held_source = 0;
  endtask

  task automatic initial_reset();
    rst_n = 0;
    presetn = 0;
    apb_abort = 1;
    core_reset_begin();
    #(real'(RESET_MIN_PCLK) * pclk_period + 0.5 * pclk_period);
    release_resets(1, 1, 0);

    // Accesses right after a release belong to the reset runs, so the script starts a few cycles later
    repeat (4) @(negedge pclk);
    ingress_hold = 0;
  endtask

  task automatic run_script();
    logic [159:0] word;
    logic [31:0] rdata;

    forever begin
      if (script_pc >= SCRIPT_WORDS) begin
        fail("script runs past its end without END");
        return;
      end
      word = script[script_pc];
      if (word[159:156] == OP_BEAT) begin
        queue_beat(script_pc);
        script_pc++;
        continue;
      end
      // An APB reset alone leaves the ingress running, so it falls while the queued beats are still going in
      if (!(word[159:156] == OP_RESET && !word[0])) wait_ingress_idle();
      current_op = script_pc;
      script_pc++;
      case (word[159:156])
        OP_END: return;
        OP_APB_WRITE, OP_APB_READ: begin
          if (word[159:156] == OP_APB_WRITE) apb_checked(1, word[19:0], word[51:20], '0, word[52], 0, rdata);
          else apb_checked(0, word[19:0], word[51:20], word[83:52], word[84], 0, rdata);
          // The length of an ordinary access sets the phases of the reset sweeps
          if (!(word[159:156] == OP_APB_WRITE ? word[52] : word[84])) last_access_edges = checked_edges;
        end
        OP_WAIT: begin
          in_wait = 1;
          repeat (int'(word[31:0])) @(negedge clk);
          in_wait = 0;
        end
        OP_POLL: poll(word);
        OP_DRAIN: wait_drained();
        OP_RESET: reset_operation(word);
        OP_CHECK_LATENCY: latency_on = word[0];
        default: begin
          fail($sformatf("unknown script operation %0d", word[159:156]));
          return;
        end
      endcase
    end
  endtask

  task automatic finish_run();
    int missing;
    real figure;

    wait_drained();
    in_wait = 1;
    repeat (100) @(negedge clk);
    in_wait = 0;
    missing = 0;
    for (int engine = 0; engine < ENGINES; engine++)
      missing += expected_list[engine].size() - expected_next[engine];
    if (missing != 0) fail($sformatf("%0d expected events of later segments never came, the script ended first", missing));

    for (int engine = 0; engine < ENGINES; engine++)
      $display("engine %0d: %0d beats, %0d bytes, %0d events", engine, beats_sent[engine], bytes_sent[engine],
               events_seen[engine]);
    $display("resets: %0d rst_n, %0d presetn, %0d both; %0d beats sent without s_axis_engine_ready", resets_done[0],
             resets_done[1], resets_done[2], blind_beats);
    if (latency_checked > 0) begin
      $display("latency: %0d events checked, worst %0d cycles (limit %0d)", latency_checked, latency_worst,
               LATENCY_LIMIT);
      for (int i = 0; i < 32; i++)
        if (latency_spread[i] != 0) $display("  %0d cycles: %0d events", i, latency_spread[i]);
    end
    if (print_figure) begin
      if (window_cycles < 100) fail($sformatf("throughput window of %0d cycles is too short to measure", window_cycles));
      figure = real'(window_bytes) / real'(window_cycles);
      $display("throughput window: %0d bytes in %0d cycles", window_bytes, window_cycles);
      $display("FIGURE bytes_per_cycle %0.2f", figure);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0 || finishing) begin
      stop_failed($sformatf("%0d error(s)", errors));
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    clocks_running = 0;
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    m_evt_ready = 0;
    clear_state();
    read_options();
    random_state[RANDOM_INGRESS] = 32'h9e37_79b9 ^ seed;
    random_state[RANDOM_READY] = 32'h7f4a_7c15 ^ (seed << 8);
    random_state[RANDOM_APB] = 32'h94d0_49bb ^ (seed << 16);
    for (int stream = 0; stream < 3; stream++)
      if (random_state[stream] == 0) random_state[stream] = 1;
    drive_idle_ingress();
    drive_idle_apb();
    load_case();
    if (errors != 0) stop_failed("could not start");
    else begin
      clocks_running = 1;
      initial_reset();
      run_script();
      if (reset_ingress && !finishing) reset_ingress_run();
      finish_run();
    end
  end

endmodule
