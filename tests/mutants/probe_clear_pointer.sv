// Hit map clear sequence

module probe_clear_pointer (
  input logic clk_core
);

  longint cycle = 0;

  // Print each engine's clear state in every core cycle
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    $display("I %0d e0 %b %b %h %h %b", cycle, u_engine0.u_hit_map.clear_all, u_engine0.u_hit_map.clear_rotating, u_engine0.u_hit_map.clear_row, u_engine0.u_hit_map.clear_pointer, u_engine0.u_hit_map.release_valid);
    $display("I %0d e1 %b %b %h %h %b", cycle, u_engine1.u_hit_map.clear_all, u_engine1.u_hit_map.clear_rotating, u_engine1.u_hit_map.clear_row, u_engine1.u_hit_map.clear_pointer, u_engine1.u_hit_map.release_valid);
    $display("I %0d e2 %b %b %h %h %b", cycle, u_engine2.u_hit_map.clear_all, u_engine2.u_hit_map.clear_rotating, u_engine2.u_hit_map.clear_row, u_engine2.u_hit_map.clear_pointer, u_engine2.u_hit_map.release_valid);
    $display("I %0d e3 %b %b %h %h %b", cycle, u_engine3.u_hit_map.clear_all, u_engine3.u_hit_map.clear_rotating, u_engine3.u_hit_map.clear_row, u_engine3.u_hit_map.clear_pointer, u_engine3.u_hit_map.release_valid);
  end

endmodule

bind tracker probe_clear_pointer u_probe_clear_pointer (.*);
