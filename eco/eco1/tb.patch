--- a/tb/event_source.sv
+++ b/tb/event_source.sv
@@ -19,6 +19,7 @@
   logic [31:0]   seed_words [$];
   track_t        tracks [$];
   track_t        recent_tracks [$];
+  logic [7:0]    dead_layers = '0;
 
   function new(logic [15:0] first_number);
     constants = new();
@@ -48,6 +49,7 @@
       target.write(layer, CONST_WINDOW, 16'(random_range(300, 500)));
       target.write(layer, CONST_CUT, 16'(tight ? random_range(40 + 30 * layer, 120 + 50 * layer) : random_range(2500, 4000)));
     end
+    make_dead(target, dead_layers);
   endfunction
 
   // Draw a table of long spacings, large noise and resolution, for products of every size
@@ -59,6 +61,7 @@
       target.write(layer, CONST_WINDOW, 16'(random_range(1500, 6000)));
       target.write(layer, CONST_CUT, 16'(random_range(20000, 65535)));
     end
+    make_dead(target, dead_layers);
   endfunction
 
   // Draw a table that changes every result, for runs that must never apply
@@ -82,6 +85,39 @@
       target.write(layer, CONST_WINDOW, 16'(random_range(16384, 65535)));
       target.write(layer, CONST_CUT, 16'(random_range(49152, 65535)));
     end
+    make_dead(target, dead_layers);
+  endfunction
+
+  // Close the windows of the given layers
+  function void make_dead(constant_table target, logic [7:0] dead);
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      if (dead[layer]) target.write(layer, CONST_WINDOW, 16'd0);
+    end
+  endfunction
+
+  // Layers of a table whose window is 0
+  function logic [7:0] dead_in(constant_table target);
+    logic [7:0] dead;
+    for (int layer = 0; layer < LAYERS; layer++) dead[layer] = (target.value[layer][CONST_WINDOW] == 16'd0);
+    return dead;
+  endfunction
+
+  // Up to count live layers of a table outside keep, drawn at random
+  function logic [7:0] live_layers(constant_table target, int count, logic [7:0] keep = 8'h00);
+    logic [7:0] chosen, dead;
+    int live [$];
+    int pick;
+    chosen = '0;
+    dead = dead_in(target);
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      if (!dead[layer] && !keep[layer]) live.push_back(layer);
+    end
+    for (int index = 0; index < count && live.size() != 0; index++) begin
+      pick = int'($urandom_range(0, live.size() - 1));
+      chosen[live[pick]] = 1'b1;
+      live.delete(pick);
+    end
+    return chosen;
   endfunction
 
   // A 16-bit value, often at or near the ends of its range
@@ -200,7 +236,9 @@
       t = random_range(-span, span);
       x = 1200 + index * lane + random_range(lane / 4, lane / 2);
       track = make_track(x, t);
-      add_track(track, 6);
+
+      // with dead layers in the run, every other track also misses two live layers
+      add_track(track, 6, (dead_layers != 0 && index % 2 == 0) ? live_layers(constants, 2) : 8'h00);
     end
     add_noise(noise);
     foreach (tracks[index]) begin
--- a/tb/kft_model_pkg.sv
+++ b/tb/kft_model_pkg.sv
@@ -218,11 +218,14 @@
     reciprocal_t inverse;
     longint residual, k0, k1, s_sum, chi2, increment, t;
     int layer, bin;
-    bit pruned;
+    bit dead, pruned;
 
+    // A window of 0 marks a dead layer, which takes no hit, not even one at
+    // a residual of 0, and counts no miss.
     layer = int'(candidate.layer);
+    dead = (constants.window == 16'd0);
     prediction = predict(candidate, constants);
-    bin = nearest_bin(map, layer, prediction.xp, longint'(constants.window));
+    bin = dead ? -1 : nearest_bin(map, layer, prediction.xp, longint'(constants.window));
     chi2 = candidate.chi2;
     t = candidate.t;
 
@@ -246,7 +249,7 @@
       candidate.c00 = 16'(prediction.c00p);
       candidate.c01 = 16'(prediction.c01p);
       candidate.c11 = 16'(prediction.c11p);
-      candidate.misses = candidate.misses + 2'd1;
+      if (!dead) candidate.misses = candidate.misses + 2'd1;
     end
 
     // prune or finish
--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -458,6 +458,7 @@
   // Run
   initial begin
     constant_table constants;
+    logic [7:0] dead_layers;
     clk_core = 1'b0;
     clk_link = 1'b0;
     rst_core_n = 1'b0;
@@ -487,6 +488,10 @@
     ledger = new();
     ledger.verbose = $test$plusargs("verbose");
     source = new(16'($urandom_range(0, 65535)));
+    if ($value$plusargs("dead=%b", dead_layers)) begin
+      source.dead_layers = dead_layers;
+      $display("dead layers %08b", dead_layers);
+    end
     constants = new();
     source.draw_table(constants);
     case (test_name)
@@ -498,6 +503,7 @@
       "stalls": test_stalls(constants);
       "edges": test_edges(constants);
       "events": test_events(constants);
+      "dead": test_dead(constants);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   end
--- a/tb/tracker_tb_tests.svh
+++ b/tb/tracker_tb_tests.svh
@@ -743,6 +743,235 @@
     finish_run(60, 200);
   endtask
 
+  // Dead layers: a window of 0 takes no hit and counts no miss, and the layer's cut still applies
+  task automatic test_dead(constant_table constants);
+    constant_table dead_table;
+    event_source::track_t track;
+    int layer, xp, window, reach, cut_layer, pair_first, pair_second;
+    int chi2 [$], x_seeds [$], t_seeds [$];
+    int dead_order [3];
+    logic [15:0] kept_window;
+    logic [31:0] seed;
+    start_run(constants);
+    stream_events(1);
+    wait_drained();
+
+    // one dead layer in the middle of the stack, then the first and the last layer
+    dead_order = '{source.random_range(1, LAYERS - 2), 0, LAYERS - 1};
+    foreach (dead_order[round]) begin
+      $display("[%0t] dead: layer %0d dead", $realtime, dead_order[round]);
+      dead_table = constants.copy();
+      dead_table.write(dead_order[round], CONST_WINDOW, 16'd0);
+      load_table(dead_table);
+      repeat (2) dead_event(8);
+      wait_drained();
+    end
+
+    // three dead layers: two more missed layers are kept, a third prunes
+    dead_table = constants.copy();
+    source.make_dead(dead_table, source.live_layers(constants, 3));
+    $display("[%0t] dead: layers %08b dead", $realtime, source.dead_in(dead_table));
+    load_table(dead_table);
+    repeat (3) dead_event(8);
+    wait_drained();
+
+    // a hit at a residual of 0 on a dead layer is not taken
+    layer = source.random_range(0, LAYERS - 1);
+    $display("[%0t] dead: hits at a residual of 0 on dead layer %0d", $realtime, layer);
+    dead_table = constants.copy();
+    dead_table.write(layer, CONST_WINDOW, 16'd0);
+    load_table(dead_table);
+    for (int round = 0; round < 2; round++) begin
+      source.start_event();
+      for (int index = 0; index < 8; index++) begin
+        track = source.make_track(1500 + index * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
+        source.add_track(track, 4, (8'h01 << layer) | ((index % 2) ? source.live_layers(dead_table, 2) : 8'h00));
+        source.add_seeds_near(track, 1, 1'b1);
+        seed = source.seed_words.pop_back();
+        xp = predicted_position(seed, layer);
+        source.add_hit(int'($urandom_range(0, 1)), layer, xp);
+        source.seed_words.push_back(seed);
+        check_dead_record(seed, 8'h01 << layer, 1'b0);
+      end
+      source.finish_event();
+      push_event();
+    end
+    wait_drained();
+
+    // every layer dead: each seed finishes with mask 0 and chi-square 0
+    $display("[%0t] dead: all layers dead", $realtime);
+    dead_table = constants.copy();
+    source.make_dead(dead_table, 8'hff);
+    load_table(dead_table);
+    for (int round = 0; round < 2; round++) begin
+      source.start_event();
+      for (int index = 0; index < 8; index++) begin
+        track = source.make_track(1500 + index * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
+        source.add_track(track, 6);
+        source.add_seeds_near(track, 2, 1'b0, 60, 8);
+        seed = source.seed_word(track.x, track.t);
+        for (layer = 0; layer < LAYERS; layer++) begin
+          source.add_hit(int'($urandom_range(0, 1)), layer, predicted_position(seed, layer));
+        end
+        source.seed_words.push_back(seed);
+      end
+      source.add_noise(40);
+      source.finish_event();
+      foreach (source.seed_words[index]) begin
+        if (!source.seed_words[index][31]) check_dead_record(source.seed_words[index], 8'hff, 1'b1);
+      end
+      push_event();
+    end
+    wait_drained();
+
+    // the cut of a dead layer applies to the chi-square carried through it
+    cut_layer = source.random_range(1, LAYERS - 2);
+    $display("[%0t] dead: chi-square at the cut of dead layer %0d", $realtime, cut_layer);
+    dead_table = constants.copy();
+    dead_table.write(cut_layer, CONST_WINDOW, 16'd0);
+    dead_table.write(cut_layer, CONST_CUT, 16'hffff);
+    source.constants = dead_table.copy();
+    source.start_event();
+    track = source.make_track(12000, 10);
+    source.add_track(track, 8);
+    pair_first = -1;
+    for (int attempt = 0; attempt < 400 && pair_first < 0; attempt++) begin
+      x_seeds.push_back(track.x + int'($urandom_range(0, 240)) - 120);
+      t_seeds.push_back(track.t + int'($urandom_range(0, 24)) - 12);
+      chi2.push_back(chi2_at_layer(source.seed_word(x_seeds[attempt], t_seeds[attempt]), cut_layer, dead_table));
+      foreach (chi2[other]) begin
+        if (other < attempt && chi2[other] >= 0 && chi2[attempt] == chi2[other] + 1) begin
+          pair_first = other;
+          pair_second = attempt;
+        end
+      end
+    end
+    if (pair_first < 0) fail("no two seeds with adjacent chi-squares were found");
+    dead_table.write(cut_layer, CONST_CUT, 16'(chi2[pair_first]));
+    source.add_seed(x_seeds[pair_first], t_seeds[pair_first]);
+    source.add_seed(x_seeds[pair_second], t_seeds[pair_second]);
+    source.finish_event();
+    load_table(dead_table);
+    push_event();
+    wait_drained();
+
+    // a layer made dead and live again between events, by words on each link
+    load_table(constants);
+    for (int link = 0; link < 2; link++) begin
+      layer = source.random_range(0, LAYERS - 1);
+      kept_window = constants.value[layer][CONST_WINDOW];
+      $display("[%0t] dead: layer %0d dead and live again on link %0d", $realtime, layer, link);
+      toggle_event(layer);
+      push_link_word(link, source.config_word(layer, CONST_WINDOW, 16'd0));
+      push_link_word(link, source.commit_word());
+      source.constants.write(layer, CONST_WINDOW, 16'd0);
+      repeat (2) toggle_event(layer);
+      push_link_word(link, source.config_word(layer, CONST_WINDOW, kept_window));
+      push_link_word(link, source.commit_word());
+      source.constants.write(layer, CONST_WINDOW, kept_window);
+      repeat (2) toggle_event(layer);
+      wait_drained();
+    end
+
+    // live windows of 1 and of every power of two up to 32768
+    for (int round = 0; round < 2; round++) begin
+      $display("[%0t] dead: live windows of 2**%0d to 2**%0d", $realtime, round * 8, round * 8 + 7);
+      dead_table = constants.copy();
+
+      // Open every cut fully so that each seed finishes. Drawn cuts prune most
+      // of these candidates, which would leave the window compare unchecked.
+      for (layer = 0; layer < LAYERS; layer++) begin
+        dead_table.write(layer, CONST_WINDOW, 16'h0001 << (round * 8 + layer));
+        dead_table.write(layer, CONST_CUT, 16'hffff);
+      end
+      load_table(dead_table);
+      source.start_event();
+      for (int index = 0; index < 8; index++) begin
+        track = source.make_track(1500 + index * 3700 + source.random_range(0, 400), source.random_range(-60, 60));
+        seed = source.seed_word(track.x + source.random_range(-20, 20), track.t + source.random_range(-3, 3));
+        for (layer = 0; layer < LAYERS; layer++) begin
+          window = int'(dead_table.value[layer][CONST_WINDOW]);
+          reach = (window < 200) ? window : 200;
+          xp = predicted_position(seed, layer);
+          source.add_hit(int'($urandom_range(0, 1)), layer, xp + source.random_range(-reach, reach));
+        end
+        source.seed_words.push_back(seed);
+      end
+      source.finish_event();
+      foreach (source.seed_words[index]) begin
+        if (!source.seed_words[index][31]) check_full_record(source.seed_words[index]);
+      end
+      push_event();
+      wait_drained();
+    end
+    load_table(constants);
+    stream_lanes(2);
+    finish_run(30, 200);
+  endtask
+
+  // An event of lane tracks across the dead layers of the current table: whole tracks, tracks
+  // that miss two live layers and finish, and tracks that miss three and are pruned. Every other
+  // track leaves its dead layers without a hit.
+  task automatic dead_event(int track_count);
+    event_source::track_t track;
+    logic [7:0] skip;
+    int lane;
+    source.start_event();
+    lane = 30000 / track_count;
+    for (int index = 0; index < track_count; index++) begin
+      track = source.make_track(1200 + index * lane + source.random_range(lane / 4, lane / 2), source.random_range(-60, 60));
+      skip = source.live_layers(source.constants, (index % 4 == 0) ? 0 : (index % 4 == 3) ? 3 : 2);
+      if (index % 2 == 1) skip = skip | source.dead_in(source.constants);
+      source.add_track(track, 6, skip);
+      if (index % 4 == 3) source.add_seeds_near(track, 2, 1'b0, 40, 4);
+      else source.add_seeds_near(track, 2, 1'b1);
+    end
+    source.add_noise(10);
+    source.finish_event();
+    push_event();
+  endtask
+
+  // An event that shows whether one layer is dead: tracks that miss two other layers keep their hit
+  // there, and tracks that also miss it finish only while it is dead
+  task automatic toggle_event(int layer);
+    event_source::track_t track;
+    logic [7:0] skip;
+    source.start_event();
+    for (int index = 0; index < 9; index++) begin
+      track = source.make_track(1200 + index * 3300 + source.random_range(0, 800), source.random_range(-60, 60));
+      case (index % 3)
+        0: skip = 8'h00;
+        1: skip = source.live_layers(source.constants, 2, 8'h01 << layer);
+        default: skip = source.live_layers(source.constants, 2, 8'h01 << layer) | (8'h01 << layer);
+      endcase
+      source.add_track(track, 6, skip);
+      source.add_seeds_near(track, 1, 1'b1);
+    end
+    source.finish_event();
+    push_event();
+  endtask
+
+  // Check the model on a seed of the event built so far: no hit of a dead layer enters its record
+  function automatic void check_dead_record(logic [31:0] seed, logic [7:0] dead, bit empty);
+    track_record_t record;
+    if (!follow(seed, 0, source.map, source.constants, record)) begin
+      ledger.error($sformatf("model: seed %08h does not finish across dead layers %08b", seed, dead));
+    end else if ((record.word1[29:22] & dead) != 0 || (empty && record.word0[15:0] != 0)) begin
+      ledger.error($sformatf("model: seed %08h finishes with mask %08b and chi-square %0d across dead layers %08b",
+                             seed, record.word1[29:22], record.word0[15:0], dead));
+    end
+  endfunction
+
+  // Check the model on a seed of the event built so far: it finishes with a hit on every layer
+  function automatic void check_full_record(logic [31:0] seed);
+    track_record_t record;
+    if (!follow(seed, 0, source.map, source.constants, record)) begin
+      ledger.error($sformatf("model: seed %08h does not finish under live windows", seed));
+    end else if (record.word1[29:22] != 8'hff) begin
+      ledger.error($sformatf("model: seed %08h finishes with mask %08b under live windows", seed, record.word1[29:22]));
+    end
+  endfunction
+
   // A track that reaches a position at layer 7
   function automatic event_source::track_t layer7_track(int x, int target);
     event_source::track_t best, track;
