// ===========================================================================
// dfu_issue.v : texture issue, port readies and ureg output
// ===========================================================================

module dfu_issue (
  input          clk,
  input          rst,
  input          scan_en,
  input          core_rst_n,

  input          pref_valid,
  output         pref_ready,
  input          pref_can,
  input          hold_requests,

  input          tex_valid,
  output         tex_ready,
  input  [7:0]   tex_data,
  input          hold_issues,

  output         issue_valid,
  output [5:0]   issue_slot,
  output         issue_go,
  input          tex_block,

  input  [127:0] live,
  input  [63:0]  staged_res,
  input  [63:0]  staged_smp,
  input          write_res,
  input          write_smp,
  output         res_read,
  output         smp_read,
  output [5:0]   read_slot,
  input  [255:0] res_rdata,
  input  [255:0] smp_rdata,

  output         ureg_valid,
  input          ureg_ready,
  output [511:0] ureg_data,

  output         err_issue_inc,
  output         idle,
  output         active
);

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  reg       pref_ready_reg;
  reg       tex_ready_reg;
  reg       issue_valid_reg;
  reg [5:0] issue_slot_reg;
  reg       issue_res_reg;
  reg       issue_smp_reg;

  wire tex_accept = tex_valid && tex_ready_reg;

  wire issue_clk;

  dfu_icg u_issue_gate (
    .clk         (clk),
    .enable      (tex_accept || rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_slot_reg <= tex_data[5:0];
    issue_res_reg  <= tex_data[6];
    issue_smp_reg  <= tex_data[7];
  end

  // ---------------------------------------------------------------------------
  // Staging read
  // ---------------------------------------------------------------------------

  // A needed half is read when staged, waited for while live, and returned
  // as zero otherwise.
  wire staged_r = staged_res[issue_slot_reg];
  wire staged_s = staged_smp[issue_slot_reg];
  wire live_r   = live[{1'b0, issue_slot_reg}];
  wire live_s   = live[{1'b1, issue_slot_reg}];

  wire read_r   = issue_res_reg && staged_r;
  wire read_s   = issue_smp_reg && staged_s;
  wire wait_any = (issue_res_reg && !staged_r && live_r) || (issue_smp_reg && !staged_s && live_s);
  wire null_any = (issue_res_reg && !staged_r && !live_r) || (issue_smp_reg && !staged_s && !live_s);
  wire conflict = (read_r && write_res) || (read_s && write_smp);

  reg       flight_valid_reg;
  reg       flight_res_reg;
  reg       flight_smp_reg;
  reg       rd_valid_reg;
  reg       ureg_valid_reg;

  // The macro output is taken in the cycle after the read, so a read goes
  // only when the read data register is sure to be free then.
  wire room = !flight_valid_reg && (!rd_valid_reg || !ureg_valid_reg);
  wire go   = issue_valid_reg && !wait_any && !conflict && room;

  always @(posedge clk) begin
    if (rst) begin
      issue_valid_reg  <= 1'b0;
      flight_valid_reg <= 1'b0;
    end else begin
      issue_valid_reg  <= tex_accept || (issue_valid_reg && !go);
      flight_valid_reg <= go;
    end
    flight_res_reg <= read_r;
    flight_smp_reg <= read_s;
  end

  // ---------------------------------------------------------------------------
  // Read data and ureg registers
  // ---------------------------------------------------------------------------

  reg [511:0] rd_data_reg;
  reg [511:0] ureg_data_reg;

  wire ureg_load = !ureg_valid_reg || ureg_ready;

  always @(posedge clk) begin
    if (rst) begin
      rd_valid_reg   <= 1'b0;
      ureg_valid_reg <= 1'b0;
    end else begin
      rd_valid_reg <= flight_valid_reg || (rd_valid_reg && !ureg_load);
      if (ureg_load) begin
        ureg_valid_reg <= rd_valid_reg;
      end
    end
  end

  wire rd_clk;

  dfu_icg u_rd_gate (
    .clk         (clk),
    .enable      (flight_valid_reg || rst),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always @(posedge rd_clk) begin
    rd_data_reg[255:0]   <= flight_res_reg ? res_rdata : 256'd0;
    rd_data_reg[511:256] <= flight_smp_reg ? smp_rdata : 256'd0;
  end

  wire ureg_clk;

  dfu_icg u_ureg_gate (
    .clk         (clk),
    .enable      ((ureg_load && rd_valid_reg) || rst),
    .test_enable (scan_en),
    .gated_clk   (ureg_clk)
  );

  always @(posedge ureg_clk) begin
    ureg_data_reg <= rd_data_reg;
  end

  // ---------------------------------------------------------------------------
  // Port readies
  // ---------------------------------------------------------------------------

  // Both readies are cleared by the raw reset pin, so no transfer is taken
  // while the logic behind them is in reset. An issue waiting at the port
  // goes first, and since the issue register is full in the cycle after an
  // issue, the two ports alternate when both are busy. No issue is taken
  // while a request accepted before it may still be waiting to be applied.
  wire tex_ready_next  = !rst && !hold_issues && !tex_block && tex_valid && !tex_accept && (!issue_valid_reg || go);
  wire pref_ready_next = !rst && pref_can && !tex_ready_next;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pref_ready_reg <= 1'b0;
      tex_ready_reg  <= 1'b0;
    end else begin
      pref_ready_reg <= pref_ready_next;
      tex_ready_reg  <= tex_ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign pref_ready = pref_ready_reg;
  assign tex_ready  = tex_ready_reg;

  assign issue_valid = issue_valid_reg;
  assign issue_slot  = issue_slot_reg;
  assign issue_go    = go;

  assign res_read  = go && read_r;
  assign smp_read  = go && read_s;
  assign read_slot = issue_slot_reg;

  assign ureg_valid = ureg_valid_reg;
  assign ureg_data  = ureg_data_reg;

  assign err_issue_inc = go && null_any;

  assign idle = !issue_valid_reg && !flight_valid_reg && !rd_valid_reg && !ureg_valid_reg;

  // Readies settle with no valid at the port: tex_ready falls, and
  // pref_ready follows the hold from the ring.
  assign active = pref_valid
               || tex_valid
               || issue_valid_reg
               || flight_valid_reg
               || rd_valid_reg
               || ureg_valid_reg
               || tex_ready_reg
               || (pref_ready_reg == hold_requests);

endmodule
