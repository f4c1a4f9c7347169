// ============================================================================
// dfu_tb.f : testbench sources in compile order
// ============================================================================

tb/macros/fakeram_256x128.v
tb/macros/fakeram7_64x21.v
tb/macros/fakeram7_64x256.v
tb/macros/fakeregfile_64x64.v
rtl/dfu_clkrst.v
rtl/dfu_data.v
rtl/dfu_decode.v
rtl/dfu_icg.v
rtl/dfu_issue.v
rtl/dfu_lookup.v
rtl/dfu_mbist.v
rtl/dfu_mshr.v
rtl/dfu_pfq.v
rtl/dfu_ring.v
rtl/dfu_rst_sync.v
rtl/dfu_sram_bank.v
rtl/dfu_sram_queue.v
rtl/dfu_sram_stage.v
rtl/dfu_sram_tag.v
rtl/dfu_stage.v
rtl/dfu_sync.v
rtl/dfu.v
model/dfu_model.sv
tb/dfu_tb.sv
