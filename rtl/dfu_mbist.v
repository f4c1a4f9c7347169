// ===========================================================================
// dfu_mbist.v : March C- test of the eleven macros
// ===========================================================================

module dfu_mbist (
  input         clk,
  input         rst,
  input         start,
  output        done,
  output        fail,
  output [3:0]  fail_macro,
  output        bist_active,
  output [10:0] bist_ce,
  output        bist_we,
  output [7:0]  bist_addr,
  output        bist_wbit,
  output        bist_expect,
  input  [10:0] bist_mismatch,
  output        busy
);

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------

  // 0 up or down (w0)
  // 1 up   (r0, w1)
  // 2 up   (r1, w0)
  // 3 down (r0, w1)
  // 4 down (r1, w0)
  // 5 up or down (r0)
  localparam [2:0] ELEMENT_LAST = 3'd5;

  reg        active_reg;
  reg        run_reg;
  reg [10:0] select_reg;
  reg [2:0]  element_reg;
  reg        phase_reg;
  reg [7:0]  address_reg;
  reg [10:0] check_reg;
  reg        expect_reg;
  reg [10:0] mismatch_reg;
  reg        finish1_reg;
  reg        finish2_reg;
  reg        done_reg;
  reg        fail_reg;
  reg [3:0]  fail_macro_reg;

  // ---------------------------------------------------------------------------
  // Current operation
  // ---------------------------------------------------------------------------

  wire read_op     = (element_reg == ELEMENT_LAST) || ((element_reg != 3'd0) && !phase_reg);
  wire write_value = (element_reg == 3'd1) || (element_reg == 3'd3);
  wire read_value  = (element_reg == 3'd2) || (element_reg == 3'd4);
  wire descending  = (element_reg == 3'd3) || (element_reg == 3'd4);
  wire bank_macro  = |select_reg[8:5];

  wire [7:0] last_address = bank_macro ? 8'd255 : 8'd63;
  wire       at_end       = descending ? (address_reg == 8'd0) : (address_reg == last_address);
  wire       step         = (element_reg == 3'd0) || (element_reg == ELEMENT_LAST) || phase_reg;
  wire [2:0] next_element = element_reg + 3'd1;
  wire       next_down    = (next_element == 3'd3) || (next_element == 3'd4);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (start && !active_reg) begin
      select_reg  <= 11'd1;
      element_reg <= 3'd0;
      phase_reg   <= 1'b0;
      address_reg <= 8'd0;
    end else if (run_reg) begin
      if (element_reg != 3'd0 && element_reg != ELEMENT_LAST) begin
        phase_reg <= !phase_reg;
      end
      if (step && at_end && element_reg == ELEMENT_LAST) begin
        select_reg  <= {select_reg[9:0], 1'b0};
        element_reg <= 3'd0;
        address_reg <= 8'd0;
      end else if (step && at_end) begin
        element_reg <= next_element;
        address_reg <= next_down ? last_address : 8'd0;
      end else if (step && descending) begin
        address_reg <= address_reg - 8'd1;
      end else if (step) begin
        address_reg <= address_reg + 8'd1;
      end
    end
  end

  wire last_op = step && at_end && element_reg == ELEMENT_LAST && select_reg[10];

  always @(posedge clk) begin
    if (rst) begin
      active_reg  <= 1'b0;
      run_reg     <= 1'b0;
      finish1_reg <= 1'b0;
      finish2_reg <= 1'b0;
      done_reg    <= 1'b0;
    end else begin
      if (start && !active_reg) begin
        active_reg <= 1'b1;
      end else if (finish2_reg) begin
        active_reg <= 1'b0;
      end
      if (start && !active_reg) begin
        run_reg <= 1'b1;
      end else if (run_reg && last_op) begin
        run_reg <= 1'b0;
      end
      finish1_reg <= run_reg && last_op;
      finish2_reg <= finish1_reg;
      done_reg    <= finish2_reg;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // Read data leaves the macro in the cycle after the read, so the expected
  // value and the macro select are delayed by one cycle, and the mismatch is
  // registered before it is judged.
  always @(posedge clk) begin
    if (rst) begin
      check_reg    <= 11'd0;
      mismatch_reg <= 11'd0;
    end else begin
      check_reg    <= select_reg & {11{run_reg && read_op}};
      mismatch_reg <= bist_mismatch & check_reg;
    end
  end

  always @(posedge clk) begin
    if (run_reg && read_op) begin
      expect_reg <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  reg [3:0] mismatch_macro;
  integer   macro;

  always @(*) begin
    mismatch_macro = 4'd0;
    for (macro = 0; macro < 11; macro = macro + 1) begin
      if (mismatch_reg[macro]) begin
        mismatch_macro = macro[3:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fail_reg       <= 1'b0;
      fail_macro_reg <= 4'd0;
    end else if (start && !active_reg) begin
      fail_reg       <= 1'b0;
      fail_macro_reg <= 4'd0;
    end else if (|mismatch_reg && !fail_reg) begin
      fail_reg       <= 1'b1;
      fail_macro_reg <= mismatch_macro;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign bist_active = active_reg;
  assign bist_ce     = select_reg & {11{run_reg}};
  assign bist_we     = !read_op;
  assign bist_addr   = address_reg;
  assign bist_wbit   = write_value;
  assign bist_expect = expect_reg;
  assign done        = done_reg;
  assign fail        = fail_reg;
  assign fail_macro  = fail_macro_reg;
  assign busy        = active_reg || done_reg;

endmodule
