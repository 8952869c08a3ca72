`timescale 1ns/1ps
// Scan shift through every chain: a random pattern must leave each chain after its length
module rsb_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 20000;
  localparam real PERIOD_NS = 10.0;

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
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

  int length [CHAINS];
  bit invert [CHAINS];
  int window;
  int cycles;
  int failures;
  bit pattern [CHAINS][MAX_CYCLES];
  logic shifted [CHAINS][MAX_CYCLES];

  // Both clocks at the shift period, in phase
  initial begin
    clk_core = 1'b0;
    clk_ring = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_core = ~clk_core;
      clk_ring = ~clk_ring;
    end
  end

  // Functional inputs idle
  initial begin
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = '0;
    hw_awready = 1'b0;
    hw_wready = 1'b0;
    hw_bvalid = 1'b0;
    hw_bid = '0;
    hw_bresp = '0;
    db_ready = 1'b0;
    hdr_arvalid = 1'b0;
    hdr_araddr = '0;
    hdr_arlen = '0;
    hdr_rready = 1'b0;
    cr_valid = 1'b0;
    cr_slot = '0;
    cpl_ready = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    desc_queue = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Delay and polarity that best explain what left a chain
  function automatic void measure(int chain, output int best_delay, output bit best_invert, output int best_errors);
    best_delay = -1;
    best_invert = 1'b0;
    best_errors = window + 1;
    for (int delay = 1; delay + window <= cycles; delay++) begin
      int errors [2];
      errors[0] = 0;
      errors[1] = 0;
      for (int cycle = cycles - window; cycle < cycles; cycle++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (shifted[chain][cycle] !== (pattern[chain][cycle - delay + 1] ^ polarity[0])) begin
            errors[polarity]++;
          end
        end
      end
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (errors[polarity] < best_errors) begin
          best_errors = errors[polarity];
          best_delay = delay;
          best_invert = polarity[0];
        end
      end
      if (best_errors == 0) begin
        break;
      end
    end
  endfunction

  initial begin
    int longest;
    int seed;
    window = 200;
    void'($value$plusargs("window=%d", window));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + window;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than the bench holds: %0d cycles", cycles);
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1);
      end
    end

    // Shift mode, both resets inactive
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_in = '0;

    // Each input bit is set half a period before its edge, each output read half a period after
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk_core);
      #(PERIOD_NS / 2.0 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted[chain][cycle] = scan_out[chain];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit inverted;
      int errors;
      measure(chain, delay, inverted, errors);
      if (errors == 0) begin
        $display("FIGURE scan_chain%0d_length %0d", chain, delay);
      end else begin
        $display("FIGURE scan_chain%0d_length none", chain);
      end
      if (errors == 0 && delay == length[chain] && inverted == invert[chain]) begin
        $display("PASS scan_chain%0d: %0d flops, %s", chain, delay, inverted ? "inverted" : "true");
      end else if (errors == 0) begin
        $display("FAIL scan_chain%0d: the pattern left after %0d cycles %s, expected %0d %s", chain, delay,
                 inverted ? "inverted" : "true", length[chain], invert[chain] ? "inverted" : "true");
        failures++;
      end else begin
        $display("FAIL scan_chain%0d: no delay up to %0d cycles explains the output, %0d of %0d bits wrong at best",
                 chain, cycles - window, errors, window);
        failures++;
      end
    end
    $display("FIGURE scan_chains_failing %0d", failures);
    if (failures == 0) begin
      $display("PASS scan_shift");
    end else begin
      $error("%0d scan chains failed", failures);
      $display("FAIL scan_shift");
    end
    $finish;
  end

endmodule
