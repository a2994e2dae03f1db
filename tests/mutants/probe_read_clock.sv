// Memory read data trace

module probe_read_clock (
  input logic        clk,
  input logic        read_enable,
  input logic [7:0]  read_address,
  input logic [31:0] macro_read_data,
  input logic [31:0] read_data
);

  logic   last_read = 1'b0;
  longint reads = 0;
  longint adjacent_reads = 0;

  // Print the macro output and the captured word when they change
  always @(macro_read_data) $display("I %m %0t macro %h", $time, macro_read_data);
  always @(read_data) $display("I %m %0t data %h", $time, read_data);

  // Count reads in two cycles in a row
  always @(posedge clk) begin
    if (read_enable === 1'b1) reads++;
    if (read_enable === 1'b1 && last_read) adjacent_reads++;
    last_read <= read_enable === 1'b1;
  end

  final $display("I %m reads %0d, in the cycle after a read %0d", reads, adjacent_reads);

endmodule

bind sram_2port_256x32 probe_read_clock u_probe_read_clock (.*);
