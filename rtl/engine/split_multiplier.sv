// Multiplier first stage with registered partial products

module split_multiplier #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int LOW_WIDTH = 8,
  parameter bit A_SIGNED  = 1'b0,
  parameter bit B_SIGNED  = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 enable,
  input  logic [A_WIDTH-1:0]                   a,
  input  logic [B_WIDTH-1:0]                   b,
  output logic [A_WIDTH+LOW_WIDTH-1:0]         low_product,
  output logic [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high_product
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH:0]              a_extended;
  logic signed [LOW_WIDTH:0]            b_low;
  logic signed [HIGH_WIDTH:0]           b_high;
  logic signed [A_WIDTH+LOW_WIDTH+1:0]  low_full;
  logic signed [A_WIDTH+HIGH_WIDTH+1:0] high_full;

  // Extend the operands by their signedness
  assign a_extended = {A_SIGNED & a[A_WIDTH-1], a};
  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]};

  // Form the two partial products
  assign low_full = a_extended * b_low;
  assign high_full = a_extended * b_high;

  // Hold them for the second stage
  pipeline_register #(
    .WIDTH (A_WIDTH + LOW_WIDTH + A_WIDTH + HIGH_WIDTH)
  ) u_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .d       ({low_full[A_WIDTH+LOW_WIDTH-1:0], high_full[A_WIDTH+HIGH_WIDTH-1:0]}),
    .q       ({low_product, high_product})
  );

endmodule
