// Segment cutter of the DMA writer. It cuts each planned buffer at 4 KB boundaries of the host
// address, one segment a cycle, into a segment register. A segment leaves that register in a cycle
// with a free write ID: it takes the ID, goes to the write address channel, and its record goes to
// the window sequencer. The job end leaves with the job's last segment, or alone for a job that
// writes nothing more.
module rsb_dma_cutter
  import rsb_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Plan entries
  input  logic plan_present,
  input  logic plan_end_only,
  input  logic plan_job_last,
  input  logic [63:0] plan_addr,
  input  logic [13:0] plan_take,
  input  logic [13:0] plan_offset,
  input  logic [7:0] plan_job_beats,
  input  context_t plan_context,
  output logic plan_pop,

  // Write IDs
  input  logic id_avail,
  input  logic [5:0] id_next,
  output logic segment_issue,
  output logic [6:0] segment_tag,

  // Write address
  input  logic address_ready,
  output logic address_push,
  output logic [77:0] address_data,

  // Segment records
  input  logic record_full,
  output logic record_push,
  output logic record_transfer,
  output logic [5:0] record_first_lane,
  output logic [5:0] record_last_lane,
  output logic [6:0] record_windows,
  output logic [5:0] record_lane_offset,
  output logic [8:0] record_first_beat,
  output logic record_short_end,
  output logic record_job_last,
  output logic [7:0] record_job_beats,

  // Job end
  input  logic end_ready,
  output logic end_push,
  output context_t end_context,

  output logic busy
);

  logic reset_q;
  logic hold;

  // Buffer being cut
  logic cutting;
  logic [51:0] page;
  logic [11:0] page_offset;
  logic [13:0] remaining;
  logic [13:0] position;
  logic [5:0] lane_offset;
  logic job_last;
  logic [7:0] job_beats;
  context_t job_context;

  // Segment register
  logic segment_valid;
  logic segment_transfer;
  logic [63:0] segment_addr;
  logic [7:0] segment_length;
  logic [5:0] segment_last_lane;
  logic [5:0] segment_lane_offset;
  logic [8:0] segment_first_beat;
  logic segment_short_end;
  logic segment_job_end;
  logic [7:0] segment_job_beats;
  context_t segment_context;

  logic [14:0] span;
  logic [13:0] span_left;
  logic final_segment;
  logic [11:0] tail;
  logic [7:0] cut_length;
  logic [5:0] cut_last_lane;
  logic first_beat_carry;
  logic [12:0] page_room;
  logic [51:0] next_page;
  logic [5:0] page_full;
  logic [5:0] load_full;
  logic [5:0] next_full;
  logic fire_transfer;
  logic fire_end;
  logic segment_free;
  logic cut;
  logic load;
  logic end_alone;

  // Reset
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign hold = reset | reset_q;

  // Segment leave
  assign fire_transfer = segment_valid & segment_transfer & id_avail & address_ready & ~record_full
                         & (~segment_job_end | end_ready) & ~hold;
  assign fire_end = segment_valid & ~segment_transfer & end_ready & ~record_full & ~hold;
  assign segment_free = ~segment_valid | fire_transfer | fire_end;

  assign segment_issue = fire_transfer;
  assign segment_tag = segment_context.tag;
  assign address_push = fire_transfer;
  assign address_data = {id_next, segment_addr, segment_length};
  assign record_push = fire_transfer | (fire_end & (segment_job_beats != 8'd0));
  assign end_push = (fire_transfer & segment_job_end) | fire_end;
  assign end_context = segment_context;

  assign record_transfer = segment_transfer;
  assign record_first_lane = segment_addr[5:0];
  assign record_last_lane = segment_last_lane;
  assign record_windows = {1'b0, segment_length[5:0]} + 7'd1;
  assign record_lane_offset = segment_lane_offset;
  assign record_first_beat = segment_first_beat;
  assign record_short_end = segment_short_end;
  assign record_job_last = segment_job_end;
  assign record_job_beats = segment_job_beats;

  // Cut
  // A segment that does not end the buffer ends at a page boundary, so the next one starts on
  // the next page at offset zero.
  assign span = {1'b0, remaining} + {3'd0, page_offset};
  assign final_segment = span <= 15'd4096;
  assign span_left = span[13:0] - 14'd4096;
  assign tail = {6'd0, page_offset[5:0]} + remaining[11:0] - 12'd1;
  assign cut_length = final_segment ? {2'd0, tail[11:6]} : {2'd0, ~page_offset[11:6]};
  assign cut_last_lane = final_segment ? tail[5:0] : 6'd63;
  assign first_beat_carry = lane_offset > ~position[5:0];
  assign page_room = 13'd4096 - {1'b0, page_offset};

  // Next page
  // A registered all-ones flag per byte of the page number keeps the increment to a few gate
  // levels: bit k flips when the bytes below it are full and the bits below it in its byte are set.
  for (genvar k = 0; k < 52; k++) begin : g_next_page
    localparam int BYTE = k / 8;
    localparam int BASE = 8 * BYTE;

    logic lower_bytes_set;
    logic lower_bits_set;

    if (BYTE == 0) begin : g_first_byte
      assign lower_bytes_set = 1'b1;
    end else begin : g_upper_byte
      assign lower_bytes_set = &page_full[BYTE-1:0];
    end

    if (k == BASE) begin : g_byte_start
      assign lower_bits_set = 1'b1;
    end else begin : g_byte_rest
      assign lower_bits_set = &page[k-1:BASE];
    end

    assign next_page[k] = page[k] ^ (lower_bytes_set & lower_bits_set);
  end

  for (genvar b = 0; b < 6; b++) begin : g_page_full
    assign load_full[b] = &plan_addr[8*b+19:8*b+12];
    assign next_full[b] = &next_page[8*b+7:8*b];
  end

  assign cut = cutting & segment_free;
  assign end_alone = ~cutting & plan_present & plan_end_only & segment_free;
  assign load = ~cutting & plan_present & ~plan_end_only;
  assign plan_pop = load | end_alone;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cutting <= 1'b0;
    end else if (load) begin
      cutting <= 1'b1;
    end else if (cut & final_segment) begin
      cutting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      page <= plan_addr[63:12];
      page_full <= load_full;
      page_offset <= plan_addr[11:0];
      remaining <= plan_take;
      position <= plan_offset;
      lane_offset <= plan_addr[5:0] - plan_offset[5:0];
      job_last <= plan_job_last;
      job_beats <= plan_job_beats;
      job_context <= plan_context;
    end else if (cut) begin
      page <= next_page;
      page_full <= next_full;
      page_offset <= 12'd0;
      remaining <= span_left;
      position <= position + {1'b0, page_room};
    end
  end

  // Segment register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      segment_valid <= 1'b0;
    end else if (segment_free) begin
      segment_valid <= cut | end_alone;
    end
  end

  always_ff @(posedge clk) begin
    if (cut) begin
      segment_transfer <= 1'b1;
      segment_addr <= {page, page_offset};
      segment_length <= cut_length;
      segment_last_lane <= cut_last_lane;
      segment_lane_offset <= lane_offset;
      segment_first_beat <= {1'b0, position[13:6]} + {8'd0, first_beat_carry};
      segment_short_end <= cut_last_lane < lane_offset;
      segment_job_end <= final_segment & job_last;
      segment_job_beats <= job_beats;
      segment_context <= job_context;
    end else if (end_alone) begin
      segment_transfer <= 1'b0;
      segment_job_end <= 1'b1;
      segment_job_beats <= plan_job_beats;
      segment_context <= plan_context;
    end
  end

  assign busy = cutting | segment_valid;

endmodule
