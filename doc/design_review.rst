.. ===========================================================================
.. design_review.rst : review findings of the dfu plan
.. ===========================================================================

=============================================
Sandakan-DFU design review
=============================================

1 Findings
==========

The plan was reviewed against the requirements before design work began,
and every finding in the table below was fixed except R13, which was
rejected for the reason given.

=====  =========  ============================================  ============================================  ==========================
No.    Severity   Failing case                                  Fix or reason                                 Covered by
=====  =========  ============================================  ============================================  ==========================
R1     high       With ureg_ready or miss_ready registered,     Both ready inputs drive the advance enable    test=hits, test=fills,
                  the output register learns of a transfer one  of their output register directly.            ready paths at SS
                  edge late, so it repeats a uniform register
                  write or sends one miss request twice under
                  the same ID.
R2     high       A single fill buffer is overwritten when      No fill buffer. The fill writes the banks     test=fills, message model
                  fills arrive on consecutive cycles, so the    and the tag, the allocating waiter takes its
                  waiters of the first line receive the         slice from the fill register, and the other
                  second.                                       waiters replay as hits.
R3     high       A fill replaces the way that a lookup         A lookup never waits between tag read and     test=fills, pipeline model
                  matched before its bank read, so the lookup   bank read. A stall there, or a fill of its
                  stages a slice of the new line.               set, returns it to pending.
R4     high       A waiter carries no sequence, so the fill     A replacing request drops its slot and kind   test=replace
                  for a wave that has exited is staged for the  from every stage and clears its bit in every
                  new wave in the same slot.                    waiter mask. Replays use the current index.
R5     high       Misses outstanding at a base change install   The core keeps a copy loaded by a commit,     test=config, crossings
                  stale lines after the tag walk, and a base    drains the lookup pipe and the miss entries   check
                  written in two packets is half new in         before the load, and walks the tags on a
                  between.                                      base change.
R6     high       A registered unit gate enable opens one edge  The unit gate enable is combinational from    test=wake on RTL and
                  after the handshake, so the first transfer    the raw valid, ORed with busy, the            netlist, gate enables at
                  after idle is lost, and a lost fill hangs     synchronized reset and the force bit.         SS
                  its waves.
R7     high       A synchronous reset misses the flops behind   The synchronized reset forces every gate of   test=resets, netlist runs
                  closed gates, so miss entries stay valid      its domain open. Each reset lasts at least 8  from random and all-ones
                  after a core reset and the tracker stays      cycles of its own clock.                      starts
                  full.
R8     high       After a core reset alone, the fill of a miss  A core reset covers the L1. Fills in reset    test=resets, test=fills
                  sent before the reset is taken by a new       or for an entry that is not waiting are
                  entry with the same ID and written under its  dropped and counted. An issue with nothing
                  tag.                                          requested returns the null descriptor.
R9     medium     A registered ready stays high into reset and  pref_ready and tex_ready are cleared          test=resets
                  accepts a transfer at the first edge of the   asynchronously by the raw core reset.
                  reset.
R10    medium     A BIST started under traffic loses fills and  A BIST start drains like a commit, holds      test=bist
                  leaves staged bits set over March patterns.   both ready outputs low, and ends by clearing
                                                                the staged bits and walking the tags.
R11    medium     A large count times a large stride passes 2   Out of range at the count or at a 2 GB        test=config
                  GB and aliases in the line offset, and a      offset. Resource strides are in 32-byte
                  48-byte resource stride puts a descriptor     units and sampler strides in 16-byte units.
                  across two banks.
R12    medium     Five hold buffers on each of the 1,338 macro  Macro clock pins are tapped 30 to 40 ps       hold repair at FF in every
                  inputs take 488 um2, 7% of the cell area,     ahead of their registers, and two buffers     mode, hold buffer area
                  and 175 ps on every path into a macro.        per input are budgeted.                       against 8% (r13: 7.43%,
                                                                                                              393 buffers, 23.1 um2 in
                                                                                                              front of the macros); 8 of
                                                                                                              11 taps inside the window
                                                                                                              on r13, window open
R13    rejected   Setting MISS_ENTRIES to reach 50,000          Not taken, because the entry count is         runs r01 and r02,
                  instances was taken for logic added to reach  configuration within the accepted range, for  test=allmiss figures
                  a size.                                       which that count is the estimate. The
                                                                related fault was taken. At 12 entries a
                                                                line takes exactly 17.0 cycles, so the range
                                                                is 13 to 24.
