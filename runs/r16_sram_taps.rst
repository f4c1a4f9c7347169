.. ===========================================================================
.. r16_sram_taps.rst : SRAM clock taps and setup path of r15, run r16
.. ===========================================================================

=========================================================
Run r16: SRAM clock taps on a lead weighted by input
=========================================================

Run r15 (release 1.1) left two figures below those of r13 without a traced
cause: 5 of the 11 SRAM clock taps inside 30 to 40 ps ahead of their
registers (r13: 8), with 971 hold buffers in front of the macros (r13: 393),
and setup slack of +10.5 ps at SS (r13: +20.5 ps). This record traces both
on the layout of r15 and gives run r16, a change of the tap choice that was
measured and not kept.

1 Tap leads of r15
==================

The flow chooses each tap after the clock tree on estimated wires and
prints the lead that it reached. On r15 the lead at the final report, on
extracted wires, is within 2.4 ps of the lead chosen, as the table shows.
Extraction did not move the taps. The tap search found nothing nearer the
window for data banks 0 and 1 and for the tag macros.

=================  ==========  ============
Macro              Chosen, ps  Final, ps
=================  ==========  ============
data bank 0        19.9        22.3
data bank 1        20.5        21.3
data bank 2        31.5        32.6
data bank 3        31.9        33.1
tag 0              27.6        28.1
tag 1              26.5        26.8
tag 2              18.4        17.2
tag 3              17.8        16.2
queue              32.8        33.1
staging, res       36.0        36.9
staging, smp       35.3        36.8
=================  ==========  ============

The lead was the mean over every register that launches into the macro.
Each staging macro takes its 256 write-data bits straight from one
u_decode.out_data register each, with no logic between, and 310 control
registers reach its enable through logic. The mean hid that the write-data
registers are clocked with the macro: at FF they see the clock at 156.0 to
162.3 ps and the macros at 162.3 and 162.5 ps. Hold at those inputs is made
up by buffers, and 567 of the 971 in front of the macros stand on the write
data, 255 of them ahead of the point where a bit branches to both macros. Counted with each
input once, its weight shared among its registers, the staging macros lead
by 0.5 and 0.4 ps on r15 (the procedure of commit fa3880c, applied to r15's
routed database). On r13 the sampler staging macro led by 91.0 ps on the
plain mean and took one hold buffer.

2 Setup path of r15
===================

The worst setup path of r15 runs from tex_data[1] into
u_issue.pref_ready_reg, as on r13, where it had +30.1 ps in the flow's final
report against +8.4 ps on r15. The issue unit's RTL did not change in
release 1.1, but flat synthesis of the changed netlist mapped the cone from
the texture inputs to pref_ready three cells deeper (17 cells from the port
to the register against 14), which adds 13.3 ps. The port reference, the mean clock
arrival, lies 5.6 ps later and the register's capture clock 2.9 ps earlier.
The three together take the 21.7 ps.

3 Run r16
=========

Run r16 chose the taps on the lead weighted by input, and where no tree net
within reach landed in the window, it also tried up to six nets of the same
tree whose clock lands where the lead needs it (commit fa3880c). The layout
was rebuilt from r15's netlist with the flow's stages from the floorplan on,
measured by the flow's final report on extracted wires and by ``make
check-power``, ``make power-breakdown`` and ``make check-views``. No
sign-off run was made. The table compares both runs by the same reports.

=========================================  ===========  ===========
Figure                                     r15          r16
=========================================  ===========  ===========
setup, SS, flow report                     +8.4 ps      +7.5 ps
hold, FF, flow report                      +14.3 ps     +14.4 ps
cells                                      43,769       43,459
cell area                                  6,274.0 um2  6,257.5 um2
hold buffers                               7,125        6,821
hold buffers, share of cell area           7.37%        7.10%
hold buffers in front of the macros        971          359
taps inside 30 to 40 ps, weighted lead     1 of 11      5 of 11
cell power, full load                      9.480 mW     9.545 mW
cell power, quarter load                   4.545 mW     4.615 mW
quarter load, share of full                47.9%        48.4%
idle, share of full                        11.1%        11.6%
=========================================  ===========  ===========

The weighted leads of r16 are 31.8 to 40.3 ps for the data banks, 34.1 ps
for the queue, 32.7 and 56.2 ps for the staging macros and 16.5 to 25.3 ps
for the tags. The tag taps stayed outside, because every net tried landed
too late or too early by more than the window.

Power rose at every load. By the breakdown, the tap gates drew 0.024 mW
more at quarter load (four x8 gate copies on the free-running tree against
two, and larger copies for the staging macros), the port buffers 0.023 mW
more and the data unit 0.017 mW
more, while the staging unit drew 0.013 mW less. The quarter-load ratio is
the target that the block misses, so r16 was not kept, and release 1.1
stays on r15. The change was taken back in commit 6f98fdb.

4 Not checked
=============

Run r16 had no sign-off run, and its views, rebuilt and compared against
flat timing, were taken back with it. A rule that delays the clock of a
register that an interface input reaches with a setup miss after the tree
was tried in the same flow and chose no register, because the ready flops'
late clock arrival there lay above the mean. It was dropped before any
layout was measured.
