// Port trace of the top

module port_probe (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        rst_link_n,
  input logic        link0_ready,
  input logic        link1_ready,
  input logic        seed_ready,
  input logic [31:0] track_data,
  input logic        track_valid,
  input logic [19:0] scan_out
);

  longint cycle = 0;

  // Print every output in every core cycle
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    $display("P %0d %b%b %b%b%b %b %h %h", cycle, rst_core_n, rst_link_n, link0_ready, link1_ready, seed_ready,
      track_valid, track_data, scan_out);
  end

endmodule

bind tracker_tb port_probe u_port_probe (.*);
