// ===========================================================================
// dfu_enable_monitor.sv : SRAM enables seen at each macro's clock
// ===========================================================================

// A macro counts as enabled in a cycle when an enable pin is high, or
// unknown, at a rising edge of its own clock pin. Each such edge is printed
// as one line, which the enable check reads with the bench's power window:
//   ENABLE <time ps> <macro> <rule>
// where the rule is r (read), f (fill), u (neither), b (BIST), s (core in
// reset), x (enable unknown) or - (no rule for that macro).
module dfu_enable_monitor;

  localparam int MACROS = 11;

  string names [MACROS] = '{
    "u_pfq.u_queue",
    "u_lookup.g_tag[0]", "u_lookup.g_tag[1]", "u_lookup.g_tag[2]", "u_lookup.g_tag[3]",
    "u_data.g_bank[0]", "u_data.g_bank[1]", "u_data.g_bank[2]", "u_data.g_bank[3]",
    "u_stage.u_res", "u_stage.u_smp"
  };

  initial begin
    foreach (names[index]) begin
      $display("ENABLE MACRO %0s", names[index]);
    end
  end

  final begin
    $display("ENABLE END %0t", $realtime);
  end

  function automatic void enabled(int index, logic enable, string rule);
    if (enable === 1'b0) begin
      return;
    end
    if (dfu_tb.dut.core_rst !== 1'b0) begin
      rule = "s";
    end else if (enable !== 1'b1) begin
      rule = "x";
    end
    $display("ENABLE %0d %0s %0s", longint'($realtime * 1000.0), names[index], rule);
  endfunction

  // ---------------------------------------------------------------------------
  // Prefetch queue, tags and staging
  // ---------------------------------------------------------------------------

  always @(posedge dfu_tb.dut.u_pfq.u_queue.u_ram.rclk) begin
    enabled(0, dfu_tb.dut.u_pfq.u_queue.u_ram.ren_in | dfu_tb.dut.u_pfq.u_queue.u_ram.wen_in, "-");
  end

  always @(posedge dfu_tb.dut.u_lookup.g_tag[0].u_tag.u_ram.clk) enabled(1, dfu_tb.dut.u_lookup.g_tag[0].u_tag.u_ram.ce_in, "-");
  always @(posedge dfu_tb.dut.u_lookup.g_tag[1].u_tag.u_ram.clk) enabled(2, dfu_tb.dut.u_lookup.g_tag[1].u_tag.u_ram.ce_in, "-");
  always @(posedge dfu_tb.dut.u_lookup.g_tag[2].u_tag.u_ram.clk) enabled(3, dfu_tb.dut.u_lookup.g_tag[2].u_tag.u_ram.ce_in, "-");
  always @(posedge dfu_tb.dut.u_lookup.g_tag[3].u_tag.u_ram.clk) enabled(4, dfu_tb.dut.u_lookup.g_tag[3].u_tag.u_ram.ce_in, "-");

  always @(posedge dfu_tb.dut.u_stage.u_res.u_ram.clk) enabled(9, dfu_tb.dut.u_stage.u_res.u_ram.ce_in, "-");
  always @(posedge dfu_tb.dut.u_stage.u_smp.u_ram.clk) enabled(10, dfu_tb.dut.u_stage.u_smp.u_ram.ce_in, "-");

  // ---------------------------------------------------------------------------
  // Data banks
  // ---------------------------------------------------------------------------

  // A resource reads the two banks of its half of the line, a sampler the
  // bank of its slice, and a fill writes all four.
  function automatic string bank_rule(int bank, logic write);
    logic read_request;
    read_request = dfu_tb.dut.u_data.bank_read
                && (dfu_tb.dut.u_data.d_kind ? dfu_tb.dut.u_data.d_slice == bank
                                             : dfu_tb.dut.u_data.d_slice[1] == bank[1]);
    if (dfu_tb.dut.u_data.bist_active !== 1'b0) begin
      return "b";
    end
    if (write === 1'b1 && dfu_tb.dut.u_data.fill_write === 1'b1) begin
      return "f";
    end
    if (write === 1'b0 && read_request === 1'b1) begin
      return "r";
    end
    return "u";
  endfunction

  always @(posedge dfu_tb.dut.u_data.g_bank[0].u_bank.u_ram.clk)
    enabled(5, dfu_tb.dut.u_data.g_bank[0].u_bank.u_ram.ce_in, bank_rule(0, dfu_tb.dut.u_data.g_bank[0].u_bank.u_ram.we_in));
  always @(posedge dfu_tb.dut.u_data.g_bank[1].u_bank.u_ram.clk)
    enabled(6, dfu_tb.dut.u_data.g_bank[1].u_bank.u_ram.ce_in, bank_rule(1, dfu_tb.dut.u_data.g_bank[1].u_bank.u_ram.we_in));
  always @(posedge dfu_tb.dut.u_data.g_bank[2].u_bank.u_ram.clk)
    enabled(7, dfu_tb.dut.u_data.g_bank[2].u_bank.u_ram.ce_in, bank_rule(2, dfu_tb.dut.u_data.g_bank[2].u_bank.u_ram.we_in));
  always @(posedge dfu_tb.dut.u_data.g_bank[3].u_bank.u_ram.clk)
    enabled(8, dfu_tb.dut.u_data.g_bank[3].u_bank.u_ram.ce_in, bank_rule(3, dfu_tb.dut.u_data.g_bank[3].u_bank.u_ram.we_in));

endmodule
