// Link receiver

module link_receiver (
  input  logic        scan_en,
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_ready,
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_enable
);

  logic        pin_valid;
  logic        pin_ready;
  logic [31:0] pin_data;
  logic        word_arrived;
  logic [3:0]  write_level;
  logic [3:0]  words_promised;
  logic        read_released;

  // Register the pins every cycle
  always_ff @(posedge link_clk) begin
    pin_data <= link_data;
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= link_valid;
      pin_ready <= link_ready;
    end
  end

  // Keep the word that moved
  assign word_arrived = pin_valid && pin_ready;

  link_fifo u_fifo (
    .scan_en       (scan_en),
    .write_clk     (link_clk),
    .write_reset_n (link_reset_n),
    .write_enable  (word_arrived),
    .write_data    (pin_data),
    .write_level   (write_level),
    .read_released (read_released),
    .read_clk      (core_clk),
    .read_reset_n  (core_reset_n),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_enable   (read_enable)
  );

  // Count the words already owed a place
  assign words_promised = write_level + 4'(word_arrived) + 4'(link_ready);

  // Offer ready only with room for one more word
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= read_released && words_promised < 4'd8;
    end
  end

endmodule
