// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int ZEROS = 8;
  localparam int TAIL = 16;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    return length;
  endfunction

  localparam int CYCLES = longest() + ZEROS + TAIL;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TRACKER_LEVEL
  tracker dut (
    .clk_core    (clk),
    .clk_link    (1'b0),
    .rst_core_n  (1'b1),
    .rst_link_n  (1'b1),
    .link0_data  (32'd0),
    .link0_valid (1'b0),
    .link0_ready (),
    .link1_data  (32'd0),
    .link1_valid (1'b0),
    .link1_ready (),
    .seed_data   (32'd0),
    .seed_valid  (1'b0),
    .seed_ready  (),
    .track_data  (),
    .track_valid (),
    .track_ready (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  engine dut (
    .clk_core         (clk),
    .rst_core_n       (1'b1),
    .wbus_valid       (1'b0),
    .wbus_op          (2'd0),
    .wbus_bank        (2'd0),
    .wbus_addr        (8'd0),
    .wbus_data        (32'd0),
    .evt_close        (1'b0),
    .evt_release      (1'b0),
    .evt_buffer       (1'b0),
    .evt_track_credit (1'b0),
    .evt_ready        (),
    .evt_free         (),
    .seed_valid       (1'b0),
    .seed_data        (32'd0),
    .seed_index       (8'd0),
    .seed_buffer      (1'b0),
    .seed_tag         (4'd0),
    .track_valid      (),
    .track_data       (),
    .track_end        (),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Zeros, then the flush pattern 0011 repeated
  function automatic logic flush_bit(int cycle);
    return cycle >= ZEROS && (cycle - ZEROS) % 4 >= 2;
  endfunction

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_one [CHAINS];
  int first_bad [CHAINS];
  logic [CHAINS-1:0] bad_value;

  initial begin
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_one[chain] = -1;
      first_bad[chain] = -1;
    end
    $display("shift: %0d chains, %0d cycles at %0.1f ns", CHAINS, CYCLES, PERIOD);

    // Sample each scan output, then drive the next bit, both mid-cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        logic observed;
        observed = scan_out[chain];
        if ((observed ^ CHAIN_INVERTED[chain]) === 1'b1 && first_one[chain] < 0) first_one[chain] = cycle;
        if (cycle < CHAIN_LENGTH[chain]) continue;
        expected = flush_bit(cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
        if (observed !== expected) begin
          mismatches[chain]++;
          if (observed !== 1'b0 && observed !== 1'b1) unknowns[chain]++;
          if (first_bad[chain] < 0) begin
            first_bad[chain] = cycle;
            bad_value[chain] = observed;
          end
        end
      end

      scan_in = {CHAINS{flush_bit(cycle)}};
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      if (cycle % 256 == 255) $display("shift: cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Report each chain by the delay at which the first 1 came out
    for (int chain = 0; chain < CHAINS; chain++) begin
      string delay;
      delay = first_one[chain] < 0 ? "pattern never out"
                                   : $sformatf("pattern out after %0d cycles", first_one[chain] - (ZEROS + 2));
      if (mismatches[chain] == 0) begin
        passed++;
        $display("chain %0d: PASS, length %0d, %s", chain, CHAIN_LENGTH[chain], delay);
      end else begin
        failed++;
        $display("chain %0d: FAIL, length %0d, %s, %0d wrong bits (%0d unknown), first at cycle %0d (%b)",
                 chain, CHAIN_LENGTH[chain], delay, mismatches[chain], unknowns[chain], first_bad[chain],
                 bad_value[chain]);
      end
    end
    $display("shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("shift: %0d chains failed", failed);
    $finish;
  end

endmodule
