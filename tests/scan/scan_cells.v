// Scan register and memory models for shifting

// The kit's registers switch in zero time without timing, while a clock
// through a clock gate or the link clock mux arrives some delta cycles late.
// These models give Q a 100 ps delay so that every register of a chain samples
// its neighbour's old value, as the timed layout does. The next state follows
// the Liberty function of each cell.
`timescale 1ns/10ps

`define SCAN_NEXT (SCE === 1'b1 ? SCD : SCE === 1'b0 ? D : (SCD === D ? D : 1'bx))

module sg13g2_sdfrbpq_1 (output reg Q, input CLK, D, RESET_B, SCD, SCE);
  always @(posedge CLK or negedge RESET_B)
    Q <= #0.1 (RESET_B === 1'b0) ? 1'b0 : (RESET_B === 1'b1) ? `SCAN_NEXT : 1'bx;
endmodule

module sg13g2_sdfrbpq_2 (output reg Q, input CLK, D, RESET_B, SCD, SCE);
  always @(posedge CLK or negedge RESET_B)
    Q <= #0.1 (RESET_B === 1'b0) ? 1'b0 : (RESET_B === 1'b1) ? `SCAN_NEXT : 1'bx;
endmodule

module sg13g2_sdfrbp_1 (output reg Q, output Q_N, input CLK, D, RESET_B, SCD, SCE);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    Q <= #0.1 (RESET_B === 1'b0) ? 1'b0 : (RESET_B === 1'b1) ? `SCAN_NEXT : 1'bx;
endmodule

module sg13g2_sdfrbp_2 (output reg Q, output Q_N, input CLK, D, RESET_B, SCD, SCE);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    Q <= #0.1 (RESET_B === 1'b0) ? 1'b0 : (RESET_B === 1'b1) ? `SCAN_NEXT : 1'bx;
endmodule

// Set wins when set and reset are both low, as the Liberty's clear_preset_var1 gives
module sg13g2_sdfbbp_1 (output reg Q, output Q_N, input CLK, D, RESET_B, SCD, SCE, SET_B);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (SET_B === 1'b0)
      Q <= #0.1 1'b1;
    else if (RESET_B === 1'b0)
      Q <= #0.1 1'b0;
    else if (RESET_B !== 1'b1 || SET_B !== 1'b1)
      Q <= #0.1 1'bx;
    else
      Q <= #0.1 `SCAN_NEXT;
endmodule

// Hit map memory, a black box: its read data is unknown and no chain passes it
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM,
  input         B_CLK, B_MEN, B_WEN, B_REN, B_DLY,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN, B_BM,
  output [31:0] B_DOUT,
  input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN, B_BIST_BM
);
  assign A_DOUT = 'x;
  assign B_DOUT = 'x;
endmodule