R14    low        The ureg wires cannot cross the staging       The wires cross on M6.                        global route of run r04,
                  macros on M5 or M7, which run north to                                                      no overflow
                  south.
S1     high       A new request left the old staged bit set.    A request that is not coalesced clears the    test=replace
                  Slot 5 staged index 10, was then requested    staged bit of its slot and kind. Only its
                  with index 20, which missed, and an issue 20  own staging write or null result sets it
                  cycles later read index 10.                   again.
S2     high       The ring could not address 96 identical       Node field [45:39] and address [38:32]. Each  test=config
                  nodes, since no node knows its number, and    node decrements the node field of a request
                  the 6-bit node field [45:40] could not count  and takes it at zero, and responses
                  them.                                         increment it.
S3     high       A later request replaced the descriptor that  A new-index request is held in the request    test=replace
                  an accepted texture issue was still waiting   register until every accepted issue for that
                  for, so the issue read the newer one.         slot has read staging.
S4     high       The drain before a heap change or a BIST      With pref_ready low the picker runs until     test=config, test=bist
                  stopped the picker with requests still        the pending bits, the lookup pipe and the
                  pending, which then read the new heap or a    miss entries are empty. A BIST discards
                  BIST pattern.                                 staged descriptors.
S5     medium     With a toggle handshake, a ring reset alone   A four-phase request whose reset value means  test=resets
                  after an odd number of commits changes the    idle. The core abandons a commit whose
                  request level and looks like a commit.        request falls before the load.
S6     high       Ring writes during a commit's drain changed   The high-word write takes a snapshot of that  test=config
                  the registers being committed, so the core    heap's base, stride and count, fixed until
                  could load a base mixing old and new words.   the core acknowledges. Commits arriving
                                                                meanwhile are remembered.
=====  =========  ============================================  ============================================  ==========================

Run names follow the testbench's run list.

2 Transfer enables
==================

The enables of the specification's section 7 that follow transfers (run
r15) were reviewed before their RTL against the requirements and the
changed plan alone. The findings and their fixes are given below. Each
enable was also narrowed on purpose, one term at a time, and the testbench
was run on the result (column Covered by).

=====  =========  ============================================  ============================================  ==========================
No.    Severity   Failing case                                  Fix or reason                                 Covered by
=====  =========  ============================================  ============================================  ==========================
T1     high       The plan said that a stall between tag read   The plan names the two bounces and nothing    test=workload and 7 more
                  and bank read returns the lookup to pending,  else: tags busy in the tag stage, and a fill  runs fail with the
                  but the new enable covered only tags busy,    write or no free entry in the compare stage.  full-table term removed;
                  a fill write and a full miss table. A stall   The RTL has no other stall in that window.    the walk term is reached
                  with no fill and free entries would find the  A fill write bounces in the cycle of its      by no run (weakness W1)
                  gate closed and lose the lookup.              replay, which opens the gate already.
T2     high       "A request" could be read as the pref         The term is the queue write, from the         test=replace, test=workload
                  handshake. A request held in the request      request or the parking register, which is
                  register behind a texture issue writes its    the RTL's enable term.
                  pending bit cycles later, with no handshake,
                  and would be lost.
T3     high       If an allocation sat in a register of its     An allocation sets the entry's valid          test=workload and 7 more
                  own for a cycle, every valid register could   register at the allocating edge, and the      runs fail with the
                  read a free entry while the next miss still   free vector is built from those registers,    full-table term removed
                  bounced on a full table.                      so a miss that finds no entry sees every
                                                                valid register set. Stated in the plan.
T4     medium     The plan did not say what sets or clears a    Set by a queue write, all cleared by a        test=workload and 9 more
                  live bit. A clear of one bit arriving as a    configuration load or the clear after a       runs fail with the live
                  request would be blocked by the new term.     BIST run, never one bit. Stated in the plan.  enable inverted
T5     medium     fill_valid gains 518 loads on a path with     The fill and unit gates keep their own        timing of run r15
                  about 290 ps to the unit gate (section        branch near the pins. The AND path is timed
                  11.1), and a new path from fill_valid         with the rest, in every mode and corner.
                  through the AND to the fill register.
