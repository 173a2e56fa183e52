// Configuration registers and table access of one engine.
// Each request is registered at the pins, decoded in the next cycle and then carried out, one at a time, with a
// one-cycle response. Tables are reached only while the engine is halted, and a HEAD write reads the 64-bit word of
// its macro first, because the head macros have no write mask.
module rxe_engine_config
  import rxe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Ports
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_done,
  output logic                      cfg_error,
  output logic [31:0]               cfg_rdata,

  // Status
  input  logic                      halted,
  input  logic                      initialized,
  input  logic [OCCUPANCY_BITS-1:0] occupancy,

  // Registers
  output logic                      halt_request,
  output wire rxe_state_cfg_t [TAIL_STATES-1:0] state_cfg,
  output wire [TAIL_STATES-1:0][TAIL_STATES-1:0] successor,
  output wire [3:0][7:0]            lower,
  output wire [3:0][7:0]            upper,

  // Class table
  output logic                      class_enable,
  output logic                      class_write,
  output logic [7:0]                class_address,
  output logic [31:0]               class_write_data,
  input  logic [31:0]               class_read_data,

  // Head tables
  output logic [3:0]                head_enable,
  output logic                      head_write,
  output logic [7:0]                head_address,
  output logic [63:0]               head_write_data,
  input  logic [255:0]              head_read_data
);

  localparam int SUCCESSOR_WORDS = (TAIL_STATES + 31) / 32;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    WAIT,
    RESPOND
  } phase_t;

  // Pin registers
  logic                     pin_valid;
  logic                     pin_write;
  logic [CFG_ADDR_BITS-1:0] pin_address;
  logic [31:0]              pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_write <= cfg_write;
    pin_address <= cfg_addr;
    pin_data <= cfg_wdata;
  end

  // Request
  phase_t                   phase;
  logic                     request_clk;
  logic                     write;
  logic [CFG_ADDR_BITS-1:0] address;
  logic [31:0]              data;

  rxe_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (phase == IDLE && pin_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= pin_write;
    address <= pin_address;
    data <= pin_data;
  end

  // Decode
  logic is_ctrl;
  logic is_status;
  logic is_bound;
  logic is_state;
  logic is_successor;
  logic is_class;
  logic is_head;
  logic refused;

  always_ff @(posedge clk) begin
    if (phase == DECODE) begin
      is_ctrl <= address == ADDR_CTRL;
      is_status <= address == ADDR_STATUS;
      is_bound <= address[13:2] == ADDR_COUNTER_BOUND[13:2];
      is_state <= address[13:8] == ADDR_STATE_CFG[13:8] && 32'(address[7:0]) < TAIL_STATES;
      is_successor <= address[13:9] == ADDR_SUCCESSOR[13:9] && 32'(address[8:0]) < 2 * TAIL_STATES;
      is_class <= address[13:8] == ADDR_CLASS[13:8];
      is_head <= address[13:12] == ADDR_HEAD[13:12];
    end
  end

  logic known;
  logic is_table;

  assign known = is_ctrl || is_status || is_bound || is_state || is_successor || is_class || is_head;
  assign is_table = is_class || is_head;
  assign refused = !known || (write && is_status) || (write && !is_ctrl && !halted) || (is_table && !halted);

  // Sequence
  logic        register_write;
  logic        table_access;
  logic [31:0] register_data;

  assign register_write = phase == EXECUTE && write && !refused && !is_table;
  assign table_access = phase == EXECUTE && !refused && is_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (pin_valid) begin
            phase <= DECODE;
          end
        end
        DECODE: begin
          phase <= EXECUTE;
        end
        EXECUTE: begin
          if (table_access) begin
            phase <= WAIT;
          end else begin
            phase <= RESPOND;
          end
        end
        WAIT: begin
          phase <= RESPOND;
        end
        RESPOND: begin
          phase <= IDLE;
          cfg_done <= 1'b1;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Response
  logic [63:0] head_word;
  logic [15:0] head_entry;

  assign head_word = head_read_data[64*address[3:2] +: 64];
  assign head_entry = head_word[16*address[1:0] +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_error <= 1'b0;
    end else if (phase == EXECUTE) begin
      cfg_error <= refused;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == EXECUTE) begin
      cfg_rdata <= refused || write ? 32'd0 : register_data;
    end
    if (phase == WAIT && !write) begin
      cfg_rdata <= is_class ? class_read_data : {16'd0, head_entry};
    end
  end

  // Register read
  logic [TAIL_STATES-1:0] successor_row;
  logic [63:0]            successor_padded;
  logic [31:0]            successor_word;
  logic [15:0]            bound_word;
  rxe_state_cfg_t         state_row;

  // Bits of states at or above TAIL_STATES read as 0
  assign successor_row = successor[address[$clog2(TAIL_STATES):1]];
  assign successor_padded = 64'(successor_row);
  assign successor_word = address[0] ? successor_padded[63:32] : successor_padded[31:0];
  assign bound_word = {upper[address[1:0]], lower[address[1:0]]};
  assign state_row = state_cfg[address[$clog2(TAIL_STATES)-1:0]];

  assign register_data = ({31'd0, halt_request} & {32{is_ctrl}})
                         | ({25'd0, occupancy, initialized, halted} & {32{is_status}})
                         | ({16'd0, bound_word} & {32{is_bound}})
                         | ({20'd0, state_row} & {32{is_state}})
                         | (successor_word & {32{is_successor}});

  // Control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halt_request <= 1'b0;
    end else if (register_write && is_ctrl) begin
      halt_request <= data[0];
    end
  end

  // Counter bounds, bit 16 is reserved and not stored
  for (genvar k = 0; k < 4; k++) begin : g_bound
    logic bound_enable;
    logic bound_clk;

    assign bound_enable = !rst_n || (register_write && is_bound && address[1:0] == k);

    rxe_clock_gate u_gate (
      .clk        (clk),
      .enable     (bound_enable),
      .test_enable(scan_en),
      .gated_clk  (bound_clk)
    );

    logic [15:0] stored;

    always_ff @(posedge bound_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= data[15:0];
      end
    end

    assign lower[k] = stored[7:0];
    assign upper[k] = stored[15:8];
  end

  // State configuration and successor rows
  for (genvar j = 0; j < TAIL_STATES; j++) begin : g_state
    logic state_enable;
    logic state_clk;

    assign state_enable = !rst_n || (register_write && is_state && address[7:0] == j);

    rxe_clock_gate u_state_gate (
      .clk        (clk),
      .enable     (state_enable),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
    );

    rxe_state_cfg_t stored_state;

    always_ff @(posedge state_clk) begin
      if (!rst_n) begin
        stored_state <= '0;
      end else begin
        stored_state <= data[11:0];
      end
    end

    assign state_cfg[j] = stored_state;

    for (genvar w = 0; w < SUCCESSOR_WORDS; w++) begin : g_word
      localparam int LOW = 32 * w;
      localparam int WIDTH = TAIL_STATES - LOW < 32 ? TAIL_STATES - LOW : 32;

      logic successor_enable;
      logic successor_clk;

      assign successor_enable = !rst_n || (register_write && is_successor && address[8:0] == 9'(2 * j + w));

      rxe_clock_gate u_successor_gate (
        .clk        (clk),
        .enable     (successor_enable),
        .test_enable(scan_en),
        .gated_clk  (successor_clk)
      );

      logic [WIDTH-1:0] stored_word;

      always_ff @(posedge successor_clk) begin
        if (!rst_n) begin
          stored_word <= '0;
        end else begin
          stored_word <= data[WIDTH-1:0];
        end
      end

      assign successor[j][LOW +: WIDTH] = stored_word;
    end
  end

  // Table access
  assign class_enable = phase == EXECUTE && !refused && is_class;
  assign class_write = write;
  assign class_address = address[7:0];
  assign class_write_data = data;

  logic head_access;

  assign head_access = (phase == EXECUTE && !refused && is_head) || (phase == WAIT && is_head && write);
  assign head_enable = head_access ? 4'b0001 << address[3:2] : 4'b0000;

  assign head_write = phase == WAIT && write;
  assign head_address = address[11:4];

  // Read-modify-write of one 16-bit entry
  assign head_write_data = (head_word & ~(64'hffff << 16 * address[1:0])) | (64'(data[15:0]) << 16 * address[1:0]);

endmodule
