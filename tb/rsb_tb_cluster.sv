// Core cluster: takes doorbells, reads headers, returns slots and takes completions
module rsb_tb_cluster
  import rsb_ref_pkg::*;
  import rsb_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic db_valid,
  output logic db_ready,
  input  logic [63:0] db_data,
  output logic hdr_arvalid,
  input  logic hdr_arready,
  output logic [12:0] hdr_araddr,
  output logic [7:0] hdr_arlen,
  input  logic hdr_rvalid,
  output logic hdr_rready,
  input  logic [255:0] hdr_rdata,
  input  logic hdr_rlast,
  output logic cr_valid,
  input  logic cr_ready,
  output logic [5:0] cr_slot,
  input  logic cpl_valid,
  output logic cpl_ready,
  input  logic [127:0] cpl_data
);

  // Reads to issue: address, beats minus one, slot to return after it or -1
  int read_address[$];
  int read_length[$];
  int read_slot[$];

  // Reads issued, in order, with the packet each slot held when the read was issued
  int burst_address[$];
  int burst_beats[$];
  int burst_slot[$];
  rsb_packet burst_packet[$];
  int burst_beat;

  // Credits to return
  longint credit_due[$];
  int credit_slot[$];

  logic db_seen;
  logic [63:0] db_data_seen;
  logic arready_seen;
  logic r_seen;
  logic [255:0] rdata_seen;
  logic rlast_seen;
  logic cr_ready_seen;
  logic cpl_seen;
  logic [127:0] cpl_data_seen;

  initial begin
    db_ready = 0;
    hdr_arvalid = 0;
    hdr_araddr = '0;
    hdr_arlen = '0;
    hdr_rready = 0;
    cr_valid = 0;
    cr_slot = '0;
    cpl_ready = 0;
    db_seen = 0;
    db_data_seen = '0;
    arready_seen = 0;
    r_seen = 0;
    rdata_seen = '0;
    rlast_seen = 0;
    cr_ready_seen = 0;
    cpl_seen = 0;
    cpl_data_seen = '0;
    burst_beat = 0;
  end

  function automatic void return_slot(int slot);
    credit_due.push_back(core_cycle + longint'(random.range(credit_delay_min, credit_delay_max)));
    credit_slot.push_back(slot);
  endfunction

  // Compare one read beat with the header that the slot held when the read was issued
  function automatic void check_read_beat();
    int address;
    int slot;
    int offset;
    int expected;
    rsb_packet packet;
    address = (burst_address[0] + 32 * burst_beat) % 8192;
    slot = address / 128;
    offset = address % 128;
    if (rlast_seen !== (burst_beat == burst_beats[0] - 1)) begin
      model.error($sformatf("header read of %0d beats from %h: RLAST %b on beat %0d, edge %0d", burst_beats[0],
                            burst_address[0], rlast_seen, burst_beat, core_cycle));
    end
    packet = model.slot_packet[slot];
    if (slot == burst_slot[0] && packet != null && packet == burst_packet[0]) begin
      for (int i = 0; i < 32; i++) begin
        expected = model.header_byte(slot, offset + i);
        if (expected >= 0 && rdata_seen[8 * i +: 8] !== 8'(expected)) begin
          model.error($sformatf("header read of slot %0d byte %0d on edge %0d: %h, %s has %h", slot,
                                offset + i, core_cycle, rdata_seen[8 * i +: 8], packet.name(), 8'(expected)));
          break;
        end
      end
      header_beats_checked++;
    end
    burst_beat++;
    if (burst_beat == burst_beats[0]) begin
      if (burst_slot[0] >= 0) begin
        return_slot(burst_slot[0]);
      end
      void'(burst_address.pop_front());
      void'(burst_beats.pop_front());
      void'(burst_slot.pop_front());
      void'(burst_packet.pop_front());
      burst_beat = 0;
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      read_address.delete();
      read_length.delete();
      read_slot.delete();
      burst_address.delete();
      burst_beats.delete();
      burst_slot.delete();
      burst_packet.delete();
      credit_due.delete();
      credit_slot.delete();
      burst_beat = 0;
      db_ready <= 0;
      hdr_arvalid <= 0;
      hdr_rready <= 0;
      cr_valid <= 0;
      cpl_ready <= 0;
      db_seen = 0;
      arready_seen = 0;
      r_seen = 0;
      cr_ready_seen = 0;
      cpl_seen = 0;
      slots_held = 0;
    end
    else begin
      // Transfers on the edge just past
      if (db_seen && db_ready) begin
        rsb_packet packet;
        packet = model.on_doorbell_taken(core_cycle, db_data_seen);
        doorbells_taken++;
        if (first_doorbell_cycle < 0) begin
          first_doorbell_cycle = core_cycle;
        end
        last_doorbell_cycle = core_cycle;
        slots_held++;
        if (header_read_bytes > 0) begin
          read_address.push_back(128 * int'(db_data_seen[5:0]));
          read_length.push_back((header_read_bytes + 31) / 32 - 1);
          read_slot.push_back(int'(db_data_seen[5:0]));
        end
        else begin
          return_slot(int'(db_data_seen[5:0]));
        end
      end
      if (hdr_arvalid && arready_seen) begin
        int slot;
        slot = read_slot.pop_front();
        burst_address.push_back(int'(hdr_araddr) & ~31);
        burst_beats.push_back(int'(hdr_arlen) + 1);
        burst_slot.push_back(slot);
        burst_packet.push_back(slot >= 0 ? model.slot_packet[slot] : null);
        void'(read_address.pop_front());
        void'(read_length.pop_front());
      end
      if (r_seen && hdr_rready) begin
        if (burst_address.size() == 0) begin
          model.error($sformatf("header read beat on edge %0d with no read issued", core_cycle));
        end
        else begin
          check_read_beat();
        end
      end
      if (cr_valid && cr_ready_seen) begin
        if (model.slot_packet[cr_slot] != null) begin
          slots_held--;
        end
        model.on_slot_credit(core_cycle, int'(cr_slot));
      end
      if (cpl_seen && cpl_ready) begin
        model.on_completion_taken(core_cycle, cpl_data_seen);
      end

      // New words offered on the edge just past
      if (db_valid && !(db_seen && !db_ready)) begin
        model.on_doorbell_seen(core_cycle, db_data);
      end
      if (cpl_valid && !(cpl_seen && !cpl_ready)) begin
        if (trace) begin
          $display("%0d: completion %h", core_cycle, cpl_data);
        end
        model.on_completion_seen(core_cycle, cpl_data);
      end

      // Header read address
      while (extra_reads.size() > 0) begin
        int read;
        // A value above 8191 carries hdr_arlen + 1 above the address
        read = extra_reads.pop_front();
        read_address.push_back(read % 8192);
        read_length.push_back(read >= 8192 ? read / 8192 - 1 : random.range(0, 3));
        read_slot.push_back(-1);
      end
      if (random.chance(random_reads_percent)) begin
        read_address.push_back(random.range(0, 8191));
        read_length.push_back(random.range(0, 3));
        read_slot.push_back(-1);
      end
      if (!(hdr_arvalid && !arready_seen)) begin
        if (read_address.size() > 0) begin
          hdr_arvalid <= 1;
          hdr_araddr <= 13'(read_address[0]);
          hdr_arlen <= 8'(read_length[0]);
        end
        else begin
          hdr_arvalid <= 0;
        end
      end

      // Slot credits
      if (!(cr_valid && !cr_ready_seen)) begin
        int pick;
        pick = -1;
        foreach (credit_due[i]) begin
          if (credit_due[i] <= core_cycle && pick < 0) begin
            pick = i;
          end
        end
        if (stray_credits.size() > 0) begin
          cr_valid <= 1;
          cr_slot <= 6'(stray_credits.pop_front());
        end
        else if (pick >= 0) begin
          cr_valid <= 1;
          cr_slot <= 6'(credit_slot[pick]);
          credit_due.delete(pick);
          credit_slot.delete(pick);
        end
        else begin
          cr_valid <= 0;
        end
      end

      db_ready <= random.chance(db_ready_percent);
      hdr_rready <= random.chance(r_ready_percent);
      cpl_ready <= random.chance(cpl_ready_percent);
      db_seen = db_valid;
      db_data_seen = db_data;
      arready_seen = hdr_arready;
      r_seen = hdr_rvalid;
      rdata_seen = hdr_rdata;
      rlast_seen = hdr_rlast;
      cr_ready_seen = cr_ready;
      cpl_seen = cpl_valid;
      cpl_data_seen = cpl_data;
    end
  end

  // A reset port takes every ready and valid output low as it falls, which can be after the falling
  // edge where they were sampled. In core reset they are sampled again at the rising edge, before it
  // takes effect, so that a transfer counts only if the block took it.
  always @(posedge clk) begin
    if (core_in_reset) begin
      db_seen = db_seen & db_valid;
      arready_seen = arready_seen & hdr_arready;
      r_seen = r_seen & hdr_rvalid;
      cr_ready_seen = cr_ready_seen & cr_ready;
      cpl_seen = cpl_seen & cpl_valid;
    end
  end

endmodule
