.. ===========================================================================
.. handoff.rst : views of dfu for the chip
.. ===========================================================================

===========================
Sandakan-DFU hand-off views
===========================

The block ``dfu`` is placed 96 times in the GPU, once in each shader core.
The chip is built from the views below, which ``make handoff`` writes from
the routed database ``6_final.odb`` of the flow. The figures in this
document come from the views of run r15, the layout that is being signed
off. Where no report of run r15 gives a figure, the figure of run r13 is
kept and named as such. It holds the spare cells and no clock-tap ECO: a tap ECO after route
was tried on run r09 and was not kept.

1 Views
=======

The table lists every view, its size from run r15 and whether it is
committed. The netlist, the SPEF and the GDS are not committed, and
``views/manifest.txt`` records the size and SHA-256 of every view together
with the commit that built them and the checksum of the database.

=================  ================================  =========  =========
File               Content                           Size       Committed
=================  ================================  =========  =========
dfu.lef            Abstract                          211 KB     yes
dfu_SS.lib         Timing model at SS, func          3.2 MB     yes
dfu_TT.lib         Timing model at TT, func          3.3 MB     yes
dfu_FF.lib         Timing model at FF, func          3.4 MB     yes
dfu_func.sdc       Constraints in func               1.1 MB     yes
dfu_shift.sdc      Constraints in shift              1.1 MB     yes
dfu_mbist.sdc      Constraints in mbist              1.1 MB     yes
dfu.v              Routed netlist                    5.2 MB     no
dfu_SS.spef        Parasitics at SS                  50.0 MB    no
dfu_TT.spef        Parasitics at TT                  50.0 MB    no
dfu_FF.spef        Parasitics at FF                  50.0 MB    no
dfu.gds            Layout                            62.8 MB    no
=================  ================================  =========  =========

Committed views lie in ``views/``, and every view is built into
``build/views/``. Each committed view starts with a banner that names the
script which wrote it. Two builds from the same database give the same
abstract, models, SDC, netlist and SPEF byte for byte, so these hold no
date or path. The GDS carries the date of the flow's merge in its library
and cell headers, so its checksum in the manifest holds for the build that
wrote it only.

The release run of r15, a clean clone of commit 98018b7, built the views a
second time from a database with the same checksum as that of the record
run, a clean clone of commit 4b1d719. Its LEF, models, SDC, netlist and
SPEF are equal byte for byte to those of the record run, and the committed
LEF, models and SDC are equal to both. Its GDS differs from the record
run's in the dates of the library and cell headers alone.

2 Abstract
==========

The block measures 204.768 um by 127.98 um. The signal pins of run r15
sit on the edges as the table shows.

========  ======  ==========================================================
Layer     Pins    Edges
========  ======  ==========================================================
M5        695     top 573 (miss, fill), bottom 122 (ring, test, clocks, resets)
M6        590     right 514 (ureg), left 76 (pref, tex)
========  ======  ==========================================================

The supply pins are the block's M8 and M9 straps, 1.48 um wide at a pitch of
5 um for each net. VDD has 24 straps on M8 and 39 on M9, VSS has 24 on M8 and
40 on M9. The chip's M8 and M9 grid must lie on these straps, which the
block's grid places for bumps on a 50 um checkerboard (see the power grid in
the design specification). The layout tool's abstract writer makes pins of
the M9 straps only, because the grid names M9 as its pin layer, so the M8
straps are added to the supply pins before the abstract is written.

The obstructions cover the whole block on M1 to M7, the layers of its
signal routing. M8 and M9 carry no obstruction, so the chip can route there
between the straps.

3 Timing models
===============

Each model is written in the func mode, in a session of its own with only
its corner's libraries loaded, from the parasitics of the SPEF that is
shipped for the same corner. The corners are listed below.