T6     medium     Nothing makes the flow put the fill inputs'   Checked by the idle power of the hold         power breakdown of run r15
                  hold buffers behind the AND, and a buffer on  buffers behind the fill inputs.
                  the port net would still toggle.
T7     medium     The plan gave no expected figures, and the    Expected savings and shares are given in      check-power of run r15
                  AND lowers full load too, so the shares fall  section 7: about 48% at quarter load and
                  less than the milliwatts.                     11% in idle, short of 40%.
T8     low        The RTL freeze section still listed two       Lists the third change with its area.         none needed
                  changes after freeze.
=====  =========  ============================================  ============================================  ==========================

The term for a lookup in the tag stage during a walk is reached by no
testbench run (W1). The ring starts a walk only once the lookup pipe has
drained, and pref_ready stays low until it ends, so no lookup meets a walk.
The term is kept because the lookup unit bounces on a walk by its own
logic, and removing it left every run passing.

3 Release 1.2 format ECO
========================

The plan of the format ECO (design specification, section 13) was reviewed
against the requirements and the plan alone, before the ECO script ran on
the release database. The review evaluated the map's gates by hand and
found them correct. The findings and their fixes are given below.

=====  =========  ============================================  ============================================  ==========================
No.    Severity   Failing case                                  Fix or reason                                 Covered by
=====  =========  ============================================  ============================================  ==========================
E1     high       Moving pin B3 of _45165_ makes its output 1   The plan lists the seven loads of _45165_.    eco-equiv-release-1-1
                  at 0x17. If any of bits 0, 3 or 5 read that   None leads to bits 0, 3, 5 or 7, which        (exactly bits 10, 9, 8,
                  net, say as _45165_ & b2 & b1, 0x17 would     decode 0x16 from the literals. The plan's     6, 4, 2, 1 differ),
                  decode as ASTC 8x8 with half the pitch. The   cone came from a fresh synthesis, so the      equivalence with the
                  plan gave no list of its loads, and bit 9     edited netlist is proved against both         patched RTL in the
                  depends on terms that are 1 at 0x17 without   netlists.                                     dfu_eco sign-off
                  saying so.
E2     medium     The plan named no sign-off or test of the     Section 13.7 names the configuration, its     make signoff (dfu_eco)
                  ECO's own netlist, only a trial timing and    frozen layers and goals, both equivalence
                  the cone of a fresh synthesis.                checks, the spare check and the bench with
                                                                its 256-code sweep on RTL and netlists.
E3     medium     Slacks were given for the seven changed       The sign-off command times every endpoint in  dfu_eco slack and
                  bits in func only. The nets that gain loads   every mode at SS, TT and FF with 5% OCV,      electrical checks,
                  feed other endpoints, the QN net of           with slew, capacitance and fanout. The plan   make eco-timing
                  in_raw[50] drives a scan input, and the two   names the scan path of in_raw[50], and
                  NAND2x1 halves drive four loads in three      eco-timing reports all eleven bits in every
                  clusters.                                     scene.
E4     low        A V1 via carries an M1 enclosure, so the M1   The plan lists M1 with V1 to V3 and M2 to M4  frozen check of dfu_eco
                  mask changes, which the plan called V1        as the changed masks.                         (V4 up and M5 up held)
                  landings only.
E5     low        The OAI22 in front of a D pin is right only   The plan states that each changed bit is an   dfu_eco equivalence and
                  if D carries the whole next state. A scan     SDFHx1 whose scan multiplexer is inside the   gate-level simulation
                  or hold multiplexer ahead of D would corrupt  cell, so D carries the next state alone.
                  shift or a held entry.
=====  =========  ============================================  ============================================  ==========================

The review also proposed taking the bit 2 path through cluster 20's own
gates to save about 12 um of wire. It was not taken, because bit 2 keeps
96.6 ps of setup slack at SS on the trial.

4 Release 2.0 compact floorplan
===============================

The compact floorplan of release 2.0 (design specification, section 14) was
reviewed against the requirements and the plan alone, before its first
layout run. The review recomputed the outline, region, pin, track, bump and
halo budgets and found them correct where not listed below. The findings
and their fixes are given below.

=====  =========  ============================================  ============================================  ==========================
No.    Severity   Failing case                                  Fix or reason                                 Covered by
=====  =========  ============================================  ============================================  ==========================
C1     high       The compact die fails the frozen outline and  The derivative asks for a smaller outline,    make compact-check-
                  the 56% starting utilization. No legal die    and the locked outline goals are maxima that  floorplan
                  under 23,585 um2 starts below 62.9%, and the  the compact die meets. Section 14 states
                  floorplan check holds 56%.                    that 56% is the frozen outline's start. The
                                                                check reads the planned 65.8% from the
                                                                release's settings.
C2     high       Nothing checks that the quarter-load ratio    make compact-power-compare reads the power    compact-power-compare and
                  rises by at most half a point. A compact      checks of both layouts and fails on a rise    its case
                  layout at 49.5% would stay pending            over 0.5 points, with a bad case.
                  unnoticed.
C3     medium     Miss tracking's registers need about 1,400    Section 14.2 places it along the west         first trial: placement
                  um2, and the 17.8 um above the column holds   channel's north half and the west end of the  picture, setup paths
                  about 600 um2. The plan gave it that strip    strip under the banks, and section 14.3
                  alone.                                        budgets west and south together.
C4     medium     The plan said only the west side changes.     Section 14.3 and 14.5 give the strip's        first trial: global route
                  The strip under the banks loses 23% of its    density and tracks and name it as the first   and congestion picture
                  height and tracks and would run at 68.9%      overflow spot, checked on the congestion
                  alone.                                        map.
C5     medium     Trials judged at global route miss hold-      The first trial runs to the final database,   first trial: own checks
                  buffer area (7.37% of 8%), static drop        and section 14.9 lists the acceptance         and grid analysis
                  (2.00% of 2.4%), SLVT share and the quarter-  criteria, each measured before an outline is
                  load ratio.                                   kept.
C6     medium     The tags move to the west edge, 50 um from    Section 14.7 states it, and the static drop   first trial: grid analysis
                  their nearest VDD bump, so their VDD drop     is measured on the first trial before its
                  can rise while the average falls.             outline is accepted.
C7     medium     519 fill pins over 2,078 M5 tracks leave no   pins.tcl confined the fill pins to the bank   pin placement of the first
                  slack for straps, and section 9.2's table     span in release 1.2 too, which routed clean.  trial
                  puts the north pins over 205 um.              Section 14.4 says so and gives a wider span
                                                                as the fall-back.
C8     low        The east edge was said to be as dense as in   Both releases confine the ureg pins to the    none needed (text)
                  release 1.2, while the tables give 0.25 and   staging span. Section 14.4 now gives spacing
                  0.18 um.                                      over each span.
C9     low        Five hold buffers an input hold only if the   Section 14.6 states that the reserve beyond   check-hold-buffers on the
                  1.08 um halo takes buffers, and it is kept    the halo holds five BUFx2 an input at 70%     trial
                  empty.                                        fill, 4.3 at 60%, as the script sizes it.
C10    low        Three rows of 20 um pads need 120 um, and     Kept. Release 1.2's top row overhangs by 7    check-bumps, grid analysis
                  the top row overhangs the 118.8 um die by     um, and feed points are taken only under M9
                  1.2 um.                                       straps on the die (section 14.7).
=====  =========  ============================================  ============================================  ==========================

5 Release 2.0 arrangement after the first trials
================================================

The first two trials of release 2.0 failed the static drop at the tag
macros, and the tags and the queue were moved apart, each halfway between a
VDD and a VSS bump, with SRAM tap delay stages added to the tree (design
specification, sections 14.2, 14.6 and 14.7). The second trial's
arrangement, with the tags backed against bank 0, was reviewed against the
requirements and the plan alone while that trial ran. The third trial's
shift of the tag column under an M7 strap pair, made after the second
trial's drop was read, was not reviewed again. The findings are given
below.

=====  =========  ============================================  ============================================  ==========================
No.    Severity   Failing case                                  Fix or reason                                 Covered by
=====  =========  ============================================  ============================================  ==========================
D1     medium     The tag column, 46.2 um tall at y 11.9 to     Kept and measured. The second, third and      r18 trials 2, 3 and 5
                  58.1, stands in the mouth between the west    fifth trials route globally with no
                  region and the strip under the banks and      overflow and with no marker after detailed
                  leaves 9.7 um of rows below it, where M4      route, and setup holds.
                  falls from 635 to 202 tracks.
D2     medium     The first trial failed two criteria, and the  Section 14.9 now takes a trial that removes   section 14.9, r18 record
                  plan neither defined a second trial nor       the cause where the cause is the arrangement
                  updated the drop paragraph, which still       or the tree, and section 14.7 gives the
                  spoke of the first.                           measured drops.
D3     low        Section 14.7 still placed the tags at the     Rewritten with the trials' measured drops     section 14.7
                  west edge.                                    and what sets them.
D4     low        The west channel column and the 408-row       The table gives the west region, and the      section 14.3
                  limit still assumed the single column.        408-row limit rests on its 83.4% density.
D5     low        The west and south densities ignore halos     Stated under the table.                       section 14.3
                  and reserves (about 237 um2), 2.5 points.
D6     low        Tap leads are ranked without the 5% derate,   Stated in section 14.6. The sign-off leads    check-power, final report
                  which costs a tap through four stages about   and the idle ratio of the power check         leads
                  6 ps, and the stages run in idle.             measure both.
=====  =========  ============================================  ============================================  ==========================

6 Release 2.1 plan
==================

The plan of the 1.2 GHz grade (design specification, section 15) was
reviewed against the requirements, the locked limits of the grade and the
plan alone, before the grade's first layout run. The findings and what was
done with each are given below.

=====  =========  ============================================  ============================================  ==========================
No.    Severity   Failing case                                  Fix or reason                                 Covered by
=====  =========  ============================================  ============================================  ==========================
G1     high       Virtual port clocks move where a port delay   No change of the fix. On the trial netlist    section 15.2 table, first
                  counts from, not how early synthesis takes    synthesis builds the enables as INV and       trial's sign-off timing
                  a unit gate's clock. If it takes the gate     NAND2 (gate 0), OR2 (gate 3) and OR3 (gate
                  170 ps early at most, the enables have 181    6), 23 to 31 ps with ideal clocks, against
                  ps against the layout's 98 ps, and the        109 to 196 ps on release 2.0's netlist. The
                  existing 152 ps cone would stay.              plan now gives that table.
