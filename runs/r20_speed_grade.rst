.. ===========================================================================
.. r20_speed_grade.rst : release 2.1, the 1.2 GHz grade, run r20
.. ===========================================================================

==========================================
Run r20: release 2.1, the 1.2 GHz grade
==========================================

Release 2.1 is release 1.2's function in release 2.0's outline and pins,
closed at 833 ps (design specification, section 15). The plan was reviewed
before the first layout run (design review, section 6). Each trial below was
taken to the final database with ``make speed-final`` on four threads, and
is judged on the flow's final report on extracted wires, the hold-buffer
and threshold figures of that report, the global route's overflow and the
router's violations.

1 Release 2.0 at 833 ps
=======================

Before any layout run, release 2.0's routed netlist was timed at 833 ps on
its sign-off extraction at SS (scripts/grade_paths.tcl). Its worst path,
pref_valid to the enable of the prefetch queue's unit gate, read -54.7 ps,
and 137 ends failed in func (TNS -1,438.7 ps) and 4 in mbist (-156.0 ps).
The classes and causes are in the design specification, sections 15.1 and
15.2. The main cause was synthesis, which counted each port's delay from
the clock's source and took a unit gate's clock as later than the layout
gives it, so it built pref_valid into the deepest level of the gate's
enable (194 ps through an inverter, three AND5 and a NAND2 with ideal
clocks). With the port budgets on virtual clocks the trial netlist builds
that enable as an inverter and a NAND2 (23 ps).

2 Trials
========

The table gives each trial's figures from the flow's final report, the
global route log and the router. Setup is the worst slack at SS in func and
mbist, hold the worst at SS and at FF.

======  ================================  ============  ===========  ================  =====  ========  ===============
Trial   Change                            Setup ps      Hold SS/FF   Hold buffers      SLVT   Overflow  Verdict
======  ================================  ============  ===========  ================  =====  ========  ===============
1       plan of section 15 (synthesis     +3.4/+24.7    22.5/12.1    3,717, 4.22%      8.3%   2         pins moved
        port clocks, staging taps at 10
        ps, port-skew limit 26 ps)
2       ports fixed at release 2.0's      +22.2/+22.2   17.3/11.9    4,427, 5.21%      11.6%  1         bank taps late
        abstract
3       as 2, tap delay stages kept at    +22.1/+22.1   16.8/12.0    4,218, 4.94%      12.0%  2         kept
        the count nearest the lead
4       as 3, pin shapes drawn as the     -16.0/-16.0   20.0/12.0    3,888, 4.59%      8.6%   1         setup, taken back
        abstract gives them
======  ================================  ============  ===========  ================  =====  ========  ===============

Every trial routed with no violation after detailed routing. Trial 1 was
also timed by the sign-off command alone (``--only
parasitics,slack,clocks``): setup +7.5 ps in func and +26.3 ps in mbist at
SS, hold +21.7, +15.8 and +9.0 ps at SS, TT and FF, and port skew 27.5 ps,
all items passed.

3 Pins
======

Trial 1 left the ports to the flow's port placer, which placed them by the
new netlist's cells, so its abstract moved 1,285 pins against release
2.0's. From trial 2 the grade fixes every signal port where release 2.0's
committed abstract has it (flow/pins_abstract.tcl), and the placer leaves
fixed pins alone. Trial 3's abstract then still differed in the width of
the 590 pins on the west and east edges, 0.070 um against 0.069 um, since
the placement command draws its own shape. Trial 4 drew each shape as the
abstract gives it, to the nanometre, and a test on trial 3's database
matched all 1,285 pins after the port placer had run. That change of 1 nm
moved the placement and the tree, whose mean arrival rose to 412 ps, and
the path from pref_valid to the enable of the issue unit's gate, whose
clock pin stands 130 ps after the source, missed by 16.0 ps in func and
mbist: the input buffer, one OR3 and a slew buffer took 90 ps, and the
gate stood far from the west edge. Trial 4 was taken back, and release 2.1
keeps trial 3's layout with the 590 pins on the west and east edges drawn
0.070 um deep, where release 2.0's abstract has 0.069 um. Positions,
layers and widths are release 2.0's, and the abstracts differ in no other
line (hand-off document, section 10).

4 SRAM taps
===========

Trial 1's staging taps landed 32 ps after their registers, against the
plan's 10 ps, and put 436 hold buffers on their write data. Trial 2 moved
them to 11.6 and 3.6 ps, but its data banks landed 12 and 14 ps after
their registers, with 733 hold buffers on the fill data. The tap search
logs each choice it tried from trial 2 on. For bank 2, the gate copy landed
48, 25 and 1 ps ahead of the registers after two, three and four delay
stages: a stage of about 25 ps stepped over the window, and the loop kept
the last. Trial 3 keeps the stage count that lands nearest the lead
(DFU_TAP_NEAREST_STAGE, set only for the grade), and the banks then land
36.5, 7.2, 12.7 and 37.5 ps ahead at the final report, with 641 hold
buffers in front of them. Bank 1's and bank 2's leads come from the rounds
that place each tap again with the others standing, and were not traced
further.

5 Record run
============

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
adf2e47 (release notes, section 2.1). It rebuilt release 2.1's final DEF
as the third trial's (sha256 a423ee08), release 2.0's as before (sha256
d51f088e) and release 1.1's as before (sha256 dcf2520c). Release 2.1's
sign-off gave SIGNOFF PASS with 29 checks passed. Its worst setup path,
tex_valid to the enable of the issue unit's gate, has +20.7 ps at SS in
func and mbist, and hold is +14.9, +14.8 and +8.3 ps at SS, TT and FF. The
release run, ``signoff run signoff/dfu_1200mhz.toml -j 4 --release``, ran
alone on the record run's clone at commit 585cff9 after the own checks had
ended, and gave SIGNOFF PASS under the release bars with 30 checks passed
and the record's 24 figures within their bounds.

