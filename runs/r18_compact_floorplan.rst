.. ===========================================================================
.. r18_compact_floorplan.rst : release 2.0 compact floorplan, run r18
.. ===========================================================================

=====================================================
Run r18: release 2.0, the compact floorplan
=====================================================

Release 2.0 lays out the function of release 1.2 afresh in an outline at
least 10% smaller (design specification, section 14). The plan was reviewed
before the first layout run (design review, section 4), and its arrangement
was reviewed again after the first trials (design review, section 5). Each
trial below was taken to the final database with ``make compact-final`` at
424 core rows unless stated, on four threads, and judged by the criteria of
section 14.9: global route overflow and the congestion picture, the final
report's slacks on extracted wires, the hold-buffer and threshold checks,
and the sign-off command's power and static drop (``signoff run
signoff/dfu_compact.toml --only power,ir``).

1 Trials
========

The table gives each trial's figures from the flow's final report, the
global route log and the sign-off command's drop. Setup is the worst slack
at SS in func, hold the worst at SS and at FF.

======  =====  ===============================  ========  ======  ===========  ================  =====  ==============  ==================
Trial   Rows   Arrangement and tree             Overflow  Setup   Hold SS/FF   Hold buffers      SLVT   Drop VDD/VSS    Verdict
======  =====  ===============================  ========  ======  ===========  ================  =====  ==============  ==================
1       424    queue and tags in one column     0         +21.7   29.2/13.7    7,676, 8.02%      8.8%   not run         hold buffers
               at the west edge, taps as 1.1
1b      424    as 1, tap delay stages           0         +26.7   34.7/15.0    7,383, 7.49%      7.7%   3.41%/2.14%     drop
1c      416    as 1b, smaller outline           4         +23.0   35.0/13.8    6,872, 7.02%      8.7%   not run         overflow, drop
2       424    tags backed against bank 0 and   0         +30.7   38.8/14.3    7,519, 7.57%      5.7%   4.36%/3.07%     drop
               queue at the edge, each at a
               bump midpoint
3       424    as 2, tags under an M7 pair      0         +30.3   35.7/14.8    7,930, 8.32%      4.9%   2.48%/1.78%     drop, hold buffers
4       424    as 3, hold repair only where     1         +30.2   16.5/12.1    2,914, 3.65%      2.9%   2.50%/2.13%     drop
               missed, M7 pairs over the tags
5       424    as 4, M6 straps over the tags    0         +22.3   18.6/12.1    3,779, 4.47%      9.4%   within 2.4%     port skew
6       424    as 5, port skew step at 40 ps,   1         +26.7   20.0/12.1    3,986, 4.66%      7.8%   not run         port skew
               indexed registers missed
7       424    as 6, all port registers, taps   1         +29.1   16.4/12.1    not run           n/r    not run         port skew
               off the unit gates' nets
8       424    as 7, limit 30 ps                1         +16.2   15.1/12.1    2,891, 3.28%      7.7%   see section 6   kept
======  =====  ===============================  ========  ======  ===========  ================  =====  ==============  ==================

Release 1.2 on the same measures (run r17, the layout of r15): overflow 0,
setup +8.4 ps and hold 28.6/14.3 ps by the flow's final report, 7,125 hold
buffers (7.37%), SLVT 5.0%, drop 2.00% (VDD, at the queue) and 1.58% (VSS).

The fifth trial's drop was judged by the sign-off command's grid analysis
(``PASS  ir  2 of 2 items passed``), and its figures are those of the first
record run in section 4. Trials 6 to 8 change only the clock tree after
placement (section 5); the placement and the power grid are the fifth
trial's.

2 Causes and fixes
==================

Trial 1 met timing and routed, but the hold buffers reached 8.02% of cell
area, 1,438 of them in front of the macros. Eight SRAM taps landed 4 to 17
ps after their registers: the tree builder had driven the middle levels of
the core clock tree with BUFx2 to BUFx4, so the strong nets that the tap
rule takes were the leaves, which land late, and the nets near the root,
about 80 ps early. Trial 1b lets up to four BUFx4f stages stand ahead of a
tap's gate copy, and the hold buffers fell to 7.49% (876 in front of the
macros).

