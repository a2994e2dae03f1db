// Simulation model of the IHP flip-flop with asynchronous reset

module sg13g2_dfrbp_1 (
  output reg Q,
  output     Q_N,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule
