// Issue schedule as the engine sees it

module issue_schedule_view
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
  output logic [CONTEXT_BITS-1:0] issue_context_taken,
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

  logic [CONTEXT_BITS-1:0] issue_context;

  issue_schedule u_issue_schedule (.*);

  // The step pipeline takes the context only with an issue
  assign issue_context_taken = issue_valid ? issue_context : '0;

endmodule
