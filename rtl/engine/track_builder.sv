// Track record builder

module track_builder
  import kft_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        next_buffer,
  input  logic        offer_valid,
  input  logic        offer_buffer,
  input  logic [7:0]  offer_index,
  input  logic [15:0] offer_chi2,
  input  logic [15:0] offer_x,
  input  logic [15:0] offer_t,
  input  logic [7:0]  offer_mask,
  input  logic [4:0]  offer_interval,
  output logic        offer_accept,
  input  logic        close_valid,
  input  logic        close_buffer,
  input  logic [1:0]  buffer_busy,
  input  logic        credit_return,
  output logic        send_valid,
  output logic        send_end,
  output logic [31:0] send_data
);

  localparam int CREDIT_BITS = $clog2(TRACK_CREDITS + 1);

  logic [1:0]             words_left;
  logic [1:0]             words_left_next;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [7:0]             held_mask;
  logic [15:0]            held_x;
  logic [15:0]            held_t;
  logic [4:0]             held_interval;
  logic [1:0]             close_pending;
  logic [1:0]             close_pending_next;
  logic                   close_first;
  logic                   close_first_next;
  logic [1:0]             close_remaining;
  logic                   builder_free;
  logic                   offer_ready;
  logic                   marker_go;

  // Take a record whole
  // Whether the next turn's record can enter is decided a cycle ahead, from
  // the state that this cycle leaves. A record enters only with room for all
  // three words, and only if its buffer is the oldest closed one or none is
  // closed, so no record of a later event can reach the merge ahead of the
  // end marker of an earlier one.
  assign builder_free = words_left == 2'd0;
  assign offer_accept = offer_valid && offer_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_ready <= 1'b0;
    end else begin
      offer_ready <= words_left_next == 2'd0 && credits_next >= CREDIT_BITS'(3)
        && (close_pending_next == 2'b00 || next_buffer == close_first_next);
    end
  end

  // Mark the oldest closed buffer once empty
  // A marker waits for a cycle without a record on offer, which comes at
  // the latest one cycle later, because records are offered only in turns.
  assign marker_go = builder_free && !offer_valid && credits != '0 && close_pending[close_first]
    && !buffer_busy[close_first];

  // Send the record and marker words
  assign send_valid = !builder_free || offer_accept || marker_go;
  assign send_end = marker_go;

  always_comb begin
    if (words_left == 2'd2) begin
      send_data = {TRACK_WORD1, held_mask, 6'd0, held_x};
    end else if (words_left == 2'd1) begin
      send_data = {TRACK_WORD2, 9'd0, held_interval, held_t};
    end else if (offer_valid) begin
      send_data = {TRACK_WORD0, 6'd0, offer_index, offer_chi2};
    end else begin
      send_data = {31'd0, close_first};
    end
  end

  assign words_left_next = offer_accept ? 2'd2 : (builder_free ? 2'd0 : words_left - 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 2'd0;
    end else begin
      words_left <= words_left_next;
    end
  end

  // Hold the last two words while free
  always_ff @(posedge clk) begin
    if (builder_free) begin
      held_mask <= offer_mask;
      held_x <= offer_x;
      held_t <= offer_t;
      held_interval <= offer_interval;
    end
  end

  // Count merge buffer credits
  assign credits_next = credits - CREDIT_BITS'(send_valid) + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(TRACK_CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // Order the closed buffers
  assign close_remaining = close_pending & ~({1'b0, marker_go} << close_first);
  assign close_pending_next = close_remaining | ({1'b0, close_valid} << close_buffer);

  always_comb begin
    close_first_next = close_first;
    if (!close_remaining[close_first]) begin
      if (close_remaining[!close_first]) begin
        close_first_next = !close_first;
      end else if (close_valid) begin
        close_first_next = close_buffer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 2'b00;
      close_first <= 1'b0;
    end else begin
      close_pending <= close_pending_next;
      close_first <= close_first_next;
    end
  end

  // The merge never returns more credits than it holds
  credits_in_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credits <= CREDIT_BITS'(TRACK_CREDITS));

  // A buffer is closed once a use
  close_once : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !close_valid || !close_pending[close_buffer]);

  // Records enter in event order
  // The close of an event reaches this builder one cycle after the first
  // seed of the next event can load, so in that cycle both buffers are busy
  // and only close_valid names the older one. A record must belong to the
  // oldest event whose end word is not yet sent.
  one_open_event : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(offer_accept && (close_pending != 2'b00 ? offer_buffer != close_first
                       : close_valid ? offer_buffer != close_buffer : buffer_busy[!offer_buffer])));

endmodule
