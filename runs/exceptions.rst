.. ===========================================================================
.. exceptions.rst : endpoints under the timing exceptions of r08
.. ===========================================================================

=====================================
Timing exceptions of dfu on run r08
=====================================

The constraints of dfu hold thirteen exceptions: four pairs of a maximum
delay and a hold false path on the clock crossings and the raw resets, and
five case analyses that set the test ports and the BIST mux select. The
figures below were measured on the routed netlist of r08 (6_final.v with
6_final.spef) by ``make exceptions``, which reads the constraints once for
each mode and counts the endpoints that every exception bounds or removes.
The before figures come from the constraints of r08, which commit 9402fd4
still holds, and the after figures from those of commit 1d4d25b.

1 Exceptions
============

The exceptions are listed below with the reason that the comment beside
each one gives. Line numbers are those of the constraints of r08. The
crossing bounds are the shorter of the two periods, and each reset is
bounded by one period of its own clock (0.909 ns and 5 ns in func and
mbist, 10 ns in shift).

====  ================  ===========================================  ===========  ============================================
No.   SDC line          Exception                                    Modes        Reason given
====  ================  ===========================================  ===========  ============================================
E1    crossings.sdc:15  set_max_delay, ring_clk to core_clk          all          ring registers into core synchronizers and
                                                                                  the configuration copy
E2    crossings.sdc:17  set_false_path -hold, ring_clk to core_clk   all          no hold relation between the clocks
E3    crossings.sdc:20  set_max_delay, core_clk to ring_clk          all          BIST status and core state into ring
                                                                                  synchronizers
E4    crossings.sdc:22  set_false_path -hold, core_clk to ring_clk   all          no hold relation between the clocks
E5    crossings.sdc:33  set_max_delay from core_rst_n                all          raw core reset to the core synchronizer and
                                                                                  the ready flip-flops
E6    crossings.sdc:35  set_false_path -hold from core_rst_n         all          assertion is asynchronous, no removal check
E7    crossings.sdc:38  set_max_delay from ring_rst_n                all          raw ring reset to the ring synchronizer
E8    crossings.sdc:40  set_false_path -hold from ring_rst_n         all          assertion is asynchronous, no removal check
E9    modes.sdc:11      set_case_analysis 1 scan_mode                shift        test mode on in scan shift
E10   modes.sdc:12      set_case_analysis 1 scan_en                  shift        every scan flip-flop takes scan_in
E11   modes.sdc:15      set_case_analysis 0 scan_mode                func, mbist  test mode off
E12   modes.sdc:16      set_case_analysis 0 scan_en                  func, mbist  functional capture
E13   modes.sdc:35      set_case_analysis on u_mbist.active_reg QN   func, mbist  functional arms of the BIST muxes in func,
                                                                                  test arms in mbist
====  ================  ===========================================  ===========  ============================================

2 Coverage by mode
==================

A maximum delay covers the endpoints whose paths end under it. A hold false
path covers the endpoints whose hold or removal check it removes, which are
found by lifting it for a moment. A case analysis covers the endpoints that
are timed only without the constant. The table gives the count of each in
each mode.

====  =========  =======  =======  =======
No.   Check         func    shift    mbist
====  =========  =======  =======  =======
E1    max            185      185      185
E2    hold           185      185      185
E3    max             24       24       24
E4    hold            24       24       24
E5    max            993      991      989
E6    hold           991      991      980
E7    max            252      251      252
E8    hold           251      251      251
E9    case             0        0        0
E10   case             0    8,292        0
E11   case             9        0        9
E12   case         8,292        0    8,292
E13   case             1        0       76
====  =========  =======  =======  =======

The path exceptions cover the totals below. The sign-off command's exceptions
check, on the same layout, reports 13 exceptions over 8,710 of 55,184 timed
endpoints.

==========================================  =======  =======  =======  ========
Figure                                         func    shift    mbist  All modes
==========================================  =======  =======  =======  ========
Timed endpoints                              18,415   18,422   18,347    55,184
Path exceptions, counted per exception        2,905    2,902    2,890     8,697
Endpoints under any path exception            1,246    1,243    1,242     3,731
==========================================  =======  =======  =======  ========

The timed endpoints and every maximum delay count equal the sign-off
command's. Its 8,710 counts each hold false path with the endpoints of the
maximum delay beside it, so 13 endpoints are counted there and not here.
They are gate pins where case analysis ends a path of E5 or E7 (in func
``_33773_/A2`` and ``_52886_/A1`` under E5 and ``_37352_/A2`` under E7, in
mbist nine such pins under E5 and one under E7). A path that ends there
meets its maximum delay but has no hold check to remove. Both figures count
an endpoint once for each exception, and the maximum delay and the hold
false path of a pair cover nearly the same endpoints, so 3,731 endpoints
(6.8%) are under some path exception.

The timer reads the kit's slow Liberty. The kit's clock gates carry a
condition on the clock arc that the timer takes as a closed gate wherever
scan_en or the enable is constant, which left 1,440 timed endpoints in shift
and 11,495 in mbist. ``make exceptions`` therefore drops that condition in
a copy of the sequential libraries, as the sign-off command's own copies do,
and then matches its endpoint counts.