======  =========  ===========  ================================================
Model   Voltage    Temperature  Libraries
======  =========  ===========  ================================================
SS      0.63 V     100 C        RVT, LVT and SLVT at SS, SRAM typical views
TT      0.70 V     25 C         RVT, LVT and SLVT at TT, SRAM typical views
FF      0.77 V     0 C          RVT, LVT and SLVT at FF, SRAM typical views
======  =========  ===========  ================================================

The constraints are read from a copy without ``set_driving_cell``, because
the model writer counts the driving cell into every arc. Inputs carry setup
and hold arcs to ``core_clk`` or ``ring_clk``, outputs carry clock-to-output
arcs with an early and a late table, and each clock carries its insertion
delay, minimum period and minimum pulse width. Under the func case analysis
``scan_en``, ``scan_mode`` and ``scan_out[8:0]`` have no arcs, and neither
have the unread inputs ``pref_data[63:39]`` and the constant output
``miss_data[51]``. ``ring_rst_n`` has no hold arc. The SS and FF models of
run r15 carry a hold arc on ``core_rst_n``, although the block's constraints
take each load of that reset out of hold timing. On run r15, sta with the
block's SDC on the shipped netlist and SPEF found no hold path from it at
SS or at FF. The chip must not time the removal of ``core_rst_n`` on that
arc.

The model must be used as follows:

* The clock-to-output arcs are written without the block's derates, while
  the setup and hold arcs include them. The chip must derate the model's
  cell delays by 5% early and late, as it derates any cell, and must not
  derate its checks.
* Clock uncertainty is not part of the model and is applied at the chip.
* The reset bounds (``set_max_delay -ignore_clock_latency`` on
  ``core_rst_n`` and ``ring_rst_n``) are path exceptions, which the model
  cannot hold. The model's reset arcs have the capture clock latency taken
  off, so they read up to 203 ps more slack than flat timing at SS in run
  r15 (see section 6). The reset nets must be checked flat, or against the bound of
  the block's SDC.

4 Constraints by mode
=====================

The SDC of each mode is written from ``constraints/dfu.sdc`` with the mode
selected as the sign-off configuration selects it, on the routed database
and its parasitics. Times are in ps and loads in fF. The port budgets count
from the clock arrival at one register of each clock (``-reference_pin``),
the one nearest the mean arrival. The SDC is written with all three corners
loaded, so that this register serves every corner. Sign-off reads the
constraints one corner at a time and takes a neighbouring register at each.
The reference pins of the views of run r15 are given below. For core_clk
the nearest pin is the read clock of the queue macro.

=========  ======================================
Clock      Reference pin
=========  ======================================
core_clk   ``u_pfq.u_queue.u_ram/rclk``
ring_clk   ``u_ring.smp_hold_reg[36]``
=========  ======================================

In func the sign-off run of r15 took the registers below. The table gives
how far the clock arrival at the views' pin lies from each of them, as the
larger of the early and late differences, and from the mean arrival that
the port budgets count from (Sandakan-DFU integration guide, section 3.2).
Both were measured in flat timing with the shipped netlist and SPEF of run
r15.

=========  ======  ==========================================  ============  ==========
Clock      Corner  Sign-off reference                          From          From mean
                                                               sign-off
=========  ======  ==========================================  ============  ==========
core_clk   SS      ``u_ring.core_bist_fail_reg``               1.1 ps        2.9 ps
core_clk   FF      ``u_mshr.g_entry[22].waiters_reg[60]``      2.3 ps        1.1 ps
ring_clk   SS      ``u_ring.res_base_lo_reg[9]``               1.0 ps        0.2 ps
ring_clk   FF      ``u_ring.smp_base_hi_reg[13]``              0.5 ps        0.2 ps
=========  ======  ==========================================  ============  ==========

The reference pins and the BIST select held in func and mbist are pins
inside the block, so these SDC files serve timing with the netlist and the
SPEF. A chip that uses the models takes the port budgets from the
interface specification.

5 Netlist, parasitics and layout
================================

