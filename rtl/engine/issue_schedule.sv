// Issue slots and waiting contexts

module issue_schedule
  import kft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    load_valid,
  input  logic [CONTEXT_BITS-1:0] load_context,
  input  logic                    result_valid,
  input  candidate_t              result_state,
  input  logic [CONTEXT_BITS-1:0] result_context,
  input  logic                    result_pruned,
  input  logic                    result_finished,
  output candidate_t              return_state,
  output logic [CONTEXT_BITS-1:0] head_context,
  input  logic                    head_buffer,
  input  logic [3:0]              head_tag,
  input  logic [15:0]             head_x,
  input  logic [15:0]             head_t,
  output logic [CONTEXT_BITS-1:0] record_context,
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

  logic [5:0]                            cycle_count;
  logic                                  turn;
  logic [2:0]                            slot;
  logic [2:0]                            next_slot;
  logic [SLOTS-1:0]                      slot_retry;
  logic [SLOTS-1:0][CONTEXT_BITS-1:0]    slot_retry_context;
  logic [SLOTS-1:0]                      slot_buffer;
  logic [SLOTS-1:0][3:0]                 slot_tag;
  logic [SLOTS-1:0][5:0]                 slot_issued;
  logic [SLOTS-1:0][4:0]                 slot_longest;
  logic                                  turn_retry;
  logic [CONTEXT_BITS-1:0]               turn_retry_context;
  logic                                  turn_buffer;
  logic [3:0]                            turn_tag;
  logic [5:0]                            turn_issued;
  logic [4:0]                            turn_longest;
  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] waiting;
  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] waiting_next;
  logic [COUNT_BITS-1:0]                 waiting_count;
  logic                                  return_clk;
  logic                                  return_valid;
  logic                                  return_pruned;
  logic                                  return_finished;
  logic [CONTEXT_BITS-1:0]               return_context;
  logic                                  step_on;
  logic                                  hold_slot;
  logic                                  issue_new;
  logic [5:0]                            elapsed;
  logic [4:0]                            interval;
  logic [4:0]                            issue_longest;
  candidate_t                            seed_state;

  // Count cycles for turns and intervals
  // Even cycles are issue turns, and bits 3:1 name the slot whose turn it is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 6'd0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
    end
  end

  assign turn = !cycle_count[0];
  assign slot = cycle_count[3:1];
  assign next_slot = slot + 3'd1;

  // Fetch the next slot one cycle ahead
  // The turn registers hold the state of the slot whose turn it is, so that
  // the turn decides from registers alone. They are refilled in every cycle
  // and only read in turns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_retry <= 1'b0;
    end else begin
      turn_retry <= !turn && slot_retry[next_slot];
    end
  end

  always_ff @(posedge clk) begin
    turn_retry_context <= slot_retry_context[next_slot];
    turn_buffer <= next_offer_buffer;
    turn_tag <= slot_tag[next_slot];
    turn_issued <= slot_issued[next_slot];
    turn_longest <= slot_longest[next_slot];
  end

  // Write back the step result
  // A result is visible in the cycle before its slot's turn, and the slot
  // issues again in its turn, 16 cycles after the last issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_pruned <= 1'b0;
      return_finished <= 1'b0;
    end else begin
      return_valid <= result_valid;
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
  end

  // Decide the slot turn
  assign step_on = return_valid && !return_pruned && !return_finished;
  assign offer_valid = return_finished || turn_retry;
  assign record_context = turn_retry ? turn_retry_context : return_context;
  assign hold_slot = step_on || (offer_valid && !offer_accept);
  assign issue_new = turn && !hold_slot && waiting_count != '0;
  assign save_valid = return_finished && !offer_accept;
  assign free_valid = return_pruned || offer_accept;

  // Offer the record
  assign next_offer_buffer = slot_buffer[next_slot];
  assign offer_buffer = turn_buffer;
  assign offer_interval = turn_longest;
  assign offer_x = turn_retry ? held_x : return_state.x;
  assign offer_t = turn_retry ? held_t : return_state.t;
  assign offer_chi2 = turn_retry ? held_chi2 : return_state.chi2;
  assign offer_mask = turn_retry ? held_mask : return_state.mask;

  // Hold finished records in their slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_retry <= '0;
    end else if (save_valid) begin
      slot_retry[slot] <= 1'b1;
    end else if (turn_retry && offer_accept) begin
      slot_retry[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (save_valid) begin
      slot_retry_context[slot] <= return_context;
    end
  end

  // Measure the step interval
  assign elapsed = cycle_count - turn_issued;
  assign interval = elapsed[5] ? 5'd31 : elapsed[4:0];

  always_comb begin
    issue_longest = 5'd0;
    if (step_on) begin
      issue_longest = interval > turn_longest ? interval : turn_longest;
    end
  end

  // Record the issue in its slot
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      slot_issued[slot] <= cycle_count;
      slot_longest[slot] <= issue_longest;
    end
    if (issue_new) begin
      slot_buffer[slot] <= head_buffer;
      slot_tag[slot] <= head_tag;
    end
  end

  // Queue loaded contexts by age
  always_comb begin
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      if (issue_new) begin
        if (load_valid && waiting_count == COUNT_BITS'(entry + 1)) begin
          waiting_next[entry] = load_context;
        end else if (entry + 1 < CONTEXTS) begin
          waiting_next[entry] = waiting[(entry + 1) % CONTEXTS];
        end else begin
          waiting_next[entry] = '0;
        end
      end else if (load_valid && waiting_count == COUNT_BITS'(entry)) begin
        waiting_next[entry] = load_context;
      end else begin
        waiting_next[entry] = waiting[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      waiting_count <= '0;
    end else begin
      waiting <= waiting_next;
      waiting_count <= waiting_count + COUNT_BITS'(load_valid) - COUNT_BITS'(issue_new);
    end
  end

  assign head_context = waiting[0];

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
  assign issue_valid = step_on || issue_new;
  assign issue_state = step_on ? return_state : seed_state;
  assign issue_constants = step_on ? step_constants : first_constants;
  assign issue_context = step_on ? return_context : head_context;
  assign issue_buffer = step_on ? turn_buffer : head_buffer;
  assign issue_tag = step_on ? turn_tag : head_tag;

  // Results come back only before the turns of busy slots
  result_before_turn : assert property (@(posedge clk) disable iff (!rst_n)
    !(result_valid && turn) && !(return_valid && turn_retry));

endmodule
