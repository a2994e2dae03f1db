// Two-stage synchronizer, IHP SG13G2

module synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  sg13g2_dfrbp_1 u_first (
    .CLK     (clk),
    .RESET_B (reset_n),
    .D       (d),
    .Q       (first_stage),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_second (
    .CLK     (clk),
    .RESET_B (reset_n),
    .D       (first_stage),
    .Q       (q),
    .Q_N     ()
  );

endmodule
