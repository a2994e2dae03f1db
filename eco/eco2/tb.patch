diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,6 +11,19 @@
 compared with the prediction, and each event must close with its end word.
 The runs themselves are in ``tracker_tb_tests.svh``.
 
+From release 2.1 (ECO 2) every end word also carries the record count in
+bits 23:16. The ledger counts the word 0 of each record that comes out at the
+track port and compares that count, modulo 256, with the field of every end
+word. It starts again from 0 at each end word and at each core reset. For a
+checked event the whole end word must also equal the model's, with the
+number of records that the model predicts, and bits 29:24 must be zero in
+every end word.
+
+A map that the dispatcher drops gives no end word, and the merge leaves its
+count as it is. No record is sent for such a map, so the end word of the next
+event counts that event's records alone. The ledger checks this on every
+event that follows a dropped map.
+
 A run starts from random traffic on every port, applies both resets, realigns
 the links and loads a table of constants. It ends with ``BENCH PASS`` once
 every queued event has come out, or with ``BENCH FAIL`` and the reason at the
@@ -51,7 +64,9 @@
 ``+test=resets +seed=2``         length, overlapping resets, a reset in each cycle of a word's way
 ``+test=resets +seed=3``         from the link pins to the core, a core reset while the track port
                                  is held low behind a full track buffer, with words on every port
-                                 and ready high when it ends, empty events after a core reset
+                                 and ready high when it ends, empty events after a core reset, a
+                                 core reset in mid-event after 4 to 40 of 72 records have come out,
+                                 twice
 ``+test=config +seed=1``         a table between an event and its seeds, runs cut by a link reset,
 ``+test=config +seed=2``         both links staging at once, no table after a core reset, each
                                  drawn table with one dead layer, a link reset 3 to 4.5 cycles
@@ -70,13 +85,16 @@
                                  small variances, a saturated square of the spacing, s_sum in
                                  every band of the reciprocal table, s_sum from 1 to 127 at layer
                                  1, a tight cut at each layer, a bin of each map buffer left empty
-                                 for 40 events
+                                 for 40 events, events of exactly 255, 256 and 257 records and one
+                                 of pruned seeds alone, back to back
 ``+test=events +seed=1``         one layer dead throughout: seeds older than the map, maps older
 ``+test=events +seed=2``         than the seeds, maps dropped while the track port is held low,
                                  links an event apart at a core reset, a number jump during a
                                  link reset, uneven engines, an event with no seed in one engine
                                  and full contexts in the others, and a burst of seeds, each into
-                                 every engine in turn
+                                 every engine in turn, then an event whose last candidates run in
+                                 one engine while the next event's records wait in the merge, so
+                                 that a record leaves in the cycle after the end word
 ===============================  ==================================================================
 
 The dead-layer cases run at the end of both configuration runs:
@@ -101,6 +119,14 @@
 behind a full track buffer. All four sign-off configurations check this with
 a fault on ``test=stalls,seed=1``.
 
+The sign-off configurations of release 2.1 (``tracker_eco2`` and
+``tracker150_eco2``) add two faults in the merge. A merge without the
+count fails every run. A count that misses a record whose word 0 is in the
+merge's output register in the cycle after an end word fails every run in
+which such a record occurs (both events runs, the workload, edges and both
+stalls runs, and ``test=resets,seed=3``). The events runs must show at least
+one such record at the track port, or they fail.
+
 Figures
 -------
 
@@ -131,6 +157,19 @@
 Either limit ends the run with ``BENCH FAIL`` and the reason, and every drain
 is printed with its length and bound.
 
+Track port summary
+------------------
+
+At its end each run prints the end words whose count was checked, the
+checked events without a record, those of 256 records or more, those behind a
+dropped map, and the end words that came first after a core reset. It also
+prints how often a record came out at the track port in the cycle after an
+end word, and an end word in the cycle after a record's word 2. An end word
+leaves the merge two cycles after a word 2 at the earliest, because the last
+engine's end marker is taken only once that word has left its buffer. At the
+port the end word therefore comes in the cycle after word 2 only after a
+stall.
+
 Other runs
 ----------
 
diff -ru a/tb/event_ledger.sv b/tb/event_ledger.sv
--- a/tb/event_ledger.sv
+++ b/tb/event_ledger.sv
@@ -46,6 +46,7 @@
     logic [15:0]   number;
     bit            checked;
     bit            table_complete;
+    bit            after_drop;
     int            seeds;
     track_record_t records [$];
   } expected_event_t;
@@ -80,6 +81,11 @@
   logic [31:0]   frame_words [3];
   track_record_t seen [$];
 
