.. ===========================================================================
.. r06_r08_grid_power_taps.rst : supply mesh, gated registers and clock taps
.. ===========================================================================

=====================================================================
Runs r06 to r08: supply mesh, gated registers and SRAM clock taps
=====================================================================

Each of these runs rebuilt the layout from a clean clone of its commit with
``make signoff SIGNOFF_FLAGS=--record`` (build folders under /var/cache),
which runs the flow to GDS, the whole sign-off command and the project's own
checks with their bad cases.

Static drop
===========

Run r04 dropped 4.57% on VDD and 3.67% on VSS against 2.4%, worst at the
four tag macros. Each tag macro draws 3.2 mW on the full-load activity from
5.5 x 11.2 um through M4 supply pins, and the core grid's M5 straps at
5.4 um crossed it with one strap of each net. The four V5 cuts of that strap
carried the whole macro current, which at the analysis' cut resistance is
about 13 mV. The mesh on M8 and M9
repeated every 10 um, so only two straps of each net lay under a bump.

Trial grids were built on a copy of r04's routed database and the drop
analysis of that run was repeated on each, on r04's power. The table gives
the worst drop of each rail. A bump feeds either three points of each of its
straps or the strap over the pad's whole length.

=====================================================  =====  ============  ============
Grid                                                   Feed   VDD (%)       VSS (%)
=====================================================  =====  ============  ============
r04: mesh 1.6 um at 10 um, M7 at 21.6 um                3      4.57          3.67
r04                                                    pad    4.43          3.66
M5 at 1.08 um over every macro                         3      2.80          2.13
and M7 at 5.4 um                                       3      2.35          1.85
M5 at 1.08 um, mesh at 5 um, M7 at 21.6 um             pad    1.68          1.49
the same with M7 at 10.8 um                            pad    1.59          1.40
M5 at 2.16 um, mesh at 5 um, M7 at 10.8 um             pad    2.05          1.80
M5 at 1.08 um, mesh at 10 um, M7 at 10.8 um            pad    2.55          1.96
M5 at 1.08 um over tag and queue only, mesh at 5 um    pad    1.63          1.48
=====================================================  =====  ============  ============

The last row was taken. M7 stays at 21.6 um, since a denser M7 gained under
0.1 points and takes signal tracks. The first route of it had 125 spacing
markers between the 1.6 um mesh straps, which stood 0.9 um apart where the
technology asks 1 um beside straps over 1 um wide, and 5 M4 markers between
the obstructions of abutting macros. The straps were narrowed to 1.48 um and
every pair of neighbouring macros now stands 0.48 um apart, which also clears
the marker at the staging pair of r04. The feed points come from the layout
(``make bump-sources``).

Power ratio
===========

The project's power-ratio check (``make check-power``) first ran on r06:

.. code-block:: text

   PASS  power full: standard cells 13.305 mW, total 49.523 mW, 11 SRAM macros 36.218 mW
   PASS  power quarter: standard cells 8.823 mW, total 35.525 mW, 11 SRAM macros 26.701 mW
   FAIL  power ratio quarter: 66.3% of full load (at most 40%)
   PASS  power ratio idle: 8.3% of full load (at most 15%)

On r06, 1,569 flip-flops sat behind a unit gate alone. The largest group,
the 512-bit fill register, loaded the fill bus in every cycle that dfu_data
was clocked, 1.08 mW at quarter load and 1.38 mW at full load. The fill register now loads under
fill_valid through a local gate, and the LRU bits and the live, pending and
replay bits of the prefetch queue got local gates whose enables avoid the
late hit and bounce signals of the tag compare (r07). The bench, coverage and
mutants passed on the new RTL, and equivalence and gate-level simulation on
its layout.

The quarter-load share fell to 60.2% and stays open. Cell power now follows
the transfers closely. In the 4,000-cycle window the full-load run makes
2,144 requests and 1,605 texture issues and the quarter-load run 1,000 of
each, and idle plus a fixed energy per transfer gives 6.2 mW for quarter
load against the 6.41 mW measured. On that estimate the share cannot fall
below 53% (2,000 of 3,749 transfers) for a design whose power follows its
transfers, whatever its idle power, so the 40% target looks inconsistent
with the workload definitions and is held open for the customer.

Clock taps
==========

On r07 the gate copy that clocks a staging macro hung on a tree branch
driven by a BUFx2, whose slew rose to 124 ps. The staging unit's registers
were then clocked 116 ps after the mean of the port registers, and the port
skew limit of 45 ps failed:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.11567 ns (at most 0.04545),
        u_stage.staged_res_reg[34]$_SDFF_PP0_/CLK at 0.4612, mean 0.3455

