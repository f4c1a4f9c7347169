// ===========================================================================
// dfu_data.v : fill register, data banks and slice select
// ===========================================================================

module dfu_data (
  input          clk,
  input          rst,
  input          scan_en,

  input          fill_valid,
  input  [5:0]   fill_id,
  input  [511:0] fill_data,
  output         fill_reg_valid,
  output [5:0]   fill_reg_id,

  input          fill_write,
  input  [5:0]   fill_set,
  input  [1:0]   fill_way,
  input          fill_alloc_valid,
  input          fill_alloc_kind,
  input  [5:0]   fill_alloc_slot,
  input  [1:0]   fill_alloc_slice,

  input          lookup_busy,
  input          bank_read,
  input  [7:0]   bank_row,
  input          d_load,
  input          d_kind,
  input  [5:0]   d_slot,
  input          d_null,
  input  [1:0]   d_slice,

  input          kill_valid,
  input          kill_kind,
  input  [5:0]   kill_slot,

  output         dec_valid,
  output         dec_kind,
  output [5:0]   dec_slot,
  output         dec_null,
  output [255:0] dec_raw,

  output         busy,
  output         active,

  input          bist_active,
  input  [3:0]   bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_wbit,
  input          bist_expect,
  output [3:0]   bist_mismatch
);

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Slice b of a line is bytes 16b to 16b+15. A resource takes slices
  // {2p+1, 2p}, a sampler one slice in the low half.
  function [255:0] slice_select;
    input [511:0] line;
    input         kind;
    input [1:0]   slice;
    begin
      slice_select[255:128] = slice[1] ? line[511:384] : line[255:128];
      if (kind) begin
        slice_select[127:0] = line[128*slice +: 128];
      end else begin
        slice_select[127:0] = slice[1] ? line[383:256] : line[127:0];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Fill register
  // ---------------------------------------------------------------------------

  reg         fill_valid_reg;
  reg [5:0]   fill_id_reg;
  reg [511:0] fill_data_reg;

  always @(posedge clk) begin
    if (rst) begin
      fill_valid_reg <= 1'b0;
    end else begin
      fill_valid_reg <= fill_valid;
    end
  end

  // The fill bus need not hold between fills, so the fill register loads only
  // under fill_valid, which comes from the pin like the unit gate's enable.
  wire fill_clk;

  dfu_icg u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // The bus may toggle between fills, so its hold buffers stand behind an
  // AND with fill_valid and stay still then.
  wire [5:0]   fill_id_open   = fill_id & {6{fill_valid}};
  wire [511:0] fill_data_open = fill_data & {512{fill_valid}};

  always @(posedge fill_clk) begin
    fill_id_reg   <= fill_id_open;
    fill_data_reg <= fill_data_open;
  end

  // ---------------------------------------------------------------------------
  // Data banks
  // ---------------------------------------------------------------------------

  wire [511:0] bank_rdata;
  wire [7:0]   bank_addr = fill_write ? {fill_set, fill_way} : bank_row;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire read_bank = bank_read && (d_kind ? (d_slice == bank) : (d_slice[1] == bank[1]));

      dfu_sram_bank u_bank (
        .clk           (clk),
        .ce            (fill_write || read_bank),
        .we            (fill_write),
        .addr          (bank_addr),
        .wdata         (fill_data_reg[128*bank +: 128]),
        .rdata         (bank_rdata[128*bank +: 128]),
        .bist_active   (bist_active),
        .bist_ce       (bist_ce[bank]),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wbit     (bist_wbit),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[bank])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Bank stage
  // ---------------------------------------------------------------------------

  // A fill's allocating lookup takes the slot of the bank read that the
  // fill displaces. The fill register may take the next fill in the
  // following cycle, so its slice is held for that one cycle.
  wire stage_load = d_load || fill_alloc_valid;

  reg         stage_valid_reg;
  reg         stage_kind_reg;
  reg [5:0]   stage_slot_reg;
  reg         stage_null_reg;
  reg [1:0]   stage_slice_reg;
  reg         stage_fill_reg;
  reg [255:0] held_slice_reg;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid_reg <= 1'b0;
    end else begin
      stage_valid_reg <= stage_load;
    end
  end

  wire stage_clk;

  dfu_icg u_stage_gate (
    .clk         (clk),
    .enable      (stage_load || rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    if (fill_alloc_valid) begin
      stage_kind_reg  <= fill_alloc_kind;
      stage_slot_reg  <= fill_alloc_slot;
      stage_null_reg  <= 1'b0;
      stage_slice_reg <= fill_alloc_slice;
      stage_fill_reg  <= 1'b1;
    end else begin
      stage_kind_reg  <= d_kind;
      stage_slot_reg  <= d_slot;
      stage_null_reg  <= d_null;
      stage_slice_reg <= d_slice;
      stage_fill_reg  <= 1'b0;
    end
  end

  wire held_clk;

  dfu_icg u_held_gate (
    .clk         (clk),
    .enable      (fill_alloc_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_slice_reg <= slice_select(fill_data_reg, fill_alloc_kind, fill_alloc_slice);
  end

  // ---------------------------------------------------------------------------
  // Decoder input register
  // ---------------------------------------------------------------------------

  wire stage_live = stage_valid_reg && !(kill_valid && (kill_slot == stage_slot_reg) && (kill_kind == stage_kind_reg));
  wire raw_load   = stage_live && !stage_null_reg;

  reg         in_valid_reg;
  reg         in_kind_reg;
  reg [5:0]   in_slot_reg;
  reg         in_null_reg;
  reg [255:0] in_raw_reg;

  always @(posedge clk) begin
    if (rst) begin
      in_valid_reg <= 1'b0;
    end else begin
      in_valid_reg <= stage_live;
    end
    in_kind_reg <= stage_kind_reg;
    in_slot_reg <= stage_slot_reg;
    in_null_reg <= stage_null_reg;
  end

  wire raw_clk;

  dfu_icg u_raw_gate (
    .clk         (clk),
    .enable      (raw_load || rst),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always @(posedge raw_clk) begin
    if (stage_fill_reg) begin
      in_raw_reg <= held_slice_reg;
    end else begin
      in_raw_reg <= slice_select(bank_rdata, stage_kind_reg, stage_slice_reg);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign fill_reg_valid = fill_valid_reg;
  assign fill_reg_id    = fill_id_reg;

  assign dec_valid = in_valid_reg;
  assign dec_kind  = in_kind_reg;
  assign dec_slot  = in_slot_reg;
  assign dec_null  = in_null_reg;
  assign dec_raw   = in_raw_reg;

  assign busy = stage_valid_reg || in_valid_reg;

  assign active = fill_valid
               || fill_valid_reg
               || lookup_busy
               || stage_valid_reg
               || in_valid_reg
               || bist_active;

endmodule
