// Engine unit testbench

`timescale 1ns / 1ps

module engine_tb;
  import kft_pkg::*;

  localparam logic [15:0] SPACING = 16'd256;
  localparam logic [15:0] WINDOW = 16'd1000;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        wbus_valid = 1'b0;
  logic [1:0]  wbus_op = '0;
  logic [1:0]  wbus_bank = '0;
  logic [7:0]  wbus_addr = '0;
  logic [31:0] wbus_data = '0;
  logic        evt_close = 1'b0;
  logic        evt_release = 1'b0;
  logic        evt_buffer = 1'b0;
  logic        evt_track_credit = 1'b0;
  logic        evt_ready;
  logic        evt_free;
  logic        seed_valid = 1'b0;
  logic [31:0] seed_data = '0;
  logic [7:0]  seed_index = '0;
  logic        seed_buffer = 1'b0;
  logic [3:0]  seed_tag = '0;
  logic        track_valid;
  logic [31:0] track_data;
  logic        track_end;
  logic [3:0]  scan_out;

  engine dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .wbus_valid       (wbus_valid),
    .wbus_op          (wbus_op),
    .wbus_bank        (wbus_bank),
    .wbus_addr        (wbus_addr),
    .wbus_data        (wbus_data),
    .evt_close        (evt_close),
    .evt_release      (evt_release),
    .evt_buffer       (evt_buffer),
    .evt_track_credit (evt_track_credit),
    .evt_ready        (evt_ready),
    .evt_free         (evt_free),
    .seed_valid       (seed_valid),
    .seed_data        (seed_data),
    .seed_index       (seed_index),
    .seed_buffer      (seed_buffer),
    .seed_tag         (seed_tag),
    .track_valid      (track_valid),
    .track_data       (track_data),
    .track_end        (track_end),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  always #3.635 clk_core = !clk_core;

  // Seeds and their expected records
  typedef struct {
    logic        buffer;
    logic [14:0] x;
    logic [15:0] t;
    logic        good;
  } seed_t;

  seed_t seeds [2][256];
  int    seeds_sent [2];
  int    records_expected [2];
  int    records_seen [2];
  int    markers_seen [2];
  logic  close_sent [2];

  int cycle = 0;
  int errors = 0;
  int frees = 0;
  int sent_total = 0;
  int words_owed = 0;
  int words_in_flight = 0;
  int credit_hold = 0;
  int clear_writes = 0;
  int seed_edge = -1;
  int issue_edge = -1;
  logic measure_latency = 1'b0;
  int latency = -1;
  logic [7:0] last_clear_row;
  int retries = 0;

  logic [31:0] record_word [3];
  int          record_count = 0;
  int          record_cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Fail on a mismatch
  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endfunction

  // Check a finished record
  function automatic void check_record(input logic buffer);
    logic [7:0]  index;
    seed_t       seed;
    logic [15:0] x_end;
    index = record_word[0][23:16];
    seed = seeds[buffer][index];
    x_end = 16'({1'b0, seed.x}) + 16'(8 * $signed(seed.t));
    check(record_word[0][31:30] == TRACK_WORD0 && record_word[0][29:24] == 6'd0, "record word 0 kind");
    check(record_word[1][31:30] == TRACK_WORD1 && record_word[1][21:16] == 6'd0, "record word 1 kind");
    check(record_word[2][31:30] == TRACK_WORD2 && record_word[2][29:21] == 9'd0, "record word 2 kind");
    check(seed.good, $sformatf("record of seed %0d, which should be pruned", index));
    check(record_word[0][15:0] == 16'd0, "chi-square");
    check(record_word[1][29:22] == 8'hff, "layer mask");
    check(record_word[1][15:0] == x_end, $sformatf("position %0d, expected %0d", record_word[1][15:0], x_end));
    check(record_word[2][15:0] == seed.t, "slope");
    check(record_word[2][20:16] == 5'd16, $sformatf("step interval %0d", record_word[2][20:16]));
  endfunction

  // Watch the track stream and return credits
  logic current_buffer;

  always @(posedge clk_core) begin
    if (rst_core_n && track_valid) begin
      words_in_flight++;
      check(words_in_flight <= TRACK_CREDITS, "track word without a credit");
      words_owed++;
      if (latency < 0 && seed_edge >= 0 && !track_end) begin
        latency = cycle - seed_edge;
      end
      if (track_end) begin
        check(record_count == 0, "marker inside a record");
        check(track_data[31:1] == 31'd0, "marker word");
        check(close_sent[track_data[0]], "marker before close");
        check(records_seen[track_data[0]] == records_expected[track_data[0]],
          $sformatf("marker of buffer %0d after %0d of %0d records", track_data[0],
          records_seen[track_data[0]], records_expected[track_data[0]]));
        markers_seen[track_data[0]]++;
        $display("cycle %0d: marker of buffer %0d", cycle, track_data[0]);
      end else begin
        check(record_count == 0 || cycle == record_cycle + 1, "record words not back to back");
        record_word[record_count] = track_data;
        record_cycle = cycle;
        record_count++;
        if (record_count == 3) begin
          record_count = 0;
          $display("cycle %0d: record buffer %0d seed %0d chi2 %0d mask %02h x %0d t %0d interval %0d",
            cycle, current_buffer, record_word[0][23:16], record_word[0][15:0], record_word[1][29:22],
            $signed(record_word[1][15:0]), $signed(record_word[2][15:0]), record_word[2][20:16]);
          check_record(current_buffer);
          records_seen[current_buffer]++;
        end
      end
    end
    if (rst_core_n && evt_free) begin
      frees++;
    end
  end

  // Records of the older buffer come first, so the buffer of a record is
  // the oldest one still open
  always_comb begin
    current_buffer = markers_seen[0] + markers_seen[1] == 0 ? 1'b0
      : (markers_seen[0] > markers_seen[1] ? 1'b1 : 1'b0);
  end

  always @(posedge clk_core) begin
    evt_track_credit <= 1'b0;
    if (credit_hold > 0) begin
      credit_hold <= credit_hold - 1;
    end else if (words_owed > 0) begin
      evt_track_credit <= 1'b1;
      words_owed--;
      words_in_flight--;
    end
  end

  // Watch the first issue of the measured seed
  always @(posedge clk_core) begin
    if (issue_edge < 0 && seed_edge >= 0 && dut.issue_valid) begin
      issue_edge = cycle + 1;
    end
  end

  // Watch the clears
  always @(posedge clk_core) begin
    if (dut.rst_n && dut.u_hit_map.clear_active) begin
      clear_writes++;
      last_clear_row <= dut.u_hit_map.clear_row;
    end
    if (rst_core_n && dut.u_issue_schedule.turn_retry && !dut.u_issue_schedule.offer_accept) begin
      retries++;
    end
  end

  // Drive one write bus word
  task automatic write_bus(input logic [1:0] op, input logic [1:0] bank, input logic [7:0] address,
                           input logic [31:0] data);
    @(negedge clk_core);
    wbus_valid = 1'b1;
    wbus_op = op;
    wbus_bank = bank;
    wbus_addr = address;
    wbus_data = data;
    @(negedge clk_core);
    wbus_valid = 1'b0;
  endtask

  task automatic write_constant(input int layer, input int index, input logic [15:0] value);
    write_bus(WBUS_CONFIG, 2'd0, {2'b00, 3'(layer), 3'(index)}, {16'd0, value});
  endtask

  task automatic write_hit(input logic buffer, input logic [3:0] tag, input int layer, input logic [15:0] position);
    logic [5:0] bin;
    bin = position[14:9];
    write_bus(WBUS_HIT, bin[1:0], {buffer, 3'(layer), bin[5:2]}, {1'b1, tag, 11'd0, position});
  endtask

  // Write the hits of a straight track
  task automatic write_track(input logic buffer, input logic [3:0] tag, input logic [14:0] x, input logic [15:0] t);
    for (int layer = 0; layer < LAYERS; layer++) begin
      write_hit(buffer, tag, layer, 16'({1'b0, x}) + 16'((layer + 1) * $signed(t)));
    end
  endtask

  task automatic send_seed(input logic buffer, input logic [3:0] tag, input logic [14:0] x, input logic [15:0] t,
                           input logic good);
    int index;
    index = seeds_sent[buffer];
    seeds[buffer][index] = '{buffer: buffer, x: x, t: t, good: good};
    seeds_sent[buffer]++;
    if (good) begin
      records_expected[buffer]++;
    end
    @(negedge clk_core);
    seed_valid = 1'b1;
    seed_data = {1'b0, x, t};
    seed_index = 8'(index);
    seed_buffer = buffer;
    seed_tag = tag;
    sent_total++;
    if (measure_latency) begin
      seed_edge = cycle + 1;
      measure_latency = 1'b0;
    end
    @(negedge clk_core);
    seed_valid = 1'b0;
  endtask

  task automatic close_buffer(input logic buffer);
    @(negedge clk_core);
    evt_close = 1'b1;
    evt_buffer = buffer;
    close_sent[buffer] = 1'b1;
    @(negedge clk_core);
    evt_close = 1'b0;
  endtask

  task automatic release_buffer(input logic buffer);
    @(negedge clk_core);
    evt_release = 1'b1;
    evt_buffer = buffer;
    @(negedge clk_core);
    evt_release = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait for free contexts, as the dispatcher does with its credits
  task automatic wait_for_context();
    while (sent_total - frees >= CONTEXTS) begin
      @(posedge clk_core);
    end
  endtask

  // Core resets
  // The engine's control outputs are low in every clock cycle of a core
  // reset: evt_ready means that the hit map clear after the reset is done, and
  // no port passes a transfer while the logic behind it is in reset. The
  // check starts at the second clock edge of the power-on reset, since before
  // the first one the outputs hold the simulator's start values. track_data
  // counts only with track_valid, so it is not checked here.
  logic reset_acted = 1'b0;
  int   reset_edges_checked = 0;
  int   resets_mid_run = 0;

  function automatic void check_outputs_low(input string when);
    check(evt_ready == 1'b0, {"evt_ready low ", when});
    check(evt_free == 1'b0, {"evt_free low ", when});
    check(track_valid == 1'b0, {"track_valid low ", when});
    check(track_end == 1'b0, {"track_end low ", when});
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (reset_acted) begin
        check_outputs_low("at a clock edge in reset");
        reset_edges_checked++;
      end
      reset_acted = 1'b1;
    end
  end

  // Assert the core reset 1 ns after the first clock edge that sets the
  // chosen outputs high, so that an output register that missed the reset
  // would still hold 1
  task automatic core_reset_when(input int kind, input string what);
    logic seen;
    int   waited;
    seen = 1'b0;
    waited = 0;
    while (!seen && waited < 20000) begin
      @(posedge clk_core);
      #1;
      waited++;
      case (kind)
        0: seen = evt_ready && track_valid && !track_end;
        1: seen = evt_ready && evt_free;
        default: seen = evt_ready && track_valid && track_end;
      endcase
    end
    check(seen, {"a cycle with ", what});
    $display("cycle %0d: core reset with %s: evt_ready %0b, evt_free %0b, track_valid %0b, track_end %0b",
      cycle, what, evt_ready, evt_free, track_valid, track_end);
    rst_core_n = 1'b0;
    resets_mid_run++;
    #0.5;
    check_outputs_low({"as the core reset falls with ", what});
  endtask

  // Hold the core reset for 10 cycles and release it at a falling edge
  // The bench's own counts start again with the engine's state; evt_ready
  // must stay low until all 256 rows of every bank are cleared again.
  task automatic release_core_reset();
    int start;
    wait_cycles(10);
    @(negedge clk_core);
    seeds_sent = '{0, 0};
    records_expected = '{0, 0};
    records_seen = '{0, 0};
    markers_seen = '{0, 0};
    close_sent = '{1'b0, 1'b0};
    frees = 0;
    sent_total = 0;
    words_owed = 0;
    words_in_flight = 0;
    credit_hold = 0;
    record_count = 0;
    start = clear_writes;
    rst_core_n = 1'b1;
    while (!evt_ready) @(posedge clk_core);
    check(clear_writes - start == 256, $sformatf("256 rows cleared after a core reset, %0d seen",
      clear_writes - start));
    check(last_clear_row == 8'd255, "clear after a core reset reached row 255");
  endtask

  // One event of straight tracks, sent until a core reset falls
  task automatic run_event(input logic buffer, input logic [3:0] tag, input int count);
    for (int seed = 0; seed < count && rst_core_n; seed++) begin
      write_track(buffer, tag, 15'(2500 + 3000 * seed), 16'(seed * 41 - 160));
    end
    for (int seed = 0; seed < count && rst_core_n; seed++) begin
      while (rst_core_n && sent_total - frees >= CONTEXTS) @(posedge clk_core);
      if (rst_core_n) send_seed(buffer, tag, 15'(2500 + 3000 * seed), 16'(seed * 41 - 160), 1'b1);
    end
    if (rst_core_n) close_buffer(buffer);
  endtask

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int ready_cycle;
    int start;
    logic [2:0] pointer;

    // Reset and the first clear
    $display("reset");
    wait_cycles(10);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    start = cycle;
    while (!evt_ready) @(posedge clk_core);
    ready_cycle = cycle - start;
    $display("evt_ready after %0d cycles, %0d clear writes", ready_cycle, clear_writes);
    check(clear_writes == 256, "256 rows cleared after reset");
    check(last_clear_row == 8'd255, "clear after reset reached row 255");

    // Constants
    $display("constants");
    write_constant(7, CONST_SPACING, 16'd5000);
    wait_cycles(5);
    check(dut.u_config_store.layer_table[7].spacing_square == 16'hffff, "square of 5000 saturates");
    write_constant(7, CONST_SPACING, 16'd4095);
    wait_cycles(5);
    check(dut.u_config_store.layer_table[7].spacing_square == 16'((4095 * 4095) >> 8), "square of 4095");
    write_constant(7, CONST_SPACING, 16'd300);
    wait_cycles(5);
    check(dut.u_config_store.layer_table[7].spacing_square == 16'd351, "square of 300");
    for (int value = 0; value < 4200; value += 97) begin
      write_constant(3, CONST_SPACING, 16'(value));
      wait_cycles(5);
      check(dut.u_config_store.layer_table[3].spacing_square == 16'((value * value) >> 8 > 65535 ? 65535
        : (value * value) >> 8), $sformatf("square of %0d", value));
    end
    write_constant(7, 5, 16'd1234);
    for (int layer = 0; layer < LAYERS; layer++) begin
      write_constant(layer, CONST_SPACING, SPACING);
      write_constant(layer, CONST_NOISE, 16'd1);
      write_constant(layer, CONST_RESOLUTION, 16'd64);
      write_constant(layer, CONST_WINDOW, WINDOW);
      write_constant(layer, CONST_CUT, 16'd1000);
    end
    wait_cycles(5);
    for (int layer = 0; layer < LAYERS; layer++) begin
      check(dut.u_config_store.layer_table[layer].spacing == SPACING, "spacing");
      check(dut.u_config_store.layer_table[layer].spacing_square == SPACING, "square of 256");
      check(dut.u_config_store.layer_table[layer].window == WINDOW, "window");
      check(dut.u_config_store.layer_table[layer].cut == 16'd1000, "cut");
    end

    // First event, buffer 0 with tag 3
    $display("event in buffer 0");
    for (int seed = 0; seed < 9; seed++) begin
      write_track(1'b0, 4'd3, 15'(2000 + 3000 * seed), 16'(seed * 37 - 150));
    end
    wait_cycles(4);

    // Two seeds alone for the latency, one cycle apart in phase
    for (int seed = 0; seed < 2; seed++) begin
      seed_edge = -1;
      issue_edge = -1;
      latency = -1;
      measure_latency = 1'b1;
      send_seed(1'b0, 4'd3, 15'(2000 + 3000 * seed), 16'(seed * 37 - 150), 1'b1);
      while (latency < 0) @(posedge clk_core);
      $display("seed pin register at edge 2, first issue at edge %0d, track pin register at edge %0d",
        issue_edge - seed_edge + 2, latency + 2);
      check(issue_edge - seed_edge == 2 || issue_edge - seed_edge == 3, "first issue at edge 4 or 5");
      check(latency + 2 <= 133, "seed to track budget");
      wait_cycles(5 + seed);
    end

    // A seed without hits is pruned, the rest follow their tracks
    send_seed(1'b0, 4'd3, 15'd31000, 16'd0, 1'b0);
    for (int seed = 2; seed < 9; seed++) begin
      wait_for_context();
      send_seed(1'b0, 4'd3, 15'(2000 + 3000 * seed), 16'(seed * 37 - 150), 1'b1);
    end

    // Second event in buffer 1 with tag 5 overlaps the first
    $display("event in buffer 1");
    for (int seed = 0; seed < 8; seed++) begin
      write_track(1'b1, 4'd5, 15'(2200 + 3100 * seed), 16'(90 - seed * 20));
    end
    close_buffer(1'b0);
    for (int seed = 0; seed < 8; seed++) begin
      wait_for_context();
      send_seed(1'b1, 4'd5, 15'(2200 + 3100 * seed), 16'(90 - seed * 20), 1'b1);
    end
    close_buffer(1'b1);

    // Hold the credits to force retries
    credit_hold = 300;
    while (markers_seen[1] == 0) @(posedge clk_core);
    $display("%0d retries under held credits", retries);
    check(retries > 0, "retries under held credits");

    // Release both buffers
    $display("releases");
    wait_cycles(4);
    for (int buffer = 0; buffer < 2; buffer++) begin
      start = clear_writes;
      pointer = dut.u_hit_map.clear_pointer[buffer];
      release_buffer(1'(buffer));
      wait_cycles(20);
      check(clear_writes - start == 16, $sformatf("16 rows cleared after release, %0d seen", clear_writes - start));
      check(last_clear_row == {1'(buffer), pointer, 4'd15}, "rotating clear rows");
      check(dut.u_hit_map.clear_pointer[buffer] == pointer + 3'd1, "clear pointer moved");
    end

    // Third event in buffer 0 with tag 4: words left with tag 3 do not count
    $display("event in buffer 0 again");
    records_expected[0] = 0;
    records_seen[0] = 0;
    seeds_sent[0] = 0;
    close_sent[0] = 1'b0;
    write_track(1'b0, 4'd4, 15'd9000, 16'd45);
    send_seed(1'b0, 4'd4, 15'd9000, 16'd45, 1'b1);
    send_seed(1'b0, 4'd4, 15'd5000, 16'(-113), 1'b0);

    // Fill every context, with seeds that find no hits
    for (int seed = 0; seed < CONTEXTS; seed++) begin
      wait_for_context();
      send_seed(1'b0, 4'd4, 15'(20000 + 500 * seed), 16'd0, 1'b0);
    end
    close_buffer(1'b0);
    while (markers_seen[0] < 2) @(posedge clk_core);
    wait_cycles(20);

    // Credits balance
    check(frees == sent_total, $sformatf("%0d contexts freed for %0d seeds", frees, sent_total));
    check(dut.u_track_builder.credits == TRACK_CREDITS, "track credits returned");
    check(markers_seen[0] == 2 && markers_seen[1] == 1, "one marker for each close");
    check(records_seen[1] == 8, "records of buffer 1");
    check(scan_out == 4'd0, "scan outputs tied low");

    // Core resets in mid-traffic: one as a record word leaves, one at a
    // context's free pulse and one at an end marker, each with evt_ready high
    $display("core resets in mid-traffic");
    fork
      run_event(1'b0, 4'd6, 8);
      core_reset_when(0, "a record word");
    join
    release_core_reset();
    fork
      run_event(1'b0, 4'd7, 8);
      core_reset_when(1, "a free pulse");
    join
    release_core_reset();
    fork
      run_event(1'b0, 4'd8, 4);
      core_reset_when(2, "an end marker");
    join
    release_core_reset();

    // A whole event after the last reset
    $display("event after the core resets");
    run_event(1'b0, 4'd9, 6);
    while (markers_seen[0] == 0) @(posedge clk_core);
    wait_cycles(20);
    check(frees == sent_total, $sformatf("%0d contexts freed for %0d seeds after the resets", frees, sent_total));
    check(records_seen[0] == 6, $sformatf("%0d records of 6 after the resets", records_seen[0]));
    check(dut.u_track_builder.credits == TRACK_CREDITS, "track credits returned after the resets");
    $display("%0d core resets in mid-traffic, outputs checked at %0d clock edges in reset", resets_mid_run,
      reset_edges_checked);
    check(resets_mid_run == 3, "three core resets in mid-traffic");

    // Every clock gate stopped while disabled and ran while enabled
    gate_monitor_pkg::report = 1'b1;
    wait_cycles(2);
    $display("clock gates: %0d gates, %0d seen stopped, %0d seen running, %0d wrong phases",
      gate_monitor_pkg::gates, gate_monitor_pkg::gates_stopped, gate_monitor_pkg::gates_running,
      gate_monitor_pkg::violations);
    check(gate_monitor_pkg::gates > 0, "clock gates monitored");
    check(gate_monitor_pkg::violations == 0, "gated clocks follow their enables");
    check(gate_monitor_pkg::gates_stopped == gate_monitor_pkg::gates, "every clock gate seen stopped");
    check(gate_monitor_pkg::gates_running == gate_monitor_pkg::gates, "every clock gate seen running");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
