// Track follower engine

module engine
  import kft_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        wbus_valid,
  input  logic [1:0]  wbus_op,
  input  logic [1:0]  wbus_bank,
  input  logic [7:0]  wbus_addr,
  input  logic [31:0] wbus_data,
  input  logic        evt_close,
  input  logic        evt_release,
  input  logic        evt_buffer,
  input  logic        evt_track_credit,
  output logic        evt_ready,
  output logic        evt_free,
  input  logic        seed_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] seed_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  seed_index,
  input  logic        seed_buffer,
  input  logic [3:0]  seed_tag,
  output logic        track_valid,
  output logic [31:0] track_data,
  output logic        track_end,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic reset_released;
  logic rst_n;

  logic        wbus_valid_q;
  logic [1:0]  wbus_op_q;
  logic [1:0]  wbus_bank_q;
  logic [7:0]  wbus_addr_q;
  logic [31:0] wbus_data_q;
  logic        evt_close_q;
  logic        evt_release_q;
  logic        evt_buffer_q;
  logic        evt_track_credit_q;
  logic        seed_valid_q;
  logic [30:0] seed_data_q;
  logic [7:0]  seed_index_q;
  logic        seed_buffer_q;
  logic [3:0]  seed_tag_q;

  logic                    hit_map_ready;
  logic                    free_valid;
  logic                    send_valid;
  logic                    send_end;
  logic [31:0]             send_data;

  logic                    issue_valid;
  candidate_t              issue_state;
  logic                    issue_buffer;
  logic [3:0]              issue_tag;
  logic [CONTEXT_BITS-1:0] issue_context;
  layer_constants_t        issue_constants;
  layer_constants_t        step_constants;
  layer_constants_t        first_constants;
  logic [3:0]              bank_read_enable;
  logic [3:0][7:0]         bank_read_row;
  logic [3:0][31:0]        bank_read_data;
  logic                    result_valid;
  candidate_t              result_state;
  candidate_t              return_state;
  logic [CONTEXT_BITS-1:0] result_context;
  logic                    result_pruned;
  logic                    result_finished;

  logic [CONTEXT_BITS-1:0] load_context;
  logic [CONTEXTS-1:0]     load_select;
  logic [CONTEXTS-1:0]     head_select;
  logic                    held_fetch;
  logic                    head_buffer;
  logic [3:0]              head_tag;
  logic [15:0]             head_x;
  logic [15:0]             head_t;
  logic                    save_valid;
  logic [CONTEXT_BITS-1:0] record_context;
  logic [CONTEXT_BITS-1:0] step_context;
  logic [7:0]              step_index;
  logic [CONTEXT_BITS-1:0] held_context;
  logic [7:0]              held_index;
  logic [7:0]              offer_index;
  logic [15:0]             held_x;
  logic [15:0]             held_t;
  logic [15:0]             held_chi2;
  logic [7:0]              held_mask;
  logic [1:0]              buffer_busy;
  logic                    next_offer_buffer;
  logic                    offer_valid;
  logic                    offer_buffer;
  logic [4:0]              offer_interval;
  logic [15:0]             offer_x;
  logic [15:0]             offer_t;
  logic [15:0]             offer_chi2;
  logic [7:0]              offer_mask;
  logic                    offer_accept;

  // Register the reset at the pin
  // Scan shift passes the pin reset straight through, so a chain can flush.
  synchronizer u_reset_sync (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .d       (1'b1),
    .q       (reset_released)
  );

  assign rst_n = test_mode ? rst_core_n : reset_released;

  // Register the inputs at the pins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wbus_valid_q <= 1'b0;
      evt_close_q <= 1'b0;
      evt_release_q <= 1'b0;
      evt_track_credit_q <= 1'b0;
      seed_valid_q <= 1'b0;
    end else begin
      wbus_valid_q <= wbus_valid;
      evt_close_q <= evt_close;
      evt_release_q <= evt_release;
      evt_track_credit_q <= evt_track_credit;
      seed_valid_q <= seed_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    wbus_op_q <= wbus_op;
    wbus_bank_q <= wbus_bank;
    wbus_addr_q <= wbus_addr;
    wbus_data_q <= wbus_data;
    evt_buffer_q <= evt_buffer;
    seed_data_q <= seed_data[30:0];
    seed_index_q <= seed_index;
    seed_buffer_q <= seed_buffer;
    seed_tag_q <= seed_tag;
  end

  // Register the outputs at the pins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      evt_ready <= 1'b0;
      evt_free <= 1'b0;
      track_valid <= 1'b0;
      track_end <= 1'b0;
      track_data <= 32'd0;
    end else begin
      evt_ready <= hit_map_ready;
      evt_free <= free_valid;
      track_valid <= send_valid;
      track_end <= send_end;
      track_data <= send_data;
    end
  end

  assign scan_out = 4'd0;

  config_store u_config_store (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (wbus_valid_q && wbus_op_q == WBUS_CONFIG),
    .write_address   (wbus_addr_q[5:0]),
    .write_value     (wbus_data_q[15:0]),
    .read_layer      (result_state.layer),
    .read_constants  (step_constants),
    .first_constants (first_constants)
  );

  hit_map u_hit_map (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .write_valid    (wbus_valid_q && wbus_op_q == WBUS_HIT),
    .write_bank     (wbus_bank_q),
    .write_row      (wbus_addr_q),
    .write_word     (wbus_data_q),
    .release_valid  (evt_release_q),
    .release_buffer (evt_buffer_q),
    .ready          (hit_map_ready),
    .read_enable    (bank_read_enable),
    .read_row       (bank_read_row),
    .read_data      (bank_read_data)
  );

  context_store u_context_store (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load_valid     (seed_valid_q),
    .load_seed      (seed_data_q),
    .load_index     (seed_index_q),
    .load_buffer    (seed_buffer_q),
    .load_tag       (seed_tag_q),
    .load_context   (load_context),
    .load_select    (load_select),
    .head_select    (head_select),
    .head_buffer    (head_buffer),
    .head_tag       (head_tag),
    .head_x         (head_x),
    .head_t         (head_t),
    .save_valid     (save_valid),
    .save_x         (return_state.x),
    .save_t         (return_state.t),
    .save_chi2      (return_state.chi2),
    .save_mask      (return_state.mask),
    .free_valid     (free_valid),
    .record_context (record_context),
    .step_context   (step_context),
    .step_index     (step_index),
    .held_fetch     (held_fetch),
    .held_context   (held_context),
    .held_index     (held_index),
    .held_x         (held_x),
    .held_t         (held_t),
    .held_chi2      (held_chi2),
    .held_mask      (held_mask),
    .buffer_busy    (buffer_busy)
  );

  issue_schedule u_issue_schedule (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_valid      (seed_valid_q),
    .load_context    (load_context),
    .load_select     (load_select),
    .result_valid    (result_valid),
    .result_state    (result_state),
    .result_context  (result_context),
    .result_pruned   (result_pruned),
    .result_finished (result_finished),
    .return_state    (return_state),
    .head_select     (head_select),
    .head_buffer     (head_buffer),
    .head_tag        (head_tag),
    .head_x          (head_x),
    .head_t          (head_t),
    .record_context  (record_context),
    .step_context    (step_context),
    .step_index      (step_index),
    .held_fetch      (held_fetch),
    .held_context    (held_context),
    .held_index      (held_index),
    .held_x          (held_x),
    .held_t          (held_t),
    .held_chi2       (held_chi2),
    .held_mask       (held_mask),
    .step_constants  (step_constants),
    .first_constants (first_constants),
    .issue_valid     (issue_valid),
    .issue_state     (issue_state),
    .issue_constants (issue_constants),
    .issue_buffer    (issue_buffer),
    .issue_tag       (issue_tag),
    .issue_context   (issue_context),
    .next_offer_buffer (next_offer_buffer),
    .offer_valid     (offer_valid),
    .offer_buffer    (offer_buffer),
    .offer_index     (offer_index),
    .offer_interval  (offer_interval),
    .offer_x         (offer_x),
    .offer_t         (offer_t),
    .offer_chi2      (offer_chi2),
    .offer_mask      (offer_mask),
    .offer_accept    (offer_accept),
    .save_valid      (save_valid),
    .free_valid      (free_valid)
  );

  step_pipeline u_step_pipeline (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_state      (issue_state),
    .issue_buffer     (issue_buffer),
    .issue_tag        (issue_tag),
    .issue_context    (issue_context),
    .issue_constants  (issue_constants),
    .bank_read_enable (bank_read_enable),
    .bank_read_row    (bank_read_row),
    .bank_read_data   (bank_read_data),
    .result_valid     (result_valid),
    .result_state     (result_state),
    .result_context   (result_context),
    .result_pruned    (result_pruned),
    .result_finished  (result_finished)
  );

  track_builder u_track_builder (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .next_buffer    (next_offer_buffer),
    .offer_valid    (offer_valid),
    .offer_buffer   (offer_buffer),
    .offer_index    (offer_index),
    .offer_chi2     (offer_chi2),
    .offer_x        (offer_x),
    .offer_t        (offer_t),
    .offer_mask     (offer_mask),
    .offer_interval (offer_interval),
    .offer_accept   (offer_accept),
    .close_valid    (evt_close_q),
    .close_buffer   (evt_buffer_q),
    .buffer_busy    (buffer_busy),
    .credit_return  (evt_track_credit_q),
    .send_valid     (send_valid),
    .send_end       (send_end),
    .send_data      (send_data)
  );

endmodule
