// Host memory: AXI4 write slave with out-of-order responses
module rsb_tb_host
  import rsb_ref_pkg::*;
  import rsb_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic awvalid,
  output logic awready,
  input  logic [5:0] awid,
  input  logic [63:0] awaddr,
  input  logic [7:0] awlen,
  input  logic wvalid,
  output logic wready,
  input  logic [511:0] wdata,
  input  logic [63:0] wstrb,
  input  logic wlast,
  output logic bvalid,
  input  logic bready,
  output logic [5:0] bid,
  output logic [1:0] bresp
);

  // Bursts whose W beats are still to come, and responses waiting for their time
  int burst_id[$];
  bit [1:0] burst_response[$];
  longint due_cycle[$];
  int due_id[$];
  bit [1:0] due_response[$];

  logic aw_seen;
  logic [5:0] awid_seen;
  logic [63:0] awaddr_seen;
  logic [7:0] awlen_seen;
  logic w_seen;
  logic [511:0] wdata_seen;
  logic [63:0] wstrb_seen;
  logic wlast_seen;
  logic bready_seen;

  // WVALID mode (+aw_ready_with_w): the address channel is ready only beside write data
  bit aw_ready_with_w;
  int aw_with_w_percent;

  initial begin
    aw_ready_with_w = $test$plusargs("aw_ready_with_w");
    aw_with_w_percent = 60;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    aw_seen = 0;
    w_seen = 0;
    bready_seen = 0;
    awid_seen = '0;
    awaddr_seen = '0;
    awlen_seen = '0;
    wdata_seen = '0;
    wstrb_seen = '0;
    wlast_seen = 0;
  end

  function automatic bit [1:0] success();
    return random.chance(10) ? 2'b01 : 2'b00;
  endfunction

  function automatic bit [1:0] failure();
    return random.chance(50) ? 2'b10 : 2'b11;
  endfunction

  // Earliest response whose time has come
  function automatic int next_due();
    int best;
    best = -1;
    foreach (due_cycle[i]) begin
      if (due_cycle[i] <= core_cycle + 1 && (best < 0 || due_cycle[i] < due_cycle[best])) begin
        best = i;
      end
    end
    return best;
  endfunction

  function automatic bit id_in_use(int id);
    if (model.id_packet[id] != null) begin
      return 1;
    end
    foreach (due_id[i]) begin
      if (due_id[i] == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic address_ready();
    if (!aw_ready_with_w) begin
      return random.chance(aw_ready_percent);
    end
    if (wvalid !== 1'b1) begin
      return 0;
    end
    return random.chance(aw_ready_percent * aw_with_w_percent / 100);
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      burst_id.delete();
      burst_response.delete();
      due_cycle.delete();
      due_id.delete();
      due_response.delete();
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      aw_seen = 0;
      w_seen = 0;
      bready_seen = 0;
    end
    else begin
      // Address
      if (aw_seen && awready) begin
        rsb_packet packet;
        int segment;
        bit [1:0] response;
        packet = model.on_aw(core_cycle, int'(awid_seen), awaddr_seen, int'(awlen_seen), segment);
        if (trace) begin
          $display("%0d: AW id %0d address %h length %0d, segment %0d of %s", core_cycle, awid_seen, awaddr_seen,
                   awlen_seen, segment, packet == null ? "no packet" : packet.name());
        end
        response = success();
        if (packet != null && packet.sequence_number == error_sequence && segment == error_segment) begin
          response = failure();
        end
        else if (random.chance(write_error_percent)) begin
          response = failure();
        end
        burst_id.push_back(int'(awid_seen));
        burst_response.push_back(response);
      end

      // Data
      if (w_seen && wready) begin
        model.on_w(core_cycle, wdata_seen, wstrb_seen, wlast_seen);
        if (wlast_seen && burst_id.size() > 0) begin
          due_cycle.push_back(core_cycle + longint'(random.range(latency_min, latency_max)));
          due_id.push_back(burst_id.pop_front());
          due_response.push_back(burst_response.pop_front());
          bursts_written++;
        end
      end

      // Response
      if (bvalid && bready_seen) begin
        model.on_b(core_cycle, int'(bid), bresp);
        bvalid <= 0;
      end
      if (!bvalid || bready_seen) begin
        int pick;
        pick = next_due();
        if (pick >= 0) begin
          bvalid <= 1;
          bid <= 6'(due_id[pick]);
          bresp <= due_response[pick];
          due_cycle.delete(pick);
          due_id.delete(pick);
          due_response.delete(pick);
        end
        else if (stray_b_pending > 0 && burst_id.size() == 0) begin
          int id;
          id = random.range(0, WRITE_IDS - 1);
          if (!id_in_use(id)) begin
            bvalid <= 1;
            bid <= 6'(id);
            bresp <= 2'(stray_b_response);
            stray_b_pending--;
          end
        end
        else begin
          bvalid <= 0;
        end
      end
      responses_pending = due_cycle.size() + burst_id.size() + int'(bvalid);

      // Ready for the next edge. A burst's first beat is taken with its address at the earliest,
      // though the block may offer it before.
      begin
        logic address_next;
        logic data_next;
        address_next = address_ready();
        data_next = random.chance(w_ready_percent);
        if (wvalid === 1'b1 && burst_id.size() == 0 && !(awvalid === 1'b1 && address_next)) begin
          data_next = 0;
        end
        awready <= address_next;
        wready <= data_next;
      end
      aw_seen = awvalid;
      awid_seen = awid;
      awaddr_seen = awaddr;
      awlen_seen = awlen;
      w_seen = wvalid;
      wdata_seen = wdata;
      wstrb_seen = wstrb;
      wlast_seen = wlast;
      bready_seen = bready;
    end
  end

  // A reset port takes every ready and valid output low as it falls, which can be after the falling
  // edge where they were sampled. In core reset they are sampled again at the rising edge, before it
  // takes effect, so that a transfer counts only if the block took it.
  always @(posedge clk) begin
    if (core_in_reset) begin
      aw_seen = aw_seen & awvalid;
      w_seen = w_seen & wvalid;
      bready_seen = bready_seen & bready;
    end
  end

endmodule
