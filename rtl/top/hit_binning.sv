// Hit binning and link 1 priority

module hit_binning
  import kft_pkg::*;
(
  input  logic        clk,
  input  logic        clear,
  input  logic        hit_valid,
  input  logic        hit_link,
  input  logic [2:0]  hit_layer,
  input  logic [15:0] hit_position,
  input  logic        map_buffer,
  input  logic [3:0]  map_tag,
  output logic        hit_write,
  output logic [1:0]  hit_bank,
  output logic [7:0]  hit_address,
  output logic [31:0] hit_data
);

  logic [LAYERS*BINS-1:0] link1_hits;
  logic [5:0]             bin;
  logic [8:0]             bin_index;

  // Find the bin of the position
  assign bin = hit_position[14:9];
  assign bin_index = {hit_layer, bin};

  // Keep link 1 hits against later link 0 hits
  assign hit_write = hit_valid && (hit_link || !link1_hits[bin_index]);

  // The bits need no reset because every map start clears them before the first hit.
  always_ff @(posedge clk) begin
    if (clear) begin
      link1_hits <= '0;
    end else if (hit_valid && hit_link) begin
      link1_hits[bin_index] <= 1'b1;
    end
  end

  // Form the bank row and bin word
  assign hit_bank = bin[1:0];
  assign hit_address = {map_buffer, hit_layer, bin[5:2]};
  assign hit_data = {1'b1, map_tag, 11'b0, hit_position};

endmodule
