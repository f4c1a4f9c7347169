// ===========================================================================
// dfu_clkrst.v : reset synchronizers and unit clock gates
// ===========================================================================

module dfu_clkrst (
  input        core_clk,
  input        ring_clk,
  input        core_rst_n,
  input        ring_rst_n,
  input        scan_en,
  input        scan_mode,
  input  [8:0] core_unit_active,
  input  [8:0] gate_force,
  input        ring_unit_active,
  output [8:0] core_unit_clk,
  output       ring_unit_clk,
  output       core_rst,
  output       ring_rst
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  dfu_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  dfu_rst_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // ---------------------------------------------------------------------------
  // Unit clock gates
  // ---------------------------------------------------------------------------

  // A synchronized reset holds every gate of its domain open, so that the
  // synchronous resets reach the flops behind them.
  genvar unit;
  generate
    for (unit = 0; unit < 9; unit = unit + 1) begin : gen_core_gate
      dfu_icg u_gate (
        .clk         (core_clk),
        .enable      (core_unit_active[unit] | core_rst | gate_force[unit]),
        .test_enable (scan_en),
        .gated_clk   (core_unit_clk[unit])
      );
    end
  endgenerate

  dfu_icg u_ring_gate (
    .clk         (ring_clk),
    .enable      (ring_unit_active | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (ring_unit_clk)
  );

endmodule
