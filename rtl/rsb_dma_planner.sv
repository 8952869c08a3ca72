// Buffer planner of the DMA writer. It takes jobs in order, asks the chain walker for one buffer
// at a time, and turns each answer into a plan entry that gives the buffer's address and the
// payload bytes that it takes. A job without payload, or one that meets an empty queue, ends
// with a plan entry that carries only its packet context. Each job also gets a staging record
// for the reader as it is taken, so that staged beats are read while its buffers are fetched.
module rsb_dma_planner
  import rsb_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Job queue
  input  logic job_present,
  input  job_t job,
  output logic job_take,

  // Descriptors
  output logic descriptor_request,
  output logic [4:0] descriptor_queue,
  input  logic descriptor_request_ready,
  input  logic descriptor_valid,
  input  logic descriptor_empty,
  input  logic [63:0] descriptor_addr,
  input  logic [15:0] descriptor_length,

  // Plan entries
  input  logic plan_full,
  output logic plan_push,
  output logic plan_end_only,
  output logic plan_job_last,
  output logic [63:0] plan_addr,
  output logic [13:0] plan_take,
  output logic [13:0] plan_offset,
  output logic [7:0] plan_job_beats,
  output context_t plan_context,

  // Staging records
  input  logic record_full,
  output logic record_push,
  output logic [8:0] record_start,
  output logic [7:0] record_beats,
  output logic [8:0] record_release,

  output logic busy,
  output logic event_no_buffer
);

  logic reset_q;
  logic hold;
  logic active;
  logic requesting;
  logic waiting;
  logic [13:0] remaining;
  logic [13:0] offset;
  logic [5:0] descriptors;
  logic [6:0] job_tag;
  logic [4:0] job_queue;
  logic [15:0] job_sequence;
  logic [13:0] job_counted_length;
  logic job_length_error;
  logic [13:0] job_payload;
  logic [7:0] job_beats;
  logic no_buffer_pulse;

  logic [7:0] head_beats;
  logic head_payload;
  logic response;
  logic [16:0] buffer_length;
  logic more;
  logic finishing;
  logic take_idle;
  logic take_overlap;
  logic [5:0] descriptors_next;
  logic [13:0] take_bytes;

  // Reset
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign hold = reset | reset_q;

  // Job head
  assign head_beats = job.payload_bytes[13:6] + {7'd0, job.payload_bytes[5:0] != 6'd0};
  assign head_payload = job.payload_bytes != 14'd0;

  // Descriptor answer
  assign response = waiting & descriptor_valid;
  assign buffer_length = {descriptor_length == 16'd0, descriptor_length};
  assign more = {3'd0, remaining} > buffer_length;
  assign finishing = response & (descriptor_empty | ~more);
  assign take_bytes = more ? descriptor_length[13:0] : remaining;
  assign descriptors_next = (descriptors == 6'd63) ? descriptors : descriptors + 6'd1;

  // Job take
  // A job with payload may follow in the cycle of the last answer, since its take pushes no plan entry.
  assign take_idle = ~active & ~plan_full;
  assign take_overlap = finishing & head_payload;
  assign job_take = job_present & ~record_full & (take_idle | take_overlap) & ~reset_q;

  // Job state
  always_ff @(posedge clk) begin
    if (reset_q) begin
      active <= 1'b0;
      requesting <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (job_take) begin
        active <= head_payload;
        requesting <= head_payload;
      end else if (finishing) begin
        active <= 1'b0;
      end else if (response) begin
        requesting <= 1'b1;
      end
      if (descriptor_request & descriptor_request_ready) begin
        requesting <= 1'b0;
        waiting <= 1'b1;
      end else if (response) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_tag <= job.tag;
      job_queue <= job.queue;
      job_sequence <= job.sequence_number;
      job_counted_length <= job.counted_length;
      job_length_error <= job.length_error;
      job_payload <= job.payload_bytes;
      job_beats <= head_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      remaining <= job.payload_bytes;
      offset <= 14'd0;
      descriptors <= 6'd0;
    end else if (response) begin
      remaining <= remaining - take_bytes;
      offset <= offset + take_bytes;
      descriptors <= descriptors_next;
    end
  end

  // Descriptor request
  // A request waits for plan room, so that its answer can always be pushed.
  assign descriptor_request = requesting & ~plan_full & ~hold;
  assign descriptor_queue = job_queue;

  // Plan entry
  always_comb begin
    plan_push = (job_take & ~head_payload) | response;
    plan_end_only = 1'b1;
    plan_job_last = 1'b1;
    plan_addr = descriptor_addr;
    plan_take = take_bytes;
    plan_offset = offset;
    plan_job_beats = job_beats;
    plan_context.length_error = job_length_error;
    plan_context.no_buffer = 1'b0;
    plan_context.descriptors = descriptors_next;
    plan_context.written_bytes = job_payload;
    plan_context.counted_length = job_counted_length;
    plan_context.tag = job_tag;
    plan_context.queue = job_queue;
    plan_context.sequence_number = job_sequence;
    if (~response) begin
      plan_job_beats = 8'd0;
      plan_context.length_error = job.length_error;
      plan_context.descriptors = 6'd0;
      plan_context.written_bytes = 14'd0;
      plan_context.counted_length = job.counted_length;
      plan_context.tag = job.tag;
      plan_context.queue = job.queue;
      plan_context.sequence_number = job.sequence_number;
    end else if (descriptor_empty) begin
      plan_context.no_buffer = 1'b1;
      plan_context.descriptors = descriptors;
      plan_context.written_bytes = offset;
    end else begin
      plan_end_only = 1'b0;
      plan_job_last = ~more;
    end
  end

  // Staging record
  assign record_push = job_take & (head_payload | (job.staging_beats != 9'd0));
  assign record_start = job.staging_start;
  assign record_beats = head_beats;
  assign record_release = job.staging_beats;

  // Events
  always_ff @(posedge clk) begin
    if (reset_q) begin
      no_buffer_pulse <= 1'b0;
    end else begin
      no_buffer_pulse <= response & descriptor_empty;
    end
  end

  assign event_no_buffer = no_buffer_pulse & ~hold;
  assign busy = active | no_buffer_pulse;

endmodule
