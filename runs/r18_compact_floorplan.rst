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
5       424    as 4, M6 straps over the tags    0         +22.3   18.6/12.1    3,779, 4.47%      9.4%   within 2.4%     kept
======  =====  ===============================  ========  ======  ===========  ================  =====  ==============  ==================

Release 1.2 on the same measures (run r17, the layout of r15): overflow 0,
setup +8.4 ps and hold 28.6/14.3 ps by the flow's final report, 7,125 hold
buffers (7.37%), SLVT 5.0%, drop 2.00% (VDD, at the queue) and 1.58% (VSS).

The fifth trial's drop was judged by the sign-off command's grid analysis
(``PASS  ir  2 of 2 items passed``), and its figures are those of the record
run in section 4.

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
