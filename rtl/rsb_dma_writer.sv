module rsb_dma_writer
  import rsb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic clock_enable,

  // Jobs from the splitter
  input  logic job_valid,
  input  job_t job,
  output logic job_credit,

  // Staging read and release
  output logic staging_read,
  output logic [8:0] staging_read_addr,
  input  logic staging_read_grant,
  input  logic staging_read_valid,
  input  logic [511:0] staging_read_data,
  output logic staging_release,
  output logic [8:0] staging_release_beats,

  // Descriptors from the chain walker
  output logic descriptor_request,
  output logic [4:0] descriptor_queue,
  input  logic descriptor_request_ready,
  input  logic descriptor_valid,
  input  logic descriptor_empty,
  input  logic [63:0] descriptor_addr,
  input  logic [15:0] descriptor_length,

  // Write IDs and packet end, to the scoreboard
  input  logic id_avail,
  input  logic [5:0] id_next,
  output logic segment_issue,
  output logic [6:0] segment_tag,
  output logic job_end_valid,
  output context_t job_end_context,
  input  logic job_end_ready,

  // Host write address and data
  output logic hw_awvalid,
  input  logic hw_awready,
  output logic [5:0] hw_awid,
  output logic [63:0] hw_awaddr,
  output logic [7:0] hw_awlen,
  output logic hw_wvalid,
  input  logic hw_wready,
  output logic [511:0] hw_wdata,
  output logic [63:0] hw_wstrb,
  output logic hw_wlast,

  // Control and events
  output logic idle,
  output logic event_no_buffer
);
endmodule
