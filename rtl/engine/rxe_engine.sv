// Regular-expression engine, the hardened partition placed eight times in the cluster.
// Bytes of one flow at a time pass from the ingress FIFO through the byte select, the class read, the head DFA step
// and the tail NFA step to the event build and the result FIFO, one byte per cycle. The flow context is swapped at
// packet boundaries through the context macro, and the tables are written over the configuration port while the
// engine is halted.
module rxe_engine
  import rxe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Configuration
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_done,
  output logic                      cfg_error,
  output logic [31:0]               cfg_rdata,

  // Ingress
  input  logic                      in_valid,
  input  logic [127:0]              in_data,
  input  logic [4:0]                in_count,
  input  logic                      in_last,
  input  logic [SLOT_BITS-1:0]      in_slot,
  input  logic                      in_new,
  output logic                      in_credit,

  // Test
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  // Events
  output logic                      evt_valid,
  input  logic                      evt_ready,
  output logic [EVENT_BITS-1:0]     evt_data,
  output logic [OCCUPANCY_BITS-1:0] evt_occupancy
);

  // Reset, registered at the pin like every other input
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_chain_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_in = scan_in;
  assign scan_out = '0;

  // Ingress FIFO
  logic                 head_valid;
  logic [127:0]         head_data;
  logic [4:0]           head_count;
  logic                 head_last;
  logic                 pop;
  logic                 start_valid;
  logic [SLOT_BITS-1:0] start_slot;
  logic                 start_new;
  logic                 start_pop;
  logic                 initialized;

  rxe_ingress_fifo u_ingress_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_count   (in_count),
    .in_last    (in_last),
    .in_slot    (in_slot),
    .in_new     (in_new),
    .in_credit  (in_credit),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_count (head_count),
    .head_last  (head_last),
    .pop        (pop),
    .start_valid(start_valid),
    .start_slot (start_slot),
    .start_new  (start_new),
    .start_pop  (start_pop),
    .initialized(initialized)
  );

  // Byte select
  logic                 decided;
  logic                 decided_swap;
  logic [SLOT_BITS-1:0] decided_slot;
  logic                 halt_block;
  logic                 start_taken;
  logic                 room;
  logic                 class_read;
  logic [7:0]           class_address;
  logic                 at_packet_start;
  rxe_token_t           select_token;
  logic                 select_load;

  rxe_byte_select u_byte_select (
    .clk            (clk),
    .rst_n          (reset_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_count     (head_count),
    .head_last      (head_last),
    .pop            (pop),
    .decided        (decided),
    .decided_swap   (decided_swap),
    .decided_slot   (decided_slot),
    .halt_block     (halt_block),
    .start_taken    (start_taken),
    .room           (room),
    .class_read     (class_read),
    .class_address  (class_address),
    .select_token   (select_token),
    .select_load    (select_load),
    .at_packet_start(at_packet_start)
  );

  // Configuration
  logic                                    halted;
  logic                                    halt_request;
  logic [OCCUPANCY_BITS-1:0]               occupancy;
  rxe_state_cfg_t [TAIL_STATES-1:0]        state_cfg;
  logic [TAIL_STATES-1:0][TAIL_STATES-1:0] successor;
  logic [3:0][7:0]                         lower;
  logic [3:0][7:0]                         upper;
  logic                                    class_enable;
  logic                                    class_write;
  logic [7:0]                              class_table_address;
  logic [31:0]                             class_write_data;
  logic [31:0]                             class_read_data;
  logic [3:0]                              head_enable;
  logic                                    head_write;
  logic [7:0]                              head_table_address;
  logic [63:0]                             head_write_data;
  logic [255:0]                            head_read_data;

  rxe_engine_config u_config (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_error       (cfg_error),
    .cfg_rdata       (cfg_rdata),
    .halted          (halted),
    .initialized     (initialized),
    .occupancy       (occupancy),
    .halt_request    (halt_request),
    .state_cfg       (state_cfg),
    .successor       (successor),
    .lower           (lower),
    .upper           (upper),
    .class_enable    (class_enable),
    .class_write     (class_write),
    .class_address   (class_table_address),
    .class_write_data(class_write_data),
    .class_read_data (class_read_data),
    .head_enable     (head_enable),
    .head_write      (head_write),
    .head_address    (head_table_address),
    .head_write_data (head_write_data),
    .head_read_data  (head_read_data)
  );

  // Class read
  rxe_token_t             class_token;
  logic                   class_load;
  logic [15:0]            class_one_hot;
  logic [TAIL_STATES-1:0] admit;

  rxe_class_read u_class_read (
    .clk             (clk),
    .rst_n           (reset_n),
    .select_token    (select_token),
    .select_load     (select_load),
    .class_read      (class_read),
    .class_address   (class_address),
    .table_mode      (halted),
    .table_enable    (class_enable),
    .table_write     (class_write),
    .table_address   (class_table_address),
    .table_write_data(class_write_data),
    .table_read_data (class_read_data),
    .state_cfg       (state_cfg),
    .class_token     (class_token),
    .class_load      (class_load),
    .class_one_hot   (class_one_hot),
    .admit           (admit)
  );

  // Head step
  rxe_context_t staging;
  rxe_token_t   head_token;
  logic [7:0]   head_state;
  logic         head_match;
  logic         handoff;
  logic [5:0]   entry_state;

  rxe_head_step u_head_step (
    .clk             (clk),
    .rst_n           (reset_n),
    .class_token     (class_token),
    .class_one_hot   (class_one_hot),
    .load            (select_load),
    .load_state      (staging.head),
    .table_mode      (halted),
    .table_enable    (head_enable),
    .table_write     (head_write),
    .table_address   (head_table_address),
    .table_write_data(head_write_data),
    .table_read_data (head_read_data),
    .head_token      (head_token),
    .head_state      (head_state),
    .head_match      (head_match),
    .handoff         (handoff),
    .entry_state     (entry_state)
  );

  // Tail step
  rxe_tail_context_t      outgoing;
  logic [TAIL_STATES-1:0] accept_vector;

  logic head_step;

  assign head_step = head_token.valid && !head_token.empty;

  rxe_tail_array u_tail_array (
    .clk          (clk),
    .class_load   (class_load),
    .class_value  (class_token.value),
    .admit        (admit),
    .head_step    (head_step),
    .head_value   (head_token.value),
    .handoff      (handoff),
    .entry_state  (entry_state),
    .staging      (staging[CONTEXT_BITS-1:8]),
    .state_cfg    (state_cfg),
    .successor    (successor),
    .lower        (lower),
    .upper        (upper),
    .outgoing     (outgoing),
    .accept_vector(accept_vector)
  );

  // Context
  rxe_context u_context (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_new      (start_new),
    .start_pop      (start_pop),
    .decided        (decided),
    .decided_swap   (decided_swap),
    .decided_slot   (decided_slot),
    .start_taken    (start_taken),
    .halt_block     (halt_block),
    .at_packet_start(at_packet_start),
    .select_valid   (select_token.valid),
    .class_valid    (class_token.valid),
    .class_load     (class_load),
    .class_slot     (class_token.slot),
    .head_valid     (head_token.valid),
    .head_state     (head_state),
    .outgoing       (outgoing),
    .staging        (staging),
    .halt_request   (halt_request),
    .halted         (halted),
    .initialized    (initialized)
  );

  // Event build
  logic                  event_valid;
  logic [EVENT_BITS-1:0] event_data;

  rxe_event_build u_event_build (
    .clk          (clk),
    .rst_n        (reset_n),
    .head_valid   (head_token.valid),
    .head_empty   (head_token.empty),
    .head_last    (head_token.last),
    .head_slot    (head_token.slot),
    .head_value   (head_token.value),
    .head_state   (head_state),
    .head_match   (head_match),
    .accept_vector(accept_vector),
    .event_valid  (event_valid),
    .event_data   (event_data)
  );

  // Result FIFO
  rxe_result_fifo u_result_fifo (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .evt_occupancy(evt_occupancy),
    .room         (room)
  );

  assign occupancy = evt_occupancy;

endmodule
