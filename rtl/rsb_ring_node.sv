// Register ring node. Every frame that is not ours leaves on ring_out one cycle after it arrives,
// with a request's hop count decreased by one. A request with hop count 0 is taken, which frees the
// output slot of the next cycle, so ring registers, BUSY and BAD_ADDRESS are answered in that slot.
// A core register request is held until the previous handshake is over and then crosses by a
// four-phase handshake. Its answer waits in a response register for the first cycle without an
// incoming frame.
module rsb_ring_node (
  input  logic clk,
  input  logic reset,
  input  logic core_reset,

  // Ring
  input  logic ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic ring_out_valid,
  output logic [63:0] ring_out_data,

  // Core register access
  output logic access_request,
  output logic access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic access_ack,
  input  logic [31:0] access_rdata,
  input  logic access_error
);

  localparam logic [31:0] RING_ID = 32'h5253_4231;
  localparam logic [15:0] ADDRESS_RING_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0001;
  localparam logic [7:0] CORE_PAGE = 8'h01;

  localparam logic [5:0] STATUS_OK = 6'd0;
  localparam logic [5:0] STATUS_CORE_RESET = 6'd1;
  localparam logic [5:0] STATUS_TIMEOUT = 6'd2;
  localparam logic [5:0] STATUS_BAD_ADDRESS = 6'd3;
  localparam logic [5:0] STATUS_BUSY = 6'd4;

  localparam int TIMEOUT_CYCLES = 64;
  localparam int RELEASE_CYCLES = 4;
  localparam int RESET_GRACE_CYCLES = 8;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_RELEASE
  } access_state_t;

  logic reset_q;
  logic running;
  logic core_in_reset;
  logic ack_synced;

  // Reset and crossings
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign running = ~reset & ~reset_q;

  rsb_sync u_core_reset_sync (
    .clk(clk),
    .d(core_reset),
    .q(core_in_reset)
  );

  rsb_sync u_ack_sync (
    .clk(clk),
    .d(access_ack),
    .q(ack_synced)
  );

  // Incoming frame
  logic frame_request;
  logic frame_for_node;
  logic frame_write;
  logic [7:0] frame_tag;
  logic [15:0] frame_addr;
  logic [31:0] frame_data;
  logic [63:0] forward_frame;

  assign frame_request = ring_in_valid & ~ring_in_data[63];
  assign frame_for_node = running & frame_request & (ring_in_data[61:56] == 6'd0);
  assign frame_write = ring_in_data[62];
  assign frame_tag = ring_in_data[55:48];
  assign frame_addr = ring_in_data[47:32];
  assign frame_data = ring_in_data[31:0];

  always_comb begin
    forward_frame = ring_in_data;
    if (frame_request) begin
      forward_frame[61:56] = ring_in_data[61:56] - 6'd1;
    end
  end

  // Immediate answer
  access_state_t access_state;
  logic held;
  logic response_pending;
  logic busy;
  logic take_core;
  logic answer_now;
  logic [5:0] answer_status;
  logic [31:0] answer_data;
  logic [63:0] answer_frame;
  logic [31:0] scratch;

  assign busy = held | (access_state == ACCESS_WAIT) | response_pending;

  always_comb begin
    take_core = 1'b0;
    answer_status = STATUS_OK;
    answer_data = '0;
    if (busy) begin
      answer_status = STATUS_BUSY;
    end else if (frame_addr == ADDRESS_RING_ID) begin
      answer_data = frame_write ? '0 : RING_ID;
    end else if (frame_addr == ADDRESS_SCRATCH) begin
      answer_data = frame_write ? '0 : scratch;
    end else if (frame_addr[15:8] != CORE_PAGE) begin
      answer_status = STATUS_BAD_ADDRESS;
    end else begin
      take_core = frame_for_node;
    end
  end

  assign answer_now = frame_for_node & ~take_core;
  assign answer_frame = {1'b1, frame_write, answer_status, frame_tag, frame_addr, answer_data};

  // Ring registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      scratch <= '0;
    end else if (answer_now & ~busy & frame_write & (frame_addr == ADDRESS_SCRATCH)) begin
      scratch <= frame_data;
    end
  end

  // A core request is held until the previous handshake has finished. One that meets the core in
  // reset waits a few cycles first, since the synchronized reset lags the core's own release.
  logic held_write;
  logic [7:0] held_tag;
  logic [15:0] held_addr;
  logic [31:0] held_data;
  logic [3:0] held_age;
  logic start_core;
  logic held_expired;

  assign start_core = held & (access_state == ACCESS_IDLE) & ~core_in_reset;
  assign held_expired = held & core_in_reset & (held_age == 4'(RESET_GRACE_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (take_core) begin
      held_write <= frame_write;
      held_tag <= frame_tag;
      held_addr <= frame_addr;
      held_data <= frame_data;
    end
  end

  // Core access handshake
  logic [5:0] wait_count;
  logic [2:0] response_status;
  logic [31:0] response_data;
  logic [63:0] response_frame;
  logic ack_seen_low;
  logic ack_valid;
  logic wait_over;
  logic release_done;
  logic send_pending;

  // An acknowledge counts only after it was seen low in this access, so that a late one from a
  // timed-out access is never taken as the answer
  assign ack_valid = ack_synced & ack_seen_low;
  assign wait_over = core_in_reset | ack_valid | (wait_count == 6'(TIMEOUT_CYCLES - 1));

  // The release lasts long enough for a late acknowledge to arrive, and ends anyway if it never falls
  assign release_done = ((wait_count >= 6'(RELEASE_CYCLES - 1)) & ~ack_synced)
                      | (wait_count == 6'(TIMEOUT_CYCLES - 1));

  assign send_pending = running & response_pending & ~ring_in_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      access_state <= ACCESS_IDLE;
      access_request <= 1'b0;
      held <= 1'b0;
      held_age <= '0;
      response_pending <= 1'b0;
      ack_seen_low <= 1'b0;
      wait_count <= '0;
    end else begin
      if (take_core) begin
        held <= 1'b1;
        held_age <= '0;
      end else if (start_core) begin
        held <= 1'b0;
      end else if (held_expired) begin
        held <= 1'b0;
        response_pending <= 1'b1;
      end else if (held) begin
        held_age <= held_age + 4'd1;
      end
      if (send_pending) begin
        response_pending <= 1'b0;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (start_core) begin
            access_state <= ACCESS_WAIT;
            access_request <= 1'b1;
            ack_seen_low <= 1'b0;
            wait_count <= '0;
          end
        end
        ACCESS_WAIT: begin
          wait_count <= wait_count + 6'd1;
          if (~ack_synced) begin
            ack_seen_low <= 1'b1;
          end
          if (wait_over) begin
            access_state <= ACCESS_RELEASE;
            access_request <= 1'b0;
            response_pending <= 1'b1;
            wait_count <= '0;
          end
        end
        default: begin
          wait_count <= wait_count + 6'd1;
          if (release_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // The request fields stay unchanged until the core's acknowledge has fallen
  always_ff @(posedge clk) begin
    if (start_core) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_data;
    end
  end

  // Core results are taken only once the synchronized acknowledge is high
  always_ff @(posedge clk) begin
    if (held_expired) begin
      response_status <= STATUS_CORE_RESET[2:0];
      response_data <= '0;
    end else if ((access_state == ACCESS_WAIT) & wait_over) begin
      if (core_in_reset) begin
        response_status <= STATUS_CORE_RESET[2:0];
        response_data <= '0;
      end else if (ack_valid) begin
        response_status <= access_error ? STATUS_BAD_ADDRESS[2:0] : STATUS_OK[2:0];
        response_data <= (access_error | held_write) ? '0 : access_rdata;
      end else begin
        response_status <= STATUS_TIMEOUT[2:0];
        response_data <= '0;
      end
    end
  end

  assign response_frame = {1'b1, held_write, 3'b000, response_status, held_tag, held_addr, response_data};

  // Output register
  logic out_valid_next;

  assign out_valid_next = running & ((ring_in_valid & ~take_core) | send_pending);

  always_ff @(posedge clk) begin
    ring_out_valid <= out_valid_next;
  end

  always_ff @(posedge clk) begin
    if (out_valid_next) begin
      if (answer_now) begin
        ring_out_data <= answer_frame;
      end else if (ring_in_valid) begin
        ring_out_data <= forward_frame;
      end else begin
        ring_out_data <= response_frame;
      end
    end
  end

endmodule
