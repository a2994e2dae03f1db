// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic released;

  // Assert at once, release on the clock
  synchronizer u_release (
    .clk     (clk),
    .reset_n (reset_in_n),
    .d       (1'b1),
    .q       (released)
  );

  // Pass the pin reset through while shifting
  assign reset_out_n = test_mode ? reset_in_n : released;

endmodule
