// Engine status pin and the top's register behind it, against the unreset pin

module status_pin_miter (
  input logic clk,
  input logic boundary_reset_n,
  input logic rst_n,
  input logic status_next
);

  // Hold both resets over the first two cycles
  // The engine's reset follows the boundary reset through the engine's own
  // synchronizer, so it falls with the boundary reset and is low whenever the
  // boundary reset is low.
  logic       past_valid = 1'b0;
  logic       past_rst_n;
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_rst_n <= rst_n;
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd2) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  always_comb begin
    if (!past_valid) assume (!boundary_reset_n);
    if (!boundary_reset_n) assume (!rst_n);
    if (past_valid && past_rst_n && !rst_n) assume (!boundary_reset_n);
    if (past_valid && rst_n && !past_rst_n) assume (reset_cycles == 2'd2);
  end

  // Drive the pin's D from registers that the engine's reset clears
  // evt_ready takes !clear_all and evt_free takes return_pruned || offer_accept,
  // and each is low while the engine is in reset.
  logic status_d;

`ifdef D_FREE
  assign status_d = status_next;
`else
  assign status_d = rst_n && status_next;
`endif

  logic pin_original;
  logic pin_mutant;
  logic top_original;
  logic top_mutant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_original <= 1'b0;
    end else begin
      pin_original <= status_d;
    end
  end

  always_ff @(posedge clk) begin
    pin_mutant <= status_d;
  end

  // Register the pins at the top as the boundary does
  always_ff @(posedge clk or negedge boundary_reset_n) begin
    if (!boundary_reset_n) begin
      top_original <= 1'b0;
      top_mutant <= 1'b0;
    end else begin
      top_original <= pin_original;
      top_mutant <= pin_mutant;
    end
  end

  // Compare the top's register in every cycle and the pin out of reset
  always_comb begin
    assert (top_mutant == top_original);
    if (rst_n) assert (pin_mutant == pin_original);
  end

endmodule