The netlist is the routed netlist without taps, fill and decap cells, which
have no signal pins. It equals the flow's own final netlist but for the
header line.

The parasitics are one extraction of the routed database with the PDK's
rules (``rcx_patterns.rules``) and the layer and via resistances of
``flow/parasitics.tcl``, as the flow's final report uses them. The rules
hold a single RC model, so the SPEF of SS, TT and FF are the same file, as
their equal checksums in the manifest show. Sign-off extracts the same rules
with the open extractor, and its extraction of run r15 holds 63.0 pF of
wire capacitance on 45,713 nets. The shipped SPEF of run r15 holds 68.6 pF
on the same nets, 8.9% more, and the cause was not traced. It also holds
the 25 unread inputs ``pref_data[63:39]`` with 0.3 fF, which sign-off's
extraction leaves out.

The models follow the shipped SPEF, not sign-off's extraction. The table
gives the worst slack of the block in func with sta and the block's
constraints on the shipped netlist and SPEF of run r15, against the
sign-off command's record and release runs of r15, which read the same
slacks. The shipped SPEF reads up to 10.2 ps more setup slack and 0.4 ps
more hold slack than sign-off.

======  ===========  ==============  ==============
Corner  Check        SPEF, r15       Sign-off, r15
======  ===========  ==============  ==============
SS      setup        +17.3 ps        +10.5 ps
SS      hold         +28.8 ps        +28.4 ps
FF      setup        +209.9 ps       +199.7 ps
FF      hold         +14.5 ps        +14.2 ps
======  ===========  ==============  ==============

The GDS is the flow's merged layout, copied unchanged.

6 Model against flat timing
===========================

``make check-views`` times a pass-through wrapper (``tests/views/``) in sta
twice at SS and at FF, once with the block as its model and once flat with
its netlist and SPEF. The wrapper's constraints take the clocks, derates,
uncertainty, drivers, loads, port budgets and reset bounds of the block's
own constraint files in func. The clocks are ideal while the budgets are
read, so every port delay counts from the clock port, which both views
share. The slacks are therefore larger than sign-off's by about the mean
clock latency. The SPEF is renamed so that the wrapper reads it at the top,
and each port net keeps its wire from the port to its cells.

The setup and hold slack of every port must agree within 5 ps, or the port
must be listed in ``tests/views/differences.txt`` with its reason and the
largest difference that it may show. A port that has a slack in one view
and none in the other fails, and so does a listed port that no longer
differs. The results on the views of run r15 are given below.

======  =====  =====  ==========  ============  =========  ======
Corner  Check  Ports  Worst       Port          Over 5 ps  Listed
======  =====  =====  ==========  ============  =========  ======
SS      setup  1246   +202.6 ps   core_rst_n    8          8
SS      hold   1245   -14.3 ps    pref_data[5]  4          4
FF      setup  1246   +92.5 ps    core_rst_n    4          4
FF      hold   1245   -5.1 ps     pref_valid    1          1
======  =====  =====  ==========  ============  =========  ======

A positive difference means that the model reads more slack than flat
timing. Outside the listed ports, every output agrees within 1.7 ps and
every input within 5.0 ps (``scan_in[0]``, hold at SS, reads 4.98 ps). The
listed differences of run r15 have four causes:

* Reset bounds (``core_rst_n`` and ``ring_rst_n``, setup, 203 and 132 ps at
  SS, 93 and 71 ps at FF). The model's arcs already have the clock latency
  taken off, which the bound ignores (section 3).
* The timer (``pref_data[1]``, ``pref_data[2]`` and ``pref_data[5]``, hold
  at SS, up to 14.3 ps, ``pref_data[3]`` and ``pref_data[5]``, setup at SS,
  up to 9.2 ps, ``pref_data[3]``, setup at FF, 5.3 ps, and ``pref_valid``,
  hold at FF, 5.1 ps). The model is written by the layout tool's timer,
  which reads these paths differently from sta on the same parasitics. Its
  own flat timing agrees with the model within 0.6 ps at each of them.
