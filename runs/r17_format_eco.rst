.. ===========================================================================
.. r17_format_eco.rst : release 1.2 format ECO, run r17
.. ===========================================================================

=====================================================
Run r17: release 1.2, the format ECO
=====================================================

Release 1.2 adds format codes 0x0C (RGB9E5) and 0x17 (ASTC 4x4) to the
field decoder by a metal-only change of release 1.1's routed database
(design specification, section 13). The bench of the patched copy is
recorded in r17_formats_bench.rst. This record covers the layout, its
sign-off and the release run.

The record run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of commit 02a0807, started at 00:17 and ended after 111 minutes. It rebuilt
release 1.1 from the locked RTL, and the sign-off command gave SIGNOFF PASS
on it. Its ECO branch failed before sign-off: under ``make -j 2`` the GDS
stream of the ECO started beside the flow's final report and found no final
DEF. Commit 4f5e0ed runs the two in turn. The clone was brought to that
commit, and ``make signoff-eco-run SIGNOFF_FLAGS=--record`` ran there
beside release 1.1's sign-off, from 00:58 for 79 minutes, and gave SIGNOFF
PASS on dfu_eco. The project's own checks at the end of ``make signoff``
ran at 4f5e0ed too, since make reads its files anew at that step. From the
first command to the last verdict the run took 128 minutes of wall time on
15 cores. ``make signoff`` exited non-zero, on the quarter-load power ratio
alone, which fails on both releases.

1 Spare mapping
===============

The script eco/eco.tcl reads the map eco/spares.tsv, takes every source net
from release 1.1 before it rewires anything, frees the used inputs from
their clusters' tie nets and connects the spares. The table gives the
gates, and the five rewired pins follow it.

==============  ======  ==================  ===========================================
Spare           Cell    Output net          Inputs
==============  ======  ==================  ===========================================
spare_17_inv    INVx4   eco_b3_n            b3
spare_17_nor    NOR2    eco_p32             eco_b3_n, ~b2
spare_34_nor    NOR2    eco_p10             b1, b0
spare_19_aoi    AOI22   eco_p76             b7, b7, b6, b6
spare_17_aoi    AOI22   eco_p54             b5, b5, b4, b4
spare_34_nand   NAND2   eco_high_n          eco_p76, eco_p54
spare_17_nand   NAND2   eco_low_n           eco_p32, eco_p10
spare_19_nor    NOR2    eco_rgb9e5          eco_high_n, eco_low_n
spare_34_inv    INVx4   eco_known_old_n     bit 10 of release 1.1
spare_34_oai    OAI22   eco_known           eco_known_old_n, tie, eco_high_n, eco_low_n
spare_19_inv    INVx4   eco_bytes1_old_n    bit 8 of release 1.1
spare_19_oai    OAI22   eco_bytes1          eco_bytes1_old_n, tie, eco_high_n, eco_low_n
spare_19_nand   NAND2   eco_shift1_old_n    bit 1 of release 1.1, twice
spare_17_oai    OAI22   eco_shift1          eco_shift1_old_n, tie, eco_high_n, eco_low_n
spare_34_aoi    AOI22   eco_shift2_drop_n   _21014_, _21014_, eco_rgb9e5, eco_rgb9e5
spare_20_inv    INVx4   eco_shift2_drop     eco_shift2_drop_n
==============  ======  ==================  ===========================================

The rewired pins are _45165_/B3 (from ~b2 to T11, which gives code 0x17),
_45167_/B (to eco_shift2_drop) and the D pins of format entry bits 10, 8
and 1 (to eco_known, eco_bytes1 and eco_shift1). The spare check on the
ECO's layout passed and listed what is left.

.. code-block:: text

   PASS  used spares: 16 spare gates wired as eco/spares.tsv lists them
   NOTE  spares left: 32 inv, 36 buf, 33 nand, 33 nor, 33 aoi, 33 oai, 36 flop (236 gates)
   NOTE    17, 19, 34           buf, flop
   NOTE    20                   buf, nand, nor, aoi, oai, flop
   NOTE    0-16, 18, 21-33, 35  inv, buf, nand, nor, aoi, oai, flop

2 Equivalence
=============

The patched RTL's netlist differs from release 1.1's final netlist at
seven compare points (``make eco-cone``), the data inputs of format entry
bits 10, 9, 8, 6, 4, 2 and 1. The ECO's netlist against release 1.1's
ended not equivalent at exactly those seven registers, as
eco/changed_registers.txt lists them, and release 1.1 against itself made
the same check fail, as its bad case must. The sign-off command proved the
ECO's netlist equal to the patched RTL's netlist (equiv, 6 of 6) and to the
patched RTL (rtl, 7 of 7, with 32 of 26,598 compare points of the lookup
multiplier on random cycles, as on release 1.1).

.. code-block:: text

   PASS  changed registers: 7 registers differ, exactly those of eco/changed_registers.txt
   FAIL  changed registers: the netlists must end not equivalent (exit 1), and the verdict is equivalent (exit 0): EQUIVALENT
   eco-bench-release-1-1: 25 failures, all on format 0x0C 0x17

