// Two-port 256 x 32 memory, sky130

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

  logic [31:0] macro_read_data;
  logic        read_pending;
  logic        read_data_clk;

  // Port 1 reads, port 0 writes
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // Mark the cycle after a read
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  // Clock the read data only after a read
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  // The macro drives read data after the falling edge and lets it go soon
  // after the next rising edge, so capture it at that rising edge. This gives
  // the same latency as the IHP wrapper.
  always_ff @(posedge read_data_clk) begin
    read_data <= macro_read_data;
  end

  // The macro has no collision handling
  same_address : assert property (@(posedge clk)
    !(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address));

endmodule
