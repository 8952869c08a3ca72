// Single-port 128x64 SRAM with its clock gate, read register and BIST port.
// The BIST command is registered here first, then muxed onto the macro pins when its mode bit is set.
// A BIST read issued in cycle c is compared by the check and expect_bit issued in cycle c + 2, and
// bist_error gives the result in cycle c + 4.
module rsb_sram_128x64
  import rsb_pkg::*;
(
  input  logic clk,
  input  logic test_enable,

  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  bist_cmd_t bist_cmd,
  output logic bist_error
);

  logic bist_mode;
  logic bist_ce;
  logic bist_we;
  logic [6:0] bist_addr;
  logic bist_write_bit;
  logic bist_check;
  logic bist_expect;
  logic macro_ce;
  logic macro_we;
  logic [6:0] macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic macro_clk;
  logic read_taken;
  logic mismatch;

  // BIST command register
  always_ff @(posedge clk) begin
    bist_mode <= bist_cmd.mode;
  end

  always_ff @(posedge clk) begin
    if (bist_cmd.mode) begin
      bist_ce <= bist_cmd.ce;
      bist_we <= bist_cmd.we;
      bist_addr <= bist_cmd.addr[6:0];
      bist_write_bit <= bist_cmd.write_bit;
      bist_check <= bist_cmd.check;
      bist_expect <= bist_cmd.expect_bit;
    end
  end

  // Macro pins
  assign macro_ce = bist_mode ? bist_ce : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {64{bist_write_bit}} : wdata;

  rsb_clock_gate u_macro_gate (
    .clk(clk),
    .enable(macro_ce),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk(macro_clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  // Read register
  always_ff @(posedge clk) begin
    read_taken <= macro_ce & ~macro_we;
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      rdata <= macro_rdata;
    end
  end

  // BIST compare
  // The expected bit picks between the two reductions, so it drives no wide fanout
  assign mismatch = bist_expect ? ~(&rdata) : (|rdata);

  always_ff @(posedge clk) begin
    bist_error <= bist_mode & bist_check & mismatch;
  end

endmodule
