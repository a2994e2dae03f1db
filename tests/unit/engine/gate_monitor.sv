// Clock gate monitor

`timescale 1ns / 1ps

package gate_monitor_pkg;
  int gates = 0;
  int gates_stopped = 0;
  int gates_running = 0;
  int violations = 0;
  bit report = 1'b0;
endpackage

module gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic enable_at_edge = 1'b0;
  logic armed = 1'b0;
  logic seen_stopped = 1'b0;
  logic seen_running = 1'b0;
  logic reported = 1'b0;
  int   edges = 0;

  initial gate_monitor_pkg::gates++;

  // Take the enable that the latch holds over the high phase
  always @(posedge clk) enable_at_edge = enable;

  always @(posedge gated_clk) edges++;

  // Count the gated edges of each high phase against the enable
  // In functional mode a disabled gate gives no edge and an enabled one exactly one.
  always @(negedge clk) begin
    if (armed && test_enable == 1'b0) begin
      if (edges != int'(enable_at_edge)) begin
        gate_monitor_pkg::violations++;
        if (gate_monitor_pkg::violations <= 10) begin
          $display("ERROR at %0t: %m gave %0d edges with enable %0b", $time, edges, enable_at_edge);
        end
      end else if (!enable_at_edge && !seen_stopped) begin
        seen_stopped = 1'b1;
        gate_monitor_pkg::gates_stopped++;
      end else if (enable_at_edge && !seen_running) begin
        seen_running = 1'b1;
        gate_monitor_pkg::gates_running++;
      end
    end
    edges = 0;
    armed = 1'b1;

    // Name a gate that was never seen both ways
    if (gate_monitor_pkg::report && !reported) begin
      reported = 1'b1;
      if (!seen_stopped) $display("clock gates: %m never seen stopped");
      if (!seen_running) $display("clock gates: %m never seen running");
    end
  end

endmodule

bind clock_gate gate_monitor u_gate_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
