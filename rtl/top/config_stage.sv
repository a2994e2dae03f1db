// Configuration staging and commit

module config_stage
  import kft_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic [1:0]  link_alive,
  input  logic        stage_valid,
  input  logic        stage_link,
  input  logic [2:0]  stage_layer,
  input  logic [2:0]  stage_constant,
  input  logic [15:0] stage_value,
  input  logic        commit_valid,
  input  logic        commit_link,
  output logic        writing,
  output logic        write_valid,
  output logic [2:0]  write_layer,
  output logic [2:0]  write_constant,
  output logic [15:0] write_value,
  output logic        table_complete
);

  localparam int CONSTANTS = 5;

  logic [15:0]                             value [LAYERS][CONSTANTS];
  logic [1:0][LAYERS-1:0][CONSTANTS-1:0]   staged;
  logic [LAYERS-1:0][CONSTANTS-1:0]        committed;
  logic                                    writing_link;
  logic                                    stage_known;
  logic                                    last_entry;

  // Ignore constant indices 5 to 7
  assign stage_known = stage_valid && stage_constant < 3'(CONSTANTS);

  // Store staged values, each entry on its own gated clock
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_value
    for (genvar constant = 0; constant < CONSTANTS; constant++) begin : g_constant
      logic        value_clk;
      logic [15:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_known && stage_layer == 3'(layer) && stage_constant == 3'(constant)),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
      );

      always_ff @(posedge value_clk) begin
        entry <= stage_value;
      end

      assign value[layer][constant] = entry;
    end
  end

  // Walk every entry once per commit
  assign last_entry = write_layer == 3'(LAYERS - 1) && write_constant == 3'(CONSTANTS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      writing_link <= 1'b0;
      write_layer <= '0;
      write_constant <= '0;
    end else if (writing) begin
      if (last_entry) begin
        writing <= 1'b0;
      end
      if (write_constant == 3'(CONSTANTS - 1)) begin
        write_constant <= '0;
        write_layer <= write_layer + 3'd1;
      end else begin
        write_constant <= write_constant + 3'd1;
      end
    end else if (commit_valid) begin
      writing <= 1'b1;
      writing_link <= commit_link;
    end
  end

  // Write the committing link's entries
  assign write_valid = writing && staged[writing_link][write_layer][write_constant];
  assign write_value = value[write_layer][write_constant];

  // Track ownership of each entry
  for (genvar link = 0; link < 2; link++) begin : g_owner
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      for (genvar constant = 0; constant < CONSTANTS; constant++) begin : g_constant
        logic own_write;
        logic other_write;
        logic written_out;
        logic committing;

        assign own_write = stage_known && stage_link == 1'(link)
                           && stage_layer == 3'(layer) && stage_constant == 3'(constant);
        assign other_write = stage_known && stage_link != 1'(link)
                             && stage_layer == 3'(layer) && stage_constant == 3'(constant);
        assign committing = writing && writing_link == 1'(link);
        assign written_out = committing && write_layer == 3'(layer) && write_constant == 3'(constant);

        // A link reset drops what its link staged, but not a commit already under way.
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            staged[link][layer][constant] <= 1'b0;
          end else if (!link_alive[link] && !committing) begin
            staged[link][layer][constant] <= 1'b0;
          end else if (own_write) begin
            staged[link][layer][constant] <= 1'b1;
          end else if (other_write || written_out) begin
            staged[link][layer][constant] <= 1'b0;
          end
        end
      end
    end
  end

  // Record each committed constant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else if (write_valid) begin
      committed[write_layer][write_constant] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_complete <= 1'b0;
    end else begin
      table_complete <= &committed;

      // Check no entry is staged during a commit
      assert (!(stage_valid && writing));
    end
  end

endmodule
