// ===========================================================================
// dfu_power_window.sv : netlist activity over the bench's power window
// ===========================================================================

// The dump opens at the window's start and the run ends at its close, since
// the power tool takes the first and last times of the file as the period.
// The bench's own verdict therefore comes from a full run beforehand.
module dfu_power_window;

  timeunit 1ns;
  timeprecision 1ps;

  string path;
  real   start_ns;
  real   end_ns;

  initial begin
    if (!$value$plusargs("power_vcd=%s", path) || !$value$plusargs("power_start_ns=%f", start_ns)
        || !$value$plusargs("power_end_ns=%f", end_ns) || end_ns <= start_ns) begin
      $fatal(1, "POWER WINDOW: +power_vcd, +power_start_ns and +power_end_ns are needed, the end after the start");
    end

    #(start_ns);
    $dumpfile(path);
    // Level 2 holds the nets of dfu and the pins of each cell and macro.
    $dumpvars(2, dfu_tb.dut);
    $display("POWER WINDOW OPEN %0.1f", $realtime);

    #(end_ns - start_ns);
    $dumpflush;
    $display("POWER WINDOW CLOSED %0.1f", $realtime);
    $finish;
  end

endmodule
