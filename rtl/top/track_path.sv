// Track buffer and track port

module track_path (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        merge_valid,
  input  logic [31:0] merge_data,
  output logic        merge_space,
  output logic        track_valid,
  output logic [31:0] track_data,
  input  logic        track_ready
);

  logic        head_valid;
  logic [31:0] head_data;
  logic        output_load;

  // Every track word is written to the buffer, and also passed on when the
  // buffer is empty, so the pointers move in most cycles and keep their
  // hold muxes.
  ram_fifo #(
    .AHEAD         (4),
    .LIMIT         (248),
    .COUNT_TAKE    (1'b1),
    .GATE_POINTERS (1'b0)
  ) u_buffer (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .in_valid  (merge_valid),
    .in_data   (merge_data),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_take  (head_valid && output_load),
    .space     (merge_space)
  );

  // Hold the output word until it moves. The ready pin drives the hold enable
  // through one gate, because a registered ready would lose or repeat a word.
  // The word keeps its hold mux, because ready is high in nearly every cycle
  // and a clock gate would take the pin's path earlier by its tree.
  assign output_load = !track_valid || track_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else if (output_load) begin
      track_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      track_data <= head_data;
    end
  end

endmodule
