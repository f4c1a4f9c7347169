.. ===========================================================================
.. release.rst : release notes of dfu 1.0
.. ===========================================================================

=============================================
Sandakan-DFU release 1.0 notes
=============================================

Sandakan-DFU is the bindless descriptor fetch unit of a GPU shader core. The
block ``dfu`` prefetches the resource and sampler descriptors of the 64 wave
slots of one core, caches them in a 16 KB four-way descriptor cache, decodes
each once and stages it by wave slot, and a texture instruction reads both
decoded descriptors in one cycle. It is one flat ASAP7 layout of
204.768 x 127.980 um with eleven SRAM macros, closed at 1.1 GHz (0.909 ns)
at SS, 0.63 V, 100 C, and the GPU places it 96 times.

Release 1.0 has not been made. The release run will rebuild the block from
a clean clone of the release commit, and its figures will replace those
below. Until then the tables hold the figures of run r08, the last layout
that the sign-off command passed, as their run column shows.

1 Sign-off
==========

Run r08 was made by ``make signoff`` from a clean clone of commit 38bed30.
The sign-off command gave SIGNOFF PASS on it. Its lock check was not
applicable, because the clone had no locked limits beside it. The results
are given below.

==============================================  ==================================  =====
Check                                           Result                              Run
==============================================  ==================================  =====
Sign-off command, all checks                    SIGNOFF PASS                        r08
Setup at SS, func and mbist                     +23.9 ps                            r08
Setup at SS, shift                              +6.20 ns                            r08
Hold at SS, TT and FF, all modes                +10.1 ps (FF)                       r08
Static drop at full load, VDD and VSS           2.00% and 1.59% (at most 2.4%)      r08
Router markers and DRC markers                  0 and 0                             r08
LVS, opens and shorts                           0 and 0                             r08
Equivalence of the routed netlist to the RTL    617 of 617 outputs                  r08
Gate-level simulation, both netlists            12 runs each, from 4 start states   r08
Line and branch coverage                        99.1% and 98.6%                     r08
Mutants caught                                  27 of 30                            r08
Project checks                                  all but the quarter-load ratio      r08
==============================================  ==================================  =====

2 Figures
=========

The main figures of the block are given below. Power is the project's
measurement on the routed netlist at TT, and macro power rests on the kit's
fakeram Liberty views and is an estimate.

==============================================  ==================================  =====
Figure                                          Value                               Run
==============================================  ==================================  =====
Placed instances                                41,623                              r08
Standard-cell area                              6,067.8 um2                         r08
SLVT share of cells                             6.27%                               r08
Hold buffers, share of cell area                6.27%                               r08
Flip-flops behind clock gates                   98.2%                               r08
Power at full load, quarter load, idle          46.90, 33.15 and 2.62 mW            r08
Cell power at quarter load and idle             60.3% and 11.3% of full load        r08
All-miss stream                                 8.36 cycles a line                  r08
Hits, accepts a cycle                           1.000                               r08
==============================================  ==================================  =====

3 Views
=======

``make handoff`` writes the views below and lists them in views/manifest.
None has been written for release 1.0 yet.

===================  =====================  ==============================  =====
View                 Corners or modes       File                            Run
===================  =====================  ==============================  =====
LEF abstract                                built by make handoff
Liberty              SS, TT, FF in func     built by make handoff
Netlist                                     built by make handoff
SDC                  func, shift, mbist     built by make handoff
SPEF                 SS, TT, FF             built by make handoff
GDS                                         built by make handoff
===================  =====================  ==============================  =====

How the views are used in the chip is given in the integration guide.

4 Known limitations
===================

The limitations below hold for run r08 and follow from the kit or from what
was run.

* The SRAM macros are the kit's fakeram views. Their timing views are
  typical only, and slack through a macro is an estimate. Their power comes
  from the same views and is an estimate too. They have no layout, and the
  GDS holds them as empty cells.
* The kit has no LVS deck. The metal and vias of the GDS were traced to the
  cells' pins, and no device was extracted.
* DRC ran on 55 of the die's 273 windows. The 41,003 markers in the 16 rules
  that stock blocks also break were not judged.
* Equivalence was proved with scan_en and scan_mode at 0. Against the RTL,
  32 of 26,598 compare points rest on 20,000 random cycles rather than a
  proof.
* The clock domain crossings were checked for structure only. Gray coding
  and the stability of qualified data rest on the testbench.
* The scan chains were shifted in simulation. Capture has not been simulated
  and no test patterns have been generated.
* The flow's own timing report on extracted wires reads -21.7 ps of hold at
  the slow corner, where the sign-off command reads +25.9 ps. The worst path
  of that report, timed by the sign-off command, has +64.2 ps, and the rest
  of the difference has not been traced.

5 Open items
============

The items below are open. The first two stand in the sign-off pending list.

==========================================  ===================================  ============  =====
Item                                        Figure                               Limit         Run
==========================================  ===================================  ============  =====
Quarter-load cell power, share of full      60.3%                                at most 40%   r08
SRAM clock taps, lead over their registers  22 to 53 ps, 2 of 11 macros inside   30 to 40 ps   r08
Hand-off views                              not built
Spare cells                                 none placed                                        r08
Release run                                 not made
==========================================  ===================================  ============  =====

Quarter-load cell power follows the transfers, and the quarter-load workload
carries 2,000 transfers in its window against 3,749 at full load. The 40%
target therefore looks inconsistent with the workload definitions. The
clock taps are chosen on placement estimates, which read the lead 4 to
16 ps larger than extraction does.
