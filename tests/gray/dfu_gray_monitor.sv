// ===========================================================================
// dfu_gray_monitor.sv : one-bit steps of the Gray-coded error counts
// ===========================================================================

// The registers are read into nine bits, so that the eight-bit codes of
// release 2.1 and the codes with a valid bit of release 2.2 both fit. An
// edge is skipped while either value is unknown or the ring is in reset,
// because the ring's synchronizers are held then and a code may be loaded
// in one step. The first edge after a skip only takes the values.
//
// A bit may reach the ring up to one core period late, so with a valid bit
// no Gray bit may change at the edge after the valid bit falls, nor at the
// edge before it rises. Either order could show the ring a count that never
// existed.
module dfu_gray_monitor;

  logic [8:0] fill_now;
  logic [8:0] issue_now;
  logic [8:0] fill_before;
  logic [8:0] issue_before;
  bit         compare      = 1'b0;
  longint     edges        = 0;
  longint     wide_steps   = 0;
  longint     close_steps  = 0;
  bit         fill_fell    = 1'b0;
  bit         fill_moved   = 1'b0;
  bit         issue_fell   = 1'b0;
  bit         issue_moved  = 1'b0;
  int         fill_resets  = 0;
  int         issue_resets = 0;

  // A code of nine bits counts only while its valid bit is set
  function automatic int gray_count(logic [8:0] code, int width);
    logic [7:0] count;
    if (width == 9 && !code[8]) return 0;
    count[7] = code[7];
    for (int index = 6; index >= 0; index--) count[index] = count[index+1] ^ code[index];
    return int'(count);
  endfunction

  function automatic void step(string name, int width, logic [8:0] old_code, logic [8:0] new_code,
                                ref bit fell, ref bit moved);
    bit gray_moved;
    if ($countones(old_code ^ new_code) > 1) begin
      wide_steps++;
      $display("GRAY FAIL %0t %0s %03h -> %03h", $realtime, name, old_code, new_code);
    end
    gray_moved = old_code[7:0] != new_code[7:0];
    if (width == 9 && fell && gray_moved) begin
      close_steps++;
      $display("GRAY FAIL %0t %0s Gray bit changed at the edge after the valid bit fell", $realtime, name);
    end
    if (width == 9 && moved && !old_code[8] && new_code[8]) begin
      close_steps++;
      $display("GRAY FAIL %0t %0s valid bit rose at the edge after a Gray bit changed", $realtime, name);
    end
    fell  = old_code[8] && !new_code[8];
    moved = gray_moved;
  endfunction

  // ---------------------------------------------------------------------------
  // Code changes at core_clk
  // ---------------------------------------------------------------------------

  always @(posedge dfu_tb.core_clk) begin
    fill_now  = dfu_tb.dut.u_ring.fill_gray_reg;
    issue_now = dfu_tb.dut.u_ring.issue_gray_reg;
    if ($isunknown({fill_now, issue_now}) || dfu_tb.dut.u_ring.ring_up_reg !== 1'b1) begin
      compare     = 1'b0;
      fill_fell   = 1'b0;
      fill_moved  = 1'b0;
      issue_fell  = 1'b0;
      issue_moved = 1'b0;
    end else begin
      if (compare) begin
        step("fill_gray_reg", $bits(dfu_tb.dut.u_ring.fill_gray_reg), fill_before, fill_now, fill_fell, fill_moved);
        step("issue_gray_reg", $bits(dfu_tb.dut.u_ring.issue_gray_reg), issue_before, issue_now, issue_fell,
             issue_moved);
        edges++;
      end
      fill_before  = fill_now;
      issue_before = issue_now;
      compare      = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core resets met with counts of 2 or more
  // ---------------------------------------------------------------------------

  always @(posedge dfu_tb.dut.core_rst) begin : reset_counts
    logic [8:0] fill_code;
    logic [8:0] issue_code;
    if (dfu_tb.dut.u_ring.ring_up_reg === 1'b1) begin
      fill_code  = dfu_tb.dut.u_ring.fill_gray_reg;
      issue_code = dfu_tb.dut.u_ring.issue_gray_reg;
      if (!$isunknown(fill_code) && gray_count(fill_code, $bits(dfu_tb.dut.u_ring.fill_gray_reg)) >= 2)
        fill_resets++;
      if (!$isunknown(issue_code) && gray_count(issue_code, $bits(dfu_tb.dut.u_ring.issue_gray_reg)) >= 2)
        issue_resets++;
    end
  end

  final begin
    if (fill_resets == 0) $display("GRAY FAIL no core reset met a count of 2 or more in fill_gray_reg");
    if (issue_resets == 0) $display("GRAY FAIL no core reset met a count of 2 or more in issue_gray_reg");
    if (wide_steps > 0)
      $display("GRAY FAIL %0d changes of more than one bit in %0d edges checked", wide_steps, edges);
    if (close_steps > 0)
      $display("GRAY FAIL %0d Gray bit changes next to a change of the valid bit in %0d edges checked", close_steps, edges);
    if (wide_steps == 0 && close_steps == 0 && fill_resets > 0 && issue_resets > 0)
      $display("GRAY PASS %0d core resets with counts of 2 or more, %0d edges checked",
               fill_resets < issue_resets ? fill_resets : issue_resets, edges);
  end

endmodule
