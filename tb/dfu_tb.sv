// ============================================================================
// dfu_tb.sv : self-checking top-level testbench of dfu
// ============================================================================

module dfu_tb;
  import dfu_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam longint NEVER          = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int     RING_PERIOD_PS = 5000;
  localparam int     MISS_IDS       = 24;

  localparam int GEN_QUEUE   = 0;
  localparam int GEN_RANDOM  = 1;
  localparam int GEN_LOAD    = 2;
  localparam int GEN_ALLMISS = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL  = 3;
  localparam int READY_LOW    = 4;

  string test_name      = "workload";
  int    seed           = 1;
  real   core_period_ns = 0.909;
  int    core_period_ps = 909;
  int    ring_phase_ps  = 1300;

  dfu_reference model = new();
  random_source rng   = new(64'd1);

  // ==========================================================================
  // Clocks, resets and the unit
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic         pref_valid     = 1'b0;
  wire          pref_ready;
  logic [63:0]  pref_data      = '0;
  logic         tex_valid      = 1'b0;
  wire          tex_ready;
  logic [7:0]   tex_data       = '0;
  wire          ureg_valid;
  logic         ureg_ready     = 1'b1;
  wire  [511:0] ureg_data;
  wire          miss_valid;
  logic         miss_ready     = 1'b1;
  wire  [51:0]  miss_data;
  logic         fill_valid     = 1'b0;
  logic [5:0]   fill_id        = '0;
  logic [511:0] fill_data      = '0;
  logic         ring_in_valid  = 1'b0;
  logic [47:0]  ring_in_data   = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [8:0]   scan_in        = '0;
  wire  [8:0]   scan_out;

  dfu dut (
    .pref_valid     (pref_valid),
    .pref_ready     (pref_ready),
    .pref_data      (pref_data),
    .tex_valid      (tex_valid),
    .tex_ready      (tex_ready),
    .tex_data       (tex_data),
    .ureg_valid     (ureg_valid),
    .ureg_ready     (ureg_ready),
    .ureg_data      (ureg_data),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_data      (miss_data),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint      cycle         = 0;
  longint      ring_cycle    = 0;
  int unsigned error_count   = 0;
  longint      checked_count = 0;

  int         core_reset_edges      = 0;
  int         core_release_edges    = 1000;
  bit         core_outputs_defined  = 1'b0;

  // Request and issue drivers
  bit [63:0]  pref_queue[$];
  bit [7:0]   tex_queue[$];
  int         pref_mode             = GEN_QUEUE;
  int         tex_mode              = GEN_QUEUE;
  bit         pref_item_from_queue  = 1'b0;
  bit         tex_item_from_queue   = 1'b0;
  longint     pref_queue_pushed     = 0;
  longint     pref_queue_done       = 0;
  longint     tex_queue_pushed      = 0;
  longint     tex_queue_done        = 0;
  longint     pref_accepted         = 0;
  longint     tex_accepted          = 0;
  longint     ureg_written          = 0;
  longint     issues_lost           = 0;
  longint     last_accept_cycle     = 0;
  longint     last_pref_accept      = 0;
  longint     previous_pref_accept  = 0;
  longint     last_tex_accept       = 0;
  longint     last_ureg_cycle       = 0;
  longint     last_pref_offer       = 0;
  longint     last_tex_offer        = 0;
  bit         watch_offers          = 1'b0;
  longint     offers_refused        = 0;

  // Output handshakes
  int         ureg_ready_mode       = READY_HIGH;
  int         miss_ready_mode       = READY_HIGH;
  int         miss_stall_left       = 0;
  int         ureg_stall_left       = 0;
  bit         ureg_waiting          = 1'b0;
  bit [511:0] ureg_data_before      = '0;
  bit         miss_waiting          = 1'b0;
  bit [51:0]  miss_data_before      = '0;

  // Traffic generators
  int         load_period           = 1;
  int         load_miss_one_in      = 0;
  int         random_pref_percent   = 50;
  int         random_tex_percent    = 40;
  int         random_slot_span      = 64;
  bit [31:0]  index_pool[2][$];
  longint     cold_next[2]          = '{0, 0};
  int         allmiss_next          = 0;
  bit         slot_requested[2][64];
  longint     slot_ready[2][64];
  bit [45:0]  slot_wait_line[2][64];
  longint     slot_last_issue[64];
  bit         cached_lines[bit [45:0]];

  // L1 model
  bit         l1_busy[64];
  bit [45:0]  l1_line[64];
  longint     l1_due[64];
  bit         l1_driven[64];
  int         l1_outstanding        = 0;
  int         l1_peak               = 0;
  bit         l1_hold               = 1'b0;
  int         fill_latency_min      = 20;
  int         fill_latency_max      = 60;
  bit         fill_random_order     = 1'b1;
  bit         fill_stray_on_wire    = 1'b0;
  int         stray_queue[$];
  int         stray_in_reset        = 0;
  longint     misses_seen           = 0;
  longint     fills_returned        = 0;

  // BIST seen from the ports
  bit         bist_start_pending    = 1'b0;

  // Error counters are kept in the core, so after a ring reset alone their
  // ring copy is not compared until the next core reset.
  bit         error_counts_known    = 1'b1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  bit run_over = 1'b0;

  function automatic void end_run();
    if (run_over) return;
    run_over = 1'b1;
    $display("summary: %0d requests, %0d issues, %0d writes, %0d misses, %0d fills, %0d checks",
             pref_accepted, tex_accepted, ureg_written, misses_seen, fills_returned, checked_count);
    if (error_count != 0)       $display("BENCH FAIL %0d errors", error_count);
    else if (checked_count == 0) $display("BENCH FAIL nothing was checked");
    else                        $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (run_over) return;
    error_count++;
    if (error_count <= 25)
      $display("BENCH FAIL [%0t, core cycle %0d, ring cycle %0d] %s", $realtime, cycle, ring_cycle, message);
    if (error_count >= 25) end_run();
  endfunction

  // The run ends at the close of this time step, and nothing is printed
  // after the verdict.
  function automatic void fatal(string message);
    fail(message);
    end_run();
  endfunction

  function automatic void expect_value(string what, longint seen, longint wanted);
    if (seen != wanted) fail($sformatf("%s: expected %0d, seen %0d", what, wanted, seen));
    else checked_count++;
  endfunction

  function automatic void figure(string name, string value);
    if (run_over) return;
    $display("FIGURE %s %s", name, value);
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = int'(core_period_ns * 1000.0);
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    ring_phase_ps = 700 + int'(rng.below(1800));
    fork
      forever begin
        #((core_period_ps - core_period_ps / 2) * 1ps);
        core_clk = 1'b1;
        #((core_period_ps / 2) * 1ps);
        core_clk = 1'b0;
      end
      begin
        #(ring_phase_ps * 1ps);
        forever begin
          ring_clk = 1'b1;
          #((RING_PERIOD_PS / 2) * 1ps);
          ring_clk = 1'b0;
          #((RING_PERIOD_PS / 2) * 1ps);
        end
      end
    join_none
  end

  // The current time is read through its printed form, because one of the
  // simulators gives $realtime in whole nanoseconds.
  function automatic real now_ns();
    string text;
    text = $sformatf("%0t", $realtime);
    return text.atoreal();
  endfunction

  // Returns 1 when no clock edge lies within 70 ps of now, so that a reset
  // edge never meets a sampling edge in the same time step.
  function automatic bit quiet_moment();
    longint now_ps;
    longint core_phase;
    longint ring_phase;
    now_ps     = longint'(now_ns() * 1000.0);
    core_phase = now_ps % longint'(core_period_ps);
    ring_phase = (now_ps - ring_phase_ps + 100 * RING_PERIOD_PS) % (RING_PERIOD_PS / 2);
    if (core_phase < 70 || core_phase > core_period_ps - 70) return 1'b0;
    if (core_phase > core_period_ps - core_period_ps / 2 - 70 &&
        core_phase < core_period_ps - core_period_ps / 2 + 70) return 1'b0;
    if (ring_phase < 70 || ring_phase > RING_PERIOD_PS / 2 - 70) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Core domain: sampling, checks and drivers
  // ==========================================================================

  logic         pref_valid_next = 1'b0;
  logic [63:0]  pref_data_next  = '0;
  logic         tex_valid_next  = 1'b0;
  logic [7:0]   tex_data_next   = '0;
  logic         ureg_ready_next = 1'b1;
  logic         miss_ready_next = 1'b1;
  logic         fill_valid_next = 1'b0;
  logic [5:0]   fill_id_next    = '0;
  logic [511:0] fill_data_next  = '0;
  bit           fill_stray_next = 1'b0;

  always @(posedge core_clk) begin
    core_edge();
    pref_valid         <= pref_valid_next;
    pref_data          <= pref_data_next;
    tex_valid          <= tex_valid_next;
    tex_data           <= tex_data_next;
    ureg_ready         <= ureg_ready_next;
    miss_ready         <= miss_ready_next;
    fill_valid         <= fill_valid_next;
    fill_id            <= fill_id_next;
    fill_data          <= fill_data_next;
    fill_stray_on_wire <= fill_stray_next;
  end

  task automatic core_edge();
    bit in_reset;
    bit pref_fire;
    bit tex_fire;
    bit ureg_fire;
    bit miss_fire;

    cycle++;
    in_reset = (core_rst_n !== 1'b1);
    if (in_reset) begin
      core_reset_edges++;
      if (core_reset_edges == 2) core_outputs_defined = 1'b1;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000) core_release_edges++;
    end

    // Port rules
    if (core_outputs_defined) begin
      if ($isunknown({pref_ready, tex_ready, ureg_valid, miss_valid}))
        fail($sformatf("unknown control output: pref_ready %b tex_ready %b ureg_valid %b miss_valid %b",
                       pref_ready, tex_ready, ureg_valid, miss_valid));
      if (pref_ready === 1'b1 && tex_ready === 1'b1) fail("pref_ready and tex_ready high in one cycle");
      if (in_reset && (pref_ready !== 1'b0 || tex_ready !== 1'b0)) fail("a ready output is high in core reset");
      // The ready flops' removal is not timed: their D must still hold the
      // reset value at the first edges after core_rst_n rises, while the
      // synchronized reset is high. Sampled before each edge, the outputs
      // show what the first three edges after the release loaded.
      if (!in_reset && core_release_edges <= 4 && (pref_ready !== 1'b0 || tex_ready !== 1'b0))
        fail($sformatf("a ready output is high %0d core_clk edges after the core reset release", core_release_edges));
      if (in_reset && core_reset_edges > 1 && (ureg_valid !== 1'b0 || miss_valid !== 1'b0))
        fail("ureg_valid or miss_valid high after the first edge of core reset");
    end

    pref_fire = core_outputs_defined && !in_reset && pref_valid && pref_ready === 1'b1;
    tex_fire  = core_outputs_defined && !in_reset && tex_valid && tex_ready === 1'b1;
    ureg_fire = core_outputs_defined && ureg_valid === 1'b1 && ureg_ready;
    miss_fire = core_outputs_defined && miss_valid === 1'b1 && miss_ready;
    if (watch_offers && !in_reset && pref_valid && tex_valid && !pref_fire && !tex_fire) offers_refused++;

    // Held outputs
    if (ureg_waiting && !in_reset) begin
      if (ureg_valid !== 1'b1) fail("ureg_valid fell before its transfer");
      else if (ureg_data !== ureg_data_before) fail("ureg_data changed before its transfer");
    end
    if (miss_waiting && !in_reset) begin
      if (miss_valid !== 1'b1) fail("miss_valid fell before its transfer");
      else if (miss_data !== miss_data_before) fail("miss_data changed before its transfer");
    end
    ureg_waiting     = core_outputs_defined && !in_reset && ureg_valid === 1'b1 && !ureg_ready;
    ureg_data_before = ureg_data;
    miss_waiting     = core_outputs_defined && !in_reset && miss_valid === 1'b1 && !miss_ready;
    miss_data_before = miss_data;

    // Transfers at this edge
    if ((pref_fire || tex_fire) && bist_start_pending && cycle - last_accept_cycle > 1000) begin
      model.bist_done();
      bist_start_pending = 1'b0;
      forget_slots();
    end
    if (miss_fire) l1_take_miss();
    if (fill_valid) l1_fill_sampled(in_reset);
    if (pref_fire) take_request();
    if (tex_fire) take_issue();
    if (ureg_fire) take_ureg();

    // First edge of a core reset
    if (in_reset && core_reset_edges == 1 && core_outputs_defined) begin
      issues_lost += model.expected.size();
      model.core_reset();
      l1_flush();
      forget_slots();
      bist_start_pending = 1'b0;
      ureg_waiting = 1'b0;
      miss_waiting = 1'b0;
    end

    // Next values
    drive_request(pref_fire);
    drive_issue(tex_fire);
    drive_ready();
    drive_fill(in_reset);
  endtask

  // ==========================================================================
  // Requests and texture issues
  // ==========================================================================

  task automatic take_request();
    bit [5:0]  slot;
    bit        kind;
    bit [45:0] line;
    bit [5:0]  byte_offset;
    slot = pref_data[5:0];
    kind = pref_data[6];
    model.accept_request(pref_data);
    pref_accepted++;
    last_accept_cycle    = cycle;
    previous_pref_accept = last_pref_accept;
    last_pref_accept     = cycle;
    if (pref_item_from_queue) pref_queue_done++;

    slot_requested[kind][slot] = 1'b1;
    if (!locate(kind, pref_data[38:7], model.current_config(), line, byte_offset) || cached_lines.exists(line)) begin
      slot_ready[kind][slot] = cycle + 30;
    end else begin
      slot_ready[kind][slot]     = NEVER;
      slot_wait_line[kind][slot] = line;
    end
  endtask

  task automatic take_issue();
    model.accept_issue(tex_data, cycle);
    tex_accepted++;
    last_accept_cycle = cycle;
    last_tex_accept   = cycle;
    slot_last_issue[tex_data[5:0]] = cycle;
    if (tex_item_from_queue) tex_queue_done++;
  endtask

  task automatic take_ureg();
    string message;
    ureg_written++;
    last_ureg_cycle = cycle;
    if (!model.check_ureg(ureg_data, message)) fail({"uniform register write mismatch: ", message});
    else checked_count++;
  endtask

  function automatic void forget_slots();
    for (int kind = 0; kind < 2; kind++)
      for (int slot = 0; slot < 64; slot++) begin
        slot_requested[kind][slot] = 1'b0;
        slot_ready[kind][slot]     = 0;
      end
    cached_lines.delete();
  endfunction

  // New lines fall in sets 0 to 15 only, so that they never evict the warm
  // lines of sets 16 to 63 that the load generators hit.
  function automatic bit [31:0] cold_index(bit kind);
    longint line;
    line = 4096 + 64 * (cold_next[kind] / 16) + cold_next[kind] % 16;
    cold_next[kind]++;
    return kind ? 32'(line * 4 + rng.below(4)) : 32'(line * 2 + rng.below(2));
  endfunction

  function automatic bit slot_is_busy_for_request(int slot);
    if (tex_valid_next && tex_data_next[5:0] == slot[5:0]) return 1'b1;
    return cycle - slot_last_issue[slot] <= 8;
  endfunction

  task automatic drive_request(bit fired);
    bit [5:0]  slot;
    bit        kind;
    bit [31:0] index;
    bit        found;
    if (pref_valid && !fired) begin
      pref_valid_next = 1'b1;
      pref_data_next  = pref_data;
      return;
    end
    pref_item_from_queue = 1'b0;
    pref_valid_next      = 1'b0;
    pref_data_next       = rng.next64();
    if (pref_queue.size() > 0) begin
      pref_valid_next      = 1'b1;
      pref_data_next       = pref_queue.pop_front();
      pref_item_from_queue = 1'b1;
      return;
    end
    case (pref_mode)
      GEN_RANDOM: begin
        if (!rng.chance(random_pref_percent)) return;
        slot  = 6'(rng.below(random_slot_span));
        kind  = rng.below(2) == 1;
        index = rng.chance(92) ? index_pool[kind][rng.below(index_pool[kind].size())] : 32'(rng.next64());
        pref_valid_next = 1'b1;
        pref_data_next  = {25'(rng.next64()), index, kind, slot};
      end
      GEN_LOAD: begin
        if (cycle - last_pref_offer < load_period) return;
        found = 1'b0;
        for (int attempt = 0; attempt < 12 && !found; attempt++) begin
          slot  = 6'(rng.below(64));
          found = !slot_is_busy_for_request(slot);
        end
        if (!found) return;
        kind = rng.below(2) == 1;
        if (load_miss_one_in > 0 && rng.below(load_miss_one_in) == 0) index = cold_index(kind);
        else index = kind ? 32'(rng.between(64, 255)) : 32'(rng.between(32, 127));
        last_pref_offer = cycle;
        pref_valid_next = 1'b1;
        pref_data_next  = {25'd0, index, kind, slot};
        slot_ready[kind][slot] = NEVER;
      end
      GEN_ALLMISS: begin
        slot = 6'(allmiss_next / 2);
        kind = allmiss_next[0];
        allmiss_next = (allmiss_next + 1) % 128;
        pref_valid_next = 1'b1;
        pref_data_next  = {25'd0, cold_index(kind), kind, slot};
      end
      default: ;
    endcase
  endtask

  task automatic drive_issue(bit fired);
    bit [5:0] slot;
    bit [1:0] needs;
    bit       found;
    int       start;
    if (tex_valid && !fired) begin
      tex_valid_next = 1'b1;
      tex_data_next  = tex_data;
      return;
    end
    tex_item_from_queue = 1'b0;
    tex_valid_next      = 1'b0;
    tex_data_next       = 8'(rng.next64());
    if (tex_queue.size() > 0) begin
      tex_valid_next      = 1'b1;
      tex_data_next       = tex_queue.pop_front();
      tex_item_from_queue = 1'b1;
      return;
    end
    case (tex_mode)
      GEN_RANDOM: begin
        if (!rng.chance(random_tex_percent)) return;
        slot  = 6'(rng.below(random_slot_span));
        needs = rng.chance(3) ? 2'b00 : 2'(rng.between(1, 3));
        tex_valid_next = 1'b1;
        tex_data_next  = {needs, slot};
      end
      GEN_LOAD: begin
        if (cycle - last_tex_offer < load_period) return;
        found = 1'b0;
        start = int'(rng.below(64));
        for (int step = 0; step < 64 && !found; step++) begin
          slot = 6'(start + step);
          if (pref_valid_next && pref_data_next[5:0] == slot) continue;
          needs[0] = slot_requested[0][slot] && slot_ready[0][slot] <= cycle;
          needs[1] = slot_requested[1][slot] && slot_ready[1][slot] <= cycle;
          found    = needs != 2'b00;
        end
        if (!found) return;
        last_tex_offer = cycle;
        slot_last_issue[slot] = cycle;
        tex_valid_next = 1'b1;
        tex_data_next  = {needs, slot};
      end
      default: ;
    endcase
  endtask

  function automatic bit ready_value(int mode, logic current, ref int stall_left);
    case (mode)
      READY_TOGGLE: return !current;
      READY_RANDOM: return rng.below(2) == 1;
      READY_LOW:    return 1'b0;
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left--;
          return current;
        end
        stall_left = current ? int'(rng.between(1, 60)) : int'(rng.between(1, 20));
        return !current;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_ready();
    ureg_ready_next = ready_value(ureg_ready_mode, ureg_ready, ureg_stall_left);
    miss_ready_next = ready_value(miss_ready_mode, miss_ready, miss_stall_left);
  endtask

  // ==========================================================================
  // L1 model
  // ==========================================================================

  task automatic l1_take_miss();
    bit [5:0]  id;
    bit [45:0] line;
    int        latency;
    id   = miss_data[51:46];
    line = miss_data[45:0];
    misses_seen++;
    if (id >= 6'(MISS_IDS)) begin
      fail($sformatf("miss ID %0d out of range", id));
      return;
    end
    if (l1_busy[id]) fail($sformatf("miss ID %0d reused before its fill returned (line %h)", id, line));
    for (int other = 0; other < 64; other++)
      if (l1_busy[other] && l1_line[other] == line)
        fail($sformatf("line %h requested again under ID %0d while ID %0d waits for it", line, id, other));
    if (!model.line_is_legal(line)) fail($sformatf("miss for line %h, which no accepted request names", line));
    else checked_count++;
    latency = int'(rng.between(fill_latency_min, fill_latency_max));
    if (!l1_busy[id]) l1_outstanding++;
    if (l1_outstanding > l1_peak) l1_peak = l1_outstanding;
    l1_busy[id]   = 1'b1;
    l1_line[id]   = line;
    l1_driven[id] = 1'b0;
    l1_due[id]    = l1_hold ? NEVER : cycle + latency;
  endtask

  task automatic l1_fill_sampled(bit in_reset);
    bit [45:0] line;
    if (fill_stray_on_wire) begin
      if (!in_reset) model.count_fill_error();
      return;
    end
    if (!l1_busy[fill_id]) return;
    line = l1_line[fill_id];
    l1_busy[fill_id] = 1'b0;
    l1_outstanding--;
    fills_returned++;
    cached_lines[line] = 1'b1;
    for (int kind = 0; kind < 2; kind++)
      for (int slot = 0; slot < 64; slot++)
        if (slot_ready[kind][slot] == NEVER && slot_wait_line[kind][slot] == line) slot_ready[kind][slot] = cycle + 30;
  endtask

  function automatic void l1_flush();
    for (int id = 0; id < 64; id++) l1_busy[id] = 1'b0;
    l1_outstanding = 0;
  endfunction

  task automatic drive_fill(bit in_reset);
    int     chosen;
    int     eligible;
    longint earliest;
    fill_valid_next = 1'b0;
    fill_stray_next = 1'b0;
    fill_id_next    = 6'(rng.next64());
    fill_data_next  = rng.wide();
    if (in_reset) begin
      if (stray_in_reset > 0) begin
        stray_in_reset--;
        fill_valid_next = 1'b1;
        fill_stray_next = 1'b1;
        fill_id_next    = 6'(rng.below(MISS_IDS));
      end
      return;
    end
    chosen   = -1;
    eligible = 0;
    earliest = NEVER;
    for (int id = 0; id < 64; id++) begin
      if (!l1_busy[id] || l1_driven[id] || l1_due[id] > cycle + 1) continue;
      eligible++;
      if (fill_random_order) begin
        if (rng.below(eligible) == 0) chosen = id;
      end else if (l1_due[id] < earliest) begin
        earliest = l1_due[id];
        chosen   = id;
      end
    end
    if (chosen >= 0) begin
      l1_driven[chosen] = 1'b1;
      fill_valid_next   = 1'b1;
      fill_id_next      = 6'(chosen);
      fill_data_next    = memory_line(l1_line[chosen]);
      return;
    end
    if (stray_queue.size() > 0) begin
      fill_valid_next = 1'b1;
      fill_stray_next = 1'b1;
      fill_id_next    = 6'(stray_queue.pop_front());
    end
  endtask

  // Returns every held fill, one per cycle from the given edge, in random order.
  task automatic l1_release_all(longint first_edge);
    int ids[$];
    int pick;
    longint edge_number;
    for (int id = 0; id < 64; id++) if (l1_busy[id] && !l1_driven[id]) ids.push_back(id);
    edge_number = first_edge;
    while (ids.size() > 0) begin
      pick = int'(rng.below(ids.size()));
      l1_due[ids[pick]] = edge_number;
      ids.delete(pick);
      edge_number++;
    end
  endtask

  function automatic int l1_id_of(bit [45:0] line);
    for (int id = 0; id < 64; id++) if (l1_busy[id] && l1_line[id] == line) return id;
    return -1;
  endfunction

  function automatic int l1_free_id();
    for (int id = 0; id < MISS_IDS; id++) if (!l1_busy[id]) return id;
    return 63;
  endfunction

  // ==========================================================================
  // Ring domain: master, node checks and background traffic
  // ==========================================================================

  typedef struct {
    bit [47:0] packet;
    int        tag;
  } ring_item;

  typedef struct {
    longint    due;
    bit [47:0] packet;
    bit        check_data;
    int        tag;
  } ring_expect;

  ring_item   ring_send_queue[$];
  ring_expect ring_expected[$];
  bit [31:0]  ring_response_data[int];
  bit         ring_response_lost[int];
  int         ring_tag_next           = 0;
  int         ring_tag_on_wire        = 0;
  int         ring_tag_next_on_wire   = 0;
  int         ring_reset_edges        = 0;
  int         ring_run_edges          = 0;
  bit         ring_outputs_defined    = 1'b0;
  int         ring_background_percent = 0;
  bit         ring_background_writes  = 1'b0;
  longint     last_commit_edge        = 0;
  logic       ring_in_valid_next      = 1'b0;
  logic [47:0] ring_in_data_next      = '0;

  always @(posedge ring_clk) begin
    ring_edge();
    ring_in_valid    <= ring_in_valid_next;
    ring_in_data     <= ring_in_data_next;
    ring_tag_on_wire <= ring_tag_next_on_wire;
  end

  function automatic void ring_lose(ring_expect entry);
    if (entry.tag != 0) ring_response_lost[entry.tag] = 1'b1;
  endfunction

  task automatic ring_edge();
    bit         in_reset;
    bit         has_due;
    ring_expect entry;
    ring_item   item;
    bit [47:0]  packet;
    bit [31:0]  value;
    bit         known;
    bit         commit;
    bit [6:0]   node;

    ring_cycle++;
    in_reset = (ring_rst_n !== 1'b1);
    if (in_reset) begin
      ring_reset_edges++;
      ring_run_edges = 0;
      if (ring_reset_edges == 2) ring_outputs_defined = 1'b1;
    end else begin
      ring_reset_edges = 0;
      ring_run_edges++;
    end

    // Packets leaving the node
    while (ring_expected.size() > 0 && ring_expected[0].due < ring_cycle) ring_lose(ring_expected.pop_front());
    has_due = ring_expected.size() > 0 && ring_expected[0].due == ring_cycle;
    if (ring_outputs_defined && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
    if (in_reset && ring_reset_edges > 1) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
    end else if (ring_outputs_defined) begin
      if (ring_out_valid === 1'b1) begin
        if (!has_due) begin
          fail($sformatf("ring packet %h leaves with nothing due", ring_out_data));
        end else begin
          entry = ring_expected.pop_front();
          if (ring_out_data[47:32] !== entry.packet[47:32] ||
              (entry.check_data && ring_out_data[31:0] !== entry.packet[31:0]))
            fail($sformatf("ring packet out %h, expected %h%s", ring_out_data, entry.packet,
                           entry.check_data ? "" : " (data not checked)"));
          else checked_count++;
          if (entry.tag != 0) ring_response_data[entry.tag] = ring_out_data[31:0];
        end
      end else if (has_due) begin
        entry = ring_expected.pop_front();
        fail($sformatf("ring packet %h missing", entry.packet));
        ring_lose(entry);
      end
    end
    if (in_reset && ring_reset_edges == 1) begin
      while (ring_expected.size() > 0) ring_lose(ring_expected.pop_front());
    end

    // Packets arriving at the node
    // The reset synchronizer drops packets at the first two edges after
    // ring_rst_n rises.
    if (ring_in_valid === 1'b1 && !in_reset && ring_run_edges < 3 && ring_tag_on_wire != 0)
      ring_response_lost[ring_tag_on_wire] = 1'b1;
    if (ring_in_valid === 1'b1 && !in_reset && ring_run_edges >= 3) begin
      packet           = ring_in_data;
      entry.due        = ring_cycle + 2;
      entry.tag        = ring_tag_on_wire;
      entry.check_data = 1'b1;
      node             = packet[45:39];
      if (packet[46]) begin
        entry.packet = {packet[47:46], (node == 7'd127) ? node : node + 7'd1, packet[38:0]};
      end else if (node != 7'd0) begin
        entry.packet = {packet[47:46], node - 7'd1, packet[38:0]};
      end else begin
        known = model.ring_access(packet[47], packet[38:32], packet[31:0], value, commit);
        entry.packet     = {packet[47], 1'b1, 7'd0, packet[38:32], value};
        entry.check_data = known;
        if (commit) last_commit_edge = ring_cycle;
        if (packet[47] && packet[38:32] == REG_BIST_CTRL && packet[0]) bist_start_pending = 1'b1;
      end
      ring_expected.push_back(entry);
    end

    // Next packet
    ring_in_valid_next    = 1'b0;
    ring_in_data_next     = 48'(rng.next64());
    ring_tag_next_on_wire = 0;
    if (ring_send_queue.size() > 0) begin
      item                  = ring_send_queue.pop_front();
      ring_in_valid_next    = 1'b1;
      ring_in_data_next     = item.packet;
      ring_tag_next_on_wire = item.tag;
    end else if (!in_reset && ring_run_edges > 3 && rng.chance(ring_background_percent)) begin
      ring_in_valid_next = 1'b1;
      ring_in_data_next  = background_packet();
    end
  endtask

  function automatic bit [47:0] background_packet();
    bit [63:0] r;
    bit [6:0]  address;
    r = rng.next64();
    case (r[3:0])
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4: return {r[47], 1'b0, 7'(rng.between(1, 127)), r[46:40], r[31:0]};
      4'd5, 4'd6, 4'd7:             return {r[47], 1'b1, r[46:40], r[38:32], r[31:0]};
      4'd8: begin
        address = ring_background_writes ? 7'(rng.below(128)) : 7'(rng.between(14, 127));
        if (address == REG_RES_BASE_HI || address == REG_SMP_BASE_HI || address == REG_GATE_FORCE ||
            address == REG_BIST_CTRL) address = REG_RES_STRIDE;
        return {1'b1, 1'b0, 7'd0, address, r[63:32]};
      end
      default:                      return {1'b0, 1'b0, 7'd0, 7'(rng.below(16)), r[31:0]};
    endcase
  endfunction

  // Requests to this node are queued here and answered through the monitor,
  // so that the waiting code stays small at each of its many call sites.
  bit [31:0] ring_results[int];

  function automatic int ring_submit(bit write, bit [6:0] address, bit [31:0] data, bit track = 1'b1);
    ring_item item;
    if (track) ring_tag_next++;
    item.packet = {write, 1'b0, 7'd0, address, data};
    item.tag    = track ? ring_tag_next : 0;
    ring_send_queue.push_back(item);
    return item.tag;
  endfunction

  always @(negedge core_rst_n) if (ring_rst_n === 1'b1) error_counts_known = 1'b1;

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  // The sequences are methods of a class, so that the simulator compiles each
  // once rather than copying it into every caller.
  class sequencer;

    task wait_quiet_moment();
      while (!quiet_moment()) #(23ps);
    endtask

    task ring_wait(int tag);
      while (!ring_response_data.exists(tag) && !ring_response_lost.exists(tag)) @(negedge ring_clk);
      if (ring_response_lost.exists(tag)) fail($sformatf("ring request %0d got no response", tag));
      ring_results[tag] = ring_response_lost.exists(tag) ? 32'd0 : ring_response_data[tag];
      ring_response_data.delete(tag);
      ring_response_lost.delete(tag);
      @(negedge core_clk);
    endtask

    task ring_write(bit [6:0] address, bit [31:0] data);
      ring_wait(ring_submit(1'b1, address, data));
    endtask

    task ring_read(bit [6:0] address, output bit [31:0] data);
      int tag;
      tag = ring_submit(1'b0, address, 32'd0);
      ring_wait(tag);
      data = ring_results[tag];
      ring_results.delete(tag);
    endtask

    task ring_send_raw(bit [47:0] packet);
      ring_item item;
      @(negedge ring_clk);
      item.packet = packet;
      item.tag    = 0;
      ring_send_queue.push_back(item);
    endtask

    task ring_drain();
      int waited;
      waited = 0;
      while (ring_send_queue.size() > 0 || ring_expected.size() > 0) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 2000) fatal("ring traffic did not drain");
      end
      @(negedge core_clk);
    endtask

    // ==========================================================================
    // Sequencing tasks
    // ==========================================================================

    task idle(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task request_nowait(int slot, bit kind, bit [31:0] index);
      pref_queue.push_back({25'd0, index, kind, 6'(slot)});
      pref_queue_pushed++;
    endtask

    task issue_nowait(int slot, bit needs_resource, bit needs_sampler);
      tex_queue.push_back({needs_sampler, needs_resource, 6'(slot)});
      tex_queue_pushed++;
    endtask

    task wait_requests(int limit = 20000);
      int waited;
      waited = 0;
      while (pref_queue_done < pref_queue_pushed) begin
        @(negedge core_clk);
        waited++;
        if (waited > limit) fatal($sformatf("requests not accepted (%0d of %0d)", pref_queue_done, pref_queue_pushed));
      end
    endtask

    task wait_issues(int limit = 20000);
      int waited;
      waited = 0;
      while (tex_queue_done < tex_queue_pushed) begin
        @(negedge core_clk);
        waited++;
        if (waited > limit) fatal($sformatf("texture issues not accepted (%0d of %0d)", tex_queue_done, tex_queue_pushed));
      end
    endtask

    task wait_writes(int limit = 20000);
      int waited;
      waited = 0;
      while (model.expected.size() > 0) begin
        @(negedge core_clk);
        waited++;
        if (waited > limit) fatal($sformatf("%0d uniform register writes missing", model.expected.size()));
      end
    endtask

    task request(int slot, bit kind, bit [31:0] index);
      request_nowait(slot, kind, index);
      wait_requests();
    endtask

    task issue(int slot, bit needs_resource, bit needs_sampler);
      issue_nowait(slot, needs_resource, needs_sampler);
      wait_issues();
      wait_writes();
    endtask

    task stop_traffic();
      pref_mode = GEN_QUEUE;
      tex_mode  = GEN_QUEUE;
    endtask

    task wait_idle(int limit = 40000);
      int waited;
      int quiet;
      stop_traffic();
      wait_requests(limit);
      wait_issues(limit);
      waited = 0;
      quiet  = 0;
      while (quiet < 60) begin
        @(negedge core_clk);
        if (pref_valid || tex_valid || model.expected.size() > 0 || l1_outstanding > 0 || miss_valid === 1'b1 ||
            stray_queue.size() > 0)
          quiet = 0;
        else
          quiet++;
        waited++;
        if (waited > limit)
          fatal($sformatf("unit did not go idle: %0d writes due, %0d misses out, pref_valid %b tex_valid %b",
                          model.expected.size(), l1_outstanding, pref_valid, tex_valid));
      end
    endtask

    task wait_ready(int limit = 5000);
      int waited;
      waited = 0;
      while (pref_ready !== 1'b1 && tex_ready !== 1'b1) begin
        @(negedge core_clk);
        waited++;
        if (waited > limit) fatal("ready outputs stay low");
      end
    endtask

    task wait_misses_out(int count, int limit = 3000);
      int waited;
      waited = 0;
      while (l1_outstanding < count) begin
        @(negedge core_clk);
        waited++;
        if (waited > limit) fatal($sformatf("only %0d of %0d misses reached the L1", l1_outstanding, count));
      end
    endtask

    task release_fills(int delay);
      l1_hold = 1'b0;
      l1_release_all(cycle + delay);
    endtask

    function bit [45:0] line_of(bit kind, bit [31:0] index);
      bit [45:0] line;
      bit [5:0]  byte_offset;
      void'(locate(kind, index, model.current_config(), line, byte_offset));
      return line;
    endfunction

    // Schedules the fill of the miss outstanding for a line.
    task fill_line_at(bit [45:0] line, longint edge_number);
      int id;
      id = l1_id_of(line);
      if (id < 0) fatal($sformatf("bench fault: no miss outstanding for line %h", line));
      l1_due[id] = edge_number;
    endtask

    task fill_at(bit kind, bit [31:0] index, longint edge_number);
      fill_line_at(line_of(kind, index), edge_number);
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    task pulse_core_reset(int cycles);
      wait_quiet_moment();
      core_rst_n = 1'b0;
      #(cycles * core_period_ps * 1ps);
      wait_quiet_moment();
      core_rst_n = 1'b1;
      @(negedge core_clk);
    endtask

    task pulse_ring_reset(int length_ns, bit settle = 1'b1);
      wait_quiet_moment();
      ring_rst_n = 1'b0;
      model.ring_reset();
      error_counts_known = 1'b0;
      #(length_ns * 1ns);
      wait_quiet_moment();
      ring_rst_n = 1'b1;
      if (settle) repeat (4) @(negedge ring_clk);
      @(negedge core_clk);
    endtask

    task pulse_both_resets(int length_ns);
      wait_quiet_moment();
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      model.ring_reset();
      #(length_ns * 1ns);
      wait_quiet_moment();
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      error_counts_known = 1'b1;
      repeat (4) @(negedge ring_clk);
      @(negedge core_clk);
    endtask

    // ==========================================================================
    // Configuration and BIST
    // ==========================================================================

    function heap_config default_config();
      return make_config(52'h8_1234_5678_9AC0, 8'd1, 32'h0100_0000, 52'hC_0FED_CBA9_8740, 8'd1, 32'h0100_0000);
    endfunction

    function heap_config moved_config(int step);
      heap_config heaps;
      heaps = default_config();
      heaps.res_line = heaps.res_line + 46'h10_0000 * 46'(step + 1);
      heaps.smp_line = heaps.smp_line + 46'h20_0000 * 46'(step + 1);
      return heaps;
    endfunction

    // Queues the writes of one heap and returns the tag of the last.
    function int submit_heap(bit kind, heap_config heaps, bit commit);
      bit [45:0] line;
      bit [6:0]  offset;
      line   = kind ? heaps.smp_line : heaps.res_line;
      offset = kind ? 7'd4 : 7'd0;
      void'(ring_submit(1'b1, offset + REG_RES_BASE_LO, {line[25:0], 6'd0}, 1'b0));
      void'(ring_submit(1'b1, offset + REG_RES_STRIDE, {24'd0, kind ? heaps.smp_stride : heaps.res_stride}, 1'b0));
      if (!commit) return ring_submit(1'b1, offset + REG_RES_COUNT, kind ? heaps.smp_count : heaps.res_count);
      void'(ring_submit(1'b1, offset + REG_RES_COUNT, kind ? heaps.smp_count : heaps.res_count, 1'b0));
      return ring_submit(1'b1, offset + REG_RES_BASE_HI, {12'd0, line[45:26]});
    endfunction

    task write_heap(bit kind, heap_config heaps, bit commit);
      ring_wait(submit_heap(kind, heaps, commit));
    endtask

    task wait_commit_done();
      bit [31:0] status;
      for (int poll = 0; poll < 4000; poll++) begin
        ring_read(REG_STATUS, status);
        if (!status[0]) begin
          model.settle();
          cached_lines.delete();
          return;
        end
      end
      fatal("commit never completes (STATUS[0] stays high)");
    endtask

    task configure(heap_config heaps, bit [8:0] gate_force = 9'd0);
      void'(submit_heap(1'b0, heaps, 1'b1));
      void'(submit_heap(1'b1, heaps, 1'b1));
      ring_wait(ring_submit(1'b1, REG_GATE_FORCE, {23'd0, gate_force}));
      wait_commit_done();
    endtask

    task check_register(bit [6:0] address, bit [31:0] wanted, string what);
      bit [31:0] value;
      ring_read(address, value);
      if (value !== wanted) fail($sformatf("%s reads %h, expected %h", what, value, wanted));
      else checked_count++;
    endtask

    task check_error_counters();
      bit [31:0] value;
      if (!error_counts_known) return;
      idle(40);
      ring_read(REG_ERR_FILL, value);
      expect_value("ERR_FILL", value, model.error_fill);
      ring_read(REG_ERR_ISSUE, value);
      expect_value("ERR_ISSUE", value, model.error_issue);
    endtask

    task run_bist(bit check_result = 1'b1, bit write_start = 1'b1);
      bit [31:0] status;
      bit        running;
      int        polls;
      if (write_start) ring_write(REG_BIST_CTRL, 32'd1);
      running = 1'b0;
      polls   = 0;
      forever begin
        ring_read(REG_STATUS, status);
        if (status[1]) running = 1'b1;
        if (running && !status[1]) break;
        polls++;
        if (!running && polls > 40) fatal("STATUS[1] never shows the BIST running");
        if (polls > 20000) fatal("BIST never completes");
        if (running && polls == 3) begin
          ring_write(REG_BIST_CTRL, 32'd1);
        end
      end
      if (bist_start_pending) begin
        model.bist_done();
        bist_start_pending = 1'b0;
        forget_slots();
      end
      ring_read(REG_BIST_STATUS, status);
      if (check_result) begin
        if (status[1:0] !== 2'b01) fail($sformatf("BIST_STATUS %h, expected done without failure", status));
        else checked_count++;
      end
    endtask

    // ==========================================================================
    // Warm-up and common checks
    // ==========================================================================

    // Resource lines 0 to 63 and sampler lines 0 to 63 of the default heaps,
    // one line in every set of each heap.
    task warm_cache();
      for (int slot = 0; slot < 64; slot++) begin
        request_nowait(slot, 1'b0, 32'(2 * slot));
        request_nowait(slot, 1'b1, 32'(4 * slot));
      end
      wait_requests();
      for (int slot = 0; slot < 64; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      wait_idle();
    endtask

    task finish_run();
      wait_idle();
      ring_drain();
      expect_value("texture issues against uniform register writes", ureg_written + issues_lost, tex_accepted);
      check_error_counters();
      end_run();
    endtask

    task bring_up();
      #(200ps);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(60ns);
      wait_quiet_moment();
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      wait_ready();
    endtask

    // ==========================================================================
    // Fill window, replacement and picker cases
    // ==========================================================================

    // A second lookup swept over the fill of a miss. The second request
    // names the same line, an index out of range, or a warm line of
    // another set.
    task fill_window_sweep();
      bit [31:0] second;
      longint    fill_edge;
      int        line;
      fill_latency_min = 20;
      fill_latency_max = 40;
      request(19, 1'b0, 32'(2 * 6990));
      wait_idle();
      for (int variant = 0; variant < 3; variant++) begin
        for (int delay = -4; delay <= 12; delay++) begin
          line = 6000 + 32 * variant + delay + 4;
          l1_hold = 1'b1;
          request(16, 1'b0, 32'(2 * line));
          wait_misses_out(1);
          fill_edge = cycle + 20;
          fill_at(1'b0, 32'(2 * line), fill_edge);
          l1_hold = 1'b0;
          case (variant)
            0:       second = 32'(2 * line + 1);
            1:       second = model.current_config().res_count + 32'(delay + 4);
            default: second = 32'(2 * 6990 + (delay & 1));
          endcase
          while (cycle < fill_edge - delay - 2) @(negedge core_clk);
          request_nowait(17, 1'b0, second);
          issue_nowait(17, 1'b1, 1'b0);
          wait_requests();
          wait_idle();
          issue_nowait(16, 1'b1, 1'b0);
          issue_nowait(17, 1'b1, 1'b0);
          wait_issues();
          wait_writes();
        end
      end
    endtask

    // A new request for a slot swept over the fill of its old miss, with an
    // issue of the slot offered at once. In variant 0 the slot moves to a
    // line that another slot is missing on, in variant 1 to a warm line,
    // and in variant 2 it is a waiter of the old line rather than its
    // allocator.
    task replacement_sweep();
      bit [31:0] fresh;
      longint    fill_edge;
      int        old_line;
      int        other_line;
      fill_latency_min = 20;
      fill_latency_max = 40;
      request(3, 1'b0, 32'(2 * 7190));
      wait_idle();
      for (int variant = 0; variant < 3; variant++) begin
        for (int delay = -6; delay <= 14; delay++) begin
          old_line   = 7200 + 64 * variant + 2 * (delay + 6);
          other_line = old_line + 1;
          l1_hold = 1'b1;
          request_nowait(1, 1'b0, 32'(2 * other_line));
          if (variant == 2) request_nowait(2, 1'b0, 32'(2 * old_line + 1));
          request_nowait(0, 1'b0, 32'(2 * old_line));
          wait_requests();
          wait_misses_out(2);
          fill_edge = cycle + 20;
          fill_at(1'b0, 32'(2 * old_line), fill_edge);
          fresh = (variant == 1) ? 32'(2 * 7190 + (delay & 1)) : 32'(2 * other_line + 1);
          while (cycle < fill_edge + delay) @(negedge core_clk);
          request_nowait(0, 1'b0, fresh);
          issue_nowait(0, 1'b1, 1'b0);
          wait_requests();
          idle(30);
          release_fills(2);
          wait_idle();
          issue_nowait(0, 1'b1, 1'b0);
          issue_nowait(1, 1'b1, 1'b0);
          if (variant == 2) issue_nowait(2, 1'b1, 1'b0);
          wait_issues();
          wait_writes();
        end
      end
    endtask

    // A new-index hit for a slot whose issue has not read staging yet,
    // offered zero to five cycles after an issue of the staged slot, and
    // then while the issue waits for a miss. The issue returns the old
    // descriptor.
    task newer_hit_cases();
      request(14, 1'b0, 32'(2 * 7190));
      wait_idle();
      for (int gap = 0; gap <= 5; gap++) begin
        issue_nowait(14, 1'b1, 1'b0);
        idle(gap);
        request_nowait(14, 1'b0, 32'(2 * 7190 + (gap + 1) % 2));
        wait_requests();
        wait_issues();
        wait_writes();
        wait_idle();
      end
      l1_hold = 1'b1;
      request(15, 1'b0, 32'(2 * 7400));
      issue_nowait(15, 1'b1, 1'b0);
      wait_issues();
      request_nowait(15, 1'b0, 32'(2 * 7190));
      idle(40);
      release_fills(2);
      wait_requests();
      wait_writes();
      issue(15, 1'b1, 1'b0);
      wait_idle();
    endtask

    // A new request for a slot offered around the cycle in which the
    // waiting issue of that slot reads staging. An issue of another slot,
    // itself waiting for a miss, is queued behind it, and then a second
    // issue of the first slot, which must see the new request.
    task parked_request_sweep();
      longint fill_edge;
      int     line;
      for (int delay = -4; delay <= 12; delay++) begin
        line = 7420 + 4 * (delay + 4);
        l1_hold = 1'b1;
        request(12, 1'b0, 32'(2 * line));
        request(13, 1'b0, 32'(2 * line + 2));
        wait_misses_out(2);
        issue_nowait(12, 1'b1, 1'b0);
        issue_nowait(13, 1'b1, 1'b0);
        issue_nowait(12, 1'b1, 1'b0);
        fill_edge = cycle + 20;
        fill_at(1'b0, 32'(2 * line), fill_edge);
        while (cycle < fill_edge + delay) @(negedge core_clk);
        request_nowait(12, 1'b0, 32'(2 * line + 4));
        idle(60);
        release_fills(2);
        wait_requests();
        wait_issues();
        wait_writes();
        wait_idle();
      end
    endtask

    // One waiter replayed at every queue position in turn, rising and then
    // falling, each pass after a commit that moves both bases. A slot not
    // requested since the commit still holds an index of the old heaps, so
    // a lookup of any position other than the one picked misses on a line
    // that no request names.
    task picker_sweep();
      int       position;
      int       helper;
      bit       kind;
      bit [5:0] slot;
      int       line;
      fill_latency_min = 20;
      fill_latency_max = 40;
      configure(default_config());
      warm_cache();
      for (int pass = 0; pass < 2; pass++) begin
        configure(moved_config(4 + pass));
        for (int step = 0; step < 128; step++) begin
          position = (pass == 0) ? step : 127 - step;
          kind     = position[6];
          slot     = position[5:0];
          if (pass == 0) helper = (slot == 0) ? 1 : slot - 1;
          else           helper = (slot == 63) ? 62 : slot + 1;
          line = 7000 + 128 * pass + position;
          request_nowait(helper, kind, kind ? 32'(4 * line) : 32'(2 * line));
          request_nowait(slot, kind, kind ? 32'(4 * line + 1) : 32'(2 * line + 1));
          wait_requests();
          wait_idle();
        end
      end
      for (int number = 0; number < 64; number++) issue_nowait(number, 1'b1, 1'b1);
      wait_issues();
      wait_idle();
    endtask

    // Two misses accepted in consecutive cycles to lines that differ in one
    // bit of the line offset (bits 0 to 24), then in the heap alone. Fills
    // are held until both miss requests are out, since each line needs its
    // own entry and request.
    task one_bit_pairs();
      heap_config wide;
      bit [24:0]  offset;
      bit [25:0]  pair[2];
      bit [31:0]  index;
      longint     first_misses;
      wide = default_config();
      wide.res_count = 32'hFFFF_FFFF;
      wide.smp_count = 32'hFFFF_FFFF;
      configure(wide);
      for (int bit_number = 0; bit_number <= 25; bit_number++) begin
        for (int order = 0; order < 2; order++) begin
          l1_hold = 1'b1;
          offset = 25'(mix64(64'(2 * bit_number + order) + 64'h0DF0_0000));
          if (bit_number < 25) offset[bit_number] = 1'b0;
          pair[order]     = {1'b0, offset};
          pair[1 - order] = (bit_number < 25) ? {1'b0, offset | (25'd1 << bit_number)} : {1'b1, offset};
          first_misses = misses_seen;
          for (int number = 0; number < 2; number++) begin
            index = pair[number][25] ? {5'd0, pair[number][24:0], 2'd0} : {6'd0, pair[number][24:0], 1'b0};
            request_nowait(24 + number, pair[number][25], index);
          end
          wait_requests();
          if (last_pref_accept != previous_pref_accept + 1)
            fail("bench fault: a pair of requests was not accepted in consecutive cycles");
          wait_misses_out(2, 300);
          release_fills(2);
          wait_idle();
          expect_value($sformatf("miss requests for two lines one bit apart (bit %0d)", bit_number),
                       misses_seen - first_misses, 2);
          for (int number = 0; number < 2; number++) issue_nowait(24 + number, !pair[number][25], pair[number][25]);
          wait_issues();
          wait_writes();
        end
      end
    endtask

    // ==========================================================================
    // Commit and BIST cases
    // ==========================================================================

    // Bases moved by one line, so that each line offset held in the tags
    // now names the next line, then a commit that keeps the bases, then the
    // first bases again. Slots 0 to 3 keep what they staged first.
    task one_line_move();
      heap_config near;
      heap_config shifted;
      heap_config order[3];
      near    = default_config();
      shifted = near;
      shifted.res_line = near.res_line + 46'd1;
      shifted.smp_line = near.smp_line + 46'd1;
      order = '{shifted, shifted, near};
      configure(near);
      for (int slot = 0; slot < 4; slot++) begin
        request_nowait(slot, 1'b0, 32'(2 * slot));
        request_nowait(slot, 1'b1, 32'(4 * slot));
      end
      wait_requests();
      wait_idle();
      foreach (order[step]) begin
        configure(order[step]);
        for (int slot = 4; slot < 8; slot++) begin
          request_nowait(slot, 1'b0, 32'(2 * (slot - 4)));
          request_nowait(slot, 1'b1, 32'(4 * (slot - 4)));
        end
        wait_requests();
        for (int slot = 0; slot < 8; slot++) issue_nowait(slot, 1'b1, 1'b1);
        wait_issues();
        wait_idle();
      end
    endtask

    // Hits at full rate on both ports across commits that move the
    // resource base
    task hits_across_commits();
      configure(default_config());
      warm_cache();
      load_period      = 1;
      load_miss_one_in = 0;
      pref_mode        = GEN_LOAD;
      tex_mode         = GEN_LOAD;
      for (int round = 0; round < 4; round++) begin
        idle(150);
        write_heap(1'b0, (round % 2 == 0) ? moved_config(0) : default_config(), 1'b1);
        wait_commit_done();
      end
      idle(150);
      wait_idle();
    endtask

    // Requests offered from 0 to 46 cycles after a resource commit is
    // queued on the ring, so that some are accepted just before the core
    // sees it. Commits alternate between a wide heap and a moved one whose
    // count leaves the indices 500 and up out of range.
    task requests_before_commit();
      heap_config wide;
      heap_config narrow;
      bit [31:0]  index;
      int         tag;
      int         slot;
      wide = default_config();
      wide.res_count = 32'd1000;
      narrow = moved_config(0);
      narrow.res_count = 32'd10;
      configure(wide);
      for (int step = 0; step < 24; step++) begin
        slot  = 26 + step % 4;
        index = (step % 2 == 0) ? 32'(500 + step) : 32'(step % 8);
        tag   = submit_heap(1'b0, (step % 2 == 0) ? narrow : wide, 1'b1);
        idle(2 * step);
        request_nowait(slot, 1'b0, index);
        ring_wait(tag);
        wait_requests();
        wait_commit_done();
        issue(slot, 1'b1, 1'b0);
      end
      wait_idle();
    endtask

    // A commit or BIST start while the waiters of a fill are replayed. The
    // allocating slot has moved to an out-of-range index first, so the fill
    // stages nothing and only the replays are left when its entry frees.
    // After a commit the waiters must return the old heap's descriptor, and
    // after a BIST every issue returns null.
    task start_during_replays(bit bist);
      int        line;
      bit [45:0] address;
      for (int waiters = 1; waiters <= 4; waiters += 3) begin
        configure(default_config());
        line = 7600 + waiters + (bist ? 8 : 0);
        l1_hold = 1'b1;
        request(20, 1'b0, 32'(2 * line));
        address = line_of(1'b0, 32'(2 * line));
        for (int slot = 21; slot <= 20 + waiters; slot++) request_nowait(slot, 1'b0, 32'(2 * line + slot % 2));
        wait_requests();
        wait_misses_out(1);
        request(20, 1'b0, model.current_config().res_count + 32'd1);
        idle(30);
        if (bist) ring_write(REG_BIST_CTRL, 32'd1);
        else      write_heap(1'b0, moved_config(0), 1'b1);
        idle(60);
        fill_line_at(address, cycle + 2);
        l1_hold = 1'b0;
        if (bist) run_bist(1'b1, 1'b0);
        else      wait_commit_done();
        for (int slot = 20; slot <= 20 + waiters; slot++) issue_nowait(slot, 1'b1, 1'b0);
        wait_issues();
        wait_idle();
        check_error_counters();
      end
    endtask

    // ==========================================================================
    // Power workloads
    // ==========================================================================

    task test_workload();
      configure(default_config());
      warm_cache();
      // One request in six misses at one request every two cycles, so a fill
      // latency near 250 cycles keeps all 24 miss entries busy
      ring_background_percent = 20;
      fill_latency_min = 240;
      fill_latency_max = 260;
      load_period      = 1;
      load_miss_one_in = 6;
      pref_mode        = GEN_LOAD;
      tex_mode         = GEN_LOAD;
      idle(600);
      figure("window_start_ns", $sformatf("%0.1f", now_ns()));
      idle(4000);
      figure("window_end_ns", $sformatf("%0.1f", now_ns()));
      ring_background_percent = 0;
      finish_run();
    endtask

    task test_quarter();
      longint first_cycle;
      longint first_requests;
      longint first_issues;
      longint first_misses;
      longint requests;
      longint misses;
      real    rate;

      configure(default_config());
      warm_cache();

      // Prefetch requests alone, with the full load's ring and L1
      ring_background_percent = 20;
      fill_latency_min = 240;
      fill_latency_max = 260;
      load_period      = 4;
      load_miss_one_in = 8;
      pref_mode        = GEN_LOAD;
      idle(600);
      first_cycle    = cycle;
      first_requests = pref_accepted;
      first_issues   = tex_accepted;
      first_misses   = misses_seen;
      figure("window_start_ns", $sformatf("%0.1f", now_ns()));
      idle(4000);
      figure("window_end_ns", $sformatf("%0.1f", now_ns()));

      // Offered load over the window
      requests = pref_accepted - first_requests;
      misses   = misses_seen - first_misses;
      rate     = real'(requests) / real'(cycle - first_cycle);
      $display("quarter load: %0d requests in %0d cycles (%0.3f a cycle), %0d misses", requests,
               cycle - first_cycle, rate, misses);
      expect_value("texture issues in the quarter-load window", tex_accepted - first_issues, 0);
      if (rate < 0.245 || rate > 0.251) fail($sformatf("quarter load took %0.3f requests a cycle, not one in four", rate));
      else checked_count++;
      if (misses * 12 < requests || misses * 6 > requests)
        fail($sformatf("%0d of %0d quarter-load requests missed, far from one in eight", misses, requests));
      else checked_count++;
      ring_background_percent = 0;

      // Every staged descriptor against the model
      wait_idle();
      for (int slot = 0; slot < 64; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      wait_writes();
      finish_run();
    endtask

    task test_quarter_issues();
      configure(default_config());
      warm_cache();
      ring_background_percent = 20;
      fill_latency_min = 150;
      fill_latency_max = 250;
      load_period      = 4;
      load_miss_one_in = 8;
      pref_mode        = GEN_LOAD;
      tex_mode         = GEN_LOAD;
      idle(600);
      figure("window_start_ns", $sformatf("%0.1f", now_ns()));
      idle(4000);
      figure("window_end_ns", $sformatf("%0.1f", now_ns()));
      ring_background_percent = 0;
      finish_run();
    endtask

    task test_idle();
      configure(default_config());
      warm_cache();
      ring_background_percent = 60;
      ring_background_writes  = 1'b1;
      idle(300);
      figure("window_start_ns", $sformatf("%0.1f", now_ns()));
      idle(4000);
      figure("window_end_ns", $sformatf("%0.1f", now_ns()));
      ring_background_percent = 0;
      ring_drain();
      for (int slot = 0; slot < 64; slot += 7) issue(slot, 1'b1, 1'b1);
      finish_run();
    endtask

    // ==========================================================================
    // Throughput and latency
    // ==========================================================================

    task test_allmiss();
      longint first_cycle;
      longint first_fills;
      longint lines;
      configure(default_config());
      fill_latency_min  = 200;
      fill_latency_max  = 200;
      fill_random_order = 1'b0;
      pref_mode = GEN_ALLMISS;
      idle(700);
      first_cycle = cycle;
      first_fills = fills_returned;
      idle(2600);
      lines = fills_returned - first_fills;
      if (lines == 0) fatal("no line returned on the all-miss stream");
      figure("miss_line_cycles", $sformatf("%0.2f", real'(cycle - first_cycle) / real'(lines)));
      figure("miss_entries", $sformatf("%0d", l1_peak));
      wait_idle();
      for (int slot = 0; slot < 64; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      finish_run();
    endtask

    // A resource index on the slot's own warm line that differs from the
    // index last requested, so that the request is not coalesced.
    function bit [31:0] fresh_warm_index(int slot);
      request_record record;
      record = model.records[{1'b0, 6'(slot)}];
      if (record != null && record.index == 32'(2 * slot + 1)) return 32'(2 * slot);
      return 32'(2 * slot + 1);
    endfunction

    task test_hits();
      longint first_cycle;
      longint first_accepts;
      longint first_misses;
      longint issue_latency;
      longint best_stage;
      longint request_edge;
      longint issue_edge;
      longint latency;
      int     slot;

      configure(default_config());
      warm_cache();

      // Both ports offered in every cycle, every request a hit
      load_period      = 1;
      load_miss_one_in = 0;
      pref_mode        = GEN_LOAD;
      tex_mode         = GEN_LOAD;
      idle(300);
      first_cycle   = cycle;
      first_accepts = pref_accepted + tex_accepted;
      first_misses  = misses_seen;
      offers_refused = 0;
      watch_offers   = 1'b1;
      figure("window_start_ns", $sformatf("%0.1f", now_ns()));
      idle(1500);
      figure("window_end_ns", $sformatf("%0.1f", now_ns()));
      watch_offers   = 1'b0;
      figure("hit_accepts_per_cycle",
             $sformatf("%0.3f", real'(pref_accepted + tex_accepted - first_accepts) / real'(cycle - first_cycle)));
      expect_value("cycles of the hit stream with both ports offered and neither accepted", offers_refused, 0);
      if (misses_seen != first_misses)
        $display("note: %0d misses during the hit stream", misses_seen - first_misses);
      wait_idle();

      // Issue latency of a staged slot
      issue(0, 1'b1, 1'b1);
      issue_latency = last_ureg_cycle - last_tex_accept;
      figure("issue_cycles", $sformatf("%0d", issue_latency));
      if (issue_latency > 4) fail($sformatf("texture issue took %0d cycles to ureg_valid", issue_latency));

      // Staging latency: the earliest issue after a hit that does not wait.
      // An issue accepted k edges after the request reads staging in the
      // request's cycle k + 2, so the descriptor was staged in cycle k + 1.
      best_stage   = NEVER;
      first_misses = misses_seen;
      for (int delay = 2; delay <= 24 && best_stage == NEVER; delay++) begin
        slot = delay + 8;
        request(slot, 1'b0, fresh_warm_index(slot));
        request_edge = last_pref_accept;
        while (cycle < request_edge + delay - 2) @(negedge core_clk);
        issue(slot, 1'b1, 1'b0);
        issue_edge = last_tex_accept;
        latency    = last_ureg_cycle - issue_edge;
        if (latency == issue_latency) best_stage = issue_edge - request_edge + 1;
      end
      if (misses_seen != first_misses) fail("a request of the staging measurement missed");
      if (best_stage == NEVER) fail("no hit was staged within 25 cycles");
      figure("hit_stage_cycles", $sformatf("%0d", best_stage));
      if (best_stage > 12) fail($sformatf("a hit took %0d cycles to be staged", best_stage));
      finish_run();
    endtask

    // ==========================================================================
    // Handshakes, fills, slot hazards and wake-up
    // ==========================================================================

    task issue_stream(int count);
      for (int number = 0; number < count; number++)
        issue_nowait(int'(rng.below(64)), rng.chance(70), rng.chance(70));
      wait_issues();
      wait_writes();
    endtask

    task test_fills();
      int        slot;
      int        line;
      int        id;
      longint    fill_edge;

      configure(default_config());

      // Hit and fill in one set (R3): four hits around the fill of a fifth
      // line of the set, swept over the fill's cycle, alone and under stalls
      fill_latency_min = 10;
      fill_latency_max = 20;
      for (int variant = 0; variant < 2; variant++) begin
        for (int delay = -3; delay <= 16; delay++) begin
          line = 1024 + (delay + 3) + 20 * variant;
          for (int way = 0; way < 4; way++) request_nowait(way, 1'b0, 32'(2 * (line + 64 * way)));
          wait_requests();
          wait_idle();
          if (variant == 1) begin
            ureg_ready_mode = READY_RANDOM;
            for (int number = 0; number < 40; number++) issue_nowait(int'(rng.below(4)), 1'b1, 1'b0);
          end
          l1_hold = 1'b1;
          request(7, 1'b0, 32'(2 * (line + 256)));
          wait_misses_out(1);
          fill_edge = cycle + 24;
          id = l1_id_of(default_config().res_line + 46'(line + 256));
          if (id < 0) fatal("bench fault: the fifth line of the set is not outstanding");
          l1_due[id] = fill_edge;
          l1_hold = 1'b0;
          while (cycle < fill_edge - delay - 2) @(negedge core_clk);
          for (int way = 0; way < 4; way++) request_nowait(8 + way, 1'b0, 32'(2 * (line + 64 * way) + 1));
          wait_requests();
          wait_idle();
          ureg_ready_mode = READY_HIGH;
          for (int way = 0; way < 4; way++) issue_nowait(8 + way, 1'b1, 1'b0);
          issue_nowait(7, 1'b1, 1'b0);
          wait_issues();
          wait_writes();
        end
      end

      fill_window_sweep();
      warm_cache();

      // One write per issue with ureg_ready high, toggling and random (R1)
      ureg_ready_mode = READY_HIGH;
      issue_stream(300);
      ureg_ready_mode = READY_TOGGLE;
      issue_stream(300);
      ureg_ready_mode = READY_RANDOM;
      issue_stream(300);
      ureg_ready_mode = READY_HIGH;

      // Miss port under random and stalling miss_ready (R1)
      fill_latency_min = 30;
      fill_latency_max = 90;
      miss_ready_mode  = READY_RANDOM;
      for (slot = 0; slot < 64; slot++) request_nowait(slot, slot % 2, cold_index(slot % 2));
      wait_requests();
      for (slot = 0; slot < 64; slot++) issue_nowait(slot, slot % 2 == 0, slot % 2 == 1);
      wait_issues();
      miss_ready_mode = READY_STALL;
      for (slot = 0; slot < 64; slot++) request_nowait(slot, 1'b0, cold_index(1'b0));
      wait_requests();
      for (slot = 0; slot < 64; slot++) issue_nowait(slot, 1'b1, 1'b0);
      wait_issues();
      wait_idle();
      miss_ready_mode = READY_HIGH;

      // Sixteen fills on consecutive cycles, four waiters each (R2)
      l1_hold = 1'b1;
      for (slot = 0; slot < 64; slot++) request_nowait(slot, 1'b0, 32'(2 * (3000 + slot / 4) + slot % 2));
      wait_requests();
      wait_misses_out(16);
      issue_nowait(0, 1'b1, 1'b0);
      idle(40);
      release_fills(5);
      for (slot = 1; slot < 64; slot++) issue_nowait(slot, 1'b1, 1'b0);
      wait_issues();
      wait_idle();

      // Sixty-four waves on one cold line with fifteen other misses (R2)
      l1_hold = 1'b1;
      for (slot = 0; slot < 15; slot++) request_nowait(slot, 1'b0, 32'(2 * (3100 + slot)));
      for (slot = 0; slot < 64; slot++) request_nowait(slot, 1'b1, 32'(4 * 3200 + slot % 4));
      wait_requests();
      wait_misses_out(16);
      idle(40);
      release_fills(3);
      for (slot = 0; slot < 64; slot++) issue_nowait(slot, slot < 15, 1'b1);
      wait_issues();
      wait_idle();

      // A second miss to the same line in the next cycles: one request
      for (int gap = 0; gap < 4; gap++) begin
        request_nowait(20, 1'b0, 32'(2 * (3600 + gap)));
        for (int wait_cycles = 0; wait_cycles < gap; wait_cycles++) request_nowait(40 + wait_cycles, 1'b1, 32'd8);
        request_nowait(21, 1'b0, 32'(2 * (3600 + gap) + 1));
        wait_requests();
        wait_idle();
        issue(20, 1'b1, 1'b0);
        issue(21, 1'b1, 1'b0);
      end

      // Fills that no entry waits for
      stray_queue.push_back(40);
      stray_queue.push_back(l1_free_id());
      idle(10);
      miss_ready_mode = READY_LOW;
      request_nowait(52, 1'b0, 32'(2 * 3800));
      while (miss_valid !== 1'b1) @(negedge core_clk);
      stray_queue.push_back(int'(miss_data[51:46]));
      idle(10);
      miss_ready_mode = READY_HIGH;
      wait_idle();
      issue(52, 1'b1, 1'b0);
      check_error_counters();

      // ERR_FILL saturates at 255
      for (int number = 0; number < 300; number++) stray_queue.push_back(48 + number % 16);
      wait_idle();
      check_error_counters();

      picker_sweep();
      one_bit_pairs();
      finish_run();
    endtask

    task test_replace();
      int id;

      configure(default_config());

      // Replacements with misses in flight, against the model (R4): eight
      // slots, a few new lines every round, fills late and out of order
      random_slot_span    = 8;
      random_pref_percent = 60;
      random_tex_percent  = 30;
      fill_latency_min    = 5;
      fill_latency_max    = 300;
      miss_ready_mode     = READY_RANDOM;
      pref_mode           = GEN_RANDOM;
      tex_mode            = GEN_RANDOM;
      for (int round = 0; round < 12; round++) begin
        index_pool[0].delete();
        index_pool[1].delete();
        for (int number = 0; number < 6; number++) begin
          index_pool[0].push_back(cold_index(1'b0));
          index_pool[1].push_back(cold_index(1'b1));
        end
        idle(250);
      end
      wait_idle();
      miss_ready_mode = READY_HIGH;
      fill_latency_min = 20;
      fill_latency_max = 60;

      // Issues with nothing requested: null descriptors and ERR_ISSUE
      request(60, 1'b0, 32'd6);
      issue(60, 1'b1, 1'b1);
      issue(61, 1'b0, 1'b0);
      check_error_counters();

      // ERR_ISSUE saturates at 255
      for (int number = 0; number < 300; number++) issue_nowait(62 + number % 2, 1'b1, 1'b1);
      wait_issues();
      wait_idle();
      check_error_counters();

      // Slot reuse with the old miss in flight (R4)
      l1_hold = 1'b1;
      request(5, 1'b0, 32'(2 * 3300));
      wait_misses_out(1);
      request(5, 1'b0, 32'(2 * 3301));
      wait_misses_out(2);
      id = l1_id_of(default_config().res_line + 46'd3300);
      if (id < 0) fatal("bench fault: the replaced miss is not outstanding");
      l1_due[id] = cycle + 4;
      idle(60);
      issue_nowait(5, 1'b1, 1'b0);
      idle(20);
      release_fills(4);
      wait_issues();
      wait_idle();
      l1_hold = 1'b1;
      request(6, 1'b1, 32'(4 * 3310));
      issue_nowait(6, 1'b0, 1'b1);
      idle(30);
      request_nowait(6, 1'b1, 32'(4 * 3311));
      idle(30);
      release_fills(4);
      wait_issues();
      wait_idle();

      // A new request after an issue completed on that slot (S1)
      request(9, 1'b0, 32'd20);
      issue(9, 1'b1, 1'b0);
      request(9, 1'b0, 32'(2 * 3400));
      issue(9, 1'b1, 1'b0);
      request(9, 1'b0, 32'd22);
      issue(9, 1'b1, 1'b0);

      // An issue waiting, then a new-index request for that slot (S3)
      l1_hold = 1'b1;
      request(10, 1'b1, 32'(4 * 3500));
      issue_nowait(10, 1'b0, 1'b1);
      wait_issues();
      request_nowait(10, 1'b1, 32'(4 * 3501));
      idle(60);
      release_fills(4);
      wait_requests();
      wait_writes();
      issue(10, 1'b0, 1'b1);
      wait_idle();

      replacement_sweep();
      newer_hit_cases();
      parked_request_sweep();
      finish_run();
    endtask

    // Single transfers after idle stretches (R6), with every clock gate free
    // to close: a request that misses, its fill, an issue, a request that
    // hits and a ring access
    task test_wake();
      configure(default_config());
      request(60, 1'b1, 32'd12);
      wait_idle();
      for (int round = 0; round < 4; round++) begin
        fill_latency_min = 30 + 40 * round;
        fill_latency_max = fill_latency_min;
        idle(30 + 20 * round);
        request_nowait(40 + round, 1'b0, cold_index(1'b0));
        idle(fill_latency_min + 40);
        issue_nowait(40 + round, 1'b1, 1'b0);
        idle(30);
        request_nowait(50 + round, 1'b1, 32'(13 + round % 3));
        idle(30);
        issue_nowait(50 + round, 1'b0, 1'b1);
        idle(30);
        wait_issues();
        wait_idle();
        check_register(REG_RES_STRIDE, 32'd1, "RES_STRIDE read after an idle stretch");
      end
      finish_run();
    endtask

    // ==========================================================================
    // Ring registers, addressing and configuration commits
    // ==========================================================================

    task test_config();
      bit [31:0]  value;
      heap_config config_a;
      heap_config config_b;
      heap_config bounds;
      int         slot;

      config_a = default_config();
      configure(config_a);

      // Register access: masks, read-only and unlisted addresses
      for (int address = 0; address <= 8; address++) begin
        if (address == 1 || address == 5 || address == 8) continue;
        ring_write(7'(address), 32'hFFFF_FFFF);
        check_register(7'(address), REGISTER_MASK[address], "register after writing ones");
        ring_write(7'(address), 32'hA5A5_5A5A);
        check_register(7'(address), 32'hA5A5_5A5A & REGISTER_MASK[address], "register after writing a pattern");
      end
      ring_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
      check_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS before any BIST");
      ring_write(REG_ERR_FILL, 32'hFFFF_FFFF);
      ring_write(REG_ERR_ISSUE, 32'hFFFF_FFFF);
      check_error_counters();
      ring_write(REG_STATUS, 32'hFFFF_FFFF);
      check_register(REG_STATUS, 32'd0, "STATUS at rest");
      for (int address = 14; address < 128; address += 9) begin
        ring_write(7'(address), 32'hFFFF_FFFF);
        check_register(7'(address), 32'd0, $sformatf("unlisted address %h", address));
      end
      check_register(7'h7F, 32'd0, "unlisted address 7f");
      configure(config_a);

      // Addressing by position (S2): node field [45:39]
      ring_send_raw({1'b1, 1'b0, 7'd1, REG_RES_BASE_LO, 32'h1234_5640});
      ring_send_raw({1'b1, 1'b0, 7'd2, REG_RES_STRIDE, 32'h0000_0077});
      ring_send_raw({1'b0, 1'b0, 7'd127, REG_STATUS, 32'hDEAD_BEEF});
      ring_send_raw({1'b1, 1'b1, 7'd0, REG_RES_BASE_LO, 32'h0BAD_F00D});
      ring_send_raw({1'b0, 1'b1, 7'd126, REG_RES_COUNT, 32'h5555_AAAA});
      ring_send_raw({1'b1, 1'b1, 7'd127, REG_RES_BASE_HI, 32'h0000_0001});
      ring_send_raw({1'b0, 1'b0, 7'd0, 7'h40, 32'hFFFF_FFFF});
      ring_send_raw({1'b0, 1'b0, 7'd0, REG_RES_COUNT, 32'd0});
      ring_send_raw({1'b0, 1'b1, 7'd64, 7'h7F, 32'h0});
      ring_drain();
      check_register(REG_RES_BASE_LO, {config_a.res_line[25:0], 6'd0}, "RES_BASE_LO after forwarded writes");
      check_register(REG_RES_STRIDE, 32'(config_a.res_stride), "RES_STRIDE after forwarded writes");
      check_register(REG_RES_BASE_HI, {12'd0, config_a.res_line[45:26]}, "RES_BASE_HI after a forwarded response");

      // Heap bounds (R11): count, the 2 GB limit at the largest stride, and
      // a base at the top of the address space
      bounds = make_config(52'hF_FFFF_FFFF_FFC0, 8'd255, 32'hFFFF_FFFF, 52'h0_0000_0123_4000, 8'd255, 32'hFFFF_FFFF);
      configure(bounds);
      request_nowait(0, 1'b0, 32'd0);
      request_nowait(1, 1'b0, 32'd1);
      request_nowait(2, 1'b0, 32'd263172);
      request_nowait(3, 1'b0, 32'd263173);
      request_nowait(4, 1'b0, 32'h8000_0000);
      request_nowait(5, 1'b0, 32'hFFFF_FFFF);
      request_nowait(0, 1'b1, 32'd526344);
      request_nowait(1, 1'b1, 32'd526345);
      request_nowait(2, 1'b1, 32'hFFFF_FFFE);
      request_nowait(3, 1'b1, 32'd1);
      wait_requests();
      for (slot = 0; slot < 6; slot++) issue_nowait(slot, 1'b1, slot < 4);
      wait_issues();
      wait_idle();
      bounds = make_config(52'h0_0042_0000_0000, 8'd3, 32'd1000, 52'h0_0000_0123_4000, 8'd255, 32'd7);
      configure(bounds);
      request_nowait(0, 1'b0, 32'd999);
      request_nowait(1, 1'b0, 32'd1000);
      request_nowait(2, 1'b0, 32'd0);
      request_nowait(0, 1'b1, 32'd6);
      request_nowait(1, 1'b1, 32'd7);
      request_nowait(2, 1'b1, 32'd0);
      wait_requests();
      for (slot = 0; slot < 3; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      wait_idle();
      bounds = make_config(52'h0_0042_0000_0000, 8'd0, 32'd10, 52'h0_0000_0123_4000, 8'd9, 32'd0);
      configure(bounds);
      for (slot = 0; slot < 6; slot++) request_nowait(slot, slot % 2, 32'(slot * 2));
      wait_requests();
      for (slot = 0; slot < 6; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      wait_idle();

      // Base write with every miss entry outstanding (R5) and requests pending
      // at the commit (S4). Slots 32 and up repeat the indices of slots 0
      // and up while the commit drains.
      configure(config_a);
      config_b = moved_config(0);
      l1_hold = 1'b1;
      for (slot = 0; slot < MISS_IDS; slot++) request_nowait(slot, 1'b0, 32'(2 * (5000 + slot)));
      request_nowait(60, 1'b0, 32'(2 * 5100));
      request_nowait(61, 1'b1, 32'(4 * 5200));
      wait_requests();
      wait_misses_out(MISS_IDS);
      issue_nowait(0, 1'b1, 1'b0);
      wait_issues();
      write_heap(1'b0, config_b, 1'b1);
      write_heap(1'b1, config_b, 1'b1);
      for (slot = 32; slot < 32 + MISS_IDS; slot++) request_nowait(slot, 1'b0, 32'(2 * (5000 + slot - 32)));
      idle(300);
      release_fills(2);
      wait_commit_done();
      wait_requests();
      for (slot = 1; slot < 32 + MISS_IDS; slot++) if (slot < MISS_IDS || slot >= 32) issue_nowait(slot, 1'b1, 1'b0);
      issue_nowait(60, 1'b1, 1'b0);
      issue_nowait(61, 1'b0, 1'b1);
      wait_issues();
      wait_idle();
      for (slot = 0; slot < MISS_IDS; slot++) request_nowait(slot, 1'b0, 32'(2 * (5000 + slot)));
      request_nowait(60, 1'b0, 32'(2 * 5100));
      request_nowait(61, 1'b1, 32'(4 * 5200));
      wait_requests();
      for (slot = 0; slot < MISS_IDS; slot++) issue_nowait(slot, 1'b1, 1'b0);
      issue_nowait(60, 1'b1, 1'b0);
      issue_nowait(61, 1'b0, 1'b1);
      wait_issues();
      wait_idle();

      // Ring writes during a commit's drain (S6), and a commit written
      // while another is in transfer
      configure(config_a);
      l1_hold = 1'b1;
      for (slot = 0; slot < 4; slot++) request_nowait(slot, 1'b0, 32'(2 * (5300 + slot)));
      wait_requests();
      wait_misses_out(4);
      config_b = moved_config(1);
      config_b.res_stride = 8'd2;
      config_b.res_count  = 32'd5000;
      write_heap(1'b0, config_b, 1'b1);
      ring_read(REG_STATUS, value);
      if (!value[0]) fail("STATUS[0] low while a commit waits for outstanding misses");
      else checked_count++;
      config_b = moved_config(2);
      config_b.res_stride = 8'd3;
      config_b.res_count  = 32'd7000;
      write_heap(1'b0, config_b, 1'b0);
      write_heap(1'b1, config_b, 1'b1);
      check_register(REG_RES_STRIDE, 32'd3, "RES_STRIDE written during a commit");
      idle(200);
      release_fills(2);
      wait_commit_done();
      for (slot = 0; slot < 8; slot++) request_nowait(slot, slot >= 4, 32'(3 * slot + 1));
      wait_requests();
      for (slot = 0; slot < 8; slot++) issue_nowait(slot, slot < 4, slot >= 4);
      wait_issues();
      wait_idle();
      ring_write(REG_RES_BASE_HI, {12'd0, config_b.res_line[45:26]});
      wait_commit_done();
      for (slot = 0; slot < 4; slot++) request_nowait(slot, 1'b0, 32'(3 * slot + 1));
      wait_requests();
      for (slot = 0; slot < 4; slot++) issue_nowait(slot, 1'b1, 1'b0);
      wait_issues();
      wait_idle();

      one_line_move();
      hits_across_commits();
      requests_before_commit();
      start_during_replays(1'b0);

      for (slot = 0; slot < 4; slot++) request_nowait(slot, slot % 2, cold_index(slot % 2));
      wait_requests();
      for (slot = 0; slot < 4; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      finish_run();
    endtask

    // ==========================================================================
    // Memory BIST
    // ==========================================================================

    task test_bist();
      bit [31:0] value;
      int        slot;

      configure(default_config());
      warm_cache();

      // BIST under full load, then traffic checked (R10)
      fill_latency_min = 100;
      fill_latency_max = 200;
      ureg_ready_mode  = READY_RANDOM;
      load_period      = 1;
      load_miss_one_in = 6;
      pref_mode        = GEN_LOAD;
      tex_mode         = GEN_LOAD;
      idle(1500);
      run_bist();
      idle(1500);
      wait_idle();
      ureg_ready_mode = READY_HIGH;
      check_error_counters();

      // Requests pending at the BIST start are served first (S4)
      for (slot = 0; slot < 8; slot++) request_nowait(slot, 1'b0, 32'(2 * slot));
      wait_requests();
      wait_idle();
      l1_hold = 1'b1;
      request(40, 1'b0, cold_index(1'b0));
      request(40, 1'b1, cold_index(1'b1));
      issue_nowait(40, 1'b1, 1'b1);
      wait_issues();
      fork
        run_bist();
        begin
          idle(300);
          release_fills(2);
        end
      join
      for (slot = 0; slot < 8; slot++) issue_nowait(slot, 1'b1, 1'b0);
      issue_nowait(40, 1'b1, 1'b1);
      wait_issues();
      wait_idle();
      check_error_counters();
      for (slot = 0; slot < 8; slot++) request_nowait(slot, 1'b0, 32'(2 * slot + 1));
      wait_requests();
      for (slot = 0; slot < 8; slot++) issue_nowait(slot, 1'b1, 1'b0);
      wait_issues();

      start_during_replays(1'b1);

      // A ring reset while a BIST start drains: the start is dropped, so no
      // BIST runs and the staged descriptors stay
      for (slot = 0; slot < 4; slot++) request_nowait(slot, 1'b0, 32'(2 * slot));
      wait_requests();
      wait_idle();
      l1_hold = 1'b1;
      request(41, 1'b0, cold_index(1'b0));
      wait_misses_out(1);
      ring_write(REG_BIST_CTRL, 32'd1);
      idle(100);
      ring_read(REG_STATUS, value);
      if (!value[1]) fail("STATUS[1] low while a BIST start waits for an outstanding miss");
      pulse_ring_reset(40);
      bist_start_pending = 1'b0;
      release_fills(2);
      wait_ready(2000);
      for (slot = 0; slot < 4; slot++) issue_nowait(slot, 1'b1, 1'b0);
      issue_nowait(41, 1'b1, 1'b0);
      wait_issues(3000);
      wait_idle();
      configure(default_config());

      // A ring reset while the BIST runs: it runs to its end, its result is lost
      ring_write(REG_BIST_CTRL, 32'd1);
      for (int poll = 0; poll < 40; poll++) begin
        ring_read(REG_STATUS, value);
        if (value[1]) break;
      end
      if (!value[1]) fatal("STATUS[1] never shows the BIST running");
      pulse_ring_reset(40);
      idle(200);
      if (pref_ready === 1'b1 || tex_ready === 1'b1) fail("ready outputs high while the BIST runs on");
      wait_ready(200000);
      model.bist_done();
      bist_start_pending = 1'b0;
      forget_slots();
      check_register(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a ring reset during the BIST");
      for (slot = 0; slot < 8; slot++) request_nowait(slot, slot % 2, cold_index(slot % 2));
      wait_requests();
      for (slot = 0; slot < 8; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      wait_idle();
      configure(default_config());

      // A core reset while the BIST runs: the start stays pending in the ring
      // and the BIST runs again after the reload
      ring_write(REG_BIST_CTRL, 32'd1);
      for (int poll = 0; poll < 40; poll++) begin
        ring_read(REG_STATUS, value);
        if (value[1]) break;
      end
      if (!value[1]) fatal("STATUS[1] never shows the BIST running");
      idle(500);
      pulse_core_reset(8);
      idle(300);
      ring_read(REG_STATUS, value);
      if (!value[1]) fail("STATUS[1] low soon after a core reset during the BIST");
      else checked_count++;
      for (int poll = 0; poll < 20000 && value[1]; poll++) ring_read(REG_STATUS, value);
      if (value[1]) fatal("the BIST restarted after a core reset never completes");
      wait_ready(2000);
      model.bist_done();
      bist_start_pending = 1'b0;
      forget_slots();
      check_register(REG_BIST_STATUS, 32'd1, "BIST_STATUS after the BIST that a core reset restarted");
      for (slot = 0; slot < 8; slot++) request_nowait(slot, slot % 2, cold_index(slot % 2));
      wait_requests();
      for (slot = 0; slot < 8; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      finish_run();
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    task test_resets();
      longint     first_misses;
      int         slot;
      int         held_ids[$];
      heap_config config_a;
      heap_config config_b;

      config_a = default_config();
      configure(config_a);
      warm_cache();

      // Core reset alone at its minimum length, every miss entry outstanding,
      // request and issue valid at the assertion (R7, R8, R9)
      l1_hold = 1'b1;
      for (slot = 0; slot < MISS_IDS; slot++) request_nowait(slot, 1'b0, cold_index(1'b0));
      wait_requests();
      wait_misses_out(MISS_IDS);
      issue_nowait(0, 1'b1, 1'b0);
      wait_issues();
      for (slot = 30; slot < 50; slot++) request_nowait(slot, 1'b1, cold_index(1'b1));
      issue_nowait(1, 1'b1, 1'b0);
      idle(10);
      if (!pref_valid || !tex_valid) fail("bench fault: valid not high at the core reset");
      stray_in_reset = 3;
      pulse_core_reset(8);
      l1_hold = 1'b0;
      fill_latency_min = 20;
      fill_latency_max = 40;
      wait_requests();
      wait_issues();
      wait_idle();
      first_misses = misses_seen;
      request(30, 1'b0, cold_index(1'b0));
      idle(100);
      if (misses_seen == first_misses) fail("no miss request after a core reset with every miss entry outstanding");
      else checked_count++;
      issue(30, 1'b1, 1'b0);
      check_error_counters();
      stray_queue.push_back(l1_free_id());
      idle(10);
      check_error_counters();

      // Fills returned after a core reset for the IDs held before it. The
      // core's entries are empty, so each is dropped and counted.
      l1_hold = 1'b1;
      for (slot = 0; slot < 6; slot++) request_nowait(slot, slot % 2, cold_index(slot % 2));
      wait_requests();
      wait_misses_out(6);
      held_ids.delete();
      for (int id = 0; id < MISS_IDS; id++) if (l1_busy[id]) held_ids.push_back(id);
      pulse_core_reset(8);
      l1_hold = 1'b0;
      idle(5);
      foreach (held_ids[number]) stray_queue.push_back(held_ids[number]);
      wait_ready();
      wait_idle();
      check_error_counters();
      for (slot = 0; slot < 6; slot++) request_nowait(slot, slot % 2, cold_index(slot % 2));
      wait_requests();
      for (slot = 0; slot < 6; slot++) issue_nowait(slot, slot % 2 == 0, slot % 2 == 1);
      wait_issues();
      wait_idle();

      // A ring reset at its minimum length while the core drains for a
      // commit, and the next commit sent as soon as the ring takes packets.
      // The core abandons the first and loads the second.
      l1_hold = 1'b1;
      request(0, 1'b0, cold_index(1'b0));
      wait_misses_out(1);
      write_heap(1'b0, moved_config(1), 1'b1);
      idle(60);
      pulse_ring_reset(40);
      model.abandon_commits();
      fork
        configure(moved_config(2));
        begin
          idle(100);
          release_fills(2);
        end
      join
      for (slot = 1; slot < 5; slot++) request_nowait(slot, slot % 2, 32'(3 * slot));
      wait_requests();
      for (slot = 0; slot < 5; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      wait_idle();
      configure(config_a);

      // Ring reset alone at its minimum length under core traffic, with a
      // write on ring_in at the assertion
      load_period      = 1;
      load_miss_one_in = 6;
      pref_mode        = GEN_LOAD;
      tex_mode         = GEN_LOAD;
      idle(300);
      ring_send_raw({1'b1, 1'b0, 7'd0, REG_RES_STRIDE, 32'h0000_00EE});
      @(posedge ring_clk);
      #(625ps);
      pulse_ring_reset(40, 1'b0);
      for (int step = 0; step < 6; step++) ring_send_raw({1'b0, 1'b0, 7'd0, 7'(step), 32'd0});
      ring_drain();
      idle(500);
      stop_traffic();
      wait_idle();
      check_register(REG_RES_STRIDE, 32'd0, "RES_STRIDE written at the ring reset");
      configure(default_config());

      // Both resets together from a random state of traffic
      random_setup();
      pref_mode = GEN_RANDOM;
      tex_mode  = GEN_RANDOM;
      ureg_ready_mode = READY_RANDOM;
      miss_ready_mode = READY_RANDOM;
      idle(int'(rng.between(200, 800)));
      pulse_both_resets(40);
      idle(600);
      stop_traffic();
      wait_idle();
      for (int address = 0; address <= 8; address++) check_register(7'(address), 32'd0, "register after both resets");
      check_error_counters();
      configure(default_config());

      // Core resets at random moments of random traffic
      pref_mode = GEN_RANDOM;
      tex_mode  = GEN_RANDOM;
      for (int round = 0; round < 4; round++) begin
        idle(int'(rng.between(300, 900)));
        pulse_core_reset(int'(rng.between(8, 20)));
      end
      idle(800);
      stop_traffic();
      ureg_ready_mode = READY_HIGH;
      miss_ready_mode = READY_HIGH;
      wait_idle();
      check_error_counters();
      // A ring reset alone after an odd or even number of commits (S5).
      // Each commit is waited for, so that every one is a transfer of its own,
      // and both heaps are committed, since the ring reset cleared both. One
      // more commit is then held in its drain by a miss, and the reset must
      // drop it at either count.
      config_b = moved_config(3);
      for (int extra = 1; extra <= 3; extra++) begin
        pulse_ring_reset(40);
        write_heap(1'b0, config_b, 1'b1);
        wait_commit_done();
        write_heap(1'b1, config_b, 1'b1);
        wait_commit_done();
        for (int commit = 0; commit < extra; commit++) begin
          ring_write(REG_RES_BASE_HI, {12'd0, config_b.res_line[45:26]});
          wait_commit_done();
        end
        l1_hold = 1'b1;
        request(8, 1'b0, cold_index(1'b0));
        wait_misses_out(1);
        write_heap(1'b0, moved_config(4), 1'b1);
        idle(60);
        pulse_ring_reset(40);
        model.abandon_commits();
        release_fills(2);
        for (int address = 0; address <= 8; address++) check_register(7'(address), 32'd0, "register after ring reset");
        for (slot = 0; slot < 8; slot++) request_nowait(slot, slot % 2, cold_index(slot % 2));
        wait_requests();
        for (slot = 0; slot < 9; slot++) issue_nowait(slot, slot % 2 == 0, slot % 2 == 1);
        wait_issues();
        wait_idle();
      end

      // A core reset after a ring reset with no commit since loads zeros
      pulse_core_reset(8);
      wait_ready();
      for (slot = 0; slot < 4; slot++) request_nowait(slot, slot % 2, 32'(slot));
      wait_requests();
      for (slot = 0; slot < 4; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      wait_idle();
      configure(config_a);

      // Ring reset in each cycle of a commit transfer
      ring_reset_sweep();
      finish_run();
    endtask

    // ==========================================================================
    // Ring reset swept over a commit transfer
    // ==========================================================================

    task ring_reset_sweep();
      heap_config config_a;
      heap_config config_b;
      longint     commit_edge;
      longint     span;
      bit [31:0]  status;
      int         slot;

      config_a = default_config();
      config_b = moved_config(0);
      configure(config_a);
      fill_latency_min = 5;
      fill_latency_max = 30;

      // Length of one transfer with a base change
      write_heap(1'b0, config_b, 1'b1);
      commit_edge = last_commit_edge;
      for (int poll = 0; poll < 400 && (poll == 0 || status[0]); poll++) ring_read(REG_STATUS, status);
      if (status[0]) fatal("commit never completes (STATUS[0] stays high)");
      span = ring_cycle - commit_edge;
      model.settle();
      $display("note: commit transfer seen done %0d ring cycles after the write", span);
      configure(config_a);

      // A ring reset while the core drains for the commit: the core must
      // abandon it and keep its old copy
      l1_hold = 1'b1;
      request(0, 1'b0, cold_index(1'b0));
      wait_misses_out(1);
      write_heap(1'b0, config_b, 1'b1);
      idle(100);
      ring_read(REG_STATUS, status);
      if (!status[0]) fail("STATUS[0] low while a commit waits for an outstanding miss");
      pulse_ring_reset(40);
      model.abandon_commits();
      release_fills(2);
      wait_ready(2000);
      for (slot = 1; slot < 5; slot++) request_nowait(slot, slot % 2, cold_index(slot % 2));
      wait_requests();
      for (slot = 0; slot < 5; slot++) issue_nowait(slot, 1'b1, 1'b1);
      wait_issues();
      wait_idle();
      configure(config_a);

      for (longint delay = 0; delay <= span + 2; delay++) begin
        write_heap(1'b0, config_b, 1'b0);
        ring_send_raw({1'b1, 1'b0, 7'd0, REG_RES_BASE_HI, {12'd0, config_b.res_line[45:26]}});
        while (last_commit_edge <= commit_edge) @(negedge ring_clk);
        commit_edge = last_commit_edge;
        repeat (delay) @(posedge ring_clk);
        #(625ps);
        pulse_ring_reset(40);
        wait_ready(2000);
        for (slot = 0; slot < 4; slot++) request_nowait(slot, slot % 2, cold_index(slot % 2));
        wait_requests();
        for (slot = 0; slot < 4; slot++) issue_nowait(slot, 1'b1, 1'b1);
        wait_issues();
        wait_idle();
        check_register(REG_RES_STRIDE, 32'd0, "RES_STRIDE after the ring reset");
        configure(config_a);
        request(4, 1'b0, cold_index(1'b0));
        issue(4, 1'b1, 1'b0);
      end
    endtask

    // ==========================================================================
    // Random traffic against the model
    // ==========================================================================

    task random_setup();
      index_pool[0].delete();
      index_pool[1].delete();
      for (int number = 0; number < 12; number++) begin
        index_pool[0].push_back(32'(rng.below(96)));
        index_pool[1].push_back(32'(rng.below(160)));
      end
      random_slot_span = rng.chance(50) ? 8 : 64;
    endtask

    function heap_config random_config();
      heap_config heaps;
      bit [7:0]   strides [6] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd7, 8'd255};
      heaps = default_config();
      heaps.res_line   = 46'(rng.next64());
      heaps.smp_line   = 46'(rng.next64());
      heaps.res_stride = strides[rng.below(6)];
      heaps.smp_stride = strides[rng.below(6)];
      heaps.res_count  = rng.chance(20) ? 32'hFFFF_FFFF : 32'(rng.below(120));
      heaps.smp_count  = rng.chance(20) ? 32'hFFFF_FFFF : 32'(rng.below(200));
      return heaps;
    endfunction

    task test_random();
      configure(default_config());
      for (int phase = 0; phase < 8; phase++) begin
        random_setup();
        random_pref_percent = int'(rng.between(20, 90));
        random_tex_percent  = int'(rng.between(20, 90));
        ureg_ready_mode     = int'(rng.below(4));
        miss_ready_mode     = int'(rng.below(4));
        fill_latency_min    = int'(rng.between(1, 40));
        fill_latency_max    = fill_latency_min + int'(rng.below(260));
        pref_mode = GEN_RANDOM;
        tex_mode  = GEN_RANDOM;
        idle(int'(rng.between(500, 1500)));
        if (phase % 2 == 1) begin
          if (rng.chance(50)) configure(random_config(), 9'(rng.next64()));
          else configure(random_config());
        end
        // An ID above the entry range, since any lower one may be allocated
        // by the time the stray fill goes out
        if (phase == 5) stray_queue.push_back(MISS_IDS + int'(rng.below(64 - MISS_IDS)));
        idle(int'(rng.between(500, 1500)));
      end
      ureg_ready_mode = READY_HIGH;
      miss_ready_mode = READY_HIGH;
      finish_run();
    endtask

  endclass

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  sequencer tests;

  initial begin
    for (int kind = 0; kind < 2; kind++)
      for (int slot = 0; slot < 64; slot++) begin
        slot_requested[kind][slot] = 1'b0;
        slot_ready[kind][slot]     = 0;
        slot_wait_line[kind][slot] = '0;
      end
    for (int slot = 0; slot < 64; slot++) slot_last_issue[slot] = -100;
    for (int id = 0; id < 64; id++) begin
      l1_busy[id]   = 1'b0;
      l1_line[id]   = '0;
      l1_due[id]    = NEVER;
      l1_driven[id] = 1'b0;
    end
    #1ps;
    tests = new();
    tests.bring_up();
    case (test_name)
      "workload":       tests.test_workload();
      "quarter":        tests.test_quarter();
      "quarter_issues": tests.test_quarter_issues();
      "idle":           tests.test_idle();
      "allmiss":        tests.test_allmiss();
      "hits":           tests.test_hits();
      "fills":          tests.test_fills();
      "replace":        tests.test_replace();
      "wake":           tests.test_wake();
      "config":         tests.test_config();
      "bist":           tests.test_bist();
      "resets":         tests.test_resets();
      "random":         tests.test_random();
      default:          fatal($sformatf("unknown test %s", test_name));
    endcase
  end

  initial begin
    #(400us);
    fatal("watchdog: the run did not finish in 400 us");
  end

endmodule
