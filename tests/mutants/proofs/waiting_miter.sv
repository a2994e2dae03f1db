// Issue schedule against one of its waiting queue mutants

module waiting_miter
  import kft_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    load_valid,
  input logic [CONTEXT_BITS-1:0] load_context,
  input logic [CONTEXTS-1:0]     load_select,
  input logic                    result_valid,
  input candidate_t              result_state,
  input logic [CONTEXT_BITS-1:0] result_context,
  input logic                    result_pruned,
  input logic                    result_finished,
  input logic                    head_buffer,
  input logic [3:0]              head_tag,
  input logic [15:0]             head_x,
  input logic [15:0]             head_t,
  input logic [7:0]              step_index,
  input logic [7:0]              held_index,
  input logic [15:0]             held_x,
  input logic [15:0]             held_t,
  input logic [15:0]             held_chi2,
  input logic [7:0]              held_mask,
  input layer_constants_t        step_constants,
  input layer_constants_t        first_constants,
  input logic                    offer_accept
);

  localparam int COUNT_BITS = $clog2(CONTEXTS + 1);

  typedef struct packed {
    logic [CONTEXTS-1:0]                   head_select;
    logic                                  issue_valid;
    logic                                  issue_new;
    logic [CONTEXT_BITS-1:0]               issue_context;
    logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] waiting;
    logic [COUNT_BITS-1:0]                 waiting_count;
    logic [5:0]                            cycle_count;
    logic [SLOTS-1:0]                      slot_retry;
    logic [3:0]                            returns;
  } view_t;

  view_t original;
  view_t mutant;

  // Both units see the same inputs
  issue_schedule u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .load_valid (load_valid), .load_context (load_context), .load_select (load_select),
    .result_valid (result_valid), .result_state (result_state), .result_context (result_context),
    .result_pruned (result_pruned), .result_finished (result_finished), .return_state (),
    .head_select (original.head_select), .head_buffer (head_buffer), .head_tag (head_tag),
    .head_x (head_x), .head_t (head_t), .record_context (), .step_context (), .step_index (step_index),
    .held_fetch (), .held_context (), .held_index (held_index), .held_x (held_x), .held_t (held_t),
    .held_chi2 (held_chi2), .held_mask (held_mask), .step_constants (step_constants),
    .first_constants (first_constants), .issue_valid (original.issue_valid), .issue_state (),
    .issue_constants (), .issue_buffer (), .issue_tag (), .issue_context (original.issue_context),
    .next_offer_buffer (), .offer_valid (), .offer_buffer (), .offer_index (), .offer_interval (),
    .offer_x (), .offer_t (), .offer_chi2 (), .offer_mask (), .offer_accept (offer_accept),
    .save_valid (), .free_valid (), .view_issue_new (original.issue_new), .view_waiting (original.waiting),
    .view_waiting_count (original.waiting_count), .view_cycle_count (original.cycle_count),
    .view_slot_retry (original.slot_retry), .view_returns (original.returns)
  );

  issue_schedule_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .load_valid (load_valid), .load_context (load_context), .load_select (load_select),
    .result_valid (result_valid), .result_state (result_state), .result_context (result_context),
    .result_pruned (result_pruned), .result_finished (result_finished), .return_state (),
    .head_select (mutant.head_select), .head_buffer (head_buffer), .head_tag (head_tag),
    .head_x (head_x), .head_t (head_t), .record_context (), .step_context (), .step_index (step_index),
    .held_fetch (), .held_context (), .held_index (held_index), .held_x (held_x), .held_t (held_t),
    .held_chi2 (held_chi2), .held_mask (held_mask), .step_constants (step_constants),
    .first_constants (first_constants), .issue_valid (mutant.issue_valid), .issue_state (),
    .issue_constants (), .issue_buffer (), .issue_tag (), .issue_context (mutant.issue_context),
    .next_offer_buffer (), .offer_valid (), .offer_buffer (), .offer_index (), .offer_interval (),
    .offer_x (), .offer_t (), .offer_chi2 (), .offer_mask (), .offer_accept (offer_accept),
    .save_valid (), .free_valid (), .view_issue_new (mutant.issue_new), .view_waiting (mutant.waiting),
    .view_waiting_count (mutant.waiting_count), .view_cycle_count (mutant.cycle_count),
    .view_slot_retry (mutant.slot_retry), .view_returns (mutant.returns)
  );

  // Start in reset
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (!rst_n);
  end

  // Bound the queue as the credits do
  // A load needs a free context, and every waiting context is busy, so no
  // load meets a full queue (LIMIT_LOADS). LIMIT_DEPTH bounds the depth
  // itself, which the slot turns and the credits together hold to 7.
`ifdef LIMIT_LOADS
  always @* assume (!(load_valid && original.waiting_count >= COUNT_BITS'(CONTEXTS)));
`endif
`ifdef LIMIT_DEPTH
  always @* assume (original.waiting_count <= COUNT_BITS'(`LIMIT_DEPTH));
`endif

  // Compare what leaves the queue, and the entries in use
  // The step pipeline takes issue_context only with issue_valid, and only a
  // new issue reads the head of the queue.
  always @* begin
    if (rst_n) begin
      assert (original.head_select == mutant.head_select);
      assert (original.issue_valid == mutant.issue_valid);
      if (original.issue_new) assert (original.waiting[0] == mutant.waiting[0]);
      assert (original.issue_new == mutant.issue_new);
      assert (original.waiting_count == mutant.waiting_count);
      assert (original.cycle_count == mutant.cycle_count);
      assert (original.slot_retry == mutant.slot_retry);
      assert (original.returns == mutant.returns);
      for (int entry = 0; entry < CONTEXTS; entry++) begin
        if (entry < int'(original.waiting_count)) assert (original.waiting[entry] == mutant.waiting[entry]);
      end
    end
  end

endmodule
