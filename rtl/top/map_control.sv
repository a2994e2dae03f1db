// Hit map hand-over and buffer control

module map_control (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic [1:0]       link_alive,
  input  logic [1:0]       link_realigned,
  input  logic [1:0]       link_passed,
  input  logic [1:0][15:0] link_event,
  input  logic             engines_ready,
  input  logic             release_valid,
  input  logic             release_buffer,
  output logic             map_open,
  output logic             map_start,
  output logic             map_valid,
  output logic [15:0]      map_event,
  output logic             map_buffer,
  output logic [3:0]       map_tag,
  output logic [1:0]       buffer_busy,
  output logic             hits_held
);

  logic [1:0][3:0] use_count;
  logic [4:0]      hold_count;
  logic [15:0]     event_distance;
  logic            link1_newer;
  logic            start_next;
  logic            close_next;
  logic            next_buffer;
  logic            event_clk;

  // Pick the newer of the two link events
  assign event_distance = link_event[1] - link_event[0];
  assign link1_newer = event_distance != 16'd0 && !event_distance[15];

  // Open a map once both links wait and the next buffer is free
  assign next_buffer = !map_buffer;
  assign start_next = !map_open && !map_start && &link_alive && &link_realigned
                      && !buffer_busy[next_buffer];

  // Close it when both links passed its end or a link was reset
  assign close_next = map_open && !map_valid && (&link_passed || !(&link_alive));

  // Each decision is taken by one register and acted on a cycle later, because the
  // link state it reads is cleared asynchronously by the link reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_start <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      map_start <= start_next;
      map_valid <= close_next;

      // Check releases and hand-overs match
      assert (!release_valid || buffer_busy[release_buffer]);
      assert (!map_valid || !buffer_busy[map_buffer]);
    end
  end

  // Fill the next buffer with a new tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_open <= 1'b0;
      map_buffer <= 1'b1;
      map_tag <= '0;
      use_count <= '0;
    end else if (map_start) begin
      map_open <= 1'b1;
      map_buffer <= next_buffer;
      map_tag <= use_count[next_buffer] + 4'd1;
      use_count[next_buffer] <= use_count[next_buffer] + 4'd1;
    end else if (map_valid) begin
      map_open <= 1'b0;
    end
  end

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (map_start),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    map_event <= link1_newer ? link_event[1] : link_event[0];
  end

  // Mark buffers handed over until released
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_busy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_busy[buffer] <= 1'b0;
      end else if (map_valid && map_buffer == 1'(buffer)) begin
        buffer_busy[buffer] <= 1'b1;
      end else if (release_valid && release_buffer == 1'(buffer)) begin
        buffer_busy[buffer] <= 1'b0;
      end
    end
  end

  // Hold hits while the engines clear after a release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (release_valid) begin
      hold_count <= 5'd16;
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  assign hits_held = !engines_ready || release_valid || hold_count != 5'd0;

endmodule
