// Seed port and seed buffer

module seed_path (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        seed_valid,
  input  logic [31:0] seed_data,
  output logic        seed_ready,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_take,
  output logic        align_valid,
  output logic [15:0] align_event
);

  logic        pin_valid;
  logic        pin_ready;
  logic [31:0] pin_data;
  logic        word_moved;
  logic        word_known;
  logic        word_end;
  logic        aligned;
  logic        buffer_space;

  // Register the pins every cycle
  always_ff @(posedge clk) begin
    pin_data <= seed_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= seed_valid;
      pin_ready <= seed_ready;
    end
  end

  // Decode the word that moved
  assign word_moved = pin_valid && pin_ready;
  assign word_end = pin_data[31] && pin_data[30];
  assign word_known = !pin_data[31] || pin_data[30];

  // Discard up to the first end word after reset, which names the next event
  assign align_valid = word_moved && word_end && !aligned;
  assign align_event = pin_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (align_valid) begin
      aligned <= 1'b1;
    end
  end

  // The dispatcher's take is deep logic, so the buffer reads ahead on its
  // registered counts alone. That still gives four words in five cycles.
  ram_fifo #(
    .AHEAD      (4),
    .LIMIT      (248),
    .COUNT_TAKE (1'b0)
  ) u_buffer (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .in_valid  (word_moved && word_known && aligned),
    .in_data   (pin_data),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_take  (head_take),
    .space     (buffer_space)
  );

  // Offer ready from a register, with room left for the word in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_ready <= 1'b0;
    end else begin
      seed_ready <= buffer_space;
    end
  end

endmodule
