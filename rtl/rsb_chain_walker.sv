module rsb_chain_walker
  import rsb_pkg::*;
#(
  parameter int NUM_QUEUES = 16
) (
  input  logic clk,
  input  logic reset,
  output logic clock_enable,
  input  logic test_enable,

  // Descriptor push port
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  input  logic [4:0] desc_queue,
  output logic desc_credit_valid,
  output logic [4:0] desc_credit_queue,

  // Next buffer of a queue, for the DMA writer
  input  logic request_valid,
  input  logic [4:0] request_queue,
  output logic request_ready,
  output logic response_valid,
  output logic response_empty,
  output logic [63:0] response_addr,
  output logic [15:0] response_length,

  // Control and events
  input  logic stop,
  input  logic flush,
  output logic empty,
  output logic event_full_push,

  // Memory BIST
  input  bist_cmd_t bist_cmd,
  output logic bist_error
);
endmodule
