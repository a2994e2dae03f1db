// Track follower top level

module tracker
  import kft_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic [31:0] link0_data,
  input  logic        link0_valid,
  output logic        link0_ready,
  input  logic [31:0] link1_data,
  input  logic        link1_valid,
  output logic        link1_ready,
  input  logic [31:0] seed_data,
  input  logic        seed_valid,
  output logic        seed_ready,
  output logic [31:0] track_data,
  output logic        track_valid,
  input  logic        track_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic                     link_clock;
  logic                     core_reset_n;
  logic [ENGINES-1:0]       boundary_reset_n;
  logic                     east_reset_n;
  logic                     link_write_reset_n;
  logic                     link_read_reset_n;
  logic [1:0]               fifo_valid;
  logic [1:0][31:0]         fifo_data;
  logic [1:0]               fifo_read;
  logic                     engines_ready;
  logic                     wbus_valid;
  logic [1:0]               wbus_op;
  logic [1:0]               wbus_bank;
  logic [7:0]               wbus_addr;
  logic [31:0]              wbus_data;
  logic                     map_valid;
  logic [15:0]              map_event;
  logic                     map_buffer;
  logic [3:0]               map_tag;
  logic                     release_valid;
  logic                     event_buffer;
  logic                     events_idle;
  logic                     table_complete;
  logic                     head_valid;
  logic [31:0]              head_data;
  logic                     head_take;
  logic                     align_valid;
  logic [15:0]              align_event;
  logic                     done_valid;
  logic                     done_dropped;
  logic                     done_buffer;
  logic [15:0]              done_event;
  logic                     done_q_valid;
  logic                     done_q_dropped;
  logic                     done_q_buffer;
  logic [15:0]              done_q_event;
  logic                     close_valid;
  logic                     event_close;
  logic                     release_pending;
  logic                     release_next_buffer;
  logic                     release_grant;
  logic [4:0]               release_spacing;
  logic                     merge_valid;
  logic [31:0]              merge_data;
  logic                     merge_space;

  // engine boundary, top side
  logic [ENGINES-1:0]       engine_wbus_valid;
  logic [ENGINES-1:0][1:0]  engine_wbus_op;
  logic [ENGINES-1:0][1:0]  engine_wbus_bank;
  logic [ENGINES-1:0][7:0]  engine_wbus_addr;
  logic [ENGINES-1:0][31:0] engine_wbus_data;
  logic [ENGINES-1:0]       engine_close;
  logic [ENGINES-1:0]       engine_release;
  logic [ENGINES-1:0]       engine_buffer;
  logic [ENGINES-1:0]       engine_credit;
  logic [ENGINES-1:0]       engine_seed_valid;
  logic [ENGINES-1:0][31:0] engine_seed_data;
  logic [ENGINES-1:0][7:0]  engine_seed_index;
  logic [ENGINES-1:0]       engine_seed_buffer;
  logic [ENGINES-1:0][3:0]  engine_seed_tag;
  logic [ENGINES-1:0]       engine_ready_pin;
  logic [ENGINES-1:0]       engine_free_pin;
  logic [ENGINES-1:0]       engine_ready;
  logic [ENGINES-1:0]       engine_free;
  logic [ENGINES-1:0]       engine_track_valid;
  logic [ENGINES-1:0][31:0] engine_track_data;
  logic [ENGINES-1:0]       engine_track_end;

  // Clock the link domain from the core clock while shifting
  clock_mux u_link_clock_mux (
    .clk0    (clk_link),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (link_clock)
  );

  // Release each reset on the clock it drives. Either reset pin clears both
  // ends of the link FIFOs.
  reset_synchronizer u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_link_write_reset (
    .clk         (link_clock),
    .reset_in_n  (rst_core_n && rst_link_n),
    .test_mode   (test_mode),
    .reset_out_n (link_write_reset_n)
  );

  reset_synchronizer u_link_read_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n && rst_link_n),
    .test_mode   (test_mode),
    .reset_out_n (link_read_reset_n)
  );

  // Receive both links
  link_receiver u_link0 (
    .scan_en      (scan_en),
    .link_clk     (link_clock),
    .link_reset_n (link_write_reset_n),
    .link_valid   (link0_valid),
    .link_data    (link0_data),
    .link_ready   (link0_ready),
    .core_clk     (clk_core),
    .core_reset_n (link_read_reset_n),
    .read_valid   (fifo_valid[0]),
    .read_data    (fifo_data[0]),
    .read_enable  (fifo_read[0])
  );

  link_receiver u_link1 (
    .scan_en      (scan_en),
    .link_clk     (link_clock),
    .link_reset_n (link_write_reset_n),
    .link_valid   (link1_valid),
    .link_data    (link1_data),
    .link_ready   (link1_ready),
    .core_clk     (clk_core),
    .core_reset_n (link_read_reset_n),
    .read_valid   (fifo_valid[1]),
    .read_data    (fifo_data[1]),
    .read_enable  (fifo_read[1])
  );

  // Ingest hits and configuration
  ingest u_ingest (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .rst_n          (core_reset_n),
    .link_reset_n   ({2{link_read_reset_n}}),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read),
    .engines_ready  (engines_ready),
    .wbus_valid     (wbus_valid),
    .wbus_op        (wbus_op),
    .wbus_bank      (wbus_bank),
    .wbus_addr      (wbus_addr),
    .wbus_data      (wbus_data),
    .map_valid      (map_valid),
    .map_event      (map_event),
    .map_buffer     (map_buffer),
    .map_tag        (map_tag),
    .release_valid  (release_valid),
    .release_buffer (event_buffer),
    .events_idle    (events_idle),
    .table_complete (table_complete)
  );

  // Buffer and dispatch the seeds
  seed_path u_seed_path (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .rst_n       (core_reset_n),
    .seed_valid  (seed_valid),
    .seed_data   (seed_data),
    .seed_ready  (seed_ready),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take),
    .align_valid (align_valid),
    .align_event (align_event)
  );

  dispatcher u_dispatcher (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .rst_n          (core_reset_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .align_valid    (align_valid),
    .align_event    (align_event),
    .map_valid      (map_valid),
    .map_event      (map_event),
    .map_buffer     (map_buffer),
    .map_tag        (map_tag),
    .table_complete (table_complete),
    .done_valid     (done_valid),
    .done_dropped   (done_dropped),
    .done_buffer    (done_buffer),
    .done_event     (done_event),
    .release_valid  (release_valid),
    .events_idle    (events_idle),
    .engine_free    (engine_free),
    .seed_valid     (engine_seed_valid),
    .seed_data      (engine_seed_data),
    .seed_index     (engine_seed_index),
    .seed_buffer    (engine_seed_buffer),
    .seed_tag       (engine_seed_tag)
  );

  // Carry the end of each event to the merge
  // The dispatcher sits in the west strip and the merge in the east strip, so
  // the event's end crosses the die through a register of its own.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      done_q_valid <= 1'b0;
    end else begin
      done_q_valid <= done_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    done_q_dropped <= done_dropped;
    done_q_buffer <= done_buffer;
    done_q_event <= done_event;
  end

  // Release the east strip on its own synchronizer
  // The merge and the track path lie in the east strip, across the die from
  // the core reset's synchronizer, and the reset's release missed recovery
  // there. Nothing moves through them for 256 cycles after a reset, so their
  // release may differ from the core's by a cycle.
  reset_synchronizer u_east_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (east_reset_n)
  );

  // Merge, buffer and send the tracks
  merge u_merge (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .rst_n           (east_reset_n),
    .track_valid     (engine_track_valid),
    .track_data      (engine_track_data),
    .track_end       (engine_track_end),
    .track_credit    (engine_credit),
    .done_valid      (done_q_valid),
    .done_dropped    (done_q_dropped),
    .done_buffer     (done_q_buffer),
    .done_event      (done_q_event),
    .release_pending (release_pending),
    .release_buffer  (release_next_buffer),
    .release_grant   (release_grant),
    .out_space       (merge_space),
    .out_valid       (merge_valid),
    .out_word        (merge_data)
  );

  track_path u_track_path (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .rst_n       (east_reset_n),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .merge_space (merge_space),
    .track_valid (track_valid),
    .track_data  (track_data),
    .track_ready (track_ready)
  );

  // Close and release share the buffer line, and a release waits a cycle
  // behind a close. Both pass one event register before the boundary
  // registers, as the write bus passes the ingest's register. The ingest sees
  // a release there, a cycle before the engines' pins take it, so that no hit
  // written before the hold can reach an engine during its clear. A release
  // also waits for the engines' clear after reset, because a map can be
  // dropped before the engines are ready.
  // Releases are spaced by at least 17 cycles, because each one starts a
  // 16-row clear in the engines that a second release would cut short.
  assign close_valid = done_q_valid && !done_q_dropped;
  assign release_grant = release_pending && !close_valid && engines_ready && release_spacing == 5'd0;

  // Count the clear of the last release
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      release_spacing <= 5'd0;
    end else if (release_grant) begin
      release_spacing <= 5'd16;
    end else if (release_spacing != 5'd0) begin
      release_spacing <= release_spacing - 5'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      event_close <= 1'b0;
      release_valid <= 1'b0;
      event_buffer <= 1'b0;
    end else begin
      event_close <= close_valid;
      release_valid <= release_grant;
      if (close_valid) begin
        event_buffer <= done_q_buffer;
      end else if (release_grant) begin
        event_buffer <= release_next_buffer;
      end
    end
  end

  // Register the engine boundary
  assign engines_ready = &engine_ready;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    // Release each engine and its boundary registers locally
    // The core reset's net would otherwise cross the die to every engine's
    // boundary, so each engine has its own synchronizer on the reset pin.
    // Its release may differ by a cycle from the core's, which is safe
    // because nothing moves across the boundary for 256 cycles after a reset.
    reset_synchronizer u_boundary_reset (
      .clk         (clk_core),
      .reset_in_n  (rst_core_n),
      .test_mode   (test_mode),
      .reset_out_n (boundary_reset_n[e])
    );

    // Copy the write bus for each engine
    always_ff @(posedge clk_core or negedge boundary_reset_n[e]) begin
      if (!boundary_reset_n[e]) begin
        engine_wbus_valid[e] <= 1'b0;
      end else begin
        engine_wbus_valid[e] <= wbus_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      engine_wbus_op[e] <= wbus_op;
      engine_wbus_bank[e] <= wbus_bank;
      engine_wbus_addr[e] <= wbus_addr;
      engine_wbus_data[e] <= wbus_data;
    end

    // Copy the event signals for each engine
    always_ff @(posedge clk_core or negedge boundary_reset_n[e]) begin
      if (!boundary_reset_n[e]) begin
        engine_close[e] <= 1'b0;
        engine_release[e] <= 1'b0;
        engine_buffer[e] <= 1'b0;
      end else begin
        engine_close[e] <= event_close;
        engine_release[e] <= release_valid;
        engine_buffer[e] <= event_buffer;
      end
    end

    // Register the engine's status pins
    always_ff @(posedge clk_core or negedge boundary_reset_n[e]) begin
      if (!boundary_reset_n[e]) begin
        engine_ready[e] <= 1'b0;
        engine_free[e] <= 1'b0;
      end else begin
        engine_ready[e] <= engine_ready_pin[e];
        engine_free[e] <= engine_free_pin[e];
      end
    end
  end

  // Instantiate the engines
  engine u_engine0 (
    .clk_core         (clk_core),
    .rst_core_n       (boundary_reset_n[0]),
    .wbus_valid       (engine_wbus_valid[0]),
    .wbus_op          (engine_wbus_op[0]),
    .wbus_bank        (engine_wbus_bank[0]),
    .wbus_addr        (engine_wbus_addr[0]),
    .wbus_data        (engine_wbus_data[0]),
    .evt_close        (engine_close[0]),
    .evt_release      (engine_release[0]),
    .evt_buffer       (engine_buffer[0]),
    .evt_track_credit (engine_credit[0]),
    .evt_ready        (engine_ready_pin[0]),
    .evt_free         (engine_free_pin[0]),
    .seed_valid       (engine_seed_valid[0]),
    .seed_data        (engine_seed_data[0]),
    .seed_index       (engine_seed_index[0]),
    .seed_buffer      (engine_seed_buffer[0]),
    .seed_tag         (engine_seed_tag[0]),
    .track_valid      (engine_track_valid[0]),
    .track_data       (engine_track_data[0]),
    .track_end        (engine_track_end[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         ()
  );

  engine u_engine1 (
    .clk_core         (clk_core),
    .rst_core_n       (boundary_reset_n[1]),
    .wbus_valid       (engine_wbus_valid[1]),
    .wbus_op          (engine_wbus_op[1]),
    .wbus_bank        (engine_wbus_bank[1]),
    .wbus_addr        (engine_wbus_addr[1]),
    .wbus_data        (engine_wbus_data[1]),
    .evt_close        (engine_close[1]),
    .evt_release      (engine_release[1]),
    .evt_buffer       (engine_buffer[1]),
    .evt_track_credit (engine_credit[1]),
    .evt_ready        (engine_ready_pin[1]),
    .evt_free         (engine_free_pin[1]),
    .seed_valid       (engine_seed_valid[1]),
    .seed_data        (engine_seed_data[1]),
    .seed_index       (engine_seed_index[1]),
    .seed_buffer      (engine_seed_buffer[1]),
    .seed_tag         (engine_seed_tag[1]),
    .track_valid      (engine_track_valid[1]),
    .track_data       (engine_track_data[1]),
    .track_end        (engine_track_end[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         ()
  );

  engine u_engine2 (
    .clk_core         (clk_core),
    .rst_core_n       (boundary_reset_n[2]),
    .wbus_valid       (engine_wbus_valid[2]),
    .wbus_op          (engine_wbus_op[2]),
    .wbus_bank        (engine_wbus_bank[2]),
    .wbus_addr        (engine_wbus_addr[2]),
    .wbus_data        (engine_wbus_data[2]),
    .evt_close        (engine_close[2]),
    .evt_release      (engine_release[2]),
    .evt_buffer       (engine_buffer[2]),
    .evt_track_credit (engine_credit[2]),
    .evt_ready        (engine_ready_pin[2]),
    .evt_free         (engine_free_pin[2]),
    .seed_valid       (engine_seed_valid[2]),
    .seed_data        (engine_seed_data[2]),
    .seed_index       (engine_seed_index[2]),
    .seed_buffer      (engine_seed_buffer[2]),
    .seed_tag         (engine_seed_tag[2]),
    .track_valid      (engine_track_valid[2]),
    .track_data       (engine_track_data[2]),
    .track_end        (engine_track_end[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         ()
  );

  engine u_engine3 (
    .clk_core         (clk_core),
    .rst_core_n       (boundary_reset_n[3]),
    .wbus_valid       (engine_wbus_valid[3]),
    .wbus_op          (engine_wbus_op[3]),
    .wbus_bank        (engine_wbus_bank[3]),
    .wbus_addr        (engine_wbus_addr[3]),
    .wbus_data        (engine_wbus_data[3]),
    .evt_close        (engine_close[3]),
    .evt_release      (engine_release[3]),
    .evt_buffer       (engine_buffer[3]),
    .evt_track_credit (engine_credit[3]),
    .evt_ready        (engine_ready_pin[3]),
    .evt_free         (engine_free_pin[3]),
    .seed_valid       (engine_seed_valid[3]),
    .seed_data        (engine_seed_data[3]),
    .seed_index       (engine_seed_index[3]),
    .seed_buffer      (engine_seed_buffer[3]),
    .seed_tag         (engine_seed_tag[3]),
    .track_valid      (engine_track_valid[3]),
    .track_data       (engine_track_data[3]),
    .track_end        (engine_track_end[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         ()
  );

  // Tie the scan outputs low, the layout stitches the chains
  assign scan_out = '0;

endmodule