Trial 1b's grid analysis then failed:

.. code-block:: text

   fail drop/VDD: 3.4076 % (at most 2.4), 23.9 mV at u_lookup.g_tag[1].u_tag.u_ram (4.915, 67.68)

The five small macros stood in one column at the west edge, fed from one
side and straddling a VSS bump, 50 um from the nearest VDD bumps. Trial
1c, the 416-row outline tried at the same time with the same column,
overflowed by
4 gcells at global route (M2 1, M3 1, M4 2) and was not taken further.
Trial 2 moved the tags beside bank 0 and the queue to the west edge, each
halfway between a VDD and a VSS bump, and dropped 4.36% at a tag, since no
M7 strap of the core grid crossed the tags there. Trial 3 centred the tag
column under an M7 pair and dropped 2.48%, with 7,930 hold buffers (8.32%).

The hold repair log of trial 3 showed where the buffers came from. After
global route the repair found 5 ends inside the 10 ps margin, all with
positive slack (the worst at +2.96 ps), and added 1,540 buffers. After
detailed route it found 9 ends inside the 12 ps margin (the worst at
+10.46 ps) and added 1,613. The router pads ends that already meet the
margin. Release 1.2's log holds the same pass, with 1,613 buffers after
detailed route for 18 ends. Trial 4 keeps every hold repair to the ends
that miss the margin, through a hook of the router (tools/), and the hold
buffers fell to 2,914 (3.65%), 6 in front of the macros, with the worst
hold at 12.1 ps at FF.

Trial 4 also gave the tags M7 pairs of their own, and the worst tag still
dropped 2.50%. The grid's currents at the three tags beside bank 0 showed
the cause:

=====  ============  ============  ============  ============
Tag    M4 to M5      M5 to M6      M6 to M7      M7 to M8
=====  ============  ============  ============  ============
1      65 (5.13)     10 (5.13)     2 (4.55)      20 (4.62)
2      65 (5.13)     5 (5.13)      1 (4.04)      20 (4.04)
3      65 (5.13)     10 (5.13)     2 (4.17)      21 (2.33)
=====  ============  ============  ============  ============

The table gives the via connections inside each tag's outline and, in
brackets, the current through them in mA, from the sign-off command's
current file. Tag 2's pins met one VDD strap of the core's 5.4 um M6, so
half of its connections carried all of its current. Trial 5 gives the tag
and queue macros M6 straps at 2.7 um in their macro grid, and its drop
passed.

3 Hold buffers and taps
=======================

The plan expected about release 1.2's number of hold buffers in front of
the staging macros (567 of 971 in front of the macros). With hold repair
kept to the ends that miss the margin, the kept trial has 3,779 hold
buffers in all (4.47% of cell area, against 7.37% on release 1.2), 485 of
them in front of the macros: 237 at the sampler staging macro, none at the
resource staging macro, 245 at the data banks and 3 at the queue. Hold at
the macro inputs is 14.7 to 35.1 ps. The SRAM taps land 9.6 to 59.8 ps
ahead of their launching registers, five of eleven inside 30 to 40 ps, as
on release 1.2.

4 First record run
==================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
2695ee4 from 10:27. A first start at commit 1fced9e stopped after 28 s,
because the two layouts were built by one ``make -j 2`` and the flow's
own makefile does not run under -j; commit 2695ee4 builds them by two
serial makes side by side. Release 1.1's final DEF came out as in the
release run of release 1.2 (sha256 dcf2520c), and release 2.0's equal to
trial 5's (sha256 41cf581e).

The sign-off command's timing and grid figures of the run are given below
beside release 1.2's record run.

==========================================  ====================  ====================
Figure                                      Release 1.2 (r17)     Release 2.0 (r18)
==========================================  ====================  ====================
Setup at SS, func and mbist                 +10.5 ps              +25.9 ps, +33.2 ps
Setup at SS, shift                          +6.17 ns              +6.24 ns
Hold at SS, TT and FF                       +28.4, +20.0, +14.2   +18.8, +14.3, +10.0
Static drop, VDD and VSS                    2.00%, 1.58%          1.69%, 1.94%
==========================================  ====================  ====================

