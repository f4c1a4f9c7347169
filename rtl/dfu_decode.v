// ===========================================================================
// dfu_decode.v : descriptor field decoder, three stages
// ===========================================================================

module dfu_decode (
  input          clk,
  input          rst,
  input          scan_en,
  input          in_valid,
  input          in_kind,
  input  [5:0]   in_slot,
  input          in_null,
  input  [255:0] in_raw,
  input          kill_valid,
  input          kill_kind,
  input  [5:0]   kill_slot,
  output         out_valid,
  output         out_kind,
  output [5:0]   out_slot,
  output [255:0] out_data,
  output         busy
);

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Leading zeros of a 16-bit value, built as a tree of pairs so that its
  // depth grows with the log of the width. A zero value gives 15.
  function [3:0] leading_zeros16;
    input [15:0] value;
    reg   [7:0]  any1;
    reg   [7:0]  zeros1;
    reg   [3:0]  any2;
    reg   [7:0]  zeros2;
    reg   [5:0]  zeros3;
    integer      index;
    begin
      for (index = 0; index < 8; index = index + 1) begin
        any1[index]   = value[2*index+1] | value[2*index];
        zeros1[index] = !value[2*index+1];
      end
      for (index = 0; index < 4; index = index + 1) begin
        any2[index]          = any1[2*index+1] | any1[2*index];
        zeros2[2*index +: 2] = any1[2*index+1] ? {1'b0, zeros1[2*index+1]} : {1'b1, zeros1[2*index]};
      end
      for (index = 0; index < 2; index = index + 1) begin
        zeros3[3*index +: 3] = any2[2*index+1] ? {1'b0, zeros2[4*index+2 +: 2]} : {1'b1, zeros2[4*index +: 2]};
      end
      leading_zeros16 = (any2[3] | any2[2]) ? {1'b0, zeros3[5:3]} : {1'b1, zeros3[2:0]};
    end
  endfunction

  // The bit length of x is the position of the leading one of {x, 1}, which
  // needs no increment and gives 0 for x = 0.
  function [4:0] bit_length16;
    input [15:0] value;
    begin
      bit_length16 = value[15] ? 5'd16 : {1'b0, ~leading_zeros16({value[14:0], 1'b1})};
    end
  endfunction

  // Format table: {known, bytes_log2, block_w_log2, block_h_log2, shift}.
  // The row pitch in 64-byte units is the width divided by
  // 2^(block_w_log2 + 6 - bytes_log2) and rounded up, which equals the
  // block count, the byte count and the rounding to 64 done in turn. The
  // shift is that exponent less 2, its smallest value.
  function [10:0] format_entry;
    input [7:0] code;
    begin
      case (code)
        8'h01:   format_entry = {1'b1, 3'd0, 2'd0, 2'd0, 3'd4};
        8'h02:   format_entry = {1'b1, 3'd1, 2'd0, 2'd0, 3'd3};
        8'h03:   format_entry = {1'b1, 3'd2, 2'd0, 2'd0, 3'd2};
        8'h04:   format_entry = {1'b1, 3'd1, 2'd0, 2'd0, 3'd3};
        8'h05:   format_entry = {1'b1, 3'd2, 2'd0, 2'd0, 3'd2};
        8'h06:   format_entry = {1'b1, 3'd3, 2'd0, 2'd0, 3'd1};
        8'h07:   format_entry = {1'b1, 3'd2, 2'd0, 2'd0, 3'd2};
        8'h08:   format_entry = {1'b1, 3'd3, 2'd0, 2'd0, 3'd1};
        8'h09:   format_entry = {1'b1, 3'd4, 2'd0, 2'd0, 3'd0};
        8'h0A:   format_entry = {1'b1, 3'd2, 2'd0, 2'd0, 3'd2};
        8'h0B:   format_entry = {1'b1, 3'd2, 2'd0, 2'd0, 3'd2};
        8'h10:   format_entry = {1'b1, 3'd3, 2'd2, 2'd2, 3'd3};
        8'h11:   format_entry = {1'b1, 3'd3, 2'd2, 2'd2, 3'd3};
        8'h12:   format_entry = {1'b1, 3'd4, 2'd2, 2'd2, 3'd2};
        8'h13:   format_entry = {1'b1, 3'd4, 2'd2, 2'd2, 3'd2};
        8'h14:   format_entry = {1'b1, 3'd4, 2'd2, 2'd2, 3'd2};
        8'h15:   format_entry = {1'b1, 3'd4, 2'd2, 2'd2, 3'd2};
        8'h16:   format_entry = {1'b1, 3'd4, 2'd3, 2'd3, 3'd3};
        default: format_entry = {1'b0, 3'd0, 2'd0, 2'd0, 3'd4};
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------

  reg       valid1_reg;
  reg       kind1_reg;
  reg       null1_reg;
  reg [5:0] slot1_reg;
  reg       valid2_reg;
  reg       kind2_reg;
  reg       null2_reg;
  reg [5:0] slot2_reg;
  reg       valid3_reg;
  reg       kind3_reg;
  reg [5:0] slot3_reg;

  wire kill_in = kill_valid && kill_kind == in_kind && kill_slot == in_slot;
  wire kill1   = kill_valid && kill_kind == kind1_reg && kill_slot == slot1_reg;
  wire kill2   = kill_valid && kill_kind == kind2_reg && kill_slot == slot2_reg;

  always @(posedge clk) begin
    if (rst) begin
      valid1_reg <= 1'b0;
      valid2_reg <= 1'b0;
      valid3_reg <= 1'b0;
    end else begin
      valid1_reg <= in_valid && !kill_in;
      valid2_reg <= valid1_reg && !kill1;
      valid3_reg <= valid2_reg && !kill2;
    end
  end

  always @(posedge clk) begin
    kind1_reg <= in_kind;
    null1_reg <= in_null;
    slot1_reg <= in_slot;
    kind2_reg <= kind1_reg;
    null2_reg <= null1_reg;
    slot2_reg <= slot1_reg;
    kind3_reg <= kind2_reg;
    slot3_reg <= slot2_reg;
  end

  // ---------------------------------------------------------------------------
  // Stage clock gates
  // ---------------------------------------------------------------------------

  // A stage holds one descriptor of either kind, so both kinds keep their raw
  // fields in common registers. Only the fields that one kind computes have
  // registers of their own.
  wire common1_clk;
  wire resource1_clk;
  wire sampler1_clk;
  wire common2_clk;
  wire resource2_clk;
  wire sampler2_clk;
  wire output_clk;

  dfu_icg u_common1_gate (
    .clk         (clk),
    .enable      ((in_valid && !in_null) || rst),
    .test_enable (scan_en),
    .gated_clk   (common1_clk)
  );

  dfu_icg u_resource1_gate (
    .clk         (clk),
    .enable      ((in_valid && !in_kind && !in_null) || rst),
    .test_enable (scan_en),
    .gated_clk   (resource1_clk)
  );

  dfu_icg u_sampler1_gate (
    .clk         (clk),
    .enable      ((in_valid && in_kind && !in_null) || rst),
    .test_enable (scan_en),
    .gated_clk   (sampler1_clk)
  );

  dfu_icg u_common2_gate (
    .clk         (clk),
    .enable      ((valid1_reg && !null1_reg) || rst),
    .test_enable (scan_en),
    .gated_clk   (common2_clk)
  );

  dfu_icg u_resource2_gate (
    .clk         (clk),
    .enable      ((valid1_reg && !kind1_reg && !null1_reg) || rst),
    .test_enable (scan_en),
    .gated_clk   (resource2_clk)
  );

  dfu_icg u_sampler2_gate (
    .clk         (clk),
    .enable      ((valid1_reg && kind1_reg && !null1_reg) || rst),
    .test_enable (scan_en),
    .gated_clk   (sampler2_clk)
  );

  dfu_icg u_output_gate (
    .clk         (clk),
    .enable      (valid2_reg || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: extents minus one, format, largest extent, LOD bias magnitude
  // ---------------------------------------------------------------------------

  // Common fields       resource                          sampler
  //   low[58:0]         address, format, dimension        control, LOD fields
  //   high[63:48]       swizzle[7:0], last_mip, base_mip  border_a
  //   high[47:0]        extents minus one                 border_r, _g, _b
  wire [15:0] in_width      = in_raw[79:64];
  wire [15:0] in_height     = in_raw[95:80];
  wire [15:0] in_depth      = in_raw[111:96];
  wire [13:0] in_bias       = in_raw[57:44];
  wire [47:0] in_extents_m1 = {in_depth - 16'd1, in_height - 16'd1, in_width - 16'd1};

  reg [58:0] low1_reg;
  reg [63:0] high1_reg;
  reg [3:0]  res1_swizzle_top_reg;
  reg [10:0] res1_format_entry_reg;
  reg [3:0]  res1_extent_top_reg;
  reg [13:0] smp1_bias_magnitude_reg;

  always @(posedge common1_clk) begin
    low1_reg  <= in_raw[58:0];
    high1_reg <= {in_raw[127:112], in_kind ? in_raw[111:64] : in_extents_m1};
  end

  always @(posedge resource1_clk) begin
    res1_swizzle_top_reg  <= in_raw[131:128];
    res1_format_entry_reg <= format_entry(in_raw[55:48]);
    res1_extent_top_reg   <= ~leading_zeros16(in_width | in_height | in_depth);
  end

  always @(posedge sampler1_clk) begin
    smp1_bias_magnitude_reg <= in_bias[13] ? 14'd0 - in_bias : in_bias;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: row pitch, mip clamp, leading zeros, binary16 classes
  // ---------------------------------------------------------------------------

  wire [15:0] res1_width_m1 = high1_reg[15:0];
  wire [3:0]  res1_last_mip = high1_reg[55:52];

  // A width of 0 gives a pitch of 0; any other width w gives
  // ((w - 1) >> shift) + 1 units.
  wire [2:0]  res1_pitch_shift  = res1_format_entry_reg[2:0];
  wire        res1_width_zero   = &res1_width_m1;
  wire [13:0] res1_width_blocks = res1_width_m1[15:2] >> res1_pitch_shift;
  wire [14:0] res1_pitch_units  = res1_width_zero ? 15'd0 : {1'b0, res1_width_blocks} + 15'd1;

  // max(bitlen(m) - 1, 0) is the position of the leading one of m, and m
  // has the leading one of width | height | depth.
  wire [3:0] res1_mip_clamp = (res1_extent_top_reg > res1_last_mip) ? res1_last_mip : res1_extent_top_reg;

  reg [58:0] low2_reg;
  reg [63:0] high2_reg;
  reg [3:0]  res2_swizzle_top_reg;
  reg [7:0]  res2_format_entry_reg;
  reg [3:0]  res2_mip_clamp_reg;
  reg [14:0] res2_pitch_units_reg;
  reg [3:0]  smp2_min_zeros_reg;
  reg [3:0]  smp2_max_zeros_reg;
  reg [13:0] smp2_bias_magnitude_reg;
  reg [3:0]  smp2_bias_zeros_reg;
  reg [15:0] smp2_border_shift_reg;
  reg [3:0]  smp2_border_exponent_zero_reg;
  reg [3:0]  smp2_border_exponent_max_reg;

  always @(posedge common2_clk) begin
    low2_reg  <= low1_reg;
    high2_reg <= high1_reg;
  end

  always @(posedge resource2_clk) begin
    res2_swizzle_top_reg  <= res1_swizzle_top_reg;
    res2_format_entry_reg <= res1_format_entry_reg[10:3];
    res2_mip_clamp_reg    <= res1_mip_clamp;
    res2_pitch_units_reg  <= res1_pitch_units;
  end

  always @(posedge sampler2_clk) begin
    smp2_min_zeros_reg      <= leading_zeros16({low1_reg[31:20], 4'd0});
    smp2_max_zeros_reg      <= leading_zeros16({low1_reg[43:32], 4'd0});
    smp2_bias_magnitude_reg <= smp1_bias_magnitude_reg;
    smp2_bias_zeros_reg     <= leading_zeros16({smp1_bias_magnitude_reg, 2'd0});
  end

  // A subnormal fraction is shifted until its leading one has left the
  // 10-bit field. The zero put in front makes the count one larger for that.
  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : gen_border_class
      always @(posedge sampler2_clk) begin
        smp2_border_shift_reg[4*channel +: 4]   <= leading_zeros16({1'b0, high1_reg[16*channel +: 10], 5'd0});
        smp2_border_exponent_zero_reg[channel] <= high1_reg[16*channel+10 +: 5] == 5'd0;
        smp2_border_exponent_max_reg[channel]  <= high1_reg[16*channel+10 +: 5] == 5'd31;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Stage 3: resource extent lengths and assembly
  // ---------------------------------------------------------------------------

  wire [15:0] res2_width_m1  = high2_reg[15:0];
  wire [15:0] res2_height_m1 = high2_reg[31:16];
  wire [15:0] res2_depth_m1  = high2_reg[47:32];

  wire [255:0] resource_decoded = {
    84'd0,
    res2_swizzle_top_reg,
    high2_reg[63:56],
    res2_pitch_units_reg,
    6'd0,
    res2_mip_clamp_reg,
    high2_reg[51:48],
    bit_length16(res2_depth_m1),
    bit_length16(res2_height_m1),
    bit_length16(res2_width_m1),
    res2_depth_m1,
    res2_height_m1,
    res2_width_m1,
    1'b0,
    res2_format_entry_reg[1:0],
    res2_format_entry_reg[3:2],
    res2_format_entry_reg[6:4],
    res2_format_entry_reg[7],
    low2_reg[58:0]
  };

  // ---------------------------------------------------------------------------
  // Stage 3: sampler normalization and assembly
  // ---------------------------------------------------------------------------

  wire [11:0] min_lod   = low2_reg[31:20];
  wire [11:0] max_lod   = low2_reg[43:32];
  wire        bias_sign = low2_reg[57];

  // Shifting out the leading zeros drops the leading one as well, so only
  // the bits below the top one are shifted.
  wire [10:0] min_lod_fraction = min_lod[10:0] << smp2_min_zeros_reg;
  wire [10:0] max_lod_fraction = max_lod[10:0] << smp2_max_zeros_reg;
  wire [12:0] bias_fraction    = smp2_bias_magnitude_reg[12:0] << smp2_bias_zeros_reg;

  // Fixed point with 8 fraction bits: the exponent is 127 - 8 plus the
  // position of the leading one.
  wire [31:0] min_lod_float = (min_lod == 12'd0) ? 32'd0 :
                              {1'b0, 8'd130 - {4'd0, smp2_min_zeros_reg}, min_lod_fraction, 12'd0};
  wire [31:0] max_lod_float = (max_lod == 12'd0) ? 32'd0 :
                              {1'b0, 8'd130 - {4'd0, smp2_max_zeros_reg}, max_lod_fraction, 12'd0};
  wire [31:0] bias_float    = (smp2_bias_magnitude_reg == 14'd0) ? 32'd0 :
                              {bias_sign, 8'd132 - {4'd0, smp2_bias_zeros_reg}, bias_fraction, 10'd0};

  wire [127:0] border_float;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : gen_border_float
      wire [15:0] half      = high2_reg[16*channel +: 16];
      wire [3:0]  shift     = smp2_border_shift_reg[4*channel +: 4];
      wire [9:0]  subnormal = half[9:0] << shift;
      wire        nonzero   = half[9:0] != 10'd0;

      assign border_float[32*channel +: 32] =
        smp2_border_exponent_max_reg[channel]   ? {half[15], 8'd255, half[9:0], 13'd0} :
        !smp2_border_exponent_zero_reg[channel] ? {half[15], {3'd0, half[14:10]} + 8'd112, half[9:0], 13'd0} :
        nonzero                                 ? {half[15], 8'd113 - {4'd0, shift}, subnormal, 13'd0} :
                                                  {half[15], 31'd0};
    end
  endgenerate

  wire [255:0] sampler_decoded = {
    border_float,
    bias_float,
    max_lod_float,
    min_lod_float,
    12'd0,
    low2_reg[19:0]
  };

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  reg [255:0] out_data_reg;

  always @(posedge output_clk) begin
    if (null2_reg) begin
      out_data_reg <= 256'd0;
    end else if (kind2_reg) begin
      out_data_reg <= sampler_decoded;
    end else begin
      out_data_reg <= resource_decoded;
    end
  end

  assign out_valid = valid3_reg;
  assign out_kind  = kind3_reg;
  assign out_slot  = slot3_reg;
  assign out_data  = out_data_reg;
  assign busy      = valid1_reg || valid2_reg || valid3_reg;

endmodule
