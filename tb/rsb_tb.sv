`timescale 1ns/1ps

// Self-checking testbench of the receive scatter buffer
module rsb_tb;
  import rsb_ref_pkg::*;
  import rsb_tb_pkg::*;

  localparam bit [15:0] REG_CNT_PACKETS = REG_COUNTERS + 16'(CNT_PACKETS);

  // Clocks and resets
  real core_period_ns;
  bit core_clock_stopped;
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;

  initial begin
    core_period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clock_stopped = 0;
    clk_core = 0;
    forever begin
      #(core_period_ns / 2.0);
      if (!core_clock_stopped || clk_core) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    clk_ring = 0;
    #3.3;
    forever begin
      #5.0;
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
  end

  always @(posedge clk_ring) begin
    ring_cycle++;
  end

  // Ports
  logic rx_tvalid;
  logic rx_tready;
  logic [511:0] rx_tdata;
  logic [63:0] rx_tkeep;
  logic rx_tlast;
  logic [18:0] rx_tuser;
  logic hw_awvalid;
  logic hw_awready;
  logic [5:0] hw_awid;
  logic [63:0] hw_awaddr;
  logic [7:0] hw_awlen;
  logic hw_wvalid;
  logic hw_wready;
  logic [511:0] hw_wdata;
  logic [63:0] hw_wstrb;
  logic hw_wlast;
  logic hw_bvalid;
  logic hw_bready;
  logic [5:0] hw_bid;
  logic [1:0] hw_bresp;
  logic db_valid;
  logic db_ready;
  logic [63:0] db_data;
  logic hdr_arvalid;
  logic hdr_arready;
  logic [12:0] hdr_araddr;
  logic [7:0] hdr_arlen;
  logic hdr_rvalid;
  logic hdr_rready;
  logic [255:0] hdr_rdata;
  logic hdr_rlast;
  logic cr_valid;
  logic cr_ready;
  logic [5:0] cr_slot;
  logic cpl_valid;
  logic cpl_ready;
  logic [127:0] cpl_data;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic [4:0] desc_queue;
  logic desc_credit_valid;
  logic [4:0] desc_credit_queue;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  rsb dut (.*);

  // Neighbours, which a core reset alone leaves running. The parser takes a beat on the rx_tready
  // that it sampled at the falling edge, which a reset port can take low before the rising edge, and
  // expects no stall in mid-packet, so it is left running only while rx_tready is low anyway.
  bit neighbours_running;
  bit parser_running;
  logic neighbours_rst_n;
  logic parser_rst_n;

  assign neighbours_rst_n = rst_core_n | neighbours_running;
  assign parser_rst_n = rst_core_n | parser_running;

  rsb_tb_parser u_parser (
    .clk(clk_core),
    .rst_n(parser_rst_n),
    .tvalid(rx_tvalid),
    .tready(rx_tready),
    .tdata(rx_tdata),
    .tkeep(rx_tkeep),
    .tlast(rx_tlast),
    .tuser(rx_tuser)
  );

  rsb_tb_host u_host (
    .clk(clk_core),
    .rst_n(neighbours_rst_n),
    .awvalid(hw_awvalid),
    .awready(hw_awready),
    .awid(hw_awid),
    .awaddr(hw_awaddr),
    .awlen(hw_awlen),
    .wvalid(hw_wvalid),
    .wready(hw_wready),
    .wdata(hw_wdata),
    .wstrb(hw_wstrb),
    .wlast(hw_wlast),
    .bvalid(hw_bvalid),
    .bready(hw_bready),
    .bid(hw_bid),
    .bresp(hw_bresp)
  );

  rsb_tb_cluster u_cluster (
    .clk(clk_core),
    .rst_n(neighbours_rst_n),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .hdr_arvalid(hdr_arvalid),
    .hdr_arready(hdr_arready),
    .hdr_araddr(hdr_araddr),
    .hdr_arlen(hdr_arlen),
    .hdr_rvalid(hdr_rvalid),
    .hdr_rready(hdr_rready),
    .hdr_rdata(hdr_rdata),
    .hdr_rlast(hdr_rlast),
    .cr_valid(cr_valid),
    .cr_ready(cr_ready),
    .cr_slot(cr_slot),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data)
  );

  rsb_tb_pusher u_pusher (
    .clk(clk_core),
    .rst_n(neighbours_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_queue(desc_queue),
    .desc_credit_valid(desc_credit_valid),
    .desc_credit_queue(desc_credit_queue)
  );

  rsb_tb_monitor u_monitor (.*);

  // Model findings end the run
  always @(posedge clk_core) begin
    if (model != null && model.errors.size() > 0) begin
      fail(model.errors[0]);
    end
  end

  // Ports locked by the BIST take nothing
  bit ports_locked;

  always @(negedge clk_core) begin
    if (ports_locked && rst_core_n && {rx_tready, desc_ready, hdr_arready, cr_ready} !== 4'b0000) begin
      fail($sformatf("locked port ready: rx %b, desc %b, hdr_ar %b, cr %b", rx_tready, desc_ready,
                     hdr_arready, cr_ready));
    end
  end

  // Reset ports: from the fall of a domain's reset port to its rise, every ready and valid output of
  // the domain is low and no transfer is taken, checked at every edge of its clock and in between.
  // The checks start after the power-up reset.
  bit core_reset_checked;
  bit ring_reset_checked;
  realtime core_fall_ns;
  realtime ring_fall_ns;

  function automatic string core_outputs_high();
    string names;
    names = "";
    if (rx_tready !== 1'b0) names = {names, " rx_tready"};
    if (desc_ready !== 1'b0) names = {names, " desc_ready"};
    if (desc_credit_valid !== 1'b0) names = {names, " desc_credit_valid"};
    if (hw_awvalid !== 1'b0) names = {names, " hw_awvalid"};
    if (hw_wvalid !== 1'b0) names = {names, " hw_wvalid"};
    if (hw_bready !== 1'b0) names = {names, " hw_bready"};
    if (db_valid !== 1'b0) names = {names, " db_valid"};
    if (hdr_arready !== 1'b0) names = {names, " hdr_arready"};
    if (hdr_rvalid !== 1'b0) names = {names, " hdr_rvalid"};
    if (cr_ready !== 1'b0) names = {names, " cr_ready"};
    if (cpl_valid !== 1'b0) names = {names, " cpl_valid"};
    return names;
  endfunction

  function automatic string core_handshakes();
    string names;
    names = "";
    if (rx_tvalid === 1'b1 && rx_tready !== 1'b0) names = {names, " rx"};
    if (desc_valid === 1'b1 && desc_ready !== 1'b0) names = {names, " desc"};
    if (desc_credit_valid !== 1'b0) names = {names, " desc_credit"};
    if (hw_awvalid !== 1'b0 && hw_awready === 1'b1) names = {names, " hw_aw"};
    if (hw_wvalid !== 1'b0 && hw_wready === 1'b1) names = {names, " hw_w"};
    if (hw_bvalid === 1'b1 && hw_bready !== 1'b0) names = {names, " hw_b"};
    if (db_valid !== 1'b0 && db_ready === 1'b1) names = {names, " db"};
    if (hdr_arvalid === 1'b1 && hdr_arready !== 1'b0) names = {names, " hdr_ar"};
    if (hdr_rvalid !== 1'b0 && hdr_rready === 1'b1) names = {names, " hdr_r"};
    if (cr_valid === 1'b1 && cr_ready !== 1'b0) names = {names, " cr"};
    if (cpl_valid !== 1'b0 && cpl_ready === 1'b1) names = {names, " cpl"};
    return names;
  endfunction

  function automatic void check_core_quiet(string where);
    string taken;
    string high;
    taken = core_handshakes();
    high = core_outputs_high();
    if (taken != "") begin
      fail($sformatf("transfer on%s at %s, rst_core_n low since %0.3f ns", taken, where, core_fall_ns));
    end
    if (high != "") begin
      fail($sformatf("%s high at %s, rst_core_n low since %0.3f ns", high.substr(1, high.len() - 1), where,
                     core_fall_ns));
    end
  endfunction

  function automatic void check_ring_quiet(string where);
    if (ring_out_valid !== 1'b0) begin
      fail($sformatf("ring_out_valid high at %s, rst_ring_n low since %0.3f ns", where, ring_fall_ns));
    end
  endfunction

  initial begin
    core_reset_checked = 0;
    @(posedge rst_core_n);
    core_reset_checked = 1;
  end

  initial begin
    ring_reset_checked = 0;
    @(posedge rst_ring_n);
    ring_reset_checked = 1;
  end

  // Sampled on the fall, every 50 ps while the port stays low, and at each clock edge
  always @(negedge rst_core_n) begin
    core_fall_ns = $realtime;
    if (core_reset_checked) begin
      #0.01;
      while (rst_core_n === 1'b0) begin
        check_core_quiet($sformatf("%0.3f ns", $realtime));
        #0.05;
      end
    end
  end

  always @(negedge rst_ring_n) begin
    ring_fall_ns = $realtime;
    if (ring_reset_checked) begin
      #0.01;
      while (rst_ring_n === 1'b0) begin
        check_ring_quiet($sformatf("%0.3f ns", $realtime));
        #0.05;
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_reset_checked && rst_core_n === 1'b0) begin
      check_core_quiet($sformatf("the clk_core edge at %0.3f ns", $realtime));
    end
  end

  always @(posedge clk_ring) begin
    if (ring_reset_checked && rst_ring_n === 1'b0) begin
      check_ring_quiet($sformatf("the clk_ring edge at %0.3f ns", $realtime));
    end
  end

  // Watchdogs: run time, and traffic that stops moving
  realtime watchdog_ns;
  longint progress_mark;
  longint progress_cycle;

  function automatic longint progress();
    return beats_accepted + bursts_written + doorbells_taken + longint'(model.completions_seen) +
           longint'(pushes_done) + longint'(model.segment_count);
  endfunction

  initial begin
    watchdog_ns = 200_000.0;
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
  end

  always @(posedge clk_core) begin
    if (model != null) begin
      if (progress() != progress_mark || (!parser_busy && model.packets_in_flight() == 0)) begin
        progress_mark = progress();
        progress_cycle = core_cycle;
      end
      else if (core_cycle - progress_cycle > 20000) begin
        fail($sformatf("no traffic moved for %0d cycles with %0d packets in flight", core_cycle - progress_cycle,
                       model.packets_in_flight()));
      end
    end
  end

  // Ring master: requests, frames for other nodes, and the node's answers
  bit [63:0] ring_queue[$];
  bit ring_waiting[128];
  bit ring_answered[128];
  bit [63:0] ring_answer[128];
  longint ring_sent_cycle[128];
  longint ring_answer_cycle[128];
  int ring_forwards_at_send[128];
  int ring_forwards;
  bit [63:0] forward_frame[$];
  longint forward_cycle[$];
  bit forward_optional[$];
  int next_tag;

  // Frames for other nodes in every free ring cycle, which go on during a ring reset. The node may
  // ignore a frame that arrives up to ring edge ring_optional_until.
  bit ring_stream;
  longint ring_optional_until;
  int stream_count;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_forwards = 0;
    next_tag = 0;
    ring_stream = 0;
    ring_optional_until = -1;
    stream_count = 0;
    foreach (ring_waiting[i]) begin
      ring_waiting[i] = 0;
      ring_answered[i] = 0;
      ring_answer[i] = '0;
      ring_sent_cycle[i] = 0;
      ring_answer_cycle[i] = 0;
      ring_forwards_at_send[i] = 0;
    end
  end

  // Stream frames carry their count. Requests for this node go out only in reset, where any answer
  // to them is a fault.
  function automatic bit [63:0] stream_frame(bit in_reset);
    stream_count++;
    if (in_reset && stream_count % 4 == 1) begin
      return {2'd0, 6'd0, 1'b1, 7'(stream_count), REG_RING_ID, 32'(stream_count)};
    end
    if (stream_count % 4 == 3) begin
      return {2'd2, 6'd0, 1'b1, 7'(stream_count), 16'h0100, 32'(stream_count)};
    end
    return {1'b0, stream_count[0], 6'(1 + stream_count % 5), 1'b1, 7'(stream_count), 16'h0101, 32'(stream_count)};
  endfunction

  // A frame driven on a falling edge is taken on the next rising edge and forwarded on that edge
  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_stream) begin
        ring_in_valid <= 1;
        ring_in_data <= stream_frame(1);
      end
      else begin
        ring_in_valid <= 0;
      end
      forward_frame.delete();
      forward_cycle.delete();
      forward_optional.delete();
    end
    else begin
      while (forward_frame.size() > 0 && forward_optional[0] &&
             (forward_cycle[0] < ring_cycle || (forward_cycle[0] == ring_cycle && ring_out_valid !== 1'b1))) begin
        void'(forward_frame.pop_front());
        void'(forward_cycle.pop_front());
        void'(forward_optional.pop_front());
      end
      if (ring_out_valid === 1'b1) begin
        if (forward_frame.size() > 0 && forward_cycle[0] == ring_cycle) begin
          if (ring_out_data !== forward_frame[0]) begin
            fail($sformatf("ring frame forwarded as %h, expected %h", ring_out_data, forward_frame[0]));
          end
          void'(forward_frame.pop_front());
          void'(forward_cycle.pop_front());
          void'(forward_optional.pop_front());
          ring_forwards++;
        end
        else if (ring_out_data[63] && !ring_out_data[55] && ring_waiting[ring_out_data[54:48]] &&
                 !ring_answered[ring_out_data[54:48]]) begin
          ring_answered[ring_out_data[54:48]] = 1;
          ring_answer[ring_out_data[54:48]] = ring_out_data;
          ring_answer_cycle[ring_out_data[54:48]] = ring_cycle;
        end
        else begin
          fail($sformatf("unexpected ring frame %h", ring_out_data));
        end
      end
      if (forward_frame.size() > 0 && forward_cycle[0] <= ring_cycle) begin
        fail($sformatf("ring frame %h not forwarded in ring cycle %0d", forward_frame[0], forward_cycle[0]));
      end

      if (ring_queue.size() > 0 || ring_stream) begin
        bit [63:0] frame;
        frame = ring_queue.size() > 0 ? ring_queue.pop_front() : stream_frame(0);
        ring_in_valid <= 1;
        ring_in_data <= frame;
        if (frame[63]) begin
          forward_frame.push_back(frame);
          forward_cycle.push_back(ring_cycle + 1);
          forward_optional.push_back(ring_cycle + 1 <= ring_optional_until);
        end
        else if (frame[61:56] != 0) begin
          forward_frame.push_back({frame[63:62], frame[61:56] - 6'd1, frame[55:0]});
          forward_cycle.push_back(ring_cycle + 1);
          forward_optional.push_back(ring_cycle + 1 <= ring_optional_until);
        end
        else begin
          ring_sent_cycle[frame[54:48]] = ring_cycle + 1;
          ring_forwards_at_send[frame[54:48]] = ring_forwards;
        end
      end
      else begin
        ring_in_valid <= 0;
        ring_in_data <= 64'(random.next());
      end
    end
  end

  function automatic int ring_request(bit write, bit [15:0] address, bit [31:0] data);
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 128;
    ring_waiting[tag] = 1;
    ring_answered[tag] = 0;
    ring_sent_cycle[tag] = 0;
    ring_queue.push_back({1'b0, write, 6'd0, 1'b0, 7'(tag), address, write ? data : 32'd0});
    return tag;
  endfunction

  function automatic bit ring_domain(bit [15:0] address);
    return address == REG_RING_ID || address == REG_RING_SCRATCH;
  endfunction

  // Wait for the answer to a request and check its frame and its time
  task automatic ring_wait(int tag, bit write, bit [15:0] address, output int status, output bit [31:0] value,
                           input bit may_drop = 0, input bit timed = 1);
    bit [63:0] frame;
    int latency;
    int limit;
    int waited;
    waited = 0;
    while (!ring_answered[tag] && waited < 200) begin
      @(negedge clk_ring);
      waited++;
    end
    ring_waiting[tag] = 0;
    if (!ring_answered[tag]) begin
      status = -1;
      value = '0;
      if (!may_drop) begin
        fail($sformatf("no ring answer to %s of %h", write ? "write" : "read", address));
      end
      return;
    end
    frame = ring_answer[tag];
    status = int'(frame[61:56]);
    value = frame[31:0];
    if (frame[63:62] != (write ? 2'd3 : 2'd2) || frame[47:32] != address) begin
      fail($sformatf("ring answer %h to %s of %h", frame, write ? "write" : "read", address));
    end
    if ((write || status != RING_OK) && value != 0) begin
      fail($sformatf("ring answer %h to %s of %h carries data", frame, write ? "write" : "read", address));
    end
    if (!timed) begin
      return;
    end
    latency = int'(ring_answer_cycle[tag] - ring_sent_cycle[tag]);
    limit = ring_domain(address) ? 4 : 16;
    if (status == RING_BUSY) begin
      limit = 2;
    end
    limit += ring_forwards - ring_forwards_at_send[tag];
    if (status == RING_TIMEOUT) begin
      if (latency < 64 || latency > 64 + limit) begin
        fail($sformatf("TIMEOUT for %h after %0d ring cycles", address, latency));
      end
    end
    else if (latency > limit) begin
      fail($sformatf("ring answer to %h with status %0d after %0d ring cycles, limit %0d", address, status,
                     latency, limit));
    end
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output int status,
                             output bit [31:0] value);
    int tag;
    tag = ring_request(write, address, data);
    ring_wait(tag, write, address, status, value);
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] value);
    int status;
    ring_access(0, address, 0, status, value);
    if (status != RING_OK) begin
      fail($sformatf("read of %h answered with status %0d", address, status));
    end
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] value);
    int status;
    bit [31:0] unused;
    ring_access(1, address, value, status, unused);
    if (status != RING_OK) begin
      fail($sformatf("write of %h to %h answered with status %0d", value, address, status));
    end
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic expect_status(bit write, bit [15:0] address, int expected);
    int status;
    bit [31:0] value;
    ring_access(write, address, 32'hffff_ffff, status, value);
    if (status != expected) begin
      fail($sformatf("%s of %h answered with status %0d, expected %0d", write ? "write" : "read", address,
                     status, expected));
    end
  endtask

  task automatic check_counters(string where);
    for (int i = 0; i < COUNTERS; i++) begin
      bit [31:0] value;
      read_register(REG_COUNTERS + 16'(i), value);
      if (value != model.counters[i]) begin
        fail($sformatf("%s: %s reads %0d, the model counts %0d", where, counter_name(i), value,
                       model.counters[i]));
      end
    end
  endtask

  // Waiting
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  function automatic bit traffic_quiet();
    return !parser_busy && ingress.size() == 0 && model.packets_in_flight() == 0 && responses_pending == 0 &&
           slots_held == 0 && stray_credits.size() == 0 && forced_pushes.size() == 0 && stray_b_pending == 0 &&
           model.segments.size() == 0;
  endfunction

  // Every packet completed, every slot back, credits and the pusher's count agree with the model
  task automatic wait_quiet(string where, int limit = 200000);
    int waited;
    waited = 0;
    while (!traffic_quiet()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic still going after %0d cycles (%0d packets in flight)", where, limit,
                       model.packets_in_flight()));
      end
    end
    core_cycles(64);
    model.check_quiet(where, 1);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (pusher_credits[q] + model.descriptors_held(q) != ENTRIES) begin
        fail($sformatf("%s: queue %0d: pusher holds %0d credits with %0d descriptors in the block", where, q,
                       pusher_credits[q], model.descriptors_held(q)));
      end
    end
  endtask

  // Resets, with the accesses that the neighbours present in the first cycle after them
  bit first_core_packet;
  bit first_core_read;
  bit first_core_credit;

  function automatic void core_first_accesses();
    if (first_core_packet) begin
      send(2, 300);
    end
    if (first_core_read) begin
      extra_reads.push_back(random.range(0, 8191));
    end
    if (first_core_credit) begin
      stray_credits.push_back(9);
    end
    first_core_packet = 0;
    first_core_read = 0;
    first_core_credit = 0;
  endfunction

  // The ring node drops what it had in progress, and answers nothing after its reset ends
  function automatic int ring_first_access(bit first_access);
    foreach (ring_waiting[i]) begin
      ring_waiting[i] = 0;
    end
    return first_access ? ring_request(0, REG_RING_ID, 0) : -1;
  endfunction

  task automatic reset_core(bit with_neighbours, realtime length = 100.0);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 0;
    core_in_reset = 1;
    if (with_neighbours) begin
      neighbours_reset();
    end
    model.core_reset();
    ports_locked = 0;
    #(length);
    core_first_accesses();
    rst_core_n = 1;
    core_in_reset = 0;
  endtask

  task automatic reset_ring(bit first_access, output int first_tag, input realtime length = 100.0);
    @(posedge clk_ring);
    #0.1;
    rst_ring_n = 0;
    ring_in_reset = 1;
    ring_queue.delete();
    #(length);
    first_tag = ring_first_access(first_access);
    rst_ring_n = 1;
    ring_in_reset = 0;
  endtask

  task automatic reset_both(output int first_tag, input realtime length = 100.0);
    @(posedge clk_ring);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 0;
    rst_ring_n = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    neighbours_reset();
    model.core_reset();
    ring_queue.delete();
    ports_locked = 0;
    #(length);
    core_first_accesses();
    first_tag = ring_first_access(1);
    rst_core_n = 1;
    rst_ring_n = 1;
    core_in_reset = 0;
    ring_in_reset = 0;
  endtask

  // A request in the first ring cycle after a reset is answered in full or not at all
  task automatic first_ring_access(string where, int tag);
    int status;
    bit [31:0] value;
    ring_wait(tag, 0, REG_RING_ID, status, value, 1);
    if (status == -1) begin
      $display("%s: request in the first ring cycle after the reset went unanswered", where);
    end
    else if (status != RING_OK || value != RING_ID_VALUE) begin
      fail($sformatf("%s: first ring access answered with status %0d, value %h", where, status, value));
    end
    expect_register(REG_RING_ID, RING_ID_VALUE);
  endtask

  // Test mode resets: each port acts at the next edge of its own clock, without the synchronizer
  function automatic logic [4:0] core_ready();
    return {rx_tready, desc_ready, cr_ready, hdr_arready, hw_bready};
  endfunction

  // Every ready output rises by the third edge after the release, with a transfer on each port waiting
  task automatic test_mode_core_release();
    logic [4:0] seen;
    first_core_packet = 1;
    first_core_read = 1;
    first_core_credit = 1;
    @(posedge clk_core);
    #0.1;
    core_first_accesses();
    rst_core_n = 1;
    core_in_reset = 0;
    seen = '0;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      seen |= core_ready();
      if (trace) begin
        $display("%0d: test mode core release: ready %b after edge %0d", core_cycle, core_ready(), edge_count);
      end
    end
    if (seen !== '1) begin
      fail($sformatf("test mode: ready outputs %b not high by the third edge after the core reset", seen));
    end
  endtask

  // Every ready output is low after the first edge of the reset
  task automatic test_mode_core_assert();
    logic [4:0] earlier;
    @(negedge clk_core);
    earlier = core_ready();
    if (earlier[0] !== 1'b1) begin
      fail("test mode: hw_bready low before the core reset");
    end
    @(posedge clk_core);
    #0.1;
    rst_core_n = 0;
    core_in_reset = 1;
    neighbours_reset();
    model.core_reset();
    ports_locked = 0;
    @(posedge clk_core);
    @(negedge clk_core);
    if (trace) begin
      $display("%0d: test mode core reset: ready %b before, %b after the first edge", core_cycle, earlier,
               core_ready());
    end
    if (core_ready() !== '0) begin
      fail($sformatf("test mode: ready outputs %b after the first edge of the core reset, %b before", core_ready(),
                     earlier));
    end
  endtask

  // A request and a frame for the next node arrive at the second and third edges after the release
  task automatic test_mode_ring_release();
    int tag;
    int status;
    bit [31:0] value;
    longint released;
    void'(ring_first_access(0));
    @(posedge clk_ring);
    #0.1;
    rst_ring_n = 1;
    ring_in_reset = 0;
    released = ring_cycle;
    @(negedge clk_ring);
    #0.1;
    tag = ring_request(0, REG_RING_ID, 0);
    ring_queue.push_back({2'd0, 6'd2, 8'hc1, 16'h0101, 32'h0});
    ring_wait(tag, 0, REG_RING_ID, status, value);
    if (status != RING_OK || value != RING_ID_VALUE || ring_sent_cycle[tag] != released + 2) begin
      fail($sformatf("test mode: RING_ID at ring edge %0d after the reset answered with status %0d, value %h",
                     ring_sent_cycle[tag] - released, status, value));
    end
  endtask

  // A frame for the next node that arrives at the first edge of the reset is dropped
  task automatic test_mode_ring_assert();
    bit [63:0] passing;
    passing = {2'd0, 6'd1, 8'hc0, 16'h0100, 32'h0};
    @(posedge clk_ring);
    ring_queue.push_back(passing);
    @(negedge clk_ring);
    #0.1;
    if (ring_in_valid !== 1'b1 || ring_in_data !== passing) begin
      fail("test mode: frame ahead of the ring reset not sent");
    end
    rst_ring_n = 0;
    ring_in_reset = 1;
    ring_queue.delete();
    @(negedge clk_ring);
    if (ring_out_valid !== 1'b0) begin
      fail("test mode: ring node forwarded a frame at the first edge of its reset");
    end
  endtask

  // Drain, then the descriptors that the block held come back
  task automatic drain_start();
    model.drain_requested = 1;
    write_register(REG_CTRL, 32'd1);
    model.drain_closed = 1;
  endtask

  task automatic drain_wait(string where);
    bit [31:0] value;
    int polls;
    polls = 0;
    value = 0;
    while (!value[STATUS_DRAINED]) begin
      read_register(REG_STATUS, value);
      polls++;
      if (trace && polls < 4) begin
        bit [31:0] control;
        read_register(REG_CTRL, control);
        $display("%0d: %s: STATUS %h, CTRL %h", core_cycle, where, value, control);
      end
      if (polls > 2000) begin
        fail($sformatf("%s: STATUS.DRAINED never rose", where));
      end
    end
    model.on_drained(core_cycle);
    core_cycles(32);
    model.check_quiet(where, 1);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (pusher_credits[q] != ENTRIES) begin
        fail($sformatf("%s: queue %0d: pusher holds %0d credits after the drain", where, q, pusher_credits[q]));
      end
    end
  endtask

  task automatic drain(string where);
    drain_start();
    drain_wait(where);
  endtask

  task automatic resume();
    model.release_held();
    write_register(REG_CTRL, 32'd0);
  endtask

  // Traffic
  task automatic send_random(int count, int queues, int length_min, int length_max);
    for (int i = 0; i < count; i++) begin
      while (ingress.size() >= 4) begin
        @(posedge clk_core);
      end
      send(random.range(0, queues - 1), random.range(length_min, length_max));
    end
  endtask

  task automatic send_mixed(int count, int bad_queue_percent, int length_error_percent);
    for (int i = 0; i < count; i++) begin
      int queue;
      int length;
      while (ingress.size() >= 4) begin
        @(posedge clk_core);
      end
      queue = random.chance(bad_queue_percent) ? random.range(NUM_QUEUES, 31) : random.range(0, NUM_QUEUES - 1);
      length = random.chance(30) ? random.range(1, 192) : random.range(193, 3000);
      if (random.chance(length_error_percent)) begin
        send_mismatched(queue, random.range(0, 3000), length);
      end
      else begin
        send(queue, length);
      end
    end
  endtask

  function automatic void queue_random(int count, int queues, int length_min, int length_max);
    for (int i = 0; i < count; i++) begin
      send(random.range(0, queues - 1), random.range(length_min, length_max));
    end
  endfunction

  function automatic real cycle_ns(longint cycle);
    return (real'(cycle) - 0.5) * core_period_ns;
  endfunction

  function automatic real per_kcycle(longint count, longint first, longint last);
    if (last <= first) begin
      return 0.0;
    end
    return 1000.0 * real'(count) / real'(last - first + 1);
  endfunction

  // Peak load: back-to-back 1,500-byte packets into buffers at odd byte offsets
  task automatic run_workload();
    int count;
    count = 2000;
    void'($value$plusargs("packets=%d", count));
    latency_min = 100;
    latency_max = 900;
    buffer_length_min = 1024;
    buffer_length_max = 4096;
    core_cycles(400);
    send_random(count, NUM_QUEUES, 1500, 1500);
    wait_quiet("workload");
    $display("FIGURE rx_beats_per_kcycle %0.1f", per_kcycle(beats_accepted, first_beat_cycle, last_beat_cycle));
    $display("FIGURE workload_start_ns %0.0f", cycle_ns(first_beat_cycle));
    $display("FIGURE workload_end_ns %0.0f", cycle_ns(last_beat_cycle));
  endtask

  // Back-to-back 64-byte packets, each header read before its slot goes back
  task automatic run_doorbell();
    int count;
    count = 3000;
    void'($value$plusargs("packets=%d", count));
    header_read_bytes = 64;
    core_cycles(400);
    send_random(count, NUM_QUEUES, 64, 64);
    wait_quiet("doorbell");
    $display("FIGURE doorbells_per_kcycle %0.1f",
             per_kcycle(doorbells_taken, first_doorbell_cycle, last_doorbell_cycle));
  endtask

  // Clock running, descriptors held, no traffic
  task automatic run_idle();
    longint start;
    core_cycles(400);
    start = core_cycle;
    repeat (4000) begin
      @(negedge clk_core);
      if ({hw_awvalid, hw_wvalid, db_valid, hdr_rvalid, cpl_valid, desc_credit_valid, ring_out_valid} !== '0) begin
        fail("an output moved in the idle block");
      end
    end
    $display("FIGURE idle_start_ns %0.0f", cycle_ns(start));
    $display("FIGURE idle_end_ns %0.0f", cycle_ns(core_cycle));
    expect_register(REG_RING_ID, RING_ID_VALUE);
    expect_register(REG_STATUS, 32'd0);
  endtask

  // A quarter of line rate: a 1,500-byte packet every 96 cycles
  task automatic run_quarter();
    int count;
    count = 300;
    void'($value$plusargs("packets=%d", count));
    latency_min = 100;
    latency_max = 900;
    ingress_packet_gap = 72;
    core_cycles(400);
    send_random(count, NUM_QUEUES, 1500, 1500);
    wait_quiet("quarter");
    $display("FIGURE quarter_beats_per_kcycle %0.1f", per_kcycle(beats_accepted, first_beat_cycle,
                                                                  last_beat_cycle));
    $display("FIGURE quarter_start_ns %0.0f", cycle_ns(first_beat_cycle));
    $display("FIGURE quarter_end_ns %0.0f", cycle_ns(last_beat_cycle));
  endtask

  // Each reset alone and together in mid-traffic, and across a ring-to-core transfer
  task automatic run_resets();
    int tag;
    int first;
    int status;
    bit [31:0] value;
    watchdog_ns = 400_000.0;
    latency_min = 50;
    latency_max = 400;
    core_cycles(400);

    // Ring reset alone: the core goes on, the ring registers start again
    write_register(REG_RING_SCRATCH, 32'ha5a5_0001);
    queue_random(60, NUM_QUEUES, 64, 3000);
    core_cycles(600);
    tag = ring_request(0, REG_CNT_PACKETS, 0);
    ring_cycles(3);
    reset_ring(1, first);
    first_ring_access("ring reset alone", first);
    expect_register(REG_RING_SCRATCH, 32'd0);
    wait_quiet("ring reset alone");
    check_counters("ring reset alone");

    // Core reset with its neighbours: the ring keeps its registers
    write_register(REG_RING_SCRATCH, 32'h1234_5678);
    queue_random(60, NUM_QUEUES, 64, 3000);
    core_cycles(700);
    first_core_packet = 1;
    first_core_read = 1;
    reset_core(1);
    core_cycles(20);
    queue_random(40, NUM_QUEUES, 64, 3000);
    wait_quiet("core reset");
    check_counters("core reset");
    expect_register(REG_RING_SCRATCH, 32'h1234_5678);

    // Both together
    queue_random(60, NUM_QUEUES, 64, 3000);
    core_cycles(700);
    first_core_credit = 1;
    first_core_read = 1;
    reset_both(first);
    first_ring_access("both resets", first);
    core_cycles(20);
    queue_random(40, NUM_QUEUES, 64, 3000);
    wait_quiet("both resets");
    check_counters("both resets");
    expect_register(REG_RING_SCRATCH, 32'd0);

    // Core reset at each ring cycle of a write to CTRL, which the reset clears
    auto_queues = '0;
    for (int offset = 0; offset < 18; offset++) begin
      drain($sformatf("drain before core reset %0d", offset));
      tag = ring_request(1, REG_CTRL, 32'd1);
      wait (ring_sent_cycle[tag] > 0);
      ring_cycles(offset);
      reset_core(0);
      ring_wait(tag, 1, REG_CTRL, status, value);
      if (status != RING_OK && status != RING_CORE_RESET && status != RING_TIMEOUT) begin
        fail($sformatf("write of CTRL cut by a core reset %0d ring cycles in: status %0d", offset, status));
      end
      ring_cycles(4);
      expect_register(REG_CTRL, 32'd0);
      expect_register(REG_STATUS, 32'd0);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (pusher_credits[q] != ENTRIES) begin
          fail($sformatf("queue %0d: pusher holds %0d credits after core reset %0d", q, pusher_credits[q], offset));
        end
      end
    end

    // Ring reset at each ring cycle of a write to CTRL: no replay on a later access
    for (int offset = 0; offset < 18; offset++) begin
      tag = ring_request(1, REG_CTRL, 32'd1);
      wait (ring_sent_cycle[tag] > 0);
      ring_cycles(offset);
      reset_ring(0, first);
      ring_cycles(10);
      write_register(REG_CTRL, 32'd0);
      expect_register(REG_CTRL, 32'd0);
      expect_register(REG_CONFIG, CONFIG_VALUE);
    end
    auto_queues = '1;
    core_cycles(400);
    queue_random(40, NUM_QUEUES, 64, 3000);

    // Test mode, entered and left with both resets asserted: each port acts without its synchronizer
    wait_quiet("before test mode");
    write_register(REG_RING_SCRATCH, 32'h5a5a_0002);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 0;
    rst_ring_n = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    neighbours_reset();
    model.core_reset();
    ring_queue.delete();
    ports_locked = 0;
    #50.0;
    test_mode = 1;
    #100.0;
    test_mode_core_release();
    test_mode_ring_release();
    expect_register(REG_RING_SCRATCH, 32'd0);
    queue_random(20, NUM_QUEUES, 64, 3000);
    wait_quiet("test mode");
    check_counters("test mode");
    write_register(REG_RING_SCRATCH, 32'h5a5a_0003);
    test_mode_core_assert();
    test_mode_ring_assert();
    #50.0;
    test_mode = 0;
    #100.0;
    core_first_accesses();
    first = ring_first_access(1);
    rst_core_n = 1;
    rst_ring_n = 1;
    core_in_reset = 0;
    ring_in_reset = 0;
    first_ring_access("after test mode", first);
    expect_register(REG_RING_SCRATCH, 32'd0);
    queue_random(20, NUM_QUEUES, 64, 3000);
    wait_quiet("after test mode");
    reset_port_cases();
  endtask

  // Transfers presented on every port as each reset port falls
  bit [12:0] held_read_address;
  logic rx_at_fall;
  logic desc_at_fall;

  // Queue a beat, a header read of four beats, a slot credit and, if asked, a write response, all of
  // which the neighbours present from the next falling edge of clk_core and hold
  function automatic void present_core_transfers(bit with_response);
    int slot;
    if (!parser_busy && ingress.size() == 0) begin
      send(random.range(0, NUM_QUEUES - 1), random.range(64, 1500));
    end
    held_read_address = 13'(random.range(0, 8191));
    extra_reads.push_back(int'(held_read_address) + 8192 * 4);
    slot = random.range(0, SLOTS - 1);
    while (model.slot_packet[slot] != null) begin
      slot = (slot + 1) % SLOTS;
    end
    stray_credits.push_back(slot);
    if (with_response) begin
      stray_b_response = 0;
      stray_b_pending = 1;
    end
  endfunction

  // After the first falling edge of clk_core in reset, every source that runs presents its transfer.
  // A parser that is reset with the port must have presented its beat as the port fell. The pusher,
  // like the parser, counts a push that desc_ready took low after the falling edge as taken, which
  // the model's reset here and the neighbours' reset undo, so its push may be the one at the fall.
  // The neighbours have then reported the transfers of the last edge before the fall.
  task automatic expect_presented(string where, bit with_response);
    string missing;
    @(negedge clk_core);
    #0.01;
    missing = "";
    if ((parser_running ? rx_tvalid : rx_at_fall) !== 1'b1) missing = {missing, " rx_tvalid"};
    if (desc_valid !== 1'b1 && desc_at_fall !== 1'b1) missing = {missing, " desc_valid"};
    if (hdr_arvalid !== 1'b1 || hdr_araddr !== held_read_address || hdr_arlen !== 8'd3) begin
      missing = {missing, " hdr_arvalid"};
    end
    if (cr_valid !== 1'b1) missing = {missing, " cr_valid"};
    if (with_response && hw_bvalid !== 1'b1) missing = {missing, " hw_bvalid"};
    if (missing != "") begin
      fail($sformatf("%s: testbench did not present%s in the core reset", where, missing));
    end
    model.core_reset();
  endtask

  task automatic fall_core();
    rx_at_fall = rx_tvalid;
    desc_at_fall = desc_valid;
    rst_core_n = 0;
    core_in_reset = 1;
    ports_locked = 0;
  endtask

  task automatic fall_ring();
    rst_ring_n = 0;
    ring_in_reset = 1;
    ring_queue.delete();
    foreach (ring_waiting[i]) begin
      ring_waiting[i] = 0;
    end
  endtask

  task automatic rise_ring();
    ring_optional_until = ring_cycle + 8;
    rst_ring_n = 1;
    ring_in_reset = 0;
  endtask

  // The read held through the reset is taken after the release and answered with four beats, the
  // last with RLAST. Samples are taken after the falling edge, where the next rising edge's
  // handshakes are settled.
  task automatic expect_held_read(string where);
    int waited;
    int beats;
    bit taken;
    waited = 0;
    beats = 0;
    taken = 0;
    while (beats < 4) begin
      @(negedge clk_core);
      #0.01;
      if (!taken && hdr_arvalid === 1'b1 && hdr_arready === 1'b1) begin
        if (hdr_araddr !== held_read_address || hdr_arlen !== 8'd3) begin
          fail($sformatf("%s: header read %h with length %0d taken instead of the held one at %h", where,
                         hdr_araddr, hdr_arlen, held_read_address));
        end
        taken = 1;
      end
      else if (taken && hdr_rvalid === 1'b1 && hdr_rready === 1'b1) begin
        if (hdr_rlast !== (beats == 3)) begin
          fail($sformatf("%s: held header read beat %0d has RLAST %b", where, beats, hdr_rlast));
        end
        beats++;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: held header read at %h %s within 400 cycles of the release", where,
                       held_read_address, taken ? $sformatf("answered with %0d beats", beats) : "not taken"));
      end
    end
  endtask

  // Core reset alone after a drain, falling at a fraction of the clk_core period after an edge, with
  // the neighbours and the ring running
  task automatic core_reset_after_drain(real phase);
    string where;
    realtime fall;
    where = $sformatf("core reset %0.2f of a cycle after an edge", phase);
    if (trace) begin
      $display("%0d: %s", core_cycle, where);
    end
    header_read_bytes = 64;
    queue_random(30, NUM_QUEUES, 64, 2000);
    core_cycles(800);
    drain($sformatf("drain before the %s", where));
    header_read_bytes = 0;
    neighbours_running = 1;
    parser_running = 1;
    ring_stream = 1;
    ring_cycles(2);

    @(posedge clk_core);
    present_core_transfers(1);
    #(phase * core_period_ns);
    fall = $realtime;
    fall_core();
    expect_presented(where, 1);
    #(fall + 100.0 - $realtime);
    begin
      string gone;
      gone = "";
      if (rx_tvalid !== 1'b1) gone = {gone, " rx"};
      if (desc_valid !== 1'b1) gone = {gone, " desc"};
      if (hdr_arvalid !== 1'b1 || hdr_araddr !== held_read_address) gone = {gone, " hdr_ar"};
      if (cr_valid !== 1'b1) gone = {gone, " cr"};
      if (hw_bvalid !== 1'b1) gone = {gone, " hw_b"};
      if (gone != "") begin
        fail($sformatf("%s: transfer on%s no longer presented at the release, so it was taken in reset", where,
                       gone));
      end
    end
    rst_core_n = 1;
    core_in_reset = 0;
    expect_held_read(where);

    ring_cycles(4);
    ring_stream = 0;
    ring_cycles(2);
    neighbours_running = 0;
    parser_running = 0;
    expect_register(REG_CTRL, 32'd0);
    wait_quiet(where);
    check_counters(where);
  endtask

  // Ring reset alone in mid-traffic, with an access in progress and frames on every ring edge. The
  // access is a core read, a ring register read or a scratch write, and the frames start with it or
  // with the reset.
  task automatic ring_reset_in_traffic(int offset, real phase);
    string where;
    int tag;
    realtime fall;
    where = $sformatf("ring reset %0d ring edges into an access, %0.1f ns after the edge", offset, phase);
    if (trace) begin
      $display("%0d: %s", core_cycle, where);
    end
    write_register(REG_RING_SCRATCH, 32'h5a00_0000 + 32'(offset));
    case (offset % 3)
      0: tag = ring_request(0, REG_CNT_PACKETS, 0);
      1: tag = ring_request(0, REG_RING_ID, 0);
      default: tag = ring_request(1, REG_RING_SCRATCH, 32'h0f0f_0000 + 32'(offset));
    endcase
    ring_stream = offset % 2 == 0;
    wait (ring_sent_cycle[tag] > 0);
    while (ring_cycle < ring_sent_cycle[tag] + offset) begin
      @(posedge clk_ring);
    end
    #(phase);
    fall = $realtime;
    fall_ring();
    ring_stream = 1;
    #(fall + 100.0 - $realtime);
    rise_ring();
    ring_cycles(12);
    ring_stream = 0;
    ring_cycles(2);
    expect_register(REG_RING_SCRATCH, 32'd0);
    expect_register(REG_RING_ID, RING_ID_VALUE);
  endtask

  // Both resets together in mid-traffic. The neighbours present their transfers through most of the
  // reset and are reset themselves before the release.
  task automatic both_resets_in_traffic(real phase);
    string where;
    int tag;
    realtime fall;
    where = $sformatf("both resets %0.2f of a cycle after a clk_core edge", phase);
    if (trace) begin
      $display("%0d: %s", core_cycle, where);
    end
    header_read_bytes = 64;
    queue_random(40, NUM_QUEUES, 64, 3000);
    core_cycles(600);
    tag = ring_request(0, REG_CNT_PACKETS, 0);
    ring_stream = 1;
    wait (ring_sent_cycle[tag] > 0);
    neighbours_running = 1;

    @(posedge clk_core);
    present_core_transfers(0);
    push_descriptor(NUM_QUEUES, 64'h0000_0004_0000_0001, 1024);
    #(phase * core_period_ns);
    fall = $realtime;
    fall_core();
    fall_ring();
    expect_presented(where, 0);
    #(fall + 80.0 - $realtime);
    neighbours_running = 0;
    neighbours_reset();
    header_read_bytes = 0;
    #(fall + 100.0 - $realtime);
    rst_core_n = 1;
    core_in_reset = 0;
    rise_ring();
    ring_cycles(12);
    ring_stream = 0;
    ring_cycles(2);
    expect_register(REG_RING_SCRATCH, 32'd0);
    expect_register(REG_CTRL, 32'd0);
    queue_random(20, NUM_QUEUES, 64, 3000);
    wait_quiet(where);
    check_counters(where);
  endtask

  task automatic reset_port_cases();
    real core_phases[5] = '{0.08, 0.31, 0.47, 0.62, 0.93};
    real ring_phases[4] = '{0.4, 3.7, 5.6, 9.6};
    foreach (core_phases[i]) begin
      core_reset_after_drain(core_phases[i]);
    end
    queue_random(60, NUM_QUEUES, 64, 3000);
    for (int offset = 0; offset < 12; offset++) begin
      ring_reset_in_traffic(offset, ring_phases[offset % 4]);
    end
    wait_quiet("ring resets in traffic");
    check_counters("ring resets in traffic");
    for (int i = 0; i < 3; i++) begin
      both_resets_in_traffic(core_phases[2 * i]);
    end
  endtask

  // Sizes at the limits, lengths that disagree, bad queues, protocol errors and write errors
  task automatic run_errors();
    rsb_packet packet;
    watchdog_ns = 300_000.0;
    auto_queues = '1;
    auto_queues[6] = 0;
    auto_queues[7] = 0;
    core_cycles(400);

    // Sizes at the edges of the header and of TUSER
    send(1, 1);
    send(1, 64);
    send(1, 65);
    send(1, 128);
    send(1, 129);
    send(1, 192);
    send(1, 193);
    send(1, MAX_LENGTH);
    wait_quiet("sizes");

    // TUSER longer and shorter than the packet
    send_mismatched(2, 1000, 600);
    send_mismatched(2, 600, 1000);
    send_mismatched(2, 100, 400);
    send_mismatched(2, 400, 100);
    send_mismatched(2, MAX_LENGTH, 200);
    send_mismatched(2, 0, 64);
    send_mismatched(2, 200, MAX_LENGTH);
    send_mismatched(3, 129, 130);
    wait_quiet("length errors");

    // Queue numbers past the last queue
    send(NUM_QUEUES, 64);
    send(31, 1500);
    send(20, 129);
    send(4, 300);
    wait_quiet("bad queues");

    // Pushes to a full queue and past the last queue
    push_descriptor(5, 64'h0000_0003_0000_0001, 1000);
    push_descriptor(NUM_QUEUES, 64'h0000_0003_0000_1001, 1000);
    push_descriptor(31, 64'h0000_0003_0000_2001, 1000);
    wait_quiet("protocol errors");
    send(5, 1500);
    wait_quiet("full queue used");

    // A queue with no descriptor
    send(6, 1500);
    send(6, 64);
    send(6, 300);
    wait_quiet("empty queue");

    // A queue that runs out in mid-packet
    push_descriptor(7, 64'h0000_0012_3456_7001, 256);
    send(7, 1500);
    wait_quiet("out of buffers after one");
    push_descriptor(7, 64'h0000_0012_3456_8003, 300);
    push_descriptor(7, 64'h0000_0012_3456_9005, 500);
    send(7, 1500);
    wait_quiet("out of buffers after two");

    // Stray write responses and slot credits
    stray_b_response = 0;
    stray_b_pending = 1;
    wait_quiet("stray response");
    stray_b_response = 2;
    stray_b_pending = 1;
    stray_credits.push_back(5);
    stray_credits.push_back(63);
    wait_quiet("stray response and credits");

    // A write error on the second of two segments
    push_descriptor(6, 64'h0000_0001_0000_0f01, 4096);
    core_cycles(20);
    error_sequence = model.next_sequence;
    error_segment = 1;
    packet = make_packet(6, 1500, 1500);
    ingress.push_back(packet);
    wait_quiet("write error");
    if (packet.segments != 2 || !packet.write_error) begin
      fail($sformatf("write error case: %0d segments, write error %b", packet.segments, packet.write_error));
    end
    error_sequence = -1;

    // One buffer of 65,536 bytes, cut at every 4 KB boundary
    push_descriptor(6, 64'h0000_0002_0000_0801, 0);
    core_cycles(20);
    packet = make_packet(6, MAX_LENGTH, MAX_LENGTH);
    ingress.push_back(packet);
    wait_quiet("largest buffer");
    if (packet.segments != 5 || packet.descriptors_used != 1) begin
      fail($sformatf("largest buffer case: %0d segments, %0d descriptors", packet.segments,
                     packet.descriptors_used));
    end

    // More buffers than the completion field counts
    auto_queues = '0;
    auto_queues[7] = 1;
    buffer_length_min = 64;
    buffer_length_max = 96;
    core_cycles(100);
    packet = make_packet(7, MAX_LENGTH, MAX_LENGTH);
    ingress.push_back(packet);
    wait_quiet("many buffers");
    if (packet.descriptors_used <= 63) begin
      fail($sformatf("many buffers case used only %0d descriptors", packet.descriptors_used));
    end
    defaults();

    // Each queue empty in turn while the others hold buffers
    for (int q = 0; q < NUM_QUEUES; q++) begin
      auto_queues = '0;
      drain($sformatf("drain before queue %0d runs empty", q));
      resume();
      auto_queues = '1;
      auto_queues[q] = 0;
      core_cycles(400);
      for (int p = 0; p < NUM_QUEUES; p++) begin
        send(p, 300);
      end
      wait_quiet($sformatf("queue %0d empty", q));
    end
    defaults();
  endtask

  // Ring registers, forwarding, BUSY, BAD_ADDRESS, CORE_RESET and TIMEOUT
  task automatic run_ring();
    int tag;
    int first;
    int status;
    bit [31:0] value;
    bit [31:0] patterns[4] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h1234_5678};
    watchdog_ns = 300_000.0;
    core_cycles(400);

    // Reset values and identity
    expect_register(REG_RING_ID, RING_ID_VALUE);
    expect_register(REG_RING_SCRATCH, 32'd0);
    expect_register(REG_CONFIG, CONFIG_VALUE);
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_STATUS, 32'd0);
    expect_register(REG_BIST_RESULT, 32'd0, 32'h0000_0010);
    expect_register(REG_BIST_START, 32'd0);
    foreach (patterns[i]) begin
      write_register(REG_RING_SCRATCH, patterns[i]);
      expect_register(REG_RING_SCRATCH, patterns[i]);
    end

    // Counters after mixed traffic
    send_mixed(60, 10, 10);
    wait_quiet("ring traffic");
    stray_credits.push_back(17);
    wait_quiet("ring stray credit");
    check_counters("ring traffic");

    // Counters past 16 bits: one-beat packets with a length error and with a bad queue, stray write
    // responses and pushes past the last queue, all at once, then stray slot credits
    stray_b_pending = 65536 + 29;
    for (int i = 0; i < 65536 + 31; i++) begin
      push_descriptor(NUM_QUEUES + i % (32 - NUM_QUEUES), 64'(i), 64);
    end
    for (int i = 0; i < 65536 + 23; i++) begin
      while (ingress.size() >= 4) begin
        @(posedge clk_core);
      end
      send_mismatched(i % NUM_QUEUES, 65, 64);
      send(NUM_QUEUES + i % (32 - NUM_QUEUES), 64);
    end
    wait_quiet("counters past 16 bits");
    for (int i = 0; i < 65536 + 37; i++) begin
      stray_credits.push_back(i % SLOTS);
    end
    wait_quiet("stray credits past 16 bits");
    check_counters("counters past 16 bits");

    // Writes to read-only registers change nothing
    write_register(REG_RING_ID, 32'h0);
    write_register(REG_CONFIG, 32'h0);
    write_register(REG_STATUS, 32'hffff_ffff);
    write_register(REG_BIST_RESULT, 32'hffff_ffff);
    for (int i = 0; i < COUNTERS; i++) begin
      write_register(REG_COUNTERS + 16'(i), 32'h0);
    end
    expect_register(REG_RING_ID, RING_ID_VALUE);
    expect_register(REG_CONFIG, CONFIG_VALUE);
    expect_register(REG_STATUS, 32'd0);
    check_counters("writes to counters");

    // Addresses outside the map
    expect_status(0, 16'h0002, RING_BAD_ADDRESS);
    expect_status(1, 16'h0002, RING_BAD_ADDRESS);
    expect_status(0, 16'h00ff, RING_BAD_ADDRESS);
    expect_status(0, 16'h0105, RING_BAD_ADDRESS);
    expect_status(0, 16'h010f, RING_BAD_ADDRESS);
    expect_status(1, 16'h0119, RING_BAD_ADDRESS);
    expect_status(0, 16'h0200, RING_BAD_ADDRESS);
    expect_status(0, 16'hffff, RING_BAD_ADDRESS);

    // A second request while one is in progress
    first = ring_request(0, REG_CONFIG, 0);
    tag = ring_request(0, REG_RING_ID, 0);
    ring_wait(tag, 0, REG_RING_ID, status, value);
    if (status != RING_BUSY) begin
      fail($sformatf("request behind a core access answered with status %0d, not BUSY", status));
    end
    ring_wait(first, 0, REG_CONFIG, status, value);
    if (status != RING_OK || value != CONFIG_VALUE) begin
      fail($sformatf("core access ahead of a BUSY one: status %0d, value %h", status, value));
    end
    first = ring_request(1, REG_RING_SCRATCH, 32'h0bad_cafe);
    tag = ring_request(0, REG_RING_SCRATCH, 0);
    ring_wait(tag, 0, REG_RING_SCRATCH, status, value);
    if (status != RING_BUSY && !(status == RING_OK && value == 32'h0bad_cafe)) begin
      fail($sformatf("read right behind a scratch write: status %0d, value %h", status, value));
    end
    ring_wait(first, 1, REG_RING_SCRATCH, status, value);
    if (status != RING_OK) begin
      fail($sformatf("scratch write ahead of a second request: status %0d", status));
    end
    expect_register(REG_RING_SCRATCH, 32'h0bad_cafe);

    // Frames for other nodes pass, and an answer waits for a free cycle
    ring_queue.push_back({2'd0, 6'd1, 8'h80, 16'h0000, 32'h0});
    ring_queue.push_back({2'd1, 6'd63, 8'hff, 16'h0101, 32'hdead_beef});
    ring_queue.push_back({2'd2, 6'd0, 8'h90, 16'h0110, 32'h1234_5678});
    ring_queue.push_back({2'd3, 6'd4, 8'ha0, 16'h0100, 32'h0});
    tag = ring_request(0, REG_RING_ID, 0);
    for (int i = 0; i < 12; i++) begin
      ring_queue.push_back({2'(i % 4), 6'(i % 3 + (i % 4 < 2 ? 1 : 0)), 1'b1, 7'(i), 16'(i), random.next()});
    end
    ring_wait(tag, 0, REG_RING_ID, status, value);
    if (status != RING_OK || value != RING_ID_VALUE) begin
      fail($sformatf("RING_ID between forwarded frames: status %0d, value %h", status, value));
    end
    first = ring_request(0, REG_CNT_PACKETS, 0);
    for (int i = 0; i < 20; i++) begin
      ring_queue.push_back({2'd2, 6'd0, 1'b1, 7'(i), 16'h0100, 32'h0});
    end
    ring_wait(first, 0, REG_CNT_PACKETS, status, value);
    if (status != RING_OK || value != model.counters[CNT_PACKETS]) begin
      fail($sformatf("CNT_PACKETS between forwarded frames: status %0d, value %0d", status, value));
    end

    // Drain bit and drained status on the idle block
    drain("ring drain");
    expect_register(REG_CTRL, 32'd1);
    if ({desc_ready, rx_tready} !== 2'b00) begin
      fail("desc_ready or rx_tready high with the drain bit set");
    end

    // Core registers while the core is in reset, ring registers go on
    fork
      reset_core(0, 800.0);
      begin
        ring_cycles(20);
        expect_status(0, REG_CNT_PACKETS, RING_CORE_RESET);
        expect_status(1, REG_CTRL, RING_CORE_RESET);
        expect_register(REG_RING_ID, RING_ID_VALUE);
      end
    join
    ring_cycles(4);
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_CNT_PACKETS, 32'd0);

    // No answer from a stopped core clock
    core_cycles(10);
    core_clock_stopped = 1;
    ring_access(0, REG_CONFIG, 0, status, value);
    if (status != RING_TIMEOUT) begin
      fail($sformatf("read with the core clock stopped answered with status %0d", status));
    end
    core_clock_stopped = 0;
    ring_cycles(20);
    for (int tries = 0; tries < 8; tries++) begin
      ring_access(0, REG_CNT_PACKETS, 0, status, value);
      if (status != RING_BUSY) begin
        break;
      end
      ring_cycles(10);
    end
    if (status != RING_OK || value != 0) begin
      fail($sformatf("first core read after a TIMEOUT: status %0d, value %h", status, value));
    end
    expect_register(REG_CONFIG, CONFIG_VALUE);
    expect_register(REG_CTRL, 32'd0);

    // The core clock runs only around the TIMEOUT, so an acknowledge may come late and then stay high
    // while the clock is stopped again. The next access must still get its own answer once the clock
    // runs, which the release of the handshake ensures.
    for (int step = 0; step < 12; step++) begin
      longint start;
      core_clock_stopped = 1;
      tag = ring_request(0, REG_CNT_PACKETS, 0);
      wait (ring_sent_cycle[tag] > 0);
      start = ring_sent_cycle[tag];
      while (ring_cycle < start + 62) begin
        @(posedge clk_ring);
      end
      #(2.5 * step);
      core_clock_stopped = 0;
      #8.0;
      core_clock_stopped = 1;
      ring_wait(tag, 0, REG_CNT_PACKETS, status, value, 0, 0);
      if (trace) begin
        $display("%0d: read around a TIMEOUT, step %0d: status %0d after %0d ring cycles", ring_cycle, step, status,
                 ring_answer_cycle[tag] - start);
      end
      if (!(status == RING_TIMEOUT || (status == RING_OK && value == 0))) begin
        fail($sformatf("read around a TIMEOUT, step %0d: status %0d, value %h", step, status, value));
      end
      tag = ring_request(0, REG_CONFIG, 0);
      ring_cycles(3);
      core_clock_stopped = 0;
      ring_wait(tag, 0, REG_CONFIG, status, value, 0, 0);
      for (int tries = 0; tries < 8 && status == RING_BUSY; tries++) begin
        ring_cycles(10);
        ring_access(0, REG_CONFIG, 0, status, value);
      end
      if (status != RING_OK || value != CONFIG_VALUE) begin
        fail($sformatf("read after a late acknowledge, step %0d: status %0d, value %h", step, status, value));
      end
    end

    send_mixed(20, 0, 0);
  endtask

  // Drain with completions held back, then a core reset alone and traffic again
  task automatic run_drain();
    bit [31:0] value;
    latency_min = 100;
    latency_max = 400;
    core_cycles(400);
    queue_random(120, NUM_QUEUES, 1, 3000);
    core_cycles(2500);
    cpl_ready_percent = 0;
    drain_start();
    if (desc_ready !== 1'b0) begin
      fail("desc_ready high after the drain bit was written");
    end

    // Completions wait, and no descriptor goes before they are taken
    while (model.dma_list.size() > 0 || model.segments.size() > 0 || model.outstanding_ids() > 0) begin
      core_cycles(1);
    end
    core_cycles(200);
    expect_register(REG_STATUS, 32'd0, 32'h0000_0001);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (model.credits_returned[q] != model.uses[q]) begin
        fail($sformatf("queue %0d: %0d credits for %0d descriptors used before the completions were taken", q,
                       model.credits_returned[q], model.uses[q]));
      end
    end
    if (model.packets_in_flight() == 0) begin
      fail("drain case has no completion waiting");
    end

    cpl_ready_percent = 100;
    drain_wait("drain");
    reset_core(0);
    ring_cycles(4);
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_STATUS, 32'd0);
    queue_random(60, NUM_QUEUES, 1, 3000);
  endtask

  task automatic bist(bit expect_pass, int memory, int address);
    bit [31:0] value;
    int polls;
    write_register(REG_BIST_START, 32'd1);
    ports_locked = 1;
    model.lock_closed = 1;
    read_register(REG_STATUS, value);
    if (!value[STATUS_LOCKED] || !(value[STATUS_BIST_BUSY] || value[STATUS_BIST_DONE])) begin
      fail($sformatf("STATUS %h right after BIST_START", value));
    end

    // Everything presented while locked waits
    send(3, 500);
    stray_credits.push_back(12);
    extra_reads.push_back(128 * 12);
    polls = 0;
    while (!value[STATUS_BIST_DONE]) begin
      ring_cycles(20);
      read_register(REG_STATUS, value);
      polls++;
      if (polls > 200) begin
        fail("BIST_DONE never rose");
      end
    end
    if (value[STATUS_BIST_BUSY] || !value[STATUS_LOCKED] || value[STATUS_BIST_PASS] != expect_pass) begin
      fail($sformatf("STATUS %h after the BIST, expected a %s", value, expect_pass ? "pass" : "failure"));
    end
    read_register(REG_BIST_RESULT, value);
    if (expect_pass && value[4]) begin
      fail($sformatf("BIST_RESULT %h after a pass", value));
    end
    if (!expect_pass && (!value[4] || int'(value[3:0]) != memory || int'(value[15:8]) != address)) begin
      fail($sformatf("BIST_RESULT %h, expected memory %0d at address %0d", value, memory, address));
    end

    // Resuming does not unlock the ports
    write_register(REG_CTRL, 32'd0);
    core_cycles(200);
    expect_register(REG_STATUS, 32'h10, 32'h10);
  endtask

  // BIST refused, passed on the idle block, and failed on a stuck bit
  task automatic run_bist();
    bit [31:0] value;
    watchdog_ns = 300_000.0;
    core_cycles(400);

    write_register(REG_BIST_START, 32'd1);
    core_cycles(100);
    expect_register(REG_STATUS, 32'd0);
    expect_register(REG_BIST_START, 32'd0);
    send_random(20, NUM_QUEUES, 1, 2000);
    wait_quiet("BIST refused");

    drain("drain before BIST");
    bist(1, 0, 0);
    reset_core(0);
    ring_cycles(4);
    expect_register(REG_STATUS, 32'd0);
    send_random(20, NUM_QUEUES, 1, 2000);
    wait_quiet("after BIST");
    check_counters("after BIST");

    rsb_memory_fault_pkg::stuck_instance = "u_chain_walker";
    rsb_memory_fault_pkg::stuck_address = 167;
    rsb_memory_fault_pkg::stuck_bit = 77;
    rsb_memory_fault_pkg::stuck_value = 1'b1;
    drain("drain before BIST with a stuck descriptor bit");
    bist(0, 8, 167);
    rsb_memory_fault_pkg::stuck_instance = "";
    reset_core(0);

    rsb_memory_fault_pkg::stuck_instance = "u_scoreboard";
    rsb_memory_fault_pkg::stuck_address = 92;
    rsb_memory_fault_pkg::stuck_bit = 40;
    rsb_memory_fault_pkg::stuck_value = 1'b0;
    drain("drain before BIST with a stuck context bit");
    bist(0, 13, 92);
    rsb_memory_fault_pkg::stuck_instance = "";
    reset_core(0);

    rsb_memory_fault_pkg::stuck_instance = "u_hb2";
    rsb_memory_fault_pkg::stuck_address = 37;
    rsb_memory_fault_pkg::stuck_bit = 201;
    rsb_memory_fault_pkg::stuck_value = 1'b1;
    drain("drain before BIST with a stuck header bit");
    bist(0, 11, 37);
    rsb_memory_fault_pkg::stuck_instance = "";
    reset_core(0);

    rsb_memory_fault_pkg::stuck_instance = "u_st5";
    rsb_memory_fault_pkg::stuck_address = 230;
    rsb_memory_fault_pkg::stuck_bit = 99;
    rsb_memory_fault_pkg::stuck_value = 1'b0;
    drain("drain before BIST with a stuck staging bit");
    bist(0, 5, 230);
    rsb_memory_fault_pkg::stuck_instance = "";
    reset_core(0);
    ring_cycles(4);
    expect_register(REG_STATUS, 32'd0);
    send_random(20, NUM_QUEUES, 1, 2000);
  endtask

  // One packet to a slave that raises AWREADY only while WVALID is high, holds WREADY high and
  // answers one cycle after the last beat. Its completion must leave within the limit.
  task automatic run_write_data_first();
    localparam int LIMIT = 5000;
    rsb_packet packet;
    bit [NUM_QUEUES-1:0] queues;
    bit with_w;
    int percent;
    int first;
    longint start;
    queues = auto_queues;
    with_w = u_host.aw_ready_with_w;
    percent = u_host.aw_with_w_percent;

    auto_queues = '0;
    reset_both(first);
    first_ring_access("write data first", first);
    u_host.aw_ready_with_w = 1;
    u_host.aw_with_w_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    latency_min = 1;
    latency_max = 1;
    push_descriptor(0, 64'h0000_0004_0000_0000, 4096);
    core_cycles(20);
    if (model.descriptors_held(0) != 1) begin
      fail($sformatf("write data first: queue 0 holds %0d descriptors", model.descriptors_held(0)));
    end

    packet = make_packet(0, 1000, 1000);
    ingress.push_back(packet);
    start = core_cycle;
    while (packet.completion_seen_edge == NEVER && core_cycle - start < LIMIT) begin
      core_cycles(1);
    end
    if (packet.completion_seen_edge == NEVER) begin
      fail($sformatf("write data first: no completion %0d cycles after %s was sent, with %0d addresses and %0d bursts taken, hw_awvalid %b, hw_wvalid %b",
                     LIMIT, packet.name(), model.segment_count, bursts_written, hw_awvalid, hw_wvalid));
    end
    if (packet.last_edge - packet.arrival_edge != 15 || packet.segments != 1) begin
      fail($sformatf("write data first: beats on edges %0d to %0d, %0d segments", packet.arrival_edge,
                     packet.last_edge, packet.segments));
    end
    wait_quiet("write data first");

    defaults();
    u_host.aw_ready_with_w = with_w;
    u_host.aw_with_w_percent = percent;
    auto_queues = queues;
  endtask

  // Per-queue order: long before short, releases racing, random traffic
  task automatic run_order();
    int stalled;
    longint beats;
    watchdog_ns = 300_000.0;
    run_write_data_first();
    core_cycles(400);

    latency_min = 300;
    latency_max = 900;
    for (int q = 0; q < 8; q++) begin
      send(q, 1500);
      send(q, 64);
      send(q, 1500);
      send(q, 300);
    end
    wait_quiet("long then short");

    latency_min = 1;
    latency_max = 40;
    cpl_ready_percent = 70;
    send_random(300, NUM_QUEUES, 64, 260);
    wait_quiet("zero payload racing releases");

    // Every tag in use, twice: completions are held back until admission stalls, which must be for
    // want of tags, then all are released. A tag that the first round did not free stalls the second
    // one early.
    latency_min = 1;
    latency_max = 3;
    buffer_length_min = 1;
    buffer_length_max = 64;
    for (int round = 0; round < 2; round++) begin
      cpl_ready_percent = 0;
      core_cycles(100);
      stalled = 0;
      while (stalled < 2000) begin
        beats = beats_accepted;
        if (ingress.size() < 4) begin
          send(random.range(0, NUM_QUEUES - 1), random.range(129, 400));
        end
        core_cycles(1);
        stalled = beats_accepted == beats ? stalled + 1 : 0;
      end
      if (model.tags_claimed - model.tags_freed != TAGS) begin
        fail($sformatf("round %0d: admission stalled with %0d tags in use", round,
                       model.tags_claimed - model.tags_freed));
      end
      cpl_ready_percent = 100;
      wait_quiet($sformatf("every tag in use, round %0d", round));
    end

    // Write responses racing new segments of their packets
    send_random(200, NUM_QUEUES, 200, 1500);
    wait_quiet("responses racing segments");

    // Write data ready while the address channel stalls
    aw_ready_percent = 0;
    queue_random(24, NUM_QUEUES, 200, 3000);
    for (int i = 0; i < 8; i++) begin
      core_cycles(60);
      aw_ready_percent = 100 - aw_ready_percent;
    end
    aw_ready_percent = 100;
    wait_quiet("address channel stalled");
    defaults();

    latency_min = 1;
    latency_max = 600;
    cpl_ready_percent = 90;
    db_ready_percent = 90;
    send_random(400, NUM_QUEUES, 1, 2500);
    wait_quiet("random order");
    defaults();

    // Completions trickle out with every tag in use, and the packets waiting take each freed tag at
    // once, so tags are freed and given out again in many orders
    cpl_ready_percent = 0;
    stalled = 0;
    while (stalled < 2000) begin
      beats = beats_accepted;
      if (ingress.size() < 4) begin
        send(random.range(0, NUM_QUEUES - 1), random.range(1, 400));
      end
      core_cycles(1);
      stalled = beats_accepted == beats ? stalled + 1 : 0;
    end
    cpl_ready_percent = 30;
    send_random(600, NUM_QUEUES, 1, 400);
    cpl_ready_percent = 100;
  endtask

  // Random traffic with backpressure on every port, in both write-address modes of the host slave:
  // first in the mode that the run starts in (+aw_ready_with_w: AWREADY only beside WVALID), then
  // in the other
  task automatic stress_phase(int count);
    auto_queues[NUM_QUEUES - 1] = 0;
    core_cycles(400);
    send_mixed(count / 2, 3, 5);
    auto_queues[NUM_QUEUES - 1] = 1;
    send_mixed(count - count / 2, 3, 5);
  endtask

  task automatic run_stress();
    int count;
    bit with_w;
    count = 500;
    void'($value$plusargs("packets=%d", count));
    with_w = u_host.aw_ready_with_w;
    watchdog_ns = 400_000.0;
    ingress_gap_percent = 20;
    aw_ready_percent = 60;
    w_ready_percent = 70;
    db_ready_percent = 60;
    r_ready_percent = 60;
    cpl_ready_percent = 60;
    push_percent = 50;
    random_reads_percent = 3;
    header_read_bytes = 128;
    credit_delay_max = 30;
    latency_min = 1;
    latency_max = 500;
    write_error_percent = 2;
    buffer_length_min = 64;
    buffer_length_max = 3000;
    stress_phase(count);
    wait_quiet(with_w ? "stress with AWREADY beside WVALID" : "stress with AWREADY on its own");
    u_host.aw_ready_with_w = !with_w;
    stress_phase(count);
    u_host.aw_ready_with_w = with_w;
  endtask

  // Run selection
  initial begin
    string test;
    int seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(64'(seed) * 64'h1000_0000_01b3 + 64'(test.len()) + 64'(test.getc(0)));
    model = new();
    clear_counts();
    defaults();
    neighbours_reset();
    auto_queues = '0;
    first_core_packet = 0;
    first_core_read = 0;
    first_core_credit = 0;
    progress_mark = 0;
    progress_cycle = 0;
    ports_locked = 0;
    neighbours_running = 0;
    parser_running = 0;
    test_mode = 0;
    rst_core_n = 0;
    rst_ring_n = 0;
    $display("run %s, seed %0d, clk_core period %0.6f ns", test, seed, core_period_ns);

    #120;
    rst_core_n = 1;
    rst_ring_n = 1;
    core_in_reset = 0;
    ring_in_reset = 0;
    ring_cycles(2);

    if (test != "errors") begin
      auto_queues = '1;
    end
    case (test)
      "workload": run_workload();
      "doorbell": run_doorbell();
      "idle": run_idle();
      "quarter": run_quarter();
      "resets": run_resets();
      "errors": run_errors();
      "ring": run_ring();
      "drain": run_drain();
      "bist": run_bist();
      "order": run_order();
      "write_data_first": run_write_data_first();
      "stress": run_stress();
      default: fail($sformatf("no run named %s", test));
    endcase

    wait_quiet("end of run");
    check_counters("end of run");
    $display("checked %0d packets, %0d bursts, %0d header beats, %0d doorbell and %0d completion latencies",
             packets_sent, bursts_written, header_beats_checked, model.latency_checks_doorbell,
             model.latency_checks_completion);
    $display("BENCH PASS");
    $finish;
  end

endmodule
