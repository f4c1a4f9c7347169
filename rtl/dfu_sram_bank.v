// ===========================================================================
// dfu_sram_bank.v : data bank macro with BIST port
// ===========================================================================

module dfu_sram_bank (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata,
  input          bist_active,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_wbit,
  input          bist_expect,
  output         bist_mismatch
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (bist_active ? bist_ce : ce),
    .we_in   (bist_active ? bist_we : we),
    .addr_in (bist_active ? bist_addr[7:0] : addr),
    .wd_in   (bist_active ? {128{bist_wbit}} : wdata),
    .rd_out  (rdata)
  );

  assign bist_mismatch = |(rdata ^ {128{bist_expect}});

endmodule
