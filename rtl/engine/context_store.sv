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
  input  logic                    issue_write,
  input  logic [CONTEXT_BITS-1:0] issue_context,
  input  logic [5:0]              issue_time,
  input  logic [4:0]              issue_longest,
  output logic                    issue_buffer,
  output logic [3:0]              issue_tag,
  output logic [15:0]             issue_x,
  output logic [15:0]             issue_t,
  output logic [5:0]              issue_last_time,
  output logic [4:0]              issue_last_longest,
  input  logic                    save_valid,
  input  logic [15:0]             save_x,
  input  logic [15:0]             save_t,
  input  logic [15:0]             save_chi2,
  input  logic [7:0]              save_mask,
  input  logic                    free_valid,
  input  logic [CONTEXT_BITS-1:0] record_context,
  output logic                    record_buffer,
  output logic [7:0]              record_index,
  output logic [4:0]              record_longest,
  output logic [15:0]             record_x,
  output logic [15:0]             record_t,
  output logic [15:0]             record_chi2,
  output logic [7:0]              record_mask,
  output logic [1:0]              buffer_busy
);

  logic [CONTEXTS-1:0]        busy;
  logic [CONTEXTS-1:0]        free;
  logic [CONTEXTS-1:0]        first_free;
  logic [CONTEXTS-1:0]        entry_buffer;
  logic [CONTEXTS-1:0][3:0]   entry_tag;
  logic [CONTEXTS-1:0][7:0]   entry_index;
  logic [CONTEXTS-1:0][15:0]  entry_x;
  logic [CONTEXTS-1:0][15:0]  entry_t;
  logic [CONTEXTS-1:0][15:0]  entry_chi2;
  logic [CONTEXTS-1:0][7:0]   entry_mask;
  logic [CONTEXTS-1:0][5:0]   entry_time;
  logic [CONTEXTS-1:0][4:0]   entry_longest;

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

  // Track busy contexts
  // A free names the record context, which is never the one being loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int entry = 0; entry < CONTEXTS; entry++) begin
        if (load_valid && first_free[entry]) begin
          busy[entry] <= 1'b1;
        end else if (free_valid && record_context == CONTEXT_BITS'(entry)) begin
          busy[entry] <= 1'b0;
        end
      end
    end
  end

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : g_entry
    logic        load_here;
    logic        save_here;
    logic        issue_here;
    logic        seed_clk;
    logic        value_clk;
    logic        timing_clk;
    logic        buffer_value;
    logic [3:0]  tag_value;
    logic [7:0]  index_value;
    logic [15:0] x_value;
    logic [15:0] t_value;
    logic [15:0] chi2_value;
    logic [7:0]  mask_value;
    logic [5:0]  time_value;
    logic [4:0]  longest_value;

    assign load_here = load_valid && first_free[entry];
    assign save_here = save_valid && record_context == CONTEXT_BITS'(entry);
    assign issue_here = issue_write && issue_context == CONTEXT_BITS'(entry);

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

    // Store the issue time and longest interval
    clock_gate u_timing_gate (
      .clk         (clk),
      .enable      (issue_here),
      .test_enable (scan_en),
      .gated_clk   (timing_clk)
    );

    always_ff @(posedge timing_clk) begin
      time_value <= issue_time;
      longest_value <= issue_longest;
    end

    assign entry_buffer[entry] = buffer_value;
    assign entry_tag[entry] = tag_value;
    assign entry_index[entry] = index_value;
    assign entry_x[entry] = x_value;
    assign entry_t[entry] = t_value;
    assign entry_chi2[entry] = chi2_value;
    assign entry_mask[entry] = mask_value;
    assign entry_time[entry] = time_value;
    assign entry_longest[entry] = longest_value;
  end

  // Read for the issue
  assign issue_buffer = entry_buffer[issue_context];
  assign issue_tag = entry_tag[issue_context];
  assign issue_x = entry_x[issue_context];
  assign issue_t = entry_t[issue_context];
  assign issue_last_time = entry_time[issue_context];
  assign issue_last_longest = entry_longest[issue_context];

  // Read for the record
  assign record_buffer = entry_buffer[record_context];
  assign record_index = entry_index[record_context];
  assign record_longest = entry_longest[record_context];
  assign record_x = entry_x[record_context];
  assign record_t = entry_t[record_context];
  assign record_chi2 = entry_chi2[record_context];
  assign record_mask = entry_mask[record_context];

  // Flag the buffers in use
  always_comb begin
    buffer_busy = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      if (busy[entry]) begin
        buffer_busy[entry_buffer[entry]] = 1'b1;
      end
    end
  end

  // The dispatcher sends a seed only against a credit
  load_has_room : assert property (@(posedge clk) disable iff (!rst_n)
    !load_valid || |free);

endmodule
