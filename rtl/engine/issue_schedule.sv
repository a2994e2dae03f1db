// Issue slots and waiting contexts

module issue_schedule
  import kft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    load_valid,
  input  logic [CONTEXT_BITS-1:0] load_context,
  input  logic                    result_valid,
  input  candidate_t              result_state,
  input  logic [CONTEXT_BITS-1:0] result_context,
  input  logic                    result_pruned,
  input  logic                    result_finished,
  input  logic [15:0]             stored_x,
  input  logic [15:0]             stored_t,
  input  logic [5:0]              stored_time,
  input  logic [4:0]              stored_longest,
  output logic                    issue_valid,
  output candidate_t              issue_state,
  output logic [CONTEXT_BITS-1:0] issue_context,
  output logic [5:0]              issue_time,
  output logic [4:0]              issue_longest,
  input  logic [15:0]             held_x,
  input  logic [15:0]             held_t,
  input  logic [15:0]             held_chi2,
  input  logic [7:0]              held_mask,
  output logic                    offer_valid,
  output logic [CONTEXT_BITS-1:0] record_context,
  output logic [15:0]             offer_x,
  output logic [15:0]             offer_t,
  output logic [15:0]             offer_chi2,
  output logic [7:0]              offer_mask,
  input  logic                    offer_accept,
  output logic                    save_valid,
  output logic                    free_valid
);

  localparam int COUNT_BITS = $clog2(CONTEXTS + 1);

  logic [5:0]                             cycle_count;
  logic                                   turn;
  logic [2:0]                             slot;
  logic [SLOTS-1:0]                       retry_valid;
  logic [SLOTS-1:0][CONTEXT_BITS-1:0]     retry_context;
  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0]  waiting;
  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0]  waiting_next;
  logic [COUNT_BITS-1:0]                  waiting_count;
  logic [COUNT_BITS-1:0]                  push_position;
  logic                                   step_on;
  logic                                   retrying;
  logic                                   hold_slot;
  logic                                   issue_new;
  logic [5:0]                             elapsed;
  logic [4:0]                             interval;
  candidate_t                             seed_state;

  // Count cycles for turns and intervals
  // Even cycles are issue turns, and bits 3:1 name the slot whose turn it is.
  // A result always returns in the turn of the slot that issued it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 6'd0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
    end
  end

  assign turn = !cycle_count[0];
  assign slot = cycle_count[3:1];

  // Decide the slot turn
  assign step_on = result_valid && !result_pruned && !result_finished;
  assign retrying = turn && retry_valid[slot];
  assign offer_valid = (result_valid && result_finished) || retrying;
  assign record_context = result_valid ? result_context : retry_context[slot];
  assign hold_slot = step_on || (offer_valid && !offer_accept);
  assign issue_new = turn && !hold_slot && waiting_count != '0;
  assign save_valid = result_valid && result_finished && !offer_accept;
  assign free_valid = (result_valid && result_pruned) || offer_accept;

  // Choose the record words
  assign offer_x = result_valid ? result_state.x : held_x;
  assign offer_t = result_valid ? result_state.t : held_t;
  assign offer_chi2 = result_valid ? result_state.chi2 : held_chi2;
  assign offer_mask = result_valid ? result_state.mask : held_mask;

  // Hold finished records in their slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_valid <= '0;
      retry_context <= '0;
    end else if (save_valid) begin
      retry_valid[slot] <= 1'b1;
      retry_context[slot] <= result_context;
    end else if (retrying && offer_accept) begin
      retry_valid[slot] <= 1'b0;
    end
  end

  // Queue loaded contexts by age
  assign push_position = waiting_count - COUNT_BITS'(issue_new);

  always_comb begin
    waiting_next = issue_new ? waiting >> CONTEXT_BITS : waiting;
    if (load_valid) begin
      waiting_next[push_position] = load_context;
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

  // Build the first step of a seed
  always_comb begin
    seed_state = '0;
    seed_state.x = stored_x;
    seed_state.t = stored_t;
    seed_state.c00 = SEED_C00;
    seed_state.c01 = SEED_C01;
    seed_state.c11 = SEED_C11;
  end

  // Issue the next step
  assign issue_valid = step_on || issue_new;
  assign issue_state = step_on ? result_state : seed_state;
  assign issue_context = step_on ? result_context : waiting[0];

  // Measure the step interval
  assign elapsed = cycle_count - stored_time;
  assign interval = elapsed[5] ? 5'd31 : elapsed[4:0];
  assign issue_time = cycle_count;

  always_comb begin
    issue_longest = 5'd0;
    if (step_on) begin
      issue_longest = interval > stored_longest ? interval : stored_longest;
    end
  end

  // Results come back only in issue turns
  result_in_turn : assert property (@(posedge clk) disable iff (!rst_n)
    !result_valid || (turn && !retry_valid[slot]));

endmodule
