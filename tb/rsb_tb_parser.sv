// Parser: sends the packets queued in the bench package
module rsb_tb_parser
  import rsb_ref_pkg::*;
  import rsb_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic tvalid,
  input  logic tready,
  output logic [511:0] tdata,
  output logic [63:0] tkeep,
  output logic tlast,
  output logic [18:0] tuser
);

  rsb_packet packet;
  int beat;
  int gap;
  logic ready_seen;

  initial begin
    packet = null;
    beat = 0;
    gap = 0;
    ready_seen = 0;
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tuser = '0;
  end

  // Inputs change on the falling edge, and a beat moves on the rising edge where both were high
  always @(negedge clk) begin
    if (!rst_n) begin
      packet = null;
      beat = 0;
      gap = 0;
      ready_seen = 0;
      tvalid <= 0;
      parser_busy = 0;
    end
    else begin
      // Once its second beat is in, a packet is admitted and takes a beat every cycle
      if (tvalid && !ready_seen && beat >= 2) begin
        fail($sformatf("rx_tready low for beat %0d of %s on edge %0d", beat, packet.name(), core_cycle));
      end

      if (tvalid && ready_seen) begin
        model.on_beat(core_cycle, packet, beat);
        beats_accepted++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = core_cycle;
        end
        last_beat_cycle = core_cycle;
        beat++;
        if (beat == packet.beats()) begin
          packet = null;
          beat = 0;
          gap = ingress_packet_gap;
        end
      end

      if (tvalid && !ready_seen) begin
        tvalid <= 1;
      end
      else if (gap > 0) begin
        gap--;
        tvalid <= 0;
      end
      else begin
        if (packet == null && ingress.size() > 0) begin
          packet = ingress.pop_front();
          beat = 0;
        end
        if (packet == null || random.chance(ingress_gap_percent)) begin
          tvalid <= 0;
        end
        else begin
          tvalid <= 1;
          tdata <= packet.beat_data[beat];
          tkeep <= packet.beat_keep[beat];
          tlast <= beat == packet.beats() - 1;
          tuser <= beat == 0 ? {packet.queue, 14'(packet.tuser_length)} : 19'(random.next());
        end
      end
      parser_busy = packet != null || ingress.size() > 0;
      ready_seen = tready;
    end
  end

endmodule