3 Groups and reasons
====================

3.1 Clock crossings
-------------------

Every endpoint of E1 to E4 is a register that the crossing list of the
sign-off configuration names, as the table shows. The counts hold in every
mode, and each hold false path covers the same endpoints as its maximum
delay.

====  ========  =========================================  =====  ====================================================
No.   Unit      Registers                                  Count  Reason
====  ========  =========================================  =====  ====================================================
E1,2  u_ring    res_copy_reg, smp_copy_reg                 172    configuration copy, loaded under the synchronized
                                                                  commit request
E1,2  u_ring    gate_copy_reg, changed_reg                 10     the same copy
E1,2  u_ring    u_handshake_core_sync.stage1_reg           3      first stage for cfg_req, bist_req and ring_up
E3,4  u_ring    bist_status_fail_reg, bist_status_macro    5      BIST result, taken under the synchronized acknowledge
E3,4  u_ring    u_fill_errors_sync, u_issue_errors_sync    16     first stage for the Gray-coded error counts
E3,4  u_ring    u_handshake_ring_sync.stage1_reg           3      first stage for cfg_ack, bist_ack and reload
====  ========  =========================================  =====  ====================================================

3.2 Raw core reset
------------------

The raw core reset reaches far more than its comment names. The table
splits E5 and E6 in func. Shift and mbist differ only in the clock gate
enables and in the gate pins where the path ends.

========  ===========================================  =====  =====  ==================================================
Unit      Registers                                    E5     E6     Reached through
========  ===========================================  =====  =====  ==================================================
u_clkrst  u_core_rst_sync.stage1_reg, stage2_reg SETN  2      2      the reset pin itself (named in the reason)
u_issue   pref_ready_reg, tex_ready_reg RESETN         2      2      the reset pin itself (named in the reason)
u_pfq     live, pending, replay, pointer and valid     399    399    scan-mode mux of u_core_rst_sync
          flags (D)
u_ring    core side: copy registers, handshake and     235    235    the same mux
          error counters, state (D)
u_stage   staged_res_reg, staged_smp_reg (D)           128    128    the same mux
u_mshr    entry valid, flag and sent, miss (D)         74     74     the same mux
u_mbist   check, mismatch, fail and control (D)        32     32     the same mux
others    u_issue, u_lookup, u_data, u_decode (D)      28     28     the same mux
all       clock gate enables (ENA)                     91     91     the same mux
(top)     gate pins where case analysis ends a path    2      0      the same mux
========  ===========================================  =====  =====  ==================================================

The synchronizer output is ``scan_mode ? !rst_n : stage2_reg``, and
synthesis mapped it to an OA222 (``_33773_``) whose consensus term
(``!core_rst_n | stage2_reg``) stays open to timing with scan_mode at 0.
With scan_mode at 0 the output equals stage2_reg, so in func and mbist these
987 paths are logically closed but timed. In shift they are real paths from
the reset pin to the synchronous resets. The timer does not follow the
asynchronous set of the synchronizer flops to their outputs, so the
assertion through them, which the crossing list says E5 bounds, is not what
E5 times. The timer was run with its default of not timing through
asynchronous set and clear arcs.

3.3 Raw ring reset
------------------

The raw ring reset behaves in the same way through u_ring_rst_sync. The
table gives E7 and E8 in func.

========  ===========================================  =====  =====  ==================================================
Unit      Registers                                    E7     E8     Reached through
========  ===========================================  =====  =====  ==================================================
u_clkrst  u_ring_rst_sync.stage1_reg, stage2_reg SETN  2      2      the reset pin itself (named in the reason)
u_ring    ring side: configuration, BIST request and   235    235    scan-mode mux of u_ring_rst_sync
          status, ring node, synchronizers (D)
all       ring clock gate enables (ENA)                14     14     the same mux
(top)     gate pin where case analysis ends a path     1      0      the same mux
========  ===========================================  =====  =====  ==================================================

3.4 Case analysis
-----------------

The constants remove few endpoints beyond the scan enables, as listed below.

====  ============================================================  =====================================================
No.   Endpoints timed only without the constant                     Reason
====  ============================================================  =====================================================
E9    none (the constant selects the reset-pin arm of the           selects paths, not endpoints
      synchronizer muxes)
E10   SE pins of 8,187 scan flops and 105 clock gates               constant scan enable
E11   scan_out[8:0]                                                 scan outputs are 0 in functional mode
E12   the same SE pins as E10                                       constant scan enable
E13   SI of u_mbist.finish2_reg (func and mbist), and in mbist the  BIST mux select
      enables of 6 SRAM and 5 unit clock gates and the 64 wmask
      pins of the queue macro
====  ============================================================  =====================================================

4 Exceptions wider than their reason
====================================

The following exceptions cover more than their comments give a reason for.
None of them was changed except as section 5 describes.

