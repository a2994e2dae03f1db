// Configuration store against one of its mutants

module config_store_miter #(
  parameter int QUIET = 5,
  parameter bit PIN_MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wbus_valid,
  input  logic [1:0]  wbus_op,
  input  logic [7:0]  wbus_addr,
  input  logic [31:0] wbus_data,
  input  logic [2:0]  read_layer
);

  localparam int LAYERS = 8;
  localparam logic [1:0] WBUS_CONFIG = 2'd1;
  localparam logic [2:0] CONST_SPACING = 3'd0;

  // Hold the reset over the first edges
  // The engine's reset is asserted at any time and released by a
  // synchronizer, and it is held for at least two cycles (the pin reset's
  // minimum is nine).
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

  // Register the pins
  // The engine's pins come from registers of the top. The write bus's valid
  // register there shares the reset, and the top starts no write for 256
  // cycles after a reset, so the pin is low while the engine is in reset.
  always_comb begin
    if (!rst_n) assume (!wbus_valid);
  end

  logic        pin_valid_original;
  logic        pin_valid_mutant;
  logic [1:0]  pin_op;
  logic [7:0]  pin_addr;
  logic [31:0] pin_data;
  logic        mutant_reset_n;

  // Register the write bus as the engine does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_original <= 1'b0;
    end else begin
      pin_valid_original <= wbus_valid;
    end
  end

  assign mutant_reset_n = rst_n || PIN_MUTANT;

  always_ff @(posedge clk or negedge mutant_reset_n) begin
    if (!mutant_reset_n) begin
      pin_valid_mutant <= 1'b0;
    end else begin
      pin_valid_mutant <= wbus_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_op <= wbus_op;
    pin_addr <= wbus_addr;
    pin_data <= wbus_data;
  end

  logic write_original;
  logic write_mutant;
  logic spacing_write;

  assign write_original = pin_valid_original && pin_op == WBUS_CONFIG;
  assign write_mutant = pin_valid_mutant && pin_op == WBUS_CONFIG;

  // Space the spacing writes by five cycles
  // A commit walks the table layer by layer, five constants to a layer with
  // the spacing first, and a new commit starts after the last one's final
  // word, so two spacing writes are at least five cycles apart.
  logic [2:0] spacing_age = 3'd7;

  assign spacing_write = wbus_valid && wbus_op == WBUS_CONFIG && wbus_addr[2:0] == CONST_SPACING;

  always_ff @(posedge clk) begin
    if (spacing_write) begin
      spacing_age <= 3'd0;
    end else if (spacing_age != 3'd7) begin
      spacing_age <= spacing_age + 3'd1;
    end
  end

  always_comb begin
    if (spacing_write) assume (spacing_age >= 3'd4);
  end

  // Track what the constants' users may read
  // A candidate reads only constants committed since the last core reset, and
  // it meets none within QUIET cycles of a write, because the held link must
  // first close the next map. Each field is compared once its constant has
  // been written since the reset, the squared spacing with the spacing.
  logic [LAYERS-1:0][4:0] written;
  logic [3:0]             quiet;
  logic                   settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      quiet <= 4'd0;
    end else begin
      if (write_original && pin_addr[2:0] < 3'd5) begin
        written[pin_addr[5:3]][pin_addr[2:0]] <= 1'b1;
      end
      if (write_original) begin
        quiet <= 4'd0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  assign settled = rst_n && quiet >= 4'(QUIET);

  // Select the fields of a layer that may be read
  function automatic logic [95:0] readable(logic [4:0] layer_written);
    return {{32{layer_written[0]}}, {16{layer_written[1]}}, {16{layer_written[2]}}, {16{layer_written[3]}},
            {16{layer_written[4]}}};
  endfunction

  logic [95:0] read_original;
  logic [95:0] first_original;
  logic [95:0] read_mutant;
  logic [95:0] first_mutant;

  config_store u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .write_valid     (write_original),
    .write_address   (pin_addr[5:0]),
    .write_value     (pin_data[15:0]),
    .read_layer      (read_layer),
    .read_constants  (read_original),
    .first_constants (first_original)
  );

  config_store_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .write_valid     (write_mutant),
    .write_address   (pin_addr[5:0]),
    .write_value     (pin_data[15:0]),
    .read_layer      (read_layer),
    .read_constants  (read_mutant),
    .first_constants (first_mutant)
  );

  // Compare every constant that a candidate can read
  always_comb begin
    if (settled) begin
      assert ((read_mutant & readable(written[read_layer])) == (read_original & readable(written[read_layer])));
      assert ((first_mutant & readable(written[0])) == (first_original & readable(written[0])));
    end
  end

endmodule
