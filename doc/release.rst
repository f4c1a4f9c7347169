.. ===========================================================================
.. release.rst : release notes of dfu
.. ===========================================================================

=============================================
Sandakan-DFU release notes
=============================================

Sandakan-DFU is the bindless descriptor fetch unit of a GPU shader core. The
block ``dfu`` prefetches the resource and sampler descriptors of the 64 wave
slots of one core, caches them in a 16 KB four-way descriptor cache, decodes
each once and stages it by wave slot, and a texture instruction reads both
decoded descriptors in one cycle. It is one flat ASAP7 layout with eleven
SRAM macros, closed at 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, and the GPU
places it 96 times. Releases 2.1 and 2.2 are its 1.2 GHz grade, closed at
0.833 ns. Releases 2.0 to 2.2 measure 190.080 x 118.800 um, and releases
1.0 to 1.2 measure 204.768 x 127.980 um.

Release 2.2, run r21, is described in section 1, release 2.1, run r20, in
section 2, release 2.0, run r18, in section 3, release 1.2, run r17, in
section 4 and release 1.1, run r15, in section 5. Release 1.0 is run r13,
rebuilt by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit a015925. Later commits change documents, the sign-off record and
pictures of r13 and the equivalence bad case only. The release run, ``make
signoff SIGNOFF_FLAGS=--release``, ran alone in a clean clone of commit
bb2bd1f, which holds the renewed record, and rebuilt the same layout.

Releases 1.0 to 2.1 carry three faults that release 2.2 mends: a signalling
NaN border colour converts to a signalling NaN, a core reset clears the
Gray-coded error counts in one step while the ring samples them, and the
constraints hold the BIST select constant in func and mbist, so its switch
is timed in no mode at core_clk (section 1). Their layouts stay as they
were.

1 Release 2.2
=============

Release 2.2 is release 2.1 with those three faults mended at their cause:
the border conversion of dfu_decode.v and of the reference model, the clear
of the error counts in dfu_ring.v (design specification, section 6.2), and
the case analysis on u_mbist.active_reg, which the constraints no longer
set (design specification, section 2.3). The mends, the model's change and
the new tests are patches of their own in mend/, applied after release
1.2's patches (``make mend-sources``). The layout is a new run at 833 ps
with the grade's limits, flow settings and pins, chosen by ``MENDED=yes``
beside ``FLOORPLAN=compact GRADE=1200`` (``make mend-final``, ``make
mend-handoff``) and signed off by signoff/dfu_2_2.toml, which includes the
grade's limits alone. The two trials and their causes are recorded in
runs/r21_mends.rst, and the layout is the second trial's.

``make signoff`` and CI build release 2.2 alone from this release on. The
layouts of releases 1.1 to 2.1, with the ECO of release 1.2 and its scripts
(eco/eco.mk, eco/eco.tcl, eco/spares.tsv, tools/eco_layers.tcl), stay in
the tree outside the build and CI, and ``make signoff`` at commit fb737a8
rebuilds and signs them off.

1.1 Tests of the mends
----------------------

Each mend has a test that fails on release 2.1 and passes on release 2.2.

==========================  =========================================  ============================================
Fault                       Test                                       On release 2.1
==========================  =========================================  ============================================
Signalling NaN border       NaN border case in test=config, words      border_r, border_g and border_a fail with
                            written in the bench                       0x7F802000, 0xFF80A000, 0x7FAAA000
                                                                       (``make mend-bench-release-2-1``)
Gray count clear            monitor over test=resets, at most one      11 changes of more than one bit
                            bit a core_clk edge (``make check-gray``)  (``make check-gray-case``)
BIST select untimed         every path from u_mbist.active_reg timed   no timed path to a macro or gate end in
                            and met (``make check-select``)            func or mbist (``make check-select-case``)
==========================  =========================================  ============================================

The monitor also fails on release 2.2's ring with the idle edges around
the valid bit taken out, with 36 Gray bit changes next to the valid bit.
The bench's reads of ERR_FILL and ERR_ISSUE around five core resets check
at the ports that every read returns the count before the reset or 0, and
0 from the third ring_clk edge after core_rst_n falls (interface
specification, section 7.1).

1.2 Sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
1db60fd in 35 minutes, with the sign-off command on eight jobs. It rebuilt
the second trial's final DEF byte for byte (sha256 eb4a4763) and gave
SIGNOFF PASS on release 2.2 with 29 checks passed. Lock, frozen, antenna,
levels and record were not applicable: the clone has no lock to compare,
the configuration freezes nothing, the kit has no antenna rules, no macro
is a hardened block, and a record run writes the record instead of
comparing it. Its 22 figures of release 2.2 are in runs/signoff.csv
(commit 4285878). The project's own checks ran to the end and passed but
for the quarter-load power ratio (48.6%), so ``make signoff`` exited
non-zero, and every case check failed as it must.

The mutant check caught 90% of the general draw and 85% of the control
draw. Six drawn mutants survive. Five are of the kinds that survive on
the earlier releases (section 5.4): a bit of the core's copy of
GATE_FORCE (5), the sampler staging macro's enable held during BIST (12),
the pointer
comparison of the replay order (28), the parked slot's match (90) and the
BIST failure that only a faulty macro shows (94). The sixth, 108, takes
out the idle edge after the issue count's valid bit falls at a core reset.
It changes no port in zero-delay simulation, since the ring reads 0 while
the valid bit is low, and the Gray count monitor catches it with 11 Gray
bit changes after the valid bit fell (``make check-gray-case``, whose case
of mutant 108 was added after the record run and run on the same sources).
The sign-off command's mutant check does not count that monitor, since its
bench may not reach inside the design.

1.3 Figures
-----------

