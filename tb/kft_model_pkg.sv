// Track follower reference model

package kft_model_pkg;

  import kft_pkg::*;

  // outcome of one step
  typedef enum int {
    STEP_CONTINUE,
    STEP_PRUNED,
    STEP_FINISHED
  } step_result_e;

  // predicted state of a candidate at the next layer
  typedef struct {
    longint xp;
    longint c00p;
    longint c01p;
    longint c11p;
  } prediction_t;

  // reciprocal of s_sum as y1 * 2**-(16 + p)
  typedef struct {
    longint y1;
    int     p;
  } reciprocal_t;

  // three words of a track record
  typedef struct packed {
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
  } track_record_t;

  typedef track_record_t record_queue_t [$];

  // longest step interval field of record word 2
  parameter logic [31:0] INTERVAL_FIELD = 32'h001f_0000;

  // clamps
  function automatic longint sat_u16(longint value);
    if (value < 0) return 0;
    if (value > 65535) return 65535;
    return value;
  endfunction

  function automatic longint sat_s16(longint value);
    if (value < -32768) return -32768;
    if (value > 32767) return 32767;
    return value;
  endfunction

  function automatic longint min_u16(longint value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Build a layer's constants; the square of the spacing is formed as the
  // engine does when the spacing is written.
  function automatic layer_constants_t layer_constants(logic [15:0] spacing, logic [15:0] noise,
                                                       logic [15:0] resolution, logic [15:0] window,
                                                       logic [15:0] cut);
    layer_constants_t constants;
    longint d;
    d = spacing;
    constants.spacing = spacing;
    constants.spacing_square = 16'(min_u16((d * d) >>> 8));
    constants.noise = noise;
    constants.resolution = resolution;
    constants.window = window;
    constants.cut = cut;
    return constants;
  endfunction

  // Start a candidate from a seed word
  function automatic candidate_t seed_candidate(logic [31:0] seed_word);
    candidate_t candidate;
    candidate.x = {1'b0, seed_word[30:16]};
    candidate.t = seed_word[15:0];
    candidate.c00 = SEED_C00;
    candidate.c01 = SEED_C01;
    candidate.c11 = SEED_C11;
    candidate.chi2 = '0;
    candidate.layer = '0;
    candidate.misses = '0;
    candidate.mask = '0;
    return candidate;
  endfunction

  // Predict to the next layer
  function automatic prediction_t predict(candidate_t candidate, layer_constants_t constants);
    prediction_t prediction;
    longint d, d2, x, t, c00, c01, c11;
    d = constants.spacing;
    d2 = constants.spacing_square;
    x = candidate.x;
    t = candidate.t;
    c00 = candidate.c00;
    c01 = candidate.c01;
    c11 = candidate.c11;
    prediction.xp = sat_s16(x + ((d * t) >>> 8));
    prediction.c01p = sat_s16(c01 + ((d * c11) >>> 8));
    prediction.c00p = sat_u16(c00 + ((d * c01) >>> 7) + ((d2 * c11) >>> 8));
    prediction.c11p = sat_u16(c11 + longint'(constants.noise));
    return prediction;
  endfunction

  // Look up the reciprocal table
  function automatic longint reciprocal_seed(int index);
    longint divisor;
    divisor = 129 + 2 * index;
    return ((longint'(1) << 24) + divisor) / (2 * divisor);
  endfunction

  // Reciprocal from the table and one Newton step
  function automatic reciprocal_t reciprocal(longint s_sum);
    reciprocal_t result;
    longint n, y0, e;
    int index;
    result.p = 0;
    for (int bit_index = 0; bit_index <= 16; bit_index++) begin
      if (s_sum[bit_index]) result.p = bit_index;
    end
    n = s_sum << (16 - result.p);
    index = int'(n[15:10]);
    y0 = reciprocal_seed(index);
    e = (n * y0) >>> 16;
    result.y1 = min_u16((y0 * (131072 - e)) >>> 16);
    return result;
  endfunction

  // First bin of the four-bin window
  function automatic longint window_start(longint xp);
    return ((xp + 256) >>> 9) - 2;
  endfunction

  // Bin of a hit position
  function automatic int position_bin(logic [15:0] position);
    return int'(position[14:9]);
  endfunction

  // Hit map of one event
  class hit_map;
    bit          valid    [LAYERS][BINS];
    bit          from_link1 [LAYERS][BINS];
    logic [15:0] position [LAYERS][BINS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (valid[layer, bin]) begin
        valid[layer][bin] = 1'b0;
        from_link1[layer][bin] = 1'b0;
        position[layer][bin] = '0;
      end
    endfunction

    // Bin a hit word of one link; returns whether the bin took it
    function bit add_hit(int link, logic [31:0] word);
      int layer, bin;
      if (word[31:30] != LINK_HIT) return 1'b0;
      if (word[15]) return 1'b0;
      layer = int'(word[29:27]);
      bin = position_bin(word[15:0]);
      if (link == 0 && valid[layer][bin] && from_link1[layer][bin]) return 1'b0;
      valid[layer][bin] = 1'b1;
      from_link1[layer][bin] = (link == 1);
      position[layer][bin] = word[15:0];
      return 1'b1;
    endfunction

    function hit_map copy();
      hit_map duplicate = new();
      duplicate.valid = valid;
      duplicate.from_link1 = from_link1;
      duplicate.position = position;
      return duplicate;
    endfunction

    function int hit_count();
      int count = 0;
      foreach (valid[layer, bin]) count += valid[layer][bin];
      return count;
    endfunction
  endclass

  // Nearest accepted hit in the window; -1 when there is none
  function automatic int nearest_bin(hit_map map, int layer, longint xp, longint window);
    longint start, residual, best;
    int chosen;
    start = window_start(xp);
    chosen = -1;
    best = 0;
    for (longint bin = start; bin < start + 4; bin++) begin
      if (bin < 0 || bin >= BINS) continue;
      if (!map.valid[layer][bin]) continue;
      residual = longint'(map.position[layer][bin]) - xp;
      if (magnitude(residual) > window) continue;

      // keep the lower bin on equal distance
      if (chosen < 0 || magnitude(residual) < best) begin
        chosen = int'(bin);
        best = magnitude(residual);
      end
    end
    return chosen;
  endfunction

  // One step of a candidate to its next layer
  function automatic step_result_e step(inout candidate_t candidate, input layer_constants_t constants,
                                        input hit_map map);
    prediction_t prediction;
    reciprocal_t inverse;
    longint residual, k0, k1, s_sum, chi2, increment, t;
    int layer, bin;
    bit dead, pruned;

    // A window of 0 marks a dead layer, which takes no hit, not even one at
    // a residual of 0, and counts no miss.
    layer = int'(candidate.layer);
    dead = (constants.window == 16'd0);
    prediction = predict(candidate, constants);
    bin = dead ? -1 : nearest_bin(map, layer, prediction.xp, longint'(constants.window));
    chi2 = candidate.chi2;
    t = candidate.t;

    // update with the chosen hit
    if (bin >= 0) begin
      residual = longint'(map.position[layer][bin]) - prediction.xp;
      s_sum = prediction.c00p + longint'(constants.resolution) + 1;
      inverse = reciprocal(s_sum);
      k0 = min_u16((prediction.c00p * inverse.y1) >>> inverse.p);
      k1 = sat_s16((prediction.c01p * inverse.y1) >>> (inverse.p + 1));
      increment = min_u16((residual * residual * inverse.y1) >>> (inverse.p + 8));
      candidate.x = 16'(sat_s16(prediction.xp + ((k0 * residual) >>> 16)));
      candidate.t = 16'(sat_s16(t + ((k1 * residual) >>> 15)));
      candidate.c00 = 16'(prediction.c00p - ((k0 * prediction.c00p) >>> 16));
      candidate.c01 = 16'(sat_s16(prediction.c01p - ((k0 * prediction.c01p) >>> 16)));
      candidate.c11 = 16'(sat_u16(prediction.c11p - ((k1 * prediction.c01p) >>> 15)));
      candidate.chi2 = 16'(sat_u16(chi2 + increment));
      candidate.mask[layer] = 1'b1;
    end else begin
      candidate.x = 16'(prediction.xp);
      candidate.c00 = 16'(prediction.c00p);
      candidate.c01 = 16'(prediction.c01p);
      candidate.c11 = 16'(prediction.c11p);
      if (!dead) candidate.misses = candidate.misses + 2'd1;
    end

    // prune or finish
    pruned = (candidate.chi2 > constants.cut) || (candidate.misses == 2'd3);
    if (pruned) return STEP_PRUNED;
    if (layer == LAYERS - 1) return STEP_FINISHED;
    candidate.layer = candidate.layer + 3'd1;
    return STEP_CONTINUE;
  endfunction

  // Form the record of a finished candidate, without the step interval
  function automatic track_record_t make_record(candidate_t candidate, int seed_index);
    track_record_t record;
    record.word0 = {TRACK_WORD0, 6'd0, 8'(seed_index), candidate.chi2};
    record.word1 = {TRACK_WORD1, candidate.mask, 6'd0, candidate.x};
    record.word2 = {TRACK_WORD2, 9'd0, 5'd0, candidate.t};
    return record;
  endfunction

  // End word of an event, with the records sent since the previous end word, modulo 256
  function automatic logic [31:0] end_word(logic [15:0] number, int records);
    return {TRACK_END, 6'd0, 8'(records), number};
  endfunction

  // Record with the step interval field cleared, for comparison
  function automatic track_record_t record_key(track_record_t record);
    track_record_t key = record;
    key.word2 = key.word2 & ~INTERVAL_FIELD;
    return key;
  endfunction

  // Layer constants as committed by configuration words
  class constant_table;
    logic [15:0] value     [LAYERS][5];
    bit          committed [LAYERS][5];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (value[layer, index]) begin
        value[layer][index] = '0;
        committed[layer][index] = 1'b0;
      end
    endfunction

    function void write(int layer, int index, logic [15:0] data);
      if (index > 4) return;
      value[layer][index] = data;
      committed[layer][index] = 1'b1;
    endfunction

    function bit complete();
      foreach (committed[layer, index]) begin
        if (!committed[layer][index]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function layer_constants_t constants(int layer);
      return layer_constants(value[layer][CONST_SPACING], value[layer][CONST_NOISE],
                             value[layer][CONST_RESOLUTION], value[layer][CONST_WINDOW],
                             value[layer][CONST_CUT]);
    endfunction

    function constant_table copy();
      constant_table duplicate = new();
      duplicate.value = value;
      duplicate.committed = committed;
      return duplicate;
    endfunction
  endclass

  // Follow one seed through all layers; returns whether it finished
  function automatic bit follow(logic [31:0] seed_word, int seed_index, hit_map map,
                                constant_table constants, output track_record_t record);
    candidate_t candidate;
    step_result_e result;
    candidate = seed_candidate(seed_word);
    record = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      result = step(candidate, constants.constants(layer), map);
      if (result == STEP_PRUNED) return 1'b0;
      if (result == STEP_FINISHED) begin
        record = make_record(candidate, seed_index);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Expected records of one event; none while the table is incomplete
  function automatic record_queue_t event_records(hit_map map, logic [31:0] seeds [$],
                                                  constant_table constants);
    record_queue_t records;
    track_record_t record;
    if (!constants.complete()) return records;
    foreach (seeds[index]) begin
      if (follow(seeds[index], index % 256, map, constants, record)) records.push_back(record);
    end
    return records;
  endfunction

endpackage
