// DMA writer. Jobs pass through a planner that fetches each buffer from the chain walker, a cutter
// that splits buffers into segments at 4 KB boundaries and issues their write addresses, and a
// window sequencer that drives the rotator one 64-byte host window a cycle. The staging reader
// runs ahead of the windows into a small FIFO, and the plan and segment queues between the stages
// let the next job's buffer and first cut be ready while the current job's data goes out.
module rsb_dma_writer
  import rsb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic clock_enable,

  // Jobs from the splitter
  input  logic job_valid,
  input  job_t job,
  output logic job_credit,

  // Staging read and release
  output logic staging_read,
  output logic [8:0] staging_read_addr,
  input  logic staging_read_grant,
  input  logic staging_read_valid,
  input  logic [511:0] staging_read_data,
  output logic staging_release,
  output logic [8:0] staging_release_beats,

  // Descriptors from the chain walker
  output logic descriptor_request,
  output logic [4:0] descriptor_queue,
  input  logic descriptor_request_ready,
  input  logic descriptor_valid,
  input  logic descriptor_empty,
  input  logic [63:0] descriptor_addr,
  input  logic [15:0] descriptor_length,

  // Write IDs and packet end, to the scoreboard
  input  logic id_avail,
  input  logic [5:0] id_next,
  output logic segment_issue,
  output logic [6:0] segment_tag,
  output logic job_end_valid,
  output context_t job_end_context,
  input  logic job_end_ready,

  // Host write address and data
  output logic hw_awvalid,
  input  logic hw_awready,
  output logic [5:0] hw_awid,
  output logic [63:0] hw_awaddr,
  output logic [7:0] hw_awlen,
  output logic hw_wvalid,
  input  logic hw_wready,
  output logic [511:0] hw_wdata,
  output logic [63:0] hw_wstrb,
  output logic hw_wlast,

  // Control and events
  output logic idle,
  output logic event_no_buffer
);

  localparam int PLAN_WIDTH = 2 + 64 + 14 + 14 + 8 + $bits(context_t);
  localparam int RECORD_WIDTH = 45;

  logic reset_q;
  logic hold;

  // Job queue
  logic job_empty;
  logic job_take;
  job_t job_head;
  logic credit_pulse;

  // Plan queue
  logic plan_push;
  logic plan_end_only;
  logic plan_job_last;
  logic [63:0] plan_addr;
  logic [13:0] plan_take;
  logic [13:0] plan_offset;
  logic [7:0] plan_job_beats;
  context_t plan_context;
  logic plan_full;
  logic plan_empty;
  logic plan_pop;
  logic [PLAN_WIDTH-1:0] plan_head;
  logic head_end_only;
  logic head_job_last;
  logic [63:0] head_addr;
  logic [13:0] head_take;
  logic [13:0] head_offset;
  logic [7:0] head_job_beats;
  context_t head_context;

  // Staging records
  logic read_record_push;
  logic [8:0] read_record_start;
  logic [7:0] read_record_beats;
  logic [8:0] read_record_release;
  logic read_record_full;

  // Segment records
  logic record_push;
  logic record_transfer;
  logic [5:0] record_first_lane;
  logic [5:0] record_last_lane;
  logic [6:0] record_windows;
  logic [5:0] record_lane_offset;
  logic [8:0] record_first_beat;
  logic record_short_end;
  logic record_job_last;
  logic [7:0] record_job_beats;
  logic record_full;
  logic record_empty;
  logic record_pop;
  logic [RECORD_WIDTH-1:0] record_head;
  logic record_ready;
  logic record_valid;
  logic [RECORD_WIDTH-1:0] record_out;

  // Write address and job end
  logic address_push;
  logic [77:0] address_data;
  logic address_ready;
  logic address_valid;
  logic [77:0] address_out;
  logic end_push;
  context_t end_context;
  logic end_ready;
  logic end_valid;

  // Window pipeline
  logic advance;
  logic beat_ready;
  logic beat_claim;
  logic beat_pop;
  logic [511:0] beat_data;
  logic command_valid;
  logic command_output;
  logic command_pop;
  logic command_previous;
  logic [5:0] command_lane_offset;
  logic [63:0] command_strobe;
  logic command_last;
  logic [511:8] previous_beat;
  logic [511:0] current_beat;
  logic [511:8] rotate_previous;
  logic rotate_valid;
  logic rotate_previous_select;
  logic [63:0] rotate_strobe;
  logic rotate_last;
  logic stage_valid;
  logic [63:0] stage_strobe;
  logic stage_last;
  logic [511:0] aligned_beat;
  logic data_valid;
  logic [576:0] data_out;

  // Status
  logic planner_busy;
  logic reader_busy;
  logic cutter_busy;
  logic window_busy;
  logic busy;

  // Reset
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign hold = reset | reset_q;

  // Job queue
  rsb_fifo #(
    .WIDTH($bits(job_t)),
    .DEPTH(JOB_DEPTH)
  ) u_jobs (
    .clk(clk),
    .reset(reset_q),
    .push(job_valid & ~hold),
    .push_data(job),
    .pop(job_take),
    .pop_data(job_head),
    .empty(job_empty),
    .full(),
    .count()
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= job_take;
    end
  end

  assign job_credit = credit_pulse & ~hold;

  // Buffer planner
  rsb_dma_planner u_planner (
    .clk(clk),
    .reset(reset),
    .job_present(~job_empty),
    .job(job_head),
    .job_take(job_take),
    .descriptor_request(descriptor_request),
    .descriptor_queue(descriptor_queue),
    .descriptor_request_ready(descriptor_request_ready),
    .descriptor_valid(descriptor_valid),
    .descriptor_empty(descriptor_empty),
    .descriptor_addr(descriptor_addr),
    .descriptor_length(descriptor_length),
    .plan_full(plan_full),
    .plan_push(plan_push),
    .plan_end_only(plan_end_only),
    .plan_job_last(plan_job_last),
    .plan_addr(plan_addr),
    .plan_take(plan_take),
    .plan_offset(plan_offset),
    .plan_job_beats(plan_job_beats),
    .plan_context(plan_context),
    .record_full(read_record_full),
    .record_push(read_record_push),
    .record_start(read_record_start),
    .record_beats(read_record_beats),
    .record_release(read_record_release),
    .busy(planner_busy),
    .event_no_buffer(event_no_buffer)
  );

  // Plan queue
  rsb_fifo #(
    .WIDTH(PLAN_WIDTH),
    .DEPTH(4)
  ) u_plans (
    .clk(clk),
    .reset(reset_q),
    .push(plan_push),
    .push_data({plan_end_only, plan_job_last, plan_addr, plan_take, plan_offset, plan_job_beats,
                plan_context}),
    .pop(plan_pop),
    .pop_data(plan_head),
    .empty(plan_empty),
    .full(plan_full),
    .count()
  );

  assign {head_end_only, head_job_last, head_addr, head_take, head_offset, head_job_beats,
          head_context} = plan_head;

  // Staging reader
  rsb_dma_reader u_reader (
    .clk(clk),
    .reset(reset),
    .record_push(read_record_push),
    .record_start(read_record_start),
    .record_beats(read_record_beats),
    .record_release(read_record_release),
    .record_full(read_record_full),
    .staging_read(staging_read),
    .staging_read_addr(staging_read_addr),
    .staging_read_grant(staging_read_grant),
    .staging_read_valid(staging_read_valid),
    .staging_read_data(staging_read_data),
    .staging_release(staging_release),
    .staging_release_beats(staging_release_beats),
    .beat_ready(beat_ready),
    .beat_claim(beat_claim),
    .beat_pop(beat_pop),
    .beat_data(beat_data),
    .busy(reader_busy)
  );

  // Segment cutter
  rsb_dma_cutter u_cutter (
    .clk(clk),
    .reset(reset),
    .plan_present(~plan_empty),
    .plan_end_only(head_end_only),
    .plan_job_last(head_job_last),
    .plan_addr(head_addr),
    .plan_take(head_take),
    .plan_offset(head_offset),
    .plan_job_beats(head_job_beats),
    .plan_context(head_context),
    .plan_pop(plan_pop),
    .id_avail(id_avail),
    .id_next(id_next),
    .segment_issue(segment_issue),
    .segment_tag(segment_tag),
    .address_ready(address_ready),
    .address_push(address_push),
    .address_data(address_data),
    .record_full(record_full),
    .record_push(record_push),
    .record_transfer(record_transfer),
    .record_first_lane(record_first_lane),
    .record_last_lane(record_last_lane),
    .record_windows(record_windows),
    .record_lane_offset(record_lane_offset),
    .record_first_beat(record_first_beat),
    .record_short_end(record_short_end),
    .record_job_last(record_job_last),
    .record_job_beats(record_job_beats),
    .end_ready(end_ready),
    .end_push(end_push),
    .end_context(end_context),
    .busy(cutter_busy)
  );

  // Segment record queue
  rsb_fifo #(
    .WIDTH(RECORD_WIDTH),
    .DEPTH(4)
  ) u_records (
    .clk(clk),
    .reset(reset_q),
    .push(record_push),
    .push_data({record_transfer, record_first_lane, record_last_lane, record_windows,
                record_lane_offset, record_first_beat, record_short_end, record_job_last,
                record_job_beats}),
    .pop(record_ready & ~record_empty),
    .pop_data(record_head),
    .empty(record_empty),
    .full(record_full),
    .count()
  );

  // The window sequencer reads its record from a register, not through the queue's read mux.
  rsb_dma_slice #(
    .WIDTH(RECORD_WIDTH)
  ) u_record_slice (
    .clk(clk),
    .reset(reset_q),
    .in_valid(~record_empty),
    .in_ready(record_ready),
    .in_data(record_head),
    .out_valid(record_valid),
    .out_ready(record_pop),
    .out_data(record_out)
  );

  // Write address channel
  rsb_dma_slice #(
    .WIDTH(78)
  ) u_address (
    .clk(clk),
    .reset(reset_q),
    .in_valid(address_push),
    .in_ready(address_ready),
    .in_data(address_data),
    .out_valid(address_valid),
    .out_ready(hw_awready),
    .out_data(address_out)
  );

  assign hw_awvalid = address_valid & ~hold;
  assign {hw_awid, hw_awaddr, hw_awlen} = address_out;

  // Job end
  rsb_dma_slice #(
    .WIDTH($bits(context_t))
  ) u_end (
    .clk(clk),
    .reset(reset_q),
    .in_valid(end_push),
    .in_ready(end_ready),
    .in_data(end_context),
    .out_valid(end_valid),
    .out_ready(job_end_ready),
    .out_data(job_end_context)
  );

  assign job_end_valid = end_valid & ~hold;

  // Window sequencer
  rsb_dma_window u_window (
    .clk(clk),
    .reset(reset),
    .advance(advance),
    .record_present(record_valid),
    .record_transfer(record_out[44]),
    .record_first_lane(record_out[43:38]),
    .record_last_lane(record_out[37:32]),
    .record_windows(record_out[31:25]),
    .record_lane_offset(record_out[24:19]),
    .record_first_beat(record_out[18:10]),
    .record_short_end(record_out[9]),
    .record_job_last(record_out[8]),
    .record_job_beats(record_out[7:0]),
    .record_pop(record_pop),
    .beat_ready(beat_ready),
    .beat_claim(beat_claim),
    .command_valid(command_valid),
    .command_output(command_output),
    .command_pop(command_pop),
    .command_previous(command_previous),
    .command_lane_offset(command_lane_offset),
    .command_strobe(command_strobe),
    .command_last(command_last),
    .busy(window_busy)
  );

  // Beat pair
  assign beat_pop = advance & command_valid & command_pop;

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      previous_beat <= current_beat[511:8];
      current_beat <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rotate_valid <= 1'b0;
    end else if (advance) begin
      rotate_valid <= command_valid & command_output;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rotate_previous_select <= command_previous;
      rotate_strobe <= command_strobe;
      rotate_last <= command_last;
    end
  end

  // Rotator
  // A window whose bytes all lie below the lane offset takes them from the newest beat.
  assign rotate_previous = rotate_previous_select ? current_beat[511:8] : previous_beat;

  rsb_rotator u_rotator (
    .clk(clk),
    .advance(advance),
    .offset(command_lane_offset),
    .previous_beat(rotate_previous),
    .current_beat(current_beat),
    .aligned_beat(aligned_beat)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= rotate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_strobe <= rotate_strobe;
      stage_last <= rotate_last;
    end
  end

  // Write data channel
  // The whole window pipeline moves only while the data slice has a free entry.
  rsb_dma_slice #(
    .WIDTH(577)
  ) u_data (
    .clk(clk),
    .reset(reset_q),
    .in_valid(stage_valid),
    .in_ready(advance),
    .in_data({stage_last, stage_strobe, aligned_beat}),
    .out_valid(data_valid),
    .out_ready(hw_wready),
    .out_data(data_out)
  );

  // The last flag is qualified by the slice's valid, whose register has a reset.
  assign hw_wvalid = data_valid & ~hold;
  assign hw_wlast = data_out[576] & data_valid;
  assign {hw_wstrb, hw_wdata} = data_out[575:0];

  // Status
  assign busy = ~job_empty | credit_pulse | planner_busy | ~plan_empty | reader_busy | cutter_busy
                | ~record_empty | record_valid | ~record_ready | window_busy | rotate_valid | stage_valid | address_valid
                | ~address_ready | end_valid | ~end_ready | data_valid | ~advance;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      idle <= 1'b1;
    end else begin
      idle <= ~busy & ~job_valid;
    end
  end

  assign clock_enable = job_valid | busy | ~idle | reset_q | descriptor_valid | staging_read_valid;

endmodule