The taps now use only nets driven by x6 or stronger cells where any lie
within reach (r08).

Results
=======

Run r06 passed every check of the sign-off command but the stale pending
row of the run record, and r07 failed the port skew above. Run r08 passed
every check. The clone had no locked limits beside it, so its lock check was
not applicable; ``make test`` compares the lock. The sign-off lines of r08
are these:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  lvs          7 of 7 items passed, 120 s
   PASS  crossings    12 of 12 items passed, 230 s
   PASS  parasitics   3 of 3 items passed, 398 s
   PASS  electrical   19 of 19 items passed, 398 s
   PASS  slack        63 of 63 items passed, 400 s
   PASS  corners      14 of 14 items passed, 400 s
   PASS  routing      6 of 6 items passed, 507 s
   PASS  bench        16 of 16 items passed, 625 s
   PASS  coverage     3 of 3 items passed, 685 s
   PASS  macros       19 of 19 items passed, 701 s
   PASS  power        4 of 4 items passed, 701 s
   PASS  ir           2 of 2 items passed, 861 s
   PASS  equiv        6 of 6 items passed, 1083 s
   PASS  gatesim      24 of 24 items passed, 1232 s
   PASS  rtl          7 of 7 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  mutants      2 of 2 items passed, 1533 s
   PASS  exceptions   3 of 3 items passed, 1917 s
   PASS  clocks       24 of 24 items passed, 1917 s
   PASS  constrained  26 of 26 items passed, 1917 s
   PASS  sdc          30 of 30 items passed, 1918 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS  0.023925 ns (at least 0), tex_data[1] to u_issue.pref_ready_reg$_DFF_PN0_/D
   slack hold/func/SS   0.025905 ns (at least 0), u_mshr.g_entry[3].valid_reg$_SDFFE_PP0P_/QN to u_mshr.previous_onehot_reg[5]$_DFF_P_/SI
   ir    drop/VDD       2.002 % (at most 2.4), 14 mV at u_pfq.u_queue.u_ram (6.34, 63.888)
   ir    drop/VSS       1.5869 % (at most 2.4), 11.1 mV at u_lookup.g_tag[0].u_tag.u_ram (47.143, 46.272)

The figures of the three runs are compared below. Power is the sign-off
command's on the full-load window; cell power and the ratios are the
project's check-power.

==================================  ===========  ===========  ===========
Figure                              r06          r07          r08
==================================  ===========  ===========  ===========
Worst setup slack (ps)              +14.1        +13.8        +23.9
Worst hold slack (ps)               +10.4        +10.5        +10.1
Static drop VDD, VSS (%)            2.02, 1.60   2.00, 1.59   2.00, 1.59
Router markers, DRC                 0, 0         0, 0         0, 0
Port skew (ps, limit 45)            38.8         115.7        25.8
Placed cells                        41,848       41,677       41,623
Power, full load (mW)               58.8         56.2         56.2
Cell power full, quarter (mW)       13.31, 8.82  10.64, 6.41  10.68, 6.45
Quarter and idle share (%)          66.3, 8.3    60.2, 11.0   60.3, 11.3
SLVT share (%)                      2.71         5.68         6.27
Hold buffers, share of area (%)     6.59         6.41         6.27
==================================  ===========  ===========  ===========

Open and unchecked
==================

* Quarter-load cell power, 60.3% of full load against 40%, stays in
  signoff/pending with the estimate above.
* The SRAM clock taps of r08 land 22 to 53 ps ahead of their registers on
  extracted wires, against the 30 to 40 ps of finding R12, and only the two
  staging macros (35.0 ps) are inside. The taps are chosen at the clock tree
  on placement estimates, which read the lead 4 to 16 ps larger than
  extraction does. The hold buffers that the lead serves take 6.27% of cell
  area against 8%. A wider choice of tap buffers (seven sizes) was tried;
  at the tree stage its taps landed 3 to 63 ps ahead, further from the aim
  of 45 ps, so it was not routed or kept. A delay buffer in front of each tap
  that still landed too early was tried as well. At the tree stage it moved
  banks 2 and 3 from 64 and 65 ps to 37 and 38 ps, which the shift seen on
  r08 would carry to about 30 ps or below, so it was not routed or kept
  either. The lead needs the taps chosen on routed parasitics.
* The trial grids were judged on r04's placement and power only. The
  chosen grid was then judged by the sign-off command on r06 to r08.
