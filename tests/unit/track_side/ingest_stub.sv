// Ingest stand-in for the track side bench

module ingest
  import kft_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic [1:0]       link_reset_n,
  input  logic [1:0]       fifo_valid,
  input  logic [1:0][31:0] fifo_data,
  output logic [1:0]       fifo_read,
  input  logic             engines_ready,
  output logic             wbus_valid,
  output logic [1:0]       wbus_op,
  output logic [1:0]       wbus_bank,
  output logic [7:0]       wbus_addr,
  output logic [31:0]      wbus_data,
  output logic             map_valid,
  output logic [15:0]      map_event,
  output logic             map_buffer,
  output logic [3:0]       map_tag,
  input  logic             release_valid,
  input  logic             release_buffer,
  input  logic             events_idle,
  output logic             table_complete
);

  // The bench drives the hand-over directly
  assign fifo_read = '0;
  assign wbus_valid = 1'b0;
  assign wbus_op = '0;
  assign wbus_bank = '0;
  assign wbus_addr = '0;
  assign wbus_data = '0;
  assign map_valid = track_side_tb.map_valid;
  assign map_event = track_side_tb.map_event;
  assign map_buffer = track_side_tb.map_buffer;
  assign map_tag = track_side_tb.map_tag;
  assign table_complete = track_side_tb.table_complete;

endmodule
