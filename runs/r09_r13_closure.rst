.. ===========================================================================
.. r09_r13_closure.rst : flow timing, quarter load, clock taps and spares
.. ===========================================================================

=========================================================================
Runs r09 to r13: flow timing, quarter load, clock taps and spare cells
=========================================================================

Run r09 was a flow run on a working tree, whose build was not kept. Runs
r10 and r13 were rebuilt from a clean clone of their commit with
``make signoff SIGNOFF_FLAGS=--record``. Runs r11 and r12 were flow runs of
the main checkout, judged by the flow report and by the sign-off command's
slack check alone (``signoff run --only slack``).

1 Flow timing against sign-off
==============================

The flow's final report on r08 read hold of -21.7 ps at the slow scenes,
where the sign-off command read +25.9 ps. The final report and the hold
repair after detailed route timed the routed database without its wires:
the layout tool's extraction reaches its timer only through a SPEF written
and read back. Both stages now do that (commit 0b1af3b). Read back on the
database of r08, the report gave setup +20.8 ps and hold +26.2 ps at SS and
+10.3 ps at FF, against the sign-off command's +23.9, +25.9 and +10.1 ps.

``make timing-correlation`` compares the 20 worst endpoints of each check,
mode and corner (SS and FF) by both, and times the flow's view a second
time on the sign-off command's own SPEF, so that a difference of extraction
can be told from one of the timer. On r10, 43 of 277 endpoints differed by
over 5 ps. Eight were extraction (5.1 to 5.3 ps, gone on the sign-off SPEF).
The other 35 were setup at SS on the paths from pref_valid into the prefetch
queue's pending and replay bits. On the sign-off SPEF the flow still read
them about 10 ps worse. All pass the OA331x2 ``_34830_`` and most the AO32x1
``_51395_``, which the router's timer reads 3.7 and 3.6 ps slower than sta
on replay_reg[58], and the flow took its port reference from a register 1.9
ps later. Hold agreed within 1.7 ps. The table of r13 is
timing_correlation.rst, with the reasons file beside it.

2 Quarter-load power
====================

The quarter-load run is now one prefetch request every fourth cycle, one in
eight missing, with no texture issues, as the specification settles it
(section 10). The former run, with a texture issue for each request, stays
in the bench as test=quarter_issues and is measured beside the judged runs.

The miss tracker was the largest unit whose clock ran at quarter load for
no work. Its unit gate opened while any entry was valid, and a sent entry
waits about 250 cycles for its fill. The unit enable now counts only unsent
entries, a lookup in flight, a fill or kill at the boundary and a waiting
miss request, and the waiter masks reload on a kill only where the entry is
valid and holds waiters (commit ee701d4, the second RTL change after
freeze). Bench, coverage, mutants and the planted faults passed on it.

