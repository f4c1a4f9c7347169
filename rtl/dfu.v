// ===========================================================================
// dfu.v : descriptor fetch unit, top level
// ===========================================================================

module dfu #(
  parameter MISS_ENTRIES = 24
) (
  input          pref_valid,
  output         pref_ready,
  input  [63:0]  pref_data,
  input          tex_valid,
  output         tex_ready,
  input  [7:0]   tex_data,

  output         ureg_valid,
  input          ureg_ready,
  output [511:0] ureg_data,

  output         miss_valid,
  input          miss_ready,
  output [51:0]  miss_data,
  input          fill_valid,
  input  [5:0]   fill_id,
  input  [511:0] fill_data,

  input          ring_in_valid,
  input  [47:0]  ring_in_data,
  output         ring_out_valid,
  output [47:0]  ring_out_data,
  input          scan_en,
  input          scan_mode,
  input  [8:0]   scan_in,
  output [8:0]   scan_out,
  input          core_clk,
  input          core_rst_n,
  input          ring_clk,
  input          ring_rst_n
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam UNIT_PFQ    = 0;
  localparam UNIT_LOOKUP = 1;
  localparam UNIT_MSHR   = 2;
  localparam UNIT_DATA   = 3;
  localparam UNIT_DECODE = 4;
  localparam UNIT_STAGE  = 5;
  localparam UNIT_ISSUE  = 6;
  localparam UNIT_MBIST  = 7;
  localparam UNIT_RING   = 8;

  wire [8:0] core_unit_active;
  wire [8:0] core_unit_clk;
  wire [8:0] gate_force;
  wire       ring_unit_active;
  wire       ring_unit_clk;
  wire       core_rst;
  wire       ring_rst;

  dfu_clkrst u_clkrst (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .core_unit_active (core_unit_active),
    .gate_force       (gate_force),
    .ring_unit_active (ring_unit_active),
    .core_unit_clk    (core_unit_clk),
    .ring_unit_clk    (ring_unit_clk),
    .core_rst         (core_rst),
    .ring_rst         (ring_rst)
  );

  // ---------------------------------------------------------------------------
  // Ring node and configuration
  // ---------------------------------------------------------------------------

  wire [45:0] res_base;
  wire [7:0]  res_stride;
  wire [31:0] res_count;
  wire [45:0] smp_base;
  wire [7:0]  smp_stride;
  wire [31:0] smp_count;
  wire        hold_requests;
  wire        hold_issues;
  wire        cfg_loaded;
  wire        walk_start;
  wire        walk_busy;
  wire        requests_idle;
  wire        issues_idle;
  wire        bist_start;
  wire        bist_done;
  wire        bist_fail;
  wire [3:0]  bist_fail_macro;
  wire        clear_staged;
  wire        err_fill_inc;
  wire        err_issue_inc;

  dfu_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_unit_clk    (ring_unit_clk),
    .ring_rst         (ring_rst),
    .core_clk         (core_clk),
    .core_unit_clk    (core_unit_clk[UNIT_RING]),
    .core_rst         (core_rst),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_unit_active (ring_unit_active),
    .core_unit_active (core_unit_active[UNIT_RING]),
    .res_base         (res_base),
    .res_stride       (res_stride),
    .res_count        (res_count),
    .smp_base         (smp_base),
    .smp_stride       (smp_stride),
    .smp_count        (smp_count),
    .gate_force       (gate_force),
    .hold_requests    (hold_requests),
    .hold_issues      (hold_issues),
    .cfg_loaded       (cfg_loaded),
    .walk_start       (walk_start),
    .walk_busy        (walk_busy),
    .requests_idle    (requests_idle),
    .issues_idle      (issues_idle),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_macro  (bist_fail_macro),
    .clear_staged     (clear_staged),
    .err_fill_inc     (err_fill_inc),
    .err_issue_inc    (err_issue_inc)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  wire        bist_active;
  wire [10:0] bist_ce;
  wire        bist_we;
  wire [7:0]  bist_addr;
  wire        bist_wbit;
  wire        bist_expect;
  wire [10:0] bist_mismatch;
  wire        bist_busy;

  dfu_mbist u_mbist (
    .clk           (core_unit_clk[UNIT_MBIST]),
    .rst           (core_rst),
    .start         (bist_start),
    .done          (bist_done),
    .fail          (bist_fail),
    .fail_macro    (bist_fail_macro),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch),
    .busy          (bist_busy)
  );

  assign core_unit_active[UNIT_MBIST] = bist_busy || bist_start;

  // ---------------------------------------------------------------------------
  // Prefetch queue
  // ---------------------------------------------------------------------------

  wire         pref_can;
  wire         issue_valid;
  wire [5:0]   issue_slot;
  wire         issue_go;
  wire         tex_block;
  wire         bounce_t_valid;
  wire         bounce_t_kind;
  wire [5:0]   bounce_t_slot;
  wire         bounce_c_valid;
  wire         bounce_c_kind;
  wire [5:0]   bounce_c_slot;
  wire         bounce_possible;
  wire         replay_valid;
  wire [127:0] replay_mask;
  wire         lookup_busy;
  wire         x_valid;
  wire         x_kind;
  wire [5:0]   x_slot;
  wire [31:0]  x_index;
  wire         kill_valid;
  wire         kill_kind;
  wire [5:0]   kill_slot;
  wire         clear_valid;
  wire         clear_kind;
  wire [5:0]   clear_slot;
  wire [127:0] live;
  wire         request_valid;
  wire         pfq_idle;

  dfu_pfq u_pfq (
    .clk            (core_unit_clk[UNIT_PFQ]),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pref_valid     (pref_valid),
    .pref_data      (pref_data[38:0]),
    .pref_ready     (pref_ready),
    .pref_can       (pref_can),
    .hold_requests  (hold_requests),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_go       (issue_go),
    .tex_block      (tex_block),
    .cfg_loaded     (cfg_loaded),
    .clear_staged   (clear_staged),
    .bounce_t_valid (bounce_t_valid),
    .bounce_t_kind  (bounce_t_kind),
    .bounce_t_slot  (bounce_t_slot),
    .bounce_c_valid (bounce_c_valid),
    .bounce_c_kind  (bounce_c_kind),
    .bounce_c_slot  (bounce_c_slot),
    .replay_valid   (replay_valid),
    .replay_mask    (replay_mask),
    .bounce_possible (bounce_possible),
    .x_valid        (x_valid),
    .x_kind         (x_kind),
    .x_slot         (x_slot),
    .x_index        (x_index),
    .kill_valid     (kill_valid),
    .kill_kind      (kill_kind),
    .kill_slot      (kill_slot),
    .clear_valid    (clear_valid),
    .clear_kind     (clear_kind),
    .clear_slot     (clear_slot),
    .live           (live),
    .request_valid  (request_valid),
    .idle           (pfq_idle),
    .active         (core_unit_active[UNIT_PFQ]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce[0]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_expect    (bist_expect),
    .bist_mismatch  (bist_mismatch[0])
  );

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  wire         t_kind;
  wire [24:0]  t_offset;
  wire         c_valid;
  wire         c_miss;
  wire         c_kind;
  wire [5:0]   c_slot;
  wire [24:0]  c_offset;
  wire [45:0]  c_line;
  wire [1:0]   c_slice;
  wire         mshr_full;
  wire         mshr_crowded;
  wire         fill_write;
  wire [5:0]   fill_set;
  wire         fill_heap;
  wire [18:0]  fill_tag;
  wire [1:0]   fill_way;
  wire         bank_read;
  wire [7:0]   bank_row;
  wire         d_load;
  wire         d_kind;
  wire [5:0]   d_slot;
  wire         d_null;
  wire [1:0]   d_slice;

  dfu_lookup u_lookup (
    .clk            (core_unit_clk[UNIT_LOOKUP]),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .x_valid        (x_valid),
    .x_kind         (x_kind),
    .x_slot         (x_slot),
    .x_index        (x_index),
    .res_base       (res_base),
    .res_stride     (res_stride),
    .res_count      (res_count),
    .smp_base       (smp_base),
    .smp_stride     (smp_stride),
    .smp_count      (smp_count),
    .kill_valid     (kill_valid),
    .kill_kind      (kill_kind),
    .kill_slot      (kill_slot),
    .t_kind         (t_kind),
    .t_offset       (t_offset),
    .c_valid        (c_valid),
    .c_miss         (c_miss),
    .c_kind         (c_kind),
    .c_slot         (c_slot),
    .c_offset       (c_offset),
    .c_line         (c_line),
    .c_slice        (c_slice),
    .mshr_full      (mshr_full),
    .mshr_crowded   (mshr_crowded),
    .bounce_t_valid (bounce_t_valid),
    .bounce_t_kind  (bounce_t_kind),
    .bounce_t_slot  (bounce_t_slot),
    .bounce_c_valid (bounce_c_valid),
    .bounce_c_kind  (bounce_c_kind),
    .bounce_c_slot  (bounce_c_slot),
    .bounce_possible (bounce_possible),
    .fill_write     (fill_write),
    .fill_set       (fill_set),
    .fill_heap      (fill_heap),
    .fill_tag       (fill_tag),
    .fill_way       (fill_way),
    .bank_read      (bank_read),
    .bank_row       (bank_row),
    .d_load         (d_load),
    .d_kind         (d_kind),
    .d_slot         (d_slot),
    .d_null         (d_null),
    .d_slice        (d_slice),
    .walk_start     (walk_start),
    .walk_busy      (walk_busy),
    .busy           (lookup_busy),
    .active         (core_unit_active[UNIT_LOOKUP]),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce[4:1]),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wbit      (bist_wbit),
    .bist_expect    (bist_expect),
    .bist_mismatch  (bist_mismatch[4:1])
  );

  // ---------------------------------------------------------------------------
  // Miss tracking
  // ---------------------------------------------------------------------------

  wire        fill_reg_valid;
  wire [5:0]  fill_reg_id;
  wire        fill_alloc_valid;
  wire        fill_alloc_kind;
  wire [5:0]  fill_alloc_slot;
  wire [1:0]  fill_alloc_slice;
  wire        mshr_idle;

  dfu_mshr #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_mshr (
    .clk              (core_unit_clk[UNIT_MSHR]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .t_kind           (t_kind),
    .t_offset         (t_offset),
    .c_valid          (c_valid),
    .c_miss           (c_miss),
    .c_kind           (c_kind),
    .c_slot           (c_slot),
    .c_offset         (c_offset),
    .c_line           (c_line),
    .c_slice          (c_slice),
    .full             (mshr_full),
    .kill_valid       (kill_valid),
    .kill_kind        (kill_kind),
    .kill_slot        (kill_slot),
    .fill_reg_valid   (fill_reg_valid),
    .fill_reg_id      (fill_reg_id),
    .fill_write       (fill_write),
    .fill_set         (fill_set),
    .fill_heap        (fill_heap),
    .fill_tag         (fill_tag),
    .fill_alloc_valid (fill_alloc_valid),
    .fill_alloc_kind  (fill_alloc_kind),
    .fill_alloc_slot  (fill_alloc_slot),
    .fill_alloc_slice (fill_alloc_slice),
    .replay_valid     (replay_valid),
    .replay_mask      (replay_mask),
    .err_fill_inc     (err_fill_inc),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_data        (miss_data),
    .lookup_busy      (lookup_busy),
    .idle             (mshr_idle),
    .crowded          (mshr_crowded),
    .active           (core_unit_active[UNIT_MSHR])
  );

  // ---------------------------------------------------------------------------
  // Data banks
  // ---------------------------------------------------------------------------

  wire         dec_in_valid;
  wire         dec_in_kind;
  wire [5:0]   dec_in_slot;
  wire         dec_in_null;
  wire [255:0] dec_in_raw;
  wire         data_busy;

  dfu_data u_data (
    .clk              (core_unit_clk[UNIT_DATA]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_id          (fill_id),
    .fill_data        (fill_data),
    .fill_reg_valid   (fill_reg_valid),
    .fill_reg_id      (fill_reg_id),
    .fill_write       (fill_write),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_alloc_valid (fill_alloc_valid),
    .fill_alloc_kind  (fill_alloc_kind),
    .fill_alloc_slot  (fill_alloc_slot),
    .fill_alloc_slice (fill_alloc_slice),
    .lookup_busy      (c_valid),
    .bank_read        (bank_read),
    .bank_row         (bank_row),
    .d_load           (d_load),
    .d_kind           (d_kind),
    .d_slot           (d_slot),
    .d_null           (d_null),
    .d_slice          (d_slice),
    .kill_valid       (kill_valid),
    .kill_kind        (kill_kind),
    .kill_slot        (kill_slot),
    .dec_valid        (dec_in_valid),
    .dec_kind         (dec_in_kind),
    .dec_slot         (dec_in_slot),
    .dec_null         (dec_in_null),
    .dec_raw          (dec_in_raw),
    .busy             (data_busy),
    .active           (core_unit_active[UNIT_DATA]),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce[8:5]),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wbit        (bist_wbit),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch[8:5])
  );

  // ---------------------------------------------------------------------------
  // Field decoder
  // ---------------------------------------------------------------------------

  wire         dec_out_valid;
  wire         dec_out_kind;
  wire [5:0]   dec_out_slot;
  wire [255:0] dec_out_data;
  wire         decode_busy;

  dfu_decode u_decode (
    .clk        (core_unit_clk[UNIT_DECODE]),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .in_valid   (dec_in_valid),
    .in_kind    (dec_in_kind),
    .in_slot    (dec_in_slot),
    .in_null    (dec_in_null),
    .in_raw     (dec_in_raw),
    .kill_valid (kill_valid),
    .kill_kind  (kill_kind),
    .kill_slot  (kill_slot),
    .out_valid  (dec_out_valid),
    .out_kind   (dec_out_kind),
    .out_slot   (dec_out_slot),
    .out_data   (dec_out_data),
    .busy       (decode_busy)
  );

  assign core_unit_active[UNIT_DECODE] = dec_in_valid || decode_busy;

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------

  wire         res_read;
  wire         smp_read;
  wire [5:0]   read_slot;
  wire         write_res;
  wire         write_smp;
  wire [63:0]  staged_res;
  wire [63:0]  staged_smp;
  wire [255:0] res_rdata;
  wire [255:0] smp_rdata;

  dfu_stage u_stage (
    .clk           (core_unit_clk[UNIT_STAGE]),
    .rst           (core_rst),
    .dec_valid     (dec_out_valid),
    .dec_kind      (dec_out_kind),
    .dec_slot      (dec_out_slot),
    .dec_data      (dec_out_data),
    .kill_valid    (kill_valid),
    .kill_kind     (kill_kind),
    .kill_slot     (kill_slot),
    .clear_valid   (clear_valid),
    .clear_kind    (clear_kind),
    .clear_slot    (clear_slot),
    .clear_staged  (clear_staged),
    .request_valid (request_valid),
    .issue_valid   (issue_valid),
    .res_read      (res_read),
    .smp_read      (smp_read),
    .read_slot     (read_slot),
    .write_res     (write_res),
    .write_smp     (write_smp),
    .staged_res    (staged_res),
    .staged_smp    (staged_smp),
    .res_rdata     (res_rdata),
    .smp_rdata     (smp_rdata),
    .active        (core_unit_active[UNIT_STAGE]),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce[10:9]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[10:9])
  );

  // ---------------------------------------------------------------------------
  // Texture issue
  // ---------------------------------------------------------------------------

  wire issue_idle;

  dfu_issue u_issue (
    .clk           (core_unit_clk[UNIT_ISSUE]),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .pref_valid    (pref_valid),
    .pref_ready    (pref_ready),
    .pref_can      (pref_can),
    .hold_requests (hold_requests),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .hold_issues   (hold_issues),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_go      (issue_go),
    .tex_block     (tex_block),
    .live          (live),
    .clear_valid   (clear_valid),
    .clear_kind    (clear_kind),
    .clear_slot    (clear_slot),
    .staged_res    (staged_res),
    .staged_smp    (staged_smp),
    .write_res     (write_res),
    .write_smp     (write_smp),
    .res_read      (res_read),
    .smp_read      (smp_read),
    .read_slot     (read_slot),
    .res_rdata     (res_rdata),
    .smp_rdata     (smp_rdata),
    .ureg_valid    (ureg_valid),
    .ureg_ready    (ureg_ready),
    .ureg_data     (ureg_data),
    .err_issue_inc (err_issue_inc),
    .idle          (issue_idle),
    .active        (core_unit_active[UNIT_ISSUE])
  );

  // ---------------------------------------------------------------------------
  // Drain status
  // ---------------------------------------------------------------------------

  assign requests_idle = !pref_ready && pfq_idle && !lookup_busy && !data_busy && !decode_busy && mshr_idle;
  assign issues_idle   = issue_idle;

  // Scan chains are stitched after placement and rewire this port.
  assign scan_out = 9'd0;

endmodule
