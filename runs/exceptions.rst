.. ===========================================================================
.. exceptions.rst : endpoints under the timing exceptions of r15
.. ===========================================================================

=====================================
Timing exceptions of dfu on run r15
=====================================

The constraints of dfu hold fifteen exceptions: maximum delays and hold
false paths on the clock crossings and the raw resets, and five case
analyses that set the test ports and the BIST mux select. The figures below
were measured on the routed netlist of r15 (6_final.v with 6_final.spef) by
``make exceptions`` in a clean clone of commit 98018b7, whose flow rebuilt
the r15 layout. The target reads the constraints once for each mode and
counts the endpoints that every exception bounds or removes.

1 Exceptions
============

The exceptions are listed below with the reason that the comment beside
each one gives. The crossing bounds are the shorter of the two periods, and
each reset is bounded by one period of its own clock (0.909 ns and 5 ns in
func and mbist, 10 ns in shift).

====  ================  ===============================================  ===========  ============================================
No.   SDC line          Exception                                        Modes        Reason given
====  ================  ===============================================  ===========  ============================================
E1    crossings.sdc:15  set_max_delay, ring_clk to core_clk              all          ring registers into core synchronizers and
                                                                                      the configuration copy
E2    crossings.sdc:17  set_false_path -hold, ring_clk to core_clk       all          no hold relation between the clocks
E3    crossings.sdc:20  set_max_delay, core_clk to ring_clk              all          BIST status and core state into ring
                                                                                      synchronizers
E4    crossings.sdc:22  set_false_path -hold, core_clk to ring_clk       all          no hold relation between the clocks
E5    crossings.sdc:36  set_max_delay from core_rst_n                    all          core synchronizer, ready flip-flops, and the
                                                                                      synchronous resets and gate enables behind
                                                                                      the synchronizer's scan-mode mux
E6    crossings.sdc:39  set_false_path -hold, core_rst_n to the          all          set at once and released on their own clock
                        synchronizer's SETN pins
E7    crossings.sdc:45  set_false_path -hold, core_rst_n to register D   all          logically closed outside shift, ignored in
                        and gate ENA pins                                             shift
E8    crossings.sdc:52  set_false_path -hold, core_rst_n to the RESETN   all          D holds the reset value while the
                        pins of pref_ready and tex_ready                              synchronized reset is high (bench assertion)
E9    crossings.sdc:57  set_max_delay from ring_rst_n                    all          ring synchronizer and the loads behind its
                                                                                      scan-mode mux
E10   crossings.sdc:60  set_false_path -hold from ring_rst_n             all          asynchronous assertion, and the loads behind
                                                                                      the scan-mode mux as for the core reset
E11   modes.sdc:11      set_case_analysis 1 scan_mode                    shift        test mode on in scan shift
E12   modes.sdc:12      set_case_analysis 1 scan_en                      shift        every scan flip-flop takes scan_in
E13   modes.sdc:15      set_case_analysis 0 scan_mode                    func, mbist  test mode off
E14   modes.sdc:16      set_case_analysis 0 scan_en                      func, mbist  functional capture
E15   modes.sdc:35      set_case_analysis on the u_mbist.active_reg pin  func, mbist  functional arms of the BIST muxes in func,
                                                                                      test arms in mbist
====  ================  ===============================================  ===========  ============================================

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
E5    max            993      991      988
E6    hold             2        2        2
E7    hold           987      987      976
E8    hold             2        2        2
E9    max            252      251      252
E10   hold           251      251      251
E11   case             0        0        0
E12   case             0    8,292        0
E13   case             9        0        9
E14   case         8,292        0    8,292
E15   case             1        0       76
====  =========  =======  =======  =======

The path exceptions cover the totals below.

==========================================  =======  =======  =======  ========
Figure                                         func    shift    mbist  All modes
==========================================  =======  =======  =======  ========
Timed endpoints                              18,415   18,422   18,346    55,183
Path exceptions, counted per exception        2,905    2,902    2,889     8,696
Endpoints under any path exception            1,246    1,243    1,241     3,730
==========================================  =======  =======  =======  ========

The sign-off command's exceptions check in the record run of r15 reports 15
exceptions over 8,698 of 55,183 timed endpoints, two more than the 8,696
above. The command's timing audit at SS from the release run of release 1.1,
which rebuilt the same layout and also gives 8,698, was compared with the
table exception by exception. The counts agree except for E10 in func and
mbist, where the audit has 252 endpoints and ``make exceptions`` has 251.
E9 has 252 in those modes, one more than E10 by the gate pin _39617_/A2, but
the audit gives counts and not endpoints, so the endpoint that the command
adds to E10 was not identified.

The timer reads the kit's slow Liberty. The kit's clock gates carry a
condition on the clock arc that the timer takes as a closed gate wherever
scan_en or the enable is constant, which would leave most endpoints of shift
and mbist untimed. ``make exceptions`` therefore drops that condition in a
copy of the sequential libraries, as the sign-off command's own copies do.