G2     high       At the rule's 35 ps lead the staging          The staging taps are aimed at 10 ps           first trial: final report
                  macros' chip enables miss by 17 and 23 ps     (DFU_TAP_LEADS), the chip-enable path is a    leads and timing
                  (3.0 and 2.0 ps at leads of 15.0 and 9.9      class of its own, and repair takes it up.
                  ps), and no class covered that path.
G3     medium     A port-skew limit of 29 ps leaves 0.85 ps     The limit is 26 ps, and each trial records    each trial: port skew at
                  beyond the one measured estimate error of     the estimate's error again.                   sign-off against the flow
                  11.8 ps, against 3.65 ps on release 2.0.
G4     medium     The live-gate fall-back changes a gate's      Section 15.2 now says the check would fail    none (fall-back not made)
                  enable, which the equivalence check           at that gate alone, listed ahead, with the
                  compares, so "no register moves" does not     bench showing the live bits unchanged.
                  carry its proof.
G5     medium     The plan took 14,603 um2 (the design area)    Corrected to about 11,950 um2 outside the     each trial's congestion map
                  as placeable area. The growth lands in the    macros, 52% filled, and the west channel is
                  west channel, which the plan did not watch.   read on every congestion map.
G6     medium     fill_valid to the fill registers (+7.8 ps)    Added as classes with their fixes, and the    first trial: timing by
                  and the fill gate (-3.4 ps) and a prefetch    delay-stage interplay is stated.              class
                  queue path (-3.5 ps) had no fix, and the
                  fill paths lean on the data gate's delay
                  stage, which a met enable may remove.
G7     low        Section 15.6 let the quarter-load ratio       The grade's comparison fails on any rise      make speed-power-compare
                  rise more than half a point with a traced     over half a point, as release 2.0's does.
                  cause, looser than release 2.0's check.
G8     low        Leads were quoted in two measures, so "57     Both measures are defined, and the bank       section 15.3
                  to 66 ps inside the windows" was false        leads are given in the timer's measure
                  against windows ending at 46.8 and 45.2 ps.   against the windows.
G9     low        AO332 has no size above x2, so the queue      The fix is SLVT or a buffer on that cell.     first trial: timing by
                  macro's read enable cannot be upsized.                                                      class
=====  =========  ============================================  ============================================  ==========================
