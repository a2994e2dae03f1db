// Kalman step pipeline

module step_pipeline
  import kft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    issue_valid,
  input  candidate_t              issue_state,
  input  logic                    issue_buffer,
  input  logic [3:0]              issue_tag,
  input  logic [CONTEXT_BITS-1:0] issue_context,
  input  layer_constants_t        issue_constants,
  output logic [3:0]              bank_read_enable,
  output logic [3:0][7:0]         bank_read_row,
  input  logic [3:0][31:0]        bank_read_data,
  output logic                    result_valid,
  output candidate_t              result_state,
  output logic [CONTEXT_BITS-1:0] result_context,
  output logic                    result_pruned,
  output logic                    result_finished
);

  // Issues are at least two cycles apart, so every stage register holds its
  // candidate for two cycles. A value is therefore copied only every other
  // stage, and each multiplier serves two products in adjacent cycles.

  // Fields carried from issue to the result
  typedef struct packed {
    logic signed [15:0]      t;
    logic signed [15:0]      xp;
    logic [15:0]             c11p;
    logic [15:0]             chi2;
    logic [15:0]             cut;
    logic [2:0]              layer;
    logic [1:0]              misses;
    logic [7:0]              mask;
    logic [CONTEXT_BITS-1:0] context_index;
  } carried_t;

  typedef struct packed {
    candidate_t              state;
    logic                    buffer;
    logic [3:0]              tag;
    logic [CONTEXT_BITS-1:0] context_index;
    layer_constants_t        constants;
  } stage1_t;

  typedef struct packed {
    carried_t           carried;
    logic signed [15:0] c01;
    logic               buffer;
    logic [3:0]         tag;
    logic [15:0]        resolution;
    logic [15:0]        window;
    logic [24:0]        c00_partial;
  } stage3_t;

  typedef struct packed {
    logic [15:0]        c00p;
    logic signed [15:0] c01p;
    logic [16:0]        variance_sum;
    logic [1:0]         window_offset;
    logic [3:0]         bank_enable;
    logic [3:0][7:0]    bank_row;
  } stage4_t;

  typedef struct packed {
    carried_t    carried;
    logic [3:0]  tag;
    logic [15:0] window;
    logic [4:0]  leading_one;
    logic [15:0] normalized;
    logic [15:0] seed;
  } stage5_t;

  typedef struct packed {
    logic [15:0]        c00p;
    logic signed [15:0] c01p;
    logic [1:0]         window_offset;
    logic [3:0]         bank_enable;
  } stage6_t;

  typedef struct packed {
    carried_t         carried;
    logic [15:0]      window;
    logic [4:0]       leading_one;
    logic [15:0]      seed;
    logic [9:0]       correction;
    logic [3:0]       bank_found;
    logic [3:0]       bank_negative;
    logic [3:0][15:0] bank_magnitude;
  } stage7_t;

  typedef struct packed {
    logic               dead;
    logic               hit;
    logic               negative;
    logic [15:0]        magnitude;
    logic [15:0]        c00p;
    logic signed [15:0] c01p;
  } stage8_t;

  typedef struct packed {
    carried_t    carried;
    logic [4:0]  leading_one;
    logic [15:0] y1;
  } stage9_t;

  typedef struct packed {
    logic               dead;
    logic               hit;
    logic               negative;
    logic [15:0]        magnitude;
    logic [15:0]        c00p;
    logic signed [15:0] c01p;
  } stage10_t;

  typedef struct packed {
    carried_t           carried;
    logic [4:0]         leading_one;
    logic [15:0]        k0;
    logic signed [31:0] k1_product;
  } stage11_t;

  typedef struct packed {
    logic               dead;
    logic [33:0]        chi_product;
    logic               chi_saturated;
    logic signed [16:0] residual;
    logic               hit;
    logic [15:0]        c00p;
    logic signed [15:0] c01p;
  } stage12_t;

  typedef struct packed {
    carried_t    carried;
    logic [15:0] chi_increment;
  } stage13_t;

  typedef struct packed {
    logic               dead;
    logic signed [15:0] x;
    logic [15:0]        c00;
    logic signed [15:0] c01;
    logic [15:0]        chi2;
    logic               hit;
  } stage14_t;

  typedef struct packed {
    logic signed [15:0]      t;
    logic [15:0]             c11;
    logic [2:0]              layer;
    logic [1:0]              misses;
    logic [7:0]              mask;
    logic [CONTEXT_BITS-1:0] context_index;
  } stage15_t;

  // Clamp to 16 bits
  function automatic logic signed [15:0] saturate_signed(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -48'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] saturate_unsigned(input logic signed [47:0] value);
    if (value > 48'sd65535) begin
      return 16'hffff;
    end
    if (value < 48'sd0) begin
      return 16'h0000;
    end
    return value[15:0];
  endfunction

  logic [15:1] valid;

  stage1_t  stage1;
  stage3_t  stage3;
  stage3_t  stage3_next;
  stage4_t  stage4;
  stage4_t  stage4_next;
  stage5_t  stage5;
  stage5_t  stage5_next;
  stage6_t  stage6;
  stage7_t  stage7;
  stage7_t  stage7_next;
  stage8_t  stage8;
  stage8_t  stage8_next;
  logic     window_hit;
  stage9_t  stage9;
  stage9_t  stage9_next;
  stage10_t stage10;
  stage10_t stage10_next;
  stage11_t stage11;
  stage11_t stage11_next;
  stage12_t stage12;
  stage12_t stage12_next;
  stage13_t stage13;
  stage13_t stage13_next;
  stage14_t stage14;
  stage14_t stage14_next;
  stage15_t stage15;
  stage15_t stage15_next;

  logic [15:0]        covariance_operand;
  logic signed [15:0] spacing_operand;
  logic [23:0]        spacing_low;
  logic [23:0]        spacing_high;
  logic [23:0]        covariance_low;
  logic [23:0]        covariance_high;
  logic [20:0]        seed_low;
  logic [20:0]        seed_high;
  logic [15:0]        seed_offset;
  logic [15:0]        newton_a;
  logic [13:0]        newton_b;
  logic [22:0]        newton_low;
  logic [22:0]        newton_high;
  logic [16:0]        gain0_operand;
  logic [16:0]        gain0_operand_next;
  logic [24:0]        gain0_low;
  logic [24:0]        gain0_high;
  logic signed [15:0] gain1_operand;
  logic signed [15:0] gain1_operand_next;
  logic [23:0]        gain1_low;
  logic [23:0]        gain1_high;
  logic [16:0]        update_operand;
  logic [16:0]        update_operand_next;
  logic [24:0]        state_low;
  logic [25:0]        state_high;
  logic [24:0]        cross_low;
  logic [24:0]        cross_high;
  logic [23:0]        variance_low;
  logic [23:0]        variance_high;
  logic               prune;

  // Advance the stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[14:1], issue_valid};
    end
  end

  // Check that no two issues are adjacent
  issue_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(valid[1] && valid[2]));

  // Cycle 1: take the candidate and its layer constants
  pipeline_register #(
    .WIDTH ($bits(stage1_t))
  ) u_stage1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue_valid),
    .d       ({issue_state, issue_buffer, issue_tag, issue_context, issue_constants}),
    .q       (stage1)
  );

  // Cycles 2 and 3: d*t then d*c01
  assign spacing_operand = valid[1] ? stage1.state.t : stage1.state.c01;

  split_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .LOW_WIDTH (8),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b1)
  ) u_spacing_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (valid[1] | valid[2]),
    .a            (stage1.constants.spacing),
    .b            (spacing_operand),
    .low_product  (spacing_low),
    .high_product (spacing_high)
  );

  // Cycles 2 and 3: d2*c11 then d*c11
  assign covariance_operand = valid[1] ? stage1.constants.spacing_square : stage1.constants.spacing;

  split_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .LOW_WIDTH (8),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b0)
  ) u_covariance_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (valid[1] | valid[2]),
    .a            (covariance_operand),
    .b            (stage1.state.c11),
    .low_product  (covariance_low),
    .high_product (covariance_high)
  );

  // Cycle 3: predict x, add d2*c11 to c00, add the noise to c11
  always_comb begin
    logic signed [33:0] x_sum;
    logic [32:0]        c00_sum;
    logic [16:0]        c11_sum;

    x_sum = (34'(stage1.state.x) <<< 8) + $signed({10'd0, spacing_low}) + (34'($signed(spacing_high)) <<< 8);
    c00_sum = {9'd0, stage1.state.c00, 8'd0} + 33'(covariance_low) + {1'b0, covariance_high, 8'd0};

    stage3_next.carried.t = stage1.state.t;
    stage3_next.carried.xp = saturate_signed(48'(x_sum >>> 8));
    c11_sum = {1'b0, stage1.state.c11} + {1'b0, stage1.constants.noise};
    stage3_next.carried.c11p = c11_sum[16] ? 16'hffff : c11_sum[15:0];
    stage3_next.carried.chi2 = stage1.state.chi2;
    stage3_next.carried.cut = stage1.constants.cut;
    stage3_next.carried.layer = stage1.state.layer;
    stage3_next.carried.misses = stage1.state.misses;
    stage3_next.carried.mask = stage1.state.mask;
    stage3_next.carried.context_index = stage1.context_index;
    stage3_next.c01 = stage1.state.c01;
    stage3_next.buffer = stage1.buffer;
    stage3_next.tag = stage1.tag;
    stage3_next.resolution = stage1.constants.resolution;
    stage3_next.window = stage1.constants.window;
    stage3_next.c00_partial = c00_sum[32:8];
  end

  pipeline_register #(
    .WIDTH ($bits(stage3_t))
  ) u_stage3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[2]),
    .d       (stage3_next),
    .q       (stage3)
  );

  // Cycle 4: finish c00p and c01p, form s_sum, address the window
  always_comb begin
    logic signed [33:0] c00_sum;
    logic signed [26:0] c00_predicted;
    logic signed [33:0] c01_sum;
    logic signed [25:0] c01_predicted;
    logic signed [16:0] window_center;
    logic signed [7:0]  window_start;
    logic [7:0]         bin;

    c00_sum = $signed({2'd0, stage3.c00_partial, 7'd0}) + $signed({10'd0, spacing_low}) + (34'($signed(spacing_high)) <<< 8);
    c00_predicted = 27'(c00_sum >>> 7);
    stage4_next.c00p = saturate_unsigned(48'(c00_predicted));
    stage4_next.variance_sum = {1'b0, stage4_next.c00p} + {1'b0, stage3.resolution} + 17'd1;

    c01_sum = (34'(stage3.c01) <<< 8) + $signed({10'd0, covariance_low}) + $signed({2'd0, covariance_high, 8'd0});

    // d*c11 is never negative, so c01p clamps only upwards
    c01_predicted = 26'(c01_sum >>> 8);
    stage4_next.c01p = c01_predicted > 26'sd32767 ? 16'sh7fff : c01_predicted[15:0];

    window_center = 17'(stage3.carried.xp) + 17'sd256;
    window_start = 8'(window_center >>> 9) - 8'sd2;
    stage4_next.window_offset = window_start[1:0];
    for (int bank = 0; bank < 4; bank++) begin
      bin[1:0] = 2'(bank);
      bin[7:2] = window_start[7:2] + 6'(2'(bank) < window_start[1:0]);
      stage4_next.bank_enable[bank] = bin[7:6] == 2'b00;
      stage4_next.bank_row[bank] = {stage3.buffer, stage3.carried.layer, bin[5:2]};
    end
  end

  pipeline_register #(
    .WIDTH ($bits(stage4_t))
  ) u_stage4 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[3]),
    .d       (stage4_next),
    .q       (stage4)
  );

  // Pulse the read enables for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_enable <= '0;
    end else begin
      bank_read_enable <= valid[3] ? stage4_next.bank_enable : 4'd0;
    end
  end

  assign bank_read_row = stage4.bank_row;

  // Cycle 5: leading one of s_sum, normalization and seed
  reciprocal_seed u_reciprocal_seed (
    .variance_sum        (stage4.variance_sum),
    .leading_one                (stage5_next.leading_one),
    .normalized          (stage5_next.normalized),
    .seed                (stage5_next.seed)
  );

  assign stage5_next.carried = stage3.carried;
  assign stage5_next.tag = stage3.tag;
  assign stage5_next.window = stage3.window;

  pipeline_register #(
    .WIDTH ($bits(stage5_t))
  ) u_stage5 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[4]),
    .d       (stage5_next),
    .q       (stage5)
  );

  // Cycle 6: y0 times the ten low bits of n, as a table holds the rest
  split_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (10),
    .LOW_WIDTH (5),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b0)
  ) u_seed_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (valid[5]),
    .a            (stage5.seed),
    .b            (stage5.normalized[9:0]),
    .low_product  (seed_low),
    .high_product (seed_high)
  );

  pipeline_register #(
    .WIDTH ($bits(stage6_t))
  ) u_stage6 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[5]),
    .d       ({stage4.c00p, stage4.c01p, stage4.window_offset, stage4.bank_enable}),
    .q       (stage6)
  );

  // Cycle 7: e and the Newton correction, residuals of the four bins
  seed_table u_offset_table (
    .index  (stage5.normalized[15:10]),
    .seed   (),
    .offset (seed_offset)
  );

  always_comb begin
    logic [25:0]        e_sum;
    logic signed [16:0] difference;
    logic [31:0]        word;

    // 131072 - e lies within 65536 +- 512 for every s_sum, so only the low
    // ten bits of e are kept. The correction is 65535 - e.
    e_sum = 26'(seed_low) + {seed_high, 5'd0} + {seed_offset, 10'd0};
    stage7_next.correction = ~e_sum[25:16];

    for (int bank = 0; bank < 4; bank++) begin
      word = bank_read_data[bank];
      difference = 17'($signed(word[15:0])) - 17'(stage5.carried.xp);
      stage7_next.bank_found[bank] = stage6.bank_enable[bank] && word[31] && word[30:27] == stage5.tag;
      stage7_next.bank_negative[bank] = difference[16];
      stage7_next.bank_magnitude[bank] = (difference[15:0] ^ {16{difference[16]}}) + 16'(difference[16]);
    end

    stage7_next.carried = stage5.carried;
    stage7_next.window = stage5.window;
    stage7_next.leading_one = stage5.leading_one;
    stage7_next.seed = stage5.seed;
  end

  pipeline_register #(
    .WIDTH ($bits(stage7_t))
  ) u_stage7 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[6]),
    .d       (stage7_next),
    .q       (stage7)
  );

  // Cycle 8: nearest hit
  nearest_hit u_nearest_hit (
    .found         (stage7.bank_found),
    .magnitude     (stage7.bank_magnitude),
    .negative      (stage7.bank_negative),
    .window_offset (stage6.window_offset),
    .window        (stage7.window),
    .hit           (window_hit),
    .hit_magnitude (stage8_next.magnitude),
    .hit_negative  (stage8_next.negative)
  );

  // A layer with a window of 0 is dead: it takes no hit and counts no miss
  assign stage8_next.dead = stage7.window == 16'd0;
  assign stage8_next.hit = window_hit && !stage8_next.dead;

  assign stage8_next.c00p = stage6.c00p;
  assign stage8_next.c01p = stage6.c01p;

  pipeline_register #(
    .WIDTH ($bits(stage8_t))
  ) u_stage8 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[7]),
    .d       (stage8_next),
    .q       (stage8)
  );

  // Cycles 8 and 9: y0*(65535 - e) then |res|*|res|
  assign newton_a = valid[7] ? stage7.seed : {3'd0, stage8.magnitude[12:0]};
  assign newton_b = valid[7] ? 14'($signed(stage7.correction)) : {1'b0, stage8.magnitude[12:0]};

  split_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (14),
    .LOW_WIDTH (7),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b1)
  ) u_newton_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (valid[7] | valid[8]),
    .a            (newton_a),
    .b            (newton_b),
    .low_product  (newton_low),
    .high_product (newton_high)
  );

  // Cycle 9: y1, which never exceeds 65532, so it needs no clamp
  always_comb begin
    logic signed [33:0] y1_sum;

    y1_sum = $signed({11'd0, newton_low}) + (34'($signed(newton_high)) <<< 7) + $signed({2'd0, stage7.seed, stage7.seed});
    stage9_next.y1 = y1_sum[31:16];
    stage9_next.carried = stage7.carried;
    stage9_next.leading_one = stage7.leading_one;
  end

  pipeline_register #(
    .WIDTH ($bits(stage9_t))
  ) u_stage9 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[8]),
    .d       (stage9_next),
    .q       (stage9)
  );

  // Cycle 10: carry the hit
  always_comb begin
    stage10_next.dead = stage8.dead;
    stage10_next.hit = stage8.hit;
    stage10_next.negative = stage8.negative;
    stage10_next.magnitude = stage8.magnitude;
    stage10_next.c00p = stage8.c00p;
    stage10_next.c01p = stage8.c01p;
  end

  pipeline_register #(
    .WIDTH ($bits(stage10_t))
  ) u_stage10 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[9]),
    .d       (stage10_next),
    .q       (stage10)
  );

  // Cycles 9 and 10: load c00p and c01p, then the two halves of res*res
  always_comb begin
    logic [4:0]  shift;
    logic [25:0] residual_square;

    // Normalize c00p like s_sum, so k0 becomes a fixed slice of its product.
    // It stays below s_sum, so it keeps 17 bits.
    shift = 5'd16 - stage7.leading_one;
    residual_square = 26'(newton_low) + {newton_high[18:0], 7'd0};
    if (valid[8]) begin
      gain0_operand_next = {1'b0, stage8.c00p} << shift;
      gain1_operand_next = stage8.c01p;
    end else begin
      gain0_operand_next = {1'b0, residual_square[15:0]};
      gain1_operand_next = {6'd0, residual_square[25:16]};
    end
  end

  pipeline_register #(
    .WIDTH (33)
  ) u_gain_operands (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[8] | valid[9]),
    .d       ({gain0_operand_next, gain1_operand_next}),
    .q       ({gain0_operand, gain1_operand})
  );

  // Cycles 10 and 11: c00p*y1 then the low half of res*res*y1

  split_multiplier #(
    .A_WIDTH   (17),
    .B_WIDTH   (16),
    .LOW_WIDTH (8),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b0)
  ) u_gain0_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (valid[9] | valid[10]),
    .a            (gain0_operand),
    .b            (stage9.y1),
    .low_product  (gain0_low),
    .high_product (gain0_high)
  );

  // Cycles 10 and 11: c01p*y1 then the high half of res*res*y1

  split_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .LOW_WIDTH (8),
    .A_SIGNED  (1'b1),
    .B_SIGNED  (1'b0)
  ) u_gain1_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (valid[9] | valid[10]),
    .a            (gain1_operand),
    .b            (stage9.y1),
    .low_product  (gain1_low),
    .high_product (gain1_high)
  );

  // Cycle 11: k0 and the product for k1, both zero without a hit
  always_comb begin
    logic [32:0]        k0_sum;
    logic signed [31:0] k1_sum;

    // k0 never exceeds 65535, so it needs no clamp
    k0_sum = 33'(gain0_low) + {gain0_high, 8'd0};
    k1_sum = 32'($signed(gain1_low)) + (32'($signed(gain1_high)) <<< 8);
    stage11_next.k0 = stage10.hit ? k0_sum[31:16] : 16'd0;
    stage11_next.k1_product = stage10.hit ? k1_sum : 32'sd0;
    stage11_next.carried = stage9.carried;
    stage11_next.leading_one = stage9.leading_one;
  end

  pipeline_register #(
    .WIDTH ($bits(stage11_t))
  ) u_stage11 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[10]),
    .d       (stage11_next),
    .q       (stage11)
  );

  // Cycle 12: res*res*y1 and the signed residual
  always_comb begin
    logic [41:0] chi_sum;

    chi_sum = 42'(gain0_low) + {9'd0, gain0_high, 8'd0} + {8'd0, gain1_low[17:0], 16'd0} + {gain1_high[17:0], 24'd0};
    stage12_next.chi_product = chi_sum[41:8];

    // A residual of 8192 or more saturates the increment for any s_sum
    stage12_next.chi_saturated = |stage10.magnitude[15:13];
    stage12_next.residual = stage10.negative ? -$signed({1'b0, stage10.magnitude}) : $signed({1'b0, stage10.magnitude});
    stage12_next.dead = stage10.dead;
    stage12_next.hit = stage10.hit;
    stage12_next.c00p = stage10.c00p;
    stage12_next.c01p = stage10.c01p;
  end

  pipeline_register #(
    .WIDTH ($bits(stage12_t))
  ) u_stage12 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[11]),
    .d       (stage12_next),
    .q       (stage12)
  );

  // Cycle 13: chi-square increment
  always_comb begin
    logic [33:0] chi_shifted;

    chi_shifted = stage12.chi_product >> stage11.leading_one;
    if (stage12.chi_saturated || |chi_shifted[33:16]) begin
      stage13_next.chi_increment = 16'hffff;
    end else begin
      stage13_next.chi_increment = chi_shifted[15:0];
    end
    stage13_next.carried = stage11.carried;
  end

  pipeline_register #(
    .WIDTH ($bits(stage13_t))
  ) u_stage13 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[12]),
    .d       (stage13_next),
    .q       (stage13)
  );

  // Cycles 12 and 13: load k0, then form k1
  always_comb begin
    logic signed [31:0] k1_shifted;

    k1_shifted = (stage11.k1_product >>> 1) >>> stage11.leading_one;
    if (valid[11]) begin
      update_operand_next = {1'b0, stage11.k0};
    end else begin
      update_operand_next = 17'(saturate_signed(48'(k1_shifted)));
    end
  end

  pipeline_register #(
    .WIDTH (17)
  ) u_update_operand (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[11] | valid[12]),
    .d       (update_operand_next),
    .q       (update_operand)
  );

  // Cycles 13 and 14: k0*res then k1*res, and k0*c01p then k1*c01p

  split_multiplier #(
    .A_WIDTH   (17),
    .B_WIDTH   (17),
    .LOW_WIDTH (8),
    .A_SIGNED  (1'b1),
    .B_SIGNED  (1'b1)
  ) u_state_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (valid[12] | valid[13]),
    .a            (update_operand),
    .b            (stage12.residual),
    .low_product  (state_low),
    .high_product (state_high)
  );

  split_multiplier #(
    .A_WIDTH   (17),
    .B_WIDTH   (16),
    .LOW_WIDTH (8),
    .A_SIGNED  (1'b1),
    .B_SIGNED  (1'b1)
  ) u_cross_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (valid[12] | valid[13]),
    .a            (update_operand),
    .b            (stage12.c01p),
    .low_product  (cross_low),
    .high_product (cross_high)
  );

  // Cycle 13: k0*c00p
  split_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .LOW_WIDTH (8),
    .A_SIGNED  (1'b0),
    .B_SIGNED  (1'b0)
  ) u_variance_multiplier (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (valid[12]),
    .a            (stage11.k0),
    .b            (stage12.c00p),
    .low_product  (variance_low),
    .high_product (variance_high)
  );

  // Cycle 14: update x, c00, c01 and chi2
  always_comb begin
    logic signed [35:0] x_sum;
    logic signed [33:0] c00_sum;
    logic signed [35:0] c01_sum;
    logic [16:0]        chi2_sum;

    // Subtracting the product from value * 2**16 + 65535 floors the
    // product before the difference, as the step defines it. The new c01
    // lies between c01p and zero, so it needs no clamp.
    x_sum = (36'(stage13.carried.xp) <<< 16) + 36'($signed(state_low)) + (36'($signed(state_high)) <<< 8);
    c00_sum = $signed({2'd0, stage12.c00p, 16'hffff}) - $signed({10'd0, variance_low}) - $signed({2'd0, variance_high, 8'd0});
    c01_sum = (36'(stage12.c01p) <<< 16) + 36'sd65535 - 36'($signed(cross_low)) - (36'($signed(cross_high)) <<< 8);
    chi2_sum = {1'b0, stage13.carried.chi2} + {1'b0, stage13.chi_increment};

    stage14_next.x = saturate_signed(48'(x_sum >>> 16));
    stage14_next.c00 = c00_sum[31:16];
    stage14_next.c01 = c01_sum[31:16];
    stage14_next.chi2 = chi2_sum[16] ? 16'hffff : chi2_sum[15:0];
    stage14_next.dead = stage12.dead;
    stage14_next.hit = stage12.hit;
  end

  pipeline_register #(
    .WIDTH ($bits(stage14_t))
  ) u_stage14 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[13]),
    .d       (stage14_next),
    .q       (stage14)
  );

  // Cycle 15: update t and c11, count misses, prune
  always_comb begin
    logic signed [35:0] t_sum;
    logic signed [35:0] c11_sum;

    t_sum = (36'(stage13.carried.t) <<< 15) + 36'($signed(state_low)) + (36'($signed(state_high)) <<< 8);
    c11_sum = $signed({5'd0, stage13.carried.c11p, 15'h7fff}) - 36'($signed(cross_low)) - (36'($signed(cross_high)) <<< 8);

    stage15_next.t = saturate_signed(48'(t_sum >>> 15));
    stage15_next.c11 = saturate_unsigned(48'(c11_sum >>> 15));
    stage15_next.layer = stage13.carried.layer + 3'd1;
    stage15_next.misses = stage14.hit || stage14.dead ? stage13.carried.misses : stage13.carried.misses + 2'd1;
    stage15_next.mask = stage13.carried.mask | (8'(stage14.hit) << stage13.carried.layer);
    stage15_next.context_index = stage13.carried.context_index;

    prune = stage14.chi2 > stage13.carried.cut || stage15_next.misses == 2'd3;
  end

  pipeline_register #(
    .WIDTH ($bits(stage15_t))
  ) u_stage15 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[14]),
    .d       (stage15_next),
    .q       (stage15)
  );

  // Flag the prune and the finish
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pruned <= 1'b0;
      result_finished <= 1'b0;
    end else begin
      result_pruned <= valid[14] && prune;
      result_finished <= valid[14] && !prune && stage13.carried.layer == 3'd7;
    end
  end

  // Cycle 16: result, from the last two stages
  assign result_valid = valid[15];
  assign result_context = stage15.context_index;
  assign result_state.x = stage14.x;
  assign result_state.t = stage15.t;
  assign result_state.c00 = stage14.c00;
  assign result_state.c01 = stage14.c01;
  assign result_state.c11 = stage15.c11;
  assign result_state.chi2 = stage14.chi2;
  assign result_state.layer = stage15.layer;
  assign result_state.misses = stage15.misses;
  assign result_state.mask = stage15.mask;

endmodule
