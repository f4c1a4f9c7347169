// ===========================================================================
// dfu_sync.v : two-flop synchronizer
// ===========================================================================

module dfu_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input              rst,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1_reg;
  reg [WIDTH-1:0] stage2_reg;

  always @(posedge clk) begin
    if (rst) begin
      stage1_reg <= {WIDTH{1'b0}};
      stage2_reg <= {WIDTH{1'b0}};
    end else begin
      stage1_reg <= d;
      stage2_reg <= stage1_reg;
    end
  end

  assign q = stage2_reg;

endmodule
