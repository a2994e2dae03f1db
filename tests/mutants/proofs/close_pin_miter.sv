// Track builder behind the close pin register, against the unreset register

module close_pin_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        close_pin,
  input logic        buffer_pin,
  input logic        next_buffer,
  input logic        offer_valid,
  input logic        offer_buffer,
  input logic [7:0]  offer_index,
  input logic [15:0] offer_chi2,
  input logic [15:0] offer_x,
  input logic [15:0] offer_t,
  input logic [7:0]  offer_mask,
  input logic [4:0]  offer_interval,
  input logic [1:0]  buffer_busy,
  input logic        credit_return
);

  // Hold the reset over the first two cycles and for two cycles each time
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
    if (!past_valid) assume (!rst_n);
    if (past_valid && rst_n && !past_rst_n) assume (reset_cycles == 2'd2);
  end

  // Register the close pin with and without its reset
  // The pin comes from the top's boundary register, which the same reset pin
  // clears, and the top closes nothing in the engine's first cycles out of
  // reset, so the pin is low while the engine is in reset.
  logic close_original;
  logic close_mutant;
  logic buffer_q;

`ifndef PIN_FREE
  always_comb begin
    if (!rst_n) assume (!close_pin);
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_original <= 1'b0;
    end else begin
      close_original <= close_pin;
    end
  end

  always_ff @(posedge clk) begin
    close_mutant <= close_pin;
    buffer_q <= buffer_pin;
  end

  logic        accept_original;
  logic        accept_mutant;
  logic        valid_original;
  logic        valid_mutant;
  logic        end_original;
  logic        end_mutant;
  logic [31:0] data_original;
  logic [31:0] data_mutant;

  track_builder u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .next_buffer    (next_buffer),
    .offer_valid    (offer_valid),
    .offer_buffer   (offer_buffer),
    .offer_index    (offer_index),
    .offer_chi2     (offer_chi2),
    .offer_x        (offer_x),
    .offer_t        (offer_t),
    .offer_mask     (offer_mask),
    .offer_interval (offer_interval),
    .offer_accept   (accept_original),
    .close_valid    (close_original),
    .close_buffer   (buffer_q),
    .buffer_busy    (buffer_busy),
    .credit_return  (credit_return),
    .send_valid     (valid_original),
    .send_end       (end_original),
    .send_data      (data_original)
  );

  track_builder u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .next_buffer    (next_buffer),
    .offer_valid    (offer_valid),
    .offer_buffer   (offer_buffer),
    .offer_index    (offer_index),
    .offer_chi2     (offer_chi2),
    .offer_x        (offer_x),
    .offer_t        (offer_t),
    .offer_mask     (offer_mask),
    .offer_interval (offer_interval),
    .offer_accept   (accept_mutant),
    .close_valid    (close_mutant),
    .close_buffer   (buffer_q),
    .buffer_busy    (buffer_busy),
    .credit_return  (credit_return),
    .send_valid     (valid_mutant),
    .send_end       (end_mutant),
    .send_data      (data_mutant)
  );

  // Compare every output in every cycle
  always_comb begin
    compare_outputs : assert ({accept_mutant, valid_mutant, end_mutant, data_mutant}
                              == {accept_original, valid_original, end_original, data_original});
  end

endmodule
