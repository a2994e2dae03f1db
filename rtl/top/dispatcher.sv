// Seed dispatcher

module dispatcher
  import kft_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          rst_n,
  // seed buffer head
  input  logic                          head_valid,
  input  logic [31:0]                   head_data,
  output logic                          head_take,
  input  logic                          align_valid,
  input  logic [15:0]                   align_event,
  // complete hit maps
  input  logic                          map_valid,
  input  logic [15:0]                   map_event,
  input  logic                          map_buffer,
  input  logic [3:0]                    map_tag,
  input  logic                          table_complete,
  // events done with dispatch, in order
  output logic                          done_valid,
  output logic                          done_dropped,
  output logic                          done_buffer,
  output logic [15:0]                   done_event,
  input  logic                          release_valid,
  output logic                          events_idle,
  // engines
  input  logic [ENGINES-1:0]            engine_free,
  output logic [ENGINES-1:0]            seed_valid,
  output logic [ENGINES-1:0][31:0]      seed_data,
  output logic [ENGINES-1:0][7:0]       seed_index,
  output logic [ENGINES-1:0]            seed_buffer,
  output logic [ENGINES-1:0][3:0]       seed_tag
);

  localparam int CREDIT_BITS = $clog2(CONTEXTS + 1);

  logic [1:0]                             queued;
  logic [1:0][15:0]                       queued_event;
  logic [1:0]                             queued_buffer;
  logic [1:0][3:0]                        queued_tag;
  logic                                   queue_pop;
  logic                                   aligned;
  logic [15:0]                            seed_event;
  logic [15:0]                            event_distance;
  logic                                   distance_stale;
  logic                                   distance_positive;
  logic                                   distance_negative;
  logic                                   paired;
  logic                                   seeds_older;
  logic                                   map_older;
  logic                                   head_end;
  logic                                   dispatch;
  logic [7:0]                             index;
  logic [ENGINES-1:0][CREDIT_BITS-1:0]    credits;
  logic [CREDIT_BITS-1:0]                 best_low;
  logic [CREDIT_BITS-1:0]                 best_high;
  logic                                   pick_low;
  logic                                   pick_high;
  logic [1:0]                             choice;
  logic                                   credit_left;
  logic [1:0]                             outstanding;
  logic                                   head_load;
  logic                                   tail_load;
  logic                                   head_clk;
  logic                                   tail_clk;
  logic                                   event_load;
  logic                                   index_load;
  logic                                   event_clk;
  logic                                   index_clk;

  // Queue the complete maps, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 2'b00;
    end else begin
      case ({map_valid, queue_pop})
        2'b10: queued <= {queued[0], 1'b1};
        2'b01: queued <= {1'b0, queued[1]};
        default: queued <= queued;
      endcase
    end
  end

  // Load the head on a pop or into an empty queue, and the second place
  // behind a map that stays
  assign head_load = queue_pop || (map_valid && !queued[0]);
  assign tail_load = map_valid && (queue_pop ? queued[1] : queued[0]);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    queued_event[0] <= queue_pop && queued[1] ? queued_event[1] : map_event;
    queued_buffer[0] <= queue_pop && queued[1] ? queued_buffer[1] : map_buffer;
    queued_tag[0] <= queue_pop && queued[1] ? queued_tag[1] : map_tag;
  end

  always_ff @(posedge tail_clk) begin
    queued_event[1] <= map_event;
    queued_buffer[1] <= map_buffer;
    queued_tag[1] <= map_tag;
  end

  // Compare the seeds' event with the oldest map. Equality is decided at
  // once, while the serial order comes from a register and is not used in
  // the cycle after either number changed. A drop waits a cycle for that,
  // and the subtraction stays off the path to the seed registers.
  assign event_distance = queued_event[0] - seed_event;
  assign paired = aligned && queued[0] && queued_event[0] == seed_event;
  assign seeds_older = aligned && queued[0] && !distance_stale && distance_positive;
  assign map_older = aligned && queued[0] && !distance_stale && distance_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_stale <= 1'b1;
      distance_positive <= 1'b0;
      distance_negative <= 1'b0;
    end else begin
      distance_stale <= align_valid || (head_take && head_end) || queue_pop || (map_valid && !queued[0]);
      distance_positive <= event_distance != 16'd0 && !event_distance[15];
      distance_negative <= event_distance[15];
    end
  end

  // Choose the engine with the most free contexts, the lowest on a tie
  assign pick_low = credits[1] > credits[0];
  assign pick_high = credits[3] > credits[2];
  assign best_low = pick_low ? credits[1] : credits[0];
  assign best_high = pick_high ? credits[3] : credits[2];
  assign choice = best_high > best_low ? {1'b1, pick_high} : {1'b0, pick_low};
  assign credit_left = best_low != '0 || best_high != '0;

  // Take the head word
  assign head_end = head_data[31];
  assign dispatch = paired && head_valid && !head_end && table_complete && credit_left;
  assign head_take = head_valid && (seeds_older || (paired && (head_end || !table_complete || credit_left)));

  // Pass on the end of each paired event and each dropped map
  assign done_valid = map_older || (paired && head_valid && head_end);
  assign done_dropped = map_older;
  assign done_buffer = queued_buffer[0];
  assign done_event = queued_event[0];
  assign queue_pop = done_valid;

  // Follow the seeds' event and index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (align_valid) begin
      aligned <= 1'b1;
    end
  end

  assign event_load = align_valid || (head_take && head_end);
  assign index_load = !align_valid && head_take;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_event <= '0;
    end else begin
      seed_event <= align_valid ? align_event + 16'd1 : head_data[15:0] + 16'd1;
    end
  end

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= head_end ? 8'd0 : index + 8'd1;
    end
  end

  // Count the credits of each engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic        seed_clk;
    logic [31:0] held_data;
    logic [7:0]  held_index;
    logic        held_buffer;
    logic [3:0]  held_tag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credits[e] <= CREDIT_BITS'(CONTEXTS);
      end else if (engine_free[e] && !(dispatch && choice == 2'(e))) begin
        credits[e] <= credits[e] + CREDIT_BITS'(1);
      end else if (dispatch && choice == 2'(e) && !engine_free[e]) begin
        credits[e] <= credits[e] - CREDIT_BITS'(1);
      end
    end

    // Register the seed at the boundary
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_valid[e] <= 1'b0;
      end else begin
        seed_valid[e] <= dispatch && choice == 2'(e);
      end
    end

    clock_gate u_seed_gate (
      .clk         (clk),
      .enable      (dispatch && choice == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      held_data <= head_data;
      held_index <= index;
      held_buffer <= queued_buffer[0];
      held_tag <= queued_tag[0];
    end

    assign seed_data[e] = held_data;
    assign seed_index[e] = held_index;
    assign seed_buffer[e] = held_buffer;
    assign seed_tag[e] = held_tag;

    credits_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credits[e] <= CREDIT_BITS'(CONTEXTS));
  end

  // Count the maps handed over and not yet released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(map_valid) - 2'(release_valid);
    end
  end

  assign events_idle = outstanding == 2'd0;

  // Hold at most one map of each buffer
  map_queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(map_valid && queued[1] && !queue_pop));
  release_owed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(release_valid && outstanding == 2'd0 && !map_valid));

endmodule
