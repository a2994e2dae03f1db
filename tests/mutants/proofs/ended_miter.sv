// Ingest against the copy whose link 1 end flag is never reset

module ended_miter
  import kft_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       link_reset_n,
  input logic [1:0]       fifo_valid,
  input logic [1:0][31:0] fifo_data,
  input logic             engines_ready,
  input logic             release_valid,
  input logic             release_buffer,
  input logic             events_idle
);

`ifdef SHORT_RESET
  localparam int HOLD = 1;
`else
  localparam int HOLD = 8;
`endif

  // Start in the core reset and hold every reset for HOLD cycles
  // Both reset pins are held for at least 64 ns, which spans at least eight
  // rising edges of clk_core in either grade, and each reset synchronizer
  // adds its own release cycles (Track follower specification, section
  // Resets). The core reset and the two link resets are left independent,
  // which covers the top's wiring of one link reset to both links and of the
  // core reset into the link reset. Every other input, the FIFO outputs
  // included, is free in every cycle, and scan_en is held low.
  logic            past_valid = 1'b0;
  logic [2:0]      past_reset_n = 3'b111;
  logic [2:0][3:0] reset_cycles = '0;
  logic [2:0]      reset_n;

  assign reset_n = {link_reset_n, rst_n};

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset_n <= reset_n;
    for (int index = 0; index < 3; index++) begin
      if (reset_n[index]) begin
        reset_cycles[index] <= 4'd0;
      end else if (reset_cycles[index] != 4'(HOLD)) begin
        reset_cycles[index] <= reset_cycles[index] + 4'd1;
      end
    end
  end

  always_comb begin
    if (!past_valid) assume (!rst_n);
    for (int index = 0; index < 3; index++) begin
      if (reset_n[index] && !past_reset_n[index]) assume (reset_cycles[index] == 4'(HOLD));
    end
  end

  logic [1:0]  fifo_read_original;
  logic [1:0]  fifo_read_mutant;
  logic        wbus_valid_original;
  logic        wbus_valid_mutant;
  logic [1:0]  wbus_op_original;
  logic [1:0]  wbus_op_mutant;
  logic [1:0]  wbus_bank_original;
  logic [1:0]  wbus_bank_mutant;
  logic [7:0]  wbus_addr_original;
  logic [7:0]  wbus_addr_mutant;
  logic [31:0] wbus_data_original;
  logic [31:0] wbus_data_mutant;
  logic        map_valid_original;
  logic        map_valid_mutant;
  logic [15:0] map_event_original;
  logic [15:0] map_event_mutant;
  logic        map_buffer_original;
  logic        map_buffer_mutant;
  logic [3:0]  map_tag_original;
  logic [3:0]  map_tag_mutant;
  logic        complete_original;
  logic        complete_mutant;

  ingest u_original (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .link_reset_n   (link_reset_n),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read_original),
    .engines_ready  (engines_ready),
    .wbus_valid     (wbus_valid_original),
    .wbus_op        (wbus_op_original),
    .wbus_bank      (wbus_bank_original),
    .wbus_addr      (wbus_addr_original),
    .wbus_data      (wbus_data_original),
    .map_valid      (map_valid_original),
    .map_event      (map_event_original),
    .map_buffer     (map_buffer_original),
    .map_tag        (map_tag_original),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .events_idle    (events_idle),
    .table_complete (complete_original)
  );

  ingest_mutant u_mutant (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .link_reset_n   (link_reset_n),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read_mutant),
    .engines_ready  (engines_ready),
    .wbus_valid     (wbus_valid_mutant),
    .wbus_op        (wbus_op_mutant),
    .wbus_bank      (wbus_bank_mutant),
    .wbus_addr      (wbus_addr_mutant),
    .wbus_data      (wbus_data_mutant),
    .map_valid      (map_valid_mutant),
    .map_event      (map_event_mutant),
    .map_buffer     (map_buffer_mutant),
    .map_tag        (map_tag_mutant),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .events_idle    (events_idle),
    .table_complete (complete_mutant)
  );

  // Power both copies up alike
  // Registers without a reset start at the same unknown value in both
  // copies. The mutant's end flag of link 1 is left out, so it starts at
  // any value.
`define SAME(name) (u_mutant.name == u_original.name)

  always_comb begin
    if (!past_valid) begin
      assume (`SAME(g_link[0].event_number) && `SAME(g_link[1].event_number));
      assume (`SAME(stage_word) && `SAME(stage_link));
      assume (`SAME(wbus_bank) && `SAME(wbus_addr) && `SAME(wbus_data));
      assume (`SAME(u_map_control.map_event));
      assume (`SAME(u_hit_binning.link1_hits));
    end
  end

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_power_layer
    for (genvar constant = 0; constant < 5; constant++) begin : g_power_constant
      always_comb begin
        if (!past_valid) assume (`SAME(u_config_stage.g_value[layer].g_constant[constant].entry));
      end
    end
  end

  // Keep the copies alike but for link 1's end flag
  // These and the rule on the flags below make the outputs' equality
  // inductive, so each is asserted with it.
  logic links_same;
  logic stage_same;
  logic map_same;
  logic config_same;
  logic entries_same;

  assign links_same = `SAME(g_link[0].running) && `SAME(g_link[1].running)
                      && `SAME(g_link[0].realigned) && `SAME(g_link[1].realigned)
                      && `SAME(g_link[0].ended)
                      && `SAME(g_link[0].event_number) && `SAME(g_link[1].event_number)
                      && `SAME(g_link[0].u_alive.first_stage) && `SAME(g_link[1].u_alive.first_stage)
                      && `SAME(link_alive);

  assign stage_same = `SAME(last_link) && `SAME(stage_valid) && `SAME(stage_word) && `SAME(stage_link)
                      && `SAME(u_hit_binning.link1_hits)
                      && `SAME(wbus_valid) && `SAME(wbus_op) && `SAME(wbus_bank) && `SAME(wbus_addr)
                      && `SAME(wbus_data);

  assign map_same = `SAME(u_map_control.map_start) && `SAME(u_map_control.map_valid)
                    && `SAME(u_map_control.map_open) && `SAME(u_map_control.map_buffer)
                    && `SAME(u_map_control.map_tag) && `SAME(u_map_control.use_count)
                    && `SAME(u_map_control.map_event) && `SAME(u_map_control.buffer_busy)
                    && `SAME(u_map_control.hold_count);

  assign config_same = `SAME(u_config_stage.staged) && `SAME(u_config_stage.committed)
                       && `SAME(u_config_stage.writing) && `SAME(u_config_stage.writing_link)
                       && `SAME(u_config_stage.write_layer) && `SAME(u_config_stage.write_constant)
                       && `SAME(u_config_stage.table_complete) && entries_same;

  logic [LAYERS-1:0][4:0] entry_same;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_entry_layer
    for (genvar constant = 0; constant < 5; constant++) begin : g_entry_constant
      assign entry_same[layer][constant] = `SAME(u_config_stage.g_value[layer].g_constant[constant].entry);
    end
  end

  assign entries_same = &entry_same;

  // Keep the commit walk within the five constants of a layer
  // A higher index reads outside the table, which gives each copy its own
  // unknown value.
  logic walk_in_table;

  assign walk_in_table = u_original.u_config_stage.write_constant < 3'd5;

  // Let the flags differ only while no map is open or link 1's reset closes it
  // A link reset drops link_alive two cycles later, and the map closes two
  // cycles after that, so a map stays open for at most four cycles of the
  // reset, long before its end.
  logic ended_apart;

  assign ended_apart = u_mutant.g_link[1].ended != u_original.g_link[1].ended;

`ifndef OUTPUTS_ONLY
  always_comb begin
    compare_state : assert (links_same && stage_same && map_same && config_same && walk_in_table);
    compare_ended : assert (!ended_apart || !u_original.map_open || (!link_reset_n[1] && reset_cycles[2] <= 4'd3));
  end
`endif

  // Show that the flags themselves come apart
`ifdef COMPARE_FLAGS
  always_comb begin
    compare_flags : assert (!ended_apart);
  end
`endif

  // Compare every output in every cycle
  always_comb begin
    compare_fifo_read : assert (fifo_read_mutant == fifo_read_original);
    compare_wbus : assert ({wbus_valid_mutant, wbus_op_mutant, wbus_bank_mutant, wbus_addr_mutant, wbus_data_mutant}
                           == {wbus_valid_original, wbus_op_original, wbus_bank_original, wbus_addr_original,
                               wbus_data_original});
    compare_map : assert ({map_valid_mutant, map_event_mutant, map_buffer_mutant, map_tag_mutant}
                          == {map_valid_original, map_event_original, map_buffer_original, map_tag_original});
    compare_complete : assert (complete_mutant == complete_original);
  end

endmodule
