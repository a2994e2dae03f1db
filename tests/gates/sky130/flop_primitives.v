// Flop primitives of the sky130 cells for Verilator

// In Verilator the kit's sequential primitives become blocking assignments, so
// a flop can take the value that another flop takes at the same clock edge.
// These modules stand in for the three flop primitives with non-blocking
// updates. Read ahead of primitives.v, they are kept and the kit's own are
// dropped as duplicates (MODDUP). Every cell, latch and gate stays the kit's.

module sky130_fd_sc_hd__udp_dff$P (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (Q, D, CLK, RESET);
  output reg Q;
  input D, CLK, RESET;

  always @(posedge CLK or posedge RESET) begin
    if (RESET) Q <= 1'b0;
    else Q <= D;
  end
endmodule

module sky130_fd_sc_hd__udp_dff$PS (Q, D, CLK, SET);
  output reg Q;
  input D, CLK, SET;

  always @(posedge CLK or posedge SET) begin
    if (SET) Q <= 1'b1;
    else Q <= D;
  end
endmodule
