// Simulation model of the sky130 two-input multiplexer

module sky130_fd_sc_hd__mux2_1 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule
