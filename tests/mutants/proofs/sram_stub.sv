// Bank stub for the clear proofs

module sram_2port_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  // Leave the read data open, since no clear property reads it
  assign read_data = 32'd0;

endmodule
