// ===========================================================================
// dfu_sram_queue.v : prefetch queue register file with BIST port
// ===========================================================================

module dfu_sram_queue (
  input         clk,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask,
  input         bist_active,
  input         bist_ce,
  input         bist_we,
  input  [7:0]  bist_addr,
  input         bist_wbit,
  input         bist_expect,
  output        bist_mismatch
);

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (bist_active ? bist_ce & !bist_we : ren),
    .raddr_in  (bist_active ? bist_addr[5:0] : raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (bist_active ? bist_ce & bist_we : wen),
    .waddr_in  (bist_active ? bist_addr[5:0] : waddr),
    .wdata_in  (bist_active ? {64{bist_wbit}} : wdata),
    .wmask_in  (bist_active ? {64{1'b1}} : wmask)
  );

  assign bist_mismatch = |(rdata ^ {64{bist_expect}});

endmodule
