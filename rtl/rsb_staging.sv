// Payload staging memory. Even beat addresses live in bank 0 (u_st0 to u_st3) and odd ones in bank 1
// (u_st4 to u_st7), each macro holding 16 bytes of the beat at row addr[8:1]. The splitter's write
// always goes to its bank in its cycle, and a read to the other bank is granted beside it. Read
// data is taken from the wrapper registers two cycles after the access, muxed by bank and
// registered once more.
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

  // Local reset copy
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Bank requests
  logic read_accept;
  logic [1:0] write_bank;
  logic [1:0] read_bank;
  logic [1:0] bank_enable;
  logic [7:0] bank_row [2];

  assign read_grant = ~(write & (write_addr[0] == read_addr[0]));
  assign read_accept = read & read_grant;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write_bank[b] = write & (write_addr[0] == 1'(b));
    assign read_bank[b] = read_accept & (read_addr[0] == 1'(b));
    assign bank_enable[b] = write_bank[b] | read_bank[b];
    assign bank_row[b] = write_bank[b] ? write_addr[8:1] : read_addr[8:1];
  end

  // Staging memories
  logic [127:0] memory_data [8];

  rsb_sram_256x128 u_st0 (
    .clk(clk),
    .test_enable(test_enable),
    .ce(bank_enable[0]),
    .we(write_bank[0]),
    .addr(bank_row[0]),
    .wdata(write_data[127:0]),
    .rdata(memory_data[0]),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error[0])
  );

  rsb_sram_256x128 u_st1 (
    .clk(clk),
    .test_enable(test_enable),
    .ce(bank_enable[0]),
    .we(write_bank[0]),
    .addr(bank_row[0]),
    .wdata(write_data[255:128]),
    .rdata(memory_data[1]),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error[1])
  );

  rsb_sram_256x128 u_st2 (
    .clk(clk),
    .test_enable(test_enable),
    .ce(bank_enable[0]),
    .we(write_bank[0]),
    .addr(bank_row[0]),
    .wdata(write_data[383:256]),
    .rdata(memory_data[2]),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error[2])
  );

  rsb_sram_256x128 u_st3 (
    .clk(clk),
    .test_enable(test_enable),
    .ce(bank_enable[0]),
    .we(write_bank[0]),
    .addr(bank_row[0]),
    .wdata(write_data[511:384]),
    .rdata(memory_data[3]),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error[3])
  );

  rsb_sram_256x128 u_st4 (
    .clk(clk),
    .test_enable(test_enable),
    .ce(bank_enable[1]),
    .we(write_bank[1]),
    .addr(bank_row[1]),
    .wdata(write_data[127:0]),
    .rdata(memory_data[4]),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error[4])
  );

  rsb_sram_256x128 u_st5 (
    .clk(clk),
    .test_enable(test_enable),
    .ce(bank_enable[1]),
    .we(write_bank[1]),
    .addr(bank_row[1]),
    .wdata(write_data[255:128]),
    .rdata(memory_data[5]),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error[5])
  );

  rsb_sram_256x128 u_st6 (
    .clk(clk),
    .test_enable(test_enable),
    .ce(bank_enable[1]),
    .we(write_bank[1]),
    .addr(bank_row[1]),
    .wdata(write_data[383:256]),
    .rdata(memory_data[6]),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error[6])
  );

  rsb_sram_256x128 u_st7 (
    .clk(clk),
    .test_enable(test_enable),
    .ce(bank_enable[1]),
    .we(write_bank[1]),
    .addr(bank_row[1]),
    .wdata(write_data[511:384]),
    .rdata(memory_data[7]),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error[7])
  );

  // Read pipeline
  logic read_valid_1;
  logic read_valid_2;
  logic read_bank_1;
  logic read_bank_2;
  logic [511:0] bank_data [2];

  assign bank_data[0] = {memory_data[3], memory_data[2], memory_data[1], memory_data[0]};
  assign bank_data[1] = {memory_data[7], memory_data[6], memory_data[5], memory_data[4]};

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_bank_1 <= read_addr[0];
    end
    if (read_valid_1) begin
      read_bank_2 <= read_bank_1;
    end
    if (read_valid_2) begin
      read_data <= bank_data[read_bank_2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid_1 <= read_accept;
      read_valid_2 <= read_valid_1;
      read_valid <= read_valid_2;
    end
  end

  assign clock_enable = reset_q | write | read | read_valid_1 | read_valid_2 | read_valid;

endmodule
