.. ===========================================================================
.. r15_transfer_enables.rst : enables that follow transfers, run r15
.. ===========================================================================

==================================================================
Run r15: clock-gate enables and fill inputs that follow transfers
==================================================================

Run r13 (release 1.0) drew 51.2% of full-load standard-cell power at quarter
load, against at most 40%, and 14.9% in idle, against at most 15%. The
breakdown of run r14 showed where the power went that follows no transfer.
Three of its causes were cheap to remove, and they are the third RTL change
after freeze. The plan (design specification, section 7) was written and
reviewed first, and the review's findings are in the design review, section
2.

1 Causes and fixes
==================

In idle the bench drives random data on the fill bus, and half of its 512
bits toggle every cycle. The 1,318 hold buffers behind those inputs and the
D pins of the closed fill register drew 0.455 mW of r13's 1.497 mW. The
fill register's data and ID inputs are now ANDed with fill_valid in
dfu_data, so that the hold buffers stand behind the AND and stay still
between fills. The 512 port buffers in front of the AND still toggle.

The gate of the 128 pending and 128 replay bits of dfu_pfq opened on any
lookup in flight, because a bounce comes late from the tag compare. It was
open in 53.9% of the quarter load's cycles, while its bits changed in 3.2%.
It now opens on a lookup that can bounce: one in the tag stage during a walk,
or one in the compare stage while every miss entry's valid register is set
(dfu_lookup's bounce_possible, from registers only). A bounce on a fill
write comes in the cycle of the fill's replay, which opens the gate already.
The gate of the 128 live bits opened on every queue write, and its bits
never changed at quarter load, because a request's live bit is mostly set
already. It now opens on a queue write only while that bit is clear.

Each enable was also narrowed by hand, one term at a time, and the bench run
on the result. Without the full-table term 8 runs fail (texture issues not
accepted), and with the live term inverted 10 runs fail (a wrong uniform
register write). Without the walk term every run passes, because no lookup
meets a walk in any run (design review, W1).

2 Results
=========

The layout was rebuilt from the changed RTL with ``make final`` and
measured with ``make check-power`` and ``make power-breakdown``, at TT on
the routed parasitics, over the same windows as r13. The table gives each
run's standard-cell power and its share of full load.

==============  =========  =======  =========  =======
Run             r13 mW     r13 %    r15 mW     r15 %
==============  =========  =======  =========  =======
full               10.044    100.0      9.480    100.0
hits                9.493     94.5      8.656     91.3
quarter_issues      6.212     61.8      5.602     59.1
quarter             5.146     51.2      4.545     47.9
idle                1.497     14.9      1.051     11.1
==============  =========  =======  =========  =======

Full load still draws the most of the five runs, and its cell power fell by
0.564 mW. Quarter load fell by 0.601 mW and idle by 0.446 mW, so both shares
fell. In the breakdown the fill unit's row fell from 0.440 to 0.021 mW in
idle, the prefetch queue's from 0.854 to 0.673 mW at quarter load, and the
pending gate now opens in 28.3% of the quarter load's cycles. The live gate
opens in none (24.9% on r13). All hold buffers together drew 0.066 mW in
idle against 0.350 mW on r13, so those of the fill inputs stand behind the
AND as planned, and the 512 input buffers of fill_data in front of it drew
0.153 mW against 0.203 mW. The
free-running tree rose from 0.385 to 0.417 mW. On this placement six unit
gates, not three, missed enable setup before repair, and each got two delay
buffers ahead of its clock pin.

The energy above idle fell little per transfer, as the table below gives
(pJ, from the breakdown's section 5.3). Most of the gain is the idle power
that every run carries.

====================  =====  =====
Transfer              r13    r15
====================  =====  =====
request, quarter      13.27  12.71
request, full         11.59  11.42
request, hits         10.66   9.98
texture issue          3.88   3.84
====================  =====  =====

3 The bound
===========

Above idle, quarter load draws 3.494 mW and full load 8.429 mW on r15, so
quarter's dynamic share is 41.5% of full's. With no idle power at all the
quarter-load ratio would still be 41.5%, over 40%. A request costs 3.30
texture issues at quarter load and 2.97 at full load, and a request at
quarter load costs 11.3% more than at full load, from gates that stay open
for about three cycles for each request. If a request cost the same at both
loads, k times an issue, the dynamic share would be D = 1 / (2.144 + 1.605 /
k), and 40% needs an idle share I with I + D (1 - I) at most 0.40. At k =
3.30, D is 38.0% and idle would have to be under 3.2% of full load, against
11.1% today. At an idle share near 11%, k must be 1.74 or less.

What limits it is the energy of a request against that of an issue. A
request moves a 256-bit slice from the banks through the decoder's wide
stage registers into staging and compares its line with the 24 miss
entries, whose unit gate is open in 78.8% of the quarter load's cycles and
draws 0.948 mW above idle there, the most of any unit. An issue reads
staging and drives the 512-bit ureg bus. The target needs the energy of a
request to fall by about half with that of an issue unchanged, and the
idle power to fall by about three quarters, which these changes do not
reach.

4 Sign-off
==========

Setup, hold and the other sign-off figures of r15 come from the clean-clone
run of section 5. The sign-off command's slack check on the layout of the
working tree read setup +10.5 ps at SS (func and mbist), against r13's
+20.5 ps, and hold +14.2 ps at FF. The worst setup path runs from
tex_data[1] to u_issue.pref_ready_reg, whose logic the change did not
touch. It moved with the placement, and the margin is smaller for that
reason. make test, with the bench, coverage and mutant checks on the
changed RTL, the equivalence proof of the placed netlist and the placed
checks, passed on the working tree.

5 Clean-clone run
=================

Run r15 was rebuilt from a clean clone of commit 4b1d719 by ``make signoff
SIGNOFF_FLAGS=--record``. Its layout equals that of the working tree
(same 6_final.odb checksum), and the sign-off command printed:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1053 s
   PASS  mutants      2 of 2 items passed, 2704 s
   ERROR faults       20 of 21 items passed, 457 s
           error r3_hit_waits_over_fill: patch exited with 1: 1 out of 5 hunks FAILED
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dfu (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, levels, record
   FAIL  power ratio quarter: 47.9% of full load (at most 40%)
   PASS  power ratio idle: 11.1% of full load (at most 15%)

The patch that plants review item R3 no longer matched the lookup unit,
whose bounce outputs gained the early bounce term, so the fault could not be
applied. make test does not run the faults check, which is why it passed.
The patch was rebased in commit 8e828bc, which changes no design file.
The faults check alone (``signoff run --only faults``) then passed on that
commit:

.. code-block:: text

   PASS  faults       21 of 21 items passed, 237 s

Setup is +10.5 ps (func and mbist, SS) and +6.17 ns (shift), hold +28.4,
+20.0 and +14.2 ps at SS, TT and FF, the static drop 2.00% (VDD) and 1.58%
(VSS), router and DRC markers 0, coverage 99.1% of lines and 98.6% of
branches, and mutants 90% of both draws. The same five mutants survive as
in release 1.0, and the one drawn on the changed RTL (the live bit term of
the live gate, inverted) was caught by test=hits. The waiter-mask mutant
of release 1.0 (100 here) was proved equivalent. The project's checks
passed but for the quarter-load ratio: SLVT 4.98%, hold buffers 7,125 or
7.37% of cell area, gating 98.2% in two levels, the enable check, spare
cells 0.58%, and the views against flat timing with the differences listed
in tests/views/differences.txt. Synthesis gives 32,492 cells and the layout
44,057 placed instances, 6,310.2 um2 of standard cells.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` alone in a clean
clone of commit 98018b7 (the rebased patch and the renewed record), rebuilt
the same layout and gave SIGNOFF PASS under the release bars, 30 checks,
with the faults check at 21 of 21, the record at 24 of 24 figures and no
item open. Its mutant check gave the same verdicts as the record run's.
It reached its verdict 86 minutes after it started. Its project checks,
which run after the sign-off command, were cut short when the session that
ran them ended. They were run again to the end on the same clone (``make -k
checks check-cases check-floorplan check-floorplan-case``, 13 minutes), and
passed but for the quarter-load ratio (47.9%), with every bad case failing
as it must.

The timing correlation of the flow against sign-off (timing_correlation.rst)
and the exception count by exception (exceptions.rst) were redone on the
layout of the release run afterwards. The record of r16 traces the tap
leads and the setup path of r15.
