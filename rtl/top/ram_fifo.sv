// Memory FIFO with a bypass and a read-ahead queue

module ram_fifo #(
  parameter int  AHEAD = 4,
  parameter int  LIMIT = 248,
  parameter bit  COUNT_TAKE = 1'b1,
  parameter bit  GATE_POINTERS = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,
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
  logic                  stored_up;
  logic                  stored_down;
  logic                  stored_clk;
  logic                  address_clk;

  // Every incoming word is written, also one that is bypassed. This keeps the
  // memory's write port driven straight from the upstream registers.
  sram_2port_256x32 u_ram (
    .clk           (clk),
    .test_enable   (scan_en),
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
    .scan_en    (scan_en),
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
      read_enable <= 1'b0;
      read_pending <= '0;
      reserved <= '0;
    end else begin
      read_enable <= issue;
      read_pending <= {read_pending[1], read_enable};
      if (issue && !ahead_pop) begin
        reserved <= reserved + AHEAD_BITS'(1);
      end else if (ahead_pop && !issue) begin
        reserved <= reserved - AHEAD_BITS'(1);
      end
    end
  end

  // Move the pointers
  // Each gate also opens while reset is asserted, so that the registers
  // behind it clear at a clock edge too, as in a simulation from a random
  // start whose reset never falls.
  if (GATE_POINTERS) begin : g_gated_pointers
    logic write_clk;
    logic read_clk;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (in_valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (issue || bypass_take || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 8'd1;
      end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end else begin : g_held_pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (in_valid) begin
          write_pointer <= write_pointer + 8'd1;
        end
        if (issue || bypass_take) begin
          read_pointer <= read_pointer + 8'd1;
        end
      end
    end
  end

  // Count with the late take as a select, not as an adder input
  assign stored_up = in_valid && !bypass_take && !issue;
  assign stored_down = issue && !(in_valid && !bypass_take);

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (stored_up || stored_down || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored_up ? stored + 8'd1 : stored - 8'd1;
    end
  end

  // Hold the address of each read
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address <= read_pointer;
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
  stored_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stored < 8'd254);
  stored_counted : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stored == write_pointer - read_pointer);
  take_only_shown : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(out_take && !out_valid));

endmodule
