// Window sequencer of the DMA writer. It expands each segment record into one command per 64-byte
// host window, with its strobes, its rotation and whether the window needs the next staged beat
// of the job. Window j of a segment puts beat first_beat + j in the current position of the
// rotator; the last window steps back one beat when all its bytes lie below the lane offset. After
// a job's last window, or for a job cut short, the beats left in the FIFO are popped without output.
// The cutter pushes each segment's record in the same cycle as its write address, so a segment's
// data never waits for the address handshake on the host bus.
module rsb_dma_window (
  input  logic clk,
  input  logic reset,
  input  logic advance,

  // Segment records
  input  logic record_present,
  input  logic record_transfer,
  input  logic [5:0] record_first_lane,
  input  logic [5:0] record_last_lane,
  input  logic [6:0] record_windows,
  input  logic [5:0] record_lane_offset,
  input  logic [8:0] record_first_beat,
  input  logic record_short_end,
  input  logic record_job_last,
  input  logic [7:0] record_job_beats,
  output logic record_pop,

  // Staged beats
  input  logic beat_ready,
  output logic beat_claim,

  // Window command
  output logic command_valid,
  output logic command_output,
  output logic command_pop,
  output logic command_previous,
  output logic [5:0] command_lane_offset,
  output logic [63:0] command_strobe,
  output logic command_last,

  output logic busy
);

  logic reset_q;
  logic first;
  logic draining;
  logic [6:0] windows_left;
  logic [8:0] beat;
  logic [8:0] popped;

  logic [6:0] windows_now;
  logic [8:0] beat_now;
  logic last_window;
  logic step_back;
  logic [8:0] popped_next;
  logic [8:0] job_beats;
  logic need_pop;
  logic window_phase;
  logic drain_phase;
  logic drain_more;
  logic window_go;
  logic drain_go;
  logic drain_done;
  logic window_pop;
  logic [8:0] popped_after_window;
  logic job_done;
  logic [63:0] low_mask;
  logic [63:0] high_mask;

  // Reset
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Current window
  assign windows_now = first ? record_windows : windows_left;
  assign beat_now = first ? record_first_beat : beat;
  assign last_window = windows_now == 7'd1;
  assign step_back = last_window & record_short_end;
  assign popped_next = popped + 9'd1;
  assign job_beats = {1'b0, record_job_beats};
  assign need_pop = beat_now == (step_back ? popped_next : popped);

  // Phases
  assign window_phase = record_present & record_transfer & ~draining;
  assign drain_phase = record_present & (~record_transfer | draining);
  assign drain_more = popped != job_beats;

  assign window_go = advance & window_phase & (~need_pop | beat_ready) & ~reset_q;
  assign drain_go = advance & drain_phase & drain_more & beat_ready & ~reset_q;
  assign drain_done = advance & drain_phase & ~drain_more & ~reset_q;
  assign window_pop = window_go & need_pop;
  assign beat_claim = window_pop | drain_go;

  assign popped_after_window = need_pop ? popped_next : popped;
  assign job_done = record_job_last & (popped_after_window == job_beats);

  always_comb begin
    record_pop = 1'b0;
    if (window_go & last_window) begin
      record_pop = ~record_job_last | job_done;
    end else if (drain_go) begin
      record_pop = popped_next == job_beats;
    end else if (drain_done) begin
      record_pop = 1'b1;
    end
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    if (reset_q) begin
      first <= 1'b1;
      draining <= 1'b0;
      popped <= 9'd0;
    end else begin
      if (window_go) begin
        first <= last_window;
        draining <= last_window & record_job_last & ~job_done;
        popped <= (last_window & job_done) ? 9'd0 : popped_after_window;
      end else if (drain_go | drain_done) begin
        first <= 1'b1;
        draining <= ~record_pop;
        popped <= record_pop ? 9'd0 : popped_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_go) begin
      windows_left <= windows_now - 7'd1;
      beat <= beat_now + 9'd1;
    end
  end

  // Strobes
  assign low_mask = first ? ({64{1'b1}} << record_first_lane) : {64{1'b1}};
  assign high_mask = last_window ? ({64{1'b1}} >> (6'd63 - record_last_lane)) : {64{1'b1}};

  // Command register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      command_valid <= 1'b0;
    end else if (advance) begin
      command_valid <= window_go | drain_go;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      command_output <= window_go;
      command_pop <= beat_claim;
      command_previous <= step_back;
      command_lane_offset <= record_lane_offset;
      command_strobe <= low_mask & high_mask;
      command_last <= last_window;
    end
  end

  assign busy = command_valid | draining | ~first | (popped != 9'd0);

endmodule
