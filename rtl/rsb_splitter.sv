module rsb_splitter
  import rsb_pkg::*;
#(
  parameter int NUM_QUEUES = 16
) (
  input  logic clk,
  input  logic reset,
  output logic clock_enable,

  // Ingress stream
  input  logic rx_tvalid,
  output logic rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic [63:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic [18:0] rx_tuser,

  // Control
  input  logic stop,
  output logic idle,

  // Header slots
  input  logic slot_avail,
  input  logic [5:0] slot_next,
  output logic slot_alloc,

  // Header write and doorbell
  output logic header_write,
  output logic [5:0] header_slot,
  output logic header_half,
  output logic [511:0] header_data,
  output logic doorbell_push,
  output doorbell_t doorbell_data,

  // Scoreboard tags
  input  logic tag_avail,
  input  logic [6:0] tag_next,
  output logic tag_alloc,
  output logic [4:0] tag_queue,

  // Staging write and release
  output logic staging_write,
  output logic [8:0] staging_addr,
  output logic [511:0] staging_data,
  input  logic staging_release,
  input  logic [8:0] staging_release_beats,

  // Jobs
  output logic job_valid,
  output job_t job,
  input  logic job_credit,

  // Events
  output logic event_packet,
  output logic event_bad_queue,
  output logic event_length_error
);
endmodule