* Model below flat timing (``scan_in[0]``, ``scan_in[4]``, ``tex_data[5]``
  and ``tex_data[7]``, setup at SS, up to 10.7 ps, and ``tex_data[7]``,
  setup at FF, 7.5 ps). The model is pessimistic here, and the cause was
  not traced.
* Model above flat timing (``tex_data[7]``, hold at SS, 5.9 ps). The cause
  was not traced. The model is optimistic at this port, and the integration
  guide asks the chip for hold margin there.

``make check-views-case`` removes the setup arc of ``fill_valid`` from a
copy of the SS model and must fail on that port. Both targets passed on
the views of run r15.

The check leaves some things open. The TT model is built but not compared,
the shift and mbist modes have no model, and the SDC views and the abstract
are not timed or compared against the layout by it. In the flat timing of
run r15, two tie cells and the 252 spare gates and flip-flops, whose
outputs drive nothing, have no parasitics on their outputs.

7 Building
==========

``make handoff`` builds the views and copies the committed ones into
``views/`` with the manifest. ``HANDOFF_RESULTS`` names the flow's results
folder, by default the one of this checkout. The views of run r15 were
built from the results of that run. ``make signoff`` builds the views
before the sign-off run, which proves the committed LEF, models and SDC
equal to the fresh ones (``[[rebuilt]]`` in ``signoff/dfu.toml``; Liberty
values may differ by 1% or 0.5 ps). The steps took the times below on run
r13, each in one thread, on a machine that was running a flow and sign-off
at the same time. The log of run r15 gives a time at its start and end
only, so the step times of r15 are not known.

=====================================================  ==========
Step                                                   Wall time
=====================================================  ==========
Abstract, netlist, extraction and SPEF                 7.3 s
Timing model, each corner                              8.3 to 10.0 s
SDC, each mode                                         6.0 to 8.5 s
``make views`` in all                                  59 s
Slack table of the model, each corner                  5.9 to 6.5 s
Slack table of the flat netlist, each corner           31 to 37 s
``make check-views`` in all                            84 s
``make check-views-case``                              6.8 s
=====================================================  ==========

8 Release 1.2
=============

Release 1.2 is the format ECO of run r17 on the routed database of release
1.1. ``make eco-handoff`` writes its views from the ECO's database
(``build/flow/results/asap7/dfu/eco/6_final.odb``) into
``views/release_1_2/``, with a manifest of its own, by the same scripts as
above. The abstract and the SDC of each mode are equal byte for byte to
release 1.1's, since the change moves no pin and no constraint, so the
chip's floorplan and constraints stay as they are. The timing models, the
netlist, the SPEF and the GDS are new. The sign-off of release 1.2 proves
the committed views equal to those that it rebuilds (``[[rebuilt]]`` in
``signoff/dfu_eco.toml``), and ``make eco-layout-checks`` compares its
models with flat timing as ``make check-views`` does for release 1.1.

9 Release 2.0
=============

Release 2.0 is the function of release 1.2 laid out afresh in the compact
outline of run r18 (design specification, section 14). ``make
compact-handoff`` writes its views from ``build/compact/results/asap7/dfu/base/6_final.odb``
into ``views/release_2_0/`` with a manifest of its own, by the same scripts
as above. Every view is new, and the table below says how each differs from
release 1.2's.

=============  ==============================================================
View           Change against release 1.2
=============  ==============================================================
LEF abstract   Size 190.08 x 118.80 um in place of 204.768 x 127.98 um, and
               new pin positions on the same edges. The 1,285 signal pins
               keep their names, directions, layers and shapes. The supply
               pins are the M8 and M9 straps of the new outline.
Liberty        New tables at SS, TT and FF. The arcs and pins are the same.
SDC            Same clocks, budgets and exceptions. The port budgets name
               the register nearest the mean clock arrival of release 2.0's
               tree as their reference pin.
