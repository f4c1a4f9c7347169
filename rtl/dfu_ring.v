// ===========================================================================
// dfu_ring.v : ring node, ring registers and core sequencer
// ===========================================================================

module dfu_ring (
  input         ring_clk,
  input         ring_unit_clk,
  input         ring_rst,
  input         core_clk,
  input         core_unit_clk,
  input         core_rst,
  input         core_rst_n,
  input         scan_en,
  input         ring_in_valid,
  input  [47:0] ring_in_data,
  output        ring_out_valid,
  output [47:0] ring_out_data,
  output        ring_unit_active,
  output        core_unit_active,
  output [45:0] res_base,
  output [7:0]  res_stride,
  output [31:0] res_count,
  output [45:0] smp_base,
  output [7:0]  smp_stride,
  output [31:0] smp_count,
  output [8:0]  gate_force,
  output        hold_requests,
  output        hold_issues,
  output        cfg_loaded,
  output        walk_start,
  input         walk_busy,
  input         requests_idle,
  input         issues_idle,
  output        bist_start,
  input         bist_done,
  input         bist_fail,
  input  [3:0]  bist_fail_macro,
  output        clear_staged,
  input         err_fill_inc,
  input         err_issue_inc
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam [6:0] ADDR_RES_BASE_LO = 7'h00;
  localparam [6:0] ADDR_RES_BASE_HI = 7'h01;
  localparam [6:0] ADDR_RES_STRIDE  = 7'h02;
  localparam [6:0] ADDR_RES_COUNT   = 7'h03;
  localparam [6:0] ADDR_SMP_BASE_LO = 7'h04;
  localparam [6:0] ADDR_SMP_BASE_HI = 7'h05;
  localparam [6:0] ADDR_SMP_STRIDE  = 7'h06;
  localparam [6:0] ADDR_SMP_COUNT   = 7'h07;
  localparam [6:0] ADDR_GATE_FORCE  = 7'h08;
  localparam [6:0] ADDR_BIST_CTRL   = 7'h09;
  localparam [6:0] ADDR_BIST_STATUS = 7'h0A;
  localparam [6:0] ADDR_ERR_FILL    = 7'h0B;
  localparam [6:0] ADDR_ERR_ISSUE   = 7'h0C;
  localparam [6:0] ADDR_STATUS      = 7'h0D;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  reg  [7:0] fill_gray_reg;
  reg  [7:0] issue_gray_reg;
  reg        cfg_ack_reg;
  reg        bist_ack_reg;
  reg        reload_reg;
  reg        cfg_req_reg;
  reg        bist_req_reg;
  reg        ring_up_reg;

  wire [7:0] fill_gray_sync;
  wire [7:0] issue_gray_sync;
  wire       cfg_ack_sync;
  wire       bist_ack_sync;
  wire       reload_sync;
  wire       cfg_req_sync;
  wire       bist_req_sync;
  wire       ring_up_sync;

  dfu_sync #(.WIDTH(3)) u_handshake_ring_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   ({reload_reg, bist_ack_reg, cfg_ack_reg}),
    .q   ({reload_sync, bist_ack_sync, cfg_ack_sync})
  );

  dfu_sync #(.WIDTH(8)) u_fill_errors_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (fill_gray_reg),
    .q   (fill_gray_sync)
  );

  dfu_sync #(.WIDTH(8)) u_issue_errors_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (issue_gray_reg),
    .q   (issue_gray_sync)
  );

  dfu_sync #(.WIDTH(3)) u_handshake_core_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   ({ring_up_reg, bist_req_reg, cfg_req_reg}),
    .q   ({ring_up_sync, bist_req_sync, cfg_req_sync})
  );

  // ===========================================================================
  // Ring domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Packet registers
  // ---------------------------------------------------------------------------

  reg         in_valid_reg;
  reg  [47:0] in_data_reg;
  reg         out_valid_reg;
  reg  [47:0] out_data_reg;
  wire [47:0] packet_out;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid_reg  <= 1'b0;
      out_valid_reg <= 1'b0;
    end else begin
      in_valid_reg  <= ring_in_valid;
      out_valid_reg <= in_valid_reg;
    end
  end

  always @(posedge ring_clk) begin
    in_data_reg  <= ring_in_data;
    out_data_reg <= packet_out;
  end

  wire        packet_write    = in_data_reg[47];
  wire        packet_response = in_data_reg[46];
  wire [6:0]  packet_node     = in_data_reg[45:39];
  wire [6:0]  packet_address  = in_data_reg[38:32];
  wire [31:0] packet_data     = in_data_reg[31:0];

  wire packet_take  = in_valid_reg && !packet_response && packet_node == 7'd0;
  wire packet_store = packet_take && packet_write;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  wire write_res_base_lo = packet_store && packet_address == ADDR_RES_BASE_LO;
  wire write_res_base_hi = packet_store && packet_address == ADDR_RES_BASE_HI;
  wire write_res_stride  = packet_store && packet_address == ADDR_RES_STRIDE;
  wire write_res_count   = packet_store && packet_address == ADDR_RES_COUNT;
  wire write_smp_base_lo = packet_store && packet_address == ADDR_SMP_BASE_LO;
  wire write_smp_base_hi = packet_store && packet_address == ADDR_SMP_BASE_HI;
  wire write_smp_stride  = packet_store && packet_address == ADDR_SMP_STRIDE;
  wire write_smp_count   = packet_store && packet_address == ADDR_SMP_COUNT;
  wire write_gate_force  = packet_store && packet_address == ADDR_GATE_FORCE;
  wire write_bist_ctrl   = packet_store && packet_address == ADDR_BIST_CTRL;

  wire commit_write = write_res_base_hi || write_smp_base_hi || write_gate_force;

  wire res_base_lo_clk;
  wire res_base_hi_clk;
  wire res_stride_clk;
  wire res_count_clk;
  wire smp_base_lo_clk;
  wire smp_base_hi_clk;
  wire smp_stride_clk;
  wire smp_count_clk;
  wire gate_force_clk;

  dfu_icg u_res_base_lo_gate (
    .clk         (ring_unit_clk),
    .enable      (write_res_base_lo || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (res_base_lo_clk)
  );

  dfu_icg u_res_base_hi_gate (
    .clk         (ring_unit_clk),
    .enable      (write_res_base_hi || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (res_base_hi_clk)
  );

  dfu_icg u_res_stride_gate (
    .clk         (ring_unit_clk),
    .enable      (write_res_stride || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (res_stride_clk)
  );

  dfu_icg u_res_count_gate (
    .clk         (ring_unit_clk),
    .enable      (write_res_count || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (res_count_clk)
  );

  dfu_icg u_smp_base_lo_gate (
    .clk         (ring_unit_clk),
    .enable      (write_smp_base_lo || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (smp_base_lo_clk)
  );

  dfu_icg u_smp_base_hi_gate (
    .clk         (ring_unit_clk),
    .enable      (write_smp_base_hi || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (smp_base_hi_clk)
  );

  dfu_icg u_smp_stride_gate (
    .clk         (ring_unit_clk),
    .enable      (write_smp_stride || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (smp_stride_clk)
  );

  dfu_icg u_smp_count_gate (
    .clk         (ring_unit_clk),
    .enable      (write_smp_count || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (smp_count_clk)
  );

  dfu_icg u_gate_force_gate (
    .clk         (ring_unit_clk),
    .enable      (write_gate_force || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (gate_force_clk)
  );

  reg [25:0] res_base_lo_reg;
  reg [19:0] res_base_hi_reg;
  reg [7:0]  res_stride_reg;
  reg [31:0] res_count_reg;
  reg [25:0] smp_base_lo_reg;
  reg [19:0] smp_base_hi_reg;
  reg [7:0]  smp_stride_reg;
  reg [31:0] smp_count_reg;
  reg [8:0]  gate_force_reg;

  always @(posedge res_base_lo_clk) begin
    res_base_lo_reg <= ring_rst ? 26'd0 : packet_data[31:6];
  end

  always @(posedge res_base_hi_clk) begin
    res_base_hi_reg <= ring_rst ? 20'd0 : packet_data[19:0];
  end

  always @(posedge res_stride_clk) begin
    res_stride_reg <= ring_rst ? 8'd0 : packet_data[7:0];
  end

  always @(posedge res_count_clk) begin
    res_count_reg <= ring_rst ? 32'd0 : packet_data;
  end

  always @(posedge smp_base_lo_clk) begin
    smp_base_lo_reg <= ring_rst ? 26'd0 : packet_data[31:6];
  end

  always @(posedge smp_base_hi_clk) begin
    smp_base_hi_reg <= ring_rst ? 20'd0 : packet_data[19:0];
  end

  always @(posedge smp_stride_clk) begin
    smp_stride_reg <= ring_rst ? 8'd0 : packet_data[7:0];
  end

  always @(posedge smp_count_clk) begin
    smp_count_reg <= ring_rst ? 32'd0 : packet_data;
  end

  always @(posedge gate_force_clk) begin
    gate_force_reg <= ring_rst ? 9'd0 : packet_data[8:0];
  end

  // ---------------------------------------------------------------------------
  // Commit snapshots
  // ---------------------------------------------------------------------------

  // The snapshots hold no reset. A taken flag for each says whether a commit
  // has written it since the ring reset, and an untaken one is sent as zero.
  wire res_snapshot_clk;
  wire smp_snapshot_clk;
  wire gate_snapshot_clk;

  dfu_icg u_res_snapshot_gate (
    .clk         (ring_unit_clk),
    .enable      (write_res_base_hi || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (res_snapshot_clk)
  );

  dfu_icg u_smp_snapshot_gate (
    .clk         (ring_unit_clk),
    .enable      (write_smp_base_hi || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (smp_snapshot_clk)
  );

  dfu_icg u_gate_snapshot_gate (
    .clk         (ring_unit_clk),
    .enable      (write_gate_force || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (gate_snapshot_clk)
  );

  reg [85:0] res_snapshot_reg;
  reg [85:0] smp_snapshot_reg;
  reg [8:0]  gate_snapshot_reg;
  reg        res_taken_reg;
  reg        smp_taken_reg;
  reg        gate_taken_reg;

  always @(posedge res_snapshot_clk) begin
    res_snapshot_reg <= {packet_data[19:0], res_base_lo_reg, res_stride_reg, res_count_reg};
  end

  always @(posedge smp_snapshot_clk) begin
    smp_snapshot_reg <= {packet_data[19:0], smp_base_lo_reg, smp_stride_reg, smp_count_reg};
  end

  always @(posedge gate_snapshot_clk) begin
    gate_snapshot_reg <= packet_data[8:0];
  end

  always @(posedge ring_unit_clk) begin
    if (ring_rst) begin
      res_taken_reg  <= 1'b0;
      smp_taken_reg  <= 1'b0;
      gate_taken_reg <= 1'b0;
    end else begin
      res_taken_reg  <= res_taken_reg || write_res_base_hi;
      smp_taken_reg  <= smp_taken_reg || write_smp_base_hi;
      gate_taken_reg <= gate_taken_reg || write_gate_force;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration transfer
  // ---------------------------------------------------------------------------

  // The holding registers are loaded one ring cycle before cfg_req rises and
  // stay unchanged until the next transfer begins. Their gate leaves out the
  // ring reset, because the core may still be sampling them while the ring
  // is in reset.
  reg  commit_pending_reg;
  reg  cfg_load_reg;
  wire cfg_idle  = !cfg_load_reg && !cfg_req_reg && !cfg_ack_sync;
  wire cfg_begin = cfg_idle && (commit_pending_reg || reload_sync);

  always @(posedge ring_unit_clk) begin
    if (ring_rst) begin
      commit_pending_reg <= 1'b0;
      cfg_load_reg       <= 1'b0;
      cfg_req_reg        <= 1'b0;
    end else begin
      commit_pending_reg <= commit_write || (commit_pending_reg && !cfg_begin);
      cfg_load_reg       <= cfg_begin;
      if (cfg_load_reg) begin
        cfg_req_reg <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req_reg <= 1'b0;
      end
    end
  end

  wire hold_clk;

  dfu_icg u_hold_gate (
    .clk         (ring_unit_clk),
    .enable      (cfg_begin && !ring_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  reg [85:0] res_hold_reg;
  reg [85:0] smp_hold_reg;
  reg [8:0]  gate_hold_reg;

  always @(posedge hold_clk) begin
    res_hold_reg  <= res_snapshot_reg & {86{res_taken_reg}};
    smp_hold_reg  <= smp_snapshot_reg & {86{smp_taken_reg}};
    gate_hold_reg <= gate_snapshot_reg & {9{gate_taken_reg}};
  end

  // ---------------------------------------------------------------------------
  // BIST control and status
  // ---------------------------------------------------------------------------

  reg       bist_status_done_reg;
  reg       bist_status_fail_reg;
  reg [3:0] bist_status_macro_reg;
  reg       core_bist_fail_reg;
  reg [3:0] core_bist_macro_reg;

  wire bist_in_progress = bist_req_reg || bist_ack_sync;
  wire bist_begin       = write_bist_ctrl && packet_data[0] && !bist_in_progress;
  wire bist_end         = bist_req_reg && bist_ack_sync;

  always @(posedge ring_unit_clk) begin
    if (ring_rst) begin
      bist_req_reg          <= 1'b0;
      bist_status_done_reg  <= 1'b0;
      bist_status_fail_reg  <= 1'b0;
      bist_status_macro_reg <= 4'd0;
    end else if (bist_begin) begin
      bist_req_reg          <= 1'b1;
      bist_status_done_reg  <= 1'b0;
      bist_status_fail_reg  <= 1'b0;
      bist_status_macro_reg <= 4'd0;
    end else if (bist_end) begin
      bist_req_reg          <= 1'b0;
      bist_status_done_reg  <= 1'b1;
      bist_status_fail_reg  <= core_bist_fail_reg;
      bist_status_macro_reg <= core_bist_macro_reg;
    end
  end

  // The core clears its error counts while this flag is low, so that the
  // error registers read 0 after a ring reset as every other register does.
  always @(posedge ring_unit_clk) begin
    if (ring_rst) begin
      ring_up_reg <= 1'b0;
    end else begin
      ring_up_reg <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  function [7:0] gray_to_binary;
    input [7:0] gray;
    integer index;
    begin
      gray_to_binary[7] = gray[7];
      for (index = 6; index >= 0; index = index - 1) begin
        gray_to_binary[index] = gray_to_binary[index+1] ^ gray[index];
      end
    end
  endfunction

  wire commit_in_progress = commit_pending_reg || !cfg_idle;

  reg [31:0] stored_value;
  reg [31:0] writable_mask;

  always @(*) begin
    writable_mask = 32'd0;
    case (packet_address)
      ADDR_RES_BASE_LO: begin
        stored_value  = {res_base_lo_reg, 6'd0};
        writable_mask = 32'hFFFF_FFC0;
      end
      ADDR_RES_BASE_HI: begin
        stored_value  = {12'd0, res_base_hi_reg};
        writable_mask = 32'h000F_FFFF;
      end
      ADDR_RES_STRIDE: begin
        stored_value  = {24'd0, res_stride_reg};
        writable_mask = 32'h0000_00FF;
      end
      ADDR_RES_COUNT: begin
        stored_value  = res_count_reg;
        writable_mask = 32'hFFFF_FFFF;
      end
      ADDR_SMP_BASE_LO: begin
        stored_value  = {smp_base_lo_reg, 6'd0};
        writable_mask = 32'hFFFF_FFC0;
      end
      ADDR_SMP_BASE_HI: begin
        stored_value  = {12'd0, smp_base_hi_reg};
        writable_mask = 32'h000F_FFFF;
      end
      ADDR_SMP_STRIDE: begin
        stored_value  = {24'd0, smp_stride_reg};
        writable_mask = 32'h0000_00FF;
      end
      ADDR_SMP_COUNT: begin
        stored_value  = smp_count_reg;
        writable_mask = 32'hFFFF_FFFF;
      end
      ADDR_GATE_FORCE: begin
        stored_value  = {23'd0, gate_force_reg};
        writable_mask = 32'h0000_01FF;
      end
      ADDR_BIST_STATUS: begin
        stored_value = {26'd0, bist_status_macro_reg, bist_status_fail_reg, bist_status_done_reg};
      end
      ADDR_ERR_FILL: begin
        stored_value = {24'd0, gray_to_binary(fill_gray_sync)};
      end
      ADDR_ERR_ISSUE: begin
        stored_value = {24'd0, gray_to_binary(issue_gray_sync)};
      end
      ADDR_STATUS: begin
        stored_value = {30'd0, bist_in_progress, commit_in_progress};
      end
      default: begin
        stored_value = 32'd0;
      end
    endcase
  end

  // A response carries the value after the access
  wire [31:0] read_value = packet_write ? (packet_data & writable_mask) | (stored_value & ~writable_mask) : stored_value;

  // ---------------------------------------------------------------------------
  // Packet out
  // ---------------------------------------------------------------------------

  wire [6:0] node_up   = (packet_node == 7'd127) ? 7'd127 : packet_node + 7'd1;
  wire [6:0] node_down = packet_node - 7'd1;

  assign packet_out = packet_take     ? {packet_write, 1'b1, 7'd0, packet_address, read_value} :
                      packet_response ? {packet_write, 1'b1, node_up, packet_address, packet_data} :
                                        {packet_write, 1'b0, node_down, packet_address, packet_data};

  assign ring_out_valid = out_valid_reg;
  assign ring_out_data  = out_data_reg;

  assign ring_unit_active = in_valid_reg || commit_pending_reg || !cfg_idle || reload_sync ||
                            bist_in_progress || !ring_up_reg;

  // ===========================================================================
  // Core domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  localparam [3:0] STATE_INIT       = 4'd0;
  localparam [3:0] STATE_RUN        = 4'd1;
  localparam [3:0] STATE_CFG_DRAIN  = 4'd2;
  localparam [3:0] STATE_CFG_LOAD   = 4'd3;
  localparam [3:0] STATE_CFG_CHECK  = 4'd4;
  localparam [3:0] STATE_BIST_DRAIN = 4'd5;
  localparam [3:0] STATE_BIST_RUN   = 4'd6;
  localparam [3:0] STATE_WALK_START = 4'd7;
  localparam [3:0] STATE_WALK_WAIT  = 4'd8;

  reg [3:0] state_reg;
  reg [3:0] next_state;
  reg       init_reg;
  reg       walk_bist_reg;
  reg       dropped_reg;
  reg       changed_reg;
  reg       hold_requests_reg;
  reg       hold_issues_reg;
  reg       cfg_loaded_reg;
  reg       walk_start_reg;
  reg       bist_start_reg;
  reg       clear_staged_reg;

  wire cfg_new  = cfg_req_sync && !cfg_ack_reg;
  wire bist_new = bist_req_sync && !bist_ack_reg;

  always @(*) begin
    next_state = state_reg;
    case (state_reg)
      STATE_INIT: begin
        if (cfg_new) begin
          next_state = STATE_CFG_LOAD;
        end
      end
      STATE_RUN: begin
        if (cfg_new) begin
          next_state = STATE_CFG_DRAIN;
        end else if (bist_new) begin
          next_state = STATE_BIST_DRAIN;
        end
      end
      STATE_CFG_DRAIN: begin
        if (!cfg_req_sync) begin
          next_state = STATE_RUN;
        end else if (requests_idle) begin
          next_state = STATE_CFG_LOAD;
        end
      end
      STATE_CFG_LOAD: begin
        next_state = STATE_CFG_CHECK;
      end
      STATE_CFG_CHECK: begin
        next_state = (changed_reg || init_reg) ? STATE_WALK_START : STATE_RUN;
      end
      STATE_BIST_DRAIN: begin
        if (!bist_req_sync) begin
          next_state = STATE_RUN;
        end else if (requests_idle && issues_idle) begin
          next_state = STATE_BIST_RUN;
        end
      end
      STATE_BIST_RUN: begin
        if (bist_done) begin
          next_state = STATE_WALK_START;
        end
      end
      STATE_WALK_START: begin
        next_state = STATE_WALK_WAIT;
      end
      STATE_WALK_WAIT: begin
        if (!walk_busy) begin
          next_state = STATE_RUN;
        end
      end
      default: begin
        next_state = STATE_INIT;
      end
    endcase
  end

  wire enter_cfg_load = next_state == STATE_CFG_LOAD && state_reg != STATE_CFG_LOAD;
  wire enter_bist_run = next_state == STATE_BIST_RUN && state_reg != STATE_BIST_RUN;
  wire owner_req_sync = walk_bist_reg ? bist_req_sync : cfg_req_sync;
  wire sequence_end   = next_state == STATE_RUN &&
                        (state_reg == STATE_CFG_CHECK || state_reg == STATE_WALK_WAIT);
  wire acknowledge    = sequence_end && !dropped_reg && owner_req_sync;
  wire walk_next      = next_state == STATE_WALK_START || next_state == STATE_WALK_WAIT;
  wire bist_next      = next_state == STATE_BIST_DRAIN || next_state == STATE_BIST_RUN ||
                        (walk_next && walk_bist_reg);

  always @(posedge core_unit_clk) begin
    if (core_rst) begin
      state_reg         <= STATE_INIT;
      init_reg          <= 1'b1;
      walk_bist_reg     <= 1'b0;
      dropped_reg       <= 1'b0;
      reload_reg        <= 1'b1;
      cfg_ack_reg       <= 1'b0;
      bist_ack_reg      <= 1'b0;
      hold_requests_reg <= 1'b1;
      hold_issues_reg   <= 1'b1;
      cfg_loaded_reg    <= 1'b0;
      walk_start_reg    <= 1'b0;
      bist_start_reg    <= 1'b0;
      clear_staged_reg  <= 1'b0;
    end else begin
      state_reg <= next_state;

      if (sequence_end) begin
        init_reg <= 1'b0;
      end

      // A request that falls during a sequence was dropped by a ring reset,
      // and a later one may carry other data, so it is not acknowledged.
      if (enter_cfg_load) begin
        walk_bist_reg <= 1'b0;
        dropped_reg   <= 1'b0;
      end else if (enter_bist_run) begin
        walk_bist_reg <= 1'b1;
        dropped_reg   <= 1'b0;
      end else if (!owner_req_sync) begin
        dropped_reg <= 1'b1;
      end

      if (enter_cfg_load) begin
        reload_reg <= 1'b0;
      end

      if (acknowledge && !walk_bist_reg) begin
        cfg_ack_reg <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack_reg <= 1'b0;
      end

      if (acknowledge && walk_bist_reg) begin
        bist_ack_reg <= 1'b1;
      end else if (!bist_req_sync) begin
        bist_ack_reg <= 1'b0;
      end

      hold_requests_reg <= next_state != STATE_RUN;
      hold_issues_reg   <= next_state != STATE_RUN && (init_reg || bist_next);
      cfg_loaded_reg    <= state_reg == STATE_CFG_LOAD;
      walk_start_reg    <= next_state == STATE_WALK_START;
      bist_start_reg    <= enter_bist_run;
      clear_staged_reg  <= next_state == STATE_WALK_START && walk_bist_reg;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------

  wire copy_load = state_reg == STATE_CFG_LOAD;
  wire copy_clk;

  dfu_icg u_copy_gate (
    .clk         (core_unit_clk),
    .enable      (copy_load || core_rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  reg [85:0] res_copy_reg;
  reg [85:0] smp_copy_reg;
  reg [8:0]  gate_copy_reg;

  always @(posedge copy_clk) begin
    if (core_rst) begin
      res_copy_reg  <= 86'd0;
      smp_copy_reg  <= 86'd0;
      gate_copy_reg <= 9'd0;
    end else begin
      res_copy_reg  <= res_hold_reg;
      smp_copy_reg  <= smp_hold_reg;
      gate_copy_reg <= gate_hold_reg;
    end
  end

  always @(posedge core_unit_clk) begin
    if (copy_load) begin
      changed_reg <= res_hold_reg[85:40] != res_copy_reg[85:40] || smp_hold_reg[85:40] != smp_copy_reg[85:40];
    end
  end

  assign res_base   = res_copy_reg[85:40];
  assign res_stride = res_copy_reg[39:32];
  assign res_count  = res_copy_reg[31:0];
  assign smp_base   = smp_copy_reg[85:40];
  assign smp_stride = smp_copy_reg[39:32];
  assign smp_count  = smp_copy_reg[31:0];
  assign gate_force = gate_copy_reg;

  // ---------------------------------------------------------------------------
  // BIST result
  // ---------------------------------------------------------------------------

  // No reset, so the result stays steady under a core reset while the ring
  // may be sampling it.
  always @(posedge core_unit_clk) begin
    if (bist_done) begin
      core_bist_fail_reg  <= bist_fail;
      core_bist_macro_reg <= bist_fail_macro;
    end
  end

  // ---------------------------------------------------------------------------
  // Error counts
  // ---------------------------------------------------------------------------

  // Each count moves by at most one a cycle, so exactly one bit of its Gray
  // code changes and the ring may sample every bit on its own.
  reg  [7:0] fill_count_reg;
  reg  [7:0] issue_count_reg;
  wire [7:0] fill_count_next  = fill_count_reg + 8'd1;
  wire [7:0] issue_count_next = issue_count_reg + 8'd1;
  wire       errors_clear     = core_rst || !ring_up_sync;

  always @(posedge core_unit_clk) begin
    if (errors_clear) begin
      fill_count_reg <= 8'd0;
      fill_gray_reg  <= 8'd0;
    end else if (err_fill_inc && fill_count_reg != 8'hFF) begin
      fill_count_reg <= fill_count_next;
      fill_gray_reg  <= fill_count_next ^ (fill_count_next >> 1);
    end
  end

  always @(posedge core_unit_clk) begin
    if (errors_clear) begin
      issue_count_reg <= 8'd0;
      issue_gray_reg  <= 8'd0;
    end else if (err_issue_inc && issue_count_reg != 8'hFF) begin
      issue_count_reg <= issue_count_next;
      issue_gray_reg  <= issue_count_next ^ (issue_count_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign hold_requests = hold_requests_reg;
  assign hold_issues   = hold_issues_reg;
  assign cfg_loaded    = cfg_loaded_reg;
  assign walk_start    = walk_start_reg;
  assign bist_start    = bist_start_reg;
  assign clear_staged  = clear_staged_reg;

  assign core_unit_active = state_reg != STATE_RUN || cfg_req_sync || cfg_ack_reg || bist_req_sync ||
                            bist_ack_reg || err_fill_inc || err_issue_inc || !ring_up_sync;

endmodule
