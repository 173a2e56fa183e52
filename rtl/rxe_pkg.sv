// Constants and types shared by the engine and the cluster
package rxe_pkg;

  // Tail array size, accepted from 24 to 48
  localparam int TAIL_STATES = 40;

  localparam int SLOT_BITS = 6;
  localparam int EVENT_BITS = 61;
  localparam int CONTEXT_WORD_BITS = 256;
  localparam int CFG_ADDR_BITS = 14;
  localparam int OCCUPANCY_BITS = 5;
  localparam int RESULT_DEPTH = 16;
  localparam int INGRESS_DEPTH = 4;

  // Event fields
  localparam int EVENT_HEAD_MATCH = 60;
  localparam int EVENT_TAIL_MATCH = 59;
  localparam int EVENT_SLOT_LSB = 53;
  localparam int EVENT_HEAD_STATE_LSB = 45;
  localparam int EVENT_TAIL_STATE_LSB = 39;
  localparam int EVENT_BYTE_LSB = 31;
  localparam int EVENT_OFFSET_LSB = 15;
  localparam int EVENT_PACKET_LSB = 0;

  // Engine word addresses
  localparam logic [13:0] ADDR_CTRL = 14'h0000;
  localparam logic [13:0] ADDR_STATUS = 14'h0001;
  localparam logic [13:0] ADDR_COUNTER_BOUND = 14'h0010;
  localparam logic [13:0] ADDR_STATE_CFG = 14'h0100;
  localparam logic [13:0] ADDR_SUCCESSOR = 14'h0200;
  localparam logic [13:0] ADDR_CLASS = 14'h0400;
  localparam logic [13:0] ADDR_HEAD = 14'h1000;

  // Flow context, as stored in one word of the context memory
  typedef struct packed {
    logic [1:0] recording;
    logic [1:0][3:0] position;
    logic [1:0][3:0] length;
    logic [1:0][7:0][7:0] capture;
    logic [3:0][7:0] count;
    logic [TAIL_STATES-1:0] vector;
    logic [7:0] head;
  } rxe_context_t;

  localparam int CONTEXT_BITS = $bits(rxe_context_t);

  // Tail part of a context, which the tail array owns
  typedef struct packed {
    logic [1:0] recording;
    logic [1:0][3:0] position;
    logic [1:0][3:0] length;
    logic [1:0][7:0][7:0] capture;
    logic [3:0][7:0] count;
    logic [TAIL_STATES-1:0] vector;
  } rxe_tail_context_t;

  // One byte, or one empty last beat, on its way down the pipeline
  typedef struct packed {
    logic valid;
    logic empty;
    logic last;
    logic [SLOT_BITS-1:0] slot;
    logic [7:0] value;
  } rxe_token_t;

  // STATE_CFG fields
  typedef struct packed {
    logic buffer;
    logic [1:0] capture_mode;
    logic [1:0] counter;
    logic counter_enable;
    logic accept;
    logic [4:0] class_select;
  } rxe_state_cfg_t;

  localparam logic [1:0] CAPTURE_RECORD = 2'd1;
  localparam logic [1:0] CAPTURE_COMPARE = 2'd2;

endpackage
