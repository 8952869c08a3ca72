module rsb_scoreboard
  import rsb_pkg::*;
#(
  parameter int NUM_QUEUES = 16
) (
  input  logic clk,
  input  logic reset,
  output logic clock_enable,
  input  logic test_enable,

  // Tag allocation for the splitter
  output logic tag_avail,
  output logic [6:0] tag_next,
  input  logic tag_alloc,
  input  logic [4:0] tag_queue,

  // Write IDs and packet end, from the DMA writer
  output logic id_avail,
  output logic [5:0] id_next,
  input  logic segment_issue,
  input  logic [6:0] segment_tag,
  input  logic job_end_valid,
  input  context_t job_end_context,
  output logic job_end_ready,

  // Host write response
  input  logic hw_bvalid,
  output logic hw_bready,
  input  logic [5:0] hw_bid,
  input  logic [1:0] hw_bresp,

  // Completion port
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [127:0] cpl_data,

  // Control and events
  output logic idle,
  output logic event_write_error,
  output logic event_stray_b,
  output logic event_completion,

  // Memory BIST
  input  bist_cmd_t bist_cmd,
  output logic bist_error
);
endmodule
