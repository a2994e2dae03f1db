// Testbench runs, included in tracker_tb

  // positions at the ends of the layers, and layers left out of tracks
  int         edge_positions [4] = '{100, 700, 32000, 32600};
  logic [7:0] missed_layers [8] = '{8'h03, 8'h81, 8'h24, 8'hc0, 8'h07, 8'h49, 8'h92, 8'he0};

  // Sustained load: every seed a good track, every engine at eight or more candidates
  task automatic test_workload(constant_table constants);
    int events, seeds, first, last, window, count;
    longint start;
    real interval;
    events = 40;
    seeds = 64;
    start_run(constants);
    for (int index = 0; index < events; index++) begin
      source.lane_event(seeds / 8, 8, 6, 1.0, 0);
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
    $display("FIGURE candidate_interval_cycles %0.3f", interval);
    finish_run(events, events * seeds);
  endtask

  // No contention: a complete map, then single seeds that reach each engine
  task automatic test_latency(constant_table constants);
    int rounds, seeds;
    rounds = 4;
    seeds = 4;
    start_run(constants);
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
    if (latency_samples != rounds * seeds) begin
      ledger.error($sformatf("%0d latencies measured, %0d expected", latency_samples, rounds * seeds));
    end
    $display("FIGURE seed_to_track_cycles %0d", longest_latency);
    finish_run(rounds + 1, rounds * seeds);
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
    int kind;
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
    finish_run(30, 20);
  endtask

  // Configuration runs against events in flight, resets and both links
  task automatic test_config(constant_table constants);
    constant_table second, third, fourth, mixed;
    int link, first;
    int cut_link [LAYERS][5];
    start_run(constants);
    stream_lanes(2);
    wait_drained();

    // a run between an event and its delayed seeds
    $display("[%0t] config: a run between an event and its seeds", $realtime);
    second = new();
    source.draw_table(second, $urandom_range(0, 1));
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
    finish_run(16, 20);
  endtask

  // Back-pressure at the track port and gaps on every input
  task automatic test_stalls(constant_table constants);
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
    finish_run(30, 300);
  endtask

  // Event numbers against resets, jumps and uneven engines
  task automatic test_events(constant_table constants);
    logic [15:0] base;
    event_source::track_t track;
    event_source::track_t old_tracks [$];
    int good;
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

    // uneven engines: the next event's tracks are ready before the current event's last one
    $display("[%0t] events: uneven engines", $realtime);
    source.start_event();
    good = 0;
    for (int index = 0; index < 10; index++) begin
      track = source.make_track(1500 + index * 3000, int'($urandom_range(0, 40)) - 20);
      source.add_track(track, 4);
    end
    for (int index = 0; index < 40; index++) begin
      if (index % 4 == 0) begin
        source.add_seeds_near(source.tracks[index / 4], 1, 1'b1);
        good++;
      end else begin
        source.add_seed(1500 + (index % 10) * 3000 + 1400, 0);
      end
    end
    source.finish_event();
    push_event();
    source.lane_event(8, 1, 4, 1.0, 0);
    push_event();
    stream_events(2);
    wait_drained();
    finish_run(14, 30);
  endtask

  // Window edges, empty and crowded events, bin rules, ties, misses and cuts
  task automatic test_edges(constant_table constants);
    event_source::track_t track;
    constant_table cut_table;
    constant_table wide_table;
    int slope;
    int xp, boundary, distance, difference, hit_layer, tie_layer, bank, beyond, near_case, cut_layer;
    int chi2 [$], x_seeds [$], t_seeds [$], pair_first, pair_second;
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

    // a bin left empty for 40 events after a hit reads as empty
    $display("[%0t] edges: a bin left empty for 40 events", $realtime);
    track = source.make_track(9000, 20);
    for (int index = 0; index <= 40; index++) begin
      source.start_event();
      source.add_track(track, 0, (index == 0) ? 8'h00 : 8'h08);
      source.add_seeds_near(track, 1, 1'b1);
      source.finish_event();
      push_event();
    end
    wait_drained();
    finish_run(60, 200);
  endtask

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
