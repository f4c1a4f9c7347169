.. ===========================================================================
.. r04_first_signoff.rst : first whole sign-off of the routed layout
.. ===========================================================================

=================================================
Run r04: first whole sign-off of the routed layout
=================================================

The RTL at RTL freeze (MISS_ENTRIES 24) was taken through the clock tree,
timing and hold repair in every mode, global and detailed routing, fill and
the GDS merge, and the whole sign-off command was run on the result
(build/signoff/full). The layout was built by the flow of a582926, with the
repair scripts as they then stood in the working tree.

Setup and hold are met in func, shift and mbist at SS, TT and FF, and
DRC, LVS, gate-level simulation, equivalence, the RTL check, coverage and
mutants pass. The lines below are from the report.

.. code-block:: text

   slack  setup/func/SS   pass 0.012434 ns, tex_data[1] to u_issue.pref_ready_reg
   slack  hold/func/FF    pass 0.003843 ns, u_mbist.element_reg[1] to u_mbist.check_reg[1]/SI
   clocks port_skew/func/SS/core_clk pass 0.037623 ns (at most 0.04545)
   ir     drop/VDD        fail 4.5651 % (at most 2.4), 32 mV at u_lookup.g_tag[2].u_tag.u_ram
   ir     drop/VSS        fail 3.6726 % (at most 2.4), 25.7 mV at u_lookup.g_tag[1].u_tag.u_ram
   electrical slew/func/SS fail 4 pins over; worst sram_clock_gate_10/SE 0.4206 ns (at most 0.32)
   routing rules/Metal_Spacing/M4 fail 1, _08514_ and u_stage.u_res.u_ram at 169.362 64.008 um
   structure unread_input fail 25, constant_output fail 1
   crossings unlisted/func fail 1535 crossings with no entry
   record  fail runs/signoff.csv has no row for dfu

The figures of the run are given below.

==============================  ==================
Figure                          Value
==============================  ==================
Placed cells                    40,985
Cell area                       6,032 um2
Utilization (cells and macros)  61.9%
Worst setup slack               +12.4 ps (func, SS)
Worst hold slack                +3.8 ps (func, FF)
Clock latency, skew             334 ps, 57 ps
Power, full-load workload       51.9 mW (40.9 mW macros)
IR drop, VDD and VSS            4.57%, 3.67%
Router markers                  1
==============================  ==================

Structure and crossings were then settled in the configuration: the
reserved pref_data bits and the constant top bit of the miss ID are
allowed with their reasons, and each crossing has an entry. A run of those
two checks alone on the same layout passed (build/signoff/lead_cross).

The IR drop is the largest open item. The worst points are at the tag
macros in the middle of the die, between the bumps of each net, so the
drop comes from the M8 and M9 mesh and the vias down to the macros rather
than from the cells. The slew misses are the scan enable pins of the clock
gates that the flow puts in front of the SRAM clock pins, which sit at the
end of an unbuffered branch of the scan_en tree. The router marker lies on
the edge of the resource staging macro. None of these was repaired in this
session, and no whole sign-off was run after the configuration changes.
