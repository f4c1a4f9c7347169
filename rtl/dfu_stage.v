// ===========================================================================
// dfu_stage.v : staging memories and staged bits
// ===========================================================================

module dfu_stage (
  input          clk,
  input          rst,

  input          dec_valid,
  input          dec_kind,
  input  [5:0]   dec_slot,
  input  [255:0] dec_data,

  input          kill_valid,
  input          kill_kind,
  input  [5:0]   kill_slot,
  input          clear_valid,
  input          clear_kind,
  input  [5:0]   clear_slot,
  input          clear_staged,

  input          request_valid,
  input          issue_valid,
  input          res_read,
  input          smp_read,
  input  [5:0]   read_slot,
  output         write_res,
  output         write_smp,
  output [63:0]  staged_res,
  output [63:0]  staged_smp,
  output [255:0] res_rdata,
  output [255:0] smp_rdata,

  output         active,

  input          bist_active,
  input  [1:0]   bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_wbit,
  input          bist_expect,
  output [1:0]   bist_mismatch
);

  // ---------------------------------------------------------------------------
  // Staging writes
  // ---------------------------------------------------------------------------

  // The decoder output is dropped here when a kill names it in the same
  // cycle, since the decoder only clears its own stages.
  wire write_any = dec_valid && !(kill_valid && (kill_slot == dec_slot) && (kill_kind == dec_kind));

  assign write_res = write_any && !dec_kind;
  assign write_smp = write_any && dec_kind;

  dfu_sram_stage u_res (
    .clk           (clk),
    .ce            (write_res || res_read),
    .we            (write_res),
    .addr          (write_res ? dec_slot : read_slot),
    .wdata         (dec_data),
    .rdata         (res_rdata),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce[0]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  dfu_sram_stage u_smp (
    .clk           (clk),
    .ce            (write_smp || smp_read),
    .we            (write_smp),
    .addr          (write_smp ? dec_slot : read_slot),
    .wdata         (dec_data),
    .rdata         (smp_rdata),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce[1]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  // ---------------------------------------------------------------------------
  // Staged bits
  // ---------------------------------------------------------------------------

  // A new request clears its bit in the cycle it is taken, and the clear
  // wins over a write of the old descriptor in that cycle.
  reg [63:0] staged_res_reg;
  reg [63:0] staged_smp_reg;

  wire [63:0] write_onehot = 64'd1 << dec_slot;
  wire [63:0] clear_onehot = 64'd1 << clear_slot;
  wire        clear_res    = clear_valid && !clear_kind;
  wire        clear_smp    = clear_valid && clear_kind;

  always @(posedge clk) begin
    if (rst || clear_staged) begin
      staged_res_reg <= 64'd0;
      staged_smp_reg <= 64'd0;
    end else begin
      staged_res_reg <= (staged_res_reg | (write_res ? write_onehot : 64'd0)) & ~(clear_res ? clear_onehot : 64'd0);
      staged_smp_reg <= (staged_smp_reg | (write_smp ? write_onehot : 64'd0)) & ~(clear_smp ? clear_onehot : 64'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign staged_res = staged_res_reg;
  assign staged_smp = staged_smp_reg;

  assign active = dec_valid
               || request_valid
               || clear_staged
               || issue_valid
               || bist_active;

endmodule
