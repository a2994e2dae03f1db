// Hit map banks and clears

module hit_map (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            rst_n,
  input  logic            write_valid,
  input  logic [1:0]      write_bank,
  input  logic [7:0]      write_row,
  input  logic [31:0]     write_word,
  input  logic            release_valid,
  input  logic            release_buffer,
  output logic            ready,
  input  logic [3:0]      read_enable,
  input  logic [3:0][7:0] read_row,
  output logic [3:0][31:0] read_data
);

  logic            clear_all;
  logic            clear_rotating;
  logic            clear_active;
  logic [7:0]      clear_row;
  logic [1:0][2:0] clear_pointer;
  logic [7:0]      bank_address;
  logic [31:0]     bank_word;

  // Sequence the clears
  // A release during the clear after reset is ignored, because that clear
  // takes every row. The top spaces releases by 16 cycles, since a second
  // release would cut a rotating clear short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_all <= 1'b1;
      clear_rotating <= 1'b0;
      clear_row <= 8'd0;
      clear_pointer <= '0;
    end else if (release_valid && !clear_all) begin
      clear_rotating <= 1'b1;
      clear_row <= {release_buffer, clear_pointer[release_buffer], 4'd0};
      clear_pointer[release_buffer] <= clear_pointer[release_buffer] + 3'd1;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row[3:0] == 4'd15) begin
        clear_rotating <= 1'b0;
      end
      if (clear_row == 8'd255) begin
        clear_all <= 1'b0;
      end
    end
  end

  assign clear_active = clear_all || clear_rotating;

  // Check release spacing
  release_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(release_valid && clear_rotating));
  assign ready = !clear_all;

  // Share port B between writes and clears
  assign bank_address = clear_active ? clear_row : write_row;
  assign bank_word = clear_active ? 32'd0 : write_word;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_2port_256x32 u_bank (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (read_enable[bank]),
      .read_address  (read_row[bank]),
      .read_data     (read_data[bank]),
      .write_enable  (clear_active || (write_valid && write_bank == 2'(bank))),
      .write_address (bank_address),
      .write_data    (bank_word)
    );
  end

  // The top holds hits back during every clear
  no_write_in_clear : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(clear_active && write_valid));

endmodule
