// Receive scatter buffer: top level
module rsb
  import rsb_pkg::*;
#(
  parameter int NUM_QUEUES = 8
) (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,

  // Ingress stream from the parser
  input  logic rx_tvalid,
  output logic rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic [63:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic [18:0] rx_tuser,

  // Host write master
  output logic hw_awvalid,
  input  logic hw_awready,
  output logic [5:0] hw_awid,
  output logic [63:0] hw_awaddr,
  output logic [7:0] hw_awlen,
  output logic hw_wvalid,
  input  logic hw_wready,
  output logic [511:0] hw_wdata,
  output logic [63:0] hw_wstrb,
  output logic hw_wlast,
  input  logic hw_bvalid,
  output logic hw_bready,
  input  logic [5:0] hw_bid,
  input  logic [1:0] hw_bresp,

  // Doorbell to the core cluster
  output logic db_valid,
  input  logic db_ready,
  output logic [63:0] db_data,

  // Header read slave
  input  logic hdr_arvalid,
  output logic hdr_arready,
  input  logic [12:0] hdr_araddr,
  input  logic [7:0] hdr_arlen,
  output logic hdr_rvalid,
  input  logic hdr_rready,
  output logic [255:0] hdr_rdata,
  output logic hdr_rlast,

  // Slot credit return
  input  logic cr_valid,
  output logic cr_ready,
  input  logic [5:0] cr_slot,

  // Completion to the core cluster
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [127:0] cpl_data,

  // Descriptor push and credit return
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  input  logic [4:0] desc_queue,
  output logic desc_credit_valid,
  output logic [4:0] desc_credit_queue,

  // Register ring
  input  logic ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic ring_out_valid,
  output logic [63:0] ring_out_data,

  // Scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_reset;
  logic ring_reset;

  rsb_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  rsb_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .reset_n(rst_ring_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // Handshake outputs
  // Each ready and valid output leaves through one AND gate with its domain's reset port, so
  // that it falls as the port falls, before the reset reaches the registers behind it, and no
  // transfer is taken while that logic is in reset. The same gate serves the test mode, whose
  // reset also comes from the port.
  logic rx_tready_unit;
  logic db_valid_unit;
  logic hdr_arready_unit;
  logic hdr_rvalid_unit;
  logic cr_ready_unit;
  logic desc_ready_unit;
  logic desc_credit_valid_unit;
  logic hw_awvalid_unit;
  logic hw_wvalid_unit;
  logic hw_bready_unit;
  logic cpl_valid_unit;
  logic ring_out_valid_unit;

  assign rx_tready = rx_tready_unit & rst_core_n;
  assign db_valid = db_valid_unit & rst_core_n;
  assign hdr_arready = hdr_arready_unit & rst_core_n;
  assign hdr_rvalid = hdr_rvalid_unit & rst_core_n;
  assign cr_ready = cr_ready_unit & rst_core_n;
  assign desc_ready = desc_ready_unit & rst_core_n;
  assign desc_credit_valid = desc_credit_valid_unit & rst_core_n;
  assign hw_awvalid = hw_awvalid_unit & rst_core_n;
  assign hw_wvalid = hw_wvalid_unit & rst_core_n;
  assign hw_bready = hw_bready_unit & rst_core_n;
  assign cpl_valid = cpl_valid_unit & rst_core_n;
  assign ring_out_valid = ring_out_valid_unit & rst_ring_n;

  // Unit clock gates next to the root
  logic bist_active;
  logic gate_force;
  logic splitter_enable;
  logic header_enable;
  logic staging_enable;
  logic chain_enable;
  logic dma_enable;
  logic scoreboard_enable;
  logic regs_enable;
  logic mbist_enable;
  logic splitter_clk;
  logic header_clk;
  logic staging_clk;
  logic chain_clk;
  logic dma_clk;
  logic scoreboard_clk;
  logic regs_clk;
  logic mbist_clk;

  assign gate_force = core_reset | bist_active;

  rsb_clock_gate u_splitter_gate (
    .clk(clk_core),
    .enable(splitter_enable | gate_force),
    .test_enable(scan_en),
    .gated_clk(splitter_clk)
  );

  rsb_clock_gate u_header_gate (
    .clk(clk_core),
    .enable(header_enable | gate_force),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  rsb_clock_gate u_staging_gate (
    .clk(clk_core),
    .enable(staging_enable | gate_force),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  rsb_clock_gate u_chain_gate (
    .clk(clk_core),
    .enable(chain_enable | gate_force),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  rsb_clock_gate u_dma_gate (
    .clk(clk_core),
    .enable(dma_enable | gate_force),
    .test_enable(scan_en),
    .gated_clk(dma_clk)
  );

  rsb_clock_gate u_scoreboard_gate (
    .clk(clk_core),
    .enable(scoreboard_enable | gate_force),
    .test_enable(scan_en),
    .gated_clk(scoreboard_clk)
  );

  rsb_clock_gate u_regs_gate (
    .clk(clk_core),
    .enable(regs_enable | gate_force),
    .test_enable(scan_en),
    .gated_clk(regs_clk)
  );

  rsb_clock_gate u_mbist_gate (
    .clk(clk_core),
    .enable(mbist_enable | gate_force),
    .test_enable(scan_en),
    .gated_clk(mbist_clk)
  );

  // Control from the register block
  logic drain;
  logic lock;
  logic flush;
  logic splitter_idle;
  logic header_idle;
  logic chain_empty;
  logic dma_idle;
  logic scoreboard_idle;

  // Splitter to header buffer
  logic slot_avail;
  logic [5:0] slot_next;
  logic slot_alloc;
  logic header_write;
  logic [5:0] header_slot;
  logic header_half;
  logic [511:0] header_data;
  logic doorbell_push;
  doorbell_t doorbell_data;

  // Splitter to scoreboard
  logic tag_avail;
  logic [6:0] tag_next;
  logic tag_alloc;
  logic [4:0] tag_queue;

  // Staging
  logic staging_write;
  logic [8:0] staging_write_addr;
  logic [511:0] staging_write_data;
  logic staging_read;
  logic [8:0] staging_read_addr;
  logic staging_read_grant;
  logic staging_read_valid;
  logic [511:0] staging_read_data;
  logic staging_release;
  logic [8:0] staging_release_beats;

  // Jobs
  logic job_valid;
  job_t job;
  logic job_credit;

  // Descriptors
  logic descriptor_request;
  logic [4:0] descriptor_queue;
  logic descriptor_request_ready;
  logic descriptor_valid;
  logic descriptor_empty;
  logic [63:0] descriptor_addr;
  logic [15:0] descriptor_length;

  // Write IDs and packet end
  logic id_avail;
  logic [5:0] id_next;
  logic segment_issue;
  logic [6:0] segment_tag;
  logic job_end_valid;
  context_t job_end_context;
  logic job_end_ready;

  // Events for the status counters
  logic event_packet;
  logic event_bad_queue;
  logic event_length_error;
  logic event_no_buffer;
  logic event_full_push;
  logic event_write_error;
  logic event_stray_b;
  logic event_stray_credit;
  logic event_completion;

  // Memory BIST
  bist_cmd_t bist_cmd_256;
  bist_cmd_t bist_cmd_128;
  bist_cmd_t bist_cmd_64;
  logic [13:0] bist_errors;
  logic bist_start;
  logic bist_done;
  logic bist_pass;
  logic [3:0] bist_fail_macro;
  logic [7:0] bist_fail_addr;

  rsb_splitter #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_splitter (
    .clk(splitter_clk),
    .reset(core_reset),
    .clock_enable(splitter_enable),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready_unit),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .stop(drain | lock),
    .idle(splitter_idle),
    .slot_avail(slot_avail),
    .slot_next(slot_next),
    .slot_alloc(slot_alloc),
    .header_write(header_write),
    .header_slot(header_slot),
    .header_half(header_half),
    .header_data(header_data),
    .doorbell_push(doorbell_push),
    .doorbell_data(doorbell_data),
    .tag_avail(tag_avail),
    .tag_next(tag_next),
    .tag_alloc(tag_alloc),
    .tag_queue(tag_queue),
    .staging_write(staging_write),
    .staging_addr(staging_write_addr),
    .staging_data(staging_write_data),
    .staging_release(staging_release),
    .staging_release_beats(staging_release_beats),
    .job_valid(job_valid),
    .job(job),
    .job_credit(job_credit),
    .event_packet(event_packet),
    .event_bad_queue(event_bad_queue),
    .event_length_error(event_length_error)
  );

  rsb_header_buffer u_header_buffer (
    .clk(header_clk),
    .reset(core_reset),
    .clock_enable(header_enable),
    .test_enable(scan_en),
    .slot_avail(slot_avail),
    .slot_next(slot_next),
    .slot_alloc(slot_alloc),
    .header_write(header_write),
    .header_slot(header_slot),
    .header_half(header_half),
    .header_data(header_data),
    .doorbell_push(doorbell_push),
    .doorbell_data(doorbell_data),
    .db_valid(db_valid_unit),
    .db_ready(db_ready),
    .db_data(db_data),
    .hdr_arvalid(hdr_arvalid),
    .hdr_arready(hdr_arready_unit),
    .hdr_araddr(hdr_araddr),
    .hdr_arlen(hdr_arlen),
    .hdr_rvalid(hdr_rvalid_unit),
    .hdr_rready(hdr_rready),
    .hdr_rdata(hdr_rdata),
    .hdr_rlast(hdr_rlast),
    .cr_valid(cr_valid),
    .cr_ready(cr_ready_unit),
    .cr_slot(cr_slot),
    .lock(lock),
    .idle(header_idle),
    .event_stray_credit(event_stray_credit),
    .bist_cmd(bist_cmd_64),
    .bist_error(bist_errors[12:9])
  );

  rsb_staging u_staging (
    .clk(staging_clk),
    .reset(core_reset),
    .clock_enable(staging_enable),
    .test_enable(scan_en),
    .write(staging_write),
    .write_addr(staging_write_addr),
    .write_data(staging_write_data),
    .read(staging_read),
    .read_addr(staging_read_addr),
    .read_grant(staging_read_grant),
    .read_valid(staging_read_valid),
    .read_data(staging_read_data),
    .bist_cmd(bist_cmd_256),
    .bist_error(bist_errors[7:0])
  );

  rsb_chain_walker #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_chain_walker (
    .clk(chain_clk),
    .reset(core_reset),
    .clock_enable(chain_enable),
    .test_enable(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready_unit),
    .desc_data(desc_data),
    .desc_queue(desc_queue),
    .desc_credit_valid(desc_credit_valid_unit),
    .desc_credit_queue(desc_credit_queue),
    .request_valid(descriptor_request),
    .request_queue(descriptor_queue),
    .request_ready(descriptor_request_ready),
    .response_valid(descriptor_valid),
    .response_empty(descriptor_empty),
    .response_addr(descriptor_addr),
    .response_length(descriptor_length),
    .stop(drain | lock),
    .flush(flush),
    .empty(chain_empty),
    .event_full_push(event_full_push),
    .bist_cmd(bist_cmd_256),
    .bist_error(bist_errors[8])
  );

  rsb_dma_writer u_dma_writer (
    .clk(dma_clk),
    .reset(core_reset),
    .clock_enable(dma_enable),
    .job_valid(job_valid),
    .job(job),
    .job_credit(job_credit),
    .staging_read(staging_read),
    .staging_read_addr(staging_read_addr),
    .staging_read_grant(staging_read_grant),
    .staging_read_valid(staging_read_valid),
    .staging_read_data(staging_read_data),
    .staging_release(staging_release),
    .staging_release_beats(staging_release_beats),
    .descriptor_request(descriptor_request),
    .descriptor_queue(descriptor_queue),
    .descriptor_request_ready(descriptor_request_ready),
    .descriptor_valid(descriptor_valid),
    .descriptor_empty(descriptor_empty),
    .descriptor_addr(descriptor_addr),
    .descriptor_length(descriptor_length),
    .id_avail(id_avail),
    .id_next(id_next),
    .segment_issue(segment_issue),
    .segment_tag(segment_tag),
    .job_end_valid(job_end_valid),
    .job_end_context(job_end_context),
    .job_end_ready(job_end_ready),
    .hw_awvalid(hw_awvalid_unit),
    .hw_awready(hw_awready),
    .hw_awid(hw_awid),
    .hw_awaddr(hw_awaddr),
    .hw_awlen(hw_awlen),
    .hw_wvalid(hw_wvalid_unit),
    .hw_wready(hw_wready),
    .hw_wdata(hw_wdata),
    .hw_wstrb(hw_wstrb),
    .hw_wlast(hw_wlast),
    .idle(dma_idle),
    .event_no_buffer(event_no_buffer)
  );

  rsb_scoreboard #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_scoreboard (
    .clk(scoreboard_clk),
    .reset(core_reset),
    .clock_enable(scoreboard_enable),
    .test_enable(scan_en),
    .tag_avail(tag_avail),
    .tag_next(tag_next),
    .tag_alloc(tag_alloc),
    .tag_queue(tag_queue),
    .id_avail(id_avail),
    .id_next(id_next),
    .segment_issue(segment_issue),
    .segment_tag(segment_tag),
    .job_end_valid(job_end_valid),
    .job_end_context(job_end_context),
    .job_end_ready(job_end_ready),
    .hw_bvalid(hw_bvalid),
    .hw_bready(hw_bready_unit),
    .hw_bid(hw_bid),
    .hw_bresp(hw_bresp),
    .cpl_valid(cpl_valid_unit),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .idle(scoreboard_idle),
    .event_write_error(event_write_error),
    .event_stray_b(event_stray_b),
    .event_completion(event_completion),
    .bist_cmd(bist_cmd_128),
    .bist_error(bist_errors[13])
  );

  // Register ring, register block and memory BIST
  logic access_request;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic access_ack;
  logic [31:0] access_rdata;
  logic access_error;

  rsb_ring_node u_ring_node (
    .clk(clk_ring),
    .reset(ring_reset),
    .core_reset(core_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid_unit),
    .ring_out_data(ring_out_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  rsb_core_regs #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_core_regs (
    .clk(regs_clk),
    .sync_clk(clk_core),
    .reset(core_reset),
    .ring_reset(ring_reset),
    .clock_enable(regs_enable),
    .access_request(access_request),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .drain(drain),
    .lock(lock),
    .flush(flush),
    .splitter_idle(splitter_idle),
    .header_idle(header_idle),
    .chain_empty(chain_empty),
    .dma_idle(dma_idle),
    .scoreboard_idle(scoreboard_idle),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail_macro(bist_fail_macro),
    .bist_fail_addr(bist_fail_addr),
    .event_packet(event_packet),
    .event_bad_queue(event_bad_queue),
    .event_length_error(event_length_error),
    .event_no_buffer(event_no_buffer),
    .event_full_push(event_full_push),
    .event_write_error(event_write_error),
    .event_stray_b(event_stray_b),
    .event_stray_credit(event_stray_credit),
    .event_completion(event_completion)
  );

  rsb_mbist u_mbist (
    .clk(mbist_clk),
    .reset(core_reset),
    .clock_enable(mbist_enable),
    .start(bist_start),
    .active(bist_active),
    .done(bist_done),
    .pass(bist_pass),
    .fail_macro(bist_fail_macro),
    .fail_addr(bist_fail_addr),
    .cmd_256(bist_cmd_256),
    .cmd_128(bist_cmd_128),
    .cmd_64(bist_cmd_64),
    .errors(bist_errors)
  );

  // Scan outputs
  // Layout stitches each chain's last flop onto its gate, which holds scan_out low outside shift.
  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan_out
    rsb_scan_out_gate u_gate (
      .scan_en(scan_en),
      .chain_out(1'b0),
      .scan_out(scan_out[chain])
    );
  end

endmodule
