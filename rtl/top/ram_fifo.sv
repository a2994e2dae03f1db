// Memory FIFO with a bypass and a read-ahead queue

module ram_fifo #(
  parameter int  AHEAD = 4,
  parameter int  LIMIT = 248,
  parameter bit  COUNT_TAKE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_take,
  output logic        space
);

  localparam int AHEAD_BITS = $clog2(AHEAD + 1);

  logic [7:0]            write_pointer;
  logic [7:0]            read_pointer;
  logic [7:0]            stored;
  logic                  read_enable;
  logic [7:0]            read_address;
  logic [31:0]           read_data;
  logic [2:1]            read_pending;
  logic [AHEAD_BITS-1:0] reserved;
  logic                  queue_empty;
  logic                  ahead_valid;
  logic [31:0]           ahead_data;
  logic                  ahead_pop;
  logic                  bypass_take;
  logic                  room;
  logic                  issue;

  // Every incoming word is written, also one that is bypassed. This keeps the
  // memory's write port driven straight from the upstream registers.
  sram_2port_256x32 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (in_valid),
    .write_address (write_pointer),
    .write_data    (in_data)
  );

  // Hold the words read ahead
  word_fifo #(
    .DEPTH (AHEAD),
    .WIDTH (32)
  ) u_ahead (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (read_pending[2]),
    .push_data  (read_data),
    .pop        (ahead_pop),
    .head_valid (ahead_valid),
    .head_data  (ahead_data),
    .full       ()
  );

  // Show the oldest word, or the incoming one when nothing is queued
  assign queue_empty = stored == 8'd0 && reserved == '0;
  assign out_valid = ahead_valid || (queue_empty && in_valid);
  assign out_data = ahead_valid ? ahead_data : in_data;
  assign ahead_pop = out_take && ahead_valid;
  assign bypass_take = out_take && !ahead_valid;

  // Read ahead while the queue has room, counting this cycle's take only
  // where the take is shallow logic
  if (COUNT_TAKE) begin : g_count_take
    assign room = reserved != AHEAD_BITS'(AHEAD) || ahead_pop;
  end else begin : g_registered_room
    assign room = reserved != AHEAD_BITS'(AHEAD);
  end

  assign issue = stored != 8'd0 && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_enable <= 1'b0;
      read_pending <= '0;
      reserved <= '0;
    end else begin
      read_enable <= issue;
      read_pending <= {read_pending[1], read_enable};
      if (in_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (issue || bypass_take) begin
        read_pointer <= read_pointer + 8'd1;
      end

      // Count with the late take as a select, not as an adder input
      if (in_valid && !bypass_take && !issue) begin
        stored <= stored + 8'd1;
      end else if (issue && !(in_valid && !bypass_take)) begin
        stored <= stored - 8'd1;
      end
      if (issue && !ahead_pop) begin
        reserved <= reserved + AHEAD_BITS'(1);
      end else if (ahead_pop && !issue) begin
        reserved <= reserved - AHEAD_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= read_pointer;
    end
  end

  // Offer space while well below the memory size
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space <= 1'b0;
    end else begin
      space <= stored < 8'(LIMIT - 1);
    end
  end

  // The words held stay clear of the write pointer
  stored_in_range : assert property (@(posedge clk) disable iff (!rst_n) stored < 8'd254);
  stored_counted : assert property (@(posedge clk) disable iff (!rst_n) stored == write_pointer - read_pointer);
  take_only_shown : assert property (@(posedge clk) disable iff (!rst_n) !(out_take && !out_valid));

endmodule
