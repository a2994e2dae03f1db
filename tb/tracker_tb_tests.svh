// Testbench runs, included in tracker_tb

  // positions at the ends of the layers, and layers left out of tracks
  int         edge_positions [4] = '{100, 700, 32000, 32600};
  logic [7:0] missed_layers [8] = '{8'h03, 8'h81, 8'h24, 8'hc0, 8'h07, 8'h49, 8'h92, 8'he0};

  // maps and seed groups dropped before a numbered case
  int         numbered_drops;

  // Sustained load: every seed a good track, every engine at eight or more candidates. The load
  // runs twice, the second time with layer 4 dead, and the figure is the worse of the two.
  task automatic test_workload(constant_table constants);
    constant_table dead_table;
    real interval, worst;
    int events, seeds;
    events = 40;
    seeds = 64;
    start_run(constants);
    sustained_load(events, seeds, worst);

    $display("[%0t] workload: layer 4 dead", $realtime);
    source.dead_layers = source.dead_layers | 8'b0001_0000;
    dead_table = constants.copy();
    source.make_dead(dead_table, source.dead_layers);
    load_table(dead_table);
    sustained_load(events, seeds, interval);
    if (interval > worst) worst = interval;
    $display("FIGURE candidate_interval_cycles %0.3f", worst);
    if (worst > 4.0) ledger.error($sformatf("%0.3f cycles a candidate, above 4", worst));
    finish_run(2 * events, 2 * events * seeds);
  endtask

  // Lane events back to back, measured in whole 16-cycle turns between the second and the last
  // event of the load
  task automatic sustained_load(int events, int seeds, output real interval);
    int first, last, window, count;
    longint start;
    first = record_cycles.size() + seeds;
    last = first + (events - 2) * seeds;
    for (int index = 0; index < events; index++) begin
      source.lane_event(seeds / 8, 8, 6, 1.0, 0);
      push_event();
    end
    wait_drained();

    if (record_cycles.size() < last + 1) fail($sformatf("only %0d records came out", record_cycles.size()));
    start = record_cycles[first];
    window = int'((record_cycles[last] - start) / STEP_CYCLES) * STEP_CYCLES;
    count = 0;
    foreach (record_cycles[index]) begin
      if (record_cycles[index] >= start && record_cycles[index] < start + window) count++;
    end
    interval = real'(window) / real'(count);
    $display("[%0t] %0d records in %0d cycles, %0.3f cycles a candidate", $realtime, count, window, interval);
  endtask

  // Sustained load with noise hits, by default as many as the links carry at 4 cycles a candidate
  task automatic test_noise(constant_table constants);
    int events, seeds, tracks, noise, first, last, window, count;
    longint start;
    real interval;
    events = 40;
    tracks = 8;
    seeds = 64;
    noise = 166;
    void'($value$plusargs("noise=%d", noise));
    $display("[%0t] noise: %0d seeds, %0d track hits and %0d noise hits an event", $realtime, seeds, tracks * LAYERS,
             noise);
    start_run(constants);
    for (int index = 0; index < events; index++) begin
      noise_event(tracks, seeds / tracks, noise);
      push_event();
    end
    wait_drained();

    // count whole 16-cycle turns between the second and the last event
    first = seeds;
    last = (events - 1) * seeds;
    if (record_cycles.size() < last + 1) fail($sformatf("only %0d records came out", record_cycles.size()));
    start = record_cycles[first];
    window = int'((record_cycles[last] - start) / STEP_CYCLES) * STEP_CYCLES;
    count = 0;
    foreach (record_cycles[index]) begin
      if (record_cycles[index] >= start && record_cycles[index] < start + window) count++;
    end
    interval = real'(window) / real'(count);
    $display("[%0t] %0d records in %0d cycles", $realtime, count, window);
    $display("FIGURE noise_candidate_interval_cycles %0.3f", interval);
    finish_run(events, events * seeds);
  endtask

  // An event of the sustained load plus noise hits
  // Noise is kept two bins away from every track on its layer, so that it never shares a bin with a
  // track's hit nor falls in a window, and every seed still finishes.
  task automatic noise_event(int track_count, int seeds_per_track, int noise);
    int lane, layer, position;
    bit clear;
    source.start_event();
    lane = 30000 / track_count;
    for (int index = 0; index < track_count; index++) begin
      source.add_track(source.make_track(1200 + index * lane + source.random_range(lane / 4, lane / 2),
                                         source.random_range(-80, 80)), 6);
    end
    for (int index = 0; index < noise; index++) begin
      do begin
        layer = int'($urandom_range(0, LAYERS - 1));
        position = int'($urandom_range(0, 32767));
        clear = 1'b1;
        foreach (source.tracks[track]) begin
          if (position > source.tracks[track].position[layer] - 1024
              && position < source.tracks[track].position[layer] + 1024) clear = 1'b0;
        end
      end while (!clear);
      source.add_hit(int'($urandom_range(0, 1)), layer, position);
    end
    foreach (source.tracks[track]) source.add_seeds_near(source.tracks[track], seeds_per_track, 1'b1);
    source.finish_event();
  endtask

  // No contention: a complete map, then single seeds that reach each engine. The rounds run
  // again with layer 7 dead.
  task automatic test_latency(constant_table constants);
    constant_table dead_table;
    int rounds, seeds;
    rounds = 4;
    seeds = 4;
    start_run(constants);
    latency_rounds(rounds, seeds);

    $display("[%0t] latency: layer 7 dead", $realtime);
    source.dead_layers = source.dead_layers | 8'b1000_0000;
    dead_table = constants.copy();
    source.make_dead(dead_table, source.dead_layers);
    load_table(dead_table);
    latency_rounds(rounds, seeds);
    if (latency_samples != 2 * rounds * seeds) begin
      ledger.error($sformatf("%0d latencies measured, %0d expected", latency_samples, 2 * rounds * seeds));
    end
    $display("FIGURE seed_to_track_cycles %0d", longest_latency);
    finish_run(2 * (rounds + 1), 2 * rounds * seeds);
  endtask

  task automatic latency_rounds(int rounds, int seeds);
    push_empty_events(1);
    wait_drained();
    measure_latency = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      source.lane_event(seeds, 1, 6, 1.0, 0);
      push_event(1'b1);
      wait_links_sent();
      wait_core(80);
      seed_cycles.delete();

      // one seed at a time, each while the earlier ones are still in flight
      foreach (held_seeds[index]) begin
        seed_queue.push_back(held_seeds[index]);
        wait_seeds_sent();
        if (index < seeds) wait_core(8 + round);
      end
      held_seeds.delete();
      wait_drained();
    end
    measure_latency = 1'b0;
  endtask

  // Stream small events while something else happens
  task automatic stream_events(int count);
    repeat (count) begin
      source.random_event(int'($urandom_range(2, 6)), int'($urandom_range(2, 10)), int'($urandom_range(0, 10)));
      push_event();
    end
  endtask

  // Stream events of good tracks, whose records show any change of the table
  task automatic stream_lanes(int count);
    repeat (count) begin
      source.lane_event(6, 2, 6, 1.0, 4);
      push_event();
    end
  endtask

  // Realign after a core reset: the table is gone, so load it again
  task automatic reload_after_core_reset(constant_table constants);
    push_realign_events(2);
    load_table(constants);
  endtask

  // A reset of the given kind: 0 link, 1 core, 2 both
  task automatic reset_kind(int kind, real length, constant_table constants);
    if (kind != 1) wait_settled();
    fork
      case (kind)
        0: link_reset(length);
        1: core_reset(length);
        default: both_resets(length, length, 0.0);
      endcase

      // offer words on every port when the reset ends
      begin
        #(length / 2.0);
        if (kind != 0) reload_after_core_reset(constants);
        stream_events(2);
      end
    join
  endtask

  // Each reset alone and together, in mid-traffic and at swept phases
  task automatic test_resets(constant_table constants);
    int kind, checked;
    real offset;
    first_reset_length = 64.0;
    start_run(constants);
    stream_events(3);
    wait_drained();

    // each reset alone and both together in mid-traffic, at the minimum length
    for (kind = 0; kind < 3; kind++) begin
      $display("[%0t] resets: kind %0d in mid-traffic", $realtime, kind);
      stream_events(4);
      wait_core(int'($urandom_range(30, 300)));
      reset_kind(kind, 64.0, constants);
      stream_events(2);
      wait_drained();
    end

    // overlapping resets of different lengths
    $display("[%0t] resets: overlapping", $realtime);
    stream_events(3);
    wait_core(int'($urandom_range(30, 200)));
    fork
      both_resets(64.0 + $urandom_range(0, 50), 64.0 + $urandom_range(0, 50), -40.0 + $urandom_range(0, 80));
      begin
        #40.0;
        reload_after_core_reset(constants);
        stream_events(3);
      end
    join
    wait_drained();

    // a reset in each cycle of a word's way from the link pins to the core
    for (int step = 0; step < 28; step++) begin
      kind = (step % 4 == 3) ? 1 + (step / 4) % 2 : 0;
      offset = 0.37 + step * core_period * 0.33;
      $display("[%0t] resets: kind %0d at %0.2f ns after an end word", $realtime, kind, offset);
      source.random_event(1, 1, int'($urandom_range(0, 12)));
      push_event();
      @(link_end_time[0]);
      #(offset);
      reset_kind(kind, 64.0, constants);
      stream_events(1);
      wait_drained();
    end

    // A core reset while the track port is held low behind a full track buffer. Words wait on
    // every port and ready is high when the reset ends.
    $display("[%0t] resets: a core reset during a stall", $realtime);
    ready_mode = READY_LOW;
    source.lane_event(12, 8, 6, 1.0, 0);
    push_event();
    stream_events(2);
    wait_core(int'($urandom_range(600, 1500)));
    fork
      core_reset(64.0);
      begin
        #32.0;
        ready_mode = READY_HIGH;
        reload_after_core_reset(constants);
        stream_events(2);
      end
    join
    wait_drained();

    // events without hits right after a core reset, which complete before the hit maps are clear
    $display("[%0t] resets: empty events after a core reset", $realtime);
    fork
      core_reset(64.0);
      begin
        #20.0;
        push_empty_events(4);
        load_table(constants);
        stream_events(2);
      end
    join
    wait_drained();

    // A core reset in mid-event, once some of the event's records have come out and more are on
    // their way. The first end word after it counts only the records sent since the reset.
    for (int round = 0; round < 2; round++) begin
      $display("[%0t] resets: a core reset in mid-event, round %0d", $realtime, round);
      source.lane_event(12, 6, 6, 1.0, 0);
      push_event();
      wait_records_out(int'($urandom_range(4, 40)));
      checked = ledger.checked_records;
      reset_kind(1, 64.0, constants);
      stream_lanes(2);
      wait_drained();
      if (ledger.checked_records == checked) ledger.error("no record was checked after a core reset in mid-event");
    end
    capture_events(constants);
    finish_run(30, 20);
  endtask

  // Events in the capture mode, then one back in function
  task automatic capture_events(constant_table constants);
    int checked;
    $display("[%0t] resets: capture mode", $realtime);
    wait_drained();
    wait_settled();
    mode_resets(1'b1);
    checked = ledger.checked_events;
    reload_after_core_reset(constants);
    stream_lanes(2);
    stream_events(2);
    wait_drained();
    if (ledger.checked_events < checked + 4) begin
      ledger.error($sformatf("only %0d events checked in the capture mode", ledger.checked_events - checked));
    end

    $display("[%0t] resets: back to function", $realtime);
    wait_settled();
    mode_resets(1'b0);
    checked = ledger.checked_events;
    reload_after_core_reset(constants);
    stream_lanes(1);
    wait_drained();
    if (ledger.checked_events == checked) ledger.error("no event checked after the capture mode");
  endtask

  // Both resets for 16 core cycles, with test_mode and the link clock switched inside them
  // While test_mode is 1 the reset pins reach the registers without a synchronizer, so both
  // edges of the resets are placed a quarter period after a falling edge of clk_core.
  task automatic mode_resets(bit mode);
    @(negedge clk_core);
    #(core_period / 4.0);
    $display("[%0t] both resets for 16 core cycles, test_mode %0d", $realtime, mode);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    draining = 1'b0;
    ledger.core_reset();
    ledger.link_reset();
    checking = 1'b1;

    wait_core(2);
    test_mode = mode;
    link_on_core = mode;
    wait_core(14);

    @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
  endtask

  // Wait until the given number of records of the oldest event have come out
  task automatic wait_records_out(int count);
    longint start;
    start = core_cycle;
    while (ledger.seen.size() < count) begin
      @(posedge clk_core);
      if (core_cycle - start > 20000) fail($sformatf("%0d records of an event never came out", count));
    end
  endtask

  // Configuration runs against events in flight, resets and both links, with a dead layer in each
  // drawn table, then the dead-layer cases
  task automatic test_config(constant_table constants);
    constant_table second, third, fourth, fifth, mixed;
    int link, first;
    real delay;
    int cut_link [LAYERS][5];
    start_run(constants);
    stream_lanes(2);
    wait_drained();

    // a run between an event and its delayed seeds
    $display("[%0t] config: a run between an event and its seeds", $realtime);
    second = new();
    source.draw_table(second, $urandom_range(0, 1));
    source.make_dead(second, 8'h01 << $urandom_range(0, LAYERS - 1));
    link = int'($urandom_range(0, 1));
    source.lane_event(6, 2, 6, 1.0, 4);
    push_event(1'b1);
    push_table(link, second, 0, LAYERS - 1);
    source.constants = second.copy();
    source.lane_event(6, 2, 6, 1.0, 4);
    push_event(1'b1);
    wait_core(400);
    release_seeds();
    stream_lanes(2);
    wait_drained();

    // runs cut by a link reset leave the previous table, and later empty commits apply nothing;
    // the second round stages each constant on the other link
    third = new();
    source.draw_poison_table(third, second);
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 0; index < 5; index++) cut_link[layer][index] = int'($urandom_range(0, 1));
    end
    for (int round = 0; round < 2; round++) begin
      $display("[%0t] config: a run cut by a link reset, round %0d", $realtime, round);
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int index = 0; index < 5; index++) begin
          push_link_word(cut_link[layer][index] ^ round, source.config_word(layer, index, third.value[layer][index]));
        end
      end
      wait_links_sent();
      wait_settled();
      link_reset(64.0 + $urandom_range(0, 30));
      stream_lanes(3);
      push_link_word(0, source.commit_word());
      push_link_word(1, source.commit_word());
      stream_lanes(2);
      wait_drained();
    end

    // both links stage at once, and each commit applies its own entries
    $display("[%0t] config: both links staging", $realtime);
    fourth = new();
    source.draw_table(fourth, $urandom_range(0, 1));
    source.make_dead(fourth, 8'h01 << $urandom_range(0, LAYERS - 1));
    first = int'($urandom_range(0, 1));
    push_table(first, fourth, 0, 3, 1'b0);
    push_table(1 - first, fourth, 4, LAYERS - 1, 1'b0);
    push_link_word(first, source.commit_word());
    mixed = second.copy();
    for (int layer = 0; layer < 4; layer++) begin
      for (int index = 0; index < 5; index++) mixed.write(layer, index, fourth.value[layer][index]);
    end
    source.constants = mixed;
    stream_lanes(2);
    push_link_word(1 - first, source.commit_word());
    source.constants = fourth.copy();
    stream_lanes(2);
    wait_drained();

    // no complete table after a core reset: end words alone, and the links reach the next run
    $display("[%0t] config: no table after a core reset", $realtime);
    stream_lanes(2);
    wait_core(int'($urandom_range(20, 200)));
    core_reset(64.0);
    push_realign_events(2);
    stream_lanes(3);
    push_table(first, constants, 0, 3);
    push_table(1 - first, constants, 4, LAYERS - 1, 1'b0);
    stream_lanes(2);
    push_link_word(1 - first, source.config_word(LAYERS - 1, CONST_CUT, constants.value[LAYERS - 1][CONST_CUT]));
    push_link_word(1 - first, source.commit_word());
    source.constants = constants.copy();
    stream_lanes(3);
    wait_drained();

    // A link reset early in a commit's walk over the table. Writes that have started finish, so
    // every constant of the run applies, also those that the walk reaches after the reset.
    // The walk starts about 3.5 core cycles after the link cycle in which the commit word moves,
    // and the reset falls 3 to 4.5 cycles into the walk, before it reaches layer 2.
    for (int round = 0; round < 4; round++) begin
      link = round % 2;
      delay = link_period + (6.5 + 0.5 * round) * core_period;
      wait_drained();
      wait_core(60);

      // change every live constant
      fifth = new();
      source.draw_table(fifth);
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int index = 0; index < 5; index++) begin
          if (fifth.value[layer][index] != 16'd0
              && fifth.value[layer][index] == source.constants.value[layer][index]) begin
            fifth.write(layer, index, fifth.value[layer][index] + 16'd1);
          end
        end
      end
      $display("[%0t] config: a link reset %0.1f ns after a commit on link %0d", $realtime, delay, link);
      push_table(link, fifth, 0, LAYERS - 1);
      @(link_commit_time[link]);
      #(delay);
      ledger.commit_started();
      link_reset(64.0);
      source.constants = fifth.copy();
      push_realign_events(2);
      stream_lanes(3);
      wait_drained();
    end

    layer7_changes();
    dead_cases(constants);
    finish_run(46, 220);
  endtask

  // Each constant of layer 7 changed alone between events, on alternate links. Half the tracks
  // have their layer 7 hit at three quarters of the window, which the narrower window drops, and
  // the last change tightens the cut so that most candidates are pruned at layer 7. The noise of
  // layer 7 changes only c11 after the last step, so it reaches no record.
  task automatic layer7_changes();
    logic [15:0] value [5];
    logic [15:0] window;
    event_source::track_t track;
    int link;
    wait_drained();
    window = source.constants.value[LAYERS - 1][CONST_WINDOW];
    if (window < 16'd8) window = 16'd8;
    value[CONST_SPACING] = source.constants.value[LAYERS - 1][CONST_SPACING] + 16'd97;
    value[CONST_NOISE] = source.constants.value[LAYERS - 1][CONST_NOISE] + 16'd3000;
    value[CONST_RESOLUTION] = source.constants.value[LAYERS - 1][CONST_RESOLUTION] + 16'd1500;
    value[CONST_WINDOW] = window / 16'd2;
    value[CONST_CUT] = 16'd20;
    link = int'($urandom_range(0, 1));
    for (int index = -1; index < 5; index++) begin
      if (index >= 0) begin
        $display("[%0t] config: constant %0d of layer 7 changed alone on link %0d", $realtime, index, link);
        push_link_word(link, source.config_word(LAYERS - 1, index, value[index]));
        push_link_word(link, source.commit_word());
        source.constants.write(LAYERS - 1, index, value[index]);
        link = 1 - link;
      end
      source.start_event();
      for (int lane = 0; lane < 8; lane++) begin
        track = source.make_track(1500 + lane * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
        if (lane % 2 == 1) track.position[LAYERS - 1] += ((lane % 4 == 1) ? 3 : -3) * int'(window) / 4;
        source.add_track(track, 4);
        source.add_seeds_near(track, 4, 1'b0, 30, 3);
      end
      source.finish_event();
      push_event();
    end
    wait_drained();
  endtask

  // Back-pressure at the track port and gaps on every input
  task automatic test_stalls(constant_table constants);
    int stall_lengths [2] = '{300, 3000};
    start_run(constants);
    link_gap_limit = '{3, 6};
    seed_gap_limit = 5;
    ready_mode = READY_TOGGLE;
    for (int index = 0; index < 20; index++) begin
      if (index % 3 == 0) source.lane_event(8, 3, 6, 0.8, 6);
      else source.random_event(int'($urandom_range(3, 10)), int'($urandom_range(5, 30)), int'($urandom_range(0, 20)));
      push_event();
    end
    wait_drained();
    ready_mode = READY_BURSTS;
    link_gap_limit = '{8, 1};
    seed_gap_limit = 12;
    for (int index = 0; index < 12; index++) begin
      source.lane_event(12, 4, 6, 0.9, 8);
      push_event();
    end
    wait_drained();

    // Two events of 48 seeds behind the track port held low, so that the track buffer fills while
    // the engines hold records of both events
    link_gap_limit = '{0, 0};
    seed_gap_limit = 0;
    foreach (stall_lengths[index]) begin
      $display("[%0t] stalls: the track port held low for %0d cycles over two events", $realtime,
               stall_lengths[index]);
      ready_mode = READY_LOW;
      repeat (2) begin
        source.lane_event(12, 4, 6, 1.0, 0);
        push_event();
      end
      wait_core(stall_lengths[index]);
      ready_mode = READY_HIGH;
      wait_drained();
    end

    // Small events queued behind an event that fills the track buffer. An engine that takes a
    // later event's record before the end marker of the full one sends it under the wrong event.
    for (int round = 0; round < 12; round++) begin
      $display("[%0t] stalls: small events behind a full track buffer, round %0d", $realtime, round);
      ready_mode = READY_LOW;
      source.lane_event(12, 8, 6, 1.0, 0);
      push_event();
      repeat (2) begin
        source.lane_event(1 + 2 * int'($urandom_range(0, 2)), 4, 6, 1.0, 0);
        push_event();
      end
      source.lane_event(4, 4, 6, 1.0, 0);
      push_event();
      wait_core(1500 + 200 * round);
      ready_mode = READY_HIGH;
      wait_drained();
    end

    // The track port held low until both map buffers are in use and the links stall
    $display("[%0t] stalls: the track port held low until the links stall", $realtime);
    ready_mode = READY_LOW;
    source.lane_event(12, 8, 6, 1.0, 0);
    push_event();
    repeat (4) begin
      source.lane_event(6, 2, 6, 1.0, 4);
      push_event();
    end
    wait_links_stalled(64);
    ready_mode = READY_HIGH;
    wait_drained();

    // Long and short stretches of ready over events of no seed to 64 seeds, some with fewer seeds
    // than engines
    $display("[%0t] stalls: random stretches of ready over events of 0 to 64 seeds", $realtime);
    ready_mode = READY_STRETCHES;
    for (int index = 0; index < 40; index++) begin
      case ($urandom_range(0, 4))
        0: source.lane_event(0, 0, 6, 1.0, int'($urandom_range(0, 10)));
        1: source.lane_event(int'($urandom_range(1, 3)), 1, 6, 1.0, 2);
        2: source.lane_event(int'($urandom_range(2, 8)), 2, 6, 0.8, 4);
        3: source.lane_event(int'($urandom_range(8, 16)), 4, 6, 0.9, 0);
        default: begin
          source.random_event(int'($urandom_range(1, 8)), int'($urandom_range(0, 40)), int'($urandom_range(0, 10)));
        end
      endcase
      push_event();
    end
    wait_drained();
    ready_mode = READY_HIGH;
    wait_core(20);
    third_map_behind_stall();
    finish_run(31, 400);
  endtask

  // Events A, B and C behind a stall of 353 cycles, A and C of one good track and B empty. The
  // maps of A and B fill both buffers, so C's map waits in the link FIFOs for A's buffer and
  // ends after A's last candidate. The seeds come in the last 12 cycles of the stall.
  task automatic third_map_behind_stall();
    event_source::track_t track;
    int drains;
    $display("[%0t] stalls: three events behind a stall of 353 cycles, the third map in the link FIFOs", $realtime);
    drains = drain_count;
    ready_mode = READY_LOW;
    for (int index = 0; index < 3; index++) begin
      source.start_event();
      if (index != 1) begin
        track = source.make_track(int'($urandom_range(2000, 30000)), int'($urandom_range(0, 40)) - 20);
        source.add_track(track, 4);
        source.add_seeds_near(track, 1, 1'b1);
      end
      source.finish_event();
      push_event(1'b1);
    end
    wait_core(341);
    release_seeds();
    wait_core(12);
    ready_mode = READY_HIGH;
    wait_drained();
    if (drain_count != drains + 1 || drain_events != 3) begin
      ledger.error($sformatf("the stall over three events gave %0d drains, the last of %0d events",
                             drain_count - drains, drain_events));
    end
  endtask

  // Event numbers against resets, jumps and uneven engines, with a dead layer
  task automatic test_events(constant_table constants);
    logic [15:0] base;
    logic [31:0] first_seeds [$];
    int dropped, adjacent;
    event_source::track_t track;
    event_source::track_t old_tracks [$];

    // one layer dead throughout, unless the run names its own
    if (source.dead_layers == 8'h00) begin
      source.dead_layers = 8'h01 << $urandom_range(0, LAYERS - 1);
      source.make_dead(constants, source.dead_layers);
      $display("dead layers %08b", source.dead_layers);
    end
    start_run(constants);
    stream_events(2);
    wait_drained();

    // seeds older than the map: the links jump ahead and the seed groups in between are dropped
    $display("[%0t] events: seeds older than the map", $realtime);
    base = source.number;
    source.lane_event(3, 2, 6, 1.0, 0);
    source.link_words[0][source.link_words[0].size() - 1][15:0] = base + 16'd4;
    source.link_words[1][source.link_words[1].size() - 1][15:0] = base + 16'd4;
    source.seed_words[source.seed_words.size() - 1][15:0] = base;
    push_event();
    for (int index = 1; index < 5; index++) begin
      source.start_event();
      source.add_seed(int'($urandom_range(0, 32767)), 0);
      foreach (source.seed_words[word]) seed_queue.push_back(source.seed_words[word]);
      seed_queue.push_back({2'b11, 14'd0, base + 16'(index)});
    end
    source.number = base + 16'd5;
    stream_events(2);
    wait_drained();
    if (ledger.dropped_groups < 3) ledger.error($sformatf("only %0d seed groups dropped", ledger.dropped_groups));

    // maps older than the seeds: the seed stream jumps over two events that the links carry
    $display("[%0t] events: maps older than the seeds", $realtime);
    base = source.number;
    source.lane_event(3, 2, 6, 1.0, 0);
    source.seed_words[source.seed_words.size() - 1][15:0] = base + 16'd2;
    push_event();
    for (int index = 1; index < 3; index++) begin
      source.lane_event(3, 1, 6, 1.0, 0);
      source.seed_words.delete();
      push_event();
    end
    stream_events(2);
    wait_drained();
    if (ledger.dropped_maps < 2) ledger.error($sformatf("only %0d maps dropped", ledger.dropped_maps));

    // Maps dropped while the track port is held low behind an event that fills the track buffer.
    // The merge meets the dropped maps behind that event's end word.
    $display("[%0t] events: maps dropped during a stall", $realtime);
    dropped = ledger.dropped_maps;
    ready_mode = READY_LOW;
    base = source.number;
    source.lane_event(12, 8, 6, 1.0, 0);
    source.seed_words[source.seed_words.size() - 1][15:0] = base + 16'd2;
    push_event();
    for (int index = 1; index < 3; index++) begin
      source.lane_event(3, 1, 6, 1.0, 0);
      source.seed_words.delete();
      push_event();
    end
    source.lane_event(4, 4, 6, 1.0, 0);
    push_event();
    wait_core(1500);
    ready_mode = READY_HIGH;
    wait_drained();
    if (ledger.dropped_maps < dropped + 2) begin
      ledger.error($sformatf("only %0d maps dropped during the stall", ledger.dropped_maps - dropped));
    end

    // links that resume on different events after a core reset
    $display("[%0t] events: links a whole event apart at a core reset", $realtime);
    link_slack = 1;
    link_stopped[1] = 1'b1;
    push_realign_events(3);
    stream_events(1);
    wait_core(int'($urandom_range(100, 200)));
    fork
      core_reset(64.0 + $urandom_range(0, 20));
      begin
        #30.0;
        link_stopped[1] = 1'b0;
        reload_after_core_reset(constants);
        stream_events(3);
      end
    join
    wait_drained();
    link_slack = 0;

    // an event number jump during a link reset; hits left from older uses of a buffer must not count
    $display("[%0t] events: a number jump during a link reset", $realtime);
    old_tracks.delete();
    for (int index = 0; index < 3; index++) begin
      source.lane_event(8, 1, 4, 1.0, 0);
      foreach (source.tracks[track_index]) old_tracks.push_back(source.tracks[track_index]);
      push_event();
    end
    wait_drained();
    wait_settled();
    fork
      link_reset(64.0 + $urandom_range(0, 20));
      begin
        #10.0;
        source.number = source.number + 16'd32 * 16'($urandom_range(1, 200));
        for (int index = 0; index < 4; index++) begin
          source.start_event();
          track = source.make_track(int'($urandom_range(2000, 30000)), 0);
          source.add_track(track, 4, 8'h00);
          source.add_seeds_near(track, 1, 1'b1);
          for (int seed = 0; seed < 6; seed++) begin
            source.add_seeds_near(old_tracks[$urandom_range(0, old_tracks.size() - 1)], 1, 1'b0);
          end
          source.finish_event();
          push_event();
        end
      end
    join
    wait_drained();

    // uneven engines, each in turn: the next event's tracks are ready before the current event's
    // last one
    for (int engine = 0; engine < 4; engine++) begin
      $display("[%0t] events: uneven engines, engine %0d", $realtime, engine);
      source.start_event();
      for (int index = 0; index < 10; index++) begin
        track = source.make_track(1500 + index * 3000, int'($urandom_range(0, 40)) - 20);
        source.add_track(track, 4);
      end
      for (int index = 0; index < 40; index++) begin
        if (index % 4 == engine) source.add_seeds_near(source.tracks[index / 4], 1, 1'b1);
        else source.add_seed(1500 + (index % 10) * 3000 + 1400, 0);
      end
      source.finish_event();
      push_event();
      source.lane_event(8, 1, 4, 1.0, 0);
      push_event();
      stream_events(2);
      wait_drained();
    end

    // An event with no seed in one engine and full contexts in the others. The first event's
    // seeds reach the engines in turn, and only those of the chosen engine run all eight layers.
    // The next event's 30 seeds then find free contexts in the other engines alone.
    for (int engine = 0; engine < 4; engine++) begin
      $display("[%0t] events: no seed in engine %0d beside full engines", $realtime, engine);
      source.start_event();
      for (int index = 0; index < 10; index++) begin
        track = source.make_track(1500 + index * 3000, int'($urandom_range(0, 40)) - 20);
        source.add_track(track, 4);
      end
      for (int index = 0; index < 40; index++) begin
        if (index % 4 == engine) source.add_seeds_near(source.tracks[index / 4], 1, 1'b1);
        else source.add_seed(1500 + (index % 10) * 3000 + 1400, 0);
      end
      source.finish_event();
      push_event();
      source.lane_event(5, 6, 4, 1.0, 0);
      push_event();
      wait_drained();
    end

    // A burst into each engine in turn. Seeds reach the engines in turn, and those of the chosen
    // engine are pruned after three layers while the others run on. The next event's seeds then
    // arrive together, and that engine takes them faster than its slots issue, so several wait
    // at once.
    for (int engine = 0; engine < 4; engine++) begin
      $display("[%0t] events: a burst of seeds into engine %0d", $realtime, engine);
      source.start_event();
      for (int index = 0; index < 10; index++) begin
        track = source.make_track(1500 + index * 3000, int'($urandom_range(0, 40)) - 20);
        source.add_track(track, 4);
      end
      for (int index = 0; index < 40; index++) begin
        if (index % 4 == engine) source.add_seed(1500 + (index / 4) * 3000 + 1400, 0);
        else source.add_seeds_near(source.tracks[index / 4], 1, 1'b1);
      end
      source.finish_event();
      push_event();
      source.lane_event(12, 1, 4, 1.0, 0);
      push_event(1'b1);
      wait_seeds_sent();
      wait_core(60);
      release_seeds();
      wait_drained();
    end

    // A deeper burst into engine 0. Of its ten seeds, those of tracks 4, 5 and 9 run all eight
    // layers and the other seven are pruned after three, while the other engines stay full. The
    // next event's seeds then reach engine 0 back to back, and seven wait for the turns of its free
    // slots. The wait before the burst is swept over a whole turn of the slots, because the phase
    // at which the burst arrives decides whether the loads at depths 5 and 6 meet an issue.
    for (int delay = 75; delay <= 90; delay++) begin
      $display("[%0t] events: a burst of seven seeds into engine 0 beside three long candidates, %0d cycles on",
               $realtime, delay);
      source.start_event();
      for (int index = 0; index < 10; index++) begin
        track = source.make_track(1500 + index * 3000, int'($urandom_range(0, 40)) - 20);
        source.add_track(track, 4);
      end
      for (int index = 0; index < 40; index++) begin
        if (index % 4 != 0 || index / 4 inside {4, 5, 9}) source.add_seeds_near(source.tracks[index / 4], 1, 1'b1);
        else source.add_seed(1500 + (index / 4) * 3000 + 1400, 0);
      end
      source.finish_event();
      push_event(1'b1);
      first_seeds = held_seeds;
      held_seeds.delete();
      source.lane_event(12, 1, 4, 1.0, 0);
      push_event(1'b1);

      // send the first event's seeds once both maps are complete, so that the burst keeps its
      // distance from the slot turns of the long candidates
      wait_links_sent();
      wait_core(40);
      foreach (first_seeds[index]) seed_queue.push_back(first_seeds[index]);
      wait_seeds_sent();
      wait_core(delay);
      release_seeds();

      // A context issued twice, or a loaded one never, leaves its event open. Hold both events to
      // the drain bound, so that such a run fails here and not at the watchdog.
      wait_seeds_sent();
      wait_drained(drain_bound(ledger.owed_words(), ledger.owed_seeds(), ledger.outstanding()));
    end

    // Records of the next event that wait in the merge while one engine runs the last candidates
    // of an event, so that they leave right behind its end word
    adjacent = records_behind_end;
    for (int engine = 0; engine < 4; engine++) begin
      $display("[%0t] events: the next event's records behind an end word, last candidates in engine %0d", $realtime,
               engine);
      source.start_event();
      for (int index = 0; index < 10; index++) begin
        track = source.make_track(1500 + index * 3000, int'($urandom_range(0, 40)) - 20);
        source.add_track(track, 4);
      end
      for (int index = 0; index < 40; index++) begin
        if (index % 4 == engine) source.add_seeds_near(source.tracks[index / 4], 1, 1'b1);
        else source.add_seed(1500 + (index % 10) * 3000 + 1400, 0);
      end
      source.finish_event();
      push_event();
      source.lane_event(6, 4, 4, 1.0, 0);
      push_event();
      wait_drained();
    end
    $display("[%0t] events: %0d records in the cycle after an end word", $realtime, records_behind_end - adjacent);
    if (records_behind_end == adjacent) ledger.error("no record came out in the cycle after an end word");

    // end words that repeat or go back, and links 32768 apart
    repeated_end();
    ends_going_back();
    link_going_back();
    links_half_apart();
    link_ahead_going_back();
    finish_run(33, 120);
  endtask

  // Close the source's event with other end words on each link and the seed stream
  function automatic void close_as(logic [15:0] link0_end, logic [15:0] link1_end, logic [15:0] seed_end);
    source.link_words[0][source.link_words[0].size() - 1][15:0] = link0_end;
    source.link_words[1][source.link_words[1].size() - 1][15:0] = link1_end;
    source.seed_words[source.seed_words.size() - 1][15:0] = seed_end;
    source.number = seed_end + 16'd1;
  endfunction

  // Start a case whose events must all come out in the order given
  function automatic void start_numbered_case(string name);
    $display("[%0t] events: %s", $realtime, name);
    ledger.checked_ends.delete();
    numbered_drops = ledger.dropped_maps + ledger.dropped_groups;
  endfunction

  // Check the end words of the checked events against the numbers expected, and that no map or
  // seed group was dropped
  task automatic check_numbered_case(string name, logic [15:0] numbers [$]);
    string seen;
    wait_drained();
    seen = "";
    foreach (ledger.checked_ends[index]) begin
      seen = {seen, $sformatf(" %0d (%0d)", ledger.checked_ends[index][15:0], ledger.checked_ends[index][23:16])};
    end
    $display("[%0t] events: %s, end words%s", $realtime, name, seen);
    if (ledger.checked_ends.size() != numbers.size()) begin
      ledger.error($sformatf("%s: %0d events checked, %0d expected", name, ledger.checked_ends.size(),
                             numbers.size()));
    end
    foreach (numbers[index]) begin
      if (index < ledger.checked_ends.size() && ledger.checked_ends[index][15:0] != numbers[index]) begin
        ledger.error($sformatf("%s: end word %0d is event %0d, %0d expected", name, index,
                               ledger.checked_ends[index][15:0], numbers[index]));
      end
    end
    if (ledger.dropped_maps + ledger.dropped_groups != numbered_drops) begin
      ledger.error($sformatf("%s: %0d maps or seed groups dropped", name,
                             ledger.dropped_maps + ledger.dropped_groups - numbered_drops));
    end
  endtask

  // Event N, then end word N again on every stream, which closes an empty event N + 1. The next
  // event, of two tracks with 8 hits on each link, is a second event N + 1.
  task automatic repeated_end();
    logic [15:0] base;
    logic [15:0] numbers [$];
    event_source::track_t track;
    start_numbered_case("end word N repeated on every stream");
    base = source.number;
    source.lane_event(8, 1, 4, 1.0, 0);
    push_event();
    source.start_event();
    source.finish_event_as(base);
    push_event();
    source.start_event();
    for (int link = 0; link < 2; link++) begin
      track = source.make_track(3000 + 15000 * link + int'($urandom_range(0, 6000)), int'($urandom_range(0, 40)) - 20);
      source.add_track(track, 4, 8'h00, link);
      source.add_seeds_near(track, 4, 1'b1);
    end
    source.finish_event();
    push_event();
    source.lane_event(6, 2, 4, 1.0, 0);
    push_event();
    numbers = '{base, base + 16'd1, base + 16'd1, base + 16'd2};
    check_numbered_case("end word N repeated", numbers);
  endtask

  // Events N, N - 1 and N, closed by end words N - 2, N - 1 and N on every stream, then four more
  task automatic ends_going_back();
    logic [15:0] base;
    logic [15:0] numbers [$];
    start_numbered_case("end words that go back on every stream");
    base = source.number;
    for (int index = 0; index < 3; index++) begin
      source.lane_event(8, 1, 4, 1.0, 0);
      close_as(base - 16'd2 + 16'(index), base - 16'd2 + 16'(index), base - 16'd2 + 16'(index));
      push_event();
    end
    stream_lanes(4);
    numbers = '{base, base - 16'd1, base};
    for (int index = 1; index <= 4; index++) numbers.push_back(base + 16'(index));
    check_numbered_case("end words that go back", numbers);
  endtask

  // Link 0 closes event N with end word N - 3 and link 1 with N. Link 0 then sends three events of
  // its own, closed by N - 2, N - 1 and N, the last with the hits of a track that one of event N's
  // seeds aims at. Link 0 must discard them, so that seed finds none of those hits.
  task automatic link_going_back();
    logic [15:0] base;
    logic [15:0] numbers [$];
    event_source::track_t track;
    event_source::track_t lone;
    start_numbered_case("link 0 goes back by three events");
    base = source.number;
    source.start_event();
    for (int index = 0; index < 7; index++) begin
      track = source.make_track(1500 + index * 3750, int'($urandom_range(0, 40)) - 20);
      source.add_track(track, 4);
      source.add_seeds_near(track, 1, 1'b1);
    end
    lone = source.make_track(1500 + 7 * 3750, int'($urandom_range(0, 40)) - 20);
    source.add_seed(lone.x, lone.t);
    source.finish_event();
    close_as(base - 16'd3, base, base);
    push_event();
    push_link_word(0, {LINK_END, 14'd0, base - 16'd2});
    push_link_word(0, {LINK_END, 14'd0, base - 16'd1});
    for (int layer = 0; layer < LAYERS; layer++) begin
      push_link_word(0, {LINK_HIT, 3'(layer), 11'd0, 16'(lone.position[layer])});
    end
    push_link_word(0, {LINK_END, 14'd0, base});
    stream_lanes(2);
    numbers = '{base, base + 16'd1, base + 16'd2};
    check_numbered_case("link 0 goes back", numbers);
  endtask

  // Link 1 closes event N with end word N + 32768, then both links carry the same numbers again.
  // Link 1 counts as older, discards its part of event N + 1 and meets link 0 at N + 2.
  task automatic links_half_apart();
    logic [15:0] base;
    logic [15:0] numbers [$];
    start_numbered_case("link 1 ends an event 32768 above link 0");
    base = source.number;
    source.lane_event(6, 2, 4, 1.0, 0);
    close_as(base, base + 16'h8000, base);
    push_event();
    stream_lanes(4);
    numbers = '{base};
    for (int index = 1; index <= 4; index++) numbers.push_back(base + 16'(index));
    check_numbered_case("link 1 32768 above link 0", numbers);
  endtask

  // Events N, N - 1 and N closed by N - 2, N - 1 and N on every stream, with one link held back
  // until the other has sent its end word N - 2 and stalls behind it or has sent the next event
  // too. The early link has ended map N and must keep the next event's words for map N - 1. Each
  // link runs ahead in turn.
  task automatic link_ahead_going_back();
    logic [15:0] base;
    logic [15:0] numbers [$];
    int first, late, words, sent;
    for (int ahead = 0; ahead < 2; ahead++) begin
      late = 1 - ahead;
      start_numbered_case($sformatf("link %0d goes back an event ahead of link %0d", ahead, late));
      base = source.number;
      first = event_count + 1;
      words = 0;
      sent = link_accepted_words[ahead];
      link_slack = 1;
      link_stopped[late] = 1'b1;
      for (int index = 0; index < 3; index++) begin
        source.lane_event(8, 1, 4, 1.0, 0);
        close_as(base - 16'd2 + 16'(index), base - 16'd2 + 16'(index), base - 16'd2 + 16'(index));
        if (index < 2) words += source.link_words[ahead].size();
        push_event();
      end

      // release the late link once the early one has sent both events or stalls
      while (link_done_event[ahead] < first + 1 && link_refused[ahead] < 16) @(posedge clk_core);
      wait_core(100);
      $display("[%0t] events: link %0d sent %0d of the %0d words of two events before link %0d started", $realtime,
               ahead, link_accepted_words[ahead] - sent, words, late);
      link_stopped[late] = 1'b0;
      stream_lanes(2);
      numbers = '{base, base - 16'd1, base, base + 16'd1, base + 16'd2};
      check_numbered_case($sformatf("link %0d ahead goes back", ahead), numbers);
      link_slack = 0;
    end
  endtask

  // Window edges, empty and crowded events, bin rules, ties, misses and cuts
  task automatic test_edges(constant_table constants);
    event_source::track_t track;
    constant_table cut_table;
    constant_table wide_table;
    int slope;
    int xp, boundary, distance, difference, hit_layer, tie_layer, bank, beyond, near_case, cut_layer, variance, sum, reach;
    int chi2 [$], x_seeds [$], t_seeds [$], pair_first, pair_second;
    int low_sums [10] = '{1, 2, 3, 4, 5, 6, 7, 64, 96, 127};
    int count_sizes [4] = '{255, 256, 257, 0};
    logic [31:0] seed;
    track_record_t record;
    start_run(constants);
    stream_events(1);
    wait_drained();

    // windows at bins 0, 1, 62 and 63 of every layer, and tracks that reach them at layer 7
    $display("[%0t] edges: windows at the ends of the layers", $realtime);
    source.start_event();
    foreach (edge_positions[index]) begin
      track = source.make_track(edge_positions[index], 0);
      source.add_track(track, 3);
      source.add_seeds_near(track, 2, 1'b1);
    end
    source.add_seed(20, -40);
    source.add_seed(32760, 40);
    source.add_hit(0, 0, 16'h8000 | 16'd200);
    source.add_hit(1, 7, 16'hffff);
    source.finish_event();
    push_event();
    source.start_event();
    foreach (edge_positions[index]) begin
      track = layer7_track(edge_positions[index] + ((index < 2) ? 3000 : -3000), edge_positions[index]);
      source.add_track(track, 3);
      source.add_seeds_near(track, 2, 1'b1);
    end
    source.finish_event();
    push_event();

    // empty events: nothing, seeds without hits, hits without seeds
    $display("[%0t] edges: empty events", $realtime);
    push_empty_events(1);
    source.start_event();
    repeat (5) source.add_seed(int'($urandom_range(0, 32767)), int'($urandom_range(0, 200)) - 100);
    source.finish_event();
    push_event();
    source.start_event();
    source.add_noise(30);
    source.finish_event();
    push_event();

    // seed words of the kind that is dropped (bit 31 set, bit 30 clear) around every seed
    $display("[%0t] edges: dropped seed words", $realtime);
    source.lane_event(6, 2, 6, 1.0, 4);
    for (int index = source.seed_words.size() - 1; index >= 0; index--) begin
      source.seed_words.insert(index, {2'b10, 30'($urandom())});
    end
    push_event();

    // more seeds than the contexts of all engines
    $display("[%0t] edges: more seeds than contexts", $realtime);
    source.lane_event(12, 6, 6, 0.8, 10);
    push_event();
    wait_drained();

    // two hits in one bin on one link and on both links
    $display("[%0t] edges: two hits in one bin", $realtime);
    source.start_event();
    for (int index = 0; index < 6; index++) begin
      track = source.make_track(2500 + index * 5000, int'($urandom_range(0, 60)) - 30);
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (layer == 2 + index / 2) begin
          case (index % 3)
            0: begin
              source.add_hit(0, layer, bin_neighbour(track.position[layer]));
              source.add_hit(0, layer, track.position[layer]);
            end
            1: begin
              source.add_hit(0, layer, track.position[layer]);
              source.add_hit(0, layer, bin_neighbour(track.position[layer]));
            end
            default: begin
              source.add_hit(1, layer, bin_neighbour(track.position[layer]));
              source.add_hit(0, layer, track.position[layer]);
              source.add_hit(1, layer, bin_neighbour(track.position[layer]) + 2);
              source.add_hit(0, layer, bin_neighbour(track.position[layer]) + 4);
            end
          endcase
        end else begin
          source.add_hit(int'($urandom_range(0, 1)), layer, track.position[layer]);
        end
      end
      source.tracks.push_back(track);
      source.add_seeds_near(track, 2, 1'b1);
    end
    source.finish_event();
    push_event();

    // equal distances on both sides of a bin boundary; then distances that differ by one bit,
    // 1 to 16 units, with the nearer hit in the upper or the lower bin and the upper bin in
    // every bank
    for (int round = 0; round < 6; round++) begin
      $display("[%0t] edges: equal and near distances, round %0d", $realtime, round);
      source.start_event();
      for (int index = 0; index < 8; index++) begin
        near_case = (round - 1) * 8 + index;
        bank = near_case % 4;
        difference = (round == 0) ? 0 : 1 << ((near_case / 4) % 5);
        tie_layer = int'($urandom_range(0, LAYERS - 1));
        track = source.make_track(2000 + index * 3600, int'($urandom_range(0, 60)) - 30);
        boundary = (track.position[tie_layer] + 256) / 512;
        boundary = boundary + (bank - boundary % 4 + 4) % 4;
        track = source.make_track(track.x + boundary * 512 - track.position[tie_layer] + int'($urandom_range(0, 16)) - 8,
                                  track.t);
        seed = source.seed_word(track.x + int'($urandom_range(0, 6)) - 3, track.t);
        for (int layer = 0; layer < LAYERS; layer++) begin
          if (layer != tie_layer) begin
            source.add_hit(int'($urandom_range(0, 1)), layer, track.position[layer]);
            continue;
          end
          xp = predicted_position(seed, layer);
          boundary = (xp + 256) / 512 * 512;
          distance = ((xp > boundary) ? xp - boundary : boundary - xp) + 1 + int'($urandom_range(0, 4));
          if ((distance & difference) != 0) distance = distance + difference;
          if (near_case < 20) begin
            source.add_hit(int'($urandom_range(0, 1)), layer, xp + distance);
            source.add_hit(int'($urandom_range(0, 1)), layer, xp - distance - difference);
          end else begin
            source.add_hit(int'($urandom_range(0, 1)), layer, xp + distance + difference);
            source.add_hit(int'($urandom_range(0, 1)), layer, xp - distance);
          end
        end
        source.seed_words.push_back(seed);
      end
      source.finish_event();
      push_event();
    end

    tie_banks(constants);

    // two missed layers are kept, three are pruned
    $display("[%0t] edges: missed layers", $realtime);
    source.start_event();
    for (int index = 0; index < 8; index++) begin
      track = source.make_track(2500 + index * 3800, int'($urandom_range(0, 60)) - 30);
      source.add_track(track, 4, missed_layers[index]);
      source.add_seeds_near(track, 1, 1'b1);
    end
    source.finish_event();
    push_event();
    wait_drained();

    // a chi-square equal to the cut of a layer passes, one above it is pruned there
    for (int round = 0; round < 3; round++) begin
      cut_layer = (round == 0) ? LAYERS - 1 : int'($urandom_range(1, LAYERS - 2));
      $display("[%0t] edges: chi-square at the cut of layer %0d", $realtime, cut_layer);
      cut_table = source.constants.copy();
      cut_table.write(cut_layer, CONST_CUT, 16'hffff);
      source.start_event();
      track = source.make_track(12000, 10);
      source.add_track(track, 8);
      chi2.delete();
      x_seeds.delete();
      t_seeds.delete();
      pair_first = -1;
      for (int attempt = 0; attempt < 400 && pair_first < 0; attempt++) begin
        x_seeds.push_back(track.x + int'($urandom_range(0, 240)) - 120);
        t_seeds.push_back(track.t + int'($urandom_range(0, 24)) - 12);
        chi2.push_back(chi2_at_layer(source.seed_word(x_seeds[attempt], t_seeds[attempt]), cut_layer, cut_table));
        foreach (chi2[other]) begin
          if (other < attempt && chi2[other] >= 0 && chi2[attempt] == chi2[other] + 1) begin
            pair_first = other;
            pair_second = attempt;
          end
        end
      end
      if (pair_first < 0) fail("no two seeds with adjacent chi-squares were found");
      cut_table.write(cut_layer, CONST_CUT, 16'(chi2[pair_first]));
      source.add_seed(x_seeds[pair_first], t_seeds[pair_first]);
      source.add_seed(x_seeds[pair_second], t_seeds[pair_second]);
      source.finish_event();
      push_link_word(round % 2, source.config_word(cut_layer, CONST_CUT, 16'(chi2[pair_first])));
      push_link_word(round % 2, source.commit_word());
      push_event();
      wait_drained();
      push_link_word(1 - round % 2, source.config_word(cut_layer, CONST_CUT, constants.value[cut_layer][CONST_CUT]));
      push_link_word(1 - round % 2, source.commit_word());
    end
    source.constants = constants.copy();

    // hits at the window's distance are taken, one to sixteen units beyond it are not; the seeds
    // reach the engines in turn and the hits fall in every bank
    $display("[%0t] edges: hits at the window's distance", $realtime);
    for (int round = 0; round < 8; round++) begin
      source.start_event();
      for (int index = 0; index < 12; index++) begin
        hit_layer = int'($urandom_range(0, LAYERS - 1));
        bank = (index / 4 + round) % 4;
        beyond = (round % 2 == 0) ? 0 : int'($urandom_range(1, (round % 4 == 1) ? 8 : 16));
        track = source.make_track(1500 + index * 2500 + int'($urandom_range(0, 300)), int'($urandom_range(0, 60)) - 30);
        for (int shift = 0; shift < 4; shift++) begin
          seed = source.seed_word(track.x + int'($urandom_range(0, 10)) - 5, track.t);
          xp = predicted_position(seed, hit_layer);
          distance = int'(source.constants.value[hit_layer][CONST_WINDOW]) + beyond;
          if (((xp + distance) / 512) % 4 == bank || ((xp - distance) / 512) % 4 == bank) break;
          track = source.make_track(track.x + 512, track.t);
        end
        for (int layer = 0; layer < LAYERS; layer++) begin
          if (layer != hit_layer) begin
            source.add_hit(int'($urandom_range(0, 1)), layer, track.position[layer]);
          end else if (((xp + distance) / 512) % 4 == bank) begin
            source.add_hit(int'($urandom_range(0, 1)), layer, xp + distance);
          end else begin
            source.add_hit(int'($urandom_range(0, 1)), layer, xp - distance);
          end
        end
        source.seed_words.push_back(seed);
      end
      source.finish_event();
      push_event();
      wait_drained();
    end

    // extreme constants, positions and slopes, with windows and cuts that let most candidates finish
    $display("[%0t] edges: extreme values", $realtime);
    wait_drained();
    wide_table = new();
    source.draw_wide_table(wide_table);
    load_table(wide_table);
    for (int round = 0; round < 4; round++) begin
      source.start_event();
      source.add_noise(300);
      for (int layer = 0; layer < LAYERS; layer++) begin
        source.add_hit(1, layer, 0);
        source.add_hit(1, layer, 32767);
      end
      for (int index = 0; index < 40; index++) begin
        source.add_seed(source.extreme() % 32768, int'(16'(source.extreme())) - ((index % 2) ? 0 : 65536));
      end
      source.finish_event();
      push_event();
    end
    wait_drained();

    // long spacings and large noise and resolution
    $display("[%0t] edges: large products", $realtime);
    source.draw_broad_table(wide_table);
    load_table(wide_table);
    for (int round = 0; round < 4; round++) begin
      source.start_event();
      for (int index = 0; index < 10; index++) begin
        slope = 180000 / int'(wide_table.value[0][CONST_SPACING]);
        track = source.make_track(4000 + index * 2500, int'($urandom_range(0, 2 * slope)) - slope);
        source.add_track(track, int'($urandom_range(20, 400)));
        source.add_seeds_near(track, 2, 1'b0);
      end
      source.finish_event();
      push_event();
    end
    wait_drained();

    // Tiny spacings and resolutions, so that s_sum falls to each power of two below 64 after the
    // first hit. The scatter of the hits is kept small, or the chi-square saturates.
    for (int round = 0; round < 3; round++) begin
      $display("[%0t] edges: small variances, round %0d", $realtime, round);
      for (int layer = 0; layer < LAYERS; layer++) begin
        wide_table.write(layer, CONST_SPACING, 16'(source.random_range(0, 15)));
        wide_table.write(layer, CONST_NOISE, 16'(source.random_range(0, 2)));
        wide_table.write(layer, CONST_RESOLUTION, 16'(source.random_range(round * round * 2, 1 + round * 11)));
        wide_table.write(layer, CONST_WINDOW, 16'hffff);
        wide_table.write(layer, CONST_CUT, 16'hffff);
      end
      load_table(wide_table);
      source.start_event();
      for (int index = 0; index < 10; index++) begin
        track = source.make_track(1500 + index * 3000, int'($urandom_range(0, 400)) - 200);
        source.add_track(track, 1 << round);
        source.add_seeds_near(track, 2, 1'b0, 8, 100);
      end
      source.finish_event();
      push_event();
    end
    wait_drained();

    // A spacing of 4096 or more at layer 1, whose square saturates. A hit at layer 0 across a
    // spacing of 500 to 900 leaves c11 between 129 and about 210. Only then does the saturated
    // square change c00p without c00p saturating as well.
    for (int round = 0; round < 3; round++) begin
      $display("[%0t] edges: saturated square of the spacing, round %0d", $realtime, round);
      for (int layer = 0; layer < LAYERS; layer++) begin
        case (layer)
          0: begin
            wide_table.write(layer, CONST_SPACING, 16'(source.random_range(500, 900)));
            wide_table.write(layer, CONST_RESOLUTION, 16'(source.random_range(40, 100)));
          end
          1: begin
            wide_table.write(layer, CONST_SPACING, 16'(source.random_range(4096, 6000)));
            wide_table.write(layer, CONST_RESOLUTION, 16'(source.random_range(2000, 8000)));
          end
          default: begin
            wide_table.write(layer, CONST_SPACING, 16'(source.random_range(240, 300)));
            wide_table.write(layer, CONST_RESOLUTION, 16'(source.random_range(80, 120)));
          end
        endcase
        wide_table.write(layer, CONST_NOISE, 16'(source.random_range(0, 2)));
        wide_table.write(layer, CONST_WINDOW, 16'hffff);
        wide_table.write(layer, CONST_CUT, 16'hffff);
      end
      load_table(wide_table);
      source.start_event();
      for (int index = 0; index < 20; index++) begin
        track = source.make_track(800 + index * 1550, int'($urandom_range(0, 20)) - 10);
        source.add_track(track, 6, 8'h02);
        source.add_hit(int'($urandom_range(0, 1)), 1, track.position[1]
                       + (($urandom_range(0, 1) == 0) ? -1 : 1) * source.random_range(200, 600));
        source.add_seeds_near(track, 2, 1'b1);
      end
      source.finish_event();
      push_event();
      wait_drained();
    end

    // s_sum at layer 1 in each of the 64 bands of the reciprocal table, from 1024 to 2047. With
    // spacings of 0 at layers 0 and 1, every seed that hits layer 0 reaches layer 1 with the
    // same c00p, so the resolution of layer 1 sets s_sum. The hit at layer 1 lies far enough
    // from the prediction that the increment reaches about a third of its clamp, and a change of
    // y1 shows in the chi-square. The large resolutions of the later layers keep the sum below
    // its own clamp.
    $display("[%0t] edges: every band of the reciprocal table", $realtime);
    for (int layer = 0; layer < LAYERS; layer++) begin
      wide_table.write(layer, CONST_SPACING, 16'(source.random_range(240, 300)));
      wide_table.write(layer, CONST_NOISE, 16'(source.random_range(0, 2)));
      wide_table.write(layer, CONST_RESOLUTION, 16'(source.random_range(20000, 30000)));
      wide_table.write(layer, CONST_WINDOW, 16'hffff);
      wide_table.write(layer, CONST_CUT, 16'hffff);
    end
    for (int layer = 0; layer < 2; layer++) begin
      wide_table.write(layer, CONST_SPACING, 16'd0);
      wide_table.write(layer, CONST_NOISE, 16'd0);
      wide_table.write(layer, CONST_RESOLUTION, 16'd60);
    end
    load_table(wide_table);
    variance = layer1_variance(wide_table);
    for (int band = 0; band < 64; band++) begin
      sum = 1024 + band * 16 + source.random_range(0, 15);
      reach = int'(9.6 * $sqrt(real'(sum)));
      push_link_word(band % 2, source.config_word(1, CONST_RESOLUTION, 16'(sum - variance - 1)));
      push_link_word(band % 2, source.commit_word());
      source.constants.write(1, CONST_RESOLUTION, 16'(sum - variance - 1));
      source.start_event();
      for (int index = 0; index < 8; index++) begin
        track = source.make_track(1500 + index * 3700 + source.random_range(0, 400), int'($urandom_range(0, 20)) - 10);
        source.add_track(track, 6, 8'h02);
        source.add_hit(int'($urandom_range(0, 1)), 1, track.position[1]
                       + (($urandom_range(0, 1) == 0) ? -1 : 1) * source.random_range(reach - 20, reach));
        source.add_seeds_near(track, 1, 1'b1);
      end
      source.finish_event();
      push_event();
    end
    wait_drained();

    // s_sum at layer 1 in the leading-one positions that the rest of the bench leaves out: 1 to 7
    // and 64 to 127. A resolution of 0 at layer 0 leaves c00p at layer 1 near 0, so the resolution
    // of layer 1 alone sets s_sum.
    $display("[%0t] edges: s_sum from 1 to 127 at layer 1", $realtime);
    wide_table.write(0, CONST_RESOLUTION, 16'd0);
    load_table(wide_table);
    variance = layer1_variance(wide_table);
    foreach (low_sums[index]) begin
      sum = (low_sums[index] > variance) ? low_sums[index] : variance + 1;
      reach = int'(9.6 * $sqrt(real'(sum))) + 1;
      push_link_word(index % 2, source.config_word(1, CONST_RESOLUTION, 16'(sum - variance - 1)));
      push_link_word(index % 2, source.commit_word());
      source.constants.write(1, CONST_RESOLUTION, 16'(sum - variance - 1));
      source.start_event();
      for (int lane = 0; lane < 8; lane++) begin
        track = source.make_track(1500 + lane * 3700 + source.random_range(0, 400), int'($urandom_range(0, 20)) - 10);
        source.add_track(track, 1, 8'h02);
        source.add_hit(int'($urandom_range(0, 1)), 1, track.position[1]
                       + (($urandom_range(0, 1) == 0) ? -1 : 1) * source.random_range(reach / 2, reach));
        source.add_seeds_near(track, 1, 1'b1);
      end
      source.finish_event();
      push_event();
    end
    wait_drained();

    reciprocal_readout();

    // a tight cut at one layer in turn, so that candidates pruned there would finish otherwise
    for (int round = 0; round < LAYERS; round++) begin
      $display("[%0t] edges: tight cut at layer %0d", $realtime, round);
      wide_table = constants.copy();
      wide_table.write(round, CONST_CUT, 16'(source.random_range(10 + 20 * round, 60 + 30 * round)));
      load_table(wide_table);
      for (int index = 0; index < 2; index++) begin
        source.start_event();
        for (int lane = 0; lane < 10; lane++) begin
          track = source.make_track(1500 + lane * 3000, int'($urandom_range(0, 60)) - 30);
          source.add_track(track, 6);
          source.add_seeds_near(track, 3, 1'b0, 60, 8);
        end
        source.finish_event();
        push_event();
      end
      wait_drained();
    end
    load_table(constants);

    // a bin of each map buffer left empty for 40 events after a hit reads as empty in every engine
    $display("[%0t] edges: a bin left empty for 40 events", $realtime);
    track = source.make_track(9000, 20);
    for (int index = 0; index <= 41; index++) begin
      source.start_event();
      source.add_track(track, 0, (index < 2) ? 8'h00 : 8'h08);
      source.add_seeds_near(track, 4, 1'b1);
      source.finish_event();
      push_event();
    end
    wait_drained();
    stale_bins();

    // events of 255, 256 and 257 records, where the count in the end word wraps, then one whose
    // seeds are all pruned
    $display("[%0t] edges: events of 255, 256, 257 and no records", $realtime);
    foreach (count_sizes[index]) begin
      counted_event(count_sizes[index], 12);
      push_event();
    end
    wait_drained();
    foreach (count_sizes[index]) begin
      if (!ledger.record_sizes.exists(count_sizes[index])) begin
        ledger.error($sformatf("no event of %0d records was checked", count_sizes[index]));
      end
    end
    finish_run(60, 200);
  endtask

  // An event of exactly the given number of records, from seeds near lane tracks, with seeds
  // that are pruned mixed in
  task automatic counted_event(int records, int pruned);
    event_source::track_t track;
    int x, t, finished, attempts;
    source.start_event();
    for (int index = 0; index < 16; index++) begin
      track = source.make_track(1200 + index * 1850 + source.random_range(0, 400), source.random_range(-60, 60));
      source.add_track(track, 6);
    end
    finished = 0;
    attempts = 0;
    while (finished < records || pruned > 0) begin
      attempts++;
      if (attempts > 20 * (records + pruned) + 1000) fail($sformatf("no event of %0d records could be drawn", records));
      if (pruned > 0 && (finished == records || $urandom_range(0, 7) == 0)) begin
        x = source.random_range(0, 32767);
        t = source.random_range(-400, 400);
        if (source.finishes(x, t)) continue;
        source.add_seed(x, t);
        pruned--;
      end else begin
        track = source.tracks[$urandom_range(0, source.tracks.size() - 1)];
        x = track.x + source.random_range(-40, 40);
        t = track.t + source.random_range(-6, 6);
        x = (x < 0) ? 0 : (x > 32767) ? 32767 : x;
        if (!source.finishes(x, t)) continue;
        source.add_seed(x, t);
        finished++;
      end
    end
    source.finish_event();
  endtask

  // Equal distances at layer 7 between two bins one, two and three apart, with the lower bin in
  // every bank and bit 3 of the distance clear and set. The window of layer 7 is opened to 2047
  // so that bins three apart still lie within it, and its cut to 65535 so that the saturated
  // chi-square passes and the record shows which hit was taken.
  task automatic tie_banks(constant_table constants);
    constant_table tie_table;
    event_source::track_t track;
    logic [31:0] seed;
    int tie, low_bank, gap, bit3, xp, start, low, distance, shift;
    int choices [$];
    $display("[%0t] edges: equal distances between every pair of banks", $realtime);
    tie_table = constants.copy();
    tie_table.write(LAYERS - 1, CONST_WINDOW, 16'd2047);
    tie_table.write(LAYERS - 1, CONST_CUT, 16'hffff);
    load_table(tie_table);
    for (int round = 0; round < 3; round++) begin
      source.start_event();
      for (int index = 0; index < 8; index++) begin
        tie = round * 8 + index;
        low_bank = tie % 4;
        gap = 1 + (tie / 4) % 3;
        bit3 = tie / 12;

        // move the track by whole bins until the window holds the pair
        track = source.make_track(1500 + index * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
        seed = source.seed_word(track.x + source.random_range(-3, 3), track.t);
        choices.delete();
        for (shift = 0; shift < 4 && choices.size() == 0; shift++) begin
          xp = track_prediction(track, seed, LAYERS - 1) + 512 * shift;
          start = ((xp + 256) >>> 9) - 2;
          for (low = start; low + gap <= start + 3; low++) begin
            if (low % 4 != low_bank) continue;
            for (distance = 1; distance < 2048; distance++) begin
              if (((distance >> 3) & 1) != bit3 || xp - distance < 0 || xp + distance > 32767) continue;
              if ((xp - distance) >>> 9 == low && (xp + distance) >>> 9 == low + gap) choices.push_back(distance);
            end
          end
        end
        if (choices.size() == 0) begin
          fail($sformatf("no tie between banks %0d and %0d was found", low_bank, (low_bank + gap) % 4));
        end
        shift--;
        track = source.make_track(track.x + 512 * shift, track.t);
        seed = source.seed_word(int'(seed[30:16]) + 512 * shift, track.t);
        distance = choices[$urandom_range(0, choices.size() - 1)];
        for (int layer = 0; layer < LAYERS - 1; layer++) begin
          source.add_hit(int'($urandom_range(0, 1)), layer, track.position[layer]);
        end
        if (tie % 2 == 0) begin
          source.add_hit(int'($urandom_range(0, 1)), LAYERS - 1, xp - distance);
          source.add_hit(int'($urandom_range(0, 1)), LAYERS - 1, xp + distance);
        end else begin
          source.add_hit(int'($urandom_range(0, 1)), LAYERS - 1, xp + distance);
          source.add_hit(int'($urandom_range(0, 1)), LAYERS - 1, xp - distance);
        end
        source.seed_words.push_back(seed);
      end
      source.finish_event();
      push_event();
    end
    wait_drained();
    load_table(constants);
  endtask

  // Position that a seed predicts at a layer when the track has a hit at each layer before it
  function automatic int track_prediction(event_source::track_t track, logic [31:0] seed, int layer);
    candidate_t candidate;
    hit_map map;
    map = new();
    for (int step_layer = 0; step_layer < layer; step_layer++) begin
      void'(map.add_hit(0, {LINK_HIT, 3'(step_layer), 11'd0, 16'(track.position[step_layer])}));
    end
    candidate = seed_candidate(seed);
    for (int step_layer = 0; step_layer < layer; step_layer++) begin
      void'(step(candidate, source.constants.constants(step_layer), map));
    end
    return int'(predict(candidate, source.constants.constants(layer)).xp);
  endfunction

  // Every index of the reciprocal table read out in a chi-square. With every spacing 0 and a hit
  // on every layer, each seed reaches layer L with the same c00p, so the resolution of layer L
  // sets s_sum there. Round r puts s_sum of layer L in index 8 * (r % 8) + L at p = 12 + r / 8, so
  // the first 32 rounds take each index at p = 12 to 15. Seed L of an event has its hit at layer L 512
  // to 1279 units from the prediction and every other hit on it, so its chi-square is the
  // increment of layer L alone. The distance is chosen so that the increment would change if y1
  // were one higher (first event of the round) or one lower (second event). A last round takes
  // the eight values of s_sum at p = 12 and 13 where the lowest bits of the correction for index
  // 11 decide y1, as the reciprocal's unit bench finds them.
  task automatic reciprocal_readout();
    constant_table readout_table;
    candidate_t candidate;
    prediction_t prediction;
    reciprocal_t inverse;
    hit_map map;
    logic [31:0] seed;
    longint s_sum [LAYERS];
    longint low, high;
    int target, width, xp, offset, reach, residual, direction;
    int sensitive_sums [LAYERS] = '{4819, 4835, 4851, 9629, 9638, 9661, 9670, 9702};
    $display("[%0t] edges: every index of the reciprocal table read out", $realtime);
    readout_table = new();
    for (int round = 0; round < 33; round++) begin

      // resolutions that put s_sum of each layer in its index
      width = 1 << (6 + (round % 32) / 8);
      map = new();
      candidate = seed_candidate(source.seed_word(16000, 0));
      for (int layer = 0; layer < LAYERS; layer++) begin
        readout_table.write(layer, CONST_SPACING, 16'd0);
        readout_table.write(layer, CONST_NOISE, 16'd0);
        readout_table.write(layer, CONST_WINDOW, 16'd4096);
        readout_table.write(layer, CONST_CUT, 16'hffff);
        prediction = predict(candidate, readout_table.constants(layer));
        target = (round == 32) ? sensitive_sums[layer]
          : 64 * width + width * (8 * (round % 8) + layer) + source.random_range(0, width - 1);
        if (target <= prediction.c00p) target = int'(prediction.c00p) + 1;
        readout_table.write(layer, CONST_RESOLUTION, 16'(target - prediction.c00p - 1));
        s_sum[layer] = target;
        void'(map.add_hit(0, {LINK_HIT, 3'(layer), 11'd0, 16'(prediction.xp)}));
        void'(step(candidate, readout_table.constants(layer), map));
      end
      load_table(readout_table);

      for (direction = 1; direction >= -1; direction -= 2) begin
        source.start_event();
        for (int layer = 0; layer < LAYERS; layer++) begin
          seed = source.seed_word(1500 + layer * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
          for (int step_layer = 0; step_layer < LAYERS; step_layer++) begin
            xp = predicted_position(seed, step_layer);
            residual = 0;
            if (step_layer == layer) begin

              // the farthest distance inside the window at which y1 + direction moves the increment
              offset = xp - 512 * (((xp + 256) >>> 9) - 2);
              reach = (offset < 1024) ? 2047 - offset : offset;
              inverse = reciprocal(s_sum[layer]);
              for (int distance = reach; distance >= 512 && residual == 0; distance--) begin
                low = (longint'(distance) * distance * inverse.y1) >>> (inverse.p + 8);
                high = (longint'(distance) * distance * (inverse.y1 + direction)) >>> (inverse.p + 8);
                if (high != low && low < 65535 && high < 65535) residual = (offset < 1024) ? distance : -distance;
              end
            end
            source.add_hit(int'($urandom_range(0, 1)), step_layer, xp + residual);
          end
          source.seed_words.push_back(seed);
        end
        source.finish_event();
        push_event();
      end
    end
    wait_drained();
  endtask

  // Every bin of every layer is written in both buffers, then read again 16 uses of each buffer
  // later, once the tag has come round. The rotating clear must have emptied every row by then.
  // The 30 events in between carry no hit, and their seed end words are sent 48 and 49 cycles
  // apart in turn, so that the releases of each buffer come an odd number of cycles apart. Track
  // L of each check event leaves out layer L, and its four seeds reach the four engines in turn,
  // so a row left uncleared in any engine, buffer or layer adds a hit to a record.
  task automatic stale_bins();
    event_source::track_t track;
    logic [31:0] held [$];
    $display("[%0t] edges: every bin written, then read with the same tag 32 events later", $realtime);
    wait_drained();
    repeat (2) begin
      source.start_event();
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int bin = 0; bin < BINS; bin++) source.add_hit(int'($urandom_range(0, 1)), layer, bin * 512 + 256);
      end
      source.finish_event();
      push_event();
    end
    wait_drained();

    // hold the seed end words, then send them 48 and 49 cycles apart
    repeat (30) begin
      source.start_event();
      source.finish_event();
      push_event(1'b1);
    end
    held = held_seeds;
    held_seeds.delete();
    foreach (held[index]) begin
      seed_queue.push_back(held[index]);
      wait_core(48 + index % 2);
    end
    for (int round = 0; round < 2; round++) begin
      wait_drained();
      source.start_event();
      for (int layer = 0; layer < LAYERS; layer++) begin
        track = source.make_track(1500 + layer * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
        source.add_track(track, 4, 8'h01 << layer);
        source.add_seeds_near(track, 4, 1'b1);
      end
      source.finish_event();
      push_event();
    end
    wait_drained();
  endtask

  // Dead layers alone
  task automatic test_dead(constant_table constants);
    start_run(constants);
    stream_events(1);
    wait_drained();
    dead_cases(constants);
    finish_run(30, 200);
  endtask

  // Dead layers: a window of 0 takes no hit and counts no miss, and the layer's cut still applies
  task automatic dead_cases(constant_table constants);
    constant_table dead_table;
    event_source::track_t track;
    int layer, xp, window, reach, cut_layer, pair_first, pair_second;
    int chi2 [$], x_seeds [$], t_seeds [$];
    int dead_order [3];
    logic [15:0] kept_window;
    logic [31:0] seed;

    // one dead layer in the middle of the stack, then the first and the last layer
    dead_order = '{source.random_range(1, LAYERS - 2), 0, LAYERS - 1};
    foreach (dead_order[round]) begin
      $display("[%0t] dead: layer %0d dead", $realtime, dead_order[round]);
      dead_table = constants.copy();
      dead_table.write(dead_order[round], CONST_WINDOW, 16'd0);
      load_table(dead_table);
      repeat (2) dead_event(8);
      wait_drained();
    end

    // three dead layers: two more missed layers are kept, a third prunes
    dead_table = constants.copy();
    source.make_dead(dead_table, source.live_layers(constants, 3));
    $display("[%0t] dead: layers %08b dead", $realtime, source.dead_in(dead_table));
    load_table(dead_table);
    repeat (3) dead_event(8);
    wait_drained();

    // a hit at a residual of 0 on a dead layer is not taken
    layer = source.random_range(0, LAYERS - 1);
    $display("[%0t] dead: hits at a residual of 0 on dead layer %0d", $realtime, layer);
    dead_table = constants.copy();
    dead_table.write(layer, CONST_WINDOW, 16'd0);
    load_table(dead_table);
    for (int round = 0; round < 2; round++) begin
      source.start_event();
      for (int index = 0; index < 8; index++) begin
        track = source.make_track(1500 + index * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
        source.add_track(track, 4, (8'h01 << layer) | ((index % 2) ? source.live_layers(dead_table, 2) : 8'h00));
        source.add_seeds_near(track, 1, 1'b1);
        seed = source.seed_words.pop_back();
        xp = predicted_position(seed, layer);
        source.add_hit(int'($urandom_range(0, 1)), layer, xp);
        source.seed_words.push_back(seed);
        check_dead_record(seed, 8'h01 << layer, 1'b0);
      end
      source.finish_event();
      push_event();
    end
    wait_drained();

    // every layer dead: each seed finishes with mask 0 and chi-square 0
    $display("[%0t] dead: all layers dead", $realtime);
    dead_table = constants.copy();
    source.make_dead(dead_table, 8'hff);
    load_table(dead_table);
    for (int round = 0; round < 2; round++) begin
      source.start_event();
      for (int index = 0; index < 8; index++) begin
        track = source.make_track(1500 + index * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
        source.add_track(track, 6);
        source.add_seeds_near(track, 2, 1'b0, 60, 8);
        seed = source.seed_word(track.x, track.t);
        for (layer = 0; layer < LAYERS; layer++) begin
          source.add_hit(int'($urandom_range(0, 1)), layer, predicted_position(seed, layer));
        end
        source.seed_words.push_back(seed);
      end
      source.add_noise(40);
      source.finish_event();
      foreach (source.seed_words[index]) begin
        if (!source.seed_words[index][31]) check_dead_record(source.seed_words[index], 8'hff, 1'b1);
      end
      push_event();
    end
    wait_drained();

    // the cut of a dead layer applies to the chi-square carried through it
    cut_layer = source.random_range(1, LAYERS - 2);
    $display("[%0t] dead: chi-square at the cut of dead layer %0d", $realtime, cut_layer);
    dead_table = constants.copy();
    dead_table.write(cut_layer, CONST_WINDOW, 16'd0);
    dead_table.write(cut_layer, CONST_CUT, 16'hffff);
    source.constants = dead_table.copy();
    source.start_event();
    track = source.make_track(12000, 10);
    source.add_track(track, 8);
    pair_first = -1;
    for (int attempt = 0; attempt < 400 && pair_first < 0; attempt++) begin
      x_seeds.push_back(track.x + int'($urandom_range(0, 240)) - 120);
      t_seeds.push_back(track.t + int'($urandom_range(0, 24)) - 12);
      chi2.push_back(chi2_at_layer(source.seed_word(x_seeds[attempt], t_seeds[attempt]), cut_layer, dead_table));
      foreach (chi2[other]) begin
        if (other < attempt && chi2[other] >= 0 && chi2[attempt] == chi2[other] + 1) begin
          pair_first = other;
          pair_second = attempt;
        end
      end
    end
    if (pair_first < 0) fail("no two seeds with adjacent chi-squares were found");
    dead_table.write(cut_layer, CONST_CUT, 16'(chi2[pair_first]));
    source.add_seed(x_seeds[pair_first], t_seeds[pair_first]);
    source.add_seed(x_seeds[pair_second], t_seeds[pair_second]);
    source.finish_event();
    load_table(dead_table);
    push_event();
    wait_drained();

    // a layer made dead and live again between events, by words on each link
    load_table(constants);
    for (int link = 0; link < 2; link++) begin
      layer = source.random_range(0, LAYERS - 1);
      kept_window = constants.value[layer][CONST_WINDOW];
      $display("[%0t] dead: layer %0d dead and live again on link %0d", $realtime, layer, link);
      toggle_event(layer);
      push_link_word(link, source.config_word(layer, CONST_WINDOW, 16'd0));
      push_link_word(link, source.commit_word());
      source.constants.write(layer, CONST_WINDOW, 16'd0);
      repeat (2) toggle_event(layer);
      push_link_word(link, source.config_word(layer, CONST_WINDOW, kept_window));
      push_link_word(link, source.commit_word());
      source.constants.write(layer, CONST_WINDOW, kept_window);
      repeat (2) toggle_event(layer);
      wait_drained();
    end

    // live windows of 1 and of every power of two up to 32768
    for (int round = 0; round < 2; round++) begin
      $display("[%0t] dead: live windows of 2**%0d to 2**%0d", $realtime, round * 8, round * 8 + 7);
      dead_table = constants.copy();

      // Open every cut fully so that each seed finishes. Drawn cuts prune most
      // of these candidates, which would leave the window compare unchecked.
      for (layer = 0; layer < LAYERS; layer++) begin
        dead_table.write(layer, CONST_WINDOW, 16'h0001 << (round * 8 + layer));
        dead_table.write(layer, CONST_CUT, 16'hffff);
      end
      load_table(dead_table);
      source.start_event();
      for (int index = 0; index < 8; index++) begin
        track = source.make_track(1500 + index * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
        seed = source.seed_word(track.x + source.random_range(-20, 20), track.t + source.random_range(-3, 3));
        for (layer = 0; layer < LAYERS; layer++) begin
          window = int'(dead_table.value[layer][CONST_WINDOW]);
          reach = (window < 200) ? window : 200;
          xp = predicted_position(seed, layer);
          source.add_hit(int'($urandom_range(0, 1)), layer, xp + source.random_range(-reach, reach));
        end
        source.seed_words.push_back(seed);
      end
      source.finish_event();
      foreach (source.seed_words[index]) begin
        if (!source.seed_words[index][31]) check_full_record(source.seed_words[index]);
      end
      push_event();
      wait_drained();
    end
    load_table(constants);
    stream_lanes(2);
    wait_drained();
  endtask

  // An event of lane tracks across the dead layers of the current table: whole tracks, tracks
  // that miss two live layers and finish, and tracks that miss three and are pruned. Every other
  // track leaves its dead layers without a hit.
  task automatic dead_event(int track_count);
    event_source::track_t track;
    logic [7:0] skip;
    int lane;
    source.start_event();
    lane = 30000 / track_count;
    for (int index = 0; index < track_count; index++) begin
      track = source.make_track(1200 + index * lane + source.random_range(lane / 4, lane / 2), source.random_range(-60, 60));
      skip = source.live_layers(source.constants, (index % 4 == 0) ? 0 : (index % 4 == 3) ? 3 : 2);
      if (index % 2 == 1) skip = skip | source.dead_in(source.constants);
      source.add_track(track, 6, skip);
      if (index % 4 == 3) source.add_seeds_near(track, 2, 1'b0, 40, 4);
      else source.add_seeds_near(track, 2, 1'b1);
    end
    source.add_noise(10);
    source.finish_event();
    push_event();
  endtask

  // An event that shows whether one layer is dead: tracks that miss two other layers keep their hit
  // there, and tracks that also miss it finish only while it is dead
  task automatic toggle_event(int layer);
    event_source::track_t track;
    logic [7:0] skip;
    source.start_event();
    for (int index = 0; index < 9; index++) begin
      track = source.make_track(1200 + index * 3300 + source.random_range(0, 800), source.random_range(-60, 60));
      case (index % 3)
        0: skip = 8'h00;
        1: skip = source.live_layers(source.constants, 2, 8'h01 << layer);
        default: skip = source.live_layers(source.constants, 2, 8'h01 << layer) | (8'h01 << layer);
      endcase
      source.add_track(track, 6, skip);
      source.add_seeds_near(track, 1, 1'b1);
    end
    source.finish_event();
    push_event();
  endtask

  // Check the model on a seed of the event built so far: no hit of a dead layer enters its record
  function automatic void check_dead_record(logic [31:0] seed, logic [7:0] dead, bit empty);
    track_record_t record;
    if (!follow(seed, 0, source.map, source.constants, record)) begin
      ledger.error($sformatf("model: seed %08h does not finish across dead layers %08b", seed, dead));
    end else if ((record.word1[29:22] & dead) != 0 || (empty && record.word0[15:0] != 0)) begin
      ledger.error($sformatf("model: seed %08h finishes with mask %08b and chi-square %0d across dead layers %08b",
                             seed, record.word1[29:22], record.word0[15:0], dead));
    end
  endfunction

  // Check the model on a seed of the event built so far: it finishes with a hit on every layer
  function automatic void check_full_record(logic [31:0] seed);
    track_record_t record;
    if (!follow(seed, 0, source.map, source.constants, record)) begin
      ledger.error($sformatf("model: seed %08h does not finish under live windows", seed));
    end else if (record.word1[29:22] != 8'hff) begin
      ledger.error($sformatf("model: seed %08h finishes with mask %08b under live windows", seed, record.word1[29:22]));
    end
  endfunction

  // A track that reaches a position at layer 7
  function automatic event_source::track_t layer7_track(int x, int target);
    event_source::track_t best, track;
    int miss;
    miss = 1 << 30;
    for (int t = -600; t <= 600; t++) begin
      track = source.make_track(x, t);
      if ((track.position[LAYERS - 1] - target) * (track.position[LAYERS - 1] - target) < miss) begin
        miss = (track.position[LAYERS - 1] - target) * (track.position[LAYERS - 1] - target);
        best = track;
      end
    end
    return best;
  endfunction

  // Chi-square of a seed after a layer, on the event built so far; -1 when it is pruned earlier
  function automatic int chi2_at_layer(logic [31:0] seed, int layer, constant_table constants);
    candidate_t candidate;
    candidate = seed_candidate(seed);
    for (int step_layer = 0; step_layer <= layer; step_layer++) begin
      if (step(candidate, constants.constants(step_layer), source.map) == STEP_PRUNED) return -1;
    end
    return int'(candidate.chi2);
  endfunction

  // c00p at layer 1 after a hit at layer 0, which for spacings of 0 is the same for every seed
  function automatic int layer1_variance(constant_table constants);
    candidate_t candidate;
    hit_map map;
    map = new();
    void'(map.add_hit(0, {LINK_HIT, 3'd0, 11'd0, 16'd16000}));
    candidate = seed_candidate(source.seed_word(16000, 0));
    void'(step(candidate, constants.constants(0), map));
    return int'(predict(candidate, constants.constants(1)).c00p);
  endfunction

  // A position in the same bin, away from the given one
  function automatic int bin_neighbour(int position);
    return (position % 512 < 256) ? position + 200 : position - 200;
  endfunction

  // Position that a seed predicts at a layer, on the event built so far
  function automatic int predicted_position(logic [31:0] seed, int layer);
    candidate_t candidate;
    prediction_t prediction;
    candidate = seed_candidate(seed);
    for (int step_layer = 0; step_layer < layer; step_layer++) begin
      void'(step(candidate, source.constants.constants(step_layer), source.map));
    end
    prediction = predict(candidate, source.constants.constants(layer));
    return int'(prediction.xp);
  endfunction
