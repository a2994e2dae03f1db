// Simulation model of the sky130 1RW+1R 256 x 32 memory

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  // Contents start unknown
  reg [31:0] memory [0:255];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [7:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [7:0]  address1;

  // Register the inputs at the rising edge, write and read at the falling
  // edge. Read data is lost soon after the next rising edge, which is
  // modelled as unknown from that edge on.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      select0 <= !csb0;
      write0 <= !web0;
      mask0 <= wmask0;
      address0 <= addr0;
      data0 <= din0;
      dout0 <= 32'bx;
    end else if (select0 && write0) begin
      if (mask0[0]) memory[address0][7:0] <= data0[7:0];
      if (mask0[1]) memory[address0][15:8] <= data0[15:8];
      if (mask0[2]) memory[address0][23:16] <= data0[23:16];
      if (mask0[3]) memory[address0][31:24] <= data0[31:24];
    end else if (select0) begin
      dout0 <= memory[address0];
    end
  end

  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      select1 <= !csb1;
      address1 <= addr1;
      dout1 <= 32'bx;
    end else if (select1) begin
      dout1 <= memory[address1];
    end
  end

endmodule
