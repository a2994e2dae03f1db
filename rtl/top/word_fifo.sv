// Register FIFO with the head in a fixed place

module word_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            valid_above;
  logic [DEPTH-1:0]            shifted_valid;
  logic [DEPTH-1:0]            write_here;
  logic [DEPTH-1:0][WIDTH-1:0] data;

  assign head_valid = valid[0];
  assign head_data = data[0];
  assign full = valid[DEPTH-1];

  // Move every word down one place on a pop
  assign valid_above = {1'b0, valid[DEPTH-1:1]};
  assign shifted_valid = pop ? valid_above : valid;

  // Write behind the last word left
  assign write_here = {DEPTH{push}} & ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | write_here;
    end
  end

  // Clock each entry only when it loads
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] next;
    logic             entry_clk;

    if (i == DEPTH - 1) begin : g_last
      assign load = write_here[i];
      assign next = push_data;
    end else begin : g_inner
      assign load = write_here[i] || pop;
      assign next = write_here[i] ? push_data : data[i+1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data[i] <= next;
    end
  end

  // Never push into a full FIFO or pop an empty one
  no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && full && !pop));
  no_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !head_valid));

endmodule
