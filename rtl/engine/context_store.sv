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
  input  logic [CONTEXT_BITS-1:0] head_context,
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
  output logic [7:0]              record_index,
  output logic [15:0]             record_x,
  output logic [15:0]             record_t,
  output logic [15:0]             record_chi2,
  output logic [7:0]              record_mask,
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
  logic [CONTEXTS-1:0] head_select;
  logic [CONTEXTS-1:0] record_select;
  entry_t              entries [CONTEXTS];
  entry_t              head_entry;
  entry_t              record_entry;

  // Pick the lowest free context
  assign free = ~busy;
  assign first_free = free & (~free + CONTEXTS'(1));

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
      head_select[entry] = head_context == CONTEXT_BITS'(entry);
      record_select[entry] = record_context == CONTEXT_BITS'(entry);
    end
  end

  // Track busy contexts
  // A free names the record context, which is never the one being loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | (first_free & {CONTEXTS{load_valid}})) & ~(record_select & {CONTEXTS{free_valid}});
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

    assign load_here = load_valid && first_free[entry];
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
      x_value <= load_here ? {1'b0, load_seed[30:16]} : save_x;
      t_value <= load_here ? load_seed[15:0] : save_t;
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

  // Read the queue head and the record context
  always_comb begin
    head_entry = '0;
    record_entry = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      head_entry = head_entry | (entries[entry] & {$bits(entry_t){head_select[entry]}});
      record_entry = record_entry | (entries[entry] & {$bits(entry_t){record_select[entry]}});
    end
  end

  assign head_buffer = head_entry.buffer;
  assign head_tag = head_entry.tag;
  assign head_x = head_entry.x;
  assign head_t = head_entry.t;

  assign record_index = record_entry.index;
  assign record_x = record_entry.x;
  assign record_t = record_entry.t;
  assign record_chi2 = record_entry.chi2;
  assign record_mask = record_entry.mask;

  // Flag the buffers in use
  always_comb begin
    buffer_busy = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      buffer_busy[0] = buffer_busy[0] | (busy[entry] && !entries[entry].buffer);
      buffer_busy[1] = buffer_busy[1] | (busy[entry] && entries[entry].buffer);
    end
  end

  // The dispatcher sends a seed only against a credit
  load_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    !load_valid || |free);

endmodule