* E5 and E6 cover 987 synchronous-reset and gate-enable endpoints in func
  beyond the four that the comment names (section 3.2). The maximum delay
  bounds paths that are logically closed outside shift, and the hold false
  path removes their hold checks with no written reason. After the change of
  section 5 the hold false path states the reason for its D and ENA loads,
  but E5 still carries the old comment.
* E7 and E8 cover 249 ring-side endpoints beyond the two synchronizer flops
  that the comment names (section 3.3), for the same reason.
* The crossing list says that the reset's maximum delay bounds the
  assertion through the synchronizer flops. The timer does not time that
  path (section 3.2), so that assertion is bounded by nothing in the
  constraints.
* E13 sets the QN pin of u_mbist.active_reg, which is also the scan path to
  u_mbist.finish2_reg, so the SI pin of that flop is untimed in func and
  mbist. That pin captures only in shift, where E13 is not set.

E1 to E4 and E9 to E12 cover only what their reasons name.

5 Removal at the ready flops
============================

pref_ready_reg and tex_ready_reg are cleared by the raw core_rst_n, and the
crossing list says their release is timed by recovery and removal. E6 removed
the removal check. The hold false path now names its loads, and the RESETN
pins of the two flops are not among them:

.. code-block:: tcl

   set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_clkrst.u_core_rst_sync.stage*_reg*/SETN]
   set core_reset_captures [concat [get_pins -of_objects [all_registers] -filter "name == D"] [get_pins */ENA]]
   set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_captures

E6 thus becomes two exceptions, at lines 36 and 42 of the changed file. The
first covers the 2 SETN pins, the second 987 endpoints in func and shift and
976 in mbist. The constraints then hold 14 exceptions over 8,691 endpoints
counted per exception, 6 fewer than before, and every other count of
section 2 is unchanged. The before-and-after figures of r08 are given
below. The removal slack was measured by ``make ready-removal`` with the
sign-off command's SS and FF parasitics of r08, the endpoint counts by
``make exceptions``.

==========================================  ==================  ==================  ==================
Figure                                      func                shift               mbist
==========================================  ==================  ==================  ==================
Hold endpoints from core_rst_n, before      991                 991                 980
Hold endpoints from core_rst_n, after       989                 989                 978
Endpoints timed from core_rst_n for hold,   0                   0                   0
before (SS, FF)
Endpoints timed from core_rst_n for hold,   2                   2                   2
after (SS, FF)
Timed endpoints, before and after           18,415              18,422              18,347
Removal slack at SS, after                  -48.2 ps            -48.2 ps            -48.2 ps
Removal slack at FF, after                  -20.0 ps            -20.0 ps            -20.0 ps
==========================================  ==================  ==================  ==================

The slacks are those of pref_ready_reg. tex_ready_reg has the same at SS
and -20.1 ps at FF. Before the change neither check was timed in any mode.
The worst path at SS in func reads:

.. code-block:: text

   Endpoint: u_issue.tex_ready_reg$_DFF_PN0_ (removal check against rising-edge clock core_clk)
     318.6 ^ u_mshr.g_entry[22].waiters_reg[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     321.1 ^ core_rst_n (in)
     379.4 ^ u_issue.tex_ready_reg$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)
     386.0 ^ u_issue.tex_ready_reg$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
     394.0   clock uncertainty
     427.7   library removal time
     -48.2   slack (VIOLATED)

The reset port counts its budget from the register nearest the mean clock
arrival (318.6 ps in this session). The ready flops sit behind the issue
unit's gate at 386.0 ps and need 33.7 ps of removal time, while the reset
reaches them through two buffers in 58 ps. The check is therefore missed on
r08 as it stands. About 50 ps more delay on the RESETN branch (input61,
rebuffer3764) meets it, and recovery on the same path has 474.5 ps of slack
at SS in func (with 6_final.spef). The next layout run takes the changed
constraints, and its hold repair must add that delay. That repair was not
tried.

The sign-off command's own session on r08 chose u_pfq.live_reg[122] at
348.4 ps as the reference, which would move the budget about 30 ps later and
shrink the miss at SS to about 18 ps. The sign-off command was not run on the
changed constraints.

The release is safe even where it is late. pref_ready_next and
tex_ready_next are 0 while the synchronized reset is high, and that reset
stays high for two core_clk edges after core_rst_n rises. The D input of
both flops therefore equals their clear value at the release, and a late
or metastable release settles to 0. No bench assertion holds this, because
the removal check is timed instead.

6 Runs and omissions
====================

The following were run on r08:

* ``make exceptions FLOW_RESULTS=<r08 results>`` before and after the
  change, in func, shift and mbist at SS,
* ``make ready-removal`` with the same netlist and the sign-off command's
  SS and FF parasitics of r08, before and after the change.

The following were not run: the sign-off command on the changed constraints
(its sdc, constrained, exceptions and slack checks), the layout flow with
them, synthesis reading them, the TT corner, and a bench assertion for the
release. Since the exception count rises from 13 to 14, the sign-off
command's record check will differ from runs/signoff.csv until a release
run renews it. The flow's shift and mbist scenes read the kit's libraries with
the clock gate condition of section 2. Whether the router's timing loses
the gated flops in those modes as the timer does was not checked.
