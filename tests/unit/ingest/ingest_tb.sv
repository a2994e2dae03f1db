// Link side unit testbench

`timescale 1ps / 1ps

module ingest_tb;
  import kft_pkg::*;

  localparam int CORE_HALF_PS = 3635;
  localparam int LINK_HALF_PS = 8000;
  localparam int RESET_PS = 64000;
  localparam int ENGINE_CLEAR_CYCLES = 260;
  localparam int FIRST_EVENT = 16'hfff0;

  typedef struct packed {
    logic        link;
    logic [2:0]  layer;
    logic [15:0] position;
  } hit_t;

  typedef struct packed {
    logic [31:0] word;
    logic [15:0] event_number;
  } link_item_t;

  typedef struct packed {
    logic [15:0] event_number;
    logic [5:0]  entry;
    logic [15:0] value;
  } config_write_t;

  // Clocks and pins
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

  always #(CORE_HALF_PS) clk_core = !clk_core;

  initial begin
    #(17 + ($urandom % 5000));
    forever #(LINK_HALF_PS) clk_link = !clk_link;
  end

  logic [1:0]       link_valid;
  logic [1:0][31:0] link_data;
  logic [1:0]       link_ready;

  // Resets as the top builds them
  logic link_domain_reset_n;
  logic core_reset_n;
  logic link_core_reset_n;
  logic fifo_read_reset_n;

  reset_synchronizer u_link_domain_reset (
    .clk         (clk_link),
    .reset_in_n  (rst_core_n && rst_link_n),
    .test_mode   (1'b0),
    .reset_out_n (link_domain_reset_n)
  );

  reset_synchronizer u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_link_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_link_n),
    .test_mode   (1'b0),
    .reset_out_n (link_core_reset_n)
  );

  // Hold the read sides in reset longer, as a slow core clock would
  logic read_hold_n = 1'b1;

  assign fifo_read_reset_n = core_reset_n && link_core_reset_n && read_hold_n;

  // Receivers and ingest
  logic [1:0]       fifo_valid;
  logic [1:0][31:0] fifo_data;
  logic [1:0]       fifo_read;

  for (genvar l = 0; l < 2; l++) begin : g_receiver
    link_receiver u_receiver (
      .scan_en      (1'b0),
      .link_clk     (clk_link),
      .link_reset_n (link_domain_reset_n),
      .link_valid   (link_valid[l]),
      .link_data    (link_data[l]),
      .link_ready   (link_ready[l]),
      .core_clk     (clk_core),
      .core_reset_n (fifo_read_reset_n),
      .read_valid   (fifo_valid[l]),
      .read_data    (fifo_data[l]),
      .read_enable  (fifo_read[l])
    );
  end

  logic        engines_ready;
  logic        wbus_valid;
  logic [1:0]  wbus_op;
  logic [1:0]  wbus_bank;
  logic [7:0]  wbus_addr;
  logic [31:0] wbus_data;
  logic        map_valid;
  logic [15:0] map_event;
  logic        map_buffer;
  logic [3:0]  map_tag;
  logic        release_valid;
  logic        release_buffer;
  logic        events_idle;
  logic        table_complete;

  ingest u_ingest (
    .clk            (clk_core),
    .scan_en        (1'b0),
    .rst_n          (core_reset_n),
    .link_reset_n   ({2{link_core_reset_n}}),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read),
    .engines_ready  (engines_ready),
    .wbus_valid     (wbus_valid),
    .wbus_op        (wbus_op),
    .wbus_bank      (wbus_bank),
    .wbus_addr      (wbus_addr),
    .wbus_data      (wbus_data),
    .map_valid      (map_valid),
    .map_event      (map_event),
    .map_buffer     (map_buffer),
    .map_tag        (map_tag),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .events_idle    (events_idle),
    .table_complete (table_complete)
  );

  // Test state
  string      test_name;
  int         errors = 0;
  int         stall_percent = 30;
  int         release_delay_max = 200;
  int         maps_checked = 0;
  int         maps_skipped = 0;
  int         hits_checked = 0;
  int         config_writes_seen = 0;
  int         stale_checks = 0;
  link_item_t link_words[2][$];
  int         link_index[2];
  int         link_limit[2];
  hit_t       event_hits[int][$];
  int         expected_events[$];
  int         check_from;
  logic       check_all = 1'b1;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // Serial event order
  function automatic logic older(logic [15:0] a, logic [15:0] b);
    logic [15:0] distance;
    distance = b - a;
    return distance != 16'd0 && !distance[15];
  endfunction

  // Link sources with random stalls
  logic [1:0][31:0] moved_words[2][$];

  always @(posedge clk_link) begin
    for (int l = 0; l < 2; l++) begin
      if (link_valid[l] && link_ready[l]) begin
        link_index[l]++;
      end
    end
    for (int l = 0; l < 2; l++) begin
      automatic int next = link_index[l];
      if (link_valid[l] && !link_ready[l]) begin
        link_valid[l] <= 1'b1;
      end else if (next < link_words[l].size() && next < link_limit[l]
                   && ($urandom % 100) >= stall_percent) begin
        link_valid[l] <= 1'b1;
        link_data[l] <= link_words[l][next].word;
      end else begin
        link_valid[l] <= 1'b0;
        link_data[l] <= $urandom;
      end
    end
  end

  // Check each word read moved at the pins since the last reset
  logic [31:0] fifo_expect[2][$];

  always @(posedge clk_link) begin
    for (int l = 0; l < 2; l++) begin
      if (link_valid[l] && link_ready[l]) begin
        if (!rst_link_n || !rst_core_n || !link_domain_reset_n || !fifo_read_reset_n) begin
          fail($sformatf("link %0d took a word while its FIFO was in reset", l));
        end
        fifo_expect[l].push_back(link_data[l]);
      end
    end
  end

  always @(negedge rst_link_n or negedge rst_core_n) begin
    for (int l = 0; l < 2; l++) begin
      fifo_expect[l].delete();
    end
  end

  always @(posedge clk_core) begin
    for (int l = 0; l < 2; l++) begin
      if (fifo_read[l]) begin
        stale_checks++;
        if (fifo_expect[l].size() == 0) begin
          fail($sformatf("link %0d FIFO gave a word that never moved since the reset: %h", l, fifo_data[l]));
        end else begin
          if (fifo_data[l] != fifo_expect[l][0]) begin
            fail($sformatf("link %0d FIFO gave %h, expected %h", l, fifo_data[l], fifo_expect[l][0]));
          end
          void'(fifo_expect[l].pop_front());
        end
      end
    end
  end

  // Raise engine ready after the clear
  int ready_count;

  always @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ready_count <= 0;
      engines_ready <= 1'b0;
    end else begin
      if (ready_count < ENGINE_CLEAR_CYCLES) begin
        ready_count <= ready_count + 1;
      end
      engines_ready <= ready_count >= ENGINE_CLEAR_CYCLES;
    end
  end

  // Release each map after a random delay
  typedef struct packed {
    logic        buffer;
    logic [15:0] event_number;
    longint      due;
  } handed_t;

  handed_t     handed[$];
  longint      core_cycle = 0;
  logic [15:0] last_handed;
  logic        any_handed;
  logic [15:0] last_released;
  logic        any_released;

  always @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      handed.delete();
      release_valid <= 1'b0;
      release_buffer <= 1'b0;
      events_idle <= 1'b1;
      any_handed <= 1'b0;
      any_released <= 1'b0;
    end else begin
      automatic logic releasing = 1'b0;
      core_cycle <= core_cycle + 1;
      if (map_valid) begin
        handed.push_back('{map_buffer, map_event, core_cycle + 1 + ($urandom % (release_delay_max + 1))});
        last_handed <= map_event;
        any_handed <= 1'b1;
      end
      if (handed.size() > 0 && handed[0].due <= core_cycle) begin
        releasing = 1'b1;
        release_buffer <= handed[0].buffer;
        last_released <= handed[0].event_number;
        any_released <= 1'b1;
        void'(handed.pop_front());
      end
      release_valid <= releasing;
      events_idle <= handed.size() == 0;
    end
  end

  // Model each buffer's rows since its last hand-over
  logic [31:0] bank_word[2][4][128];
  logic        bank_written[2][4][128];
  logic [3:0]  last_tag[2];
  logic        last_buffer;
  logic        first_map;
  int          hold_left;
  logic        engines_ready_seen;

  task automatic clear_model(logic buffer);
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 128; row++) begin
        bank_written[buffer][bank][row] = 1'b0;
      end
    end
  endtask

  task automatic reset_model();
    clear_model(1'b0);
    clear_model(1'b1);
    last_tag[0] = 4'd0;
    last_tag[1] = 4'd0;
    first_map = 1'b1;
    hold_left = 0;
  endtask

  // Compare a handed-over map with its event
  task automatic check_map(logic [15:0] number, logic buffer, logic [3:0] tag);
    logic [15:0] expected [8][64];
    logic        present [8][64];
    logic        from_link1 [8][64];
    hit_t        hit;
    for (int layer = 0; layer < 8; layer++) begin
      for (int bin = 0; bin < 64; bin++) begin
        present[layer][bin] = 1'b0;
        from_link1[layer][bin] = 1'b0;
        expected[layer][bin] = 16'd0;
      end
    end
    if (event_hits.exists(int'(number))) begin
      for (int i = 0; i < event_hits[int'(number)].size(); i++) begin
        automatic int bin;
        hit = event_hits[int'(number)][i];
        bin = int'(hit.position[14:9]);
        if (hit.position[15]) begin
          continue;
        end
        if (hit.link || !from_link1[hit.layer][bin]) begin
          present[hit.layer][bin] = 1'b1;
          expected[hit.layer][bin] = hit.position;
          from_link1[hit.layer][bin] = from_link1[hit.layer][bin] || hit.link;
        end
      end
    end
    for (int layer = 0; layer < 8; layer++) begin
      for (int bin = 0; bin < 64; bin++) begin
        automatic int bank = bin % 4;
        automatic int row = layer * 16 + bin / 4;
        automatic logic written = bank_written[buffer][bank][row];
        automatic logic [31:0] word = bank_word[buffer][bank][row];
        if (present[layer][bin]) begin
          hits_checked++;
          if (!written || word != {1'b1, tag, 11'd0, expected[layer][bin]}) begin
            fail($sformatf("event %0d layer %0d bin %0d: word %h written %0d, expected position %h tag %0d",
                           number, layer, bin, word, written, expected[layer][bin], tag));
          end
        end else if (written) begin
          fail($sformatf("event %0d layer %0d bin %0d: unexpected word %h", number, layer, bin, word));
        end
      end
    end
  endtask

  // Expect a link reset to close the open map
  logic        closing_expected = 1'b0;
  logic [15:0] closing_event;
  int          closing_left;

  // Expect configuration writes in order
  config_write_t expected_config[$];

  // Watch the write bus and the hand-over
  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      reset_model();
      engines_ready_seen = 1'b0;
    end else begin
      if (wbus_valid && wbus_op == WBUS_HIT) begin
        automatic logic buffer = wbus_addr[7];
        automatic int row = int'(wbus_addr[6:0]);
        if (hold_left > 0) begin
          fail("hit written within 17 cycles of a release");
        end
        if (!engines_ready_seen) begin
          fail("hit written before the engines were ready");
        end
        if (wbus_data[26:16] != 11'd0 || !wbus_data[31]) begin
          fail($sformatf("malformed bin word %h", wbus_data));
        end
        if (wbus_data[10:9] != wbus_bank || wbus_data[14:11] != wbus_addr[3:0]) begin
          fail($sformatf("bin word %h in bank %0d row %h", wbus_data, wbus_bank, wbus_addr));
        end
        bank_word[buffer][wbus_bank][row] = wbus_data;
        bank_written[buffer][wbus_bank][row] = 1'b1;
      end
      if (wbus_valid && wbus_op == WBUS_CONFIG) begin
        config_writes_seen++;
        if (wbus_addr[7:6] != 2'b00 || wbus_addr[2:0] > 3'd4 || wbus_data[31:16] != 16'd0) begin
          fail($sformatf("malformed configuration write %h %h", wbus_addr, wbus_data));
        end
        if (expected_config.size() == 0) begin
          fail($sformatf("unexpected configuration write %h %h", wbus_addr, wbus_data));
        end else begin
          automatic config_write_t expect_write = expected_config.pop_front();
          if (wbus_addr[5:0] != expect_write.entry || wbus_data[15:0] != expect_write.value) begin
            fail($sformatf("configuration write %h = %h, expected %h = %h",
                           wbus_addr[5:0], wbus_data[15:0], expect_write.entry, expect_write.value));
          end
          if (handed.size() != 0 || release_valid) begin
            fail("configuration written while an earlier event was in flight");
          end
          if (any_handed && !older(last_handed, expect_write.event_number)) begin
            fail($sformatf("configuration of event %0d written after map %0d was handed over",
                           expect_write.event_number, last_handed));
          end
        end
      end
      if (closing_expected) begin
        if (map_valid && map_event == closing_event) begin
          closing_expected = 1'b0;
        end else if (closing_left == 0) begin
          fail($sformatf("open map of event %0d not closed by the link reset", closing_event));
          closing_expected = 1'b0;
        end else begin
          closing_left--;
        end
      end
      if (map_valid) begin
        if (!first_map && map_buffer == last_buffer) begin
          fail("two maps in a row in one buffer");
        end
        if (map_tag != last_tag[map_buffer] + 4'd1) begin
          fail($sformatf("buffer %0d tag %0d after %0d", map_buffer, map_tag, last_tag[map_buffer]));
        end
        last_tag[map_buffer] = map_tag;
        last_buffer = map_buffer;
        first_map = 1'b0;
        if (!check_all && older(map_event, 16'(check_from))) begin
          maps_skipped++;
        end else begin
          while (expected_events.size() > 0 && older(16'(expected_events[0]), map_event)) begin
            if (check_all || !older(16'(expected_events[0]), 16'(check_from))) begin
              fail($sformatf("map of event %0d missing", expected_events[0]));
            end
            void'(expected_events.pop_front());
          end
          check_all = 1'b1;
          if (expected_events.size() == 0 || 16'(expected_events[0]) != map_event) begin
            fail($sformatf("map of event %0d handed over out of turn", map_event));
          end else begin
            void'(expected_events.pop_front());
          end
          check_map(map_event, map_buffer, map_tag);
          maps_checked++;
        end
        clear_model(map_buffer);
      end
      if (release_valid) begin
        hold_left = 17;
      end else if (hold_left > 0) begin
        hold_left--;
      end
      engines_ready_seen = engines_ready;
    end
  end

  // Build the link streams
  int          next_event = FIRST_EVENT;
  link_item_t  pending_items[2][$];
  logic [1:0]  pending_commit;
  logic [15:0] model_value[40];
  logic        model_staged[2][40];
  logic        model_committed[40];

  task automatic model_clear_staged();
    for (int k = 0; k < 40; k++) begin
      model_staged[0][k] = 1'b0;
      model_staged[1][k] = 1'b0;
    end
  endtask

  task automatic model_reset();
    model_clear_staged();
    for (int k = 0; k < 40; k++) begin
      model_committed[k] = 1'b0;
    end
  endtask

  function automatic logic model_complete();
    for (int k = 0; k < 40; k++) begin
      if (!model_committed[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Queue scenario steps for one builder
  typedef enum logic [1:0] {STEP_EVENT, STEP_CONFIG, STEP_COMMIT} step_kind_t;

  typedef struct packed {
    step_kind_t  kind;
    logic        link;
    logic [7:0]  count;
    logic        narrow;
    logic        apply_config;
    logic [2:0]  layer;
    logic [2:0]  constant;
    logic [15:0] value;
  } step_t;

  step_t plan[$];

  task automatic plan_event(int hit_count, logic narrow, logic apply_config);
    plan.push_back('{STEP_EVENT, 1'b0, 8'(hit_count), narrow, apply_config, 3'd0, 3'd0, 16'd0});
  endtask

  task automatic plan_config(int link, int layer, int constant, logic [15:0] value);
    plan.push_back('{STEP_CONFIG, 1'(link), 8'd0, 1'b0, 1'b0, 3'(layer), 3'(constant), value});
  endtask

  task automatic plan_commit(int link);
    plan.push_back('{STEP_COMMIT, 1'(link), 8'd0, 1'b0, 1'b0, 3'd0, 3'd0, 16'd0});
  endtask

  // Stage a configuration word for the next event
  task automatic add_config(int link, int layer, int constant, logic [15:0] value);
    pending_items[link].push_back('{{LINK_CONFIG, 8'd0, 3'(layer), 3'(constant), value}, 16'd0});
  endtask

  task automatic add_commit(int link);
    pending_commit[link] = 1'b1;
  endtask

  // Apply a link's configuration words to the model
  task automatic model_event_config(int link, logic [15:0] number);
    foreach (pending_items[link][i]) begin
      automatic logic [31:0] word = pending_items[link][i].word;
      automatic int entry = int'(word[21:19]) * 5 + int'(word[18:16]);
      if (word[18:16] <= 3'd4) begin
        model_value[entry] = word[15:0];
        model_staged[link][entry] = 1'b1;
        model_staged[1 - link][entry] = 1'b0;
      end
    end
    if (pending_commit[link]) begin
      for (int k = 0; k < 40; k++) begin
        if (model_staged[link][k]) begin
          expected_config.push_back('{number, 6'({3'(k / 5), 3'(k % 5)}), model_value[k]});
          model_staged[link][k] = 1'b0;
          model_committed[k] = 1'b1;
        end
      end
    end
  endtask

  // Split an event's hits between the links
  task automatic add_event(int hit_count, logic narrow, logic apply_config);
    logic [15:0] number = 16'(next_event);
    link_item_t  words[2][$];
    hit_t        hits[$];
    for (int i = 0; i < hit_count; i++) begin
      automatic hit_t hit;
      hit.link = 1'($urandom);
      hit.layer = 3'($urandom);
      if (narrow) begin
        hit.layer = 3'($urandom % 2);
        hit.position = {1'b0, 6'(30 + $urandom % 3), 9'($urandom)};
      end else begin
        hit.position = 16'($urandom);
        if ($urandom % 8 != 0) begin
          hit.position[15] = 1'b0;
        end
      end
      hits.push_back(hit);
    end
    // Keep the hits of each link in their order
    event_hits[int'(number)] = {};
    for (int l = 0; l < 2; l++) begin
      foreach (hits[i]) begin
        if (hits[i].link == 1'(l)) begin
          words[l].push_back('{{LINK_HIT, hits[i].layer, 11'd0, hits[i].position}, number});
          event_hits[int'(number)].push_back(hits[i]);
        end
      end
      // Scatter configuration words, then commit
      foreach (pending_items[l][i]) begin
        automatic int place = $urandom % (words[l].size() + 1);
        automatic link_item_t item = pending_items[l][i];
        item.event_number = number;
        words[l].insert(place, item);
      end
      if (pending_commit[l]) begin
        automatic int last_config = -1;
        automatic int place;
        foreach (words[l][i]) begin
          if (words[l][i].word[31:30] == LINK_CONFIG) begin
            last_config = i;
          end
        end
        place = last_config + 1 + $urandom % (words[l].size() - last_config);
        words[l].insert(place, '{{LINK_COMMIT, 30'd0}, number});
      end
      words[l].push_back('{{LINK_END, 14'd0, number}, number});
      foreach (words[l][i]) begin
        link_words[l].push_back(words[l][i]);
      end
    end
    if (apply_config) begin
      model_event_config(0, number);
      model_event_config(1, number);
    end
    pending_items[0].delete();
    pending_items[1].delete();
    pending_commit = 2'b00;
    expected_events.push_back(int'(number));
    next_event++;
  endtask

  task automatic build_plan();
    while (plan.size() > 0) begin
      automatic step_t step = plan.pop_front();
      case (step.kind)
        STEP_EVENT: add_event(int'(step.count), step.narrow, step.apply_config);
        STEP_CONFIG: add_config(int'(step.link), int'(step.layer), int'(step.constant), step.value);
        default: add_commit(int'(step.link));
      endcase
    end
  endtask

  // Send an end word for the realignment to drop
  task automatic add_preamble();
    for (int l = 0; l < 2; l++) begin
      link_words[l].push_back('{{LINK_END, 14'd0, 16'(next_event - 1)}, 16'(next_event - 1)});
    end
  endtask

  // Wait for the links and maps
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_links_sent(int timeout_cycles);
    int cycles = 0;
    while ((link_index[0] < link_words[0].size() || link_index[1] < link_words[1].size())
           && cycles < timeout_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= timeout_cycles) begin
      fail($sformatf("links stuck at words %0d of %0d and %0d of %0d", link_index[0],
                     link_words[0].size(), link_index[1], link_words[1].size()));
    end
  endtask

  task automatic wait_maps_done(int timeout_cycles);
    int cycles = 0;
    while ((expected_events.size() > 0 || handed.size() > 0) && cycles < timeout_cycles) begin
      @(posedge clk_core);
      cycles++;
      // Drop the events cut by the last reset
      while (!check_all && expected_events.size() > 0
             && older(16'(expected_events[0]), 16'(check_from))) begin
        void'(expected_events.pop_front());
      end
    end
    if (expected_events.size() > 0) begin
      fail($sformatf("%0d maps never handed over, next event %0d", expected_events.size(),
                     expected_events[0]));
    end
  endtask

  // Find the first whole event after a reset
  function automatic int first_whole_event();
    int newest = -1;
    logic [15:0] number;
    for (int l = 0; l < 2; l++) begin
      number = link_index[l] < link_words[l].size() ? link_words[l][link_index[l]].event_number
                                                     : 16'(next_event);
      if (newest < 0 || older(16'(newest), number)) begin
        newest = int'(number);
      end
    end
    return int'(16'(newest + 1));
  endfunction

  task automatic pulse_reset(logic core, logic link, int length_ps);
    if (link && !core && u_ingest.map_open) begin
      closing_expected = 1'b1;
      closing_event = u_ingest.map_event;
      closing_left = 10;
    end
    rst_core_n = !core;
    rst_link_n = !link;
    check_from = first_whole_event();
    check_all = 1'b0;
    if (core) begin
      model_reset();
    end else begin
      model_clear_staged();
    end
    #(length_ps);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    $display("%0t ps: %s%s reset of %0d ps, checking from event %0d", $time, core ? "core" : "",
             link ? (core ? " and link" : "link") : "", length_ps, 16'(check_from));
  endtask

  // Run random traffic
  task automatic run_traffic();
    add_preamble();
    for (int i = 0; i < 80; i++) begin
      plan_event($urandom % 90, $urandom % 4 == 0, 1'b1);
    end
    build_plan();
    $display("%0t ps: %0d and %0d words queued on the links", $time, link_words[0].size(), link_words[1].size());
    wait_links_sent(200000);
    wait_maps_done(20000);
  endtask

  // Stage, move and commit configuration entries
  task automatic run_config();
    int value = 1000;
    add_preamble();
    // Stage a full table from both links
    for (int layer = 0; layer < 4; layer++) begin
      for (int constant = 0; constant < 5; constant++) begin
        plan_config(0, layer, constant, 16'(value++));
        plan_config(1, layer + 4, constant, 16'(value++));
      end
    end
    plan_config(0, 2, 5, 16'hdead);
    plan_config(1, 6, 7, 16'hbeef);
    plan_event(20, 1'b0, 1'b1);
    plan_event(20, 1'b0, 1'b1);
    plan_commit(0);
    plan_event(30, 1'b0, 1'b1);
    plan_event(10, 1'b0, 1'b1);
    plan_commit(1);
    plan_event(30, 1'b0, 1'b1);
    // Move an entry to the other link
    plan_config(0, 5, 2, 16'h1111);
    plan_config(0, 1, 1, 16'h2222);
    plan_event(10, 1'b0, 1'b1);
    plan_config(1, 5, 2, 16'h3333);
    plan_event(10, 1'b0, 1'b1);
    plan_commit(0);
    plan_event(10, 1'b0, 1'b1);
    plan_event(5, 1'b0, 1'b1);
    plan_commit(1);
    plan_event(10, 1'b0, 1'b1);
    // Commit nothing, then random runs
    plan_commit(0);
    plan_event(10, 1'b0, 1'b1);
    for (int i = 0; i < 12; i++) begin
      automatic int link = $urandom % 2;
      plan_config(link, $urandom % 4 + 4 * link, $urandom % 5, 16'($urandom));
      if ($urandom % 2 == 0) begin
        plan_commit(link);
      end
      plan_event($urandom % 40, 1'b0, 1'b1);
    end
    build_plan();
    $display("%0t ps: %0d and %0d words queued on the links", $time, link_words[0].size(), link_words[1].size());
    wait_links_sent(200000);
    wait_maps_done(20000);
    if (expected_config.size() != 0) begin
      fail($sformatf("%0d configuration writes missing", expected_config.size()));
    end
    if (table_complete != model_complete()) begin
      fail($sformatf("table_complete %0d, expected %0d", table_complete, model_complete()));
    end
  endtask

  // Reset the links in mid-traffic
  task automatic run_link_reset();
    add_preamble();
    for (int i = 0; i < 100; i++) begin
      plan_event($urandom % 60, $urandom % 4 == 0, 1'b1);
    end
    build_plan();
    core_cycles(2000);
    // Reset the links in mid-event
    for (int i = 0; i < 6; i++) begin
      #($urandom % 20000);
      pulse_reset(1'b0, 1'b1, RESET_PS + ($urandom % 3) * 16000);
      core_cycles(1500 + $urandom % 1000);
    end
    build_plan();
    $display("%0t ps: %0d and %0d words queued on the links", $time, link_words[0].size(), link_words[1].size());
    wait_links_sent(200000);
    wait_maps_done(20000);
  endtask

  // Reset the links with empty FIFOs at pointers 5 to 8
  task automatic run_stale();
    add_preamble();
    for (int i = 0; i < 40; i++) begin
      plan_event(6 + i % 7, 1'b0, 1'b1);
    end
    build_plan();
    pulse_reset(1'b0, 1'b1, RESET_PS);
    for (int round = 0; round < 16; round++) begin
      // Move a few words and let the core side drain them
      link_limit[0] = link_index[0] + 5 + round % 4;
      link_limit[1] = link_index[1] + 5 + (round + 1) % 4;
      core_cycles(100);
      #((round * 1009) % 16000);
      if (round % 4 == 3) begin
        // Keep the read sides in reset after the write sides
        read_hold_n = 1'b0;
        pulse_reset(1'b0, 1'b1, RESET_PS);
        #(300000);
        read_hold_n = 1'b1;
      end else begin
        pulse_reset(1'b0, 1'b1, RESET_PS);
      end
    end
    link_limit[0] = 1 << 30;
    link_limit[1] = 1 << 30;
    $display("%0t ps: %0d and %0d words queued on the links", $time, link_words[0].size(), link_words[1].size());
    wait_links_sent(200000);
    wait_maps_done(20000);
  endtask

  // Reset the core, and a link inside a configuration run
  task automatic run_core_reset();
    int value = 2000;
    add_preamble();
    for (int layer = 0; layer < 8; layer++) begin
      for (int constant = 0; constant < 5; constant++) begin
        plan_config(layer / 4, layer, constant, 16'(value++));
      end
    end
    plan_commit(0);
    plan_event(10, 1'b0, 1'b1);
    plan_commit(1);
    plan_event(10, 1'b0, 1'b1);
    for (int i = 0; i < 30; i++) begin
      plan_event($urandom % 60, $urandom % 4 == 0, 1'b1);
    end
    build_plan();
    core_cycles(3000);
    if (!table_complete) begin
      fail("table not complete after a full configuration");
    end
    pulse_reset(1'b1, 1'b0, RESET_PS);
    core_cycles(3);
    if (table_complete) begin
      fail("table still complete after a core reset");
    end
    core_cycles(2000);
    pulse_reset(1'b1, 1'b1, RESET_PS + 8000);
    core_cycles(1000);
    // Reset a link inside a configuration run
    for (int constant = 0; constant < 5; constant++) begin
      plan_config(0, 0, constant, 16'(value++));
    end
    plan_event(40, 1'b0, 1'b0);
    for (int i = 0; i < 5; i++) begin
      plan_event(20, 1'b0, 1'b1);
    end
    build_plan();
    while (link_index[0] < link_words[0].size() - 60) begin
      @(posedge clk_core);
    end
    pulse_reset(1'b0, 1'b1, RESET_PS);
    plan_commit(0);
    plan_event(10, 1'b0, 1'b1);
    plan_config(0, 3, 3, 16'h4444);
    plan_commit(0);
    plan_event(10, 1'b0, 1'b1);
    for (int i = 0; i < 5; i++) begin
      plan_event(20, 1'b0, 1'b1);
    end
    build_plan();
    $display("%0t ps: %0d and %0d words queued on the links", $time, link_words[0].size(), link_words[1].size());
    wait_links_sent(200000);
    wait_maps_done(20000);
    if (expected_config.size() != 0) begin
      fail($sformatf("%0d configuration writes missing", expected_config.size()));
    end
    if (table_complete) begin
      fail("table complete after a partial configuration");
    end
  endtask

  // Pick the scenario
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("release_delay=%d", release_delay_max));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    link_valid = 2'b00;
    link_data = '0;
    link_index[0] = 0;
    link_index[1] = 0;
    link_limit[0] = 1 << 30;
    link_limit[1] = 1 << 30;
    pending_commit = 2'b00;
    model_reset();
    reset_model();
    check_from = FIRST_EVENT;
    $display("ingest: test %s", test_name);
    #(RESET_PS + 1000);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    case (test_name)
      "traffic": run_traffic();
      "config": run_config();
      "link_reset": run_link_reset();
      "stale": run_stale();
      "core_reset": run_core_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(50);
    $display("ingest: %0d maps checked, %0d skipped after resets, %0d bins, %0d configuration writes, %0d FIFO reads",
             maps_checked, maps_skipped, hits_checked, config_writes_seen, stale_checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2000000000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
