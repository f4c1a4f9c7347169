// =============================================================================
// dfu_wrapper.v  Top that holds dfu for timing its views
// =============================================================================

module dfu_wrapper (
  pref_valid, pref_ready, pref_data, tex_valid, tex_ready, tex_data,
  ureg_valid, ureg_ready, ureg_data,
  miss_valid, miss_ready, miss_data, fill_valid, fill_id, fill_data,
  ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
  scan_en, scan_mode, scan_in, scan_out,
  core_clk, core_rst_n, ring_clk, ring_rst_n
);

  // West
  input          pref_valid;
  output         pref_ready;
  input  [63:0]  pref_data;
  input          tex_valid;
  output         tex_ready;
  input  [7:0]   tex_data;

  // East
  output         ureg_valid;
  input          ureg_ready;
  output [511:0] ureg_data;

  // North
  output         miss_valid;
  input          miss_ready;
  output [51:0]  miss_data;
  input          fill_valid;
  input  [5:0]   fill_id;
  input  [511:0] fill_data;

  // South
  input          ring_in_valid;
  input  [47:0]  ring_in_data;
  output         ring_out_valid;
  output [47:0]  ring_out_data;
  input          scan_en;
  input          scan_mode;
  input  [8:0]   scan_in;
  output [8:0]   scan_out;
  input          core_clk;
  input          core_rst_n;
  input          ring_clk;
  input          ring_rst_n;

  dfu u_dfu (
    .pref_valid     (pref_valid),
    .pref_ready     (pref_ready),
    .pref_data      (pref_data),
    .tex_valid      (tex_valid),
    .tex_ready      (tex_ready),
    .tex_data       (tex_data),
    .ureg_valid     (ureg_valid),
    .ureg_ready     (ureg_ready),
    .ureg_data      (ureg_data),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_data      (miss_data),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n)
  );

endmodule
