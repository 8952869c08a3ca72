// Completion scoreboard
// Tags and write IDs are handed out from free bitmaps through registered encoders. Each write
// response updates its packet's count of outstanding writes in a one-cycle loop, and a packet is
// done once its context is in the context memory and that count is zero. Every queue keeps its
// tags in admission order as a linked list, and a round-robin pick over queues whose head is done
// reads the head's context into the completion register.
module rsb_scoreboard
  import rsb_pkg::*;
#(
  parameter int NUM_QUEUES = 8
) (
  input  logic clk,
  input  logic reset,
  output logic clock_enable,
  input  logic test_enable,

  // Tag allocation for the splitter
  output logic tag_avail,
  output logic [6:0] tag_next,
  input  logic tag_alloc,
  input  logic [4:0] tag_queue,

  // Write IDs and packet end, from the DMA writer
  output logic id_avail,
  output logic [5:0] id_next,
  input  logic segment_issue,
  input  logic [6:0] segment_tag,
  input  logic job_end_valid,
  input  context_t job_end_context,
  output logic job_end_ready,

  // Host write response
  input  logic hw_bvalid,
  output logic hw_bready,
  input  logic [5:0] hw_bid,
  input  logic [1:0] hw_bresp,

  // Completion port
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [127:0] cpl_data,

  // Control and events
  output logic idle,
  output logic event_write_error,
  output logic event_stray_b,
  output logic event_completion,

  // Memory BIST
  input  bist_cmd_t bist_cmd,
  output logic bist_error
);

  localparam int QUEUE_BITS = (NUM_QUEUES > 1) ? $clog2(NUM_QUEUES) : 1;
  localparam int COMPLETION_ROOM = 4;
  localparam int JOB_END_DEPTH = 2;

  // The completion register and its skid buffer hold every reserved completion
  localparam int SKID_DEPTH = COMPLETION_ROOM - 1;

  typedef struct packed {
    logic write_error;
    logic [6:0] tag;
    context_t packet;
  } completion_t;

  logic reset_q;
  logic in_reset;

  // B register
  logic hw_bready_q;
  logic b_valid_q;
  logic [5:0] b_id_q;
  logic b_error_q;

  // Write ID table
  logic [WRITE_IDS-1:0] id_busy;
  logic [6:0] id_tag [WRITE_IDS];
  logic id_avail_q;
  logic [5:0] id_next_q;

  // Tag table
  logic [TAGS-1:0] tag_busy;
  logic tag_avail_q;
  logic [6:0] tag_next_q;
  logic [6:0] count [TAGS];
  logic [TAGS-1:0] count_zero;
  logic [TAGS-1:0] written;
  logic [TAGS-1:0] write_error;
  logic [6:0] next_tag [TAGS];
  logic [TAGS-1:0] done;

  // Per-queue order lists
  logic [NUM_QUEUES-1:0] occupied;
  logic [6:0] head [NUM_QUEUES];
  logic [6:0] tail [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] head_done;

  // Done events, one edge old
  logic b_event_valid_q;
  logic [6:0] b_event_tag_q;
  logic w_event_valid_q;
  logic [6:0] w_event_tag_q;

  // Job-end FIFO and context write register
  logic job_end_push;
  logic job_end_pop;
  context_t job_end_head;
  logic job_end_empty;
  logic job_end_full;
  logic write_valid_q;
  context_t write_context_q;
  logic write_taken;

  // Release pick and context read
  logic [QUEUE_BITS-1:0] last_queue_q;
  logic pick_valid_q;
  logic [6:0] pick_tag_q;
  logic [QUEUE_BITS-1:0] pick_queue_q;
  logic macro_valid_q;
  logic [6:0] macro_tag_q;
  logic macro_error_q;
  logic read_valid_q;
  logic [6:0] read_tag_q;
  logic read_error_q;
  logic [63:0] context_rdata;
  logic [2:0] reserved_q;

  // Completion register and skid buffer
  logic cpl_valid_q;
  completion_t completion_q;
  logic skid_push;
  logic skid_pop;
  completion_t skid_head;
  logic skid_empty;
  completion_t landing;

  // Events, idle and clock enable
  logic event_write_error_q;
  logic event_stray_b_q;
  logic event_completion_q;
  logic idle_q;
  logic activity;
  logic activity_q;

  // Reset copy for this unit
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign in_reset = reset | reset_q;

  // Lowest set bit of a request vector
  function automatic logic [6:0] lowest_tag(input logic [TAGS-1:0] request);
    lowest_tag = '0;
    for (int i = TAGS - 1; i >= 0; i--) begin
      if (request[i]) begin
        lowest_tag = 7'(i);
      end
    end
  endfunction

  function automatic logic [5:0] lowest_id(input logic [WRITE_IDS-1:0] request);
    lowest_id = '0;
    for (int i = WRITE_IDS - 1; i >= 0; i--) begin
      if (request[i]) begin
        lowest_id = 6'(i);
      end
    end
  endfunction

  function automatic logic [QUEUE_BITS-1:0] lowest_queue(input logic [NUM_QUEUES-1:0] request);
    lowest_queue = '0;
    for (int i = NUM_QUEUES - 1; i >= 0; i--) begin
      if (request[i]) begin
        lowest_queue = QUEUE_BITS'(i);
      end
    end
  endfunction

  // B register
  always_ff @(posedge clk) begin
    hw_bready_q <= ~reset;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= hw_bvalid & hw_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (hw_bvalid & hw_bready) begin
      b_id_q <= hw_bid;
      b_error_q <= hw_bresp[1];
    end
  end

  // One-cycle loop: ID table read, counter update and zero test
  logic b_hit;
  logic b_stray;
  logic [6:0] b_tag;
  logic [TAGS-1:0] count_up;
  logic [TAGS-1:0] count_down;

  assign b_tag = id_tag[b_id_q];
  assign b_hit = b_valid_q & id_busy[b_id_q];
  assign b_stray = b_valid_q & ~id_busy[b_id_q];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      count_up[t] = segment_issue & (segment_tag == 7'(t));
      count_down[t] = b_hit & (b_tag == 7'(t));
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (reset_q) begin
        count[t] <= '0;
        count_zero[t] <= 1'b1;
      end else if (count_up[t] & ~count_down[t]) begin
        count[t] <= count[t] + 7'd1;
        count_zero[t] <= 1'b0;
      end else if (count_down[t] & ~count_up[t]) begin
        count[t] <= count[t] - 7'd1;
        count_zero[t] <= (count[t] == 7'd1);
      end
    end
  end

  // Write ID table
  logic [WRITE_IDS-1:0] id_free;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITE_IDS; i++) begin
      if (reset_q) begin
        id_busy[i] <= 1'b0;
      end else if (segment_issue & (id_next_q == 6'(i))) begin
        id_busy[i] <= 1'b1;
      end else if (b_hit & (b_id_q == 6'(i))) begin
        id_busy[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_issue) begin
      id_tag[id_next_q] <= segment_tag;
    end
  end

  // The ID taken in this cycle is left out, so that issues may come back to back
  always_comb begin
    id_free = ~id_busy;
    if (segment_issue) begin
      id_free[id_next_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    id_avail_q <= |id_free;
    id_next_q <= lowest_id(id_free);
  end

  // Tag table
  logic [TAGS-1:0] tag_free;
  logic accept;

  assign accept = cpl_valid_q & cpl_ready;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (reset_q) begin
        tag_busy[t] <= 1'b0;
      end else if (tag_alloc & (tag_next_q == 7'(t))) begin
        tag_busy[t] <= 1'b1;
      end else if (accept & (completion_q.tag == 7'(t))) begin
        tag_busy[t] <= 1'b0;
      end
    end
  end

  always_comb begin
    tag_free = ~tag_busy;
    if (tag_alloc) begin
      tag_free[tag_next_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    tag_avail_q <= |tag_free;
    tag_next_q <= lowest_tag(tag_free);
  end

  // Write-error and written flags, cleared when the tag is freed
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (reset_q) begin
        write_error[t] <= 1'b0;
        written[t] <= 1'b0;
      end else if (accept & (completion_q.tag == 7'(t))) begin
        write_error[t] <= 1'b0;
        written[t] <= 1'b0;
      end else begin
        if (count_down[t] & b_error_q) begin
          write_error[t] <= 1'b1;
        end
        if (write_taken & (write_context_q.tag == 7'(t))) begin
          written[t] <= 1'b1;
        end
      end
    end
  end

  assign done = written & count_zero;

  // Done events
  always_ff @(posedge clk) begin
    if (reset_q) begin
      b_event_valid_q <= 1'b0;
      w_event_valid_q <= 1'b0;
    end else begin
      b_event_valid_q <= b_hit;
      w_event_valid_q <= write_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (b_hit) begin
      b_event_tag_q <= b_tag;
    end
    if (write_taken) begin
      w_event_tag_q <= write_context_q.tag;
    end
  end

  // Job-end FIFO
  assign job_end_push = job_end_valid & job_end_ready;
  assign job_end_pop = (~write_valid_q | write_taken) & ~job_end_empty;

  rsb_fifo #(
    .WIDTH($bits(context_t)),
    .DEPTH(JOB_END_DEPTH)
  ) u_job_end_fifo (
    .clk(clk),
    .reset(reset_q),
    .push(job_end_push),
    .push_data(job_end_context),
    .pop(job_end_pop),
    .pop_data(job_end_head),
    .empty(job_end_empty),
    .full(job_end_full),
    .count()
  );

  // Context write register; a release read takes the memory first
  assign write_taken = write_valid_q & ~pick_valid_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_valid_q <= 1'b0;
    end else if (job_end_pop) begin
      write_valid_q <= 1'b1;
    end else if (write_taken) begin
      write_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_end_pop) begin
      write_context_q <= job_end_head;
    end
  end

  // Release pick
  logic room;
  logic b_event_done;
  logic w_event_done;
  logic [NUM_QUEUES-1:0] picked_last;
  logic [NUM_QUEUES-1:0] b_event_head;
  logic [NUM_QUEUES-1:0] w_event_head;
  logic [NUM_QUEUES-1:0] request_held;
  logic [NUM_QUEUES-1:0] request_event;
  logic [NUM_QUEUES-1:0] above_last;
  logic [QUEUE_BITS-1:0] winner_held;
  logic [QUEUE_BITS-1:0] winner_event;
  logic [QUEUE_BITS-1:0] winner;
  logic pick;

  assign room = reserved_q < 3'(COMPLETION_ROOM);
  assign b_event_done = b_event_valid_q & done[b_event_tag_q];
  assign w_event_done = w_event_valid_q & done[w_event_tag_q];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      picked_last[q] = pick_valid_q & (pick_queue_q == QUEUE_BITS'(q));
      b_event_head[q] = occupied[q] & (b_event_tag_q == head[q]);
      w_event_head[q] = occupied[q] & (w_event_tag_q == head[q]);
      request_held[q] = occupied[q] & head_done[q] & ~picked_last[q] & room;
      request_event[q] = request_held[q] | (b_event_valid_q & b_event_head[q] & ~picked_last[q] & room);
      above_last[q] = (QUEUE_BITS'(q) > last_queue_q);
    end
  end

  // Two round-robin arbiters, with and without the queue of a response that has just made a
  // packet done, so that the slow done lookup only selects between their results.
  always_comb begin
    if (|(request_held & above_last)) begin
      winner_held = lowest_queue(request_held & above_last);
    end else begin
      winner_held = lowest_queue(request_held);
    end
    if (|(request_event & above_last)) begin
      winner_event = lowest_queue(request_event & above_last);
    end else begin
      winner_event = lowest_queue(request_event);
    end
    if (b_event_done) begin
      winner = winner_event;
      pick = |request_event;
    end else begin
      winner = winner_held;
      pick = |request_held;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pick_valid_q <= 1'b0;
      last_queue_q <= '0;
    end else begin
      pick_valid_q <= pick;
      if (pick) begin
        last_queue_q <= winner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_tag_q <= head[winner];
      pick_queue_q <= winner;
    end
  end

  // Per-queue lists: append, head advance after a pick, and the head's done state
  logic [6:0] pick_next;
  logic pick_next_done;
  logic pick_is_tail;

  assign pick_next = next_tag[pick_tag_q];
  assign pick_next_done = done[pick_next];
  assign pick_is_tail = (pick_tag_q == tail[pick_queue_q]);

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (reset_q) begin
        occupied[q] <= 1'b0;
        head_done[q] <= 1'b0;
      end else if (picked_last[q]) begin
        if (pick_is_tail) begin
          occupied[q] <= tag_alloc & (tag_queue == 5'(q));
          head_done[q] <= 1'b0;
        end else begin
          head_done[q] <= pick_next_done;
        end
      end else if (tag_alloc & (tag_queue == 5'(q)) & ~occupied[q]) begin
        occupied[q] <= 1'b1;
        head_done[q] <= 1'b0;
      end else if (occupied[q]) begin
        head_done[q] <= head_done[q] | (b_event_done & b_event_head[q])
          | (w_event_done & w_event_head[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (picked_last[q]) begin
        if (pick_is_tail) begin
          head[q] <= tag_next_q;
        end else begin
          head[q] <= pick_next;
        end
      end else if (tag_alloc & (tag_queue == 5'(q)) & ~occupied[q]) begin
        head[q] <= tag_next_q;
      end
      if (tag_alloc & (tag_queue == 5'(q))) begin
        tail[q] <= tag_next_q;
      end
    end
  end

  // A tag appended behind the picked tail is taken as the new head above, so this write may
  // land on the tag that is leaving.
  always_ff @(posedge clk) begin
    if (tag_alloc & occupied[tag_queue[QUEUE_BITS-1:0]]) begin
      next_tag[tail[tag_queue[QUEUE_BITS-1:0]]] <= tag_next_q;
    end
  end

  // Context memory
  logic ram_ce;
  logic ram_we;
  logic [6:0] ram_addr;

  assign ram_ce = pick_valid_q | write_valid_q;
  assign ram_we = write_taken;
  assign ram_addr = pick_valid_q ? pick_tag_q : write_context_q.tag;

  rsb_sram_128x64 u_ctx_ram (
    .clk(clk),
    .test_enable(test_enable),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(write_context_q),
    .rdata(context_rdata),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error)
  );

  // Read pipeline: macro, then the wrapper's read register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      macro_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      macro_valid_q <= pick_valid_q;
      read_valid_q <= macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid_q) begin
      macro_tag_q <= pick_tag_q;
      macro_error_q <= write_error[pick_tag_q];
    end
    if (macro_valid_q) begin
      read_tag_q <= macro_tag_q;
      read_error_q <= macro_error_q;
    end
  end

  // Reserved completions: picked and not yet accepted
  always_ff @(posedge clk) begin
    if (reset_q) begin
      reserved_q <= '0;
    end else if (pick & ~accept) begin
      reserved_q <= reserved_q + 3'd1;
    end else if (accept & ~pick) begin
      reserved_q <= reserved_q - 3'd1;
    end
  end

  // Completion register, refilled from the skid buffer first
  logic out_free;

  assign out_free = ~cpl_valid_q | accept;
  assign landing.write_error = read_error_q;
  assign landing.tag = read_tag_q;
  assign landing.packet = context_t'(context_rdata);
  assign skid_pop = out_free & ~skid_empty;
  assign skid_push = read_valid_q & (~out_free | ~skid_empty);

  rsb_fifo #(
    .WIDTH($bits(completion_t)),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk(clk),
    .reset(reset_q),
    .push(skid_push),
    .push_data(landing),
    .pop(skid_pop),
    .pop_data(skid_head),
    .empty(skid_empty),
    .full(),
    .count()
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cpl_valid_q <= 1'b0;
    end else if (out_free) begin
      cpl_valid_q <= ~skid_empty | read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      completion_q <= skid_head;
    end else if (out_free & read_valid_q) begin
      completion_q <= landing;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_write_error_q <= 1'b0;
      event_stray_b_q <= 1'b0;
      event_completion_q <= 1'b0;
    end else begin
      event_write_error_q <= b_hit & b_error_q;
      event_stray_b_q <= b_stray;
      event_completion_q <= accept;
    end
  end

  // Idle and clock enable
  logic any_tag_busy;
  logic any_id_busy;
  logic release_busy;

  assign any_tag_busy = |tag_busy;
  assign any_id_busy = |id_busy;
  assign release_busy = pick_valid_q | macro_valid_q | read_valid_q | cpl_valid_q | ~skid_empty
    | (reserved_q != '0);

  logic idle_next;

  assign idle_next = ~any_tag_busy & ~any_id_busy & job_end_empty & ~write_valid_q & ~release_busy
    & ~tag_alloc & ~segment_issue & ~job_end_valid;

  // Reset frees everything, so idle starts high. The gate also stays open until idle has
  // caught up with the state, or a closed gate could hold a stale idle for ever.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= idle_next;
    end
  end

  assign activity = (idle_next ^ idle_q) | tag_alloc | segment_issue | job_end_valid | hw_bvalid | b_valid_q
    | any_tag_busy | any_id_busy | ~job_end_empty | write_valid_q | release_busy
    | b_event_valid_q | w_event_valid_q
    | event_write_error_q | event_stray_b_q | event_completion_q;

  // One more open cycle after the last activity lets the encoders and idle settle
  always_ff @(posedge clk) begin
    activity_q <= activity;
  end

  assign clock_enable = reset | reset_q | activity | activity_q;

  // Outputs
  assign hw_bready = hw_bready_q & ~in_reset;
  assign tag_avail = tag_avail_q & ~in_reset;
  assign tag_next = tag_next_q;
  assign id_avail = id_avail_q & ~in_reset;
  assign id_next = id_next_q;
  assign job_end_ready = ~job_end_full & ~in_reset;
  assign cpl_valid = cpl_valid_q & ~in_reset;
  assign cpl_data = {63'b0, completion_q.write_error, completion_q.packet};
  assign idle = idle_q;
  assign event_write_error = event_write_error_q;
  assign event_stray_b = event_stray_b_q;
  assign event_completion = event_completion_q;

endmodule