Release 2.0 failed two checks of the sign-off command:

.. code-block:: text

   FAIL  clocks       22 of 24 items passed, 3424 s
           fail port_skew/func/SS/core_clk: 0.052925 ns (at most 0.04545), u_data.fill_valid_reg$_SDFF_PP0_/CLK at 0.4083, mean 0.3554; 102 of 1472 port registers over
   ERROR goals        8 of 9 items passed, 0 s
           error die_aspect: die_aspect is already a figure; give the formula another name

The goals error came from the release's configuration, which repeated the
locked aspect goal under the same name; the next commit removes it. The
port skew is a miss of the layout. None of the trials ran the sign-off
command's clock check, so it was first seen here. The fill registers
stand behind the data unit's gate, which the flow delays by two buffers
after the tree when the gate's enable misses setup, as it does on release
1.2. Section 5 traces it and gives the fix.

The sign-off command's verdicts of the run were the lines below, after
about 95 minutes.

.. code-block:: text

   SIGNOFF FAIL dfu_compact (not signed off): 27 passed; failed: clocks, goals; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dfu: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dfu_eco: 30 passed; not applicable: lock, antenna, levels, record

Release 2.0's run measured 6,144.19 um2 of cells, 55.28 mW at full load
with the SRAM allowance and 383,898 um of wire, and its bench figures equal
release 1.2's. The run wrote these into its clone's runs/signoff.csv, but
they are not committed, since the run failed.

5 Port skew
===========

The first record run's port skew miss was traced on its own databases with
the sign-off command's extraction at SS. The mean clock arrival of all
registers was 355.4 ps. The data unit's gate stands behind two delay
buffers (design specification, section 7), and its fill registers landed
36 to 53 ps after the mean, the lookup unit's LRU registers up to 50 ps.
The data gate's tree is about 150 ps deep below its clock gate. Its enable
met setup by 63.6 ps after routing, while the flow had delayed it on a miss
of 45.0 ps before repair. At the placement estimate the gate's port
registers stood 30.8 ps after the mean once the delay buffers were in, and
55.0 ps once the SRAM taps stood: two tap stages, for tags 1 and 3, hung 47
um of wire on the net ahead of the gate's delay buffers, whose driver is a
BUFx6f.

Three trials followed, each from the fifth trial's placement (its
3_place.def is the same byte for byte), and each judged by the port
registers' distance from the mean at SS on extracted wires.

======  ======================================  ================================================
Trial   Change                                  Port registers at SS, furthest from the mean
======  ======================================  ================================================
6       a delayed gate loses delay buffers      u_lookup.lru_reg[10], 50.5 ps (the sign-off
        while its port registers lie over 40    command's func timing session at SS; the run
        ps from the mean                        was stopped before its verdict)
7       as 6, port registers matched by the     u_pfq.request_slot_reg[2], 46.9 ps, 5 over
        timer's names; taps keep off the nets   (the flow's extraction)
        of the unit gates and their buffers
