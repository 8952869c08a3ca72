// Memory BIST. One March C- sequence with solid backgrounds runs over the three depth groups in
// turn: the 256-word staging and descriptor memories, the 128-word context memory, then the 64-word
// header memories. All memories of a group take the same command. A read's compare is requested two
// cycles after the read and each wrapper reports a mismatch two cycles later, so we keep the read
// address in a pipeline and record the first failing memory and address.
module rsb_mbist
  import rsb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic clock_enable,

  input  logic start,
  output logic active,
  output logic done,
  output logic pass,
  output logic [3:0] fail_macro,
  output logic [7:0] fail_addr,

  output bist_cmd_t cmd_256,
  output bist_cmd_t cmd_128,
  output bist_cmd_t cmd_64,
  input  logic [13:0] errors
);

  localparam int GROUPS = 3;
  localparam int LAST_ELEMENT = 5;
  localparam int ERROR_DELAY = 5;
  localparam int TAIL_MODE_CYCLES = 4;
  localparam int TAIL_CYCLES = 7;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Sequencer state
  logic issuing;
  logic [1:0] group;
  logic [2:0] element;
  logic second;
  logic [7:0] address;
  logic [2:0] tail;

  // Current operation
  logic [7:0] last_address;
  logic element_down;
  logic two_operations;
  logic operation_write;
  logic write_value;
  logic read_value;
  logic [7:0] end_address;
  logic next_down;

  always_comb begin
    case (group)
      2'd0: last_address = 8'd255;
      2'd1: last_address = 8'd127;
      default: last_address = 8'd63;
    endcase
  end

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign two_operations = (element != 3'd0) & (element != 3'(LAST_ELEMENT));
  assign operation_write = (element == 3'd0) | (two_operations & second);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign end_address = element_down ? 8'd0 : last_address;
  assign next_down = (element == 3'd2) | (element == 3'd3);

  // Sequencer
  always_ff @(posedge clk) begin
    if (reset_q) begin
      active <= 1'b0;
      issuing <= 1'b0;
      done <= 1'b0;
    end else if (start & ~active) begin
      active <= 1'b1;
      issuing <= 1'b1;
      done <= 1'b0;
      group <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      tail <= '0;
    end else if (issuing) begin
      if (two_operations & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (address != end_address) begin
          address <= element_down ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'(LAST_ELEMENT)) begin
          element <= element + 3'd1;
          address <= next_down ? last_address : 8'd0;
        end else if (group != 2'(GROUPS - 1)) begin
          group <= group + 2'd1;
          element <= '0;
          address <= '0;
        end else begin
          issuing <= 1'b0;
        end
      end
    end else if (active) begin
      tail <= tail + 3'd1;
      if (tail == 3'(TAIL_CYCLES)) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Command registers
  logic command_mode;
  logic [GROUPS-1:0] command_ce;
  logic command_we;
  logic [7:0] command_addr;
  logic command_write_bit;
  logic command_read_value;
  logic [GROUPS-1:0] check_next;
  logic expect_next;
  logic [GROUPS-1:0] command_check;
  logic command_expect;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      command_mode <= 1'b0;
      command_ce <= '0;
      check_next <= '0;
      command_check <= '0;
    end else begin
      command_mode <= active & (issuing | (tail < 3'(TAIL_MODE_CYCLES)));
      for (int g = 0; g < GROUPS; g++) begin
        command_ce[g] <= issuing & (group == 2'(g));
      end
      check_next <= command_ce & {GROUPS{~command_we}};
      command_check <= check_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      command_we <= operation_write;
      command_addr <= address;
      command_write_bit <= write_value;
      command_read_value <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      expect_next <= command_read_value;
      command_expect <= expect_next;
    end
  end

  assign cmd_256 = '{
    mode: command_mode,
    ce: command_ce[0],
    we: command_we,
    addr: command_addr,
    write_bit: command_write_bit,
    check: command_check[0],
    expect_bit: command_expect
  };

  assign cmd_128 = '{
    mode: command_mode,
    ce: command_ce[1],
    we: command_we,
    addr: command_addr,
    write_bit: command_write_bit,
    check: command_check[1],
    expect_bit: command_expect
  };

  assign cmd_64 = '{
    mode: command_mode,
    ce: command_ce[2],
    we: command_we,
    addr: command_addr,
    write_bit: command_write_bit,
    check: command_check[2],
    expect_bit: command_expect
  };

  // Read address pipeline, aligned with the registered errors
  logic [7:0] address_pipe [ERROR_DELAY];
  logic [13:0] errors_q;

  always_ff @(posedge clk) begin
    if (active) begin
      address_pipe[0] <= command_addr;
      for (int i = 1; i < ERROR_DELAY; i++) begin
        address_pipe[i] <= address_pipe[i - 1];
      end
    end
  end

  // Cleared outside a run, so a stale compare from before the start is never taken as a failure
  always_ff @(posedge clk) begin
    if (reset_q | ~active) begin
      errors_q <= '0;
    end else begin
      errors_q <= errors;
    end
  end

  // First failure
  logic failed;
  logic [3:0] lowest_error;

  always_comb begin
    lowest_error = '0;
    for (int i = 13; i >= 0; i--) begin
      if (errors_q[i]) begin
        lowest_error = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q | (start & ~active)) begin
      failed <= 1'b0;
      fail_macro <= '0;
      fail_addr <= '0;
    end else if (active & ~failed & (|errors_q)) begin
      failed <= 1'b1;
      fail_macro <= lowest_error;
      fail_addr <= address_pipe[ERROR_DELAY - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q | (start & ~active)) begin
      pass <= 1'b0;
    end else if (active & ~issuing & (tail == 3'(TAIL_CYCLES))) begin
      pass <= ~failed;
    end
  end

  assign clock_enable = reset_q | start | active;

endmodule
