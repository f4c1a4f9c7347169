// ===========================================================================
// fakeram7_64x21.v : tag way macro, behavioural model
// ===========================================================================

module fakeram7_64x21 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [5:0]  addr_in,
  input      [20:0] wd_in,
  output reg [20:0] rd_out
);

  reg [20:0] memory [0:63];

  // Read before write; the output holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
