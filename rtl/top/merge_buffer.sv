// Track input buffer of one engine

module merge_buffer
  import kft_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        track_valid,
  input  logic [31:0] track_data,
  input  logic        track_end,
  output logic        head_valid,
  output logic        head_end,
  output logic [31:0] head_data,
  input  logic        head_pop
);

  logic        pin_valid;
  logic [31:0] pin_data;
  logic        queue_valid;
  logic [31:0] queue_data;
  logic        queue_full;
  logic        pin_pop;
  logic        pin_push;
  logic        pin_clk;

  // The pin register is the first of the credited places, so the queue behind
  // it holds one word less than the credits.
  word_fifo #(
    .DEPTH (TRACK_CREDITS - 1),
    .WIDTH (32)
  ) u_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .push       (pin_push),
    .push_data  (pin_data),
    .pop        (head_pop && queue_valid),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .full       (queue_full)
  );

  // Show the oldest word, from the pin register when the queue is empty. An
  // end marker is known by the end-word kind, which no record word has.
  assign head_valid = queue_valid || pin_valid;
  assign head_data = queue_valid ? queue_data : pin_data;
  assign head_end = head_data[31:30] == TRACK_END;

  // Move the pin word into the queue unless it leaves at once
  assign pin_pop = head_pop && !queue_valid;
  assign pin_push = pin_valid && !pin_pop && (!queue_full || head_pop);

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= track_valid || (pin_valid && !pin_pop && !pin_push);
    end
  end

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (track_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= {track_end ? TRACK_END : track_data[31:30], track_data[29:0]};
  end

  // The engine sends only against credits, so a held pin word gets no successor
  credit_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(track_valid && pin_valid && !pin_pop && !pin_push));

endmodule
