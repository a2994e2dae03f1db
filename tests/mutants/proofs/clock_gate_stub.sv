// Clock gate stub for the ungated proofs

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Leave the gated clock unused, since each register takes the enable
  assign gated_clk = clk;

endmodule
