// ===========================================================================
// fault.sv : unrequested bank enable, once in 500 cycles
// ===========================================================================

module dfu_enable_fault;

  // The data unit gate is opened as well, so that the bank sees a clock
  // edge with its enable high in idle cycles too.
  initial begin
    forever begin
      repeat (500) @(negedge dfu_tb.dut.core_clk);
      force dfu_tb.dut.u_clkrst.gen_core_gate[3].u_gate.enable = 1'b1;
      force dfu_tb.dut.u_data.g_bank[1].u_bank.ce = 1'b1;
      @(negedge dfu_tb.dut.core_clk);
      release dfu_tb.dut.u_clkrst.gen_core_gate[3].u_gate.enable;
      release dfu_tb.dut.u_data.g_bank[1].u_bank.ce;
    end
  end

endmodule
