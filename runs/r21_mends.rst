.. ===========================================================================
.. r21_mends.rst : release 2.2, three mends of release 2.1, run r21
.. ===========================================================================

==================================================
Run r21: release 2.2, three mends of release 2.1
==================================================

Release 2.2 is release 2.1 with three faults mended, laid out once by a new
run at 833 ps with the grade's limits, flow settings and pins. Its sources
are release 1.2's patched copy with the mends applied after it as patches
of their own (mend/rtl.patch, mend/model.patch and mend/bench.patch). Each
trial was taken to the final database with ``make mend-final`` on eight
threads in a clean clone of its commit, about 17 minutes from synthesis to
the final report.

1 Faults and mends
==================

A sampler descriptor's border colour with exponent 31 was converted by
``{half[15], 8'd255, half[9:0], 13'd0}`` in dfu_decode.v, which carries the
quiet bit through unchanged, so a signalling NaN stayed signalling (0x7C01
gave 0x7F802000). The reference model's half_to_float had the same rule.
Both now set bit 22 for every nonzero trailing significand. The bench's
config run places a sampler with borders 0x7C01, 0xFC05, 0x7E00 and 0x7D55
and checks the four words against 0x7FC02000, 0xFFC0A000, 0x7FC00000 and
0x7FEAA000, written in the bench. On release 2.1's RTL it fails on three
of them with exactly the wrong words (``make mend-bench-release-2-1``).

A core reset loaded 0 into fill_gray_reg and issue_gray_reg of dfu_ring.v
from any value at one edge while the ring went on sampling each bit on its
own, so a read around the reset could return a count that never existed.
Each code now carries a valid bit above the Gray bits, and a core reset
drops the valid bit, clears the set Gray bits one an edge and raises the
valid bit again (design specification, section 6.2). The first trial had no
idle edge between the valid bit and the Gray bits. Reading that RTL showed
that the crossing bound, one core period with no minimum, lets the valid
bit's fall and the next edge's Gray change reach the ring together, which
gives the same kind of invented count. The second trial leaves one edge
idle after the valid bit falls and before it rises. The monitor of ``make
check-gray`` checks over test=resets that each code changes in at most one
bit at any core_clk edge outside a ring reset, and that no Gray bit changes
next to the valid bit in those orders. On release 2.1's RTL it reports 11
changes of more than one bit, and on the first trial's ring 36 Gray bit
changes next to the valid bit (``make check-gray-case``).

The case analysis on the output of u_mbist.active_reg (E15) held the BIST
select at 0 in func and 1 in mbist, so no path from the flop was timed at
core_clk, although a BIST start sets it during functional operation one
cycle ahead of the first March write. The constant is gone from the
constraints, and func and mbist time the select and both arms of every
BIST multiplexer. ``make check-select`` times every path from the flop on
the routed netlist. With the old constant added back
(tests/cases/select_constant) it finds no timed path to a macro or a gate
enable in either mode.

2 Trials
========

The table gives each trial's figures from the flow's final report on
extracted wires, the global route log and the router.

======  =========  =============================  ===========  ===========  ===============  =====  ========  ==========
Trial   Commit     Change                         Setup ps     Hold SS/FF   Hold buffers     SLVT   Overflow  Verdict
======  =========  =============================  ===========  ===========  ===============  =====  ========  ==========
1       f73461b    the three mends                +4.4/+4.4    22.9/12.1    4,002, 4.83%     7.6%   1         RTL hazard
2       cc544a0    idle edges around the valid    +15.0/+15.0  15.2/12.0    3,157, 3.60%     8.5%   4         kept
                   bit
======  =========  =============================  ===========  ===========  ===============  =====  ========  ==========

Both trials routed with no violation. After the clock tree the second
trial read -14.2 ps at SS on the raw core_rst_n into fill_gray_reg, a path
that the reset's one-period bound (E5) times through the synchronizer's
scan-mode mux and that the longer clear logic of the counts made deeper,
and -9.4 ps on the data banks' addresses, -5.4 ps into
u_issue.doubt_reg and -4.7 ps on tex_valid into the issue unit's gate.
Repair after routing took every end to +15.0 ps or more. The sign-off
command's worst setup path is the same reset path, at +21.4 ps.
The first trial's paths from the BIST select met every check with at least
+48.0 ps of setup and +37.3 ps of hold at FF.

3 Timing of the BIST select
===========================

The table gives ``make check-select`` on the second trial's routed netlist
and SPEF, each mode and corner in a timer run of its own. func and mbist
read the same figures, since the constant on the select was the only
difference between them.

