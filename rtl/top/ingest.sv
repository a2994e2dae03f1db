// Link ingest

module ingest
  import kft_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic [1:0]       link_reset_n,
  input  logic [1:0]       fifo_valid,
  input  logic [1:0][31:0] fifo_data,
  output logic [1:0]       fifo_read,
  input  logic             engines_ready,
  output logic             wbus_valid,
  output logic [1:0]       wbus_op,
  output logic [1:0]       wbus_bank,
  output logic [7:0]       wbus_addr,
  output logic [31:0]      wbus_data,
  output logic             map_valid,
  output logic [15:0]      map_event,
  output logic             map_buffer,
  output logic [3:0]       map_tag,
  input  logic             release_valid,
  input  logic             release_buffer,
  input  logic             events_idle,
  output logic             table_complete
);

  logic [1:0]       link_state_reset_n;
  logic [1:0]       link_running;
  logic [1:0]       link_alive;
  logic [1:0]       link_realigned;
  logic [1:0][15:0] link_event;
  logic [1:0]       link_at_map;
  logic [1:0]       link_behind;
  logic [1:0]       link_passed;
  logic [1:0]       can_take;
  logic [1:0]       head_end;
  logic             last_link;
  logic             chosen_link;
  logic             take;
  logic             take_end;
  logic             stage_reset_n;
  logic             stage_valid;
  logic             stage_clk;
  logic             stage_link;
  logic [26:0]      stage_word;
  logic [1:0]       stage_kind;
  logic [2:0]       stage_layer;
  logic             stage_hit;
  logic             stage_config;
  logic             stage_commit;
  logic             stage_stall;
  logic             stage_accept;
  logic             map_open;
  logic             map_start;
  logic [1:0]       buffer_busy;
  logic             hits_held;
  logic             hit_valid;
  logic             hit_write;
  logic [1:0]       hit_bank;
  logic [7:0]       hit_address;
  logic [31:0]      hit_data;
  logic             commit_allowed;
  logic             writing;
  logic             config_write;
  logic [2:0]       config_layer;
  logic [2:0]       config_constant;
  logic [15:0]      config_value;

  // Per-link state
  for (genvar link = 0; link < 2; link++) begin : g_link
    logic        running;
    logic        realigned;
    logic        ended;
    logic [15:0] distance;
    logic        same_event;
    logic        older_event;
    logic        event_clk;
    logic [15:0] event_number;

    assign link_state_reset_n[link] = rst_n && link_reset_n[link];

    // Tell the core side that the link left reset
    always_ff @(posedge clk or negedge link_state_reset_n[link]) begin
      if (!link_state_reset_n[link]) begin
        running <= 1'b0;
      end else begin
        running <= 1'b1;
      end
    end

    assign link_running[link] = running;

    synchronizer u_alive (
      .clk     (clk),
      .reset_n (rst_n),
      .d       (link_running[link]),
      .q       (link_alive[link])
    );

    // Place the link against the open map. An end word taken at the map passes
    // it whatever number the word carries, because numbers may repeat or go back.
    // Numbers exactly 32768 apart make link 1 the older.
    assign distance = link_event[link] - map_event;
    assign same_event = distance == 16'd0;
    assign older_event = distance[15] && (distance[14:0] != 15'd0 || link == 1);
    assign link_passed[link] = realigned && (ended || (!same_event && !older_event));
    assign link_at_map[link] = map_open && realigned && !ended && same_event;
    assign link_behind[link] = map_open && realigned && !ended && older_event;

    // Decide whether the head word can go
    assign head_end[link] = fifo_data[link][31:30] == LINK_END;

    assign can_take[link] = fifo_valid[link]
                            && (!realigned || link_behind[link]
                                || (link_at_map[link]
                                    && (fifo_data[link][31:30] != LINK_COMMIT || commit_allowed)));

    // Follow the end words
    always_ff @(posedge clk or negedge link_state_reset_n[link]) begin
      if (!link_state_reset_n[link]) begin
        realigned <= 1'b0;
      end else if (fifo_read[link] && head_end[link]) begin
        realigned <= 1'b1;
      end
    end

    assign link_realigned[link] = realigned;

    // Mark the end of the map on this link until the next map starts
    always_ff @(posedge clk or negedge link_state_reset_n[link]) begin
      if (!link_state_reset_n[link]) begin
        ended <= 1'b0;
      end else if (map_start) begin
        ended <= 1'b0;
      end else if (fifo_read[link] && head_end[link] && link_at_map[link]) begin
        ended <= 1'b1;
      end
    end

    clock_gate u_event_gate (
      .clk         (clk),
      .enable      (fifo_read[link] && head_end[link]),
      .test_enable (scan_en),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
      event_number <= fifo_data[link][15:0] + 16'd1;
    end

    assign link_event[link] = event_number;
  end

  // Hold commits until earlier events are released
  assign commit_allowed = events_idle && engines_ready;

  // Take one word a cycle, round robin
  assign chosen_link = &can_take ? !last_link : can_take[1];
  assign take = |can_take && stage_accept;
  assign fifo_read[0] = take && !chosen_link;
  assign fifo_read[1] = take && chosen_link;
  assign take_end = head_end[chosen_link];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_link <= 1'b0;
    end else if (take) begin
      last_link <= chosen_link;
    end
  end

  // Second stage
  assign stage_reset_n = rst_n && link_reset_n[0] && link_reset_n[1];

  always_ff @(posedge clk or negedge stage_reset_n) begin
    if (!stage_reset_n) begin
      stage_valid <= 1'b0;
    end else if (!stage_stall) begin
      stage_valid <= take && link_at_map[chosen_link] && !take_end;
    end
  end

  // Keep the kind, the hit layer and the low 22 bits
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= {fifo_data[chosen_link][31:27], fifo_data[chosen_link][21:0]};
    stage_link <= chosen_link;
  end

  // Decode the staged word
  assign stage_kind = stage_word[26:25];
  assign stage_layer = stage_word[24:22];
  assign stage_hit = stage_valid && stage_kind == LINK_HIT && !stage_word[15];
  assign stage_config = stage_valid && stage_kind == LINK_CONFIG;
  assign stage_commit = stage_valid && stage_kind == LINK_COMMIT;

  // Stall a hit during holds
  assign stage_stall = stage_hit && hits_held;

  // Take nothing from a commit until its constants are written
  assign stage_accept = !stage_stall && !stage_commit && !writing;

  map_control u_map_control (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .link_alive     (link_alive),
    .link_realigned (link_realigned),
    .link_passed    (link_passed),
    .link_event     (link_event),
    .engines_ready  (engines_ready),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .map_open       (map_open),
    .map_start      (map_start),
    .map_valid      (map_valid),
    .map_event      (map_event),
    .map_buffer     (map_buffer),
    .map_tag        (map_tag),
    .buffer_busy    (buffer_busy),
    .hits_held      (hits_held)
  );

  // Bin the hits
  assign hit_valid = stage_hit && !hits_held;

  hit_binning u_hit_binning (
    .clk          (clk),
    .clear        (map_start),
    .hit_valid    (hit_valid),
    .hit_link     (stage_link),
    .hit_layer    (stage_layer),
    .hit_position (stage_word[15:0]),
    .map_buffer   (map_buffer),
    .map_tag      (map_tag),
    .hit_write    (hit_write),
    .hit_bank     (hit_bank),
    .hit_address  (hit_address),
    .hit_data     (hit_data)
  );

  // Stage and commit configuration
  config_stage u_config_stage (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .link_alive     (link_alive),
    .stage_valid    (stage_config),
    .stage_link     (stage_link),
    .stage_layer    (stage_word[21:19]),
    .stage_constant (stage_word[18:16]),
    .stage_value    (stage_word[15:0]),
    .commit_valid   (stage_commit),
    .commit_link    (stage_link),
    .writing        (writing),
    .write_valid    (config_write),
    .write_layer    (config_layer),
    .write_constant (config_constant),
    .write_value    (config_value),
    .table_complete (table_complete)
  );

  // Register the write bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbus_valid <= 1'b0;
      wbus_op <= WBUS_HIT;
    end else begin
      wbus_valid <= config_write || hit_write;
      wbus_op <= config_write ? WBUS_CONFIG : WBUS_HIT;

      // Check the bus carries one write and the idle flag matches the buffers
      assert (!(config_write && hit_write));
      for (int buffer = 0; buffer < 2; buffer++) begin
        assert (!events_idle || !buffer_busy[buffer] || (release_valid && release_buffer == 1'(buffer)));
      end
    end
  end

  always_ff @(posedge clk) begin
    wbus_bank <= hit_bank;
    wbus_addr <= config_write ? {2'b00, config_layer, config_constant} : hit_address;
    wbus_data <= config_write ? {16'd0, config_value} : hit_data;
  end

endmodule
