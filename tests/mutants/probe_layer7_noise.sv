// Layer 7 noise trace

module probe_layer7_noise
  import kft_pkg::*;
(
  input logic                          clk,
  input layer_constants_t [LAYERS-1:0] layer_table
);

  // Print the stored constant when it changes
  always @(layer_table[LAYERS-1].noise) $display("I %m %0t noise %h", $time, layer_table[LAYERS-1].noise);

endmodule

bind config_store probe_layer7_noise u_probe_layer7_noise (.*);
