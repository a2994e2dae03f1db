// Step pipeline unit testbench

module step_pipeline_tb;

  import kft_pkg::*;

  localparam int CANDIDATES = 40000;
  localparam int LATENCY = 15;

  typedef struct {
    candidate_t                 state;
    logic [CONTEXT_BITS-1:0]    context_index;
    logic                       pruned;
    logic                       finished;
    int                         issue_cycle;
  } expected_t;

  typedef struct {
    candidate_t state;
    logic       pruned;
    logic       finished;
    logic       hit;
    logic       dead;
    logic       passed_hit;
    int         lead;
    logic       tie;
    logic       chi_clamped;
    logic [8:0] clamps;
  } golden_t;

  logic                    clk;
  logic                    rst_n;
  logic                    issue_valid;
  candidate_t              issue_state;
  logic                    issue_buffer;
  logic [3:0]              issue_tag;
  logic [CONTEXT_BITS-1:0] issue_context;
  layer_constants_t        issue_constants;
  logic [3:0]              bank_read_enable;
  logic [3:0][7:0]         bank_read_row;
  logic [3:0][31:0]        bank_read_data;
  logic                    result_valid;
  candidate_t              result_state;
  logic [CONTEXT_BITS-1:0] result_context;
  logic                    result_pruned;
  logic                    result_finished;

  logic [31:0]      bank_memory [4][256];
  logic [3:0][31:0] macro_data;
  expected_t        expected_queue [$];
  logic [3:0]       enable_queue [$];
  logic [3:0][7:0]  row_queue [$];
  int               read_cycle_queue [$];
  int               cycle;
  int               checked;
  int               failures;
  int               count_hit;
  int               count_miss;
  int               count_dead;
  int               count_dead_hit;
  int               count_dead_pruned;
  int               count_pruned_chi;
  int               count_pruned_misses;
  int               count_finished;
  int               count_tie;
  int               count_chi_clamped;
  int               count_cut_equal;
  int               count_edge_bin;
  int               count_lead [17];
  int               count_clamp [9];

  step_pipeline dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .issue_valid      (issue_valid),
    .issue_state      (issue_state),
    .issue_buffer     (issue_buffer),
    .issue_tag        (issue_tag),
    .issue_context    (issue_context),
    .issue_constants  (issue_constants),
    .bank_read_enable (bank_read_enable),
    .bank_read_row    (bank_read_row),
    .bank_read_data   (bank_read_data),
    .result_valid     (result_valid),
    .result_state     (result_state),
    .result_context   (result_context),
    .result_pruned    (result_pruned),
    .result_finished  (result_finished)
  );

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Model the banks: the macro takes the row one edge after it is driven and
  // the wrapper register holds the word one edge later. Unread banks return
  // garbage, which the pipeline must ignore.
  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read_enable[bank]) begin
        macro_data[bank] <= bank_memory[bank][bank_read_row[bank]];
      end else begin
        macro_data[bank] <= $urandom();
      end
    end
    bank_read_data <= macro_data;
  end

  // Clamps
  function automatic longint sat_s16(longint value);
    return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
  endfunction

  function automatic longint sat_u16(longint value);
    return value > 65535 ? 65535 : value < 0 ? 0 : value;
  endfunction

  // Tell whether a clamp acts
  function automatic logic clamps_s16(longint value);
    return value > 32767 || value < -32768;
  endfunction

  function automatic logic clamps_u16(longint value);
    return value > 65535 || value < 0;
  endfunction

  function automatic longint min_u16(longint value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic longint absolute(longint value);
    return value < 0 ? -value : value;
  endfunction

  // Predicted position, as the window needs it before the words are chosen
  function automatic longint predicted_x(candidate_t state, layer_constants_t constants);
    longint x;
    longint t;
    longint d;
    x = state.x;
    t = state.t;
    d = constants.spacing;
    return sat_s16(x + ((d * t) >>> 8));
  endfunction

  function automatic longint window_start(longint xp);
    return ((xp + 256) >>> 9) - 2;
  endfunction

  // One step, from the formulas of the specification
  function automatic golden_t golden(candidate_t state, logic buffer, logic [3:0] tag, layer_constants_t constants);
    golden_t result;
    longint x, t, c00, c01, c11, chi2, d, d2, q, r, w, cut;
    longint xp, c00p, c01p, c11p, start, best_res, best_abs, bin, m, res;
    longint s_sum, p, n, i, y0, e, y1, k0, k1, increment, new_chi2;
    logic [31:0] word;
    logic [1:0] misses;
    logic found;
    logic dead;

    x = state.x;
    t = state.t;
    c00 = state.c00;
    c01 = state.c01;
    c11 = state.c11;
    chi2 = state.chi2;
    d = constants.spacing;
    d2 = constants.spacing_square;
    q = constants.noise;
    r = constants.resolution;
    w = constants.window;
    cut = constants.cut;
    dead = w == 0;

    xp = sat_s16(x + ((d * t) >>> 8));
    c01p = sat_s16(c01 + ((d * c11) >>> 8));
    c00p = sat_u16(c00 + ((d * c01) >>> 7) + ((d2 * c11) >>> 8));
    c11p = sat_u16(c11 + q);
    result.clamps = '0;
    result.clamps[0] = clamps_s16(x + ((d * t) >>> 8));
    result.clamps[1] = clamps_s16(c01 + ((d * c11) >>> 8));
    result.clamps[2] = c00 + ((d * c01) >>> 7) + ((d2 * c11) >>> 8) > 65535;
    result.clamps[3] = c00 + ((d * c01) >>> 7) + ((d2 * c11) >>> 8) < 0;
    result.clamps[4] = clamps_u16(c11 + q);

    start = ((xp + 256) >>> 9) - 2;
    found = 1'b0;
    best_res = 0;
    best_abs = 0;
    result.tie = 1'b0;
    for (int j = 0; j < 4; j++) begin
      bin = start + j;
      if (bin >= 0 && bin <= 63) begin
        word = bank_memory[bin % 4][{buffer, state.layer, 4'(bin / 4)}];
        if (word[31] && word[30:27] == tag) begin
          m = longint'($signed(word[15:0]));
          res = m - xp;
          if (absolute(res) <= w) begin
            if (found && absolute(res) == best_abs) begin
              result.tie = 1'b1;
            end
            if (!found || absolute(res) < best_abs) begin
              found = 1'b1;
              best_res = res;
              best_abs = absolute(res);
            end
          end
        end
      end
    end

    // Drop the hit of a dead layer. With a window of 0 it can only be at a
    // residual of 0, and the layer must still pass over it.
    result.dead = dead;
    result.passed_hit = dead && found;
    if (dead) begin
      found = 1'b0;
      result.tie = 1'b0;
    end

    result.state = state;
    result.hit = found;
    result.lead = -1;
    result.chi_clamped = 1'b0;
    misses = state.misses;
    if (found) begin
      res = best_res;
      s_sum = c00p + r + 1;
      p = 0;
      while ((s_sum >> (p + 1)) != 0) begin
        p++;
      end
      n = s_sum << (16 - p);
      i = (n >> 10) & 63;
      y0 = ((longint'(1) << 24) + (129 + 2 * i)) / (2 * (129 + 2 * i));
      e = (n * y0) >> 16;
      y1 = min_u16((y0 * (131072 - e)) >> 16);
      k0 = min_u16((c00p * y1) >> p);
      k1 = sat_s16((c01p * y1) >>> (p + 1));
      result.state.x = 16'(sat_s16(xp + ((k0 * res) >>> 16)));
      result.state.t = 16'(sat_s16(t + ((k1 * res) >>> 15)));
      result.state.c00 = 16'(c00p - ((k0 * c00p) >>> 16));
      result.state.c01 = 16'(sat_s16(c01p - ((k0 * c01p) >>> 16)));
      result.state.c11 = 16'(sat_u16(c11p - ((k1 * c01p) >>> 15)));
      result.clamps[5] = clamps_s16((c01p * y1) >>> (p + 1));
      result.clamps[6] = clamps_s16(xp + ((k0 * res) >>> 16)) || clamps_s16(t + ((k1 * res) >>> 15));
      result.clamps[7] = clamps_u16(c11p - ((k1 * c01p) >>> 15));
      increment = (res * res * y1) >> (p + 8);
      result.chi_clamped = increment > 65535;
      new_chi2 = sat_u16(chi2 + min_u16(increment));
      result.clamps[8] = clamps_u16(chi2 + min_u16(increment));
      result.state.chi2 = 16'(new_chi2);
      result.state.mask = state.mask | (8'd1 << state.layer);
      result.lead = int'(p);
    end else begin
      result.state.x = 16'(xp);
      result.state.c00 = 16'(c00p);
      result.state.c01 = 16'(c01p);
      result.state.c11 = 16'(c11p);
      new_chi2 = chi2;
      if (!dead) begin
        misses = misses + 2'd1;
      end
    end
    result.state.misses = misses;
    result.state.layer = state.layer + 3'd1;
    result.pruned = new_chi2 > cut || misses == 2'd3;
    result.finished = !result.pruned && state.layer == 3'd7;
    return result;
  endfunction

  // Draw a value of random bit length, so small values are common
  function automatic logic [15:0] random_unsigned();
    int bits;
    bits = $urandom_range(16, 0);
    return 16'($urandom() & ((32'd1 << bits) - 32'd1));
  endfunction

  function automatic logic [15:0] random_signed();
    logic [15:0] value;
    value = random_unsigned();
    if ($urandom_range(1, 0) == 1) begin
      value = -value;
    end
    return value;
  endfunction

  function automatic logic [15:0] clamp_position(longint value);
    return 16'(sat_s16(value));
  endfunction

  // Make up one candidate and fill the bins of its window
  task automatic make_candidate(input int index, output candidate_t state, output logic buffer, output logic [3:0] tag,
                                output layer_constants_t constants);
    longint xp;
    longint start;
    longint bin;
    longint offset;
    logic [31:0] word;
    logic [15:0] position;
    int kind;
    int pair_bin;

    // Rotate the layer and buffer, so no row in flight is rewritten
    state.layer = 3'(index);
    buffer = index[3];
    tag = 4'($urandom());

    case ($urandom_range(5, 0))
      0: state.x = 16'($urandom_range(1023, 0));
      1: state.x = 16'($urandom_range(32767, 31744));
      2: state.x = -16'($urandom_range(2000, 0));
      default: state.x = 16'($urandom());
    endcase
    state.t = random_signed();
    state.c00 = random_unsigned();
    state.c01 = random_signed();
    state.c11 = random_unsigned();
    state.chi2 = random_unsigned();
    state.misses = 2'($urandom_range(2, 0));
    state.mask = 8'($urandom());

    case ($urandom_range(4, 0))
      0: constants.spacing = 16'd0;
      1: constants.spacing = 16'($urandom());
      default: constants.spacing = random_unsigned();
    endcase
    constants.spacing_square = 16'(min_u16((longint'(constants.spacing) * longint'(constants.spacing)) >> 8));
    constants.noise = random_unsigned();
    constants.resolution = random_unsigned();
    case ($urandom_range(5, 0))
      0: constants.window = 16'd0;
      1: constants.window = 16'hffff;
      default: constants.window = random_unsigned();
    endcase
    constants.cut = 16'hffff;

    // Choose the four words of the window around the prediction
    xp = predicted_x(state, constants);
    start = window_start(xp);
    offset = longint'(random_unsigned()) % (longint'(constants.window) + 2);
    pair_bin = $urandom_range(3, 0);
    for (int j = 0; j < 4; j++) begin
      bin = start + j;
      if (bin >= 0 && bin <= 63) begin
        case ($urandom_range(9, 0))
          0: position = clamp_position(xp + constants.window);
          1: position = clamp_position(xp - constants.window);
          2: position = clamp_position(xp + constants.window + 1);
          3: position = clamp_position(xp - constants.window - 1);
          4, 5: position = clamp_position(xp + (j == pair_bin ? -offset : offset));
          6: position = 16'($urandom());
          default: position = clamp_position(xp + longint'($signed(random_signed())) / 4);
        endcase
        kind = $urandom_range(9, 0);
        case (kind)
          0: word = 32'd0;
          1: word = {1'b1, tag + 4'd1, 11'($urandom()), position};
          2: word = {1'b0, tag, 11'($urandom()), position};
          default: word = {1'b1, tag, 11'($urandom()), position};
        endcase
        bank_memory[bin % 4][{buffer, state.layer, 4'(bin / 4)}] = word;
      end
    end
  endtask

  // Drive the issues with random gaps of two cycles or more
  initial begin
    candidate_t       state;
    logic             buffer;
    logic [3:0]       tag;
    layer_constants_t constants;
    golden_t          result;
    expected_t        expected;
    longint           start;
    int               seed;
    int               gap;
    logic [3:0]       enable;
    logic [3:0][7:0]  rows;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 256; row++) begin
        bank_memory[bank][row] = $urandom();
      end
    end

    rst_n = 1'b0;
    issue_valid = 1'b0;
    issue_state = '0;
    issue_buffer = 1'b0;
    issue_tag = '0;
    issue_context = '0;
    issue_constants = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    $display("step_pipeline_tb: %0d candidates, seed %0d", CANDIDATES, seed);
    for (int index = 0; index < CANDIDATES; index++) begin
      make_candidate(index, state, buffer, tag, constants);

      // Put the cut at, below or away from the new chi-square
      result = golden(state, buffer, tag, constants);
      case ($urandom_range(3, 0))
        0: constants.cut = result.state.chi2;
        1: constants.cut = result.state.chi2 - 16'd1;
        2: constants.cut = random_unsigned();
        default: constants.cut = 16'hffff;
      endcase
      result = golden(state, buffer, tag, constants);
      if (constants.cut == result.state.chi2) begin
        count_cut_equal++;
      end

      // Note the rows the window must read
      start = window_start(predicted_x(state, constants));
      enable = '0;
      rows = '0;
      for (int j = 0; j < 4; j++) begin
        if (start + j >= 0 && start + j <= 63) begin
          enable[(start + j) % 4] = 1'b1;
          rows[(start + j) % 4] = {buffer, state.layer, 4'((start + j) / 4)};
          if (start + j <= 1 || start + j >= 62) begin
            count_edge_bin++;
          end
        end
      end

      issue_valid = 1'b1;
      issue_state = state;
      issue_buffer = buffer;
      issue_tag = tag;
      issue_context = CONTEXT_BITS'(index % CONTEXTS);
      issue_constants = constants;
      expected.state = result.state;
      expected.context_index = CONTEXT_BITS'(index % CONTEXTS);
      expected.pruned = result.pruned;
      expected.finished = result.finished;
      expected.issue_cycle = cycle;
      expected_queue.push_back(expected);
      enable_queue.push_back(enable);
      row_queue.push_back(rows);
      read_cycle_queue.push_back(cycle + 4);

      if (result.hit) begin
        count_hit++;
        count_lead[result.lead]++;
      end else if (result.dead) begin
        count_dead++;
        count_dead_hit += int'(result.passed_hit);
        count_dead_pruned += int'(result.pruned);
      end else begin
        count_miss++;
      end
      count_tie += int'(result.tie);
      count_chi_clamped += int'(result.chi_clamped);
      if (result.pruned && result.state.misses == 2'd3) begin
        count_pruned_misses++;
      end else if (result.pruned) begin
        count_pruned_chi++;
      end
      count_finished += int'(result.finished);
      for (int clamp = 0; clamp < 9; clamp++) begin
        count_clamp[clamp] += int'(result.clamps[clamp]);
      end

      @(posedge clk);
      #1;
      issue_valid = 1'b0;
      issue_state = 'x;
      issue_constants = 'x;
      case ($urandom_range(9, 0))
        0: gap = $urandom_range(20, 2);
        1, 2: gap = 2;
        default: gap = 1;
      endcase
      repeat (gap) @(posedge clk);
      #1;
      if (index % 10000 == 9999) begin
        $display("step_pipeline_tb: %0d issued, %0d checked, %0d failures", index + 1, checked, failures);
      end
    end
    repeat (LATENCY + 4) @(posedge clk);

    $display("step_pipeline_tb: %0d results checked, %0d failures", checked, failures);
    $display("step_pipeline_tb: %0d hits, %0d misses, %0d ties, %0d clamped increments", count_hit, count_miss, count_tie, count_chi_clamped);
    $display("step_pipeline_tb: %0d pruned by chi-square, %0d by misses, %0d finished, %0d cuts equal to chi-square",
             count_pruned_chi, count_pruned_misses, count_finished, count_cut_equal);
    $display("step_pipeline_tb: %0d dead layers, %0d with a hit at a residual of 0, %0d pruned by chi-square",
             count_dead, count_dead_hit, count_dead_pruned);
    $display("step_pipeline_tb: %0d windows at bins 0, 1, 62 or 63", count_edge_bin);
    $display("step_pipeline_tb: clamps xp %0d, c01p %0d, c00p high %0d low %0d, c11p %0d, k1 %0d, x or t %0d, c11 %0d, chi2 %0d",
             count_clamp[0], count_clamp[1], count_clamp[2], count_clamp[3], count_clamp[4], count_clamp[5], count_clamp[6],
             count_clamp[7], count_clamp[8]);
    for (int clamp = 0; clamp < 9; clamp++) begin
      if (count_clamp[clamp] == 0) begin
        $display("step_pipeline_tb: clamp %0d never acted", clamp);
        failures++;
      end
    end
    if (count_dead == 0 || count_dead_hit == 0 || count_dead_pruned == 0) begin
      $display("step_pipeline_tb: dead layers not covered");
      failures++;
    end
    for (int p = 0; p <= 16; p++) begin
      if (count_lead[p] == 0) begin
        $display("step_pipeline_tb: no hit with p = %0d", p);
        failures++;
      end
    end
    if (failures == 0 && checked == CANDIDATES && expected_queue.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Count cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Check the window reads and every result
  always @(posedge clk) begin
    expected_t expected;
    if (rst_n && read_cycle_queue.size() > 0 && read_cycle_queue[0] == cycle) begin
      void'(read_cycle_queue.pop_front());
      if (bank_read_enable !== enable_queue[0]) begin
        $display("BENCH FAIL: read enables %b, expected %b", bank_read_enable, enable_queue[0]);
        failures++;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (enable_queue[0][bank] && bank_read_row[bank] != row_queue[0][bank]) begin
          $display("BENCH FAIL: bank %0d row %h, expected %h", bank, bank_read_row[bank], row_queue[0][bank]);
          failures++;
        end
      end
      void'(enable_queue.pop_front());
      void'(row_queue.pop_front());
    end else if (rst_n && bank_read_enable !== 4'd0) begin
      $display("BENCH FAIL: read enables %b in cycle %0d without a window", bank_read_enable, cycle);
      failures++;
    end

    if (rst_n && result_valid) begin
      if (expected_queue.size() == 0) begin
        $display("BENCH FAIL: result without an issue");
        failures++;
      end else begin
        expected = expected_queue.pop_front();
        checked++;
        if (cycle - expected.issue_cycle != LATENCY || result_state !== expected.state ||
            result_context !== expected.context_index || result_pruned !== expected.pruned ||
            result_finished !== expected.finished) begin
          failures++;
          if (failures <= 10) begin
            $display("BENCH FAIL: candidate %0d after %0d cycles", checked - 1, cycle - expected.issue_cycle);
            $display("  got      x %0d t %0d c00 %0d c01 %0d c11 %0d chi2 %0d layer %0d misses %0d mask %h context %0d pruned %b finished %b",
                     result_state.x, result_state.t, result_state.c00, result_state.c01, result_state.c11, result_state.chi2,
                     result_state.layer, result_state.misses, result_state.mask, result_context, result_pruned, result_finished);
            $display("  expected x %0d t %0d c00 %0d c01 %0d c11 %0d chi2 %0d layer %0d misses %0d mask %h context %0d pruned %b finished %b",
                     expected.state.x, expected.state.t, expected.state.c00, expected.state.c01, expected.state.c11,
                     expected.state.chi2, expected.state.layer, expected.state.misses, expected.state.mask,
                     expected.context_index, expected.pruned, expected.finished);
          end
        end
      end
    end
  end

  // Stop a hung run
  initial begin
    #(64'd10 * 64'd25 * CANDIDATES);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
