// ===========================================================================
// dfu_scan_tb.sv : scan shift through every chain
// ===========================================================================

`timescale 1ns/1ps

module dfu_scan_tb;

  localparam int  CHAINS      = 9;
  localparam int  LONGEST     = 4096;
  localparam int  PATTERN     = 256;
  localparam real SHIFT_NS    = 10.0;
  localparam int  REPORTED    = 3;

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > LONGEST) begin
        $display("FAIL  scan: no usable length for chain %0d", chain);
        $error("chain table incomplete");
        $finish;
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $display("FAIL  scan: no polarity for chain %0d", chain);
        $error("chain table incomplete");
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unit in scan shift
  // ---------------------------------------------------------------------------

  // Both clocks shift at 100 MHz, and the reset pins stay released, which in
  // scan mode keeps every synchronized reset inactive.
  logic       shift_clk = 1'b0;
  logic [8:0] scan_in   = '0;
  wire  [8:0] scan_out;

  always #(SHIFT_NS / 2.0) shift_clk = !shift_clk;

  dfu dut (
    .pref_valid     (1'b0),
    .pref_ready     (),
    .pref_data      (64'd0),
    .tex_valid      (1'b0),
    .tex_ready      (),
    .tex_data       (8'd0),
    .ureg_valid     (),
    .ureg_ready     (1'b1),
    .ureg_data      (),
    .miss_valid     (),
    .miss_ready     (1'b1),
    .miss_data      (),
    .fill_valid     (1'b0),
    .fill_id        (6'd0),
    .fill_data      (512'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (shift_clk),
    .ring_rst_n     (1'b1)
  );

  // ---------------------------------------------------------------------------
  // Shift sequence
  // ---------------------------------------------------------------------------

  // Every chain takes the same sequence: a flush of zeros and one of ones,
  // each as long as the longest chain, then 0110 1001 repeated, then zeros.
  function automatic bit sent(int position);
    if (position < longest) begin
      return 1'b0;
    end
    if (position < 2 * longest) begin
      return 1'b1;
    end
    if (position < 2 * longest + PATTERN) begin
      return 8'b0110_1001 >> (7 - (position - 2 * longest) % 8);
    end
    return 1'b0;
  endfunction

  logic seen [CHAINS][];
  int   cycles;

  initial begin
    #1;
    cycles = 3 * longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain] = new[cycles];
    end

    // Inputs change and outputs are read at the falling edge, so bit k,
    // driven there, comes out after the chain's length in rising edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain]     = sent(cycle);
      end
    end
    judge();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  // Where a chain fails, the delay and polarity that would explain what came
  // out are sought, to tell a wrong length from a broken link.
  function automatic string explain(int chain);
    for (int delay = 1; delay < 2 * longest; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int cycle = delay; cycle < cycles && fits; cycle++) begin
          if (seen[chain][cycle] !== (sent(cycle - delay) ^ polarity[0])) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          return $sformatf("the output fits %0d stages, %0s", delay, polarity ? "inverted" : "true");
        end
      end
    end
    return "no chain length fits the output";
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong   = 0;
      int checked = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        logic expected = sent(cycle - length[chain]) ^ invert[chain];
        checked++;
        if (seen[chain][cycle] !== expected) begin
          wrong++;
          if (wrong <= REPORTED) begin
            $display("SCAN  chain %0d: bit %0d came out as %b at shift %0d, %b expected",
                     chain, cycle - length[chain], seen[chain][cycle], cycle, expected);
          end
        end
      end
      if (wrong == 0) begin
        $display("PASS  chain %0d: %0d bits through %0d flip-flops, %0s at scan_out",
                 chain, checked, length[chain], invert[chain] ? "inverted" : "true");
      end else begin
        $display("FAIL  chain %0d: %0d of %0d bits wrong through %0d flip-flops; %0s",
                 chain, wrong, checked, length[chain], explain(chain));
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN CHECK PASSED: %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $display("SCAN CHECK FAILED: %0d chains", failed);
      $error("scan shift failed");
    end
  endtask

endmodule
