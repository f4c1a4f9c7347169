// ============================================================================
// dfu_model.sv : reference model of the descriptor fetch unit
// ============================================================================

package dfu_model;

  // ==========================================================================
  // Register map and constants
  // ==========================================================================

  localparam bit [6:0] REG_RES_BASE_LO = 7'h00;
  localparam bit [6:0] REG_RES_BASE_HI = 7'h01;
  localparam bit [6:0] REG_RES_STRIDE  = 7'h02;
  localparam bit [6:0] REG_RES_COUNT   = 7'h03;
  localparam bit [6:0] REG_SMP_BASE_LO = 7'h04;
  localparam bit [6:0] REG_SMP_BASE_HI = 7'h05;
  localparam bit [6:0] REG_SMP_STRIDE  = 7'h06;
  localparam bit [6:0] REG_SMP_COUNT   = 7'h07;
  localparam bit [6:0] REG_GATE_FORCE  = 7'h08;
  localparam bit [6:0] REG_BIST_CTRL   = 7'h09;
  localparam bit [6:0] REG_BIST_STATUS = 7'h0A;
  localparam bit [6:0] REG_ERR_FILL    = 7'h0B;
  localparam bit [6:0] REG_ERR_ISSUE   = 7'h0C;
  localparam bit [6:0] REG_STATUS      = 7'h0D;

  localparam int REGISTER_COUNT = 14;

  localparam bit [31:0] REGISTER_MASK [9] = '{
    32'hFFFF_FFC0, 32'h000F_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF,
    32'hFFFF_FFC0, 32'h000F_FFFF, 32'h0000_00FF, 32'hFFFF_FFFF,
    32'h0000_01FF
  };

  localparam bit [7:0] FORMAT_CODES [18] = '{
    8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A,
    8'h0B, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16
  };

  localparam bit [63:0] OFFSET_LIMIT = 64'h8000_0000;

  // ==========================================================================
  // Heap configuration
  // ==========================================================================

  // Bases are kept as line addresses (byte address bits [51:6]).
  typedef struct packed {
    bit [45:0] res_line;
    bit [7:0]  res_stride;
    bit [31:0] res_count;
    bit [45:0] smp_line;
    bit [7:0]  smp_stride;
    bit [31:0] smp_count;
  } heap_config;

  function automatic heap_config make_config(bit [51:0] res_base, bit [7:0] res_stride, bit [31:0] res_count,
                                             bit [51:0] smp_base, bit [7:0] smp_stride, bit [31:0] smp_count);
    heap_config heaps;
    heaps.res_line   = res_base[51:6];
    heaps.res_stride = res_stride;
    heaps.res_count  = res_count;
    heaps.smp_line   = smp_base[51:6];
    heaps.smp_stride = smp_stride;
    heaps.smp_count  = smp_count;
    return heaps;
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return mix64(state);
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0) return 0;
      value = next64() % 64'(limit);
      return int'(value[31:0]);
    endfunction

    function int unsigned between(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int k = 0; k < 8; k++) value[64*k +: 64] = next64();
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Memory image of the descriptor heaps
  // ==========================================================================

  function automatic bit [15:0] pick_extent(bit [63:0] r);
    case (r[2:0])
      3'd0:    return 16'd0;
      3'd1:    return 16'd1;
      3'd2:    return 16'd1 << r[7:4];
      3'd3:    return (16'd1 << r[7:4]) + 16'd1;
      3'd4:    return 16'hFFFF;
      3'd5:    return {10'd0, r[13:8]};
      default: return r[31:16];
    endcase
  endfunction

  function automatic bit [15:0] pick_half(bit [63:0] r);
    bit       sign;
    bit [9:0] payload;
    sign    = r[8];
    payload = (r[25:16] == 10'd0) ? 10'h155 : r[25:16];
    case (r[3:0])
      4'd0:    return 16'h0000;
      4'd1:    return 16'h8000;
      4'd2:    return {sign, 5'd0, payload};
      4'd3:    return {sign, 5'd0, 10'h001};
      4'd4:    return {sign, 5'd0, 10'h3FF};
      4'd5:    return {sign, 5'd31, 10'h000};
      4'd6:    return {sign, 5'd31, payload};
      4'd7:    return {sign, 5'd30, 10'h3FF};
      4'd8:    return {sign, 5'd1, 10'h000};
      default: return r[47:32];
    endcase
  endfunction

  function automatic bit [255:0] make_resource(bit [63:0] seed);
    bit [255:0] raw;
    bit [63:0]  r;
    for (int k = 0; k < 4; k++) raw[64*k +: 64] = mix64(seed + 64'(k));
    r = mix64(seed ^ 64'h5BD1_E995_A3C5_F00D);
    if (r[6:0] < 7'd100) raw[55:48] = FORMAT_CODES[r[15:8] % 8'd18];
    else                 raw[55:48] = r[23:16];
    raw[79:64]  = pick_extent(mix64(r + 64'd1));
    raw[95:80]  = pick_extent(mix64(r + 64'd2));
    raw[111:96] = pick_extent(mix64(r + 64'd3));
    return raw;
  endfunction

  function automatic bit [127:0] make_sampler(bit [63:0] seed);
    bit [127:0] raw;
    bit [63:0]  r;
    raw = {mix64(seed + 64'd1), mix64(seed)};
    r = mix64(seed ^ 64'hC2B2_AE3D_27D4_EB4F);
    if (r[1:0] == 2'd0) raw[31:20] = 12'd0;
    if (r[3:2] == 2'd0) raw[43:32] = 12'd0;
    case (r[6:4])
      3'd0, 3'd1: raw[57:44] = 14'd0;
      3'd2:       raw[57:44] = 14'h2000;
      3'd3:       raw[57:44] = 14'h3FFF;
      default:    ;
    endcase
    raw[79:64]   = pick_half(mix64(r + 64'd1));
    raw[95:80]   = pick_half(mix64(r + 64'd2));
    raw[111:96]  = pick_half(mix64(r + 64'd3));
    raw[127:112] = pick_half(mix64(r + 64'd4));
    return raw;
  endfunction

  // Each 32-byte half of a line is laid out as one resource descriptor or as
  // two sampler descriptors, chosen by a hash of the line address.
  function automatic bit [511:0] memory_line(bit [45:0] line);
    bit [511:0] data;
    bit [63:0]  seed;
    for (int half = 0; half < 2; half++) begin
      seed = mix64({17'd0, line, half[0]});
      if (seed[63]) data[256*half +: 256] = make_resource(seed);
      else          data[256*half +: 256] = {make_sampler(seed + 64'd202), make_sampler(seed + 64'd101)};
    end
    return data;
  endfunction

  // ==========================================================================
  // Field decoder
  // ==========================================================================

  function automatic int unsigned bit_length(bit [31:0] value);
    int unsigned length;
    length = 0;
    for (int i = 0; i < 32; i++) if (value[i]) length = i + 1;
    return length;
  endfunction

  function automatic void format_info(bit [7:0] code, output bit known, output bit [2:0] bytes_log2,
                                      output bit [1:0] block_w_log2, output bit [1:0] block_h_log2);
    known        = 1'b1;
    block_w_log2 = 2'd0;
    block_h_log2 = 2'd0;
    case (code)
      8'h01:                             bytes_log2 = 3'd0;
      8'h02, 8'h04:                      bytes_log2 = 3'd1;
      8'h03, 8'h05, 8'h07, 8'h0A, 8'h0B: bytes_log2 = 3'd2;
      8'h06, 8'h08:                      bytes_log2 = 3'd3;
      8'h09:                             bytes_log2 = 3'd4;
      8'h10, 8'h11: begin
        bytes_log2   = 3'd3;
        block_w_log2 = 2'd2;
        block_h_log2 = 2'd2;
      end
      8'h12, 8'h13, 8'h14, 8'h15: begin
        bytes_log2   = 3'd4;
        block_w_log2 = 2'd2;
        block_h_log2 = 2'd2;
      end
      8'h16: begin
        bytes_log2   = 3'd4;
        block_w_log2 = 2'd3;
        block_h_log2 = 2'd3;
      end
      default: begin
        known      = 1'b0;
        bytes_log2 = 3'd0;
      end
    endcase
  endfunction

  function automatic bit [255:0] decode_resource(bit [255:0] raw);
    bit [255:0]  out;
    bit          known;
    bit [2:0]    bytes_log2;
    bit [1:0]    block_w_log2;
    bit [1:0]    block_h_log2;
    bit [15:0]   width;
    bit [15:0]   height;
    bit [15:0]   depth;
    bit [15:0]   width_m1;
    bit [15:0]   height_m1;
    bit [15:0]   depth_m1;
    bit [15:0]   largest;
    bit [3:0]    last_mip;
    int unsigned mip_top;
    bit [31:0]   blocks;
    bit [31:0]   bytes;
    bit [31:0]   pitch;

    width     = raw[79:64];
    height    = raw[95:80];
    depth     = raw[111:96];
    last_mip  = raw[119:116];
    width_m1  = width - 16'd1;
    height_m1 = height - 16'd1;
    depth_m1  = depth - 16'd1;
    format_info(raw[55:48], known, bytes_log2, block_w_log2, block_h_log2);

    largest = width;
    if (height > largest) largest = height;
    if (depth > largest) largest = depth;
    mip_top = (bit_length(32'(largest)) == 0) ? 0 : bit_length(32'(largest)) - 1;

    blocks = (32'(width) + (32'd1 << block_w_log2) - 32'd1) >> block_w_log2;
    bytes  = blocks << bytes_log2;
    pitch  = (bytes + 32'd63) & ~32'd63;

    out           = '0;
    out[47:0]     = raw[47:0];
    out[55:48]    = raw[55:48];
    out[58:56]    = raw[58:56];
    out[59]       = known;
    out[62:60]    = bytes_log2;
    out[64:63]    = block_w_log2;
    out[66:65]    = block_h_log2;
    out[83:68]    = width_m1;
    out[99:84]    = height_m1;
    out[115:100]  = depth_m1;
    out[120:116]  = 5'(bit_length(32'(width_m1)));
    out[125:121]  = 5'(bit_length(32'(height_m1)));
    out[130:126]  = 5'(bit_length(32'(depth_m1)));
    out[134:131]  = raw[115:112];
    out[138:135]  = (32'(last_mip) < mip_top) ? last_mip : 4'(mip_top);
    out[159:139]  = pitch[20:0];
    out[171:160]  = raw[131:120];
    return out;
  endfunction

  // Value magnitude / 256 as binary32, exact for up to 14 magnitude bits.
  function automatic bit [31:0] fixed_to_float(bit sign, bit [13:0] magnitude);
    int unsigned top;
    bit [31:0]   shifted;
    if (magnitude == 14'd0) return 32'd0;
    top     = bit_length(32'(magnitude)) - 1;
    shifted = 32'(magnitude) << (23 - top);
    return {sign, 8'(top + 119), shifted[22:0]};
  endfunction

  function automatic bit [31:0] half_to_float(bit [15:0] half);
    bit          sign;
    bit [4:0]    exponent;
    bit [9:0]    mantissa;
    int unsigned top;
    bit [31:0]   shifted;
    sign     = half[15];
    exponent = half[14:10];
    mantissa = half[9:0];
    if (exponent == 5'd31) return {sign, 8'hFF, mantissa, 13'd0};
    if (exponent != 5'd0) return {sign, 8'(32'(exponent) + 112), mantissa, 13'd0};
    if (mantissa == 10'd0) return {sign, 31'd0};
    top     = bit_length(32'(mantissa)) - 1;
    shifted = 32'(mantissa) << (23 - top);
    return {sign, 8'(top + 103), shifted[22:0]};
  endfunction

  function automatic bit [255:0] decode_sampler(bit [127:0] raw);
    bit [255:0] out;
    bit [13:0]  bias;
    bit [13:0]  bias_magnitude;
    bias           = raw[57:44];
    bias_magnitude = bias[13] ? (~bias + 14'd1) : bias;
    out            = '0;
    out[19:0]      = raw[19:0];
    out[63:32]     = fixed_to_float(1'b0, {2'd0, raw[31:20]});
    out[95:64]     = fixed_to_float(1'b0, {2'd0, raw[43:32]});
    out[127:96]    = fixed_to_float(bias[13], bias_magnitude);
    out[159:128]   = half_to_float(raw[79:64]);
    out[191:160]   = half_to_float(raw[95:80]);
    out[223:192]   = half_to_float(raw[111:96]);
    out[255:224]   = half_to_float(raw[127:112]);
    return out;
  endfunction

  // ==========================================================================
  // Address computation
  // ==========================================================================

  function automatic bit locate(bit kind, bit [31:0] index, heap_config heaps,
                                output bit [45:0] line, output bit [5:0] byte_offset);
    bit [63:0] offset;
    bit [45:0] base;
    bit [7:0]  stride;
    bit [31:0] count;
    base   = kind ? heaps.smp_line   : heaps.res_line;
    stride = kind ? heaps.smp_stride : heaps.res_stride;
    count  = kind ? heaps.smp_count  : heaps.res_count;
    offset = 64'(index) * 64'(stride) * (kind ? 64'd16 : 64'd32);
    line        = '0;
    byte_offset = '0;
    if (index >= count || offset >= OFFSET_LIMIT) return 1'b0;
    line        = base + 46'(offset[30:6]);
    byte_offset = offset[5:0];
    return 1'b1;
  endfunction

  function automatic bit [255:0] descriptor(bit kind, bit [31:0] index, heap_config heaps);
    bit [45:0]  line;
    bit [5:0]   byte_offset;
    bit [511:0] data;
    if (!locate(kind, index, heaps, line, byte_offset)) return '0;
    data = memory_line(line) >> (8 * int'(byte_offset));
    return kind ? decode_sampler(data[127:0]) : decode_resource(data[255:0]);
  endfunction

  // ==========================================================================
  // Transaction model
  // ==========================================================================

  class request_record;
    bit [31:0]  index;
    heap_config configs[$];
  endclass

  class issue_expect;
    int unsigned number;
    bit [7:0]    issue;
    longint      accept_cycle;
    bit [255:0]  resource_options[$];
    bit [255:0]  sampler_options[$];
  endclass

  class dfu_reference;

    // Core side
    request_record records[128];
    heap_config    core_configs[$];
    issue_expect   expected[$];
    bit            legal_lines[bit [45:0]];
    int unsigned   error_issue;
    int unsigned   error_fill;
    int unsigned   issue_count;

    // Ring side
    bit [31:0]     registers[REGISTER_COUNT];
    heap_config    ring_snapshot;   // groups not committed since the ring reset stay zero

    function new();
      heap_config zero;
      zero = '0;
      core_configs.push_back(zero);
      ring_snapshot = zero;
      for (int i = 0; i < REGISTER_COUNT; i++) registers[i] = 32'd0;
    endfunction

    // Configuration in force
    function heap_config current_config();
      return core_configs[core_configs.size() - 1];
    endfunction

    function void settle();
      heap_config latest;
      latest = core_configs[core_configs.size() - 1];
      core_configs.delete();
      core_configs.push_back(latest);
    endfunction

    // A ring reset before the core loaded the commits in transfer
    function void abandon_commits();
      heap_config kept;
      kept = core_configs[0];
      core_configs.delete();
      core_configs.push_back(kept);
    endfunction

    // Requests
    function void accept_request(bit [63:0] data);
      request_record record;
      bit [45:0]     line;
      bit [5:0]      byte_offset;
      record = new();
      record.index = data[38:7];
      foreach (core_configs[i]) begin
        record.configs.push_back(core_configs[i]);
        if (locate(data[6], data[38:7], core_configs[i], line, byte_offset)) legal_lines[line] = 1'b1;
      end
      records[{data[6], data[5:0]}] = record;
    endfunction

    function bit line_is_legal(bit [45:0] line);
      return legal_lines.exists(line);
    endfunction

    function void options_for(bit kind, bit [5:0] slot, ref bit [255:0] options[$], ref bit missing);
      request_record record;
      bit [255:0]    value;
      bit            seen;
      record = records[{kind, slot}];
      if (record == null) begin
        options.push_back('0);
        missing = 1'b1;
        return;
      end
      foreach (record.configs[i]) begin
        value = descriptor(kind, record.index, record.configs[i]);
        seen  = 1'b0;
        foreach (options[j]) if (options[j] == value) seen = 1'b1;
        if (!seen) options.push_back(value);
      end
    endfunction

    // Texture issues
    function void accept_issue(bit [7:0] issue, longint cycle);
      issue_expect entry;
      bit          missing;
      entry = new();
      entry.number       = issue_count;
      entry.issue        = issue;
      entry.accept_cycle = cycle;
      missing            = 1'b0;
      issue_count++;
      if (issue[6]) options_for(1'b0, issue[5:0], entry.resource_options, missing);
      else          entry.resource_options.push_back('0);
      if (issue[7]) options_for(1'b1, issue[5:0], entry.sampler_options, missing);
      else          entry.sampler_options.push_back('0);
      if (missing && error_issue < 255) error_issue++;
      expected.push_back(entry);
    endfunction

    function bit check_ureg(bit [511:0] data, output string message);
      issue_expect entry;
      bit          resource_ok;
      bit          sampler_ok;
      message = "";
      if (expected.size() == 0) begin
        message = "uniform register write with no texture issue outstanding";
        return 1'b0;
      end
      entry = expected.pop_front();
      resource_ok = 1'b0;
      sampler_ok  = 1'b0;
      foreach (entry.resource_options[i]) if (data[255:0] == entry.resource_options[i]) resource_ok = 1'b1;
      foreach (entry.sampler_options[i]) if (data[511:256] == entry.sampler_options[i]) sampler_ok = 1'b1;
      if (resource_ok && sampler_ok) return 1'b1;
      message = $sformatf("issue %0d (slot %0d, needs %b, accepted at cycle %0d)",
                          entry.number, entry.issue[5:0], entry.issue[7:6], entry.accept_cycle);
      if (!resource_ok)
        message = {message, $sformatf("\n  resource expected %h\n  resource seen     %h",
                                      entry.resource_options[0], data[255:0])};
      if (!sampler_ok)
        message = {message, $sformatf("\n  sampler expected  %h\n  sampler seen      %h",
                                      entry.sampler_options[0], data[511:256])};
      return 1'b0;
    endfunction

    function void count_fill_error();
      if (error_fill < 255) error_fill++;
    endfunction

    // Resets and BIST
    function void core_reset();
      for (int i = 0; i < 128; i++) records[i] = null;
      expected.delete();
      legal_lines.delete();
      error_issue = 0;
      error_fill  = 0;
      core_configs.delete();
      core_configs.push_back(ring_snapshot);
    endfunction

    function void bist_done();
      for (int i = 0; i < 128; i++) records[i] = null;
    endfunction

    function void ring_reset();
      for (int i = 0; i < REGISTER_COUNT; i++) registers[i] = 32'd0;
      ring_snapshot      = '0;
    endfunction

    // Ring register access as sampled by the node. Returns 1 when the
    // response data is known to the model.
    function bit ring_access(bit write, bit [6:0] address, bit [31:0] data, output bit [31:0] value,
                             output bit commit);
      commit = 1'b0;
      value  = 32'd0;
      if (write && address <= REG_GATE_FORCE) begin
        registers[address] = data & REGISTER_MASK[address];
        if (address == REG_RES_BASE_HI || address == REG_SMP_BASE_HI || address == REG_GATE_FORCE) begin
          commit = 1'b1;
        end
        if (address == REG_RES_BASE_HI) begin
          ring_snapshot.res_line   = {registers[REG_RES_BASE_HI][19:0], registers[REG_RES_BASE_LO][31:6]};
          ring_snapshot.res_stride = registers[REG_RES_STRIDE][7:0];
          ring_snapshot.res_count  = registers[REG_RES_COUNT];
        end
        if (address == REG_SMP_BASE_HI) begin
          ring_snapshot.smp_line   = {registers[REG_SMP_BASE_HI][19:0], registers[REG_SMP_BASE_LO][31:6]};
          ring_snapshot.smp_stride = registers[REG_SMP_STRIDE][7:0];
          ring_snapshot.smp_count  = registers[REG_SMP_COUNT];
        end
        if (commit) core_configs.push_back(ring_snapshot);
      end
      if (address <= REG_GATE_FORCE) begin
        value = registers[address];
        return 1'b1;
      end
      return address > REG_STATUS;
    endfunction

  endclass

endpackage