8       as 7, limit 30 ps                       u_data.fill_valid_reg, 32.2 ps, none over
                                                (the flow's extraction); see section 6
======  ======================================  ================================================

The sixth trial matched the port registers against the database's names,
whose brackets are escaped, so only registers without an index were seen,
and the lookup gate kept both delay buffers. After its data gate lost one
buffer, the second round of tap placement put the data banks' taps back on
the net ahead of that gate. The seventh trial compared the timer's names,
stops if a gate's tree shows no timed register, and keeps the taps off the
nets that clock a unit gate or its delay buffers while any other net is
within reach. Its lookup and data gates each lost one buffer, but the
prefetch queue's request_slot_reg[2] lay 35.1 ps after the mean at the
placement estimate and 46.9 ps on extracted wires, because the mean fell
by 7.6 ps and that register's arrival rose by 4 ps. The eighth trial
lowers the limit to 30 ps, and the gates of the prefetch queue, lookup,
data and issue units keep one delay buffer each (the decode unit's gate
keeps two; it has no port register).

On the eighth trial the SRAM taps land 8.5 to 65.5 ps ahead of their
launching registers: the four tags at 36.6 to 37.6 ps, the queue at 29.2
ps, the data banks 57.6 to 65.5 ps early and the staging macros 8.5 and
12.2 ps, so four of eleven are inside 30 to 40 ps. The hold buffers fell to
2,891 (3.28% of cell area). Counted as hold buffers whose chain of hold
buffers ends at a macro input, 95 stand in front of the macros (87 at the
sampler staging macro, 8 at the resource staging macro), against 470 on
the fifth trial by the same count (237 at the sampler staging macro and
233 at the data banks; section 3's 485 came from an earlier count).
Setup fell from +22.3 to +16.2 ps at SS in the flow's final report.

6 Second and third record runs
==============================

The second record run was ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 35a00b2, from 14:10 for 146 minutes on 15 cores. It
rebuilt release 1.1's final DEF byte for byte (sha256 dcf2520c) and
release 2.0's as on the eighth trial (sha256 d51f088e). It gave SIGNOFF
PASS on releases 1.1 (29 checks) and 1.2 (30 checks). Release 2.0 passed 28
checks, every port skew item among them, and failed its clocks check on a
row of signoff/pending alone:

.. code-block:: text

   FAIL  clocks       24 of 25 items passed, 3671 s
           fail pending/port_skew/*: nothing fails under the pending row dfu_compact:clocks:port_skew/*: remove the row

The row was taken out at commit 8bfbc36. The run's own checks finished:
on release 2.0 every one passed but the power check, which failed on the
quarter-load ratio alone (47.6%, listed as on release 1.2), and the power
comparison with release 1.2 passed (47.55% against 47.94%, -0.39 points).
The GDS XOR of release 1.2 against release 1.1 held 34 layers with no
difference, and its bad case failed. On releases 1.1 and 1.2 the own
checks failed on the same ratio alone.

The third record run, a clean clone of commit 8bfbc36 from 15:53, gave
SIGNOFF PASS on all three releases after 108 minutes:

.. code-block:: text

   SIGNOFF PASS dfu: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dfu_compact: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dfu_eco: 30 passed; not applicable: lock, antenna, levels, record

Both layouts came out byte for byte as in the second run, and every figure
of release 2.0's report equalled the second run's but the RTL simulation
time. Its record rows are committed in runs/signoff.csv. Its own checks
were stopped after the sign-off, so that the release run could run alone.

==========================================  ====================  ====================
Figure (sign-off, third record run)         Release 1.2           Release 2.0
==========================================  ====================  ====================
Setup at SS, func and mbist                 +10.5, +10.5 ps       +18.9, +23.0 ps
Setup at SS, shift                          +6.17 ns              +6.24 ns
Hold at SS, TT and FF                       +28.4, +20.0, +14.2   +13.9, +13.7, +8.2
Port skew at SS                             41.8 ps               33.1 ps
Static drop, VDD and VSS                    2.00%, 1.58%          1.68%, 1.93%
Cell area                                   6,310.2 um2           6,059.2 um2
Wire length                                 378,759 um            383,197 um
Power at full load with SRAMs               55.03 mW              55.09 mW
==========================================  ====================  ====================

The release run, ``signoff run signoff/dfu_compact.toml -j 4 --release``,
ran alone on the third run's clone brought to commit 71b5d50, which holds
the renewed record, from 17:42 for 75 minutes, and gave ``SIGNOFF PASS
dfu_compact: 30 passed; not applicable: lock, frozen, antenna, levels``,
with the record's 24 figures within their bounds.

7 Not run or not checked
========================

The own checks of the third record run were stopped after its sign-off;
the second run's, on the same layouts, stand for them. The layout of
release 2.0 has 1 track of global route overflow on 1 gcell edge, which
detailed routing cleared (0 violations). The SRAM taps of release 2.0 land
inside 30 to 40 ps for four of eleven macros; the data banks land 57.6 to
65.5 ps early, which the plan's tap rule does not prefer, and their setup
and hold were not traced beyond the sign-off command's slack checks, which
pass. The hold at the macro inputs of the eighth trial was not measured
apart from those checks. The estimate that the port skew step reads differs
from extraction by up to 11.8 ps at one register (section 5); the step
keeps 15 ps for it, and only the sign-off command's clock check judges the
result.
