// ===========================================================================
// dfu_lookup.v : address, bounds check, tags and LRU
// ===========================================================================

module dfu_lookup (
  input          clk,
  input          rst,
  input          scan_en,

  input          x_valid,
  input          x_kind,
  input  [5:0]   x_slot,
  input  [31:0]  x_index,

  input  [45:0]  res_base,
  input  [7:0]   res_stride,
  input  [31:0]  res_count,
  input  [45:0]  smp_base,
  input  [7:0]   smp_stride,
  input  [31:0]  smp_count,

  input          kill_valid,
  input          kill_kind,
  input  [5:0]   kill_slot,

  output         t_kind,
  output [24:0]  t_offset,
  output         c_valid,
  output         c_miss,
  output         c_kind,
  output [5:0]   c_slot,
  output [24:0]  c_offset,
  output [45:0]  c_line,
  output [1:0]   c_slice,
  input          mshr_full,
  input          mshr_crowded,

  output         bounce_t_valid,
  output         bounce_t_kind,
  output [5:0]   bounce_t_slot,
  output         bounce_c_valid,
  output         bounce_c_kind,
  output [5:0]   bounce_c_slot,
  output         bounce_possible,

  input          fill_write,
  input  [5:0]   fill_set,
  input          fill_heap,
  input  [18:0]  fill_tag,
  output [1:0]   fill_way,

  output         bank_read,
  output [7:0]   bank_row,
  output         d_load,
  output         d_kind,
  output [5:0]   d_slot,
  output         d_null,
  output [1:0]   d_slice,

  input          walk_start,
  output         walk_busy,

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

  // Tree LRU: bit 0 points at the older half, bits 1 and 2 at the older way
  // of ways 0-1 and ways 2-3.
  function [2:0] lru_touch;
    input [2:1] state;
    input [1:0] way;
    begin
      lru_touch[0] = !way[1];
      lru_touch[1] = way[1] ? state[1] : !way[0];
      lru_touch[2] = way[1] ? !way[0] : state[2];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Index times stride
  // ---------------------------------------------------------------------------

  wire [7:0]  x_stride  = x_kind ? smp_stride : res_stride;
  wire [31:0] x_count   = x_kind ? smp_count : res_count;
  wire [39:0] x_product = x_index * x_stride;
  wire        x_beyond  = x_index >= x_count;

  reg        t_valid_reg;
  reg        t_kind_reg;
  reg [5:0]  t_slot_reg;
  reg [39:0] t_product_reg;
  reg        t_beyond_reg;

  always @(posedge clk) begin
    if (rst) begin
      t_valid_reg <= 1'b0;
    end else begin
      t_valid_reg <= x_valid;
    end
  end

  wire t_clk;

  dfu_icg u_t_gate (
    .clk         (clk),
    .enable      (x_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always @(posedge t_clk) begin
    t_kind_reg    <= x_kind;
    t_slot_reg    <= x_slot;
    t_product_reg <= x_product;
    t_beyond_reg  <= x_beyond;
  end

  // ---------------------------------------------------------------------------
  // Bounds check, line address and tag read
  // ---------------------------------------------------------------------------

  // The product is in descriptor units: 32 bytes for a resource and 16 for
  // a sampler, so the byte offset reaches 2 GB at bit 26 or bit 27.
  wire        t_live   = t_valid_reg && !(kill_valid && (kill_slot == t_slot_reg) && (kill_kind == t_kind_reg));
  wire        t_far    = t_kind_reg ? |t_product_reg[39:27] : |t_product_reg[39:26];
  wire        t_null   = t_beyond_reg || t_far;
  wire [24:0] t_line_offset = t_kind_reg ? t_product_reg[26:2] : t_product_reg[25:1];
  wire [1:0]  t_slice  = t_kind_reg ? t_product_reg[1:0] : {t_product_reg[0], 1'b0};
  wire [45:0] t_base   = t_kind_reg ? smp_base : res_base;
  wire [45:0] t_line   = t_base + {21'd0, t_line_offset};

  reg        walk_busy_reg;
  reg [5:0]  walk_set_reg;

  wire tags_busy = walk_busy_reg || fill_write;
  wire tag_read  = t_live && !t_null && !tags_busy;
  wire t_advance = t_live && (t_null || !tags_busy);

  reg        c_valid_reg;
  reg        c_kind_reg;
  reg [5:0]  c_slot_reg;
  reg        c_null_reg;
  reg [24:0] c_offset_reg;
  reg [45:0] c_line_reg;
  reg [1:0]  c_slice_reg;

  always @(posedge clk) begin
    if (rst) begin
      c_valid_reg <= 1'b0;
    end else begin
      c_valid_reg <= t_advance;
    end
  end

  wire c_clk;

  dfu_icg u_c_gate (
    .clk         (clk),
    .enable      (t_advance || rst),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always @(posedge c_clk) begin
    c_kind_reg   <= t_kind_reg;
    c_slot_reg   <= t_slot_reg;
    c_null_reg   <= t_null;
    c_offset_reg <= t_line_offset;
    c_line_reg   <= t_line;
    c_slice_reg  <= t_slice;
  end

  // ---------------------------------------------------------------------------
  // Tag compare
  // ---------------------------------------------------------------------------

  wire [83:0] tag_rdata;
  wire [3:0]  hit_way;
  wire [20:0] c_tag = {1'b1, c_kind_reg, c_offset_reg[24:6]};

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_compare
      assign hit_way[way] = (tag_rdata[21*way +: 21] == c_tag);
    end
  endgenerate

  wire       c_hit_any = |hit_way;
  wire [1:0] c_way     = {hit_way[3] || hit_way[2], hit_way[3] || hit_way[1]};

  // The banks take the fill in its cycle, so a hit or a null then goes back
  // to pending. A miss goes on, and the miss tracking refuses it if it
  // would merge into the entry that the fill frees.
  wire c_live   = c_valid_reg && !(kill_valid && (kill_slot == c_slot_reg) && (kill_kind == c_kind_reg));
  wire c_lookup = c_live && !c_null_reg;
  wire c_hit    = c_lookup && c_hit_any && !fill_write;

  assign c_miss = c_lookup && !c_hit_any;

  // ---------------------------------------------------------------------------
  // LRU
  // ---------------------------------------------------------------------------

  reg [191:0] lru_reg;

  wire [2:0] fill_lru = lru_reg[3*fill_set +: 3];
  wire [1:0] victim   = fill_lru[0] ? {1'b1, fill_lru[2]} : {1'b0, fill_lru[1]};

  // The gate opens for every compare, not only for hits, since the hit
  // comes late from the tag macros.
  wire lru_clk;

  dfu_icg u_lru_gate (
    .clk         (clk),
    .enable      (walk_busy_reg || fill_write || c_valid_reg || rst),
    .test_enable (scan_en),
    .gated_clk   (lru_clk)
  );

  genvar set;
  generate
    for (set = 0; set < 64; set = set + 1) begin : g_lru
      always @(posedge lru_clk) begin
        if (walk_busy_reg && (walk_set_reg == set)) begin
          lru_reg[3*set +: 3] <= 3'd0;
        end else if (fill_write && (fill_set == set)) begin
          lru_reg[3*set +: 3] <= lru_touch(lru_reg[3*set+1 +: 2], victim);
        end else if (c_hit && (c_offset_reg[5:0] == set)) begin
          lru_reg[3*set +: 3] <= lru_touch(lru_reg[3*set+1 +: 2], c_way);
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Tag walk
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      walk_busy_reg <= 1'b0;
      walk_set_reg  <= 6'd0;
    end else if (walk_busy_reg) begin
      walk_busy_reg <= (walk_set_reg != 6'd63);
      walk_set_reg  <= walk_set_reg + 6'd1;
    end else if (walk_start) begin
      walk_busy_reg <= 1'b1;
      walk_set_reg  <= 6'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag macros
  // ---------------------------------------------------------------------------

  wire [5:0]  tag_addr  = walk_busy_reg ? walk_set_reg : (fill_write ? fill_set : t_line_offset[5:0]);
  wire [20:0] tag_wdata = walk_busy_reg ? 21'd0 : {1'b1, fill_heap, fill_tag};

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_tag
      wire tag_write = walk_busy_reg || (fill_write && (victim == way));

      dfu_sram_tag u_tag (
        .clk           (clk),
        .ce            (tag_write || tag_read),
        .we            (tag_write),
        .addr          (tag_addr),
        .wdata         (tag_wdata),
        .rdata         (tag_rdata[21*way +: 21]),
        .bist_active   (bist_active),
        .bist_ce       (bist_ce[way]),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wbit     (bist_wbit),
        .bist_expect   (bist_expect),
        .bist_mismatch (bist_mismatch[way])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign t_kind   = t_kind_reg;
  assign t_offset = t_line_offset;

  assign c_valid  = c_valid_reg;
  assign c_kind   = c_kind_reg;
  assign c_slot   = c_slot_reg;
  assign c_offset = c_offset_reg;
  assign c_line   = c_line_reg;
  assign c_slice  = c_slice_reg;

  assign bounce_t_valid = t_live && !t_null && tags_busy;
  assign bounce_t_kind  = t_kind_reg;
  assign bounce_t_slot  = t_slot_reg;
  assign bounce_c_valid = (c_live && fill_write && (c_null_reg || c_hit_any)) || (c_miss && mshr_full);
  assign bounce_c_kind  = c_kind_reg;
  assign bounce_c_slot  = c_slot_reg;

  // Registers only, ahead of the tag compare, for the pending bits' clock
  // gate. A bounce on a fill write is left out, since the fill's replay
  // opens that gate in the same cycle.
  assign bounce_possible = (t_valid_reg && walk_busy_reg) || (c_valid_reg && mshr_crowded);

  assign fill_way = victim;

  assign bank_read = c_hit;
  assign bank_row  = {c_offset_reg[5:0], c_way};
  assign d_load    = c_hit || (c_live && c_null_reg && !fill_write);
  assign d_kind    = c_kind_reg;
  assign d_slot    = c_slot_reg;
  assign d_null    = c_null_reg;
  assign d_slice   = c_slice_reg;

  assign walk_busy = walk_busy_reg;

  assign busy = t_valid_reg || c_valid_reg;

  assign active = x_valid
               || t_valid_reg
               || c_valid_reg
               || walk_busy_reg
               || walk_start
               || fill_write
               || bist_active;

endmodule
