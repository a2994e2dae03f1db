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
  logic        square_valid;
  logic [2:0]  square_load_layer;
  logic [2:0]  square_layer;
  logic        square_load_saturate;
  logic        square_saturate;
  logic [11:0] square_input;
  logic [11:0] square_high;
  logic [11:0] square_cross;
  logic [4:0]  square_low;
  logic [15:0] square_sum;
  logic [15:0] square_value;

  // Square the spacing over three stages
  // A spacing of 4096 or more squares to 65536 or more after the shift, so
  // only the low 12 bits are multiplied and the rest saturates. The spacing
  // is copied first, away from the load of the store, and its halves are
  // multiplied in the second stage and summed in the third.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_load <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      square_load <= write_valid && write_address[2:0] == CONST_SPACING;
      square_valid <= square_load;
    end
  end

  always_ff @(posedge clk) begin
    square_load_layer <= write_address[5:3];
    square_load_saturate <= |write_value[15:12];
    square_input <= write_value[11:0];
    square_layer <= square_load_layer;
    square_saturate <= square_load_saturate;
    square_high <= square_input[11:6] * square_input[11:6];
    square_cross <= square_input[11:6] * square_input[5:0];
    square_low <= 5'((12'(square_input[5:0]) * 12'(square_input[5:0])) >> 7);
  end

  // Sum the products from bit 8
  // Below bit 8 only the cross product's bit 0 (at bit 7) and the low
  // product's bits 7:0 remain, so their carry into bit 8 is one AND.
  assign square_sum = {square_high, 4'd0} + 16'(square_cross[11:1]) + 16'(square_low[4:1])
    + 16'(square_cross[0] && square_low[0]);
  assign square_value = square_saturate ? 16'hffff : square_sum;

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