+  // record count of the end word
+  int            port_records;
+  bit            drop_behind;
+  bit            reset_behind;
+
   // counts and figures
   int errors;
   int checked_events;
@@ -90,6 +96,12 @@
   int dropped_maps;
   int dropped_groups;
   int longest_interval;
+  int count_checks;
+  int empty_counts;
+  int wrapped_counts;
+  int counts_after_drop;
+  int counts_after_reset;
+  int record_sizes [int];
   int messages;
   bit verbose;
   bit judging;
@@ -106,6 +118,11 @@
     dropped_maps = 0;
     dropped_groups = 0;
     longest_interval = 0;
+    count_checks = 0;
+    empty_counts = 0;
+    wrapped_counts = 0;
+    counts_after_drop = 0;
+    counts_after_reset = 0;
     messages = 0;
     verbose = 0;
     judging = 0;
@@ -141,6 +158,9 @@
     clear_link_side();
     frame = 0;
     seen.delete();
+    port_records = 0;
+    reset_behind = 1'b1;
+    drop_behind = 1'b0;
   endfunction
 
   // Reset the links: the open map closes with what it holds. The ports run ahead of the core, so
@@ -362,6 +382,8 @@
         item.seeds = groups[0].seeds.size();
         constants = table_for(item.number);
         item.table_complete = constants.complete();
+        item.after_drop = drop_behind;
+        drop_behind = 1'b0;
         item.records = event_records(maps[0].map, groups[0].seeds, constants);
         note($sformatf("event %0d expects %0d records of %0d seeds, checked %0d", item.number,
                        item.records.size(), item.seeds, item.checked));
@@ -375,6 +397,7 @@
       end else begin
         note($sformatf("map of event %0d dropped", maps[0].number));
         dropped_maps++;
+        drop_behind = 1'b1;
         void'(maps.pop_front());
       end
     end
@@ -450,17 +473,30 @@
       TRACK_WORD0: begin
         frame_words[0] = word;
         frame = 1;
+        port_records++;
       end
       TRACK_END: begin
-        if (word[29:16] != 0) error($sformatf("end word %08h has reserved bits set", word));
-        end_of_event(word[15:0]);
+        if (word[29:24] != 0) error($sformatf("end word %08h has reserved bits set", word));
+        end_of_event(word);
       end
       default: error($sformatf("track word %08h outside a record", word));
     endcase
   endfunction
 
-  function void end_of_event(logic [15:0] number);
+  function void end_of_event(logic [31:0] word);
+    logic [15:0] number;
+    number = word[15:0];
     output_events++;
