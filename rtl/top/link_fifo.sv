// Link clock-crossing FIFO

module link_fifo (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic [31:0] write_data,
  output logic [3:0]  write_level,
  output logic        read_released,
  input  logic        read_clk,
  input  logic        read_reset_n,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_enable
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][31:0] storage;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_synced;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_synced;
  logic [3:0]  read_pointer_synced;
  logic        read_running;
  logic        write_pointer_clk;
  logic        read_pointer_clk;

  // Store words on the write clock, each entry on its own gated clock
  // The entries stay one packed array, because sign-off's crossing list names
  // it, and an unpacked one written from several processes reads as a memory.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[entry] <= write_data;
    end
  end

  // Advance the write pointer
  assign write_pointer_next = write_pointer + 4'd1;

  clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable || !write_reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Bring the read pointer to the write side
  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    synchronizer u_sync (
      .clk     (write_clk),
      .reset_n (write_reset_n),
      .d       (read_gray[i]),
      .q       (read_gray_synced[i])
    );
  end

  // Convert it back to binary
  for (genvar i = 0; i < 4; i++) begin : g_read_binary
    assign read_pointer_synced[i] = ^read_gray_synced[3:i];
  end

  // Count the words held
  assign write_level = write_pointer - read_pointer_synced;

  // See the read side leave reset
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_running <= 1'b0;
    end else begin
      read_running <= 1'b1;
    end
  end

  synchronizer u_read_release (
    .clk     (write_clk),
    .reset_n (write_reset_n),
    .d       (read_running),
    .q       (read_released)
  );

  // Bring the write pointer to the read side
  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    synchronizer u_sync (
      .clk     (read_clk),
      .reset_n (read_reset_n),
      .d       (write_gray[i]),
      .q       (write_gray_synced[i])
    );
  end

  // Show the oldest word
  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_pointer[2:0]];

  // Advance the read pointer
  assign read_pointer_next = read_pointer + 4'd1;

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable || !read_reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Check both ends stay within the depth
  assert property (@(posedge write_clk) disable iff (read_released !== 1'b1) !(write_enable && write_level == 4'(DEPTH)));
  assert property (@(posedge read_clk) disable iff (read_running !== 1'b1) !(read_enable && !read_valid));

endmodule
