// Simulation model of the IHP two-port 256 x 32 memory

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // Contents start unknown. The BIST ports and the delay inputs are not
  // modelled: BIST mode gives unknown read data.
  reg [31:0] memory [0:255];
  reg [31:0] a_read;
  reg [31:0] b_read;

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

  // Port A: write under the bit mask, read or write through
  always @(posedge A_CLK) begin
    if (A_BIST_EN) begin
      a_read <= 32'bx;
    end else if (A_MEN) begin
      if (A_WEN) begin
        memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end
      if (A_REN && A_WEN) begin
        a_read <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end else if (A_REN) begin
        a_read <= memory[A_ADDR];
      end
    end
  end

  // Port B: the same
  always @(posedge B_CLK) begin
    if (B_BIST_EN) begin
      b_read <= 32'bx;
    end else if (B_MEN) begin
      if (B_WEN) begin
        memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      end
      if (B_REN && B_WEN) begin
        b_read <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
      end else if (B_REN) begin
        b_read <= memory[B_ADDR];
      end
    end
  end

endmodule
