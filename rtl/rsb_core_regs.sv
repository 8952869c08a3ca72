// Core-side register block. It answers the ring node's four-phase handshake: in the first cycle in
// which the synchronized request is high, the access is carried out on the ring side's held fields
// and acknowledged, with the read data and error held until the next access. The acknowledge falls
// with the request. It also holds the drain and lock controls, the BIST start and the counters.
module rsb_core_regs #(
  parameter int NUM_QUEUES = 8
) (
  input  logic clk,
  input  logic sync_clk,
  input  logic reset,
  input  logic ring_reset,
  output logic clock_enable,

  // Access from the ring node
  input  logic access_request,
  input  logic access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_ack,
  output logic [31:0] access_rdata,
  output logic access_error,

  // Drain and lock
  output logic drain,
  output logic lock,
  output logic flush,
  input  logic splitter_idle,
  input  logic header_idle,
  input  logic chain_empty,
  input  logic dma_idle,
  input  logic scoreboard_idle,

  // Memory BIST
  output logic bist_start,
  input  logic bist_active,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic [3:0] bist_fail_macro,
  input  logic [7:0] bist_fail_addr,

  // Events
  input  logic event_packet,
  input  logic event_bad_queue,
  input  logic event_length_error,
  input  logic event_no_buffer,
  input  logic event_full_push,
  input  logic event_write_error,
  input  logic event_stray_b,
  input  logic event_stray_credit,
  input  logic event_completion
);

  localparam int ENTRIES = 2 ** ($clog2(256 / NUM_QUEUES + 1) - 1);
  localparam int COUNTERS = 9;

  localparam logic [15:0] ADDRESS_CTRL = 16'h0100;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0101;
  localparam logic [15:0] ADDRESS_BIST_START = 16'h0102;
  localparam logic [15:0] ADDRESS_BIST_RESULT = 16'h0103;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0104;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0110;

  localparam logic [31:0] CONFIG_VALUE = {8'd64, 8'd64, 2'b00, 6'(ENTRIES), 2'b00, 6'(NUM_QUEUES)};

  logic reset_q;
  logic request_synced;
  logic ring_in_reset;

  // Reset and crossings
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  rsb_sync u_request_sync (
    .clk(sync_clk),
    .d(access_request),
    .q(request_synced)
  );

  rsb_sync u_ring_reset_sync (
    .clk(sync_clk),
    .d(ring_reset),
    .q(ring_in_reset)
  );

  // Handshake
  logic handshake_clear;
  logic armed;
  logic take;

  assign handshake_clear = reset_q | ring_in_reset;
  assign take = request_synced & armed & ~access_ack & ~handshake_clear;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      armed <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      if (~request_synced) begin
        armed <= 1'b1;
      end
      if (take) begin
        access_ack <= 1'b1;
      end else if (~request_synced) begin
        access_ack <= 1'b0;
      end
    end
  end

  // Event counters
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] events_q;
  logic [31:0] counters [COUNTERS];

  assign events = {
    event_completion,
    event_stray_credit,
    event_stray_b,
    event_write_error,
    event_full_push,
    event_no_buffer,
    event_length_error,
    event_bad_queue,
    event_packet
  };

  always_ff @(posedge clk) begin
    events_q <= events;
  end

  // Each counter's upper half steps on a carry flag registered one count ahead, which keeps the
  // increment within half the width
  logic [15:0] count_low [COUNTERS];
  logic [15:0] count_high [COUNTERS];
  logic [COUNTERS-1:0] low_full;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset_q) begin
        count_low[i] <= '0;
        count_high[i] <= '0;
        low_full[i] <= 1'b0;
      end else if (events_q[i]) begin
        count_low[i] <= count_low[i] + 16'd1;
        low_full[i] <= (count_low[i] == 16'hfffe);
        if (low_full[i]) begin
          count_high[i] <= count_high[i] + 16'd1;
        end
      end
    end

    assign counters[i] = {count_high[i], count_low[i]};
  end

  // Drain state
  logic drained;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      flush <= 1'b0;
      drained <= 1'b0;
    end else begin
      flush <= drain & splitter_idle & dma_idle & scoreboard_idle;
      drained <= drain & splitter_idle & dma_idle & scoreboard_idle & header_idle & chain_empty;
    end
  end

  // Register read
  // The address comes straight from the ring side, so the data select uses only its low five bits
  // and the map check runs beside it. Data read at an unmapped address is dropped with the error.
  localparam int REGISTERS = 5;

  logic [31:0] read_value;
  logic register_hit;
  logic counter_hit;
  logic address_hit;

  assign register_hit = (access_addr[15:4] == ADDRESS_CTRL[15:4]) & (access_addr[3:0] < 4'(REGISTERS));
  assign counter_hit = (access_addr[15:4] == ADDRESS_COUNTERS[15:4]) & (access_addr[3:0] < 4'(COUNTERS));
  assign address_hit = register_hit | counter_hit;

  always_comb begin
    read_value = '0;
    case (access_addr[4:0])
      ADDRESS_CTRL[4:0]: read_value = {31'd0, drain};
      ADDRESS_STATUS[4:0]: read_value = {27'd0, lock, bist_pass, bist_done, bist_active, drained};
      ADDRESS_BIST_RESULT[4:0]: begin
        read_value = {16'd0, bist_fail_addr, 3'd0, bist_done & ~bist_pass, bist_fail_macro};
      end
      ADDRESS_CONFIG[4:0]: read_value = CONFIG_VALUE;
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (access_addr[4:0] == ADDRESS_COUNTERS[4:0] + 5'(i)) begin
            read_value = counters[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      access_rdata <= read_value;
      access_error <= ~address_hit;
    end
  end

  // Register write
  logic write_ctrl;
  logic start_accepted;

  assign write_ctrl = take & access_write & (access_addr == ADDRESS_CTRL);
  assign start_accepted = take & access_write & (access_addr == ADDRESS_BIST_START)
                        & access_wdata[0] & drained & ~bist_active;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      drain <= 1'b0;
      lock <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (write_ctrl) begin
        drain <= access_wdata[0];
      end
      if (start_accepted) begin
        lock <= 1'b1;
      end
      bist_start <= start_accepted;
    end
  end

  // Gate enable
  logic handshake_pending;

  assign handshake_pending = request_synced ? (armed & ~access_ack) : (~armed | access_ack);

  assign clock_enable = reset_q
                      | handshake_pending
                      | (ring_in_reset & (armed | access_ack))
                      | (|events)
                      | (|events_q)
                      | bist_start
                      | drain
                      | flush;

endmodule
