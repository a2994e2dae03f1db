// Track merge of the four engines

module merge
  import kft_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     rst_n,
  // engine track pins
  input  logic [ENGINES-1:0]       track_valid,
  input  logic [ENGINES-1:0][31:0] track_data,
  input  logic [ENGINES-1:0]       track_end,
  output logic [ENGINES-1:0]       track_credit,
  // events done with dispatch, in order
  input  logic                     done_valid,
  input  logic                     done_dropped,
  input  logic                     done_buffer,
  input  logic [15:0]              done_event,
  // buffer release
  output logic                     release_pending,
  output logic                     release_buffer,
  input  logic                     release_grant,
  // merged stream
  input  logic                     out_space,
  output logic                     out_valid,
  output logic [31:0]              out_word
);

  logic [ENGINES-1:0]       head_valid;
  logic [ENGINES-1:0]       head_end;
  logic [ENGINES-1:0][31:0] head_data;
  logic [ENGINES-1:0]       head_pop;
  logic [ENGINES-1:0]       marker_pop;
  logic [ENGINES-1:0][1:0]  marked;
  logic                     event_valid;
  logic                     event_dropped;
  logic                     event_buffer;
  logic [15:0]              event_number;
  logic                     event_waiting;
  logic [ENGINES-1:0]       event_marked;
  logic [ENGINES-1:0]       eligible;
  logic                     record_open;
  logic [1:0]               record_engine;
  logic [1:0]               turn;
  logic                     start_found;
  logic [1:0]               start_engine;
  logic [1:0]               selected;
  logic                     word_go;
  logic                     end_go;
  logic                     drop_go;
  logic [31:0]              out_data;
  logic                     out_record;
  logic                     out_end;
  logic [7:0]               record_count;
  logic                     count_clk;

  // Buffer each engine's words
  for (genvar e = 0; e < ENGINES; e++) begin : g_input
    merge_buffer u_buffer (
      .clk         (clk),
      .scan_en     (scan_en),
      .rst_n       (rst_n),
      .track_valid (track_valid[e]),
      .track_data  (track_data[e]),
      .track_end   (track_end[e]),
      .head_valid  (head_valid[e]),
      .head_end    (head_end[e]),
      .head_data   (head_data[e]),
      .head_pop    (head_pop[e])
    );
  end

  // Keep the events closed or dropped, oldest first
  word_fifo #(
    .DEPTH (2),
    .WIDTH (18)
  ) u_events (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .push       (done_valid),
    .push_data  ({done_dropped, done_buffer, done_event}),
    .pop        (end_go || drop_go),
    .head_valid (event_valid),
    .head_data  ({event_dropped, event_buffer, event_number}),
    .full       ()
  );

  assign event_waiting = event_valid && !event_dropped;

  // Note each engine's end marker of a buffer as it reaches the head
  for (genvar e = 0; e < ENGINES; e++) begin : g_marker
    assign marker_pop[e] = head_valid[e] && head_end[e];
    assign event_marked[e] = marked[e][event_buffer];

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          marked[e][b] <= 1'b0;
        end else if (marker_pop[e] && head_data[e][0] == 1'(b)) begin
          marked[e][b] <= 1'b1;
        end else if (end_go && event_buffer == 1'(b)) begin
          marked[e][b] <= 1'b0;
        end
      end
    end

    // An engine that has marked the oldest event holds its later records back
    assign eligible[e] = head_valid[e] && !head_end[e] && !(event_waiting && event_marked[e]);

    marker_once : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(marker_pop[e] && marked[e][head_data[e][0]]));
  end

  // Start records in turn, the first eligible engine from the turn on
  always_comb begin
    start_found = 1'b0;
    start_engine = turn;
    for (int k = 0; k < ENGINES; k++) begin
      if (!start_found && eligible[2'(turn + 2'(k))]) begin
        start_found = 1'b1;
        start_engine = turn + 2'(k);
      end
    end
  end

  // Keep a record whole, then end the oldest event once every engine marked it
  assign selected = record_open ? record_engine : start_engine;
  assign end_go = out_space && event_waiting && &event_marked && !record_open && !release_pending;
  assign word_go = out_space && !end_go && (record_open ? eligible[record_engine] : start_found);
  assign drop_go = event_valid && event_dropped && !release_pending;

  for (genvar e = 0; e < ENGINES; e++) begin : g_pop
    assign head_pop[e] = marker_pop[e] || (word_go && selected == 2'(e));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= 1'b0;
      record_engine <= 2'd0;
      turn <= 2'd0;
    end else if (word_go) begin
      record_open <= head_data[selected][31:30] != TRACK_WORD2;
      record_engine <= selected;
      if (!record_open) begin
        turn <= selected + 2'd1;
      end
    end
  end

  // Register the merged word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_go || end_go;
    end
  end

  // Keep the hold mux of the merged word, which loads in most cycles
  always_ff @(posedge clk) begin
    if (end_go) begin
      out_data <= {TRACK_END, 14'd0, event_number};
    end else if (word_go) begin
      out_data <= head_data[selected];
    end
  end

  // Count the records since the last end word
  // The count follows the output register, a cycle behind the merge. A
  // record's word 0 leaves at least one cycle after an end word, and an end
  // word at least three cycles after the last word 0, so no record is lost.
  assign out_record = out_valid && out_data[31:30] == TRACK_WORD0;
  assign out_end = out_valid && out_data[31:30] == TRACK_END;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (out_end || out_record || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count <= 8'd0;
    end else begin
      record_count <= out_end ? 8'd0 : record_count + 8'd1;
    end
  end

  // Put the count into the end word, whose bits 23:16 are zero
  assign out_word = {out_data[31:24], out_end ? record_count : out_data[23:16], out_data[15:0]};

  // Return a credit for every word that leaves a buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_credit <= '0;
    end else begin
      track_credit <= head_pop;
    end
  end

  // Release each buffer once its event is ended or dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_buffer <= 1'b0;
    end else if (end_go || drop_go) begin
      release_pending <= 1'b1;
      release_buffer <= event_buffer;
    end else if (release_grant) begin
      release_pending <= 1'b0;
    end
  end

  // Records start with word 0
  record_start : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(word_go && !record_open && head_data[selected][31:30] != TRACK_WORD0));

endmodule