3 Groups and reasons
====================

3.1 Clock crossings
-------------------

Every endpoint of E1 to E4 is a register that the crossing list of the
sign-off configuration names. The counts hold in every mode, and each hold
false path covers the same endpoints as its maximum delay.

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

The table splits E5 to E8 in func. Shift differs only in the two gate pins,
which it does not time. Mbist loses the enables of 6 SRAM tap gates and 5
unit clock gates, which the BIST select holds, and has 8 gate pins under E5
in place of 2.

========  ===========================================  =====  ==========  ==================================================
Unit      Registers                                    E5     E6 to E8    Reached through
========  ===========================================  =====  ==========  ==================================================
u_clkrst  u_core_rst_sync.stage1_reg, stage2_reg SETN  2      2 (E6)      the reset pin itself
u_issue   pref_ready_reg, tex_ready_reg RESETN         2      2 (E8)      the reset pin itself
u_pfq     live, pending, replay, pointer and valid     399    399 (E7)    scan-mode mux of u_core_rst_sync
          flags (D)
u_ring    core side: copy registers, handshake and     235    235 (E7)    the same mux
          error counters, state (D)
u_stage   staged_res_reg, staged_smp_reg (D)           128    128 (E7)    the same mux
u_mshr    entry valid, flag and sent, miss (D)         74     74 (E7)     the same mux
u_mbist   check, mismatch, fail and control (D)        32     32 (E7)     the same mux
others    u_issue, u_lookup, u_data, u_decode (D)      28     28 (E7)     the same mux
all       clock gate enables (ENA)                     91     91 (E7)     the same mux
(top)     gate pins where case analysis ends a path    2      0           the same mux
========  ===========================================  =====  ==========  ==================================================

The synchronizer output is ``scan_mode ? !rst_n : stage2_reg``, and
synthesis mapped it to an OA222 whose consensus term stays open to timing
with scan_mode at 0. With scan_mode at 0 the output equals stage2_reg, so in
func and mbist the paths through it are logically closed but timed under E5.
In shift they are real paths from the reset pin to the synchronous resets,
and the flops and gates behind them take scan_in and ignore their enables,
so E7 removes no check that shift needs. The timer does not follow the
asynchronous set of the synchronizer flops to their outputs, so the
assertion through them is not timed. The crossing entry of the resets says
so, and the minimum reset length of eight clock edges covers it.

3.3 Raw ring reset
------------------

The raw ring reset behaves in the same way through u_ring_rst_sync. The
table gives E9 and E10 in func.

========  ===========================================  =====  =====  ==================================================
Unit      Registers                                    E9     E10    Reached through
========  ===========================================  =====  =====  ==================================================
u_clkrst  u_ring_rst_sync.stage1_reg, stage2_reg SETN  2      2      the reset pin itself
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
E11   none (the constant selects the reset-pin arm of the           selects paths, not endpoints
      synchronizer muxes)
E12   SE pins of 8,187 scan flops and 105 clock gates               constant scan enable
E13   scan_out[8:0]                                                 scan outputs are 0 in functional mode
E14   the same SE pins as E12                                       constant scan enable
E15   the SI pin of u_mbist.expect_reg (func and mbist), and in     BIST mux select
      mbist the enables of 6 SRAM tap gates and 5 unit clock
      gates and the 64 wmask pins of the queue macro
====  ============================================================  =====================================================

4 Exceptions wider than their reason
====================================

The comments of E5, E7, E9 and E10 now name the loads behind the scan-mode
mux, and E6 to E8 split the raw core reset's hold false path by load, so
each covers what its reason gives. One exception still covers a pin that
its reason does not name. E15 sets the output of u_mbist.active_reg, which
also drives the SI pin of u_mbist.expect_reg through three buffers on the
scan path, so that pin is untimed in func and mbist. It captures only in
shift, where E15 is not set.

5 Release of the ready flops
============================

pref_ready_reg and tex_ready_reg are cleared by the raw core_rst_n. Timed on
r08, their removal failed by 48.2 ps at SS and 20.0 ps at FF, because the
reset port counts its budget from the mean register arrival while the ready
flops sit behind the issue unit's gate. The chip may release core_rst_n at
any time, so that check describes no real release. E8 takes it out, with
its reason in the design specification, section 2.2: the synchronized reset
holds both flops' D at 0, their reset value, for two core_clk edges after
the release. The bench asserts that both ready outputs are low at each of
the first four core_clk edges after every core reset release, and a mutant
that ORs the synchronized reset into pref_ready's D fails it in
test=resets. Recovery, the release's setup side, stays bounded by E5.

6 Runs and omissions
====================

``make exceptions`` was run on the routed netlist of r15 in func, shift and
mbist at SS. The unit splits of sections 3.2 and 3.3 were summed from its
endpoint list for each mode. The TT and FF corners were not counted, since
the path sets do not depend on the corner.
