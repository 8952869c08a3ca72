// Register slice with a registered ready on both sides
module rsb_dma_slice #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic out_load;
  logic in_take;

  assign in_ready = ~skid_valid;
  assign in_take = in_valid & ~skid_valid;
  assign out_load = ~out_valid | out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | in_take;
      skid_valid <= 1'b0;
    end else if (in_take) begin
      skid_valid <= 1'b1;
    end
  end

  // Data
  // The skid register loads whenever it is free, so that its enable does not depend on out_ready.
  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
