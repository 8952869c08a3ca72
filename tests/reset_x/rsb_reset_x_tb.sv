`timescale 1ns/1ps
// Four-state start, both resets for their minimum length, then idle inputs and no unknown control output
module rsb_reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.941176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int SETTLE_CYCLES = 4;

  int idle_ns;
  int core_cycles_checked;
  int ring_cycles_checked;
  int unknown_samples;

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic core_checking;
  logic ring_checking;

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

  rsb dut (.*);

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ring = 1'b0;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // Idle inputs
  initial begin
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = '0;
    hw_awready = 1'b1;
    hw_wready = 1'b1;
    hw_bvalid = 1'b0;
    hw_bid = '0;
    hw_bresp = '0;
    db_ready = 1'b1;
    hdr_arvalid = 1'b0;
    hdr_araddr = '0;
    hdr_arlen = '0;
    hdr_rready = 1'b1;
    cr_valid = 1'b0;
    cr_slot = '0;
    cpl_ready = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    desc_queue = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Control outputs by clock
  int unknown_count[string];
  realtime first_unknown_ns[string];

  function automatic bit note(string name, logic value);
    if (!$isunknown(value)) begin
      return 1'b0;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown_ns[name] = $realtime;
    end
    unknown_count[name]++;
    return 1'b1;
  endfunction

  function automatic bit core_unknown();
    bit any;
    any = note("rx_tready", rx_tready);
    any |= note("hw_awvalid", hw_awvalid);
    any |= note("hw_wvalid", hw_wvalid);
    any |= note("hw_wlast", hw_wlast);
    any |= note("hw_bready", hw_bready);
    any |= note("db_valid", db_valid);
    any |= note("hdr_arready", hdr_arready);
    any |= note("hdr_rvalid", hdr_rvalid);
    any |= note("hdr_rlast", hdr_rlast);
    any |= note("cr_ready", cr_ready);
    any |= note("cpl_valid", cpl_valid);
    any |= note("desc_ready", desc_ready);
    any |= note("desc_credit_valid", desc_credit_valid);
    for (int chain = 0; chain < 7; chain++) begin
      any |= note($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
    return any;
  endfunction

  function automatic bit ring_unknown();
    bit any;
    any = note("ring_out_valid", ring_out_valid);
    any |= note("scan_out[7]", scan_out[7]);
    return any;
  endfunction

  // Samples at the falling edge, half a cycle after the outputs change
  always @(negedge clk_core) begin
    if (core_checking === 1'b1) begin
      core_cycles_checked++;
      if (core_unknown()) begin
        unknown_samples++;
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checking === 1'b1) begin
      ring_cycles_checked++;
      if (ring_unknown()) begin
        unknown_samples++;
      end
    end
  end

  // Both resets from the start, released together
  initial begin
    idle_ns = 3000;
    void'($value$plusargs("idle_ns=%d", idle_ns));
    core_cycles_checked = 0;
    ring_cycles_checked = 0;
    unknown_samples = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        core_checking = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk_ring);
        ring_checking = 1'b1;
      end
    join_none

    #(idle_ns);
    foreach (unknown_count[name]) begin
      $display("unknown output %s in %0d samples from %0.3f ns", name, unknown_count[name], first_unknown_ns[name]);
    end
    $display("FIGURE reset_x_unknown_outputs %0d", unknown_count.num());
    $display("FIGURE reset_x_core_cycles %0d", core_cycles_checked);
    $display("FIGURE reset_x_ring_cycles %0d", ring_cycles_checked);
    $display("FIGURE reset_x_unknown_samples %0d", unknown_samples);
    if (core_cycles_checked < 100 || ring_cycles_checked < 100) begin
      $error("too few cycles checked");
      $display("FAIL reset_x");
    end else if (unknown_samples != 0) begin
      $error("a control output was unknown after reset");
      $display("FAIL reset_x");
    end else begin
      $display("PASS reset_x");
    end
    $finish;
  end

endmodule