+
+    // the count covers every word 0 since the last end word or core reset, in every event
+    count_checks++;
+    if (reset_behind) counts_after_reset++;
+    if (word[23:16] != 8'(port_records)) begin
+      error($sformatf("end word %08h of event %0d counts %0d records, %0d came out since the last end word", word,
+                      number, word[23:16], port_records));
+    end
+    port_records = 0;
+    reset_behind = 1'b0;
     while (expected.size() != 0 && !expected[0].checked && expected[0].number != number) begin
       void'(expected.pop_front());
     end
@@ -469,7 +505,7 @@
     end
     if (expected.size() != 0 && expected[0].number == number) begin
       if (expected[0].checked) begin
-        compare(expected[0]);
+        compare(expected[0], word);
       end else begin
         tolerated_events++;
         note($sformatf("event %0d out with %0d records, not checked", number, seen.size()));
@@ -487,10 +523,21 @@
   endfunction
 
   // Compare the records of an event as a multiset
-  function void compare(expected_event_t item);
+  function void compare(expected_event_t item, logic [31:0] word);
     track_record_t missing [$];
     track_record_t extra [$];
     bit found;
+
+    // the end word against the model
+    if (word != end_word(item.number, item.records.size())) begin
+      error($sformatf("end word %08h of event %0d, %08h expected for %0d records", word, item.number,
+                      end_word(item.number, item.records.size()), item.records.size()));
+    end
+    if (record_sizes.exists(item.records.size())) record_sizes[item.records.size()]++;
+    else record_sizes[item.records.size()] = 1;
+    if (item.records.size() == 0) empty_counts++;
+    if (item.records.size() > 255) wrapped_counts++;
+    if (item.after_drop) counts_after_drop++;
     extra = seen;
     foreach (item.records[index]) begin
       found = 1'b0;
diff -ru a/tb/kft_model_pkg.sv b/tb/kft_model_pkg.sv
--- a/tb/kft_model_pkg.sv
+++ b/tb/kft_model_pkg.sv
@@ -269,6 +269,11 @@
     return record;
   endfunction
 
+  // End word of an event, with the records sent since the previous end word, modulo 256
+  function automatic logic [31:0] end_word(logic [15:0] number, int records);
+    return {TRACK_END, 6'd0, 8'(records), number};
+  endfunction
+
   // Record with the step interval field cleared, for comparison
   function automatic track_record_t record_key(track_record_t record);
     track_record_t key = record;
diff -ru a/tb/tracker_tb.sv b/tb/tracker_tb.sv
--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -103,6 +103,9 @@
   longint      core_cycle = 0;
   longint      link_edges = 0;
   longint      last_output_cycle = 0;
+  logic [1:0]  last_track_kind = TRACK_WORD2;
+  int          records_behind_end = 0;
+  int          ends_behind_record = 0;
   int          low_cycles = 0;
   bit          draining = 1'b0;
   longint      drain_start = 0;
@@ -218,14 +221,21 @@
     // tracks
     if (track_valid === 1'b1 && track_ready === 1'b1) begin
       word = track_data;
-      last_output_cycle = core_cycle;
       if (checking) begin
         if (word[31:30] == TRACK_WORD0) begin
           record_cycles.push_back(core_cycle);
           if (measure_latency) take_latency(int'(word[23:16]));
         end
+
+        // count words that follow the previous one in the next cycle across an end word
+        if (last_output_cycle == core_cycle - 1) begin
+          if (word[31:30] == TRACK_WORD0 && last_track_kind == TRACK_END) records_behind_end++;
+          if (word[31:30] == TRACK_END && last_track_kind == TRACK_WORD2) ends_behind_record++;
+        end
         ledger.track_accepted(word);
       end
+      last_track_kind = word[31:30];
+      last_output_cycle = core_cycle;
     end
     watch_drain();
     case (ready_mode)
@@ -543,6 +553,12 @@
     $display("[%0t] %0d events out, %0d checked with %0d records, %0d not checked; %0d maps and %0d seed groups dropped",
              $realtime, ledger.output_events, ledger.checked_events, ledger.checked_records, ledger.tolerated_events,
              ledger.dropped_maps, ledger.dropped_groups);
+    $display("[%0t] record counts: %0d end words, %0d checked events without a record and %0d of 256 or more",
+             $realtime, ledger.count_checks, ledger.empty_counts, ledger.wrapped_counts);
+    $display("[%0t] record counts: %0d checked events behind a dropped map, %0d end words first after a core reset",
+             $realtime, ledger.counts_after_drop, ledger.counts_after_reset);
+    $display("[%0t] %0d records in the cycle after an end word, %0d end words in the cycle after a record", $realtime,
+             records_behind_end, ends_behind_record);
     if (drain_count != 0) begin
       $display("[%0t] drains after a stall: %0d, the longest %0d cycles, the longest gap %0d cycles", $realtime,
                drain_count, longest_drain, longest_gap);
diff -ru a/tb/tracker_tb_tests.svh b/tb/tracker_tb_tests.svh
--- a/tb/tracker_tb_tests.svh
+++ b/tb/tracker_tb_tests.svh
@@ -203,7 +203,7 @@
 
   // Each reset alone and together, in mid-traffic and at swept phases
   task automatic test_resets(constant_table constants);
-    int kind;
+    int kind, checked;
     real offset;
     first_reset_length = 64.0;
     start_run(constants);
@@ -279,9 +279,33 @@
       end
     join
     wait_drained();
+
+    // A core reset in mid-event, once some of the event's records have come out and more are on
+    // their way. The first end word after it counts only the records sent since the reset.
+    for (int round = 0; round < 2; round++) begin
+      $display("[%0t] resets: a core reset in mid-event, round %0d", $realtime, round);
+      source.lane_event(12, 6, 6, 1.0, 0);
+      push_event();
+      wait_records_out(int'($urandom_range(4, 40)));
+      checked = ledger.checked_records;
+      reset_kind(1, 64.0, constants);
+      stream_lanes(2);
+      wait_drained();
+      if (ledger.checked_records == checked) ledger.error("no record was checked after a core reset in mid-event");
+    end
     finish_run(30, 20);
   endtask
 
+  // Wait until the given number of records of the oldest event have come out
+  task automatic wait_records_out(int count);
+    longint start;
+    start = core_cycle;
+    while (ledger.seen.size() < count) begin
+      @(posedge clk_core);
+      if (core_cycle - start > 20000) fail($sformatf("%0d records of an event never came out", count));
+    end
+  endtask
+
   // Configuration runs against events in flight, resets and both links, with a dead layer in each
   // drawn table, then the dead-layer cases
   task automatic test_config(constant_table constants);
@@ -501,7 +525,7 @@
   // Event numbers against resets, jumps and uneven engines, with a dead layer
   task automatic test_events(constant_table constants);
     logic [15:0] base;
-    int dropped;
+    int dropped, adjacent;
     event_source::track_t track;
     event_source::track_t old_tracks [$];
 
@@ -687,6 +711,30 @@
       release_seeds();
       wait_drained();
     end
+
+    // Records of the next event that wait in the merge while one engine runs the last candidates
+    // of an event, so that they leave right behind its end word
+    adjacent = records_behind_end;
+    for (int engine = 0; engine < 4; engine++) begin
+      $display("[%0t] events: the next event's records behind an end word, last candidates in engine %0d", $realtime,
+               engine);
+      source.start_event();
+      for (int index = 0; index < 10; index++) begin
+        track = source.make_track(1500 + index * 3000, int'($urandom_range(0, 40)) - 20);
+        source.add_track(track, 4);
+      end
+      for (int index = 0; index < 40; index++) begin
+        if (index % 4 == engine) source.add_seeds_near(source.tracks[index / 4], 1, 1'b1);
+        else source.add_seed(1500 + (index % 10) * 3000 + 1400, 0);
+      end
+      source.finish_event();
+      push_event();
+      source.lane_event(6, 4, 4, 1.0, 0);
+      push_event();
+      wait_drained();
+    end
+    $display("[%0t] events: %0d records in the cycle after an end word", $realtime, records_behind_end - adjacent);
+    if (records_behind_end == adjacent) ledger.error("no record came out in the cycle after an end word");
     finish_run(33, 120);
   endtask
 
@@ -699,6 +747,7 @@
     int xp, boundary, distance, difference, hit_layer, tie_layer, bank, beyond, near_case, cut_layer, variance, sum, reach;
     int chi2 [$], x_seeds [$], t_seeds [$], pair_first, pair_second;
     int low_sums [10] = '{1, 2, 3, 4, 5, 6, 7, 64, 96, 127};
+    int count_sizes [4] = '{255, 256, 257, 0};
     logic [31:0] seed;
     track_record_t record;
     start_run(constants);
@@ -1106,9 +1155,57 @@
       push_event();
     end
     wait_drained();
+
+    // events of 255, 256 and 257 records, where the count in the end word wraps, then one whose
+    // seeds are all pruned
+    $display("[%0t] edges: events of 255, 256, 257 and no records", $realtime);
+    foreach (count_sizes[index]) begin
+      counted_event(count_sizes[index], 12);
+      push_event();
+    end
+    wait_drained();
+    foreach (count_sizes[index]) begin
+      if (!ledger.record_sizes.exists(count_sizes[index])) begin
+        ledger.error($sformatf("no event of %0d records was checked", count_sizes[index]));
+      end
+    end
     finish_run(60, 200);
   endtask
 
+  // An event of exactly the given number of records, from seeds near lane tracks, with seeds
+  // that are pruned mixed in
+  task automatic counted_event(int records, int pruned);
+    event_source::track_t track;
+    int x, t, finished, attempts;
+    source.start_event();
+    for (int index = 0; index < 16; index++) begin
+      track = source.make_track(1200 + index * 1850 + source.random_range(0, 400), source.random_range(-60, 60));
+      source.add_track(track, 6);
+    end
+    finished = 0;
+    attempts = 0;
+    while (finished < records || pruned > 0) begin
+      attempts++;
+      if (attempts > 20 * (records + pruned) + 1000) fail($sformatf("no event of %0d records could be drawn", records));
+      if (pruned > 0 && (finished == records || $urandom_range(0, 7) == 0)) begin
+        x = source.random_range(0, 32767);
+        t = source.random_range(-400, 400);
+        if (source.finishes(x, t)) continue;
+        source.add_seed(x, t);
+        pruned--;
+      end else begin
+        track = source.tracks[$urandom_range(0, source.tracks.size() - 1)];
+        x = track.x + source.random_range(-40, 40);
+        t = track.t + source.random_range(-6, 6);
+        x = (x < 0) ? 0 : (x > 32767) ? 32767 : x;
+        if (!source.finishes(x, t)) continue;
+        source.add_seed(x, t);
+        finished++;
+      end
+    end
+    source.finish_event();
+  endtask
+
   // Dead layers alone
   task automatic test_dead(constant_table constants);
     start_run(constants);
