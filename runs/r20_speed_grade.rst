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
3       as 2, tap delay stages kept at    +22.1/+22.1   16.8/12.0    4,218, 4.94%      12.0%  2         pin shapes 1 nm
        the count nearest the lead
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
the placement command draws its own shape. Trial 4 draws each shape as the
abstract gives it, to the nanometre, and a test on trial 3's database
matched all 1,285 pins after the port placer had run.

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
