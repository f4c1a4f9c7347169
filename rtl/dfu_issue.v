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
  input          clear_valid,
  input          clear_kind,
  input  [5:0]   clear_slot,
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
  // Issue queue
  // ---------------------------------------------------------------------------

  // An issue keeps its entry until its data is in the read data register, so
  // that a read whose data finds no room can be made again. The head entry is
  // the oldest, and it is the one in flight when flight_valid_reg is set.
  reg       pref_ready_reg;
  reg       tex_ready_reg;
  reg [2:0] count_reg;
  reg [1:0] head_reg;

  wire tex_accept  = tex_valid && tex_ready_reg;
  wire pref_accept = pref_valid && pref_ready_reg;

  wire [1:0]  tail = head_reg + count_reg[1:0];
  wire [31:0] entry_words;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : gen_entry
      reg  [7:0] word_reg;
      wire       entry_clk;

      dfu_icg u_entry_gate (
        .clk         (clk),
        .enable      ((tex_accept && (tail == entry)) || rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word_reg <= tex_data;
      end

      assign entry_words[8*entry +: 8] = word_reg;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Staging read
  // ---------------------------------------------------------------------------

  reg flight_valid_reg;
  reg flight_res_reg;
  reg flight_smp_reg;
  reg flight_null_reg;
  reg rd_valid_reg;
  reg ureg_valid_reg;

  // The next entry to read is the head, or the one behind it while the head
  // is in flight.
  wire [2:0] unread     = count_reg - {2'd0, flight_valid_reg};
  wire [1:0] next_index = head_reg + {1'b0, flight_valid_reg};
  wire [7:0] next_word  = entry_words[8*next_index +: 8];
  wire [5:0] next_slot  = next_word[5:0];
  wire       next_res   = next_word[6];
  wire       next_smp   = next_word[7];

  // A needed half is read when staged, waited for while live, and returned
  // as zero otherwise.
  wire staged_r = staged_res[next_slot];
  wire staged_s = staged_smp[next_slot];
  wire live_r   = live[{1'b0, next_slot}];
  wire live_s   = live[{1'b1, next_slot}];

  wire read_r   = next_res && staged_r;
  wire read_s   = next_smp && staged_s;
  wire wait_any = (next_res && !staged_r && live_r) || (next_smp && !staged_s && live_s);
  wire null_any = (next_res && !staged_r && !live_r) || (next_smp && !staged_s && !live_s);
  wire conflict = (read_r && write_res) || (read_s && write_smp);

  // A read goes without waiting for room behind it. The macro output is
  // taken at the end of the flight cycle if the read data register is free
  // then. If it is not, the head is read again and the read made behind it
  // in the same cycle is dropped, so the order holds.
  wire go        = (unread != 3'd0) && !wait_any && !conflict;
  wire ureg_load = !ureg_valid_reg || ureg_ready;
  wire capture   = flight_valid_reg && (!rd_valid_reg || ureg_load);

  always @(posedge clk) begin
    if (rst) begin
      count_reg        <= 3'd0;
      head_reg         <= 2'd0;
      flight_valid_reg <= 1'b0;
    end else begin
      count_reg        <= count_reg + {2'd0, tex_accept} - {2'd0, capture};
      head_reg         <= head_reg + {1'b0, capture};
      flight_valid_reg <= go && (!flight_valid_reg || capture);
    end
    flight_res_reg  <= read_r;
    flight_smp_reg  <= read_s;
    flight_null_reg <= null_any;
  end

  // ---------------------------------------------------------------------------
  // Read data and ureg registers
  // ---------------------------------------------------------------------------

  reg [511:0] rd_data_reg;
  reg [511:0] ureg_data_reg;
  reg         error_reg;

  always @(posedge clk) begin
    if (rst) begin
      rd_valid_reg   <= 1'b0;
      ureg_valid_reg <= 1'b0;
      error_reg      <= 1'b0;
    end else begin
      rd_valid_reg <= capture || (rd_valid_reg && !ureg_load);
      if (ureg_load) begin
        ureg_valid_reg <= rd_valid_reg;
      end
      error_reg <= capture && flight_null_reg;
    end
  end

  wire rd_clk;

  dfu_icg u_rd_gate (
    .clk         (clk),
    .enable      (capture || rst),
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
  // Pending issues
  // ---------------------------------------------------------------------------

  // An issue counts as read once its data is sure to be taken, which the
  // registers alone tell. The prefetch queue compares a request with one
  // issue only, so requests are taken while at most one issue is pending.
  wire taken_sure     = !rd_valid_reg || !ureg_valid_reg;
  wire done_now       = flight_valid_reg && taken_sure;
  wire rd_full_next   = flight_valid_reg || (rd_valid_reg && ureg_valid_reg);
  wire ureg_full_next = rd_valid_reg || ureg_valid_reg;
  wire done_next      = go && (!flight_valid_reg || taken_sure) && (!rd_full_next || !ureg_full_next);

  wire [2:0] pending      = count_reg - {2'd0, done_now};
  wire [2:0] pending_next = pending - {2'd0, done_next};
  wire [1:0] shown_index  = head_reg + {1'b0, done_now};
  wire [5:0] shown_slot   = entry_words[8*shown_index +: 6];

  // ---------------------------------------------------------------------------
  // Staging check at the port
  // ---------------------------------------------------------------------------

  // An issue that may have to wait for staging holds tex_ready low until it
  // is read. A request applied in the accepting cycle clears the staged bit
  // at that edge, so it counts as not staged.
  wire [5:0] tex_slot  = tex_data[5:0];
  wire       res_clear = clear_valid && !clear_kind && (clear_slot == tex_slot);
  wire       smp_clear = clear_valid && clear_kind && (clear_slot == tex_slot);
  wire       res_sure  = !tex_data[6] || (!res_clear && (staged_res[tex_slot] || !live[{1'b0, tex_slot}]));
  wire       smp_sure  = !tex_data[7] || (!smp_clear && (staged_smp[tex_slot] || !live[{1'b1, tex_slot}]));

  reg  doubt_reg;
  wire doubt_next = (tex_accept && !(res_sure && smp_sure)) || (doubt_reg && !(go && (unread == 3'd1)));

  // ---------------------------------------------------------------------------
  // Port readies
  // ---------------------------------------------------------------------------

  // Both readies are cleared by the raw reset pin, so no transfer is taken
  // while the logic behind them is in reset. An issue waiting at the port
  // goes first, except after an issue while a request waits, so the two
  // ports alternate when both are busy. In the cycle after a request, an
  // issue is taken only if none is pending, since a request that is parked
  // behind an issue must be applied before any later issue is taken.
  reg issue_last_reg;

  // Room is counted as if no entry leaves in the next cycle.
  wire [2:0] fill         = pending + {2'd0, tex_accept};
  wire       request_turn = pref_valid && pref_can && (tex_accept || (issue_last_reg && !pref_accept));

  wire tex_ready_next  = !rst && !hold_issues && !tex_block && tex_valid
                      && (fill < 3'd4)
                      && !doubt_next
                      && !request_turn
                      && (!pref_accept || (pending_next == 3'd0));
  wire pref_ready_next = !rst && pref_can && !tex_ready_next && ((pending_next + {2'd0, tex_accept}) < 3'd2);

  always @(posedge clk) begin
    if (rst) begin
      doubt_reg      <= 1'b0;
      issue_last_reg <= 1'b0;
    end else begin
      doubt_reg      <= doubt_next;
      issue_last_reg <= tex_accept || (issue_last_reg && !pref_accept);
    end
  end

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

  assign issue_valid = pending != 3'd0;
  assign issue_slot  = shown_slot;
  assign issue_go    = issue_valid && (pending_next == 3'd0);

  assign res_read  = go && read_r;
  assign smp_read  = go && read_s;
  assign read_slot = next_slot;

  assign ureg_valid = ureg_valid_reg;
  assign ureg_data  = ureg_data_reg;

  assign err_issue_inc = error_reg;

  assign idle = (count_reg == 3'd0) && !rd_valid_reg && !ureg_valid_reg && !error_reg;

  // Readies settle with no valid at the port: tex_ready falls, and
  // pref_ready follows the hold from the ring.
  assign active = pref_valid
               || tex_valid
               || (count_reg != 3'd0)
               || rd_valid_reg
               || ureg_valid_reg
               || error_reg
               || tex_ready_reg
               || (pref_ready_reg == hold_requests);

endmodule
