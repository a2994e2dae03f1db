// Reference model self-test

module model_test;

  import kft_pkg::*;
  import kft_model_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic expect_equal(string name, longint seen, longint expected);
    if (seen == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: seen %0d, expected %0d", name, seen, expected);
    end
  endtask

  // Candidate with the given state at a layer
  function automatic candidate_t make_candidate(int x, int t, int c00, int c01, int c11, int layer);
    candidate_t candidate;
    candidate = '0;
    candidate.x = 16'(x);
    candidate.t = 16'(t);
    candidate.c00 = 16'(c00);
    candidate.c01 = 16'(c01);
    candidate.c11 = 16'(c11);
    candidate.layer = 3'(layer);
    return candidate;
  endfunction

  function automatic logic [31:0] hit_word(int layer, int position);
    return {LINK_HIT, 3'(layer), 11'd0, 16'(position)};
  endfunction

  initial begin
    prediction_t prediction;
    reciprocal_t inverse;
    candidate_t candidate;
    layer_constants_t constants;
    step_result_e result;
    hit_map map;
    constant_table constants_table;
    track_record_t record;
    track_record_t records [$];
    logic [31:0] seeds [$];
    bit finished;

    // Check the spacing square and its clamp
    $display("model: layer constants");
    constants = layer_constants(16'd512, 16'd16, 16'd1023, 16'd200, 16'd4000);
    expect_equal("d2 of 512", constants.spacing_square, 1024);
    constants = layer_constants(16'd5000, 16'd0, 16'd0, 16'd0, 16'd0);
    expect_equal("d2 of 5000", constants.spacing_square, 65535);

    // Predict: 1000 + 512*200/256, 4096 + 1024*256/256, 512*256/256, 256 + 16
    $display("model: prediction");
    constants = layer_constants(16'd512, 16'd16, 16'd1023, 16'd200, 16'd4000);
    candidate = make_candidate(1000, 200, 4096, 0, 256, 0);
    prediction = predict(candidate, constants);
    expect_equal("xp", prediction.xp, 1400);
    expect_equal("c00p", prediction.c00p, 5120);
    expect_equal("c01p", prediction.c01p, 512);
    expect_equal("c11p", prediction.c11p, 272);

    // Round a negative slope term down: 100 * -3 >> 8 is -2
    constants = layer_constants(16'd100, 16'd0, 16'd0, 16'd0, 16'd0);
    candidate = make_candidate(10, -3, 1000, -300, 10, 0);
    prediction = predict(candidate, constants);
    expect_equal("xp, negative slope", prediction.xp, 8);
    expect_equal("c00p, negative covariance", prediction.c00p, 1000 - 235 + 1);
    expect_equal("c01p, small spacing", prediction.c01p, -300 + 3);

    // Clamp the position and the covariance
    constants = layer_constants(16'hffff, 16'hffff, 16'd0, 16'd0, 16'd0);
    candidate = make_candidate(32000, 32767, 65535, 32767, 65535, 0);
    prediction = predict(candidate, constants);
    expect_equal("xp clamp", prediction.xp, 32767);
    expect_equal("c00p clamp", prediction.c00p, 65535);
    expect_equal("c01p clamp", prediction.c01p, 32767);
    expect_equal("c11p clamp", prediction.c11p, 65535);
    candidate = make_candidate(-32000, -32768, 0, -32768, 0, 0);
    prediction = predict(candidate, constants);
    expect_equal("xp low clamp", prediction.xp, -32768);
    expect_equal("c00p low clamp", prediction.c00p, 0);

    // Reciprocal of 6144: p 12, n 98304, index 32, y0 43464, e 65196, y1 43689
    $display("model: reciprocal");
    expect_equal("table 0", reciprocal_seed(0), 65028);
    expect_equal("table 32", reciprocal_seed(32), 43464);
    expect_equal("table 63", reciprocal_seed(63), 32897);
    inverse = reciprocal(6144);
    expect_equal("p of 6144", inverse.p, 12);
    expect_equal("y1 of 6144", inverse.y1, 43689);
    inverse = reciprocal(1);
    expect_equal("p of 1", inverse.p, 0);
    expect_equal("y1 of 1", inverse.y1, 65532);
    inverse = reciprocal(131071);
    expect_equal("p of 131071", inverse.p, 16);
    expect_equal("y1 of 131071", inverse.y1, 32767);

    // Update with a hit 100 units from the prediction: k0 54611, k1 2730
    $display("model: update");
    map = new();
    void'(map.add_hit(0, hit_word(3, 1500)));
    constants = layer_constants(16'd512, 16'd16, 16'd1023, 16'd200, 16'd4000);
    candidate = make_candidate(1000, 200, 4096, 0, 256, 3);
    result = step(candidate, constants, map);
    expect_equal("update result", result, STEP_CONTINUE);
    expect_equal("x'", candidate.x, 1483);
    expect_equal("t'", candidate.t, 208);
    expect_equal("c00'", candidate.c00, 854);
    expect_equal("c01'", candidate.c01, 86);
    expect_equal("c11'", candidate.c11, 230);
    expect_equal("chi2'", candidate.chi2, 416);
    expect_equal("mask'", candidate.mask, 8'h08);
    expect_equal("layer'", candidate.layer, 4);
    expect_equal("misses'", candidate.misses, 0);

    // Prune on the cut: 416 passes a cut of 416 and fails 415
    candidate = make_candidate(1000, 200, 4096, 0, 256, 3);
    constants = layer_constants(16'd512, 16'd16, 16'd1023, 16'd200, 16'd416);
    expect_equal("chi2 at the cut", step(candidate, constants, map), STEP_CONTINUE);
    candidate = make_candidate(1000, 200, 4096, 0, 256, 3);
    constants = layer_constants(16'd512, 16'd16, 16'd1023, 16'd200, 16'd415);
    expect_equal("chi2 above the cut", step(candidate, constants, map), STEP_PRUNED);

    // Reject a hit beyond the window: 100 units against a window of 99
    candidate = make_candidate(1000, 200, 4096, 0, 256, 3);
    constants = layer_constants(16'd512, 16'd16, 16'd1023, 16'd99, 16'd4000);
    result = step(candidate, constants, map);
    expect_equal("outside window result", result, STEP_CONTINUE);
    expect_equal("outside window x", candidate.x, 1400);
    expect_equal("outside window misses", candidate.misses, 1);
    expect_equal("outside window mask", candidate.mask, 0);

    // Take the lower bin on equal distance: 1400 (bin 2) and 1600 (bin 3) around 1500
    $display("model: nearest hit");
    map = new();
    void'(map.add_hit(1, hit_word(5, 1600)));
    void'(map.add_hit(0, hit_word(5, 1400)));
    expect_equal("window start of 1500", window_start(1500), 1);
    expect_equal("tie", nearest_bin(map, 5, 1500, 200), 2);
    void'(map.add_hit(0, hit_word(5, 1401)));
    expect_equal("nearer upper bin", nearest_bin(map, 5, 1500, 200), 2);
    expect_equal("nearer position", map.position[5][2], 1401);
    void'(map.add_hit(0, hit_word(5, 1399)));
    expect_equal("farther lower bin", nearest_bin(map, 5, 1500, 200), 3);

    // Window at bin 0: start -2 reads bins 0 and 1 only
    $display("model: window edges");
    map = new();
    void'(map.add_hit(0, hit_word(0, 50)));
    void'(map.add_hit(0, hit_word(0, 1100)));
    expect_equal("window start of 100", window_start(100), -2);
    expect_equal("bin 0", nearest_bin(map, 0, 100, 2000), 0);
    map.clear();
    void'(map.add_hit(0, hit_word(0, 1100)));
    expect_equal("bin 2 outside the window", nearest_bin(map, 0, 100, 2000), -1);
    expect_equal("window start of -300", window_start(-300), -3);
    void'(map.add_hit(0, hit_word(0, 0)));
    expect_equal("bin 0 from below", nearest_bin(map, 0, -300, 300), 0);
    expect_equal("bin 0 beyond the window", nearest_bin(map, 0, -300, 299), -1);

    // Window at bin 63: start 62 reads bins 62 and 63 only
    map = new();
    void'(map.add_hit(1, hit_word(7, 32767)));
    expect_equal("window start of 32700", window_start(32700), 62);
    expect_equal("bin 63", nearest_bin(map, 7, 32700, 100), 63);
    expect_equal("other layer", nearest_bin(map, 6, 32700, 100), -1);

    // Bin the hits: bit 15 drops a hit, link 1 keeps its bin
    $display("model: hit map");
    map = new();
    expect_equal("bit 15", map.add_hit(0, hit_word(1, 16'h8000 + 700)), 0);
    expect_equal("bit 15 leaves the bin", map.valid[1][1], 0);
    void'(map.add_hit(1, hit_word(1, 600)));
    expect_equal("link 0 after link 1", map.add_hit(0, hit_word(1, 700)), 0);
    expect_equal("link 1 position", map.position[1][1], 600);
    void'(map.add_hit(1, hit_word(1, 650)));
    expect_equal("later link 1", map.position[1][1], 650);
    void'(map.add_hit(0, hit_word(2, 600)));
    void'(map.add_hit(0, hit_word(2, 700)));
    expect_equal("later link 0", map.position[2][1], 700);
    void'(map.add_hit(1, hit_word(2, 520)));
    expect_equal("link 1 over link 0", map.position[2][1], 520);
    expect_equal("config word", map.add_hit(0, {LINK_CONFIG, 30'd0}), 0);
    expect_equal("hit count", map.hit_count(), 2);

    // Follow a straight track at slope 0 through all layers
    $display("model: one event");
    constants_table = new();
    for (int layer = 0; layer < LAYERS; layer++) begin
      constants_table.write(layer, CONST_SPACING, 16'd256);
      constants_table.write(layer, CONST_NOISE, 16'd4);
      constants_table.write(layer, CONST_RESOLUTION, 16'd256);
      constants_table.write(layer, CONST_WINDOW, 16'd300);
      if (layer < LAYERS - 1) constants_table.write(layer, CONST_CUT, 16'd20000);
    end
    map = new();
    for (int layer = 0; layer < LAYERS; layer++) void'(map.add_hit(layer % 2, hit_word(layer, 5000)));
    seeds = '{{1'b0, 15'd5000, 16'd0}, {1'b0, 15'd5100, 16'd0}, {1'b0, 15'd9000, 16'd0}};
    records = event_records(map, seeds, constants_table);
    expect_equal("incomplete constants_table", records.size(), 0);
    constants_table.write(LAYERS - 1, CONST_CUT, 16'd20000);
    expect_equal("complete constants_table", constants_table.complete(), 1);
    records = event_records(map, seeds, constants_table);
    expect_equal("records", records.size(), 2);
    finished = follow(seeds[0], 0, map, constants_table, record);
    expect_equal("exact seed finishes", finished, 1);
    expect_equal("exact seed word 0", record.word0, {TRACK_WORD0, 6'd0, 8'd0, 16'd0});
    expect_equal("exact seed word 1", record.word1, {TRACK_WORD1, 8'hff, 6'd0, 16'd5000});
    expect_equal("exact seed word 2", record.word2, {TRACK_WORD2, 14'd0, 16'd0});
    expect_equal("second record index", records[1].word0[23:16], 1);
    expect_equal("second record mask", records[1].word1[29:22], 8'hff);
    expect_equal("second record chi2", records[1].word0[15:0], 642);
    expect_equal("second record x", records[1].word1[15:0], 4997);
    expect_equal("second record t", $signed(records[1].word2[15:0]), -2);
    expect_equal("far seed", follow(seeds[2], 2, map, constants_table, record), 0);

    // Keep two missed layers and prune the third
    map.valid[2][9] = 1'b0;
    map.valid[4][9] = 1'b0;
    finished = follow(seeds[0], 0, map, constants_table, record);
    expect_equal("two misses kept", finished, 1);
    expect_equal("two misses mask", record.word1[29:22], 8'heb);
    map.valid[6][9] = 1'b0;
    expect_equal("three misses pruned", follow(seeds[0], 0, map, constants_table, record), 0);

    $display("model: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("model self-test failed");
    $finish;
  end

endmodule
