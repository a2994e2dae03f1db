// Hit map behind the release pin register, against the unreset register

module release_pin_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        release_pin,
  input logic        buffer_pin,
  input logic        write_valid,
  input logic [1:0]  write_bank,
  input logic [7:0]  write_row,
  input logic [31:0] write_word,
  input logic [3:0]  read_enable,
  input logic [3:0][7:0] read_row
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

  // Register the release pin with and without its reset
  // The pin comes from the top's boundary register, which the same reset pin
  // clears, and the top releases nothing in the engine's first cycles out of
  // reset, so the pin is low while the engine is in reset.
  logic release_original;
  logic release_mutant;
  logic buffer_q;

  always_comb begin
    if (!rst_n) assume (!release_pin);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_original <= 1'b0;
    end else begin
      release_original <= release_pin;
    end
  end

  always_ff @(posedge clk) begin
    release_mutant <= release_pin;
    buffer_q <= buffer_pin;
  end

  // Release as the top does
  // Releases wait for the engines' clear after reset, come at least 17 cycles
  // apart, and no hit is written during a clear.
  logic [4:0] since_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_release <= 5'd16;
    end else if (release_pin) begin
      since_release <= 5'd0;
    end else if (since_release != 5'd16) begin
      since_release <= since_release + 5'd1;
    end
  end

  always_comb begin
    if (release_pin) assume (u_original.ready && since_release == 5'd16);
    if (write_valid) assume (!u_original.clear_active);
  end

  // Hand the mutant the other buffer to see the comparison fail
  logic buffer_mutant;

`ifdef WRONG_BUFFER
  assign buffer_mutant = !buffer_q;
`else
  assign buffer_mutant = buffer_q;
`endif

  logic             ready_original;
  logic             ready_mutant;
  logic [3:0][31:0] read_original;
  logic [3:0][31:0] read_mutant;

  hit_map u_original (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_word     (write_word),
    .release_valid  (release_original),
    .release_buffer (buffer_q),
    .ready          (ready_original),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .read_data      (read_original)
  );

  hit_map u_mutant (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_word     (write_word),
    .release_valid  (release_mutant),
    .release_buffer (buffer_mutant),
    .ready          (ready_mutant),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .read_data      (read_mutant)
  );

  // Compare the ready output and the banks' write port in every cycle
  // The read port takes the shared inputs, so equal write ports give equal banks.
  always_comb begin
    assert (ready_mutant == ready_original);
    assert (u_mutant.clear_active == u_original.clear_active);
    assert (u_mutant.bank_address == u_original.bank_address);
    assert (u_mutant.bank_word == u_original.bank_word);
  end

endmodule