The cell power of each run is given below (check-power, TT, on the routed
netlist with the flow's parasitics).

=====================  =============  =============  =============
Run                    r08 (mW, %)    r10 (mW, %)    r13 (mW, %)
=====================  =============  =============  =============
full load (workload)   10.681, 100    9.973, 100     10.044, 100
hits                   10.013, 93.7   9.389, 94.1    9.493, 94.5
quarter_issues         6.445, 60.3    6.146, 61.6    6.212, 61.8
quarter                5.394, 50.5    5.062, 50.8    5.146, 51.2
idle                   1.203, 11.3    1.463, 14.7    1.497, 14.9
=====================  =============  =============  =============

Full load draws the most of the five runs, as the requirements expect, so
the static drop is judged at full-load power. The quarter load stays over
40%. Above idle it draws 42% of what full load draws above idle (r10),
while it carries 1,000 prefetch requests in its window against 2,144 at
full load (47%). Full load alternates requests and texture issues, a
request costs far more than an issue, and a request every fourth cycle is
about half of full load's requests. With a dynamic share of 42%, no idle
power gives 40%. The item stays in signoff/pending.

Idle rose from 1.203 to 1.463 mW between r08 and r10. The 36 spare
flip-flops on the free-running clock draw 0.047 mW of it. In idle the
bench drives random data on every input bus whose valid is low, and the
input buffers and hold buffers behind those pins draw 0.214 and 0.240 mW
on r10. The rest of the rise was not traced; r08's build, which would show
it, was not kept.

3 Release of the ready flops
============================

The raw core reset clears pref_ready and tex_ready directly, and the
crossing list said their release was timed by removal. A hold false path
removed that check. Timed on r08, removal failed by 48.2 ps at SS and 20.0
ps at FF: the reset port counts its budget from the mean register arrival,
while the ready flops sit behind the issue unit's gate. The chip may release
core_rst_n at any time, so a removal check against a port budget describes
no real release. The release needs none, because the synchronized reset
holds both flops' D at 0, their reset value, for two core_clk edges after
it. The constraints name the RESETN pins in a hold false path of their own,
the specification gives the reason (section 2.2), and the bench fails when
either ready output is high at one of the first four edges after a release.
A mutant that ORs the synchronized reset into pref_ready's D was seen to
fail that assertion in test=resets. The exceptions of r13 and the endpoints
that each covers are in exceptions.rst.

4 SRAM clock taps
=================

The taps of r08 landed 22 to 53 ps ahead of their registers against 30 to
40 ps. The aim was moved to 35 ps with a window of 5 ps. Run r09 chose the
taps again on the routed parasitics, as an ECO stage on the routed
database (commit 672da7c). Rerouting the large clock nets moved the macro
clocks later, so it was dropped (commit f2192f2):

==========================================  ===============  ===============
Figure (flow report on extracted wires)     Without ECO      With ECO
==========================================  ===============  ===============
Leads                                       8.8 to 45.5 ps   -13.2 to 39.7 ps
Worst hold at the macro inputs              22.2 ps          12.3 ps
Hold buffers in front of the macros         964, 58.1 um2    1,534, 95.3 um2
==========================================  ===============  ===============

On r10 three copies of the data unit's gate hung on one tree net, and the
lead of data bank 0 fell from 35.9 ps with its copy alone to 13.3 ps once
the others stood. Tap copies now try ICGx2 and ICGx4 beside the unit gate's
own cell (r11). The leads and hold buffers of the runs are given below.

================================  ===============  ===============  ===============
Figure (flow report)              r10              r11              r13
================================  ===============  ===============  ===============
Leads                             8.8 to 45.5 ps   18.6 to 46.6 ps  -0.0 to 91.0 ps
Macros inside 30 to 40 ps         5 of 11          6 of 11          8 of 11
Worst hold at the macro inputs    22.2 ps          24.6 ps          24.8 ps
Hold buffers in front             964, 58.1 um2    524, 30.7 um2    393, 23.1 um2
All hold buffers, share of area   7.56%            7.40%            7.43%
================================  ===============  ===============  ===============

On r13 the four data banks and the four tag macros are inside the window.
The queue macro lands at 25.9 ps and the two staging macros at 0.0 and 91.0
ps: no candidate within reach of their pins landed nearer 35 ps, and 363 of
the 393 hold buffers in front of the macros stand in front of the resource
staging macro, whose clock is not ahead of its registers. The item stays
open in signoff/pending with these figures.

5 Outline and clock gates
=========================

Run r10 failed the sign-off command's goals: its die measured 205.2 by
128.25 um, 26,317 um2 against at most 26,207 um2. The floorplan recomputed
the outline from the synthesized cell area, which the two RTL changes after
freeze had raised from 4,644 to 4,706 um2. The outline is now the one fixed
at freeze, 458 rows of 3,712 sites in the core (204.77 by 127.98 um, 56.1%
utilization of the synthesized cells and macros).

On the frozen outline (r12) the sign-off command read setup of -14.6 ps, on
pref_valid to the enable of the prefetch queue's unit gate. That gate was an
LVT cell with 66.6 ps of enable setup, and it sat 241 ps ahead of the
register from which the port budget counts. Sizing before the tree had left
35 clock gates in LVT or RVT, and repair does not resize the cells of the
tree. Every clock gate is now taken in SLVT after the tree, which moved the
slack to -2.7 ps. A unit gate whose enable misses setup before repair now
gets two BUFx4f ahead of its clock pin, before the taps are chosen. Three
gates (prefetch queue, data and issue) got them on r13, and the sign-off
command's setup slack rose to +20.5 ps. One buffer gave +16.1 ps.

6 Spare cells
=============

Spare cells are placed after the last global placement in 36 clusters, one
on each point of an 8 by 5 grid free of macros and one 7 um in front of each
macro's pin edge (commit 4955efd). Each cluster holds an INVx4, a BUFx4f, a
NAND2x1, a NOR2x1, an AOI22x1, an OAI22x1, a DFFHQNx1 and a TIELOx1 that
holds every input low, 288 cells and 36.22 um2, 0.58% of the standard-cell
area. The flip-flops stay on core_clk, since a register with a tied clock
is unclocked to the timer, and the other spares are fixed against repair.
make check-spares passes on r13 and fails on its bad case.

7 Sign-off
==========

Run r13 was rebuilt from a clean clone of commit a015925 by ``make
signoff SIGNOFF_FLAGS=--record``. The sign-off command passed, and the
project's own checks passed but for the quarter-load power ratio, so the
command exited non-zero:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 480 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       21 of 21 items passed, 414 s
   SIGNOFF PASS dfu: 29 passed; not applicable: lock, frozen, antenna, levels, record
   FAIL  power ratio quarter: 51.2% of full load (at most 40%)
   PASS  power ratio idle: 14.9% of full load (at most 15%)

Setup is +20.5 ps (func, SS), hold +14.3 ps (FF), the static drop 2.00%,
placed cells 43,154 and DRC markers 0. ``signoff run --release`` was run
once on the same commit in a second clean clone, in parallel with the
record run, so it compared its figures with the record of r08: SIGNOFF
FAIL, failed only on record (exceptions 15 against 13 recorded, excepted
endpoints 8,678 against 8,710, cell area 6,235 against 6,068 um2, and
die_aspect missing).

The release run was then repeated alone, with no other sign-off run beside
it (a layout flow of later work and short testbench runs shared the
machine), by ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit bb2bd1f, which holds the renewed record and the RTL, constraints,
flow and testbench of a015925. It rebuilt the layout and the views and gave
SIGNOFF PASS under the release bars, with the record equal to the renewed
runs/signoff.csv (24 of 24 figures) and no item open:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  slack        63 of 63 items passed, 685 s
   PASS  mutants      2 of 2 items passed, 2432 s
   PASS  faults       21 of 21 items passed, 540 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu: 30 passed; not applicable: lock, frozen, antenna, levels
   FAIL  power ratio quarter: 51.2% of full load (at most 40%)
   POWER CHECK FAILED: 1 items

Its figures equal those of r13: setup +20.5 ps (func, SS), hold +14.3 ps
(FF), static drop 2.00%, 43,154 placed cells, cell area 6,235.2 um2. The
project's own checks passed but for the quarter-load ratio, which stands in
signoff/pending, so ``make signoff`` exited with status 2 after 82 minutes
of wall time. The rebuilt netlist, SPEF and routed database have the
checksums of views/manifest.txt. The GDS has the same size and another
checksum, since its header holds the time that it was written.

Open and unchecked: the quarter-load ratio and the SRAM clock taps stay in
signoff/pending; setup is 3.4 ps under r08's, for the reason in section 5;
five mutants survive (README).
