.. ===========================================================================
.. runs.rst : table of layout runs of dfu
.. ===========================================================================

==================
Sandakan-DFU runs
==================

Each row below is one run of the flow that decided something. Setup slack
is at the slow corner in the func mode and hold slack is the worst of the
corners timed, from the flow's own timing with ideal clocks before the
clock tree and from the sign-off command after routing.
Overflow before global routing is the global placer's final density
overflow. Area is the synthesized area of standard cells and macros. A
record of each run follows the table.

======  =========  ===========  ========  ==========  ========  ==========  =====  ==========  ======================================
Run     Commit     Stage        WNS (ps)  TNS (ps)    Hold(ps)  Overflow    DRC    Area (um2)  Purpose
======  =========  ===========  ========  ==========  ========  ==========  =====  ==========  ======================================
r01     3ace6ed*   placement    +17.0     0           +0.84     0.099 (gp)  n/a    13,006      first placement, MISS_ENTRIES 16
r02     3ace6ed*   placement    -126.7    -23,296     +1.60     0.099 (gp)  n/a    13,638      MISS_ENTRIES 24
r03     7df5c2c    placement    +18.9     0           +0.75     0.099 (gp)  n/a    13,606      launch register select from read_live
r04     a582926*   sign-off     +12.4     0           +3.8      0 (grt)     1      13,855      first whole sign-off of the routed layout
r05     see note   route        +12.7     0           +9.9      0 (grt)     1      13,855      scan_en slews repaired after route
r06     013beba    sign-off     +14.1     0           +10.4     0 (grt)     0      13,637      5 um mesh, dense M5 on tag and queue macros, macro spacing
r07     1d9e5a0    sign-off     +13.8     0           +10.5     0 (grt)     0      13,639      fill register, LRU and queue status bits gated
r08     38bed30    sign-off     +23.9     0           +10.1     0 (grt)     0      13,639      SRAM clock taps only on nets of x6 or stronger drivers
r09     672da7c    route        n/r       n/r         n/r       n/r         n/r    n/r         SRAM clock taps chosen again after route (not kept)
r10     a1fae02    sign-off     +27.0     0           +12.7     0 (grt)     0      13,917      spare cells, miss tracker enable, flow timed on SPEF
r11     19f0c7e    slack        +25.9     0           +13.6     0 (grt)     n/r    13,917      smaller clock gates for the SRAM taps
r12     ab2d166    slack        -14.6     n/r         +13.6     0 (grt)     n/r    13,917      die back at the frozen outline
r13     a015925    sign-off     +20.5     0           +14.3     0 (grt)     0      13,917      SLVT clock gates, unit gate clocks delayed
r15     4b1d719    sign-off     +10.5     0           +14.2     0 (grt)     0      13,989      transfer enables, fill inputs ANDed with fill_valid
r16     fa3880c    final        +7.5      0           +14.4     n/r         n/r    13,989      SRAM taps on a lead weighted by input (not kept)
r17     4f5e0ed    sign-off     +10.5     0           +14.2     0 (grt)     0      13,989      release 1.2: format ECO by spares and metal
r18.1   d219eb1*   final        +21.7     0           +13.7     0 (grt)     0      13,981      release 2.0, 424 rows, one west column
r18.1b  0455602*   final        +26.7     0           +15.0     0 (grt)     0      13,981      SRAM tap delay stages (drop 3.41%)
r18.1c  0455602*   final        +23.0     0           +13.8     4 (grt)     0      13,981      416 rows, same column (not taken)
r18.2   0455602*   final        +30.7     0           +14.3     0 (grt)     0      13,981      tags by bank 0, queue at the edge (drop 4.36%)
r18.3   3cb3353*   final        +30.3     0           +14.8     0 (grt)     0      13,981      tags under an M7 pair (drop 2.48%)
r18.4   3cb3353    final        +30.2     0           +12.1     1 (grt)     0      13,981      hold repair only where missed (drop 2.50%)
r18.5   eeef067    final        +22.3     0           +12.1     0 (grt)     0      13,981      M6 straps over the tags (port skew 52.9 ps)
r18.6   f6d137b    final        +26.7     0           +12.1     1 (grt)     0      13,981      port skew step at 40 ps (LRU 50.5 ps)
r18.7   f6d137b*   final        +29.1     0           +12.1     1 (grt)     0      13,981      taps off the unit gates' nets (46.9 ps)
r18.8   0714b7b    final        +16.2     0           +12.1     1 (grt)     0      13,981      port skew limit 30 ps (kept)
r18     8bfbc36    sign-off     +18.9     0           +8.2      1 (grt)     0      13,981      release 2.0: third record run, SIGNOFF PASS
r20.1   fe4acc4    final        +3.4      0           +12.1     2 (grt)     0      13,789      release 2.1 at 833 ps, ports by the placer
r20.2   e7ebced*   final        +22.2     0           +11.9     1 (grt)     0      13,789      ports fixed at release 2.0's abstract
r20.3   e7ebced*   final        +22.1     0           +12.0     2 (grt)     0      13,789      tap stages nearest the lead (kept)
r20.4   e7ebced*   final        -16.0     -16.0       +12.0     1 (grt)     0      13,789      pin shapes drawn from the abstract (not kept)
r20     adf2e47    sign-off     +20.7     0           +8.3      2 (grt)     0      13,789      release 2.1: record run, SIGNOFF PASS
r21.1   f73461b    final        +4.4      0           +12.1     1 (grt)     0      13,823      release 2.2, three mends (RTL hazard)
r21.2   cc544a0    final        +15.0     0           +12.0     4 (grt)     0      13,789      idle edges around the valid bit (kept)
r21     1db60fd    sign-off     +21.4     0           +9.8      4 (grt)     0      13,789      release 2.2: record run, SIGNOFF PASS
======  =========  ===========  ========  ==========  ========  ==========  =====  ==========  ======================================