The second line is the bad case, and the third the patched bench on
release 1.1's RTL (r17_formats_bench.rst).

3 Slacks of the change
======================

``make eco-timing`` timed the rewired pins and every bit of the format
entry in each scene on release 1.1 and on the ECO's layout, each on the
flow's own extraction. The table gives func, setup at SS and hold at FF,
in ps. The mbist scenes read the same, and shift has over 8.9 ns of setup
at each pin. The worst setup and hold of the whole design in this view are
8.4 and 14.3 ps on both layouts, so no worst path passes through the
change.

===================  ============  ===========  ===========  ==========
Pin                  Setup 1.1     Setup 1.2    Hold 1.1     Hold 1.2
===================  ============  ===========  ===========  ==========
bit 10 D             360.2         268.4        94.3         98.3
bit 9 D              339.3         324.4        85.3         85.5
bit 8 D              339.4         240.9        79.0         103.2
bit 6 D              396.6         382.2        81.4         89.0
bit 4 D              396.8         382.3        81.2         88.8
bit 2 D              326.0         96.6         100.7        104.8
bit 1 D              365.9         203.7        93.4         99.3
_45165_/B3           427.1         210.3        81.2         97.9
_45167_/B            326.0         96.6         108.7        150.3
bit 0 D              254.7         194.6        94.1         94.2
bit 7 D              310.7         250.5        73.5         73.6
===================  ============  ===========  ===========  ==========

Bits 0 and 7 keep their logic but lose setup slack, because the literal
nets that they share with the change now reach the spare clusters. The
figures equal those of the trial that section 13.6 of the design
specification quotes, since the script repeats exactly at four threads.

4 Masks
=======

The sign-off command's frozen check compared the ECO's layout with
release 1.1's final DEF and found no change in ports, pins, pin order,
outline, clock tree or base layers, and none on V4 to V9, M5 to M9 and Pad
(18 of 18). It counted 0 cells added, removed, moved or resized and 33
nets routed again. The masks that change are M1, where V1 vias land on the
cell pins, V1, M2, V2, M3, V3 and M4. Wire grew by 370 um, on M2 (+37 um),
M3 (+104 um) and M4 (+230 um).

5 Release 1.1 against release 1.2
=================================

The table gives the sign-off command's figures of both configurations from
the record run.

===================================  ================  ================
Figure                               Release 1.1       Release 1.2
===================================  ================  ================
Verdict                              SIGNOFF PASS      SIGNOFF PASS
Setup at SS, func and mbist          +10.477 ps        +10.472 ps
Setup at SS, shift                   +6.169 ns         +6.168 ns
Hold at SS, TT and FF                +28.4, +20.0,     +28.4, +20.0,
                                     +14.2 ps          +14.2 ps
Static drop, worse rail              2.00%             2.00%
Total power, full load               55.023 mW         55.029 mW
Placed instances                     44,057            44,057
Cell area                            6,310.19 um2      6,310.19 um2
Wire length                          378,389 um        378,759 um
Vias                                 446,523           446,687
Router and DRC violations            0 and 0           0 and 0
Line and branch coverage             99.07%, 98.59%    99.08%, 98.60%
Mutants caught, all and control      90% and 90%       90% and 90%
Planted faults                       21 of 21          21 of 21
===================================  ================  ================

The project's checks on the ECO's layout gave the figures of release 1.1
but for power: SLVT share 4.98%, hold buffers 7.37% of cell area, 98.22%
of flip-flops gated, scan shift through all nine chains, no unknown control
output after reset on the patched RTL and netlist, the SRAM enables held,
and the views within 5 ps of flat timing or listed. Standard-cell power at
full load is 9.487 mW against 9.480 mW in the same run on release 1.1, with
quarter load at 47.9% and idle at 11.1% of it on both. The quarter-load
ratio fails as on release 1.1.

6 Views
=======

``make eco-handoff`` wrote the views of release 1.2 from the ECO's
database into views/release_1_2 with their manifest. The abstract is equal
byte for byte to release 1.1's, and so are the three SDC files, because
the change moves no pin and no constraint. The timing models differ from
release 1.1's in their tables, as the change loads internal nets. The
record run rebuilt the committed views equal (rebuilt, 7 of 7).

7 Release run
=============

``signoff run signoff/dfu_eco.toml --release`` ran alone on the same clone
at commit c927d1a, which holds the renewed record, for 71 minutes. It gave
SIGNOFF PASS under the release bars, with 31 checks passed, the record's 24
figures within their bounds and lock, antenna and levels not applicable.
``make eco-handoff`` on the same clone then wrote the views' manifest at
that commit. Every committed view was equal to it. Of the views that are
not committed, only the GDS's checksum differs from the trial build's, at
the same size, and the cause was not traced.

8 Not run or open
=================

The GDS of release 1.2 was not compared with release 1.1's by a layer
XOR. The frozen check compares the shapes of the two DEF files layer by
layer, and the DRC and LVS checks read the GDS. The
quarter-load power ratio stays open on release 1.2, as on release 1.1.
