// ===========================================================================
// dfu_mshr.v : miss tracking, miss requests and fill match
// ===========================================================================

module dfu_mshr #(
  parameter MISS_ENTRIES = 16
) (
  input          clk,
  input          rst,
  input          scan_en,

  input          t_kind,
  input  [24:0]  t_offset,
  input          c_valid,
  input          c_miss,
  input          c_kind,
  input  [5:0]   c_slot,
  input  [24:0]  c_offset,
  input  [45:0]  c_line,
  input  [1:0]   c_slice,
  output         full,

  input          kill_valid,
  input          kill_kind,
  input  [5:0]   kill_slot,

  input          fill_reg_valid,
  input  [5:0]   fill_reg_id,
  output         fill_write,
  output [5:0]   fill_set,
  output         fill_heap,
  output [18:0]  fill_tag,
  output         fill_alloc_valid,
  output         fill_alloc_kind,
  output [5:0]   fill_alloc_slot,
  output [1:0]   fill_alloc_slice,
  output         replay_valid,
  output [127:0] replay_mask,
  output         err_fill_inc,

  output         miss_valid,
  input          miss_ready,
  output [51:0]  miss_data,

  input          lookup_busy,
  output         idle,
  output         crowded,
  output         active
);

  localparam ENTRIES = MISS_ENTRIES;
  localparam ID_BITS = (MISS_ENTRIES > 16) ? 5 : 4;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  wire [ENTRIES-1:0]     entry_valid;
  wire [ENTRIES-1:0]     entry_sent;
  wire [ENTRIES-1:0]     entry_flag;
  wire [ENTRIES-1:0]     entry_heap;
  wire [25*ENTRIES-1:0]  entry_offset;
  wire [46*ENTRIES-1:0]  entry_line;
  wire [6*ENTRIES-1:0]   entry_slot;
  wire [2*ENTRIES-1:0]   entry_slice;
  wire [64*ENTRIES-1:0]  entry_waiters;

  // ---------------------------------------------------------------------------
  // Line match
  // ---------------------------------------------------------------------------

  // Entries are compared while the lookup reads its tags. An entry that the
  // lookup just ahead allocates is not in that compare, so the two keys are
  // compared as well and the merge then goes to that allocation.
  wire [ENTRIES-1:0] t_match;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_match
      assign t_match[entry] = entry_valid[entry]
                           && (entry_heap[entry] == t_kind)
                           && (entry_offset[25*entry +: 25] == t_offset);
    end
  endgenerate

  reg [ENTRIES-1:0] c_match_reg;
  reg               c_same_reg;
  reg               previous_alloc_reg;
  reg [ENTRIES-1:0] previous_onehot_reg;

  always @(posedge clk) begin
    c_match_reg <= t_match;
    c_same_reg  <= c_valid && (c_kind == t_kind) && (c_offset == t_offset);
  end

  wire [ENTRIES-1:0] merge_vector = c_match_reg | ((previous_alloc_reg && c_same_reg) ? previous_onehot_reg : {ENTRIES{1'b0}});
  wire               match_any    = |merge_vector;

  // ---------------------------------------------------------------------------
  // Fill match
  // ---------------------------------------------------------------------------

  wire [ENTRIES-1:0] fill_onehot;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_fill_select
      assign fill_onehot[entry] = (fill_reg_id == entry);
    end
  endgenerate

  wire fill_take = fill_reg_valid && |(fill_onehot & entry_valid & entry_sent);

  reg [24:0]  fill_offset;
  reg         fill_heap_selected;
  reg         fill_flag;
  reg [5:0]   fill_slot;
  reg [1:0]   fill_slice;
  reg [63:0]  fill_waiters;

  integer index;

  always @* begin
    fill_offset        = 25'd0;
    fill_heap_selected = 1'b0;
    fill_flag          = 1'b0;
    fill_slot          = 6'd0;
    fill_slice         = 2'd0;
    fill_waiters       = 64'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (fill_onehot[index]) begin
        fill_offset        = entry_offset[25*index +: 25];
        fill_heap_selected = entry_heap[index];
        fill_flag          = entry_flag[index];
        fill_slot          = entry_slot[6*index +: 6];
        fill_slice         = entry_slice[2*index +: 2];
        fill_waiters       = entry_waiters[64*index +: 64];
      end
    end
  end

  // Every waiter of an entry has the kind of the entry's heap, so the masks
  // hold slots only.
  wire [63:0] kill_onehot = 64'd1 << kill_slot;
  wire        fill_kind_killed = kill_valid && (kill_kind == fill_heap_selected);
  wire        fill_killed = fill_kind_killed && (kill_slot == fill_slot);
  wire [63:0] fill_replay = fill_waiters & ~(fill_kind_killed ? kill_onehot : 64'd0);

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  // The entry that a fill frees in this cycle can be allocated again at once,
  // which keeps every entry busy on an all-miss stream.
  wire [ENTRIES-1:0] fill_freeing = fill_take ? fill_onehot : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] free_vector  = ~entry_valid | fill_freeing;
  wire [ENTRIES-1:0] free_onehot = free_vector & ~(free_vector - {{(ENTRIES-1){1'b0}}, 1'b1});
  wire               free_any    = |free_vector;

  // The entry that a fill frees in this cycle takes no more waiters.
  wire               freed_match  = |(merge_vector & fill_onehot) && fill_take;
  wire               allocate     = c_miss && !match_any && free_any;
  wire [ENTRIES-1:0] alloc_vector = allocate ? free_onehot : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] merge_hit    = (c_miss && !freed_match) ? merge_vector : {ENTRIES{1'b0}};

  assign full = (!match_any && !free_any) || freed_match;

  always @(posedge clk) begin
    if (rst) begin
      previous_alloc_reg <= 1'b0;
    end else begin
      previous_alloc_reg <= allocate;
    end
    previous_onehot_reg <= free_onehot;
  end

  // ---------------------------------------------------------------------------
  // Miss request register
  // ---------------------------------------------------------------------------

  reg               miss_valid_reg;
  reg [ID_BITS-1:0] miss_id_reg;
  reg [45:0]        miss_line_reg;

  // The register is loaded only when empty, so requests leave at least two
  // cycles apart. The fills then come back with a cycle between them, in
  // which lookups can read the tags and take the entries just freed. Back to
  // back fills would block every tag read and hold the entries idle.
  wire miss_handshake = miss_valid_reg && miss_ready;

  wire [ENTRIES-1:0] unsent         = entry_valid & ~entry_sent;
  wire [ENTRIES-1:0] unsent_onehot  = unsent & ~(unsent - {{(ENTRIES-1){1'b0}}, 1'b1});
  wire               unsent_any     = |unsent;
  wire               miss_load      = !miss_valid_reg && unsent_any;

  reg [ID_BITS-1:0] unsent_id;
  reg [45:0]        unsent_line;

  always @* begin
    unsent_id   = {ID_BITS{1'b0}};
    unsent_line = 46'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (unsent_onehot[index]) begin
        unsent_id   = index[ID_BITS-1:0];
        unsent_line = entry_line[46*index +: 46];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      miss_valid_reg <= 1'b0;
    end else if (miss_valid_reg) begin
      miss_valid_reg <= !miss_ready;
    end else begin
      miss_valid_reg <= unsent_any;
    end
  end

  wire miss_clk;

  dfu_icg u_miss_gate (
    .clk         (clk),
    .enable      (miss_load || rst),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always @(posedge miss_clk) begin
    miss_id_reg   <= unsent_id;
    miss_line_reg <= unsent_line;
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  wire [63:0] c_onehot = 64'd1 << c_slot;

  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      reg        valid_reg;
      reg        sent_reg;
      reg        flag_reg;
      reg        heap_reg;
      reg [24:0] offset_reg;
      reg [45:0] line_reg;
      reg [5:0]  slot_reg;
      reg [1:0]  slice_reg;
      reg [63:0] waiters_reg;

      wire freed       = fill_take && fill_onehot[entry];
      wire sent        = miss_handshake && (miss_id_reg == entry);
      wire kind_killed = kill_valid && (heap_reg == kill_kind);
      wire flag_killed = kind_killed && (slot_reg == kill_slot);

      always @(posedge clk) begin
        if (rst) begin
          valid_reg <= 1'b0;
          sent_reg  <= 1'b0;
          flag_reg  <= 1'b0;
        end else if (alloc_vector[entry]) begin
          valid_reg <= 1'b1;
          sent_reg  <= 1'b0;
          flag_reg  <= 1'b1;
        end else begin
          if (freed) begin
            valid_reg <= 1'b0;
          end
          if (sent) begin
            sent_reg <= 1'b1;
          end
          if (flag_killed) begin
            flag_reg <= 1'b0;
          end
        end
      end

      wire fields_clk;

      dfu_icg u_fields_gate (
        .clk         (clk),
        .enable      (alloc_vector[entry] || rst),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
      );

      always @(posedge fields_clk) begin
        heap_reg   <= c_kind;
        offset_reg <= c_offset;
        line_reg   <= c_line;
        slot_reg   <= c_slot;
        slice_reg  <= c_slice;
      end

      // A kill of the entry's kind reloads the mask only where the entry
      // is in use and holds waiters.
      wire waiters_clk;
      wire waiters_killed = kind_killed && valid_reg && (|waiters_reg);

      dfu_icg u_waiters_gate (
        .clk         (clk),
        .enable      (alloc_vector[entry] || merge_hit[entry] || waiters_killed || rst),
        .test_enable (scan_en),
        .gated_clk   (waiters_clk)
      );

      // The allocating lookup is tracked by the entry's own slot and flag,
      // so the mask starts empty.
      wire [63:0] kept_waiters = waiters_reg & ~(kind_killed ? kill_onehot : 64'd0);

      always @(posedge waiters_clk) begin
        if (alloc_vector[entry]) begin
          waiters_reg <= 64'd0;
        end else if (merge_hit[entry]) begin
          waiters_reg <= kept_waiters | c_onehot;
        end else begin
          waiters_reg <= kept_waiters;
        end
      end

      assign entry_valid[entry]              = valid_reg;
      assign entry_sent[entry]               = sent_reg;
      assign entry_flag[entry]               = flag_reg;
      assign entry_heap[entry]               = heap_reg;
      assign entry_offset[25*entry +: 25]    = offset_reg;
      assign entry_line[46*entry +: 46]      = line_reg;
      assign entry_slot[6*entry +: 6]        = slot_reg;
      assign entry_slice[2*entry +: 2]       = slice_reg;
      assign entry_waiters[64*entry +: 64]   = waiters_reg;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign fill_write       = fill_take;
  assign fill_set         = fill_offset[5:0];
  assign fill_heap        = fill_heap_selected;
  assign fill_tag         = fill_offset[24:6];
  assign fill_alloc_valid = fill_take && fill_flag && !fill_killed;
  assign fill_alloc_kind  = fill_heap_selected;
  assign fill_alloc_slot  = fill_slot;
  assign fill_alloc_slice = fill_slice;
  assign replay_valid     = fill_take;
  assign replay_mask      = fill_heap_selected ? {fill_replay, 64'd0} : {64'd0, fill_replay};
  assign err_fill_inc     = fill_reg_valid && !fill_take && !rst;

  assign miss_valid = miss_valid_reg;
  assign miss_data  = {{(6-ID_BITS){1'b0}}, miss_id_reg, miss_line_reg};

  assign idle    = !(|entry_valid);
  assign crowded = &entry_valid;

  // Entries that wait for their fill change only on a fill or a kill, so the
  // unit clock stops while every valid entry has been sent.
  assign active = lookup_busy
               || unsent_any
               || fill_reg_valid
               || kill_valid
               || miss_valid_reg
               || previous_alloc_reg;

endmodule
