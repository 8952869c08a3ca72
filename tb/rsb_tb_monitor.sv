// Port rules that hold in every run: stable payloads, quiet outputs in reset, no unknown controls
module rsb_tb_monitor
  import rsb_ref_pkg::*;
  import rsb_tb_pkg::*;
(
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic rx_tready,
  input  logic hw_awvalid,
  input  logic hw_awready,
  input  logic [5:0] hw_awid,
  input  logic [63:0] hw_awaddr,
  input  logic [7:0] hw_awlen,
  input  logic hw_wvalid,
  input  logic hw_wready,
  input  logic [511:0] hw_wdata,
  input  logic [63:0] hw_wstrb,
  input  logic hw_wlast,
  input  logic hw_bready,
  input  logic db_valid,
  input  logic db_ready,
  input  logic [63:0] db_data,
  input  logic hdr_arready,
  input  logic hdr_rvalid,
  input  logic hdr_rready,
  input  logic [255:0] hdr_rdata,
  input  logic hdr_rlast,
  input  logic cr_ready,
  input  logic cpl_valid,
  input  logic cpl_ready,
  input  logic [127:0] cpl_data,
  input  logic desc_ready,
  input  logic desc_credit_valid,
  input  logic [4:0] desc_credit_queue,
  input  logic ring_out_valid,
  input  logic [63:0] ring_out_data
);

  // Outputs settle within this many cycles of their own clock after a reset edge
  localparam int RESET_SETTLE = 8;

  int core_reset_cycles;
  int core_run_cycles;
  int ring_reset_cycles;
  bit core_reset_seen;
  bit ring_reset_seen;

  // Words offered before the last edge
  logic aw_held;
  logic [77:0] aw_payload;
  logic w_held;
  logic [576:0] w_payload;
  logic db_held;
  logic [63:0] db_payload;
  logic r_held;
  logic [256:0] r_payload;
  logic cpl_held;
  logic [127:0] cpl_payload;

  // Write address and data order: a burst's first W beat never leads its AW
  longint aw_accepted;
  longint w_bursts_started;
  bit w_in_burst;

  initial begin
    core_reset_cycles = 0;
    core_run_cycles = 0;
    ring_reset_cycles = 0;
    core_reset_seen = 0;
    ring_reset_seen = 0;
    aw_held = 0;
    w_held = 0;
    db_held = 0;
    r_held = 0;
    cpl_held = 0;
    aw_payload = '0;
    w_payload = '0;
    db_payload = '0;
    r_payload = '0;
    cpl_payload = '0;
    aw_accepted = 0;
    w_bursts_started = 0;
    w_in_burst = 0;
  end

  function automatic void stable(string port, logic held, logic valid, logic [576:0] earlier,
                                 logic [576:0] present);
    if (held && valid !== 1'b1) begin
      fail($sformatf("%s: valid withdrawn before its transfer", port));
    end
    if (held && present !== earlier) begin
      fail($sformatf("%s: payload changed before its transfer", port));
    end
  endfunction

  function automatic void known(string port, logic [576:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown out of reset", port));
    end
  endfunction

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
      if (core_reset_cycles > RESET_SETTLE) begin
        core_reset_seen = 1;
        if ({rx_tready, hw_awvalid, hw_wvalid, hw_bready, db_valid, hdr_arready, hdr_rvalid, cr_ready,
             cpl_valid, desc_ready, desc_credit_valid} !== '0) begin
          fail($sformatf("core ready or valid output high in reset: %b",
                         {rx_tready, hw_awvalid, hw_wvalid, hw_bready, db_valid, hdr_arready, hdr_rvalid,
                          cr_ready, cpl_valid, desc_ready, desc_credit_valid}));
        end
      end
      aw_held = 0;
      w_held = 0;
      db_held = 0;
      r_held = 0;
      cpl_held = 0;
      aw_accepted = 0;
      w_bursts_started = 0;
      w_in_burst = 0;
    end
    else begin
      core_reset_cycles = 0;
      core_run_cycles++;
      if (core_reset_seen) begin
        // A word offered before the edge just past and not taken on it must still be there
        stable("hw_aw", aw_held && !hw_awready, hw_awvalid, 577'(aw_payload), 577'({hw_awid, hw_awaddr, hw_awlen}));
        stable("hw_w", w_held && !hw_wready, hw_wvalid, 577'(w_payload), {hw_wdata, hw_wstrb, hw_wlast});
        stable("db", db_held && !db_ready, db_valid, 577'(db_payload), 577'(db_data));
        stable("hdr_r", r_held && !hdr_rready, hdr_rvalid, 577'(r_payload), 577'({hdr_rdata, hdr_rlast}));
        stable("cpl", cpl_held && !cpl_ready, cpl_valid, 577'(cpl_payload), 577'(cpl_data));

        known("a ready or valid output", 577'({rx_tready, hw_awvalid, hw_wvalid, hw_bready, db_valid,
                                               hdr_arready, hdr_rvalid, cr_ready, cpl_valid, desc_ready,
                                               desc_credit_valid}));
        if (hw_awvalid) known("hw_aw payload", 577'({hw_awid, hw_awaddr, hw_awlen}));
        if (hw_wvalid) known("hw_wstrb or hw_wlast", 577'({hw_wstrb, hw_wlast}));
        if (db_valid) known("db_data", 577'(db_data));
        if (hdr_rvalid) known("hdr_rlast", 577'(hdr_rlast));
        if (cpl_valid) known("cpl_data", 577'(cpl_data));
        if (desc_credit_valid) known("desc_credit_queue", 577'(desc_credit_queue));
        if (core_run_cycles > RESET_SETTLE && hw_bready !== 1'b1) begin
          fail("hw_bready low out of reset");
        end
      end

      // Transfers on the edge just past
      if (aw_held && hw_awready) begin
        aw_accepted++;
      end
      if (w_held && hw_wready) begin
        if (!w_in_burst) begin
          w_bursts_started++;
        end
        w_in_burst = !w_payload[0];
      end
      if (w_bursts_started > aw_accepted) begin
        fail($sformatf("hw_w: burst %0d started before its AW, %0d AWs accepted", w_bursts_started,
                       aw_accepted));
      end

      aw_held = hw_awvalid;
      aw_payload = {hw_awid, hw_awaddr, hw_awlen};
      w_held = hw_wvalid;
      w_payload = {hw_wdata, hw_wstrb, hw_wlast};
      db_held = db_valid;
      db_payload = db_data;
      r_held = hdr_rvalid;
      r_payload = {hdr_rdata, hdr_rlast};
      cpl_held = cpl_valid;
      cpl_payload = cpl_data;
    end
  end

  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_reset_cycles++;
      if (ring_reset_cycles > RESET_SETTLE) begin
        ring_reset_seen = 1;
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid high in ring reset");
        end
      end
    end
    else begin
      ring_reset_cycles = 0;
      if (ring_reset_seen) begin
        known("ring_out_valid", 577'(ring_out_valid));
        if (ring_out_valid) known("ring_out_data", 577'(ring_out_data));
      end
    end
  end

endmodule
