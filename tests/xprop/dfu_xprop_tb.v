// ===========================================================================
// dfu_xprop_tb.v : control outputs known after reset
// ===========================================================================

`timescale 1ns/1ps

module dfu_xprop_tb;

  localparam real CORE_PERIOD_NS    = 0.909;
  localparam real RING_PERIOD_NS    = 5.0;
  localparam      CORE_RESET_CYCLES = 8;
  localparam real RING_RESET_NS     = 40.0;
  localparam      RUN_CYCLES        = 800;
  localparam      REPORTED          = 5;

  // ---------------------------------------------------------------------------
  // Clocks and idle inputs
  // ---------------------------------------------------------------------------

  reg core_clk   = 1'b0;
  reg ring_clk   = 1'b0;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  // The ring clock starts out of phase with the core clock.
  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = !ring_clk;
  end

  wire         pref_ready;
  wire         tex_ready;
  wire         ureg_valid;
  wire [511:0] ureg_data;
  wire         miss_valid;
  wire [51:0]  miss_data;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  wire [8:0]   scan_out;

  dfu dut (
    .pref_valid     (1'b0),
    .pref_ready     (pref_ready),
    .pref_data      (64'd0),
    .tex_valid      (1'b0),
    .tex_ready      (tex_ready),
    .tex_data       (8'd0),
    .ureg_valid     (ureg_valid),
    .ureg_ready     (1'b1),
    .ureg_data      (ureg_data),
    .miss_valid     (miss_valid),
    .miss_ready     (1'b1),
    .miss_data      (miss_data),
    .fill_valid     (1'b0),
    .fill_id        (6'd0),
    .fill_data      (512'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // +core_reset_x and +ring_reset_x drive that reset pin to X in place of 0.
  reg core_released = 1'b0;
  reg ring_released = 1'b0;
  reg [8*16-1:0] view;

  initial begin
    if (!$value$plusargs("view=%s", view)) begin
      view = "design";
    end
    #2.0;
    core_rst_n = $test$plusargs("core_reset_x") ? 1'bx : 1'b0;
    ring_rst_n = $test$plusargs("ring_reset_x") ? 1'bx : 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.2;
        core_rst_n    = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(RING_RESET_NS);
        ring_rst_n    = 1'b1;
        ring_released = 1'b1;
      end
    join
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  integer samples  = 0;
  integer unknowns = 0;

  task check;
    input [8*16-1:0] name;
    input [8:0]      value;
    begin
      if (^value === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= REPORTED) begin
          $display("XPROP %0s = %b at %0.3f ns", name, value, $realtime);
        end
      end
    end
  endtask

  // Outputs are sampled at the falling core edge, away from the edges that
  // move them.
  always @(negedge core_clk) begin
    if (core_released) begin
      samples = samples + 1;
      check("pref_ready", {8'd0, pref_ready});
      check("tex_ready", {8'd0, tex_ready});
      check("ureg_valid", {8'd0, ureg_valid});
      check("miss_valid", {8'd0, miss_valid});
      check("scan_out", scan_out);
    end
    if (ring_released) begin
      check("ring_out_valid", {8'd0, ring_out_valid});
    end
  end

  initial begin
    wait (core_released && ring_released);
    repeat (RUN_CYCLES) @(posedge core_clk);
    if (unknowns == 0 && samples > 0) begin
      $display("PASS  xprop %0s: control outputs known in all %0d core cycles after reset", view, samples);
    end else begin
      $display("FAIL  xprop %0s: %0d unknown samples of control outputs in %0d core cycles after reset",
               view, unknowns, samples);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
