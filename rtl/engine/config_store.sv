// Layer constant store

module config_store
  import kft_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [5:0]       write_address,
  input  logic [15:0]      write_value,
  input  logic [2:0]       read_layer,
  output layer_constants_t read_constants,
  output layer_constants_t first_constants
);

  layer_constants_t [LAYERS-1:0] layer_table;

  logic        square_load;
  logic        square_multiply;
  logic        square_valid;
  logic [2:0]  square_load_layer;
  logic [2:0]  square_multiply_layer;
  logic [2:0]  square_layer;
  logic        square_load_saturate;
  logic        square_multiply_saturate;
  logic        square_saturate;
  logic [11:0] square_input;
  logic [11:0] square_high;
  logic [8:0]  square_cross_high;
  logic [8:0]  square_cross_low;
  logic [4:0]  square_low;
  logic [15:0] square_upper;
  logic [7:0]  square_lower;
  logic [15:0] square_value;

  // Square the spacing over four stages
  // A spacing of 4096 or more squares to 65536 or more after the shift, so
  // only its low 12 bits are multiplied and the rest saturates. The spacing
  // is copied away from the load of the store, split into 6-bit halves, and
  // the cross product of the halves is split once more, so each stage is a
  // small product or one sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_load <= 1'b0;
      square_multiply <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      square_load <= write_valid && write_address[2:0] == CONST_SPACING;
      square_multiply <= square_load;
      square_valid <= square_multiply;
    end
  end

  // Clock each stage only when a spacing passes it
  // The stages see the write bus every cycle, and only a spacing write is
  // squared, so their registers and products stay still between writes.
  pipeline_register #(
    .WIDTH (16)
  ) u_square_load_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_valid && write_address[2:0] == CONST_SPACING),
    .d       ({write_address[5:3], |write_value[15:12], write_value[11:0]}),
    .q       ({square_load_layer, square_load_saturate, square_input})
  );

  pipeline_register #(
    .WIDTH (39)
  ) u_square_multiply_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (square_load),
    .d       ({square_load_layer,
               square_load_saturate,
               12'(square_input[11:6]) * 12'(square_input[11:6]),
               9'(square_input[11:6]) * 9'(square_input[5:3]),
               9'(square_input[11:6]) * 9'(square_input[2:0]),
               5'((12'(square_input[5:0]) * 12'(square_input[5:0])) >> 7)}),
    .q       ({square_multiply_layer, square_multiply_saturate, square_high, square_cross_high, square_cross_low, square_low})
  );

  pipeline_register #(
    .WIDTH (28)
  ) u_square_sum_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (square_multiply),
    .d       ({square_multiply_layer,
               square_multiply_saturate,
               {square_high, 4'd0} + {5'd0, square_cross_high, 2'd0},
               8'(square_cross_low[8:1]) + 8'(square_low[4:1]) + 8'(square_cross_low[0] && square_low[0])}),
    .q       ({square_layer, square_saturate, square_upper, square_lower})
  );

  // Sum the products from bit 8
  // Below bit 8 only the cross product's bit 0 (at bit 7) and the low
  // product's bits 7:0 remain, so their carry into bit 8 is one AND.
  assign square_value = square_saturate ? 16'hffff : square_upper + 16'(square_lower);

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [4:0]       entry_enable;
    logic [4:0]       entry_clk;
    logic [4:0][15:0] entry_value;
    logic             square_enable;
    logic             square_clk;
    logic [15:0]      square_entry;

    // Store the five written constants
    for (genvar index = 0; index < 5; index++) begin : g_constant
      assign entry_enable[index] = write_valid && write_address == {3'(layer), 3'(index)};

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[index])
      );

      always_ff @(posedge entry_clk[index]) begin
        entry_value[index] <= write_value;
      end
    end

    // Store the squared spacing
    assign square_enable = square_valid && square_layer == 3'(layer);

    clock_gate u_square_gate (
      .clk         (clk),
      .enable      (square_enable),
      .test_enable (scan_en),
      .gated_clk   (square_clk)
    );

    always_ff @(posedge square_clk) begin
      square_entry <= square_value;
    end

    assign layer_table[layer].spacing = entry_value[CONST_SPACING];
    assign layer_table[layer].spacing_square = square_entry;
    assign layer_table[layer].noise = entry_value[CONST_NOISE];
    assign layer_table[layer].resolution = entry_value[CONST_RESOLUTION];
    assign layer_table[layer].window = entry_value[CONST_WINDOW];
    assign layer_table[layer].cut = entry_value[CONST_CUT];
  end

  // Read the stepped layer and the first layer
  assign read_constants = layer_table[read_layer];
  assign first_constants = layer_table[0];

endmodule
