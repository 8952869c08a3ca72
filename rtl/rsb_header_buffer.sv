module rsb_header_buffer
  import rsb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic clock_enable,
  input  logic test_enable,

  // Slot allocation
  output logic slot_avail,
  output logic [5:0] slot_next,
  input  logic slot_alloc,

  // Header write and doorbell
  input  logic header_write,
  input  logic [5:0] header_slot,
  input  logic header_half,
  input  logic [511:0] header_data,
  input  logic doorbell_push,
  input  doorbell_t doorbell_data,

  // Doorbell port
  output logic db_valid,
  input  logic db_ready,
  output logic [63:0] db_data,

  // Header read port
  input  logic hdr_arvalid,
  output logic hdr_arready,
  input  logic [12:0] hdr_araddr,
  input  logic [7:0] hdr_arlen,
  output logic hdr_rvalid,
  input  logic hdr_rready,
  output logic [255:0] hdr_rdata,
  output logic hdr_rlast,

  // Slot credits
  input  logic cr_valid,
  output logic cr_ready,
  input  logic [5:0] cr_slot,

  // Control and events
  input  logic lock,
  output logic idle,
  output logic event_stray_credit,

  // Memory BIST
  input  bist_cmd_t bist_cmd,
  output logic [3:0] bist_error
);
endmodule
