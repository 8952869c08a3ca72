`timescale 1ns/1ps
// Testbench run with the block's switching activity recorded over one window of it
module rsb_power_top;

  rsb_tb bench ();

  realtime from_ns;
  realtime to_ns;
  string activity_file;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_file=%s", activity_file)) begin
      if (to_ns <= from_ns) begin
        $fatal(1, "empty power window %0.1f to %0.1f ns", from_ns, to_ns);
      end
      #(from_ns);
      $dumpfile(activity_file);
      // Activity is read by cell pin, so the cell models' ports must be in the file too
      $dumpvars(0, bench.dut);
      $display("power window opened at %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $display("power window closed at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
