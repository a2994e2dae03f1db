// Engine pin registers and resets

module probe_engine_pins (
  input logic       clk_core,
  input logic [3:0] boundary_reset_n,
  input logic [3:0] engine_ready
);

  longint cycle = 0;

  // Print the pin registers of every engine in every core cycle
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    $display("I %0d e0 %b %b%b%b%b %b%b %b", cycle, boundary_reset_n[0], u_engine0.rst_n, u_engine0.wbus_valid_q, u_engine0.evt_close_q, u_engine0.evt_release_q, u_engine0.evt_ready, u_engine0.evt_free, engine_ready[0]);
    $display("I %0d e1 %b %b%b%b%b %b%b %b", cycle, boundary_reset_n[1], u_engine1.rst_n, u_engine1.wbus_valid_q, u_engine1.evt_close_q, u_engine1.evt_release_q, u_engine1.evt_ready, u_engine1.evt_free, engine_ready[1]);
    $display("I %0d e2 %b %b%b%b%b %b%b %b", cycle, boundary_reset_n[2], u_engine2.rst_n, u_engine2.wbus_valid_q, u_engine2.evt_close_q, u_engine2.evt_release_q, u_engine2.evt_ready, u_engine2.evt_free, engine_ready[2]);
    $display("I %0d e3 %b %b%b%b%b %b%b %b", cycle, boundary_reset_n[3], u_engine3.rst_n, u_engine3.wbus_valid_q, u_engine3.evt_close_q, u_engine3.evt_release_q, u_engine3.evt_ready, u_engine3.evt_free, engine_ready[3]);
  end

endmodule

bind tracker probe_engine_pins u_probe_engine_pins (.*);
