// ===========================================================================
// dfu_sram_stage.v : staging macro with BIST port
// ===========================================================================

module dfu_sram_stage (
  input          clk,
  input          ce,
  input          we,
  input  [5:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata,
  input          bist_active,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_wbit,
  input          bist_expect,
  output         bist_mismatch
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (bist_active ? bist_ce : ce),
    .we_in   (bist_active ? bist_we : we),
    .addr_in (bist_active ? bist_addr[5:0] : addr),
    .wd_in   (bist_active ? {256{bist_wbit}} : wdata),
    .rd_out  (rdata)
  );

  assign bist_mismatch = |(rdata ^ {256{bist_expect}});

endmodule