The table gives release 2.2 beside release 2.1, both at 0.833 ns.
Sign-off figures are from each release's record run, flow figures from the
flow's final report, and cell power from ``make check-power`` with the
bench at its own 0.909 ns.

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
Utilization of the core, sign-off   73.1%                             72.6%
Placed cells, sign-off              41,397                            40,259
Hold buffers (check-hold-buffers)   4,218, 4.94%                      3,157, 3.60%
Wire length, sign-off               384,242 um                        390,134 um
Vias, sign-off                      433,635                           435,749
Global route overflow               2 tracks, 2 gcell edges           4 tracks, 4 gcell edges
Router violations                   0                                 0
Static drop, VDD and VSS            1.85%, 2.12%                      1.84%, 2.12%
Power at full load with SRAMs       60.42 mW                          60.23 mW
Cells at full load (check-power)    9.977 mW                          9.801 mW
Cells at quarter load, share        4.939 mW, 49.5%                   4.765 mW, 48.6%
Cells at idle, share                1.316 mW, 13.2%                   1.203 mW, 12.3%
Gated flip-flops (check-gating)     98.22%                            98.15%
Spare cells (check-spares)          0.47%                             0.48%
==================================  ================================  ================================

The worst setup path of release 2.2 runs from core_rst_n into
u_ring.fill_gray_reg, under the reset's one-period bound through the
synchronizer's scan-mode mux, which is closed outside shift. The clear
logic of the counts made it deeper than release 2.1's. The paths from the
BIST select meet setup at SS with +82.98 ps at the macro inputs and
+149.70 ps at the gate enables, and hold at FF with +41.87 and +123.34 ps
(runs/r21_mends.rst, section 3).

1.4 Views
---------

``make mend-handoff`` wrote the views of release 2.2 into
views/release_2_2 with their manifest. The abstract equals release 2.1's.
The timing models have new tables, and the SDC files set no constant on
the BIST select. The models against flat timing are listed in
tests/views/differences_2_2.txt: five hold differences at pref_data
inputs, where the model reads 5.3 to 13.9 ps less slack than flat timing,
on the safe side.

1.5 Open items
--------------

