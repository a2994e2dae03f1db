// Reciprocal table and Newton step testbench

`timescale 1ns / 1ps

module reciprocal_tb;
  import kft_pkg::*;
  import kft_model_pkg::*;

  localparam longint LAST_SUM = 131071;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             issue_valid = 1'b0;
  candidate_t       issue_state = '0;
  layer_constants_t issue_constants = '0;
  logic [3:0]       bank_read_enable;
  logic [3:0][7:0]  bank_read_row;
  logic             result_valid;
  candidate_t       result_state;
  logic [CONTEXT_BITS-1:0] result_context;
  logic             result_pruned;
  logic             result_finished;

  logic [5:0]  table_index;
  logic [15:0] table_seed;
  logic [15:0] table_offset;

  longint sum_queue [$];
  longint checked = 0;
  int     errors = 0;
  int     entry_inputs [64];
  int     entry_errors [64];

  seed_table u_table (
    .index  (table_index),
    .seed   (table_seed),
    .offset (table_offset)
  );

  step_pipeline dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .issue_valid      (issue_valid),
    .issue_state      (issue_state),
    .issue_buffer     (1'b0),
    .issue_tag        (4'd0),
    .issue_context    ('0),
    .issue_constants  (issue_constants),
    .bank_read_enable (bank_read_enable),
    .bank_read_row    (bank_read_row),
    .bank_read_data   ('0),
    .result_valid     (result_valid),
    .result_state     (result_state),
    .result_context   (result_context),
    .result_pruned    (result_pruned),
    .result_finished  (result_finished)
  );

  always #5 clk = !clk;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 20) $display("ERROR: %s", what);
    end
  endfunction

  // Compare y1 and the leading one of each step with the model
  // The stage 9 register holds a step's y1 in the cycle that flags it valid.
  always @(negedge clk) begin
    if (rst_n && dut.valid[9]) begin
      longint      s_sum;
      reciprocal_t expected;
      int          entry;
      s_sum = sum_queue.pop_front();
      expected = reciprocal(s_sum);
      entry = int'((s_sum << (16 - expected.p)) >> 10) & 63;
      entry_inputs[entry]++;
      if (dut.stage9.y1 != 16'(expected.y1) || dut.stage9.leading_one != 5'(expected.p)) begin
        entry_errors[entry]++;
        check(1'b0, $sformatf("s_sum %0d (entry %0d): y1 %0d p %0d, model y1 %0d p %0d", s_sum, entry,
          dut.stage9.y1, dut.stage9.leading_one, expected.y1, expected.p));
      end
      checked++;
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    longint seed_value;
    longint wrapped;

    // Check every table entry against the model's seed
    // The offset is the part of n * T[i] that the index sets, modulo 2**26 without its ten low bits.
    $display("reciprocal: table of 64 entries");
    for (int entry = 0; entry < 64; entry++) begin
      table_index = 6'(entry);
      #1;
      seed_value = reciprocal_seed(entry);
      wrapped = (seed_value * (65536 + 1024 * entry)) & ((longint'(1) << 26) - 1);
      check(table_seed == 16'(seed_value), $sformatf("entry %0d: seed %04h, model %04h", entry, table_seed,
        16'(seed_value)));
      check({table_offset, 10'd0} == 26'(wrapped), $sformatf("entry %0d: offset %04h, expected %04h", entry,
        table_offset, 16'(wrapped >> 10)));
    end

    // Reset the pipeline
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Send every s_sum from 1 to 131071 through the pipeline
    // With no spacing c00p equals c00, so s_sum is c00 + resolution + 1. Issues are two cycles apart.
    $display("reciprocal: every s_sum from 1 to %0d through the step pipeline", LAST_SUM);
    for (longint s_sum = 1; s_sum <= LAST_SUM; s_sum++) begin
      @(negedge clk);
      issue_valid = 1'b1;
      issue_state = '0;
      issue_constants = '0;
      if (s_sum - 1 <= 65535) begin
        issue_state.c00 = 16'(s_sum - 1);
      end else begin
        issue_state.c00 = 16'hffff;
        issue_constants.resolution = 16'(s_sum - 1 - 65535);
      end
      sum_queue.push_back(s_sum);
      @(negedge clk);
      issue_valid = 1'b0;
      if (s_sum % 32768 == 0) $display("reciprocal: %0d sent, %0d checked", s_sum, checked);
    end
    while (sum_queue.size() > 0) @(negedge clk);

    // Report by entry
    for (int entry = 0; entry < 64; entry++) begin
      check(entry_inputs[entry] > 0, $sformatf("entry %0d never reached", entry));
      if (entry_errors[entry] > 0) begin
        $display("reciprocal: entry %0d wrong for %0d of %0d inputs", entry, entry_errors[entry],
          entry_inputs[entry]);
      end
    end
    $display("reciprocal: %0d steps checked, %0d errors", checked, errors);
    check(checked == LAST_SUM, "every step checked");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
