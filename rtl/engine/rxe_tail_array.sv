// Tail NFA step with bounded counters and back-reference captures, one byte per cycle.
// Everything that does not depend on the candidate vector is prepared from registers: the admit bits come from the
// class read, the counter bound compares are made for the counter's next value and kept as flags beside it, and the
// byte is compared against every capture byte one cycle ahead. Inside the loop each state then gates one prepared
// successor row, and the rows are ORed together.
module rxe_tail_array
  import rxe_pkg::*;
(
  input  logic                              clk,

  // Token in the class stage, one cycle ahead
  input  logic                              class_load,
  input  logic [7:0]                        class_value,
  input  logic [TAIL_STATES-1:0]            admit,

  // Token in the head stage, stepped here
  input  logic                              head_step,
  input  logic [7:0]                        head_value,
  input  logic                              handoff,
  input  logic [5:0]                        entry_state,

  input  rxe_tail_context_t                 staging,

  input  rxe_state_cfg_t [TAIL_STATES-1:0]  state_cfg,
  input  logic [TAIL_STATES-1:0][TAIL_STATES-1:0] successor,
  input  logic [3:0][7:0]                   lower,
  input  logic [3:0][7:0]                   upper,

  output rxe_tail_context_t                 outgoing,
  output logic [TAIL_STATES-1:0]            accept_vector
);

  // Loop state
  logic [TAIL_STATES-1:0] vector;
  logic [3:0][7:0]        count;
  logic [1:0][63:0]       capture;
  logic [1:0][3:0]        length;
  logic [1:0][3:0]        position;
  logic [1:0]             recording;
  logic [3:0]             fail_flag;
  logic [3:0]             exit_flag;
  logic [TAIL_STATES-1:0] stage_admit;

  always_ff @(posedge clk) begin
    stage_admit <= admit;
  end

  // Per-state conditions and prepared rows
  wire  [TAIL_STATES-1:0]                  condition;
  wire  [TAIL_STATES-1:0]                  may_exit;
  wire  [TAIL_STATES-1:0][TAIL_STATES-1:0] row;
  wire  [3:0][TAIL_STATES-1:0]             counter_member;
  wire  [1:0][TAIL_STATES-1:0]             record_member;
  wire  [1:0][TAIL_STATES-1:0]             compare_member;
  wire  [1:0]                              record_fail;
  wire  [1:0]                              compare_match;
  wire  [1:0]                              compare_end;
  wire  [TAIL_STATES-1:0]                  accept_vector_next;
  logic [TAIL_STATES-1:0]                  active;
  logic [TAIL_STATES-1:0]                  exits;

  for (genvar j = 0; j < TAIL_STATES; j++) begin : g_state
    logic           counter_enable;
    logic [1:0]     counter;
    logic [1:0]     capture_mode;
    logic           buffer;
    logic           counter_ok;
    logic           counter_exit;
    logic           record;
    logic           compare;
    logic           capture_ok;
    logic           capture_exit;
    logic [TAIL_STATES-1:0] own;

    assign counter_enable = state_cfg[j].counter_enable;
    assign counter = state_cfg[j].counter;
    assign capture_mode = state_cfg[j].capture_mode;
    assign buffer = state_cfg[j].buffer;
    assign record = capture_mode == CAPTURE_RECORD;
    assign compare = capture_mode == CAPTURE_COMPARE;
    assign counter_ok = !counter_enable || !fail_flag[counter];
    assign counter_exit = !counter_enable || exit_flag[counter];
    assign capture_ok = record ? !record_fail[buffer] : (compare ? compare_match[buffer] : 1'b1);
    assign capture_exit = !compare || compare_end[buffer];

    assign condition[j] = stage_admit[j] && counter_ok && capture_ok;
    assign may_exit[j] = counter_exit && capture_exit;
    assign accept_vector_next[j] = exits[j] && state_cfg[j].accept;

    // An active state that may not exit keeps only its own bit of the row
    assign own = TAIL_STATES'(1) << j;
    assign row[j] = successor[j] & {TAIL_STATES{condition[j]}} & (may_exit[j] ? {TAIL_STATES{1'b1}} : own);

    for (genvar k = 0; k < 4; k++) begin : g_counter
      assign counter_member[k][j] = counter_enable && counter == 2'(k);
    end

    for (genvar m = 0; m < 2; m++) begin : g_buffer
      assign record_member[m][j] = record && buffer == 1'(m);
      assign compare_member[m][j] = compare && buffer == 1'(m);
    end
  end

  assign active = vector & condition;
  assign exits = active & may_exit;

  // Successor OR
  logic [TAIL_STATES-1:0] vector_next;

  always_comb begin
    vector_next = '0;
    for (int j = 0; j < TAIL_STATES; j++) begin
      vector_next = vector_next | (row[j] & {TAIL_STATES{vector[j]}});
    end
    if (handoff) begin
      vector_next = vector_next | (TAIL_STATES'(1) << entry_state);
    end
  end

  // Counters, with bound flags for the value that the counter will hold
  wire [3:0][7:0] count_next;
  wire [3:0]      fail_next;
  wire [3:0]      exit_next;
  wire [3:0]      fail_loaded;
  wire [3:0]      exit_loaded;

  for (genvar k = 0; k < 4; k++) begin : g_counter
    logic       counter_active;
    logic [7:0] stepped;
    logic [8:0] following;
    logic [8:0] loaded_following;
    logic       fail_stepped;
    logic       exit_stepped;

    assign counter_active = |(active & counter_member[k]);

    assign stepped = count[k] == 8'd0 ? 8'd1 : count[k] + 8'd1;
    assign following = {1'b0, stepped} + 9'd1;
    assign fail_stepped = following > {1'b0, upper[k]} || following == 9'd255;
    assign exit_stepped = following >= {1'b0, lower[k]};

    assign loaded_following = staging.count[k] == 8'd0 ? 9'd1 : {1'b0, staging.count[k]} + 9'd1;
    assign fail_loaded[k] = loaded_following > {1'b0, upper[k]} || loaded_following == 9'd255;
    assign exit_loaded[k] = loaded_following >= {1'b0, lower[k]};

    // An idle counter restarts at 1 on its next byte
    assign count_next[k] = counter_active ? stepped : 8'd0;
    assign fail_next[k] = counter_active ? fail_stepped : upper[k] == 8'd0;
    assign exit_next[k] = counter_active ? exit_stepped : lower[k] <= 8'd1;
  end

  // Captures and compare positions
  wire  [1:0][63:0] capture_next;
  wire  [1:0][3:0]  length_next;
  wire  [1:0][3:0]  position_next;
  wire  [1:0]       recording_next;
  wire  [1:0]       append;
  wire  [1:0][2:0]  append_index;
  logic [1:0][7:0]  equal;

  for (genvar m = 0; m < 2; m++) begin : g_buffer
    logic compare_active;

    assign record_fail[m] = recording[m] && length[m] == 4'd8;
    assign compare_match[m] = length[m] != 4'd0 && position[m] < length[m] && equal[m][position[m][2:0]];
    assign compare_end[m] = position[m] + 4'd1 == length[m];

    assign append[m] = |(active & record_member[m]);
    assign compare_active = |(active & compare_member[m]);
    assign append_index[m] = recording[m] ? length[m][2:0] : 3'd0;

    assign length_next[m] = append[m] ? (recording[m] ? length[m] + 4'd1 : 4'd1) : length[m];
    assign recording_next[m] = append[m];
    assign position_next[m] = compare_active && !compare_end[m] ? position[m] + 4'd1 : 4'd0;

    for (genvar i = 0; i < 8; i++) begin : g_byte
      logic written;

      assign written = append[m] && append_index[m] == 3'(i);
      assign capture_next[m][8*i +: 8] = written ? head_value : capture[m][8*i +: 8];

      // Compare for the token one stage behind, against the capture that it will see
      always_ff @(posedge clk) begin
        if (!class_load && head_step && written) begin
          equal[m][i] <= class_value == head_value;
        end else begin
          equal[m][i] <= class_value == (class_load ? staging.capture[m][i] : capture[m][8*i +: 8]);
        end
      end
    end
  end

  // Next context of the stepped byte, or the held one
  assign outgoing.vector = head_step ? vector_next : vector;
  assign outgoing.count = head_step ? count_next : count;
  assign outgoing.capture = head_step ? capture_next : capture;
  assign outgoing.length = head_step ? length_next : length;
  assign outgoing.position = head_step ? position_next : position;
  assign outgoing.recording = head_step ? recording_next : recording;

  always_ff @(posedge clk) begin
    if (class_load) begin
      vector <= staging.vector;
      count <= staging.count;
      capture <= staging.capture;
      length <= staging.length;
      position <= staging.position;
      recording <= staging.recording;
      fail_flag <= fail_loaded;
      exit_flag <= exit_loaded;
    end else if (head_step) begin
      vector <= vector_next;
      count <= count_next;
      capture <= capture_next;
      length <= length_next;
      position <= position_next;
      recording <= recording_next;
      fail_flag <= fail_next;
      exit_flag <= exit_next;
    end
  end

  always_ff @(posedge clk) begin
    accept_vector <= head_step ? accept_vector_next : '0;
  end

endmodule