6 SRAM leads at sign-off
========================

The table gives each macro's lead and its worst setup and hold into and
out of it on release 2.1's sign-off extraction, by scripts/grade_paths.tcl
at 833 ps in func. The lead is the timer's measure (section 15.3 of the
design specification): the mean clock arrival of the registers that launch
into the macro less the macro's, midway between early and late arrival.

================  ========  ========  =========  ========  =========  ========  ========
Macro             Lead SS   Setup in  Setup out  Hold in   Hold out   Lead FF   Hold in
                  ps        SS ps     SS ps      SS ps     SS ps      ps        FF ps
================  ========  ========  =========  ========  =========  ========  ========
data bank 0       16.3      +85.5     +281.1     95.5      181.6      12.2      13.4
data bank 1       -7.7      +104.5    +259.1     81.3      194.3      -0.8      9.7
data bank 2       -2.3      +95.8     +229.1     132.4     160.4      -12.0     18.3
data bank 3       20.1      +72.6     +239.5     135.7     139.3      -0.5      17.8
tag 0             25.4      +47.9     +52.0      124.9     157.0      6.3       18.8
tag 1             25.8      +63.6     +54.0      131.1     152.7      6.7       25.3
tag 2             27.0      +66.3     +61.4      136.0     180.9      7.9       29.5
tag 3             28.5      +69.9     +56.2      139.2     161.9      9.4       32.7
queue             27.3      +39.0     +60.0      65.6      147.9      15.7      25.5
resource staging  -10.1     +99.2     +144.1     83.9      144.1      -8.0      8.3
sampler staging   2.8       +82.9     +146.6     112.8     133.9      -5.4      15.5
================  ========  ========  =========  ========  =========  ========  ========

Every macro keeps at least 39 ps of setup into it and 52 ps out of it at
SS, and its hold is positive at both corners, the tightest being the
resource staging macro's write data at FF (+8.3 ps, which is also the
block's worst hold). The flow's final report measures the leads at the
placement estimate of the tree and reads 3 to 25 ps higher (section 4 and
the pending row of the grade), but both measures put data banks 1 and 2
below the 30 to 40 ps window.

7 Before and after
==================

The table gives release 2.1 at 0.833 ns beside release 2.0 at 0.909 ns,
from the record run of r20 (release notes, section 2.2, which says where
each figure comes from).

==================================  ================================  ================================
Figure                              Release 2.0 (0.909 ns)            Release 2.1 (0.833 ns)
==================================  ================================  ================================
Setup WNS at SS, func and mbist     +18.9, +23.0 ps                   +20.7, +20.7 ps
Setup TNS at SS, func and mbist     0, 0                              0, 0
Setup WNS at SS, shift              +6.24 ns                          +6.25 ns
Hold at SS, TT, FF                  +13.9, +13.7, +8.2 ps             +14.9, +14.8, +8.3 ps
Port skew, worst corner             33.1 ps of 45.45                  11.2 ps of 41.65
SRAM tap leads (final report)       tags 36.6 to 37.6, queue 29.2,    banks 7.2 to 37.5, tags 28.1 to
                                    banks 57.6 to 65.5, staging 8.5   31.6, queue 30.1, staging 12.2
                                    and 12.2 ps; 4 of 11 inside       and 28.0 ps; 5 of 11 inside
SLVT share (check-vt)               7.65%                             11.97%
Cell area, sign-off                 6,059.2 um2                       6,230.5 um2
Utilization of the core, sign-off   72.3%                             73.1%
Placed cells, sign-off              40,337                            41,397
Hold buffers (check-hold-buffers)   2,891, 3.28%                      4,218, 4.94%
Wire length, sign-off               383,197 um                        384,242 um
Vias, sign-off                      428,716                           433,635
Global route overflow               1 track, 1 gcell edge             2 tracks, 2 gcell edges
Router violations                   0                                 0
Static drop, VDD and VSS            1.68%, 1.93%                      1.85%, 2.12%
Power at full load with SRAMs       55.09 mW                          60.42 mW
Cells at full load (check-power)    9.535 mW                          9.977 mW
Cells at quarter load, share        4.534 mW, 47.6%                   4.939 mW, 49.5%
Cells at idle, share                0.961 mW, 10.1%                   1.316 mW, 13.2%
Wall time of make signoff           108 and 146 min (three            222 min (four releases)
                                    releases)
==================================  ================================  ================================

8 Power
=======

The quarter-load ratio rose by 1.95 points over release 2.0's and idle by
3.1 points (``make speed-power-compare`` fails, and the rise is listed in
signoff/pending). Clock power rose by about 0.2 mW at every load: all nine
unit gates keep two delay buffers (18 against 6), since every enable was
short of setup before repair at 833 ps and the port-skew limit took none
out, and 15 SRAM tap delay stages stand where release 2.0 kept none. 794
HB4 hold buffers add 0.06 to 0.08 mW at idle and quarter load. The power
check ran the bench at its own 0.909 ns for both releases.

9 Not run
=========

* The power check was not run with the bench at 0.833 ns. Its figures for
  release 2.1 are at the bench's 0.909 ns, and the scaled estimate is given
  in the release notes, section 2.2.
* No trial removed the unit gates' delay buffers where repair met the
  enables without them, which the power rise points to.
* The leads of data banks 1 and 2 after the last tap rounds were not traced.
* Hold at FF into the macros was timed on the sign-off extraction by the
  project's script, not by the sign-off command's macro breakdown.