==========  ====  ===========  ===========  ===========
Check       Ends  Macro ps     Gate ps      Register ps
==========  ====  ===========  ===========  ===========
Setup SS    1385  +82.98       +149.70      +294.81
Hold SS     1385  +136.01      +229.76      +134.88
Hold TT     1385  +77.91       +163.94      +95.30
Hold FF     1385  +41.87       +123.34      +71.61
==========  ====  ===========  ===========  ===========

The 1,385 ends are 1,338 macro inputs through the BIST multiplexers, the
enables of 16 clock gates (unit gates and SRAM tap gates) and 31 registers.

4 Record run
============

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
1db60fd, which differs from the second trial's commit in documents, views,
pictures and the pending list only, from 13:23 to 13:58 (35 minutes), with
the flow on eight threads and the sign-off command on eight jobs. It
rebuilt the second trial's final DEF byte for byte (sha256 eb4a4763) and
gave::

   SIGNOFF PASS dfu_2_2: 29 passed; not applicable: lock, frozen, antenna, levels, record

The record's 22 figures are in runs/signoff.csv (commit 4285878). The
project's own checks ran to the end. All passed but for the quarter-load
power ratio, 48.6% of full load against at most 40% (idle 12.3%), so
``make signoff`` exited non-zero. The case checks failed as they must: the
Gray count monitor found 11 changes of more than one bit on release 2.1's
ring and 36 Gray bit changes next to the valid bit without the idle edges,
the mended bench gave 25 failures on release 2.1's RTL, and the select
check found no timed path from the select with the old constant added
back. The select check read the figures of section 3 again.

The mutant check caught 90% of the general draw and 85% of the control
draw, with six survivors: 5, 12, 28, 90 and 94, of the kinds that survive
on the earlier releases, and 108, which takes out the idle edge after the
issue count's valid bit falls. Mutant 108 changes no port in zero-delay
simulation, since the ring reads 0 while the valid bit is low. Applied to
the mended ring as tests/cases/gray_issue_settle/ring.patch, it leaves the
bench passing and makes the Gray count monitor report 11 Gray bit changes
at the edge after the issue count's valid bit fell (``make
check-gray-case``, run after the record run on the same sources). The
sign-off command's mutant check cannot count the monitor, since its bench
may not reach inside the design.

The release run, ``signoff run signoff/dfu_2_2.toml -j 8 --release``, ran
alone on the record run's clone brought to commit 4285878 from 14:00 to
14:21 and gave ``SIGNOFF PASS dfu_2_2: 30 passed; not applicable: lock,
frozen, antenna, levels``, with record 24 of 24 and the same six mutant
survivors.

5 Before and after
==================

The table gives release 2.2 beside release 2.1, both at 0.833 ns. Sign-off
figures are from each release's record run, flow figures from the flow's
final report, and cell power from ``make check-power`` with the bench at
its own 0.909 ns.

==================================  ================================  ================================
Figure                              Release 2.1 (run r20)             Release 2.2 (run r21)
==================================  ================================  ================================
Setup WNS at SS, func and mbist     +20.7, +20.7 ps                   +21.4, +21.4 ps
Setup WNS at SS, shift              +6.25 ns                          +6.27 ns
Hold at SS, TT, FF                  +14.9, +14.8, +8.3 ps             +11.9, +13.6, +9.8 ps
Port skew, worst corner             11.2 ps of 41.65                  31.9 ps of 41.65
Timing exceptions                   15                                14
SLVT share (check-vt)               11.97%                            8.55%
Cell area, sign-off                 6,230.5 um2                       6,126.9 um2
Placed cells, sign-off              41,397                            40,259
Hold buffers (check-hold-buffers)   4,218, 4.94%                      3,157, 3.60%
Wire length, sign-off               384,242 um                        390,134 um
Vias, sign-off                      433,635                           435,749
Static drop, VDD and VSS            1.85%, 2.12%                      1.84%, 2.12%
Power at full load with SRAMs       60.42 mW                          60.23 mW
Cells at full load (check-power)    9.977 mW                          9.801 mW
Cells at quarter load, share        4.939 mW, 49.5%                   4.765 mW, 48.6%
Cells at idle, share                1.316 mW, 13.2%                   1.203 mW, 12.3%
==================================  ================================  ================================

6 Not run
=========

* The power check was not run with the bench at 0.833 ns, as for release
  2.1.
* The select check times on the flow's extraction at every corner, not on
  the sign-off command's extraction of each corner.
* The SRAM tap leads were not traced. At the flow's final report 4 of 11
  taps are inside 30 to 40 ps: data bank 1 at 33.9 ps, the queue at 36.2
  ps and the staging macros at 39.7 and 37.0 ps, against their aim of 10
  ps. Banks 0, 2 and 3 land at 53.8 to 58.2 ps, tags 0, 2 and 3 at 13.8 to
  16.7 ps and tag 1 at 55.4 ps.
