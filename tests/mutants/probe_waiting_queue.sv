// Waiting queue trace

module probe_waiting_queue
  import kft_pkg::*;
(
  input logic                                  clk,
  input logic                                  rst_n,
  input logic                                  load_valid,
  input logic [CONTEXT_BITS-1:0]               load_context,
  input logic                                  issue_new,
  input logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] waiting,
  input logic [$clog2(CONTEXTS + 1)-1:0]       waiting_count
);

  int deepest = 0;
  int plain_loads [CONTEXTS + 1];
  int issue_loads [CONTEXTS + 1];
  string queue_text;
  string last_text = "";

  // Print the valid entries whenever they change
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      queue_text = $sformatf("%0d:", waiting_count);
      for (int entry = 0; entry < CONTEXTS && entry < int'(waiting_count); entry++) begin
        queue_text = {queue_text, $sformatf(" %0d", waiting[entry])};
      end
      if (queue_text != last_text) $display("I %m %0t %s", $time, queue_text);
      last_text = queue_text;
      if (int'(waiting_count) > deepest) deepest = int'(waiting_count);
      if (load_valid && waiting_count >= 5) begin
        $display("I %m %0t load at depth %0d, issue %0b, context %0d", $time, waiting_count, issue_new, load_context);
      end
      if (load_valid && waiting_count <= CONTEXTS) begin
        if (issue_new) issue_loads[waiting_count]++;
        else plain_loads[waiting_count]++;
      end
    end
  end

  // Count loads by queue depth
  final begin
    queue_text = "";
    for (int depth = 0; depth <= CONTEXTS; depth++) begin
      queue_text = {queue_text, $sformatf(" %0d/%0d", plain_loads[depth], issue_loads[depth])};
    end
    $display("I %m deepest %0d, loads without/with an issue at depth 0 to %0d:%s", deepest, CONTEXTS, queue_text);
  end

endmodule

bind issue_schedule probe_waiting_queue u_probe_waiting_queue (.*);