Netlist        New instances from the new synthesis of the patched RTL.
SPEF           New extraction.
GDS            New layout.
=============  ==============================================================

The sign-off of release 2.0 proves the committed abstract, models and
constraints equal to those that it rebuilds (``[[rebuilt]]`` in
``signoff/dfu_compact.toml``). The models against flat timing are listed in
tests/views/differences_compact.txt. On the kept layout (run r18, eighth
trial) no port reads more slack in the models than in flat timing by over
5 ps; the largest such difference is 4.5 ps of hold at tex_data[4] at SS.
The fifth trial's 7.6 ps (SS) and 6.0 ps (FF) at tex_data[5] are gone with
its clock tree. The chip keeps the 5 ps of hold margin at the block's ports
that the models' tolerance implies.

10 Release 2.1
==============

Release 2.1 is the 1.2 GHz grade of release 2.0 (design specification,
section 15). ``make speed-handoff`` writes its views from
``build/speed/results/asap7/dfu/base/6_final.odb`` into
``views/release_2_1/`` with a manifest of its own, by the same scripts as
above, with the core clock at 833 ps. The table below says how each view
differs from release 2.0's.

=============  ==============================================================
View           Change against release 2.0
=============  ==============================================================
LEF abstract   Same size, pins, positions, layers, supply straps and
               obstructions. The 76 pins on the west edge and the 514 on the
               east edge are drawn 0.070 um deep where release 2.0 has
               0.069 um, since the flow places each port at release 2.0's
               position with the placement command, which draws its own
               depth. No other line differs.
Liberty        New tables at SS, TT and FF, timed against the core clock at
               833 ps. The arcs and pins are the same.
SDC            core_clk at 833 ps with 25 ps of setup uncertainty in func
               and mbist. The port budgets keep their absolute values and
               name the register nearest the mean clock arrival of release
               2.1's tree as their reference pin.
Netlist        New instances from the grade's synthesis of the same RTL.
SPEF           New extraction.
GDS            New layout in the same outline.
=============  ==============================================================

The sign-off of release 2.1 proves the committed abstract, models and
constraints equal to those that it rebuilds (``[[rebuilt]]`` in
``signoff/dfu_1200mhz.toml``). The models against flat timing are listed in
tests/views/differences_1200mhz.txt. The check passes with the reset
bounds of release 2.0 and three inputs where the model reads 5.1 to 9.6 ps
less hold slack than flat timing, which is on the safe side. The chip keeps
the 5 ps of hold margin at the block's ports.

11 Release 2.2
==============

Release 2.2 is release 2.1 with three faults mended (release notes, section
1). ``make mend-handoff`` writes its views from
``build/mend/results/asap7/dfu/base/6_final.odb`` into
``views/release_2_2/`` with a manifest of its own, by the same scripts, with
the core clock at 833 ps. The table below says how each view differs from
release 2.1's.

=============  ==============================================================
View           Change against release 2.1
=============  ==============================================================
LEF abstract   None. The file equals release 2.1's.
Liberty        New tables at SS, TT and FF. The arcs and pins are the same.
SDC            No case analysis on the BIST select in func and mbist, so the
               two modes carry the same constants. The port budgets name the
               register nearest the mean clock arrival of release 2.2's tree
               as their reference pin.
Netlist        New instances from synthesis of the mended RTL.
SPEF           New extraction.
GDS            New layout in the same outline.
=============  ==============================================================

The sign-off of release 2.2 proves the committed abstract, models and
constraints equal to those that it rebuilds (``[[rebuilt]]`` in
``signoff/dfu_2_2.toml``). The models against flat timing are listed in
tests/views/differences_2_2.txt. The check passes with the reset bounds of
release 2.1 and five hold differences at pref_data[0], [2], [4] and [5],
where the model reads 5.3 to 13.9 ps less slack than flat timing, which is
on the safe side. The chip keeps the 5 ps of hold margin at the block's
ports.
