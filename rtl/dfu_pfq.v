// ===========================================================================
// dfu_pfq.v : prefetch queue, coalescing and slot picker
// ===========================================================================

module dfu_pfq (
  input          clk,
  input          rst,
  input          scan_en,

  input          pref_valid,
  input  [38:0]  pref_data,
  input          pref_ready,
  output         pref_can,
  input          hold_requests,

  input          issue_valid,
  input  [5:0]   issue_slot,
  input          issue_go,
  output         tex_block,

  input          cfg_loaded,
  input          clear_staged,

  input          bounce_t_valid,
  input          bounce_t_kind,
  input  [5:0]   bounce_t_slot,
  input          bounce_c_valid,
  input          bounce_c_kind,
  input  [5:0]   bounce_c_slot,
  input          replay_valid,
  input  [127:0] replay_mask,
  input          bounce_possible,

  output         x_valid,
  output         x_kind,
  output [5:0]   x_slot,
  output [31:0]  x_index,

  output         kill_valid,
  output         kill_kind,
  output [5:0]   kill_slot,
  output         clear_valid,
  output         clear_kind,
  output [5:0]   clear_slot,
  output [127:0] live,

  output         request_valid,
  output         idle,
  output         active,

  input          bist_active,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input          bist_wbit,
  input          bist_expect,
  output         bist_mismatch
);

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Lowest set bit of 128 as {found, index}, built as a tree of 2:1 muxes.
  function [7:0] first_set;
    input [127:0] bits;
    reg   [127:0] found;
    reg   [895:0] index;
    integer       level;
    integer       node;
    begin
      found = bits;
      index = 896'd0;
      for (level = 0; level < 7; level = level + 1) begin
        for (node = 0; node < (64 >> level); node = node + 1) begin
          if (found[2*node]) begin
            index[7*node +: 7] = index[14*node +: 7];
          end else begin
            index[7*node +: 7] = index[14*node+7 +: 7] | (7'd1 << level);
          end
          found[node] = found[2*node] | found[2*node+1];
        end
      end
      first_set = {found[0], index[6:0]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  wire        accept     = pref_valid && pref_ready;
  wire [5:0]  pref_slot  = pref_data[5:0];
  wire        pref_kind  = pref_data[6];
  wire [31:0] pref_index = pref_data[38:7];

  reg         request_valid_reg;
  reg         request_first_reg;
  reg         request_forward_reg;
  reg         request_differs_reg;
  reg  [5:0]  request_slot_reg;
  reg         request_kind_reg;
  reg  [31:0] request_index_reg;

  wire request_clk;

  dfu_icg u_request_gate (
    .clk         (clk),
    .enable      (accept || rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_slot_reg  <= pref_slot;
    request_kind_reg  <= pref_kind;
    request_index_reg <= pref_index;
  end

  // ---------------------------------------------------------------------------
  // Parking register
  // ---------------------------------------------------------------------------

  // A new request for a slot whose issue has not read staging yet waits
  // here, so that requests for other slots keep flowing. It is applied in a
  // cycle with pref_ready low once the issue has gone, and texture issues
  // are not taken while it waits, so every later issue sees it.
  reg         park_valid_reg;
  reg  [5:0]  park_slot_reg;
  reg         park_kind_reg;
  reg  [31:0] park_index_reg;

  wire park_issue_match = issue_valid && (issue_slot == park_slot_reg);

  // ---------------------------------------------------------------------------
  // Coalescing
  // ---------------------------------------------------------------------------

  // The queue is read at the acceptance edge. When the request before wrote
  // the same slot at that edge, the read returns the old word, so the word
  // it wrote is taken from written_word_reg instead. The result is kept for
  // a request that has to wait, since the read data does not stay.
  wire [63:0]  queue_rdata;
  reg  [63:0]  written_word_reg;
  reg  [127:0] live_reg;

  wire [63:0] current_word  = request_forward_reg ? written_word_reg : queue_rdata;
  wire [31:0] current_index = request_kind_reg ? current_word[63:32] : current_word[31:0];
  wire [6:0]  request_bit   = {request_kind_reg, request_slot_reg};
  wire        request_live  = live_reg[request_bit];
  wire        differs_now   = !request_live || (current_index != request_index_reg);
  wire        request_new   = request_first_reg ? differs_now : request_differs_reg;

  // A request on the parked slot waits until the parked one is applied. The
  // parked request waits for any other request in the register.
  wire request_conflict    = park_valid_reg && (request_slot_reg == park_slot_reg);
  wire request_issue_match = issue_valid && (issue_slot == request_slot_reg);
  wire park_apply          = park_valid_reg && !park_issue_match && !pref_ready && (!request_valid_reg || request_conflict);
  wire request_go          = request_valid_reg && !request_conflict && request_new;
  wire request_apply       = request_go && !request_issue_match;
  wire request_park        = request_go && request_issue_match;

  // A parked request of the same kind sets the index this one is compared to.
  wire park_same_kind = park_apply && request_conflict && (park_kind_reg == request_kind_reg);

  always @(posedge clk) begin
    if (rst) begin
      request_valid_reg   <= 1'b0;
      request_first_reg   <= 1'b0;
      request_forward_reg <= 1'b0;
      park_valid_reg      <= 1'b0;
    end else begin
      request_valid_reg   <= accept || (request_valid_reg && request_conflict);
      request_first_reg   <= accept;
      request_forward_reg <= accept && request_apply && (pref_slot == request_slot_reg);
      park_valid_reg      <= request_park || (park_valid_reg && !park_apply);
    end
    if (park_same_kind) begin
      request_differs_reg <= (request_index_reg != park_index_reg);
    end else begin
      request_differs_reg <= request_new;
    end
  end

  wire park_clk;

  dfu_icg u_park_gate (
    .clk         (clk),
    .enable      (request_park || rst),
    .test_enable (scan_en),
    .gated_clk   (park_clk)
  );

  always @(posedge park_clk) begin
    park_slot_reg  <= request_slot_reg;
    park_kind_reg  <= request_kind_reg;
    park_index_reg <= request_index_reg;
  end

  wire written_clk;

  dfu_icg u_written_gate (
    .clk         (clk),
    .enable      (request_apply || rst),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always @(posedge written_clk) begin
    if (request_kind_reg) begin
      written_word_reg <= {request_index_reg, current_word[31:0]};
    end else begin
      written_word_reg <= {current_word[63:32], request_index_reg};
    end
  end

  // ---------------------------------------------------------------------------
  // New request
  // ---------------------------------------------------------------------------

  wire        apply       = request_apply || park_apply;
  wire [5:0]  apply_slot  = park_apply ? park_slot_reg : request_slot_reg;
  wire        apply_kind  = park_apply ? park_kind_reg : request_kind_reg;
  wire [31:0] apply_index = park_apply ? park_index_reg : request_index_reg;
  wire [6:0]  apply_bit   = {apply_kind, apply_slot};

  // ---------------------------------------------------------------------------
  // Live bits
  // ---------------------------------------------------------------------------

  wire live_clk;
  wire live_set = apply && !live_reg[apply_bit];

  dfu_icg u_live_gate (
    .clk         (clk),
    .enable      (live_set || cfg_loaded || clear_staged || rst),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always @(posedge live_clk) begin
    if (rst || cfg_loaded || clear_staged) begin
      live_reg <= 128'd0;
    end else if (apply) begin
      live_reg[apply_bit] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Kill register
  // ---------------------------------------------------------------------------

  // A new request drops older work on its slot and kind one cycle later.
  // The launch register is spared when it holds the new request itself.
  reg       kill_valid_reg;
  reg [6:0] kill_bit_reg;
  reg       kill_spare_reg;

  wire bypass;

  always @(posedge clk) begin
    if (rst) begin
      kill_valid_reg <= 1'b0;
    end else begin
      kill_valid_reg <= apply;
    end
    kill_bit_reg   <= apply_bit;
    kill_spare_reg <= bypass;
  end

  // ---------------------------------------------------------------------------
  // Pending and replay bits
  // ---------------------------------------------------------------------------

  reg [127:0] pending_reg;
  reg [127:0] replay_reg;
  reg [6:0]   pointer_reg;

  wire         pick_enable;
  wire [6:0]   pick_bit;
  wire [127:0] request_onehot = apply ? (128'd1 << apply_bit) : 128'd0;
  wire [127:0] bounce_t_onehot = bounce_t_valid ? (128'd1 << {bounce_t_kind, bounce_t_slot}) : 128'd0;
  wire [127:0] bounce_c_onehot = bounce_c_valid ? (128'd1 << {bounce_c_kind, bounce_c_slot}) : 128'd0;
  wire [127:0] pick_onehot = pick_enable ? (128'd1 << pick_bit) : 128'd0;
  wire [127:0] replay_onehot = replay_valid ? replay_mask : 128'd0;
  wire [127:0] pending_kept = (pending_reg & ~pick_onehot) | bounce_t_onehot | bounce_c_onehot;
  wire [127:0] replay_kept = (replay_reg & ~pick_onehot) | replay_onehot;

  wire replay_any  = |replay_reg;
  wire pending_any = |pending_reg;

  // A pick clears only a bit that is set, so the gate stays open while any
  // bit is set rather than waiting for the picker's late enable. A bounce
  // comes late from the tag compare, so the lookup's early bounce term
  // opens it.
  wire pending_clk;

  dfu_icg u_pending_gate (
    .clk         (clk),
    .enable      (apply || bounce_possible || replay_valid || pending_any || replay_any || rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk) begin
    if (rst) begin
      pending_reg <= 128'd0;
      replay_reg  <= 128'd0;
    end else begin
      pending_reg <= (request_onehot & {128{!bypass}}) | (pending_kept & ~request_onehot);
      replay_reg  <= replay_kept & ~request_onehot;
    end
  end

  // ---------------------------------------------------------------------------
  // Picker
  // ---------------------------------------------------------------------------

  // Replays go first, then a round robin over the pending bits.

  wire [127:0] above_pointer;

  genvar position;
  generate
    for (position = 0; position < 128; position = position + 1) begin : g_above
      assign above_pointer[position] = (position >= pointer_reg);
    end
  endgenerate

  wire [127:0] candidates  = replay_any ? replay_reg : pending_reg;
  wire [7:0]   upper_first = first_set(candidates & above_pointer);
  wire [7:0]   any_first   = first_set(candidates);

  assign pick_bit = upper_first[7] ? upper_first[6:0] : any_first[6:0];

  // ---------------------------------------------------------------------------
  // Queue read for picked slots
  // ---------------------------------------------------------------------------

  reg       address_valid_reg;
  reg [6:0] address_bit_reg;
  reg       read_valid_reg;
  reg [6:0] read_bit_reg;

  wire address_live = address_valid_reg && !(kill_valid_reg && (address_bit_reg == kill_bit_reg));

  // An accepted request owns the read port. A pick also waits while a new
  // request may write its slot, to avoid a read during a write. A request
  // that waits for an issue does not write, and the pick must not wait on
  // it, since the issue may need that very lookup.
  wire request_may_write = request_valid_reg && !request_conflict && !request_issue_match && (request_slot_reg == address_bit_reg[5:0]);
  wire park_may_write    = park_apply && (park_slot_reg == address_bit_reg[5:0]);
  wire address_read      = address_live && !accept && !request_may_write && !park_may_write;

  assign pick_enable = any_first[7] && (!address_live || address_read);

  always @(posedge clk) begin
    if (rst) begin
      address_valid_reg <= 1'b0;
      read_valid_reg    <= 1'b0;
      pointer_reg       <= 7'd0;
    end else begin
      address_valid_reg <= pick_enable || (address_live && !address_read);
      read_valid_reg    <= address_read;
      if (pick_enable) begin
        pointer_reg <= pick_bit + 7'd1;
      end
    end
    if (pick_enable) begin
      address_bit_reg <= pick_bit;
    end
    read_bit_reg <= address_bit_reg;
  end

  wire read_live = read_valid_reg && !(kill_valid_reg && (read_bit_reg == kill_bit_reg));

  // ---------------------------------------------------------------------------
  // Queue register file
  // ---------------------------------------------------------------------------

  dfu_sram_queue u_queue (
    .clk           (clk),
    .ren           (accept || address_read),
    .raddr         (accept ? pref_slot : address_bit_reg[5:0]),
    .rdata         (queue_rdata),
    .wen           (apply),
    .waddr         (apply_slot),
    .wdata         ({apply_index, apply_index}),
    .wmask         ({{32{apply_kind}}, {32{!apply_kind}}}),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Launch register
  // ---------------------------------------------------------------------------

  // A new request goes straight to the lookup unless a picked read lands in
  // the same cycle, in which case it waits as a pending bit.
  assign bypass = apply && !read_live;

  wire launch = bypass || read_live;

  reg        launch_valid_reg;
  reg        launch_kind_reg;
  reg [5:0]  launch_slot_reg;
  reg [31:0] launch_index_reg;

  always @(posedge clk) begin
    if (rst) begin
      launch_valid_reg <= 1'b0;
    end else begin
      launch_valid_reg <= launch;
    end
  end

  wire launch_clk;

  dfu_icg u_launch_gate (
    .clk         (clk),
    .enable      (launch || rst),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  // The clock runs only when one of the two loads, so the select is the
  // shallow read_live rather than bypass, which waits on the request logic.
  always @(posedge launch_clk) begin
    if (!read_live) begin
      launch_kind_reg  <= apply_kind;
      launch_slot_reg  <= apply_slot;
      launch_index_reg <= apply_index;
    end else begin
      launch_kind_reg  <= read_bit_reg[6];
      launch_slot_reg  <= read_bit_reg[5:0];
      launch_index_reg <= read_bit_reg[6] ? queue_rdata[63:32] : queue_rdata[31:0];
    end
  end

  wire launch_killed = kill_valid_reg && !kill_spare_reg && (kill_bit_reg == {launch_kind_reg, launch_slot_reg});

  // ---------------------------------------------------------------------------
  // Ready prediction
  // ---------------------------------------------------------------------------

  // The request register must be free in the next cycle, the parked request
  // gets a cycle without pref_ready once its issue has gone, and a pick that
  // lost the read port gets the next edge.
  wire park_stays  = park_valid_reg && !park_apply;
  wire park_next   = park_stays || (request_valid_reg && request_issue_match);
  wire pref_parked = (park_stays && (pref_slot == park_slot_reg))
                  || (request_valid_reg && request_issue_match && (pref_slot == request_slot_reg));

  assign pref_can = !hold_requests
                 && !(request_valid_reg && request_conflict)
                 && !(accept && pref_parked)
                 && !(park_next && (issue_go || !issue_valid))
                 && !(address_live && !address_read);

  // An issue may be taken in the cycle the parked request is applied, if no
  // other request will be left waiting behind it.
  wire park_sure = (issue_go || !issue_valid) && !accept && !(request_valid_reg && request_conflict);

  assign tex_block = (request_valid_reg && request_issue_match) || (park_stays && !park_sure);

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign x_valid = launch_valid_reg && !launch_killed;
  assign x_kind  = launch_kind_reg;
  assign x_slot  = launch_slot_reg;
  assign x_index = launch_index_reg;

  assign kill_valid = kill_valid_reg;
  assign kill_kind  = kill_bit_reg[6];
  assign kill_slot  = kill_bit_reg[5:0];

  assign clear_valid = apply;
  assign clear_kind  = apply_kind;
  assign clear_slot  = apply_slot;

  assign live = live_reg;

  assign request_valid = request_valid_reg || park_valid_reg;

  assign idle = !request_valid_reg && !park_valid_reg && !address_valid_reg && !read_valid_reg && !launch_valid_reg && !pending_any && !replay_any;

  assign active = pref_valid
               || request_valid_reg
               || park_valid_reg
               || address_valid_reg
               || read_valid_reg
               || launch_valid_reg
               || kill_valid_reg
               || pending_any
               || replay_any
               || bounce_t_valid
               || bounce_c_valid
               || replay_valid
               || cfg_loaded
               || clear_staged
               || bist_active;

endmodule
