// Descriptor pusher with one credit counter per queue
module rsb_tb_pusher
  import rsb_ref_pkg::*;
  import rsb_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic desc_valid,
  input  logic desc_ready,
  output logic [127:0] desc_data,
  output logic [4:0] desc_queue,
  input  logic desc_credit_valid,
  input  logic [4:0] desc_credit_queue
);

  logic ready_seen;
  int next_queue;

  initial begin
    desc_valid = 0;
    desc_data = '0;
    desc_queue = '0;
    ready_seen = 0;
    next_queue = 0;
  end

  function automatic bit [127:0] random_descriptor();
    bit [63:0] address;
    int length;
    address = {24'd0, random.next(), 8'(random.next())};
    if (buffer_odd) begin
      address[0] = 1'b1;
    end
    length = random.range(buffer_length_min, buffer_length_max);
    return {16'(random.next()), 32'(random.next()), 16'(length), address};
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      desc_valid <= 0;
      ready_seen = 0;
    end
    else begin
      // A credit is spent when the push is taken
      if (desc_valid && ready_seen) begin
        model.on_push(core_cycle, int'(desc_queue), desc_data);
        pushes_done++;
        if (pusher_credits[desc_queue] > 0) begin
          pusher_credits[desc_queue]--;
        end
      end

      // Credits come back one a cycle
      if (desc_credit_valid) begin
        model.on_descriptor_credit(core_cycle, int'(desc_credit_queue));
        pusher_credits[desc_credit_queue]++;
        if (pusher_credits[desc_credit_queue] > ENTRIES) begin
          model.error($sformatf("queue %0d: pusher holds %0d credits after edge %0d, more than %0d",
                                desc_credit_queue, pusher_credits[desc_credit_queue], core_cycle, ENTRIES));
        end
      end

      if (!(desc_valid && !ready_seen)) begin
        desc_valid <= 0;
        if (forced_pushes.size() > 0) begin
          bit [132:0] push;
          push = forced_pushes.pop_front();
          desc_valid <= 1;
          desc_queue <= push[132:128];
          desc_data <= push[127:0];
        end
        else if (random.chance(push_percent)) begin
          for (int i = 0; i < NUM_QUEUES; i++) begin
            int queue;
            queue = (next_queue + i) % NUM_QUEUES;
            if (auto_queues[queue] && pusher_credits[queue] > 0) begin
              desc_valid <= 1;
              desc_queue <= 5'(queue);
              desc_data <= random_descriptor();
              next_queue = queue + 1;
              break;
            end
          end
        end
      end
      ready_seen = desc_ready;
    end
  end

endmodule
