// Reset synchronizer with a registered, active-high synchronous output
module rsb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic release_first;
  logic release_synced;
  logic release_register;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_first <= 1'b0;
      release_synced <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_synced <= release_first;
    end
  end

  always_ff @(posedge clk) begin
    release_register <= release_synced;
  end

  // Scan drives the reset straight from the port in test mode. The select is a kept cell, so
  // that case analysis on test_mode cuts the port off the reset in the functional mode.
  rsb_reset_select u_select (
    .test_mode(test_mode),
    .test_mode_n(~test_mode),
    .port_reset_n(reset_n),
    .released(release_register),
    .reset(reset)
  );

endmodule
