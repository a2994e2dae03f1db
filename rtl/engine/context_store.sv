// Candidate context store

module context_store
  import kft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    load_valid,
  input  logic [30:0]             load_seed,
  input  logic [7:0]              load_index,
  input  logic                    load_buffer,
  input  logic [3:0]              load_tag,
  output logic [CONTEXT_BITS-1:0] load_context,
  output logic [CONTEXTS-1:0]     load_select,
  input  logic [CONTEXTS-1:0]     head_select,
  output logic                    head_buffer,
  output logic [3:0]              head_tag,
  output logic [15:0]             head_x,
  output logic [15:0]             head_t,
  input  logic                    save_valid,
  input  logic [15:0]             save_x,
  input  logic [15:0]             save_t,
  input  logic [15:0]             save_chi2,
  input  logic [7:0]              save_mask,
  input  logic                    free_valid,
  input  logic [CONTEXT_BITS-1:0] record_context,
  input  logic [CONTEXT_BITS-1:0] step_context,
  output logic [7:0]              step_index,
  input  logic                    held_fetch,
  input  logic [CONTEXT_BITS-1:0] held_context,
  output logic [7:0]              held_index,
  output logic [15:0]             held_x,
  output logic [15:0]             held_t,
  output logic [15:0]             held_chi2,
  output logic [7:0]              held_mask,
  output logic [1:0]              buffer_busy
);

  typedef struct packed {
    logic        buffer;
    logic [3:0]  tag;
    logic [7:0]  index;
    logic [15:0] x;
    logic [15:0] t;
    logic [15:0] chi2;
    logic [7:0]  mask;
  } entry_t;

  logic [CONTEXTS-1:0] busy;
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] first_free;
  logic [CONTEXTS-1:0] record_select;
  logic [CONTEXTS-1:0] step_select;
  logic [CONTEXTS-1:0] held_select;
  entry_t              entries [CONTEXTS];
  entry_t              head_entry;
  entry_t              held_entry;
  logic                held_clk;
  logic [7:0]          held_record_index;
  logic [15:0]         held_record_x;
  logic [15:0]         held_record_t;
  logic [15:0]         held_record_chi2;
  logic [7:0]          held_record_mask;
  logic [1:0]          buffer_used;

  // Pick the lowest free context
  assign free = ~busy;
  assign first_free = free & (~free + CONTEXTS'(1));
  assign load_select = first_free & {CONTEXTS{load_valid}};

  always_comb begin
    load_context = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      if (first_free[entry]) begin
        load_context = CONTEXT_BITS'(entry);
      end
    end
  end

  // Decode the context numbers
  always_comb begin
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      record_select[entry] = record_context == CONTEXT_BITS'(entry);
      step_select[entry] = step_context == CONTEXT_BITS'(entry);
      held_select[entry] = held_context == CONTEXT_BITS'(entry);
    end
  end

  // Track busy contexts
  // A free names the record context, which is never the one being loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | load_select) & ~(record_select & {CONTEXTS{free_valid}});
    end
  end

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_entry
    logic        load_here;
    logic        save_here;
    logic        seed_clk;
    logic        value_clk;
    logic        buffer_value;
    logic [3:0]  tag_value;
    logic [7:0]  index_value;
    logic [15:0] x_value;
    logic [15:0] t_value;
    logic [15:0] chi2_value;
    logic [7:0]  mask_value;

    assign load_here = load_select[entry];
    assign save_here = save_valid && record_select[entry];

    // Store the seed identity
    clock_gate u_seed_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      buffer_value <= load_buffer;
      tag_value <= load_tag;
      index_value <= load_index;
    end

    // Store the seed or a held record
    clock_gate u_value_gate (
      .clk         (clk),
      .enable      (load_here || save_here),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      x_value <= save_here ? save_x : {1'b0, load_seed[30:16]};
      t_value <= save_here ? save_t : load_seed[15:0];
      chi2_value <= save_chi2;
      mask_value <= save_mask;
    end

    assign entries[entry] = '{
      buffer: buffer_value,
      tag: tag_value,
      index: index_value,
      x: x_value,
      t: t_value,
      chi2: chi2_value,
      mask: mask_value
    };
  end

  // Read the queue head, the stepped context and the held record
  always_comb begin
    head_entry = '0;
    held_entry = '0;
    step_index = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      head_entry = head_entry | (entries[entry] & {$bits(entry_t){head_select[entry]}});
      held_entry = held_entry | (entries[entry] & {$bits(entry_t){held_select[entry]}});
      step_index = step_index | (entries[entry].index & {8{step_select[entry]}});
    end
  end

  assign head_buffer = head_entry.buffer;
  assign head_tag = head_entry.tag;
  assign head_x = head_entry.x;
  assign head_t = head_entry.t;

  // Fetch a held record before its turn
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_fetch),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_record_index <= held_entry.index;
    held_record_x <= held_entry.x;
    held_record_t <= held_entry.t;
    held_record_chi2 <= held_entry.chi2;
    held_record_mask <= held_entry.mask;
  end

  assign held_index = held_record_index;
  assign held_x = held_record_x;
  assign held_t = held_record_t;
  assign held_chi2 = held_record_chi2;
  assign held_mask = held_record_mask;

  // Flag the buffers in use
  // The flags are registered with the seed being loaded, so they never miss
  // a context, and they drop one cycle after its free.
  always_comb begin
    buffer_used = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      buffer_used[0] = buffer_used[0] | (busy[entry] && !entries[entry].buffer);
      buffer_used[1] = buffer_used[1] | (busy[entry] && entries[entry].buffer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= 2'b00;
    end else begin
      buffer_busy <= buffer_used | {load_valid && load_buffer, load_valid && !load_buffer};
    end
  end

  // The dispatcher sends a seed only against a credit
  load_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !load_valid || |free);

endmodule
