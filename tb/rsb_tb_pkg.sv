// Testbench state shared by the agents and the runs
package rsb_tb_pkg;
  import rsb_ref_pkg::*;

  // Own generator, so that runs repeat whatever a simulator does to $urandom
  class rsb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [511:0] beat();
      bit [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32 * i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  rsb_model model;
  bit trace;
  rsb_random random;
  longint core_cycle;
  longint ring_cycle;
  bit core_in_reset;
  bit ring_in_reset;

  // Parser
  rsb_packet ingress[$];
  int ingress_gap_percent;
  int ingress_packet_gap;
  int packets_sent;
  longint beats_accepted;
  longint first_beat_cycle;
  longint last_beat_cycle;
  bit parser_busy;

  // Host memory
  int aw_ready_percent;
  int w_ready_percent;
  int latency_min;
  int latency_max;
  int write_error_percent;
  int error_sequence;
  int error_segment;
  int stray_b_pending;
  int stray_b_response;
  int responses_pending;
  int bursts_written;

  // Core cluster
  int db_ready_percent;
  int header_read_bytes;
  int r_ready_percent;
  int credit_delay_min;
  int credit_delay_max;
  int cpl_ready_percent;
  int random_reads_percent;
  int stray_credits[$];
  int extra_reads[$];
  int slots_held;
  longint doorbells_taken;
  longint first_doorbell_cycle;
  longint last_doorbell_cycle;
  longint header_beats_checked;

  // Descriptor pusher
  bit [NUM_QUEUES-1:0] auto_queues;
  int push_percent;
  int buffer_length_min;
  int buffer_length_max;
  bit buffer_odd;
  int pusher_credits[32];
  bit [132:0] forced_pushes[$];
  int pushes_done;

  function automatic void fail(string message);
    $display("[%0t] core cycle %0d, ring cycle %0d: %s", $time, core_cycle, ring_cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // Every count from zero, whatever a simulator fills variables with
  function automatic void clear_counts();
    core_cycle = 0;
    ring_cycle = 0;
    core_in_reset = 1;
    ring_in_reset = 1;
    packets_sent = 0;
    beats_accepted = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    parser_busy = 0;
    stray_b_pending = 0;
    responses_pending = 0;
    bursts_written = 0;
    slots_held = 0;
    doorbells_taken = 0;
    first_doorbell_cycle = -1;
    last_doorbell_cycle = -1;
    header_beats_checked = 0;
    pushes_done = 0;
  endfunction

  // Knobs back to the plain, fast setting
  function automatic void defaults();
    ingress_gap_percent = 0;
    ingress_packet_gap = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    latency_min = 20;
    latency_max = 60;
    write_error_percent = 0;
    error_sequence = -1;
    error_segment = -1;
    stray_b_response = 0;
    db_ready_percent = 100;
    header_read_bytes = 0;
    r_ready_percent = 100;
    credit_delay_min = 1;
    credit_delay_max = 4;
    cpl_ready_percent = 100;
    random_reads_percent = 0;
    auto_queues = '1;
    push_percent = 100;
    buffer_length_min = 2048;
    buffer_length_max = 4096;
    buffer_odd = 1;
  endfunction

  // Parser-side counters and queues after a reset of the neighbours
  function automatic void neighbours_reset();
    ingress.delete();
    stray_credits.delete();
    extra_reads.delete();
    forced_pushes.delete();
    stray_b_pending = 0;
    for (int q = 0; q < 32; q++) begin
      pusher_credits[q] = q < NUM_QUEUES ? ENTRIES : 0;
    end
  endfunction

  // A packet of sent_length bytes with a TUSER length of its own
  function automatic rsb_packet make_packet(int queue, int tuser_length, int sent_length);
    rsb_packet packet;
    int beats;
    int tail;
    beats = (sent_length + 63) / 64;
    packet = new(packets_sent, 5'(queue), tuser_length, beats);
    packets_sent++;
    for (int i = 0; i < beats; i++) begin
      packet.beat_data[i] = random.beat();
      packet.beat_keep[i] = '1;
    end
    tail = sent_length % 64;
    if (tail != 0) begin
      packet.beat_keep[beats - 1] = (64'd1 << tail) - 1;
    end
    packet.finish();
    return packet;
  endfunction

  function automatic void send(int queue, int length);
    ingress.push_back(make_packet(queue, length, length));
  endfunction

  function automatic void send_mismatched(int queue, int tuser_length, int sent_length);
    ingress.push_back(make_packet(queue, tuser_length, sent_length));
  endfunction

  function automatic void push_descriptor(int queue, bit [63:0] address, int length);
    forced_pushes.push_back({5'(queue), 48'd0, 16'(length), address});
  endfunction

endpackage
