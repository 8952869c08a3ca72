// Simulation model of the 256x256 single-port SRAM macro (fakeram7_256x256): ports as its
// abstract and timing view give them; read data after the rising clock edge of an enabled access
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  localparam int WIDTH = 256;
  localparam int DEPTH = 256;

  logic [WIDTH-1:0] mem [DEPTH];
  string instance_path;
  string fault_instance;
  bit fault_here;

  // Random start contents
  initial begin
    instance_path = $sformatf("%m");
    fault_instance = "";
    fault_here = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < WIDTH; j += 32) begin
        mem[i][j +: 32] = $urandom;
      end
    end
  end

  function automatic bit contains(string text, string fragment);
    for (int i = 0; i + fragment.len() <= text.len(); i++) begin
      if (text.substr(i, i + fragment.len() - 1) == fragment) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The instance match is redone only when the fault package changes
  function bit fault_applies();
    if (rsb_memory_fault_pkg::stuck_instance != fault_instance) begin
      fault_instance = rsb_memory_fault_pkg::stuck_instance;
      fault_here = fault_instance.len() > 0 && contains(instance_path, fault_instance);
    end
    return fault_here;
  endfunction

  function automatic logic [WIDTH-1:0] stored(int address);
    logic [WIDTH-1:0] word;
    word = mem[address];
    if (fault_applies() && address == rsb_memory_fault_pkg::stuck_address
        && rsb_memory_fault_pkg::stuck_bit >= 0 && rsb_memory_fault_pkg::stuck_bit < WIDTH) begin
      word[rsb_memory_fault_pkg::stuck_bit] = rsb_memory_fault_pkg::stuck_value;
    end
    return word;
  endfunction

  // Read old data on every enabled edge, write without merging
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= stored(int'(addr_in));
    end
  end

endmodule
