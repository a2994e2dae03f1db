// Four-state reset testbench
`timescale 1ns/10ps

module xstate_tb;

  import kft_pkg::*;

  localparam real CORE_PERIOD = 7.27;
  localparam real LINK_PERIOD = 16.0;
  localparam real RESET_LENGTH = 64.0;
  localparam real IDLE_LENGTH = 2000.0;
  localparam real RUN_LENGTH = 8000.0;

  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n;
  logic        rst_link_n;
  logic [31:0] link_data [2];
  logic [1:0]  link_valid = 2'b00;
  wire  [1:0]  link_ready;
  logic [31:0] seed_data = 'x;
  logic        seed_valid = 1'b0;
  wire         seed_ready;
  wire  [31:0] track_data;
  wire         track_valid;
  logic        track_ready = 1'b1;

  tracker dut (
    .clk_core    (clk_core),
    .clk_link    (clk_link),
    .rst_core_n  (rst_core_n),
    .rst_link_n  (rst_link_n),
    .link0_data  (link_data[0]),
    .link0_valid (link_valid[0]),
    .link0_ready (link_ready[0]),
    .link1_data  (link_data[1]),
    .link1_valid (link_valid[1]),
    .link1_ready (link_ready[1]),
    .seed_data   (seed_data),
    .seed_valid  (seed_valid),
    .seed_ready  (seed_ready),
    .track_data  (track_data),
    .track_valid (track_valid),
    .track_ready (track_ready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    ()
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(LINK_PERIOD / 2.0) clk_link = ~clk_link;

  // Checks by output
  typedef enum int {LINK0_READY, LINK1_READY, SEED_READY, TRACK_VALID, TRACK_DATA, OUTPUTS} output_e;
  string output_name [OUTPUTS] = '{"link0_ready", "link1_ready", "seed_ready", "track_valid", "track_data"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  int    busy_in_reset [OUTPUTS];
  bit    checking = 1'b0;
  bit    in_reset = 1'b0;
  int    track_words = 0;
  logic [15:0] last_end = 'x;

  function automatic void sample(output_e which, logic [31:0] value, bit quiet_in_reset);
    samples[which]++;
    if ($isunknown(value)) begin
      unknown[which]++;
      if (unknown[which] <= 3 && which == TRACK_DATA) begin
        $display("[%0t] xstate: %s is %h", $realtime, output_name[which], value);
      end else if (unknown[which] <= 3) begin
        $display("[%0t] xstate: %s is %b", $realtime, output_name[which], value[0]);
      end
    end else if (in_reset && quiet_in_reset && value != 0) begin
      busy_in_reset[which]++;
      if (busy_in_reset[which] <= 3) $display("[%0t] xstate: %s is high during reset", $realtime, output_name[which]);
    end
  endfunction

  // Sample the outputs of each domain mid-cycle
  always @(negedge clk_link) begin
    if (checking) begin
      sample(LINK0_READY, link_ready[0], 1'b1);
      sample(LINK1_READY, link_ready[1], 1'b1);
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      sample(SEED_READY, seed_ready, 1'b1);
      sample(TRACK_VALID, track_valid, 1'b1);
      if (track_valid === 1'b1) begin
        sample(TRACK_DATA, track_data, 1'b0);
        if (track_ready) begin
          track_words++;
          if (track_data[31:30] == 2'b00) last_end = track_data[15:0];
          $display("[%0t] xstate: track word %h", $realtime, track_data);
        end
      end
    end
  end

  // Stall the output for a few cycles at its first word
  initial begin
    wait (track_valid === 1'b1);
    @(negedge clk_core);
    track_ready = 1'b0;
    repeat (6) @(negedge clk_core);
    track_ready = 1'b1;
  end

  // Hold a word until it moves
  task automatic send_link(int link, logic [31:0] word);
    @(negedge clk_link);
    link_data[link] = word;
    link_valid[link] = 1'b1;
    while (link_ready[link] !== 1'b1) @(negedge clk_link);
    @(posedge clk_link);
    #0.1;
    link_valid[link] = 1'b0;
    link_data[link] = 'x;
  endtask

  task automatic send_seed(logic [31:0] word);
    @(negedge clk_core);
    seed_data = word;
    seed_valid = 1'b1;
    while (seed_ready !== 1'b1) @(negedge clk_core);
    @(posedge clk_core);
    #0.1;
    seed_valid = 1'b0;
    seed_data = 'x;
  endtask

  // A track on every layer, with its seed, closed on all three streams
  task automatic send_event(logic [15:0] number, int x, int t);
    fork
      for (int layer = 0; layer < LAYERS; layer++) begin
        send_link(layer % 2, {LINK_HIT, 3'(layer), 11'd0, 16'(x + t * (layer + 1))});
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        send_link(1 - layer % 2, {LINK_HIT, 3'(layer), 11'd0, 16'(x + t * (layer + 1) + 1100)});
      end
      send_seed({1'b0, 15'(x), 16'(t)});
    join
    fork
      send_link(0, {LINK_END, 14'd0, number});
      send_link(1, {LINK_END, 14'd0, number});
      send_seed({2'b11, 14'd0, number});
    join
  endtask

  initial begin
    int passed;
    int failed;

    $timeformat(-9, 1, " ns", 0);
    link_data[0] = 'x;
    link_data[1] = 'x;
    foreach (samples[which]) begin
      samples[which] = 0;
      unknown[which] = 0;
      busy_in_reset[which] = 0;
    end

    // Reset from the unknown state at the minimum length
    $display("xstate: both resets for %0.1f ns", RESET_LENGTH);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    in_reset = 1'b1;
    #1.0 checking = 1'b1;
    #(RESET_LENGTH - 1.0);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    in_reset = 1'b0;

    $display("xstate: idle for %0.1f ns", IDLE_LENGTH);
    #(IDLE_LENGTH);

    // Align the streams, load the table, then send two events
    // Each stream discards its words up to its first end word after a reset.
    fork
      begin
        $display("[%0t] xstate: aligning the streams", $realtime);
        fork
          send_link(0, {LINK_END, 14'd0, 16'd0});
          send_link(1, {LINK_END, 14'd0, 16'd0});
          send_seed({2'b11, 14'd0, 16'd0});
        join
        $display("[%0t] xstate: loading the table", $realtime);
        for (int layer = 0; layer < LAYERS; layer++) begin
          send_link(0, {LINK_CONFIG, 8'd0, 3'(layer), 3'd0, 16'd256});
          send_link(0, {LINK_CONFIG, 8'd0, 3'(layer), 3'd1, 16'd4});
          send_link(0, {LINK_CONFIG, 8'd0, 3'(layer), 3'd2, 16'd128});
          send_link(0, {LINK_CONFIG, 8'd0, 3'(layer), 3'd3, 16'd400});
          send_link(0, {LINK_CONFIG, 8'd0, 3'(layer), 3'd4, 16'd3000});
        end
        send_link(0, {LINK_COMMIT, 30'd0});
        $display("[%0t] xstate: sending events", $realtime);
        send_event(16'd1, 4000, 200);
        send_event(16'd2, 9000, -150);
      end
    join_none

    // Check to the end of the run
    #(RESET_LENGTH + RUN_LENGTH - $realtime);
    checking = 1'b0;

    passed = 0;
    failed = 0;
    for (int which = 0; which < OUTPUTS; which++) begin
      if (unknown[which] == 0 && busy_in_reset[which] == 0 && samples[which] > 0) begin
        passed++;
        $display("xstate: %s PASS, %0d samples", output_name[which], samples[which]);
      end else begin
        failed++;
        $display("xstate: %s FAIL, %0d samples, %0d unknown, %0d high during reset", output_name[which],
                 samples[which], unknown[which], busy_in_reset[which]);
      end
    end
    if (last_end === 16'd2) begin
      passed++;
      $display("xstate: traffic PASS, %0d track words, both events ended", track_words);
    end else begin
      failed++;
      $display("xstate: traffic FAIL, %0d track words, last end word %h", track_words, last_end);
    end
    $display("xstate: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("xstate: %0d checks failed", failed);
    $finish;
  end

endmodule
