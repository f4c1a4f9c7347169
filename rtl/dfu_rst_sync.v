// ===========================================================================
// dfu_rst_sync.v : reset synchronizer, asynchronous assert
// ===========================================================================

module dfu_rst_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst
);

  reg stage1_reg;
  reg stage2_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_reg <= 1'b1;
      stage2_reg <= 1'b1;
    end else begin
      stage1_reg <= 1'b0;
      stage2_reg <= stage1_reg;
    end
  end

  // The reset pin drives the output directly in test mode, so that the
  // tester controls every synchronous reset.
  assign rst = scan_mode ? !rst_n : stage2_reg;

endmodule
