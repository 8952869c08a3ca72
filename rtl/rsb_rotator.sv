// Byte rotator of the DMA writer. It combines two consecutive staged beats into one host-aligned
// beat: output lane i takes lane i - offset of the current beat when i >= offset, and lane
// i - offset + 64 of the previous beat otherwise. The funnel shift runs as six byte-shift levels,
// three in each of two pipeline stages, and every group of eight lanes has its own copy of the
// shift amount to keep the select fanout low.
module rsb_rotator (
  input  logic clk,
  input  logic advance,
  input  logic [5:0] offset,
  input  logic [511:8] previous_beat,
  input  logic [511:0] current_beat,
  output logic [511:0] aligned_beat
);

  localparam int FIRST_GROUPS = 12;
  localparam int SECOND_GROUPS = 9;

  logic [7:0] joined [127];
  logic [7:0] level5 [95];
  logic [7:0] level4 [79];
  logic [7:0] level3 [71];
  logic [7:0] stage [71];
  logic [7:0] level2 [67];
  logic [7:0] level1 [65];
  logic [2:0] first_amount [FIRST_GROUPS];
  logic [2:0] pending_amount;
  logic [2:0] second_amount [SECOND_GROUPS];

  // Shift amount copies for the first stage
  // We store 63 - offset, the funnel position of output lane 0 in the joined beats.
  for (genvar g = 0; g < FIRST_GROUPS; g++) begin : g_first_amount
    always_ff @(posedge clk) begin
      if (advance) begin
        first_amount[g] <= ~offset[5:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pending_amount <= ~offset[2:0];
    end
  end

  // Joined beats, previous lanes 1 to 63 below current lanes 0 to 63
  for (genvar j = 0; j < 127; j++) begin : g_joined
    if (j < 63) begin : g_previous
      assign joined[j] = previous_beat[8 * (j + 1) +: 8];
    end else begin : g_current
      assign joined[j] = current_beat[8 * (j - 63) +: 8];
    end
  end

  // First stage, shifts of 32, 16 and 8 lanes
  for (genvar j = 0; j < 95; j++) begin : g_level5
    assign level5[j] = first_amount[j / 8][2] ? joined[j + 32] : joined[j];
  end

  for (genvar j = 0; j < 79; j++) begin : g_level4
    assign level4[j] = first_amount[j / 8][1] ? level5[j + 16] : level5[j];
  end

  for (genvar j = 0; j < 71; j++) begin : g_level3
    assign level3[j] = first_amount[j / 8][0] ? level4[j + 8] : level4[j];
  end

  for (genvar j = 0; j < 71; j++) begin : g_stage
    always_ff @(posedge clk) begin
      if (advance) begin
        stage[j] <= level3[j];
      end
    end
  end

  // Shift amount copies for the second stage
  for (genvar g = 0; g < SECOND_GROUPS; g++) begin : g_second_amount
    always_ff @(posedge clk) begin
      if (advance) begin
        second_amount[g] <= pending_amount;
      end
    end
  end

  // Second stage, shifts of 4, 2 and 1 lanes
  for (genvar j = 0; j < 67; j++) begin : g_level2
    assign level2[j] = second_amount[j / 8][2] ? stage[j + 4] : stage[j];
  end

  for (genvar j = 0; j < 65; j++) begin : g_level1
    assign level1[j] = second_amount[j / 8][1] ? level2[j + 2] : level2[j];
  end

  for (genvar j = 0; j < 64; j++) begin : g_level0
    assign aligned_beat[8 * j +: 8] = second_amount[j / 8][0] ? level1[j + 1] : level1[j];
  end

endmodule
