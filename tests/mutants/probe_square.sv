// Squared spacing stages and entries

module probe_square (
  input logic clk_core
);

  longint cycle = 0;

  // Print each engine's square stages and its eight squared spacings in every core cycle
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    $display("I %0d e0 %b%b%b %h %h %h", cycle, u_engine0.u_config_store.square_load, u_engine0.u_config_store.square_multiply, u_engine0.u_config_store.square_valid, u_engine0.u_config_store.square_layer, u_engine0.u_config_store.square_value, {u_engine0.u_config_store.g_layer[7].square_entry, u_engine0.u_config_store.g_layer[6].square_entry, u_engine0.u_config_store.g_layer[5].square_entry, u_engine0.u_config_store.g_layer[4].square_entry, u_engine0.u_config_store.g_layer[3].square_entry, u_engine0.u_config_store.g_layer[2].square_entry, u_engine0.u_config_store.g_layer[1].square_entry, u_engine0.u_config_store.g_layer[0].square_entry});
    $display("I %0d e1 %b%b%b %h %h %h", cycle, u_engine1.u_config_store.square_load, u_engine1.u_config_store.square_multiply, u_engine1.u_config_store.square_valid, u_engine1.u_config_store.square_layer, u_engine1.u_config_store.square_value, {u_engine1.u_config_store.g_layer[7].square_entry, u_engine1.u_config_store.g_layer[6].square_entry, u_engine1.u_config_store.g_layer[5].square_entry, u_engine1.u_config_store.g_layer[4].square_entry, u_engine1.u_config_store.g_layer[3].square_entry, u_engine1.u_config_store.g_layer[2].square_entry, u_engine1.u_config_store.g_layer[1].square_entry, u_engine1.u_config_store.g_layer[0].square_entry});
    $display("I %0d e2 %b%b%b %h %h %h", cycle, u_engine2.u_config_store.square_load, u_engine2.u_config_store.square_multiply, u_engine2.u_config_store.square_valid, u_engine2.u_config_store.square_layer, u_engine2.u_config_store.square_value, {u_engine2.u_config_store.g_layer[7].square_entry, u_engine2.u_config_store.g_layer[6].square_entry, u_engine2.u_config_store.g_layer[5].square_entry, u_engine2.u_config_store.g_layer[4].square_entry, u_engine2.u_config_store.g_layer[3].square_entry, u_engine2.u_config_store.g_layer[2].square_entry, u_engine2.u_config_store.g_layer[1].square_entry, u_engine2.u_config_store.g_layer[0].square_entry});
    $display("I %0d e3 %b%b%b %h %h %h", cycle, u_engine3.u_config_store.square_load, u_engine3.u_config_store.square_multiply, u_engine3.u_config_store.square_valid, u_engine3.u_config_store.square_layer, u_engine3.u_config_store.square_value, {u_engine3.u_config_store.g_layer[7].square_entry, u_engine3.u_config_store.g_layer[6].square_entry, u_engine3.u_config_store.g_layer[5].square_entry, u_engine3.u_config_store.g_layer[4].square_entry, u_engine3.u_config_store.g_layer[3].square_entry, u_engine3.u_config_store.g_layer[2].square_entry, u_engine3.u_config_store.g_layer[1].square_entry, u_engine3.u_config_store.g_layer[0].square_entry});
  end

endmodule

bind tracker probe_square u_probe_square (.*);
