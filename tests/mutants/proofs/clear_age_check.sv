// Clear ages of the hit map's row groups

module clear_age_check #(
  parameter int LIMIT = 8
) (
  input logic        clk,
  input logic        rst_n,
  input logic        release_valid,
  input logic        release_buffer,
  input logic        write_valid,
  input logic [1:0]  write_bank,
  input logic [7:0]  write_row,
  input logic [31:0] write_word,
  input logic [3:0]  read_enable,
  input logic [3:0][7:0] read_row
);

  logic             ready;
  logic [3:0][31:0] read_data;

  `HIT_MAP u_hit_map (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_word     (write_word),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .ready          (ready),
    .read_enable    (read_enable),
    .read_row       (read_row),
    .read_data      (read_data)
  );

  // Hold the reset over the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Release as the top does
  // No release comes before the engines are ready, the releases alternate
  // between the buffers from buffer 0 after a core reset, and they are at
  // least 16 cycles apart. No hit is written during a clear.
  logic       next_buffer;
  logic [4:0] since_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_buffer <= 1'b0;
      since_release <= 5'd16;
    end else if (release_valid) begin
      next_buffer <= !release_buffer;
      since_release <= 5'd0;
    end else if (since_release != 5'd16) begin
      since_release <= since_release + 5'd1;
    end
  end

  always_comb begin
    if (release_valid) begin
      assume (rst_n && ready);
      assume (release_buffer == next_buffer);
      assume (since_release == 5'd16);
    end
    if (write_valid) assume (!u_hit_map.clear_active);
  end

  // Count each group's releases since its last whole clear
  // A group counts as cleared when the rotating clear writes its last row, or
  // when the clear after reset ends.
  logic [1:0][7:0][4:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int group = 0; group < 8; group++) begin
          if (u_hit_map.clear_all) begin
            age[buffer][group] <= 5'd0;
          end else if (u_hit_map.clear_rotating && u_hit_map.clear_row[3:0] == 4'd15
                       && u_hit_map.clear_row[7:4] == {1'(buffer), 3'(group)}) begin
            age[buffer][group] <= 5'd0;
          end else if (release_valid && release_buffer == 1'(buffer) && age[buffer][group] != 5'd31) begin
            age[buffer][group] <= age[buffer][group] + 5'd1;
          end
        end
      end
    end
  end

  // Check every group is cleared within LIMIT releases of its buffer
  always_comb begin
    if (rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int group = 0; group < 8; group++) begin
          assert (age[buffer][group] <= 5'(LIMIT));
        end
      end
    end
  end

endmodule
