// Issue slots and waiting contexts

module issue_schedule
  import kft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    load_valid,
  input  logic [CONTEXT_BITS-1:0] load_context,
  input  logic [CONTEXTS-1:0]     load_select,
  input  logic                    result_valid,
  input  candidate_t              result_state,
  input  logic [CONTEXT_BITS-1:0] result_context,
  input  logic                    result_pruned,
  input  logic                    result_finished,
  output candidate_t              return_state,
  output logic [CONTEXTS-1:0]     head_select,
  input  logic                    head_buffer,
  input  logic [3:0]              head_tag,
  input  logic [15:0]             head_x,
  input  logic [15:0]             head_t,
  output logic [CONTEXT_BITS-1:0] record_context,
  output logic [CONTEXT_BITS-1:0] step_context,
  input  logic [7:0]              step_index,
  output logic                    held_fetch,
  output logic [CONTEXT_BITS-1:0] held_context,
  input  logic [7:0]              held_index,
  input  logic [15:0]             held_x,
  input  logic [15:0]             held_t,
  input  logic [15:0]             held_chi2,
  input  logic [7:0]              held_mask,
  input  layer_constants_t        step_constants,
  input  layer_constants_t        first_constants,
  output logic                    issue_valid,
  output candidate_t              issue_state,
  output layer_constants_t        issue_constants,
  output logic                    issue_buffer,
  output logic [3:0]              issue_tag,
  output logic [CONTEXT_BITS-1:0] issue_context,
  output logic                    next_offer_buffer,
  output logic                    offer_valid,
  output logic                    offer_buffer,
  output logic [7:0]              offer_index,
  output logic [4:0]              offer_interval,
  output logic [15:0]             offer_x,
  output logic [15:0]             offer_t,
  output logic [15:0]             offer_chi2,
  output logic [7:0]              offer_mask,
  input  logic                    offer_accept,
  output logic                    save_valid,
  output logic                    free_valid
);

  localparam int COUNT_BITS = $clog2(CONTEXTS + 1);

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] retry_context;
    logic                    buffer;
    logic [3:0]              tag;
    logic [5:0]              issued;
    logic [4:0]              longest;
  } slot_t;

  logic [5:0]                            cycle_count;
  logic                                  turn;
  logic                                  ring_clk;
  logic [SLOTS-1:0]                      slot_retry;
  slot_t [SLOTS-1:0]                     slots;
  logic                                  retry_next;
  slot_t                                 slot_next;
  logic                                  turn_retry;
  logic [5:0]                            elapsed;
  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] waiting;
  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] waiting_shifted;
  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] waiting_next;
  logic [COUNT_BITS-1:0]                 waiting_count;
  logic [CONTEXTS-1:0]                   second_select;
  logic                                  return_clk;
  logic                                  return_step;
  logic                                  return_pruned;
  logic                                  return_finished;
  logic [CONTEXT_BITS-1:0]               return_context;
  layer_constants_t                      return_constants;
  logic                                  hold_slot;
  logic                                  issue_new;
  logic [4:0]                            interval;
  candidate_t                            seed_state;

  // Count cycles for turns and intervals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 6'd0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
    end
  end

  assign turn = !cycle_count[0];

  // Rotate the slots
  // Even cycles are issue turns. The slots turn like a ring once a turn, so
  // the first one is always the slot whose turn it is or comes next, and it
  // takes its place at the end updated by its turn. A slot is therefore
  // known a cycle before its turn.
  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (turn),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_retry <= '0;
    end else begin
      slot_retry <= {retry_next, slot_retry[SLOTS-1:1]};
    end
  end

  always_ff @(posedge ring_clk) begin
    slots <= {slot_next, slots[SLOTS-1:1]};
  end

  // Write back the step result
  // A result is visible in the cycle before its slot's turn, and the slot
  // issues again in its turn, 16 cycles after the last issue. The constants
  // of its next layer are read with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_step <= 1'b0;
      return_pruned <= 1'b0;
      return_finished <= 1'b0;
    end else begin
      return_step <= result_valid && !result_pruned && !result_finished;
      return_pruned <= result_valid && result_pruned;
      return_finished <= result_valid && result_finished;
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_state <= result_state;
    return_context <= result_context;
    return_constants <= step_constants;
  end

  // Flag a held record for the coming turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_retry <= 1'b0;
    end else begin
      turn_retry <= !turn && slot_retry[0];
    end
  end

  // Decide the slot turn
  assign offer_valid = return_finished || turn_retry;
  assign record_context = turn_retry ? slots[0].retry_context : return_context;
  assign hold_slot = return_step || (offer_valid && !offer_accept);
  assign issue_new = turn && !hold_slot && waiting_count != '0;
  assign save_valid = return_finished && !offer_accept;
  assign free_valid = return_pruned || offer_accept;

  // Offer the record
  assign next_offer_buffer = slots[0].buffer;
  assign offer_buffer = slots[0].buffer;
  assign offer_interval = slots[0].longest;
  assign step_context = return_context;
  assign held_fetch = !turn && slot_retry[0];
  assign held_context = slots[0].retry_context;
  assign offer_index = turn_retry ? held_index : step_index;
  assign offer_x = turn_retry ? held_x : return_state.x;
  assign offer_t = turn_retry ? held_t : return_state.t;
  assign offer_chi2 = turn_retry ? held_chi2 : return_state.chi2;
  assign offer_mask = turn_retry ? held_mask : return_state.mask;

  // Measure the step interval
  assign elapsed = cycle_count - slots[0].issued;
  assign interval = elapsed[5] ? 5'd31 : elapsed[4:0];

  // Update the slot by its turn
  // A finished record that cannot enter stays in the slot and tries again.
  assign retry_next = save_valid || (slot_retry[0] && !offer_accept);

  always_comb begin
    slot_next = slots[0];
    if (save_valid) begin
      slot_next.retry_context = return_context;
    end
    if (issue_new) begin
      slot_next.buffer = head_buffer;
      slot_next.tag = head_tag;
      slot_next.longest = 5'd0;
    end
    if (return_step && interval > slots[0].longest) begin
      slot_next.longest = interval;
    end
    if (issue_valid) begin
      slot_next.issued = cycle_count;
    end
  end

  // Queue loaded contexts by age
  assign waiting_shifted = waiting >> CONTEXT_BITS;

  always_comb begin
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      if (issue_new) begin
        waiting_next[entry] = load_valid && waiting_count == COUNT_BITS'(entry + 1) ? load_context
          : waiting_shifted[entry];
      end else begin
        waiting_next[entry] = load_valid && waiting_count == COUNT_BITS'(entry) ? load_context : waiting[entry];
      end
    end
  end

  // Keep the head decoded
  // The head is also held one-hot, so that the context store reads it with
  // no decoder in the issue path.
  always_comb begin
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      second_select[entry] = waiting[1] == CONTEXT_BITS'(entry);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      waiting_count <= '0;
      head_select <= '0;
    end else begin
      waiting <= waiting_next;
      waiting_count <= waiting_count + COUNT_BITS'(load_valid) - COUNT_BITS'(issue_new);
      if (issue_new) begin
        head_select <= waiting_count == COUNT_BITS'(1) ? load_select : second_select;
      end else if (waiting_count == '0) begin
        head_select <= load_select;
      end
    end
  end

  // Build the first step of a seed
  always_comb begin
    seed_state = '0;
    seed_state.x = head_x;
    seed_state.t = head_t;
    seed_state.c00 = SEED_C00;
    seed_state.c01 = SEED_C01;
    seed_state.c11 = SEED_C11;
  end

  // Issue the next step
  assign issue_valid = return_step || issue_new;
  assign issue_state = return_step ? return_state : seed_state;
  assign issue_constants = return_step ? return_constants : first_constants;
  assign issue_context = return_step ? return_context : waiting[0];
  assign issue_buffer = return_step ? slots[0].buffer : head_buffer;
  assign issue_tag = return_step ? slots[0].tag : head_tag;

  // Results come back only before the turns of busy slots
  result_before_turn : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(result_valid && turn) && !(return_step && turn_retry));

endmodule
