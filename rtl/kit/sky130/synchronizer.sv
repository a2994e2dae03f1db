// Two-stage synchronizer, sky130

module synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  sky130_fd_sc_hd__dfrtp_1 u_first (
    .CLK     (clk),
    .RESET_B (reset_n),
    .D       (d),
    .Q       (first_stage)
  );

  sky130_fd_sc_hd__dfrtp_1 u_second (
    .CLK     (clk),
    .RESET_B (reset_n),
    .D       (first_stage),
    .Q       (q)
  );

endmodule
