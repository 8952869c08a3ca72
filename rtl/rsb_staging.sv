module rsb_staging
  import rsb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic clock_enable,
  input  logic test_enable,

  // Write from the splitter
  input  logic write,
  input  logic [8:0] write_addr,
  input  logic [511:0] write_data,

  // Read for the DMA writer
  input  logic read,
  input  logic [8:0] read_addr,
  output logic read_grant,
  output logic read_valid,
  output logic [511:0] read_data,

  // Memory BIST
  input  bist_cmd_t bist_cmd,
  output logic [7:0] bist_error
);
endmodule
