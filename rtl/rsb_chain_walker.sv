// Chain walker. Each receive queue owns a ring of descriptor entries in one 256x128 memory, with
// its head and count in flops. A buffer request from the DMA writer looks up its queue in the cycle
// it is taken, consumes the head entry if there is one and reads it, and gets its answer three
// cycles later. Pushes wait in a two-entry register and write the memory in cycles without a
// request; flush discards the held descriptors one a cycle.
module rsb_chain_walker
  import rsb_pkg::*;
#(
  parameter int NUM_QUEUES = 8
) (
  input  logic clk,
  input  logic reset,
  output logic clock_enable,
  input  logic test_enable,

  // Descriptor push port
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  input  logic [4:0] desc_queue,
  output logic desc_credit_valid,
  output logic [4:0] desc_credit_queue,

  // Next buffer of a queue, for the DMA writer
  input  logic request_valid,
  input  logic [4:0] request_queue,
  output logic request_ready,
  output logic response_valid,
  output logic response_empty,
  output logic [63:0] response_addr,
  output logic [15:0] response_length,

  // Control and events
  input  logic stop,
  input  logic flush,
  output logic empty,
  output logic event_full_push,

  // Memory BIST
  input  bist_cmd_t bist_cmd,
  output logic bist_error
);

  localparam int ENTRY_BITS = $clog2(DESCRIPTORS / NUM_QUEUES + 1) - 1;
  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam int QUEUE_BITS = 8 - ENTRY_BITS;

  logic reset_q;
  logic hold;

  // Queue state
  logic [ENTRY_BITS-1:0] head [NUM_QUEUES];
  logic [ENTRY_BITS:0] count [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] queue_used;

  // Push register
  logic push_accept;
  logic push_empty;
  logic push_take;
  logic [84:0] push_head;
  logic [1:0] push_count;
  logic [4:0] push_queue;
  logic [79:0] push_descriptor;
  logic [1:0] push_count_next;
  logic ready_next;
  logic ready_q;

  // Lookups
  logic take;
  logic request_known;
  logic [ENTRY_BITS-1:0] request_head;
  logic [ENTRY_BITS:0] request_count;
  logic pop;
  logic push_known;
  logic [ENTRY_BITS-1:0] push_head_index;
  logic [ENTRY_BITS:0] push_fill;
  logic push_write;
  logic push_discard;
  logic [4:0] flush_queue;
  logic [ENTRY_BITS:0] flush_count;
  logic flush_discard;
  logic flush_step;
  logic request_ready_q;
  logic request_ready_next;

  // Memory pins and answer pipeline
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [2:0] answer_valid;
  logic [2:0] answer_empty;

  // Credits, events and status
  logic credit_valid_q;
  logic full_push_q;
  logic all_empty;
  logic empty_next;
  logic busy;

  // Reset
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign hold = reset | reset_q;

  // Push register
  assign push_accept = desc_valid & desc_ready;

  rsb_fifo #(
    .WIDTH(85),
    .DEPTH(2)
  ) u_push (
    .clk(clk),
    .reset(reset_q),
    .push(push_accept),
    .push_data({desc_queue, desc_data[79:0]}),
    .pop(push_take),
    .pop_data(push_head),
    .empty(push_empty),
    .full(),
    .count(push_count)
  );

  assign push_queue = push_head[84:80];
  assign push_descriptor = push_head[79:0];

  // desc_ready depends only on the push register's room, never on a queue.
  assign push_count_next = push_count + {1'b0, push_accept} - {1'b0, push_take};
  assign ready_next = ~stop & (push_count_next != 2'd2);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign desc_ready = ready_q & ~hold;

  // Queue lookups
  always_comb begin
    request_known = 1'b0;
    request_head = '0;
    request_count = '0;
    push_known = 1'b0;
    push_head_index = '0;
    push_fill = '0;
    flush_count = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (request_queue == 5'(q)) begin
        request_known = 1'b1;
        request_head = head[q];
        request_count = count[q];
      end
      if (push_queue == 5'(q)) begin
        push_known = 1'b1;
        push_head_index = head[q];
        push_fill = count[q];
      end
      if (flush_queue == 5'(q)) begin
        flush_count = count[q];
      end
    end
  end

  // Requests win the memory; a push moves on only in a cycle without one.
  assign take = request_valid & request_ready;
  assign pop = take & request_known & (request_count != '0);
  assign push_take = ~take & ~push_empty;
  assign push_write = push_take & push_known & (push_fill != (ENTRY_BITS + 1)'(ENTRIES));
  assign push_discard = push_take & ~push_write;

  // Flush
  // The scan stays on a queue until it is empty, then moves to the next.
  assign flush_discard = flush & ~take & (flush_count != '0);
  assign flush_step = flush & ~take & (flush_count == '0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      flush_queue <= 5'd0;
    end else if (flush_step) begin
      flush_queue <= (flush_queue == 5'(NUM_QUEUES - 1)) ? 5'd0 : flush_queue + 5'd1;
    end
  end

  // Queue state
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic grow;
    logic shrink;

    assign grow = push_write & (push_queue == 5'(q));
    assign shrink = (pop & (request_queue == 5'(q))) | (flush_discard & (flush_queue == 5'(q)));
    assign queue_used[q] = count[q] != '0;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        head[q] <= '0;
        count[q] <= '0;
      end else begin
        if (shrink) begin
          head[q] <= head[q] + 1'b1;
        end
        if (grow & ~shrink) begin
          count[q] <= count[q] + 1'b1;
        end else if (shrink & ~grow) begin
          count[q] <= count[q] - 1'b1;
        end
      end
    end
  end

  // Memory pins
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= pop | push_write;
      ram_we <= push_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ram_addr <= 8'({request_queue[QUEUE_BITS-1:0], request_head});
    end else if (push_write) begin
      ram_addr <= 8'({push_queue[QUEUE_BITS-1:0], push_head_index + push_fill[ENTRY_BITS-1:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (push_write) begin
      ram_wdata <= {48'd0, push_descriptor};
    end
  end

  rsb_sram_256x128 u_desc_ram (
    .clk(clk),
    .test_enable(test_enable),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .bist_cmd(bist_cmd),
    .bist_error(bist_error)
  );

  // Answers
  // Every answer takes three cycles, empty or not, so answers stay in request order.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      answer_valid <= 3'd0;
    end else begin
      answer_valid <= {answer_valid[1:0], take};
    end
  end

  always_ff @(posedge clk) begin
    answer_empty <= {answer_empty[1:0], ~pop};
  end

  assign response_valid = answer_valid[2] & ~hold;
  assign response_empty = answer_empty[2];
  assign response_addr = ram_rdata[63:0];
  assign response_length = ram_rdata[79:64];

  assign request_ready_next = ~flush;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_ready_q <= 1'b0;
    end else begin
      request_ready_q <= request_ready_next;
    end
  end

  assign request_ready = request_ready_q & ~hold;

  // Credits
  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_valid_q <= 1'b0;
    end else begin
      credit_valid_q <= pop | flush_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (pop | flush_discard) begin
      desc_credit_queue <= pop ? request_queue : flush_queue;
    end
  end

  assign desc_credit_valid = credit_valid_q & ~hold;

  // Events
  always_ff @(posedge clk) begin
    if (reset_q) begin
      full_push_q <= 1'b0;
    end else begin
      full_push_q <= push_discard;
    end
  end

  assign event_full_push = full_push_q & ~hold;

  // Status
  assign all_empty = queue_used == '0;
  assign empty_next = all_empty & push_empty & ~push_accept & ~pop & ~flush_discard & ~credit_valid_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      empty <= 1'b1;
    end else begin
      empty <= empty_next;
    end
  end

  assign busy = ~push_empty | ram_ce | (answer_valid != 3'd0) | credit_valid_q | full_push_q
                | (flush & ~all_empty) | (ready_q != ready_next)
                | (request_ready_q != request_ready_next) | (empty != empty_next);

  assign clock_enable = desc_valid | request_valid | busy | reset_q;

endmodule
