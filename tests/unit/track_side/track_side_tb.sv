// Seed and track side bench

module track_side_tb;
  import kft_pkg::*;
  import track_side_pkg::*;

  // Settings
  int  test_latency;
  int  events_wanted;
  int  ready_percent;
  int  seed_gap_percent;
  int  incomplete_events;
  int  random_seed;

  // Clocks and pins
  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_link_n = 1'b0;
  logic [31:0] seed_data = '0;
  logic        seed_valid = 1'b0;
  logic        seed_ready;
  logic [31:0] track_data;
  logic        track_valid;
  logic        track_ready = 1'b0;
  logic        link0_ready;
  logic        link1_ready;
  logic [19:0] scan_out;

  // Hand-over driven into the ingest stand-in
  logic        map_valid = 1'b0;
  logic [15:0] map_event = '0;
  logic        map_buffer = 1'b0;
  logic [3:0]  map_tag = '0;
  logic        table_complete = 1'b0;

  always #3.635 clk_core = ~clk_core;
  always #8 clk_link = ~clk_link;

  tracker dut (
    .clk_core    (clk_core),
    .clk_link    (clk_link),
    .rst_core_n  (rst_core_n),
    .rst_link_n  (rst_link_n),
    .link0_data  (32'd0),
    .link0_valid (1'b0),
    .link0_ready (link0_ready),
    .link1_data  (32'd0),
    .link1_valid (1'b0),
    .link1_ready (link1_ready),
    .seed_data   (seed_data),
    .seed_valid  (seed_valid),
    .seed_ready  (seed_ready),
    .track_data  (track_data),
    .track_valid (track_valid),
    .track_ready (track_ready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // Serial order of event numbers
  function automatic bit older(logic [15:0] a, logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return distance != 16'd0 && !distance[15];
  endfunction

  // Stimulus and expected results
  typedef struct {
    logic [15:0] number;
    bit          has_map;
    bit          has_group;
    int          seeds;
  } plan_t;

  typedef struct {
    logic [15:0] number;
    bit          buffer;
    logic [3:0]  tag;
    bit          complete;
  } map_t;

  typedef struct {
    logic [15:0] number;
    int          records;
  } ending_t;

  plan_t       plans[$];
  map_t        maps[$];
  logic [31:0] seed_words[$];
  int          seed_issue_gap[$];
  ending_t     endings[$];
  int          expected_buffer[int];
  int          expected_tag[int];
  int          expected_index[int];
  int          expected_event[int];
  int          accept_edge[int];
  int          accept_order[$];
  bit          seen[int];
  int          maps_dropped;
  int          groups_dropped;
  int          groups_paired;
  int          records_expected;
  int          records_seen;
  int          errors;
  int          now;
  int          latency_worst;
  int          latency_best;
  int          seed_stored_most;
  int          track_stored_most;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at edge %0d: %s", now, text);
    end
  endtask

  // Build the seed stream and the maps, then apply the pairing rules to them
  task automatic build();
    logic [15:0] align;
    logic [15:0] number;
    logic [15:0] seed_event;
    int          next_x;
    int          uses[2];
    bit          buffer;
    int          map_head;

    align = test_latency != 0 ? 16'd100 : 16'(65530 + $urandom_range(0, 4));
    next_x = 1;
    uses[0] = 0;
    uses[1] = 0;
    buffer = 1'b1;

    // Seeds before the first end word are discarded
    repeat ($urandom_range(0, 3)) begin
      seed_words.push_back({1'b0, 15'h7fff, 16'($urandom)});
      seed_issue_gap.push_back(0);
    end
    seed_words.push_back({2'b11, 14'd0, align});
    seed_issue_gap.push_back(0);

    // Plan the events: most paired, some with a map alone, some with seeds alone
    number = align + 16'd1;
    for (int i = 0; i < events_wanted; i++) begin
      plan_t plan;
      int    draw;
      draw = $urandom_range(0, 99);
      plan.number = number;
      plan.has_map = test_latency != 0 || i == events_wanted - 1 || draw >= 10;
      plan.has_group = test_latency != 0 || i == events_wanted - 1 || draw < 10 || draw >= 20;
      plan.seeds = test_latency != 0 ? 4 : $urandom_range(0, 14);
      plans.push_back(plan);
      if (plan.has_group) begin
        for (int s = 0; s < plan.seeds; s++) begin
          seed_words.push_back({1'b0, 15'(next_x), 16'($urandom)});
          seed_issue_gap.push_back(test_latency != 0 ? (s == 0 ? 200 : 8) : 0);
          next_x++;
          // An undefined word now and then
          if (test_latency == 0 && $urandom_range(0, 19) == 0) begin
            seed_words.push_back({2'b10, 30'($urandom)});
            seed_issue_gap.push_back(0);
          end
        end
        seed_words.push_back({2'b11, 14'd0, number});
        seed_issue_gap.push_back(0);
      end
      if (plan.has_map) begin
        map_t map;
        buffer = !buffer;
        uses[buffer]++;
        map.number = number;
        map.buffer = buffer;
        map.tag = 4'(uses[buffer]);
        map.complete = i >= incomplete_events;
        maps.push_back(map);
      end
      // Skip a number now and then, which drops the map of the skipped one
      number = number + ((test_latency == 0 && $urandom_range(0, 9) == 0) ? 16'd2 : 16'd1);
    end

    // Apply the pairing rules group by group
    seed_event = align + 16'd1;
    map_head = 0;
    begin
      int word = 0;
      // Skip the discarded words
      while (seed_words[word][31:30] != 2'b11) begin
        word++;
      end
      word++;
      while (word < seed_words.size()) begin
        int index = 0;
        // Drop the maps older than the seeds
        while (map_head < maps.size() && older(maps[map_head].number, seed_event)) begin
          maps_dropped++;
          map_head++;
        end
        if (map_head < maps.size() && maps[map_head].number == seed_event) begin
          ending_t ending;
          ending.number = seed_event;
          ending.records = 0;
          groups_paired++;
          while (seed_words[word][31:30] != 2'b11) begin
            if (!seed_words[word][31]) begin
              int x = int'(seed_words[word][30:16]);
              expected_buffer[x] = int'(maps[map_head].buffer);
              expected_tag[x] = int'(maps[map_head].tag);
              expected_index[x] = index;
              expected_event[x] = int'(seed_event);
              if (maps[map_head].complete && !pruned(seed_words[word])) begin
                ending.records++;
              end
              index++;
            end
            word++;
          end
          records_expected += ending.records;
          endings.push_back(ending);
          map_head++;
        end else begin
          groups_dropped++;
          while (seed_words[word][31:30] != 2'b11) begin
            word++;
          end
        end
        seed_event = seed_words[word][15:0] + 16'd1;
        word++;
      end
    end
    $display("bench: %0d seed words, %0d maps, %0d events paired, %0d maps dropped, %0d seed groups dropped, %0d records expected",
             seed_words.size(), maps.size(), groups_paired, maps_dropped, groups_dropped, records_expected);
  endtask

  // Watch the pins on every rising edge
  int  seed_position;
  int  seed_wait;
  int  map_position;
  int  map_wait;
  bit  buffer_busy[2];
  int  outstanding;
  int  record_word;
  int  record_x;
  int  record_index;
  int  record_load_edge;
  int  record_start_edge;
  bit  output_fresh;
  bit  in_reset;
  bit  seed_moved_last;
  int  pending_complete;

  always @(posedge clk_core) begin
    if (!in_reset) begin
      // Seeds moved in this edge, which is edge 0 of the budget
      if (seed_valid && seed_ready) begin
        if (!seed_data[31]) begin
          accept_edge[int'(seed_data[30:16])] = now;
          if (expected_event.exists(int'(seed_data[30:16]))) begin
            accept_order.push_back(now);
          end
        end
        seed_position++;
      end

      // Seeds reach the engines' pins at edge 2
      check_engine_pins(0, dut.u_engine0.seed_valid, dut.u_engine0.seed_data, dut.u_engine0.seed_index,
                        dut.u_engine0.seed_buffer, dut.u_engine0.seed_tag);
      check_engine_pins(1, dut.u_engine1.seed_valid, dut.u_engine1.seed_data, dut.u_engine1.seed_index,
                        dut.u_engine1.seed_buffer, dut.u_engine1.seed_tag);
      check_engine_pins(2, dut.u_engine2.seed_valid, dut.u_engine2.seed_data, dut.u_engine2.seed_index,
                        dut.u_engine2.seed_buffer, dut.u_engine2.seed_tag);
      check_engine_pins(3, dut.u_engine3.seed_valid, dut.u_engine3.seed_data, dut.u_engine3.seed_index,
                        dut.u_engine3.seed_buffer, dut.u_engine3.seed_tag);

      // Each seed goes to the engine with the most credits, the lowest on a tie
      if (dut.u_dispatcher.dispatch) begin
        int credits[ENGINES];
        int best;
        credits[0] = int'(dut.u_dispatcher.credits[0]);
        credits[1] = int'(dut.u_dispatcher.credits[1]);
        credits[2] = int'(dut.u_dispatcher.credits[2]);
        credits[3] = int'(dut.u_dispatcher.credits[3]);
        best = 0;
        for (int e = 1; e < ENGINES; e++) begin
          if (credits[e] > credits[best]) begin
            best = e;
          end
        end
        if (int'(dut.u_dispatcher.choice) != best || credits[best] == 0) begin
          fail($sformatf("seed sent to engine %0d, engine %0d has the most credits (%p)", dut.u_dispatcher.choice, best, credits));
        end
      end

      // Releases answer hand-overs one to one
      if (dut.u_ingest.events_idle != (outstanding == 0)) begin
        fail("events_idle disagrees with the maps outstanding");
      end
      if (dut.u_ingest.release_valid) begin
        if (!buffer_busy[dut.u_ingest.release_buffer]) begin
          fail($sformatf("release of buffer %0d that is not handed over", dut.u_ingest.release_buffer));
        end
        buffer_busy[dut.u_ingest.release_buffer] = 1'b0;
        outstanding--;
      end
      if (map_valid) begin
        buffer_busy[map_buffer] = 1'b1;
        outstanding++;
      end

      // Note how deep the buffers ran
      if (int'(dut.u_seed_path.u_buffer.stored) > seed_stored_most) begin
        seed_stored_most = int'(dut.u_seed_path.u_buffer.stored);
      end
      if (int'(dut.u_track_path.u_buffer.stored) > track_stored_most) begin
        track_stored_most = int'(dut.u_track_path.u_buffer.stored);
      end

      // The merge register takes word 0 at edge 135 in the latency run
      if (test_latency != 0 && dut.u_merge.out_valid && dut.u_merge.out_data[31:30] == TRACK_WORD0) begin
        if (accept_order.size() == 0 || now - 1 - accept_order[0] != 135) begin
          fail("merge register missed edge 135");
        end else begin
          void'(accept_order.pop_front());
        end
      end

      // Check the output stream
      if (track_valid && output_fresh) begin
        record_load_edge = now - 1;
      end
      if (track_valid && track_ready) begin
        check_output(track_data);
      end
      output_fresh = !track_valid || track_ready;
    end else begin
      if (seed_ready || track_valid) begin
        fail("seed_ready or track_valid high during reset");
      end
    end
    now++;
  end

  task automatic check_engine_pins(int engine, logic valid, logic [31:0] data, logic [7:0] index,
                                   logic buffer, logic [3:0] tag);
    int x;
    if (!valid) begin
      return;
    end
    x = int'(data[30:16]);
    if (!expected_event.exists(x)) begin
      fail($sformatf("engine %0d got seed %0d of a dropped group", engine, x));
      return;
    end
    if (int'(buffer) != expected_buffer[x] || int'(tag) != expected_tag[x] || int'(index) != expected_index[x]) begin
      fail($sformatf("seed %0d: buffer %0d tag %0d index %0d, expected %0d %0d %0d", x, buffer, tag, index,
                     expected_buffer[x], expected_tag[x], expected_index[x]));
    end
    // The boundary register loaded at edge 1, the engine's pin register takes it now
    if (test_latency != 0 && now - accept_edge[x] != 2) begin
      fail($sformatf("seed %0d reached the engine pins at edge %0d", x, now - accept_edge[x]));
    end
  endtask

  task automatic check_output(logic [31:0] word);
    if (record_word == 0) begin
      case (word[31:30])
        TRACK_WORD0: begin
          record_index = int'(word[23:16]);
          record_start_edge = record_load_edge;
          record_word = 1;
        end
        TRACK_END: begin
          if (endings.size() == 0) begin
            fail($sformatf("end word %0d not expected", word[15:0]));
          end else if (word[15:0] != endings[0].number) begin
            fail($sformatf("end word %0d, expected %0d", word[15:0], endings[0].number));
          end else begin
            if (endings[0].records != 0) begin
              fail($sformatf("end word %0d before %0d of its records", word[15:0], endings[0].records));
            end
            void'(endings.pop_front());
          end
        end
        default: fail($sformatf("record starts with word %08x", word));
      endcase
    end else if (record_word == 1) begin
      if (word[31:30] != TRACK_WORD1) begin
        fail($sformatf("record broken by word %08x", word));
        record_word = 0;
      end else begin
        record_x = int'(word[14:0]);
        record_word = 2;
      end
    end else begin
      record_word = 0;
      if (word[31:30] != TRACK_WORD2) begin
        fail($sformatf("record broken by word %08x", word));
      end else if (!expected_event.exists(record_x) || seen.exists(record_x)) begin
        fail($sformatf("record of seed %0d not expected or repeated", record_x));
      end else if (endings.size() == 0 || 16'(expected_event[record_x]) != endings[0].number) begin
        fail($sformatf("record of seed %0d of event %0d out of order", record_x, expected_event[record_x]));
      end else begin
        seen[record_x] = 1'b1;
        records_seen++;
        endings[0].records--;
        if (record_index != expected_index[record_x]) begin
          fail($sformatf("record of seed %0d has index %0d", record_x, record_index));
        end
        if (test_latency != 0) begin
          int latency = record_start_edge - accept_edge[record_x];
          latency_worst = latency > latency_worst ? latency : latency_worst;
          latency_best = latency < latency_best ? latency : latency_best;
        end
      end
    end
  endtask

  // Drive the inputs between the edges
  always @(negedge clk_core) begin
    if (!in_reset) begin
      // Seeds, held until they move
      if (!(seed_valid && !seed_moved_last)) begin
        if (seed_moved_last && seed_position < seed_issue_gap.size()) begin
          seed_wait = seed_issue_gap[seed_position];
        end
        if (seed_position < seed_words.size()) begin
          if (seed_wait > 0) begin
            seed_wait--;
            seed_valid <= 1'b0;
          end else if ($urandom_range(0, 99) < seed_gap_percent) begin
            seed_valid <= 1'b0;
          end else begin
            seed_valid <= 1'b1;
            seed_data <= seed_words[seed_position];
          end
        end else begin
          seed_valid <= 1'b0;
        end
      end

      // Maps, each when its buffer is free, with the table completed while idle
      map_valid <= 1'b0;
      if (map_wait > 0) begin
        map_wait--;
      end else if (map_position < maps.size() && !buffer_busy[maps[map_position].buffer] && !map_valid
                   && (maps[map_position].complete == table_complete || outstanding == 0)) begin
        if (maps[map_position].complete && !table_complete) begin
          table_complete <= 1'b1;
        end else begin
          map_valid <= 1'b1;
          map_event <= maps[map_position].number;
          map_buffer <= maps[map_position].buffer;
          map_tag <= maps[map_position].tag;
          map_position++;
          map_wait = test_latency != 0 ? 0 : $urandom_range(0, 40);
        end
      end

      track_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // Note whether the word on the pins moved at the last edge
  always @(posedge clk_core) begin
    seed_moved_last = seed_valid && seed_ready;
  end

  initial begin
    if (!$value$plusargs("latency=%d", test_latency)) test_latency = 0;
    if (!$value$plusargs("events=%d", events_wanted)) events_wanted = 60;
    if (!$value$plusargs("prune=%d", prune_percent)) prune_percent = 20;
    if (!$value$plusargs("spread=%d", delay_spread)) delay_spread = 40;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 50;
    if (!$value$plusargs("gap=%d", seed_gap_percent)) seed_gap_percent = 30;
    if (!$value$plusargs("incomplete=%d", incomplete_events)) incomplete_events = 5;
    if (!$value$plusargs("seed=%d", random_seed)) random_seed = 1;
    if (test_latency != 0) begin
      prune_percent = 0;
      delay_spread = 0;
      ready_percent = 100;
      seed_gap_percent = 0;
      incomplete_events = 0;
      events_wanted = 6;
    end
    void'($urandom(random_seed));
    latency_worst = 0;
    latency_best = 1000;
    in_reset = 1'b1;
    build();

    // Hold both resets for ten core cycles
    repeat (10) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (4) @(posedge clk_core);
    in_reset = 1'b0;

    // Run until every end word is out
    fork
      begin
        wait (endings.size() == 0 && records_seen == records_expected);
        repeat (50) @(posedge clk_core);
      end
      begin
        repeat (200000) @(posedge clk_core);
        fail("watchdog: output stalled");
      end
    join_any

    if (endings.size() != 0) begin
      fail($sformatf("%0d end words missing", endings.size()));
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (dut.u_dispatcher.credits[e] != CONTEXTS) begin
        fail($sformatf("engine %0d ends with %0d credits", e, dut.u_dispatcher.credits[e]));
      end
    end
    $display("bench: %0d records, %0d end words checked in %0d cycles", records_seen, groups_paired, now);
    $display("bench: at most %0d seed words and %0d track words in the memories", seed_stored_most, track_stored_most);
    if (test_latency != 0) begin
      $display("bench: seed to first track word %0d to %0d edges", latency_best, latency_worst);
      if (latency_worst != 136 || latency_best != 136) begin
        fail("seed to track latency is not 136 edges");
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
