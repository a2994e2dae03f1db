// Engine stand-in for the track side bench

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
  input  logic [31:0] seed_data,
  input  logic [7:0]  seed_index,
  input  logic        seed_buffer,
  input  logic [3:0]  seed_tag,
  output logic        track_valid,
  output logic [31:0] track_data,
  output logic        track_end,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // A job is a candidate or an end marker, kept in the order of arrival, so
  // the stream holds an event's records, then its marker, then later records.
  typedef struct {
    bit        marker;
    bit        buffer;
    bit        pruned;
    int        due;
    logic [31:0] seed;
    logic [7:0]  index;
  } job_t;

  job_t jobs[$];
  int   now;
  int   contexts_used;
  int   credits;
  int   words_left;
  int   ready_count;
  job_t sending;

  // Pin registers
  logic        seed_valid_q;
  logic [31:0] seed_data_q;
  logic [7:0]  seed_index_q;
  logic        seed_buffer_q;
  logic        close_q;
  logic        release_q;
  logic        buffer_q;
  logic        credit_q;

  assign scan_out = '0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seed_valid_q <= 1'b0;
      close_q <= 1'b0;
      release_q <= 1'b0;
      credit_q <= 1'b0;
      evt_ready <= 1'b0;
      evt_free <= 1'b0;
      track_valid <= 1'b0;
      track_end <= 1'b0;
      track_data <= '0;
      jobs.delete();
      now = 0;
      contexts_used = 0;
      credits = TRACK_CREDITS;
      words_left = 0;
      ready_count = 0;
    end else begin
      seed_valid_q <= seed_valid;
      seed_data_q <= seed_data;
      seed_index_q <= seed_index;
      seed_buffer_q <= seed_buffer;
      close_q <= evt_close;
      release_q <= evt_release;
      buffer_q <= evt_buffer;
      credit_q <= evt_track_credit;

      // Report ready some time after reset
      if (ready_count < 20) begin
        ready_count++;
      end
      evt_ready <= ready_count >= 20;

      // Take closes and seeds from the pin registers, a close first, because
      // it ends an older event than a seed of the same cycle. The pin register
      // loaded at edge now-1, so the record's word 0 is due at edge now-1+131.
      if (close_q) begin
        job_t job;
        int place;
        job.marker = 1'b1;
        job.buffer = buffer_q;
        job.due = now;

        // Put the marker ahead of seeds of the next event, which can reach
        // the pins a cycle before the close, as the engine ends an event once
        // its own candidates are done
        place = jobs.size();
        while (place > 0 && !jobs[place - 1].marker && jobs[place - 1].buffer != buffer_q) begin
          place--;
        end
        jobs.insert(place, job);
      end
      if (seed_valid_q) begin
        job_t job;
        job.marker = 1'b0;
        job.buffer = seed_buffer_q;
        job.seed = seed_data_q;
        job.index = seed_index_q;
        job.pruned = track_side_pkg::pruned(seed_data_q);
        job.due = now - 1 + 131 + track_side_pkg::extra_delay(seed_data_q);
        jobs.push_back(job);
        contexts_used++;
        if (contexts_used > CONTEXTS) begin
          $error("%m: more seeds than contexts");
        end
      end
      if (credit_q) begin
        credits++;
        if (credits > TRACK_CREDITS) begin
          $error("%m: more track credits than words sent");
        end
      end

      // Send the words of the head job against credits
      evt_free <= 1'b0;
      track_valid <= 1'b0;
      track_end <= 1'b0;
      if (words_left > 0) begin
        track_valid <= 1'b1;
        track_data <= words_left == 2 ? {TRACK_WORD1, 8'hff, 6'd0, 1'b0, sending.seed[30:16]}
                                       : {TRACK_WORD2, 9'd0, 5'd16, sending.seed[15:0]};
        credits--;
        words_left--;
      end else if (jobs.size() > 0 && jobs[0].due <= now) begin
        if (jobs[0].marker && credits >= 1) begin
          track_valid <= 1'b1;
          track_end <= 1'b1;
          track_data <= {31'd0, jobs[0].buffer};
          credits--;
          void'(jobs.pop_front());
        end else if (!jobs[0].marker && jobs[0].pruned) begin
          evt_free <= 1'b1;
          contexts_used--;
          void'(jobs.pop_front());
        end else if (!jobs[0].marker && credits >= 3) begin
          sending = jobs.pop_front();
          track_valid <= 1'b1;
          track_data <= {TRACK_WORD0, 6'd0, sending.index, sending.seed[15:0] ^ sending.seed[31:16]};
          credits--;
          words_left = 2;
          evt_free <= 1'b1;
          contexts_used--;
        end
      end
      now++;
    end
  end

endmodule