The quarter-load power ratio (48.6% against at most 40%) and the SRAM
clock taps (4 of 11 inside 30 to 40 ps at the flow's final report) stay
open and are listed in signoff/pending, with six surviving mutants within
the bars (section 1.2) and the walk term W1.

1.6 Release run
---------------

``signoff run signoff/dfu_2_2.toml -j 8 --release --out
build/signoff/dfu_2_2-release`` was started alone on the record run's
clone, brought to commit 4285878, which holds the renewed record, at
14:00, after the record run had ended, and ran for 21 minutes. It gave
SIGNOFF PASS under the release bars, with 30 checks passed, and the same
mutant figures and survivors as the record run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 678 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu_2_2: 30 passed; not applicable: lock, frozen, antenna, levels

Release 2.2 is released at commit 4285878. Later commits change only
documents.

2 Release 2.1
=============

Release 2.1 is the 1.2 GHz grade of release 2.0: the function of release
1.2 in release 2.0's outline and pins, closed with the core clock at 0.833
ns at SS (design specification, section 15). It takes release 2.0's place
in the chip floorplan. The RTL, model and bench are release 1.2's patched
copy, unchanged, so no patch of the grade's own was needed and the
equivalence to release 1.2 is that of the same sources. It is chosen by
``GRADE=1200`` beside ``FLOORPLAN=compact`` (``make speed-final``, ``make
speed-handoff``) and signed off by signoff/dfu_1200mhz.toml, which includes
the grade's limits alone. The plan was reviewed before the first layout run
(design review, section 6), and the four trials and their causes are
recorded in runs/r20_speed_grade.rst. The layout is the third trial's.

Releases 1.1, 1.2 and 2.0 stay as they were. The record run rebuilt release
1.1's final DEF (sha256 dcf2520c) and release 2.0's (sha256 d51f088e) byte
for byte, and release 2.1's final DEF is the third trial's (sha256
a423ee08).

2.1 Sign-off
------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
adf2e47 from 21:47. It rebuilt the layouts of releases 1.1, 2.0 and 2.1 side
by side, made the ECO of release 1.2, ran the sign-off command on the four
releases, then the project's own checks on each. The sign-off command's
verdicts were these, and the final DEFs of releases 1.1 and 2.0 came out
as before.

.. code-block:: text

   SIGNOFF PASS dfu_compact: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dfu_1200mhz: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dfu: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dfu_eco: 30 passed; not applicable: lock, antenna, levels, record

Excerpts of release 2.1's report in that run:

.. code-block:: text

   slack setup/func/SS   0.02066 ns (at least 0), tex_valid to u_clkrst.gen_core_gate[6].u_gate.u_cell/ENA
   slack setup/mbist/SS  0.02066 ns (at least 0), tex_valid to u_clkrst.gen_core_gate[6].u_gate.u_cell/ENA
   slack hold/func/FF    0.008347 ns (at least 0), u_decode.out_data_reg[173]$_DFF_P_/QN to u_stage.u_res.u_ram/wd_in[173]
   clocks port_skew/func/SS/core_clk  0.0098305 ns (at most 0.04165), u_data.fill_data_reg[59]$_SDFF_PP0_/CLK at 0.3578, mean 0.3677; 0 of 1473 port registers over
   ir drop/VDD  1.8451 % (at most 2.4), 12.9 mV at u_lookup.g_tag[3].u_tag.u_ram (26.299, 52.416)
   ir drop/VSS  2.1197 % (at most 2.4), 14.8 mV at u_lookup.g_tag[1].u_tag.u_ram (26.299, 28.992)
   power total  60.42 mW on the run test=workload, mode func, corner TT

The project's own checks then ran on each release to the end. On release
2.1 the threshold (11.97% SLVT), hold-buffer (4.94%), gating (98.22% of
flip-flops behind two levels), spare (0.47%), scan (9 chains, 3,067
shifts), reset (no unknown control output after reset on the RTL and the
netlist), enable, bump, views and floorplan checks passed. Its power check
failed on the quarter-load ratio alone (49.5% against at most 40%, listed
as on release 2.0; idle 13.2% against at most 15%), and ``make
speed-power-compare`` failed: the ratio rose 1.95 points over release
2.0's 47.55%, against at most half a point. The cause is traced in section
2.2, and the rise stands in signoff/pending. On releases 1.1, 1.2 and 2.0
the own checks failed only on the same ratio (47.9%, 47.9% and 47.6%), the
GDS XOR of release 1.2 against release 1.1 held 34 layers with 0
differences, and the comparison of release 2.0 with release 1.2 passed
(-0.39 points). ``make signoff`` ran for 222 minutes and ended in an error
for these listed misses alone.

2.2 Figures
-----------

The table gives release 2.1 at 0.833 ns beside release 2.0 at 0.909 ns.
Sign-off figures are from each release's report in the record run of r20
(release 2.0's equal those of its own record run), flow figures from the
flow's final report and logs, and power from ``make check-power`` on each
layout in the same run.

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

The power check simulates the bench at its own clock of 0.909 ns for every
release, so release 2.1's cell power in the table is that of its netlist at
1.1 GHz. At 1.2 GHz its dynamic part rises by 909/833, to about 10.9 mW at
full load, and the shares move by less than 0.1 point, since leakage is
under 0.1 mW at each load. The sign-off command's 60.42 mW is taken at
0.833 ns.

The quarter-load and idle shares rose because the free-running part of the
clock tree grew, and a rise that is the same at every load raises the
shares of the lighter loads most. Before repair at 833 ps every one of the
nine unit gates had its enable short of setup, so each got two delay
buffers (18, against 6 on five gates on release 2.0), and none came out
under the port-skew limit. The SRAM taps keep 15 delay stages ahead of
their gate copies, where release 2.0 kept none. These buffers switch in
every cycle at every load. By the power check's breakdown, clock power
rose by 0.198 mW at idle, 0.206 mW at quarter load and 0.175 mW at full
load, and 794 hold buffers of the HB4 kind, which release 2.0 does not
use, draw 0.063 mW at idle and 0.078 mW at quarter load. Together they
account for about 0.26 mW of the 0.36 mW rise at idle and 0.28 mW of the
0.41 mW at quarter load. The rest was not traced.

2.3 Views
---------

``make speed-handoff`` wrote the views of release 2.1 into
views/release_2_1 with their manifest. The abstract is release 2.0's with
one difference: the 76 pins on the west edge and the 514 on the east edge
are drawn 0.070 um deep, where release 2.0's are 0.069 um, since the flow
fixes each port at release 2.0's position by the placement command, which
draws its own depth (hand-off document, section 10). Positions, layers,
widths, supply straps and obstructions are the same. The timing models
have new tables timed against 0.833 ns, and the SDC files carry core_clk at
833 ps and name new reference pins for the port budgets. The models
against flat timing are listed in tests/views/differences_1200mhz.txt.

2.4 Open items
--------------

The open items of release 2.0 stand on release 2.1: the quarter-load power
ratio (49.5% against at most 40%, listed in signoff/pending), the SRAM
clock taps (5 of 11 inside their windows at the flow's final report; data
banks 1 and 2 at 7.2 and 12.7 ps, tags 0 to 2 at 28.1 to 29.9 ps and the
sampler staging macro at 28.0 ps against its aim of 10 ps, listed in
signoff/pending), five surviving mutants within the bars and the walk term
W1. Every macro keeps at least 39 ps of setup into it and 52 ps out of it
at SS on the sign-off extraction, and positive hold at SS and FF (run
r20's record, section 6). No change of RTL was needed, so the grade
carries no patch of its own (design specification, section 15.2).

2.5 Release run
---------------

``signoff run signoff/dfu_1200mhz.toml -j 4 --release`` was started alone
on the record run's clone, brought to commit 585cff9, which holds the
renewed record, at 01:31, after the record run's own checks had ended, and
ran for 70 minutes. It gave SIGNOFF PASS under the release bars, with
30 checks passed:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu_1200mhz: 30 passed; not applicable: lock, frozen, antenna, levels

Release 2.1 is released at commit 585cff9. Later commits change only
documents and the pending list.

3 Release 2.0
=============

Release 2.0 is the function of release 1.2, texel formats 0x0C and 0x17
included, laid out afresh in a compact outline of 190.080 x 118.800 um
(22,582 um2), 13.8% below release 1.2's 26,206 um2 at the same 1.6:1 aspect
(design specification, section 14). It is built from the patched copy of
the sources that make writes for release 1.2, with no change of RTL, model
or bench, and is chosen by ``FLOORPLAN=compact`` (``make compact-final``,
``make compact-handoff``). Its base layers, abstract and grid are new. The
floorplan plan was reviewed before the first layout run (design review,
section 4) and its arrangement again after the first trials (section 5).
The eight trials and their causes and fixes are recorded in
runs/r18_compact_floorplan.rst; the layout is the eighth trial's.

Releases 1.1 and 1.2 stay as they were. Every record run of r18 rebuilt
release 1.1's final DEF byte for byte (sha256 dcf2520c, as the release run
of release 1.2), so the ECO's spare map still names its instances.

3.1 Sign-off
------------

Three record runs of ``make signoff SIGNOFF_FLAGS=--record`` were made,
each in a clean clone, and each rebuilt releases 1.1 and 2.0 side by side,
made the ECO of release 1.2 and ran the sign-off command on the three
releases side by side, then the project's own checks.

* The first, of commit 2695ee4, gave SIGNOFF PASS on releases 1.1 and 1.2
  and SIGNOFF FAIL on release 2.0: its fill registers reached 52.9 ps from
  the mean clock arrival against at most 45.45 ps, and its configuration
  repeated the locked aspect goal. Its own checks were stopped unfinished.
* The second, of commit 35a00b2, carried the fix of the port skew
  (runs/r18_compact_floorplan.rst, section 5; design specification,
  section 14.6). Every port skew item of release 2.0 passed (33.1 ps at
  most), and release 2.0 failed its clocks check only because the pending
  row of the port skew no longer matched a failure. It ran for 146 minutes
  and its own checks finished.
* The third, of commit 8bfbc36 with that row taken out, started at 15:53
  and gave the verdicts below after 108 minutes. Release 1.1's final DEF
  came out as before (sha256 dcf2520c), and release 2.0's as in the
  second run and the eighth trial (sha256 d51f088e); every figure of
  release 2.0's report equalled the second run's but the RTL simulation
  time.

.. code-block:: text

   SIGNOFF PASS dfu: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dfu_compact: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS dfu_eco: 30 passed; not applicable: lock, antenna, levels, record

Excerpts of release 2.0's report in that run:

.. code-block:: text

   slack setup/func/SS   0.018916 ns (at least 0), pref_valid to u_clkrst.gen_core_gate[0].u_gate.u_cell/ENA
   slack hold/func/FF    0.008163 ns (at least 0), u_decode.out_data_reg[113]$_DFF_P_/QN to u_stage.u_smp.u_ram/wd_in[113]
   clocks port_skew/func/SS/core_clk  0.033078 ns (at most 0.04545), u_pfq.request_slot_reg[1]$_DFF_P_/CLK at 0.3762, mean 0.3431; 0 of 1472 port registers over
   ir drop/VDD  1.6814 % (at most 2.4), 11.8 mV at u_lookup.g_tag[3].u_tag.u_ram (26.299, 52.416)
   ir drop/VSS  1.9339 % (at most 2.4), 13.5 mV at u_lookup.g_tag[1].u_tag.u_ram (26.299, 28.992)
   power total  55.09 mW on the run test=workload, mode func, corner TT

The record rows of release 2.0 in runs/signoff.csv are the third run's.
The project's own checks of the second record run finished on the same
layouts. On release 2.0 the threshold, hold-buffer, gating, spare, scan,
reset, enable, bump, views and floorplan checks passed, and the power check
failed on the quarter-load ratio alone (47.6% against at most 40%, listed
in signoff/pending as on release 1.2; idle 10.1% against 15%). The GDS
XOR of release 1.2 against release 1.1 held 34 layers with 0 differences,
and its bad case failed as it should. The power comparison passed. On
releases 1.1 and 1.2 the own checks failed only on the same ratio, and
``make signoff`` exited with status 2 for it and for release 2.0's pending
row. The own checks of the third run were stopped when its sign-off had
finished, so that the release run could run alone; they would have run on
the same layouts (the final DEFs are byte for byte the second run's).

3.2 Figures
-----------

The table gives release 2.0 beside release 1.2. Flow figures are from the
flow's final report and logs, sign-off figures from each release's record
run (the third record run of r18 for both; release 1.2's layout and
figures are those of r17), and power from ``make check-power`` on each
layout in the second record run of r18.

========================================  ====================  ====================
Figure                                    Release 1.2           Release 2.0
========================================  ====================  ====================
Die                                       204.77 x 127.98 um    190.08 x 118.80 um
Die area                                  26,206 um2            22,582 um2 (-13.8%)
Core utilization at synthesis             56.4%                 65.7%
Placed cells, sign-off                    44,057                40,337
Cell area, sign-off                       6,310.2 um2           6,059.2 um2
Hold buffers                              7,125, 7.37%          2,891, 3.28%
Hold buffers in front of the macros       684                   95
SLVT share                                5.0%                  7.7%
Wire length, sign-off                     378,759 um            383,197 um
Vias, sign-off                            446,687               428,716
Global route overflow                     0                     1 track, 1 gcell edge
Setup at SS, func and mbist (sign-off)    +10.5, +10.5 ps       +18.9, +23.0 ps
Hold at SS, TT, FF (sign-off)             +28.4, +20.0, +14.2   +13.9, +13.7, +8.2
Port skew at SS (sign-off)                41.8 ps               33.1 ps
Static drop, VDD and VSS (sign-off)       2.00%, 1.58%          1.68%, 1.93%
Power at full load with SRAMs (sign-off)  55.03 mW              55.09 mW
Cells at full load (check-power)          9.487 mW              9.535 mW
Cells at quarter load, share of full      4.548 mW, 47.9%       4.534 mW, 47.6%
Cells at idle, share of full              1.051 mW, 11.1%       0.961 mW, 10.1%
Wall time of make signoff                 128 min (r17)         146 min (second record run)
========================================  ====================  ====================

Hold buffers in front of the macros are counted on the final database as
hold buffers whose chain of hold buffers ends at a macro input; by that
count release 1.2 has 684 (run r15's count, which took each macro on its
own, gave 971). Release 2.0's are 87 at the sampler staging macro and 8 at
the resource staging macro. Its quarter-load ratio is 47.6% against release
1.2's 47.9% (``make compact-power-compare``: 47.55% against 47.94%, a change
of -0.39 points against at most +0.5). Static drop was taken at release
2.0's own full-load power.

3.3 Views
---------

``make compact-handoff`` wrote the views of release 2.0 into
views/release_2_0 with their manifest. The abstract is 190.08 x 118.80 um,
its 1,285 signal pins keep their names, directions, layers and shapes on
the same edges at new positions, and its supply pins are the M8 and M9
straps of the new outline. The timing models have new tables, and the SDC
files keep the clocks, budgets and exceptions and name new reference pins
for the port budgets. The chip takes a new abstract and places the block
on its bump array with the first VDD bump at (25, 10) um from the block's
lower-left corner, in place of (25, 25) um (integration guide, section 13).
No port reads more slack in the models than in flat timing by over 5 ps
(tests/views/differences_compact.txt).

3.4 Open items
--------------

Release 2.0 is signed off by the third record run and by its release run
(section 3.5). The
open items of release 1.2 stand on release 2.0 as well: the quarter-load
power ratio (47.6% against at most 40%), the SRAM clock taps (4 of 11 inside
30 to 40 ps on release 2.0, at 8.5 to 65.5 ps by the flow's final report),
five surviving mutants within the bars and the walk term W1. The global
route of release 2.0 ends with 1 track of overflow on 1 gcell edge, which
detailed routing clears (0 violations). The not-safe-side differences of
the models at tex_data[5] on the fifth trial are gone; the largest is now
4.5 ps at tex_data[4], within the views check's 5 ps.

3.5 Release run
---------------

``signoff run signoff/dfu_compact.toml -j 4 --release`` was started alone
on the third record run's clone, brought to commit 71b5d50, which holds the
renewed record, at 17:42, and ran for 75 minutes. It gave SIGNOFF PASS
under the release bars, with 30 checks passed, the record's 24 figures
within their bounds, and lock, frozen, antenna and levels not applicable:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu_compact: 30 passed; not applicable: lock, frozen, antenna, levels

Release 2.0 is released at commit 71b5d50; later commits change only
documents.

4 Release 1.2
=============

Release 1.2 adds texel formats 0x0C (RGB9E5) and 0x17 (ASTC 4x4) to the
field decoder's format table (interface specification, section 5). It is a
metal-only change of release 1.1's routed database: 16 spare gates in four
clusters are wired in and five pins of existing cells rewired, and no cell
is added, removed, moved or resized (design specification, section 13).
The masks that change are M1, V1, M2, V2, M3, V3 and M4. The base layers,
V4 to V9, M5 to M9 and Pad are those of release 1.1. Ports, pins, outline,
timing budgets and the abstract are unchanged. The plan was reviewed before
the ECO ran (design review, section 3), and the record of the run is
runs/r17_format_eco.rst.

Release 1.1 stays frozen. Its RTL and scripts are as they were, and make
rebuilds its routed database, on which eco/eco.tcl makes the change. The
RTL, model and bench changes are patches in eco/, applied to a copy in
build/eco/src. ``make eco`` builds release 1.2 from a clean checkout, and
``make signoff`` signs off both releases.

4.1 Sign-off
------------

The record run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 02a0807, with the ECO's sign-off at commit 4f5e0ed on the same
clone, gave the results below. The release run is
``signoff run signoff/dfu_eco.toml --release``, alone on that clone at
commit c927d1a.

==============================================  ==================================  =========
Check                                           Result                              Run
==============================================  ==================================  =========
Sign-off command, release 1.1                   SIGNOFF PASS, 29 checks             r17
Sign-off command, release 1.2 (dfu_eco)         SIGNOFF PASS, 30 checks             r17
Release bars, release 1.2                       SIGNOFF PASS, 31 checks             release
Frozen layers and cells                         18 of 18, 0 cells changed           r17
Release 1.2 against release 1.1 (eqcheck)       exactly the 7 planned registers     r17
Setup at SS, func and mbist                     +10.472 ps                          r17
Hold at SS, TT and FF, all modes                +28.4, +20.0 and +14.2 ps           r17
Static drop at full load                        2.00% (at most 2.4%)                r17
Router markers and DRC markers                  0 and 0                             r17
Hand-off views rebuilt equal to the committed   7 of 7                              r17
Project checks                                  all but the quarter-load ratio      r17
==============================================  ==================================  =========

The release run took 71 minutes, alone on the machine, and ended with the
lines below. The lock check is not applicable on a clone outside the
project's own folder, as in the release run of release 1.1, and it passed
on the project's own checkout (``signoff run signoff/dfu_eco.toml --only
lock``). The antenna check is not applicable, since the
kit has no antenna rules.

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 143 s
   PASS  faults       21 of 21 items passed, 586 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu_eco: 31 passed; not applicable: lock, antenna, levels

The GDS of release 1.2 was compared with release 1.1's by ``make
check-gds-xor`` on the release databases of that record run: the 34 held
layers (every layer below M1, V4 to M9 with their pin and label datatypes,
and the marker layers) differ in no shape and no text. The kit has no Pad
layer in either stream. On the changed layers V1, M2, V2, M3, V3 and M4
differ, and M1 as drawn does not, since the 16 M1 shapes that the ECO adds
lie on existing M1. The check's bad case, release 1.1 against a copy with
one flip-flop moved by a site, fails on 14 held layers. ``make signoff``
now runs both.

4.2 Figures
-----------

Release 1.2 keeps release 1.1's placed instances (44,057), cell area
(6,310.19 um2) and slacks within 0.3 ps. Wire grows by 370 um on M2 to M4,
and full-load power by 0.006 mW of 55.02 mW. Cell power at full load is
9.487 mW against 9.480 mW, and the quarter-load and idle ratios stay at
47.9% and 11.1%. The spares left are 236 gates, all 36 buffers and all 36
flip-flops among them.

4.3 Views
---------

``make eco-handoff`` wrote the views of release 1.2 into views/release_1_2
with their manifest. The abstract and the three SDC files are equal to
release 1.1's, and the timing models differ in their tables. The chip can
keep release 1.1's abstract and constraints and takes the new models,
netlist, SPEF and GDS.

4.4 Open items
--------------

The open items of release 1.1 (section 5.4) stand on release 1.2 with the
same figures: the quarter-load power ratio (47.9% against at most 40%),
the SRAM clock taps (5 of 11 inside 30 to 40 ps), five surviving mutants
within the bars and the walk term W1 reached by no run.

5 Release 1.1
=============

Release 1.1 is run r15, made by ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 4b1d719. It changes three clock-gate enables
of the prefetch queue and ANDs the fill register's inputs with fill_valid
(design specification, section 7), which lowers the power that follows no
transfer. Ports, interface, outline, latencies and rates are those of
release 1.0. The change was reviewed before its RTL (design review, section
2), and its record is runs/r15_transfer_enables.rst.

5.1 Sign-off
------------

The record run and the release run gave the results below.

==============================================  ==================================  =========
Check                                           Result                              Run
==============================================  ==================================  =========
Sign-off command, record run                    SIGNOFF FAIL on faults alone        r15
Planted review faults, after the patch rebase   21 of 21                            8e828bc
Release bars (``signoff run --release``)        SIGNOFF PASS, 30 checks             release
Setup at SS, func and mbist                     +10.5 ps and +10.5 ps               r15
Setup at SS, shift                              +6.17 ns                            r15
Hold at SS, TT and FF, all modes                +28.4, +20.0 and +14.2 ps           r15
Static drop at full load, VDD and VSS           2.00% and 1.58% (at most 2.4%)      r15
Router markers and DRC markers                  0 and 0                             r15
LVS, equivalence, gate-level simulation         pass                                r15
Line and branch coverage                        99.1% and 98.6%                     r15
Mutants caught, all and control draws           90% and 90%                         r15
Hand-off views rebuilt equal to the committed   7 of 7                              r15
Project checks                                  all but the quarter-load ratio      r15
==============================================  ==================================  =========

The record run failed on the faults check alone: the patch that plants the
fault of review item R3 no longer applied to the lookup unit, whose bounce
outputs gained a line. The patch was rebased onto the changed unit in
commit 8e828bc, and the faults check passed 21 of 21 there. The release
run, ``make signoff SIGNOFF_FLAGS=--release`` alone in a clean clone of
commit 98018b7, which holds the rebased patch and the renewed record,
rebuilt the same layout and printed the lines below, 86 minutes after it
started. It found no item open. Its project checks were cut short by the end
of the session that ran them, and were run to the end afterwards on the same
clone, passing but for the quarter-load ratio.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  mutants      2 of 2 items passed, 2596 s
   PASS  faults       21 of 21 items passed, 558 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu: 30 passed; not applicable: lock, frozen, antenna, levels

5.2 Figures
-----------

The figures of release 1.1 that differ from release 1.0 are given below.
Cell power is the project's measurement on the routed netlist at TT.

==============================================  ==================  ==================
Figure                                          Release 1.0 (r13)   Release 1.1 (r15)
==============================================  ==================  ==================
Synthesized cells                               31,783              32,492
Placed instances                                43,154              44,057
Standard-cell area                              6,235.2 um2         6,310.2 um2
SLVT share of cells                             7.55%               4.98%
Hold buffers, share of cell area                7.43% (6,943)       7.37% (7,125)
Wire length                                     362,886 um          378,389 um
Excepted endpoints of 15 exceptions             8,678 of 55,173     8,698 of 55,183
Cell power, full load                           10.044 mW           9.480 mW
Cell power, hits                                9.493 mW (94.5%)    8.656 mW (91.3%)
Cell power, quarter_issues                      6.212 mW (61.8%)    5.602 mW (59.1%)
Cell power, quarter load                        5.146 mW (51.2%)    4.545 mW (47.9%)
Cell power, idle                                1.497 mW (14.9%)    1.051 mW (11.1%)
SRAM clock taps inside 30 to 40 ps              8 of 11             5 of 11
Hold buffers in front of the macros             393                 971
==============================================  ==================  ==================

5.3 Views
---------

``make handoff`` wrote the views of release 1.1 from the routed database of
r15, and views/manifest.txt names commit 2a1bdd9 and gives each view's size
and checksum. The record run rebuilt the committed LEF, models and SDC
equal to them (7 of 7). The models agree with flat timing within 5 ps at
every port but those listed in tests/views/differences.txt, among them a
hold difference of 5.5 ps on the unsafe side at tex_data[7], for which the
integration guide asks for margin.

5.4 Open items
--------------

The items below are open on release 1.1. The first two stand in the
sign-off pending list with their figures.

==========================================  ===================================  ============
Item                                        Figure                               Limit
==========================================  ===================================  ============
Quarter-load cell power, share of full      47.9%                                at most 40%
SRAM clock taps, lead over their registers  16.2 to 36.9 ps, 5 of 11 inside      30 to 40 ps
Setup slack against r13                     +10.5 ps against +20.5 ps
==========================================  ===================================  ============

Above idle the quarter load draws 41.5% of what full load draws, so no idle
power gives 40%. A prefetch request costs 3.3 texture issues in energy, and
40% needs that ratio near 1.7 with idle under a third of today's (record of
r15, section 3). The worst setup path runs from tex_data[1] to
u_issue.pref_ready_reg. The issue unit's RTL did not change, but synthesis
of the changed netlist mapped that cone three cells deeper (13.3 ps), and
the port reference and the capture clock moved 8.5 ps against it. The taps
of data banks 0 and 1 and of the tag macros land where the search after
the tree put them, since it found no tree net nearer the window. The lead
is a mean over every launching register, which hides that the staging
macros are clocked with their write-data registers, and 567 of the 971
hold buffers in front of the macros stand on that bus. Taps chosen on a
lead weighted by input (run r16) cut them to 359 but raised quarter-load
power to 48.4% of full load, so release 1.1 stays on r15 (record of r16).
Hold at FF is +14.2 ps against r13's +14.3 ps. Both worst endpoints are
scan inputs (u_ring.res_copy_reg[4] on r15, u_pfq.pending_reg[34] on r13)
that hold repair after routing brings just above its margin of 12 ps.
The walk term of the pending bits' gate is reached by no testbench run
(design review, W1).

Five drawn mutants survive in every run (12, 20, 29, 90 and 94), within
the sign-off command's bars, and on the RTL of release 1.0 a sixth, 99,
survived in some runs. It holds the waiter mask of miss entry 10 clocked
whenever the miss tracker's unit clock runs, which changes no output. The
sign-off command replaces such a mutant when its proof finishes within its
time bound: the release run of release 1.0 and the record run of r15 proved
it (mutant 100 on r15), while a run of the mutant check alone beside a
layout flow and a second clean run of release 1.0 left it undecided.
Mutants caught are 90% of the general draw and 85% to 90% of the control
draw over those runs. Four of the five change only what the macro pins see
(an enable held during BIST, a GATE_FORCE bit, the replay order written to
staging, and a BIST failure that only a faulty macro shows). Checks on the
macro pins caught them, but they were bound into the macro models, which
the sign-off command's design check forbids, so they were taken back.
Survivor 90 cannot show at any port, because the issue unit never accepts
an issue for another slot while a request is parked. A test for 99 would
have to judge the clock pulses of the waiter masks against their loads. It
is listed and not written, since the testbench stays at its release 1.0
content.


6 Sign-off of release 1.0
=========================

The sign-off command gave SIGNOFF PASS on run r13 (29 checks passed, lock,
frozen, antenna, levels and record not applicable). The project's own checks
passed but for the quarter-load power ratio, so ``make signoff`` exited
non-zero. The results are given below.

==============================================  ==================================  =====
Check                                           Result                              Run
==============================================  ==================================  =====
Sign-off command, all checks                    SIGNOFF PASS                        r13
Setup at SS, func and mbist                     +20.5 ps and +26.3 ps               r13
Setup at SS, shift                              +6.23 ns                            r13
Hold at SS, TT and FF, all modes                +14.3 ps (FF)                       r13
Static drop at full load, worse rail            2.00% (at most 2.4%)                r13
Router markers and DRC markers                  0 and 0                             r13
LVS, equivalence, gate-level simulation         pass                                r13
Line and branch coverage                        99.1% and 98.6%                     r13
Mutants caught, all and control draws           90% and 85% to 90%                  r13, release
Planted review faults caught                    21 of 21                            r13
Hand-off views rebuilt equal to the committed   7 of 7                              r13
Project checks                                  all but the quarter-load ratio      r13
Release bars (``signoff run --release``)        SIGNOFF PASS, 30 checks             release
==============================================  ==================================  =====

A first release run beside the record run compared its figures with the
record of r08 and failed on the record check alone. The release run was
repeated alone on the renewed record, and printed the lines below. It found
no item open, and its figures equal those of r13.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  mutants      2 of 2 items passed, 2432 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS dfu: 30 passed; not applicable: lock, frozen, antenna, levels
   FAIL  power ratio quarter: 51.2% of full load (at most 40%)

Its mutant check caught 27 of 30 in the general draw and 18 of 20 in the
control draw, with mutant 99 proved equivalent and replaced. ``make
signoff`` took 82 minutes of wall time and exited with status 2, from the
quarter-load ratio alone.

7 Figures of release 1.0
========================

The main figures of the block are given below. Cell power is the project's
measurement on the routed netlist at TT, and macro power rests on the kit's
fakeram Liberty views and is an estimate. The power judged for the static
drop is the sign-off command's own, with the specification's allowance for
macros enabled in every cycle.

==============================================  ==================================  =====
Figure                                          Value                               Run
==============================================  ==================================  =====
Die                                             204.77 x 127.98 um, 26,206 um2      r13
Core                                            24,787 um2                          r13
Cells from synthesis                            31,783                              r13
Placed instances                                43,154                              r13
Standard-cell area                              6,235.2 um2                         r13
Wire length                                     362,886 um                          r13
Timing exceptions                               15, over 8,678 of 55,173 endpoints  r13
Spare cells                                     288 in 36 clusters, 36.22 um2       r13
SLVT share of cells                             7.55%                               r13
Hold buffers, share of cell area                7.43%                               r13
Flip-flops behind clock gates                   98.2%                               r13
Power at full load, quarter load, idle          46.26, 30.32 and 2.92 mW            r13
Cell power at quarter load and idle             51.2% and 14.9% of full load        r13
Power judged for the static drop                55.58 mW                            r13
Bench power window                              1,353.5 to 4,989.5 ns               r13
All-miss stream                                 8.36 cycles a line                  r13
Miss round trip, cycles a line x entries        200.64                              r13
Hits, accepts a cycle                           1.000                               r13
==============================================  ==================================  =====

8 Views of release 1.0
======================

The views of release 1.0 were written by ``make handoff`` from the routed
database of run r13, in a checkout of commit 6cdb19dd9a45, which the
manifest names. Between that commit and a015925 only documents, the
pending list, the testbench and the views changed. The committed views in ``views/`` are
given below with their size in bytes.

=================  ==========================  ==========  =====
File               Corner or mode              Bytes       Run
=================  ==========================  ==========  =====
dfu.lef            abstract, all corners           210967  r13
dfu_SS.lib         SS (0.63 V, 100 C), func       3225554  r13
dfu_TT.lib         TT (0.70 V, 25 C), func        3298894  r13
dfu_FF.lib         FF (0.77 V, 0 C), func         3349260  r13
dfu_func.sdc       func                           1115556  r13
dfu_shift.sdc      shift                          1116643  r13
dfu_mbist.sdc      mbist                          1115558  r13
=================  ==========================  ==========  =====

``make handoff`` builds twelve views into ``build/views/``, copies the
abstract, the models and the SDC into ``views/`` and writes
``views/manifest.txt``. The netlist, the SPEF and the GDS stay in
``build/views/``. The manifest opens with the commit and the database that
the views were written from:

.. code-block:: text

   commit    6cdb19dd9a45
   database  6_final.odb  99324182 bytes  sha256 682d517e105205a16a41ae627f6d6dbe5ab57cbf36f0908c3ec129172ac668d4

Its entry for each view is given below.

=============  =============  ============  ========  ================================================================
File           View           Kept in       Bytes     SHA-256
=============  =============  ============  ========  ================================================================
dfu.lef        abstract       views/          210967  bff2613fd40b6653d4eb71f338bb2a56c9f9d59fddc680edccc056cc40b0f12e
dfu_SS.lib     model, SS      views/         3225554  6497d910da41d8750566381b131e47d4915d764d946fcb37d7725dc248027721
dfu_TT.lib     model, TT      views/         3298894  7e4d69c360d291343d9f4e01c83c6a084d8c050713c86c10d682652081339b1a
dfu_FF.lib     model, FF      views/         3349260  77f85d70d7e50351c1dd6660e8827c0bcce8b03e90743236adab9348af05c5d5
dfu_func.sdc   SDC, func      views/         1115556  72a9daa3ac6de347458282ad7c68a087e7ffe0fd1de53be91215e33b063b3ff8
dfu_shift.sdc  SDC, shift     views/         1116643  ab42998fe154d5b636a9bcac5822d8ff154bdb61d628ff7c51720b600127b8e6
dfu_mbist.sdc  SDC, mbist     views/         1115558  bd7f76cd1136376293dd031c4b52101b563d9b6248878b3ba10c36ae8c9d4893
dfu.v          netlist        build/views/   5155781  9429f1c4495df0c2ef31233af57df4e052fd6a315a396c27ebf9f21212cc0e8d
dfu_SS.spef    SPEF, SS       build/views/  48237340  53dafc0f77a7b300ea79a9e131b52332ff2df937236d07a2cc0c9d7ac33bfe40
dfu_TT.spef    SPEF, TT       build/views/  48237340  53dafc0f77a7b300ea79a9e131b52332ff2df937236d07a2cc0c9d7ac33bfe40
dfu_FF.spef    SPEF, FF       build/views/  48237340  53dafc0f77a7b300ea79a9e131b52332ff2df937236d07a2cc0c9d7ac33bfe40
dfu.gds        layout         build/views/  60792176  dbaa503ff07b84dcd30167071de365e314807b13e8250b8ce014d4286f969c16
=============  =============  ============  ========  ================================================================

The sizes and checksums of the seven committed files equal their manifest
entries. The three SPEF files share one checksum, because the PDK's
extraction rules hold a single RC model.

``make signoff`` builds the views into ``build/views/`` before the sign-off
run but does not rewrite the manifest. The sign-off command's rebuilt-views
check pairs each committed LEF, Liberty and SDC file with the fresh file of
the same name and requires the two to be equal, where Liberty values may
differ by 1% or 0.5 ps. On run r13 all seven were equal (7 of 7). No check
compares the netlist, the SPEF or the GDS. In the release run the rebuilt
netlist, SPEF and routed database had the sizes and checksums of the
manifest, and the GDS its size with another checksum, since the GDS header
holds the time that it was written.

How the views are used in the chip is given in the integration guide, and
their content in the hand-off views document.

9 Known limitations
===================

The limitations below hold for run r13 and follow from the kit or from what
was run.

* The SRAM macros are the kit's fakeram views. Their timing views are
  typical only, and slack through a macro is an estimate. Their power comes
  from the same views and is an estimate too. They have no layout, and the
  GDS holds them as empty cells.
* The kit has no LVS deck. The metal and vias of the GDS were traced to the
  cells' pins, and no device was extracted.
* DRC ran on 55 of the die's 273 windows. The 41,827 markers in the 16 rules
  that stock blocks also break were not judged.
* Equivalence was proved with scan_en and scan_mode at 0. Against the RTL,
  32 of 26,598 compare points rest on 20,000 random cycles rather than a
  proof.
* The clock domain crossings were checked for structure only. Gray coding
  and the stability of qualified data rest on the testbench.
* The scan chains were shifted in simulation. Capture has not been simulated
  and no test patterns have been generated.
* Five drawn mutants survive within the sign-off command's bars in every
  run (12, 20, 29, 90 and 94), and a sixth, 99, in some (README, status).
  Mutant 99 holds the waiter mask of miss entry 10 clocked whenever the
  miss tracker's unit clock runs, which changes no output. The per-mutant
  tables of the release run and of a run of the mutant check alone on the
  same checkout differ only there: the release run proved 99 equivalent and
  drew mutant 110 in its place (caught), and the other run left 99's proof
  undecided within its time bound, so 99 survived and the control draw
  read 17 of 20 (85%). A second clean run of the same commit read the same
  85%. No testbench check judges the waiter masks' clock pulses, which a
  test for 99 would need. It is listed and not written, since the testbench
  stays at its release 1.0 content.

10 Open items of release 1.0
============================

The items below are open. The first two stand in the sign-off pending list.

==========================================  ===================================  ============  =====
Item                                        Figure                               Limit         Run
==========================================  ===================================  ============  =====
Quarter-load cell power, share of full      51.2%                                at most 40%   r13
SRAM clock taps, lead over their registers  -0.0 to 91.0 ps, 8 of 11 inside      30 to 40 ps   r13
Setup slack against r08                     +20.5 ps against +23.9 ps                          r13
==========================================  ===================================  ============  =====

Above idle the quarter load draws 43% of what full load draws, while it
carries 47% of full load's prefetch requests, so its cell power follows its
requests, and with requests and texture issues alternating at full load no
idle power gives 40%. The queue and staging macros' taps find no tree net
within reach that lands nearer 35 ps. A third delay buffer ahead of the
prefetch queue's unit gate gave +31.4 ps of setup but 8.78% of the cell area
in hold buffers, over the 8% limit.
