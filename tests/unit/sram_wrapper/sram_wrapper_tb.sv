// Memory wrapper testbench

`timescale 1ns / 1ps

module sram_wrapper_tb;

  typedef struct {
    bit          read;
    bit          test;
    logic [31:0] data;
  } cycle_t;

  logic        clk = 1'b0;
  logic        test_enable = 1'b0;
  logic        read_enable = 1'b0;
  logic [7:0]  read_address = 8'd0;
  logic [31:0] read_data;
  logic        write_enable = 1'b0;
  logic [7:0]  write_address = 8'd0;
  logic [31:0] write_data = 32'd0;

  logic [31:0] reference [256];
  cycle_t      sampled = '{read: 1'b0, test: 1'b0, data: 32'd0};
  cycle_t      captured = '{read: 1'b0, test: 1'b0, data: 32'd0};
  logic [31:0] last_read_data;
  bit          checking = 1'b0;
  int          capture_edges = 0;
  int          seed = 1;
  int          cycles = 20000;
  int          errors = 0;
  longint      reads_checked = 0;
  longint      holds_checked = 0;
  longint      gate_checked = 0;
  longint      test_cycles = 0;

  sram_2port_256x32 dut (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  always #5 clk = ~clk;

  // Count the edges of the wrapper's read data clock
  always @(posedge dut.read_data_clk) capture_edges++;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors <= 20) $display("ERROR at %0t: %s", $time, what);
    end
  endfunction

  // Check the cycle just ended, then drive the next one
  // Inputs change at the falling edge, so that the macro, the read pending
  // register and the gate's latch all take them settled at the rising edge.
  task automatic step(input bit read, input logic [7:0] address, input bit write,
                      input logic [7:0] target, input logic [31:0] data, input bit test);
    bit open;

    @(negedge clk);

    // Check that the gate opens after a read or with the test enable high
    open = captured.read || sampled.test;
    if (checking) begin
      check(capture_edges == int'(open),
            $sformatf("%0d read data clock edges, read %0b, test enable %0b",
                      capture_edges, captured.read, sampled.test));
      gate_checked++;
    end
    capture_edges = 0;

    // Check the read data, two edges after its address
    if (checking && captured.read) begin
      check(read_data === captured.data,
            $sformatf("read data %h, expected %h", read_data, captured.data));
      reads_checked++;
    end else if (checking && !open) begin
      check(read_data === last_read_data,
            $sformatf("read data %h changed without a read, held %h", read_data, last_read_data));
      holds_checked++;
    end
    if (checking && sampled.test) test_cycles++;
    last_read_data = read_data;
    captured = sampled;

    // Drive the next cycle
    read_enable = read;
    read_address = address;
    write_enable = write;
    write_address = target;
    write_data = data;
    test_enable = test;
    sampled.read = read;
    sampled.test = test;
    sampled.data = reference[address];
    if (write) reference[target] = data;
  endtask

  // Drive one cycle of random traffic, the read address clear of the write's
  task automatic random_step(input int read_percent, input bit test);
    bit          read;
    bit          write;
    logic [7:0]  address;
    logic [7:0]  target;

    read = $urandom_range(1, 100) <= read_percent;
    write = $urandom_range(0, 1) == 1;
    address = 8'($urandom);
    target = 8'($urandom);
    while (write && target == address) target = 8'($urandom);
    step(read, address, write, target, $urandom, test);
  endtask

  // Mix reads and writes, with idle runs between the bursts
  task automatic traffic(input int count, input int read_percent, input bit test);
    for (int cycle = 0; cycle < count; cycle++) begin
      if ($urandom_range(0, 15) == 0) begin
        repeat ($urandom_range(1, 12)) random_step(0, test);
      end
      random_step(read_percent, test);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    $display("sram wrapper: seed %0d, %0d cycles", seed, cycles);

    // Settle the read pending register from its unknown start
    repeat (3) step(1'b0, 8'd0, 1'b0, 8'd0, 32'd0, 1'b0);
    checking = 1'b1;

    // Fill every address, then read each back in a row
    for (int address = 0; address < 256; address++) begin
      step(1'b0, 8'd0, 1'b1, 8'(address), $urandom, 1'b0);
    end
    for (int address = 0; address < 256; address++) begin
      step(1'b1, 8'(address), 1'b0, 8'd0, 32'd0, 1'b0);
    end
    $display("sram wrapper: memory filled and read back, %0d reads checked", reads_checked);

    // Random traffic, sparse then dense
    traffic(cycles / 2, 20, 1'b0);
    traffic(cycles / 2, 80, 1'b0);
    $display("sram wrapper: traffic done, %0d reads and %0d held cycles checked", reads_checked, holds_checked);

    // Scan enable high, then back to functional mode
    traffic(cycles / 10, 30, 1'b1);
    repeat (20) step(1'b0, 8'd0, 1'b0, 8'd0, 32'd0, 1'b1);
    traffic(cycles / 10, 30, 1'b0);
    repeat (4) step(1'b0, 8'd0, 1'b0, 8'd0, 32'd0, 1'b0);
    $display("sram wrapper: scan enable done, %0d cycles with test enable high", test_cycles);

    $display("sram wrapper: %0d reads, %0d held cycles and %0d gate cycles checked, %0d errors",
             reads_checked, holds_checked, gate_checked, errors);
    if (errors == 0 && reads_checked > 0 && holds_checked > 0 && test_cycles > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "sram wrapper: failed");
    end
    $finish;
  end

endmodule
