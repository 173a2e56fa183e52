// Flow context unit: decides how each packet starts and swaps contexts through the single-port context macro.
// A packet on the slot already in the pipeline simply goes on. Any other packet gets its context read ahead into the
// staging register (from the macro, from the write-back register, or the initial context for a new flow), and the
// pipeline loads it when the packet's first token reaches the head and tail stages. The outgoing context is caught in
// the write-back register at that load and written in the next cycle, since writes take the port before reads.
module rxe_context
  import rxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Packet starts
  input  logic                 start_valid,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic                 start_new,
  output logic                 start_pop,

  // Decision for the byte select
  output logic                 decided,
  output logic                 decided_swap,
  output logic [SLOT_BITS-1:0] decided_slot,
  input  logic                 start_taken,
  output logic                 halt_block,

  // Pipeline
  input  logic                 at_packet_start,
  input  logic                 select_valid,
  input  logic                 class_valid,
  input  logic                 class_load,
  input  logic [SLOT_BITS-1:0] class_slot,
  input  logic                 head_valid,
  input  logic [7:0]           head_state,
  input  rxe_tail_context_t    outgoing,
  output rxe_context_t         staging,

  // Control
  input  logic                 halt_request,
  output logic                 halted,
  output logic                 initialized
);

  // Initialization of all slots
  logic [SLOT_BITS-1:0] init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_address <= '0;
      initialized <= 1'b0;
    end else if (!initialized) begin
      init_address <= init_address + 1'b1;
      initialized <= &init_address;
    end
  end

  // Pipeline slot and write-back register
  logic                 pipe_valid;
  logic [SLOT_BITS-1:0] pipe_slot;
  logic                 writeback_valid;
  logic                 writeback_pending;
  logic [SLOT_BITS-1:0] writeback_slot;
  rxe_context_t         writeback;
  rxe_context_t         capture_value;

  logic load;
  logic swap_capture;
  logic halt_capture;
  logic drained;

  assign capture_value = {outgoing, head_state};
  assign load = class_load;
  assign swap_capture = load && pipe_valid && class_slot != pipe_slot;
  assign drained = at_packet_start && !select_valid && !class_valid && !head_valid;
  assign halt_capture = halt_request && !halted && drained && pipe_valid && !writeback_pending;

  // Next packet
  logic                 next_valid;
  logic                 next_decided;
  logic                 next_swap;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 next_new;
  logic                 previous_valid;
  logic [SLOT_BITS-1:0] previous_slot;
  logic                 staging_busy;
  logic                 read_pending;

  logic                 candidate_valid;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic                 candidate_new;
  logic                 continues;
  logic                 forward_capture;
  logic                 forward_held;
  logic                 needs_read;
  logic                 port_busy;
  logic                 staging_free;
  logic                 decide;
  logic                 decide_swap;
  logic                 read_issue;
  logic                 staging_enable;
  logic                 halt_done;

  assign candidate_valid = next_valid ? !next_decided : start_valid;
  assign candidate_slot = next_valid ? next_slot : start_slot;
  assign candidate_new = next_valid ? next_new : start_new;

  assign continues = previous_valid && !candidate_new && candidate_slot == previous_slot;
  assign forward_capture = swap_capture && candidate_slot == pipe_slot;
  assign forward_held = writeback_valid && writeback_slot == candidate_slot;
  assign needs_read = !candidate_new && !forward_capture && !forward_held;
  assign port_busy = !initialized || writeback_pending;
  assign staging_free = !staging_busy || load;

  assign decide = initialized && !halt_request && !halted && candidate_valid
                  && (continues || (staging_free && !(needs_read && port_busy)));
  assign decide_swap = decide && !continues;
  assign read_issue = decide_swap && needs_read;
  assign start_pop = decide && !next_valid;
  assign halt_done = halt_request && !halted && drained && !pipe_valid && !writeback_pending && !read_pending;

  assign decided = next_valid && next_decided;
  assign decided_swap = next_swap;
  assign decided_slot = next_slot;
  assign halt_block = halt_request || halted;

  always_ff @(posedge clk) begin
    if (decide) begin
      next_slot <= candidate_slot;
      next_new <= candidate_new;
      next_swap <= !continues;
      previous_slot <= candidate_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_decided <= 1'b0;
      previous_valid <= 1'b0;
      staging_busy <= 1'b0;
      read_pending <= 1'b0;
      halted <= 1'b0;
    end else begin
      read_pending <= read_issue;

      if (decide) begin
        next_valid <= 1'b1;
        next_decided <= 1'b1;
        previous_valid <= 1'b1;
      end else if (start_taken) begin
        next_valid <= 1'b0;
        next_decided <= 1'b0;
      end

      if (decide_swap) begin
        staging_busy <= 1'b1;
      end else if (load) begin
        staging_busy <= 1'b0;
      end

      // A halt drops the decision, because the pipeline context is written back and the packet must load again
      if (halt_capture || halt_done) begin
        next_decided <= 1'b0;
        previous_valid <= 1'b0;
        staging_busy <= 1'b0;
      end

      if (halt_done) begin
        halted <= 1'b1;
      end else if (!halt_request) begin
        halted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
      writeback_valid <= 1'b0;
      writeback_pending <= 1'b0;
    end else begin
      writeback_pending <= swap_capture || halt_capture;

      if (load) begin
        pipe_valid <= 1'b1;
      end else if (halt_capture) begin
        pipe_valid <= 1'b0;
      end

      if (swap_capture || halt_capture) begin
        writeback_valid <= 1'b1;
      end else if (load && class_slot == writeback_slot) begin
        writeback_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pipe_slot <= class_slot;
    end
  end

  // Write-back register
  logic writeback_clk;

  rxe_clock_gate u_writeback_gate (
    .clk        (clk),
    .enable     (swap_capture || halt_capture),
    .test_enable(scan_en),
    .gated_clk  (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback <= capture_value;
    writeback_slot <= pipe_slot;
  end

  // Context macro, writes first
  logic                         macro_enable;
  logic                         macro_write;
  logic [SLOT_BITS-1:0]         macro_address;
  logic [CONTEXT_WORD_BITS-1:0] macro_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CONTEXT_WORD_BITS-1:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_write = !initialized || writeback_pending;
  assign macro_enable = macro_write || read_issue;
  assign macro_address = !initialized ? init_address : (writeback_pending ? writeback_slot : candidate_slot);
  assign macro_write_data = {{(CONTEXT_WORD_BITS - CONTEXT_BITS){1'b0}}, writeback & {CONTEXT_BITS{initialized}}};

  rxe_sram_64x256 u_context_table (
    .clk         (clk),
    .chip_enable (macro_enable),
    .write_enable(macro_write),
    .address     (macro_address),
    .write_data  (macro_write_data),
    .read_data   (macro_read_data)
  );

  // Staging register
  logic         staging_clk;
  rxe_context_t staging_next;

  assign staging_enable = read_pending || (decide_swap && !needs_read);

  assign staging_next = read_pending ? macro_read_data[CONTEXT_BITS-1:0]
                        : candidate_new ? '0
                        : forward_capture ? capture_value
                        : writeback;

  rxe_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (staging_enable),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= staging_next;
  end

endmodule