A star marks a run made on a working tree that held, besides that commit,
unfinished edits: of the texture issue path (dfu_issue) for r01 and r02,
which touch none of the paths named in the records, and of the repair
scripts for r04. Run r05 is the layout of the commit that adds its row,
checked by the sign-off command's slack, clocks, electrical, placement and
routing checks only (build/signoff/backend): every slew and capacitance
limit passed, and the one M4 marker between the abutting staging macros
remains. Instance counts at each MISS_ENTRIES
setting tried are in the record of r01 and r02.

Runs r06 to r08 were each rebuilt from a clean clone of their commit by
``make signoff SIGNOFF_FLAGS=--record``, and their record is
r06_r08_grid_power_taps.rst. Run r07 carries the first RTL change after RTL
freeze, with its reason in that record. Setup and hold of the sign-off runs
are the sign-off command's.

Runs r09 to r13 are recorded in r09_r13_closure.rst. Run r09 was a flow run
on a working tree whose build was not kept, so only its clock-tap figures
are known (n/r: not recorded). Runs r10 and r13 were rebuilt from a clean
clone by ``make signoff SIGNOFF_FLAGS=--record``; the sign-off command wrote
runs/signoff.csv with --record on r13. Runs r11 and r12 were flow runs of
the main checkout, and their setup and hold are the sign-off command's slack
check alone. Run r10 carries the second RTL change after freeze.
The flow's final report now times the extracted wires through a SPEF, which
traced the hold difference of r08's report, and the flow and sign-off slacks
of r15 are compared endpoint by endpoint in timing_correlation.rst (make
timing-correlation on the release run of r15). The
timing exceptions of r15 and the endpoints that each covers are recorded in
exceptions.rst.

Run r14 is no layout run and has no row. It rebuilt the layout of r13 with
``make final``, reproduced r13's power figures with ``make check-power``
and split them by unit, kind and transfer with ``make power-breakdown``. Its
record is r14_power_breakdown.rst.

Run r15 carries the third RTL change after freeze, the enables that follow
transfers, and was rebuilt from a clean clone by ``make signoff
SIGNOFF_FLAGS=--record``. Its record is r15_transfer_enables.rst.

Run r16 rebuilt r15's netlist with the SRAM taps chosen on a lead weighted
by input. It is judged by the flow's final report on extracted wires
(setup and hold above) and by the project's power, breakdown and view
checks, without a sign-off run. It took the hold buffers in front of the
macros from 971 to 359 and raised quarter-load power from 47.9% to 48.4% of
full load, so it was not kept. Its record, r16_sram_taps.rst, also traces
the tap leads and the setup path of r15.

Run r17 is release 1.2, the format ECO on the routed database of r15 as
make rebuilds it. Its record is r17_format_eco.rst, and the bench of its
patched copy is in r17_formats_bench.rst. Release 1.1 was rebuilt by
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 02a0807, and
the ECO's sign-off ran on the same clone at 4f5e0ed. Its area is release
1.1's, since no cell was added, and its slacks are the sign-off command's
for dfu_eco.

Run r18 is release 2.0, the function of release 1.2 in the compact outline
of the design specification, section 14. Rows r18.1 to r18.8 are its
trials at 424 rows (r18.1c at 416), each taken to the final database, with
slacks from the flow's final report on extracted wires; r18.6 to r18.8
change only the clock tree after the fifth trial's placement. A star marks a
trial made on a working tree that held the next commit's flow change
before it was committed. Its record is r18_compact_floorplan.rst.

Run r20 is release 2.1, the 1.2 GHz grade of release 2.0 of the design
specification, section 15, at 833 ps. Rows r20.1 to r20.4 are its trials,
each taken to the final database, with slacks from the flow's final report
on extracted wires. Trial r20.4 ran on a working tree whose change of the
pin shapes was taken back, and r20.3 is the kept layout. Its record is
r20_speed_grade.rst.

Run r21 is release 2.2, release 2.1 with three faults mended: signalling
NaN border colours, the one-step clear of the Gray-coded error counts at a
core reset, and the untimed BIST select. Rows r21.1 and r21.2 are its
trials, each taken to the final database in a clean clone of its commit on
eight threads, with slacks from the flow's final report on extracted
wires, and r21.2 is the kept layout. Its record is r21_mends.rst.
