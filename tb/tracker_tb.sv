// Track follower testbench

module tracker_tb;

  import kft_pkg::*;
  import kft_model_pkg::*;

  // link queue entry; the event index keeps the two links within reach of each other
  typedef struct {
    logic [31:0] word;
    int          event_index;
  } link_item_t;

  typedef enum int {
    READY_HIGH,
    READY_TOGGLE,
    READY_BURSTS,
    READY_STRETCHES,
    READY_LOW
  } ready_mode_e;

  // run settings
  string test_name = "";
  int    run_seed = 1;
  real   core_period = 7.27;
  real   link_period = 16.0;
  real   link_phase = 0.0;
  bit    link_on_core = 1'b0;

  // pins
  logic        clk_core;
  logic        clk_link;
  logic        rst_core_n;
  logic        rst_link_n;
  logic [31:0] link0_data;
  logic        link0_valid;
  logic        link0_ready;
  logic [31:0] link1_data;
  logic        link1_valid;
  logic        link1_ready;
  logic [31:0] seed_data;
  logic        seed_valid;
  logic        seed_ready;
  logic [31:0] track_data;
  logic        track_valid;
  logic        track_ready;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  tracker dut (
    .clk_core    (clk_core),
    .clk_link    (clk_link),
    .rst_core_n  (rst_core_n),
    .rst_link_n  (rst_link_n),
    .link0_data  (link0_data),
    .link0_valid (link0_valid),
    .link0_ready (link0_ready),
    .link1_data  (link1_data),
    .link1_valid (link1_valid),
    .link1_ready (link1_ready),
    .seed_data   (seed_data),
    .seed_valid  (seed_valid),
    .seed_ready  (seed_ready),
    .track_data  (track_data),
    .track_valid (track_valid),
    .track_ready (track_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  event_ledger ledger;
  event_source source;

  // stream state
  link_item_t  link_queue [2][$];
  logic [31:0] seed_queue [$];
  logic [31:0] held_seeds [$];
  bit          link_presenting [2] = '{0, 0};
  int          link_presented_event [2] = '{0, 0};
  int          link_done_event [2] = '{0, 0};
  int          link_gap [2] = '{0, 0};
  int          link_gap_limit [2] = '{0, 0};
  int          link_slack = 0;
  bit          link_stopped [2] = '{0, 0};
  int          link_accepted_words [2] = '{0, 0};
  realtime     link_end_time [2] = '{0.0, 0.0};
  realtime     link_commit_time [2] = '{0.0, 0.0};
  int          link_refused [2] = '{0, 0};
  bit          seed_presenting = 1'b0;
  int          seed_gap = 0;
  int          seed_gap_limit = 0;
  bit          seed_stopped = 1'b0;
  int          seed_accepted_words = 0;
  int          event_count = 0;
  ready_mode_e ready_mode = READY_HIGH;
  int          ready_burst = 0;
  bit          checking = 1'b0;

  // cycle counts and figures
  longint      core_cycle = 0;
  longint      link_edges = 0;
  longint      last_output_cycle = 0;
  logic [1:0]  last_track_kind = TRACK_WORD2;
  int          records_behind_end = 0;
  int          ends_behind_record = 0;
  int          low_cycles = 0;
  bit          draining = 1'b0;
  longint      drain_start = 0;
  int          drain_limit = 0;
  int          drain_target = 0;
  int          drain_words = 0;
  int          drain_seeds = 0;
  int          drain_events = 0;
  int          drain_gap = 0;
  int          drain_gap_max = 0;
  int          longest_drain = 0;
  int          drain_count = 0;
  int          longest_gap = 0;
  longint      record_cycles [$];
  longint      seed_cycles [$];
  bit          measure_latency = 1'b0;
  int          longest_latency = 0;
  int          latency_samples = 0;
  real         first_reset_length = 0.0;

  // Stop the run with a verdict
  task automatic fail(string reason);
    $display("[%0t] BENCH FAIL: %s", $realtime, reason);
    $finish;
    forever @(posedge clk_core);
  endtask

  // Clocks, started once the run's periods are known
  // In the capture mode clk_link takes each value of clk_core in the same process, so that the
  // link drivers run on exactly the edges that clock the link side through the block's clock mux.
  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
        if (link_on_core) clk_link = clk_core;
      end
      begin
        #(link_phase);
        forever begin
          #(link_period / 2.0);
          if (!link_on_core) clk_link = ~clk_link;
        end
      end
    join_none
  endtask

  // Link drivers: a word stays on the pins until it moves
  // A reset that is already low at time zero has no falling edge, so a
  // simulation applies it at the first clock edge. The ready and valid checks
  // during a reset therefore start at the second edge of each clock.
  always @(posedge clk_link) begin
    link_edges++;
    for (int link = 0; link < 2; link++) begin
      logic ready;
      link_item_t item;
      ready = (link == 0) ? link0_ready : link1_ready;
      if ((!rst_link_n || !rst_core_n) && link_edges > 1) begin
        if (ready !== 1'b0) begin
          ledger.error($sformatf("link %0d ready is %b during a reset", link, ready));
        end
      end
      link_refused[link] = (link_presenting[link] && ready !== 1'b1) ? link_refused[link] + 1 : 0;
      if (link_presenting[link] && ready === 1'b1) begin
        item.word = (link == 0) ? link0_data : link1_data;
        link_presenting[link] = 1'b0;
        link_accepted_words[link]++;
        if (item.word[31:30] == LINK_END) begin
          link_done_event[link] = link_presented_event[link];
          link_end_time[link] = $realtime;
        end
        if (item.word[31:30] == LINK_COMMIT) link_commit_time[link] = $realtime;
        ledger.link_accepted(link, item.word);
        link_gap[link] = (link_gap_limit[link] > 0) ? int'($urandom_range(0, link_gap_limit[link])) : 0;
      end
      if (!link_presenting[link]) begin
        if (link_gap[link] > 0) begin
          link_gap[link]--;
        end else if (link_queue[link].size() != 0 && !link_stopped[link]
                     && link_queue[link][0].event_index <= link_done_event[1 - link] + 1 + link_slack) begin
          item = link_queue[link].pop_front();
          link_presenting[link] = 1'b1;
          link_presented_event[link] = item.event_index;
          if (link == 0) link0_data <= item.word;
          else link1_data <= item.word;
        end
      end
      if (link == 0) link0_valid <= link_presenting[0];
      else link1_valid <= link_presenting[1];
    end
  end

  // Seed driver and track monitor
  always @(posedge clk_core) begin
    logic [31:0] word;
    core_cycle++;
    if (!rst_core_n && core_cycle > 1) begin
      if (seed_ready !== 1'b0 || track_valid !== 1'b0) begin
        ledger.error($sformatf("seed_ready %b and track_valid %b during the core reset", seed_ready, track_valid));
      end
    end

    // seeds
    if (seed_presenting && seed_ready === 1'b1) begin
      word = seed_data;
      seed_presenting = 1'b0;
      seed_accepted_words++;
      if (!word[31]) seed_cycles.push_back(core_cycle);
      ledger.seed_accepted(word);
      seed_gap = (seed_gap_limit > 0) ? int'($urandom_range(0, seed_gap_limit)) : 0;
    end
    if (!seed_presenting) begin
      if (seed_gap > 0) begin
        seed_gap--;
      end else if (seed_queue.size() != 0 && !seed_stopped) begin
        seed_presenting = 1'b1;
        seed_data <= seed_queue.pop_front();
      end
    end
    seed_valid <= seed_presenting;

    // tracks
    if (track_valid === 1'b1 && track_ready === 1'b1) begin
      word = track_data;
      if (checking) begin
        if (word[31:30] == TRACK_WORD0) begin
          record_cycles.push_back(core_cycle);
          if (measure_latency) take_latency(int'(word[23:16]));
        end

        // count words that follow the previous one in the next cycle across an end word
        if (last_output_cycle == core_cycle - 1) begin
          if (word[31:30] == TRACK_WORD0 && last_track_kind == TRACK_END) records_behind_end++;
          if (word[31:30] == TRACK_END && last_track_kind == TRACK_WORD2) ends_behind_record++;
        end
        ledger.track_accepted(word);
      end
      last_track_kind = word[31:30];
      last_output_cycle = core_cycle;
    end
    watch_drain();
    case (ready_mode)
      READY_HIGH: track_ready <= 1'b1;
      READY_TOGGLE: track_ready <= 1'($urandom_range(0, 1));
      READY_BURSTS: begin
        if (ready_burst == 0) begin
          ready_burst = int'($urandom_range(1, 40));
          track_ready <= ~track_ready;
        end
        ready_burst--;
      end
      READY_STRETCHES: begin
        if (ready_burst == 0) begin
          ready_burst = ($urandom_range(0, 3) == 0) ? int'($urandom_range(150, 1200)) : int'($urandom_range(1, 16));
          track_ready <= ~track_ready;
        end
        ready_burst--;
      end
      READY_LOW: track_ready <= 1'b0;
    endcase
  end

  // Drain after a stall
  task automatic watch_drain();
    int elapsed;
    if (track_ready !== 1'b1) begin
      draining = 1'b0;
      low_cycles++;
      return;
    end

    // take the outstanding events when ready rises after a stall
    if (low_cycles >= STALL_CYCLES && checking && ledger.outstanding() != 0) begin
      draining = 1'b1;
      drain_start = core_cycle;
      drain_target = ledger.checked_events + ledger.outstanding();
      drain_events = ledger.outstanding();
      drain_words = ledger.owed_words();
      drain_seeds = ledger.owed_seeds();
      drain_limit = drain_bound(drain_words, drain_seeds, drain_events);
      drain_gap = 0;
      drain_gap_max = 0;
    end
    low_cycles = 0;
    if (!draining) return;

    // end the drain, or fail it on either bound
    elapsed = int'(core_cycle - drain_start);
    drain_gap = (track_valid === 1'b1) ? 0 : drain_gap + 1;
    if (drain_gap > drain_gap_max) drain_gap_max = drain_gap;
    if (drain_gap > longest_gap) longest_gap = drain_gap;
    if (ledger.checked_events >= drain_target) begin
      draining = 1'b0;
      drain_count++;
      if (elapsed > longest_drain) longest_drain = elapsed;
      $display("[%0t] drain: %0d events, %0d words and %0d seeds out in %0d cycles, bound %0d, longest gap %0d",
               $realtime, drain_events, drain_words, drain_seeds, elapsed, drain_limit, drain_gap_max);
    end else if (elapsed > drain_limit) begin
      fail($sformatf("drain: %0d of %0d events still out after %0d cycles, bound %0d for %0d words and %0d seeds",
                     drain_target - ledger.checked_events, drain_events, elapsed, drain_limit, drain_words,
                     drain_seeds));
    end else if (ledger.outstanding() != 0 && drain_gap > drain_bound(0, ledger.head_seeds(), 1)) begin
      fail($sformatf("drain: no track word for %0d cycles with %0d events outstanding, bound %0d", drain_gap,
                     ledger.outstanding(), drain_bound(0, ledger.head_seeds(), 1)));
    end
  endtask

  // Drain bounds, in clk_core cycles
  // A word takes a cycle at the port and a candidate 4 cycles of the block. An event boundary
  // costs up to 50 cycles: 16 between releases, 16 of held hits after a release and 18 words of
  // its map left in the link FIFOs. The last candidate takes up to 140 cycles from seed to track.
  // Each event behind the two oldest can wait for the event two before it to end, so it adds
  // that event's last candidate too.
  localparam int STALL_CYCLES = 100;
  localparam int CANDIDATE_CYCLES = 4;
  localparam int BOUNDARY_CYCLES = 50;
  localparam int LATENCY_CYCLES = 140;

  function automatic int drain_bound(int words, int seeds, int events);
    int behind;
    behind = (events > 2) ? events - 2 : 0;
    return words + CANDIDATE_CYCLES * seeds + BOUNDARY_CYCLES * events + LATENCY_CYCLES * (behind + 1);
  endfunction

  // Latency of one seed, by its index within the event. Both buffers are bypassed in an idle
  // block, so the first track word moves at edge 137 of the latency table at the latest.
  function automatic void take_latency(int index);
    int latency;
    if (index >= seed_cycles.size()) return;
    latency = int'(core_cycle - seed_cycles[index]);
    if (latency > longest_latency) longest_latency = latency;
    latency_samples++;
    $display("[%0t] seed %0d: first track word %0d cycles after the seed", $realtime, index, latency);
    if (latency > 137) ledger.error($sformatf("seed %0d: first track word after %0d cycles", index, latency));
  endfunction

  // Watchdogs: a hung run ends with a verdict
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("cycles=%d", limit));
    forever begin
      #(core_period * 1000.0);
      if (core_cycle > limit) fail($sformatf("watchdog: the run took over %0d cycles", limit));
      if (checking && ledger.outstanding() != 0 && core_cycle - last_output_cycle > 20000) begin
        fail($sformatf("watchdog: no track word for %0d cycles with %0d events outstanding",
                       core_cycle - last_output_cycle, ledger.outstanding()));
      end
    end
  end

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_links_sent();
    while (link_queue[0].size() != 0 || link_queue[1].size() != 0 || link_presenting[0] || link_presenting[1]) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_seeds_sent();
    while (seed_queue.size() != 0 || seed_presenting) @(posedge clk_core);
  endtask

  // Wait until every checked event is out
  task automatic wait_drained(int limit = 30000);
    longint start;
    start = core_cycle;
    while (link_queue[0].size() != 0 || link_queue[1].size() != 0 || seed_queue.size() != 0
           || link_presenting[0] || link_presenting[1] || seed_presenting || ledger.outstanding() != 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d events still outstanding after %0d cycles, %0d link and %0d seed words queued",
                       ledger.outstanding(), limit, link_queue[0].size() + link_queue[1].size(), seed_queue.size()));
      end
    end
  endtask

  // Wait until both links have refused a word for the given number of link cycles
  task automatic wait_links_stalled(int edges);
    longint start;
    start = core_cycle;
    while (link_refused[0] < edges || link_refused[1] < edges) begin
      @(posedge clk_core);
      if (core_cycle - start > 20000) fail("the links never stalled");
    end
  endtask

  task automatic wait_settled();
    longint start;
    start = core_cycle;
    while (!ledger.commits_settled()) begin
      @(posedge clk_core);
      if (core_cycle - start > 20000) fail("a configuration run never reached the output");
    end
  endtask

  // Queue the source's event; its seeds can be held back
  task automatic push_event(bit hold_seeds = 1'b0);
    source.remember_tracks();
    event_count++;
    for (int link = 0; link < 2; link++) begin
      for (int index = 0; index < source.link_words[link].size(); index++) begin
        link_queue[link].push_back('{source.link_words[link][index], event_count});
      end
    end
    foreach (source.seed_words[index]) begin
      if (hold_seeds) held_seeds.push_back(source.seed_words[index]);
      else seed_queue.push_back(source.seed_words[index]);
    end
  endtask

  task automatic release_seeds();
    foreach (held_seeds[index]) seed_queue.push_back(held_seeds[index]);
    held_seeds.delete();
  endtask

  // Queue a word on a link ahead of the next event
  task automatic push_link_word(int link, logic [31:0] word);
    link_queue[link].push_back('{word, event_count + 1});
  endtask

  // Queue a configuration run: layers from first to last, on one link
  task automatic push_table(int link, constant_table constants, int first, int last, bit commit = 1'b1);
    for (int layer = first; layer <= last; layer++) begin
      for (int index = 0; index < 5; index++) begin
        push_link_word(link, source.config_word(layer, index, constants.value[layer][index]));
      end
    end
    if (commit) push_link_word(link, source.commit_word());
  endtask

  // Load a whole table, each constant over a link of its own draw, and use it for new events
  task automatic load_table(constant_table constants);
    bit used [2];
    int link;
    used = '{0, 0};
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 0; index < 5; index++) begin
        link = int'($urandom_range(0, 1));
        push_link_word(link, source.config_word(layer, index, constants.value[layer][index]));
        used[link] = 1'b1;

        // a word with constant index 5 to 7 is ignored
        if ($urandom_range(0, 15) == 0) begin
          push_link_word(link, source.config_word(layer, int'($urandom_range(5, 7)), 16'($urandom())));
        end
      end
    end
    for (link = 0; link < 2; link++) begin
      if (used[link]) push_link_word(link, source.commit_word());
    end
    source.constants = constants.copy();
  endtask

  // Events without hits or seeds
  task automatic push_empty_events(int count);
    repeat (count) begin
      source.start_event();
      source.finish_event();
      push_event();
    end
  endtask

  // Events with a few hits and no seeds, which realign the streams after a reset
  task automatic push_realign_events(int count);
    repeat (count) begin
      source.start_event();
      source.add_noise(2);
      source.finish_event();
      push_event();
    end
  endtask

  // Reset pulses, asserted and released away from the clock edges
  task automatic core_reset(real length);
    #(real'($urandom_range(5, 95)) / 100.0);
    $display("[%0t] core reset for %0.1f ns", $realtime, length);
    rst_core_n = 1'b0;
    draining = 1'b0;
    ledger.core_reset();
    checking = 1'b1;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic link_reset(real length);
    #(real'($urandom_range(5, 95)) / 100.0);
    $display("[%0t] link reset for %0.1f ns", $realtime, length);
    rst_link_n = 1'b0;
    draining = 1'b0;
    ledger.link_reset();
    #(length);
    rst_link_n = 1'b1;
  endtask

  task automatic both_resets(real core_length, real link_length, real offset);
    $display("[%0t] core reset for %0.1f ns and link reset for %0.1f ns, link %0.1f ns after core", $realtime,
             core_length, link_length, offset);
    fork
      begin
        if (offset < 0.0) #(-offset);
        core_reset(core_length);
      end
      begin
        if (offset > 0.0) #(offset);
        link_reset(link_length);
      end
    join
  endtask

  // Random words on every port after the power-on reset. End words carry the number before the
  // first event, so that both links realign on it or on the first event.
  task automatic random_start(int cycles);
    logic [31:0] word;
    // Release the power-on reset, which acts on whatever state the block
    // starts in, before the traffic that scrambles it again
    #(64.0);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    $display("[%0t] random traffic before the first reset", $realtime);
    ready_mode = READY_TOGGLE;
    for (int index = 0; index < cycles / 4; index++) begin
      for (int link = 0; link < 2; link++) begin
        word = $urandom();
        if (word[31:30] == LINK_END) word[15:0] = source.number - 16'd1;
        link_queue[link].push_back('{word, 0});
      end
      word = $urandom();
      if (word[31]) word[15:0] = source.number - 16'd1;
      seed_queue.push_back(word);
    end
    wait_core(cycles);
  endtask

  // Reset from the random state, then realign and load a table
  task automatic start_run(constant_table constants);
    random_start(int'($urandom_range(200, 400)));
    link_queue[0].delete();
    link_queue[1].delete();
    seed_queue.delete();
    if (first_reset_length > 0.0) both_resets(first_reset_length, first_reset_length, 0.0);
    else both_resets(64.0 + $urandom_range(0, 40), 64.0 + $urandom_range(0, 40), $urandom_range(0, 30));
    ready_mode = READY_HIGH;
    push_realign_events(2);
    load_table(constants);
  endtask

  // Verdict
  task automatic finish_run(int minimum_events, int minimum_records);
    wait_drained();
    wait_core(300);
    if (ledger.frame != 0 || ledger.seen.size() != 0) begin
      ledger.error($sformatf("%0d records without an end word", ledger.seen.size()));
    end
    $display("[%0t] %0d events out, %0d checked with %0d records, %0d not checked; %0d maps and %0d seed groups dropped",
             $realtime, ledger.output_events, ledger.checked_events, ledger.checked_records, ledger.tolerated_events,
             ledger.dropped_maps, ledger.dropped_groups);
    $display("[%0t] record counts: %0d end words, %0d checked events without a record and %0d of 256 or more",
             $realtime, ledger.count_checks, ledger.empty_counts, ledger.wrapped_counts);
    $display("[%0t] record counts: %0d checked events behind a dropped map, %0d end words first after a core reset",
             $realtime, ledger.counts_after_drop, ledger.counts_after_reset);
    $display("[%0t] %0d records in the cycle after an end word, %0d end words in the cycle after a record", $realtime,
             records_behind_end, ends_behind_record);
    if (drain_count != 0) begin
      $display("[%0t] drains after a stall: %0d, the longest %0d cycles, the longest gap %0d cycles", $realtime,
               drain_count, longest_drain, longest_gap);
    end
    $display("FIGURE step_cycles %0d", ledger.longest_interval);
    if (ledger.longest_interval > STEP_CYCLES) begin
      ledger.error($sformatf("a step interval of %0d cycles, above %0d", ledger.longest_interval, STEP_CYCLES));
    end
    if (ledger.checked_events < minimum_events || ledger.checked_records < minimum_records) begin
      ledger.error($sformatf("only %0d events and %0d records were checked, %0d and %0d wanted",
                             ledger.checked_events, ledger.checked_records, minimum_events, minimum_records));
    end
    if (ledger.errors != 0) fail($sformatf("%0d errors", ledger.errors));
    $display("BENCH PASS");
    $finish;
  endtask

  `include "tracker_tb_tests.svh"

  // Run
  initial begin
    constant_table constants;
    logic [7:0] dead_layers;
    clk_core = 1'b0;
    clk_link = 1'b0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    link0_valid = 1'b0;
    link1_valid = 1'b0;
    link0_data = '0;
    link1_data = '0;
    seed_valid = 1'b0;
    seed_data = '0;
    track_ready = 1'b0;

    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.27;
    void'($urandom(run_seed));
    link_period = 16.0;
    link_phase = real'($urandom_range(1, 159)) / 10.0;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_link %0.1f ns at %0.1f ns", test_name, run_seed, core_period,
             link_period, link_phase);
    run_clocks();

    ledger = new();
    ledger.verbose = $test$plusargs("verbose");
    source = new(16'($urandom_range(0, 65535)));
    if ($value$plusargs("dead=%b", dead_layers)) begin
      source.dead_layers = dead_layers;
      $display("dead layers %08b", dead_layers);
    end
    constants = new();
    source.draw_table(constants);
    case (test_name)
      "workload": test_workload(constants);
      "noise": test_noise(constants);
      "latency": test_latency(constants);
      "resets": test_resets(constants);
      "config": test_config(constants);
      "stalls": test_stalls(constants);
      "edges": test_edges(constants);
      "events": test_events(constants);
      "dead": test_dead(constants);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
