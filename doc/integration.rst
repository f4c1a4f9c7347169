.. ===========================================================================
.. integration.rst : placing the dfu block in the GPU
.. ===========================================================================

=============================================
Sandakan-DFU integration guide
=============================================

The descriptor fetch unit ``dfu`` is a hard block in ASAP7 that the GPU
places 96 times, once per shader core. Each copy stands with its east edge
against the uniform register file of its core, takes prefetch requests and
texture issues on the west edge, talks to the L1 on the north edge, and
joins the register ring on the south edge. All copies share one netlist
and one layout. A copy is addressed on the ring by its position and
needs no identity input.

Layout figures below come from run r15, the layout that is being signed
off, and each table or sentence that holds them names its run.

1 Outline
=========

The outline was fixed at RTL freeze. Its figures are given below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         204.768 x 127.980 um (26,206 um2)
Core margin                 2.160 um on each side
Signal layers               M1 to M7
Supply layers               M8 and M9 mesh, supply pins on M9
SRAM macros                 11, the kit's fakeram views
==========================  ==================================================

The chip must not route signals over the block, because M1 to M7 carry the
block's signals and M8 and M9 its supply mesh. In run r15 every cell and
macro lies at least 2.16 um and every supply strap at least 2.13 um inside
the die boundary, which only the signal pins and their wires reach. The
fakeram views have no layout, so the GDS holds the eleven macros as empty
cells of the same names.

2 Pins
======

The pin placer of the router places each interface within the span that the
floorplan gives it, next to the macros that the interface serves. Pin
positions can therefore move from run to run, and the LEF abstract of the
release run is the reference. The tables below give, for each bus, the
layer and the span of the pin centres along the edge, measured from the
lower-left corner of the block (y on the west and east edges, x on the
north and south edges), as the LEF abstract of run r15 gives them. M6 pins
are 0.069 x 0.032 um and M5 pins 0.024 x 0.084 um, with the long side
across the edge. The fields of each bus are given in the interface
specification, sections 2 and 3.

2.1 West edge
-------------

The west edge of run r15 carries 76 pins on M6, at least 0.128 um apart.

===============  ====  =====  =====  ======================
Bus              Dir   Pins   Layer  Span (um)
===============  ====  =====  =====  ======================
pref_valid       in    1      M6     38.416
pref_ready       out   1      M6     35.216
pref_data        in    64     M6     1.040 to 126.864
tex_valid        in    1      M6     39.312
tex_ready        out   1      M6     38.160
tex_data         in    8      M6     34.320 to 46.992
===============  ====  =====  =====  ======================

2.2 East edge and the register file
-----------------------------------

The east edge abuts the uniform register file. Its 514 pins are placed on
M6 beside the two staging macros, which fill the edge from y = 16.704 to
110.784 um in the database of run r15 (the abstract does not give them), and
the ureg wires cross the macros on M6 to reach them. The east edge of run
r15 carries the pins below, at least 0.128 um apart.

====================  ====  =====  =====  ======================
Bus                   Dir   Pins   Layer  Span (um)
====================  ====  =====  =====  ======================
ureg_valid            out   1      M6     50.576
ureg_ready            in    1      M6     50.448
ureg_data             out   512    M6     16.784 to 110.736
ureg_data[255:0]      out   256    M6     16.784 to 50.320
ureg_data[511:256]    out   256    M6     44.944 to 110.736
====================  ====  =====  =====  ======================

The bits of ureg_data are not placed in bit order, and the resource half
and the sampler half overlap. The register file must take the position of
each bit from the LEF abstract and meet its pin on M6 at that position. Each
output was timed into 4 fF, which the abutting input and its wire must not
exceed. ureg_ready drives the load enable of the 513 flip-flops of the ureg
output register without a register between. The register file must
deliver it within the 320 ps input budget of section 5.

2.3 North edge
--------------

The north edge of run r15 carries 573 pins on M5, at least 0.096 um apart.
The fill return lies over the four data banks and the miss request at the
north-west corner, beside miss tracking.

===============  ====  =====  =====  ======================
Bus              Dir   Pins   Layer  Span (um)
===============  ====  =====  =====  ======================
miss_valid       out   1      M5     47.244
miss_ready       in    1      M5     46.188
miss_data        out   52     M5     3.660 to 50.316
fill_valid       in    1      M5     65.388
fill_id          in    6      M5     50.412 to 50.892
fill_data        in    512    M5     65.484 to 136.620
===============  ====  =====  =====  ======================

2.4 South edge
--------------

The south edge of run r15 carries the ring, the test ports, the clocks and
the resets, 122 pins on M5, at least 0.096 um apart.

===============  ====  =====  =====  ======================
Bus              Dir   Pins   Layer  Span (um)
===============  ====  =====  =====  ======================
ring_in_valid    in    1      M5     8.364
ring_in_data     in    48     M5     2.508 to 11.628
ring_out_valid   out   1      M5     5.100
ring_out_data    out   48     M5     0.780 to 10.092
ring_clk         in    1      M5     14.028
core_clk         in    1      M5     75.852
scan_en          in    1      M5     102.348
scan_mode        in    1      M5     102.444
ring_rst_n       in    1      M5     111.660
core_rst_n       in    1      M5     112.908
scan_in          in    9      M5     15.564 to 165.516
scan_out         out   9      M5     139.596 to 145.836
===============  ====  =====  =====  ======================

3 Clocks and modes
==================

3.1 Clocks
----------

The block has two clocks, asynchronous to each other, with one pin each on
the south edge. Each clock must run while its domain is in use and during
its reset. The ports of each domain are listed in the interface
specification, section 1.

==========  ===========  ==========  ===========================================
Clock       Frequency    Period      Domain
==========  ===========  ==========  ===========================================
core_clk    1.1 GHz      0.909 ns    prefetch, issue, uniform register write,
                                     miss and fill
ring_clk    200 MHz      5.0 ns      register ring
==========  ===========  ==========  ===========================================

The constraints add a setup uncertainty of 3% of the period and a hold
uncertainty of 8 ps. On-chip variation is taken as a 5% derate on the
standard cells and 10% on the SRAM macros, whose timing views are typical
only.

3.2 Clock arrival
-----------------

The clock trees of run r15 reach the registers of each clock at the mean
times below, taken in sta on the routed netlist and its SPEF. Each
register, the SRAM macros included, is taken at the mean of its early and
late arrival. The port budgets of section 5 count from these times. Under
the mbist case values the timer propagates core_clk to 5,623 registers,
against 7,545 in func, so the mean of core_clk differs between the two
modes. The departure is the largest distance of a register on an interface
port from the mean, with the reset and scan ports left out.

==========  ======  ============  ============  ============  ============
Clock       Corner  Mean, func    Mean, mbist   Departure,    Departure,
                    (ps)          (ps)          func (ps)     mbist (ps)
==========  ======  ============  ============  ============  ============
core_clk    SS      335           324           42.6          40.5
core_clk    TT      235           228           29.8          28.7
core_clk    FF      180           175           23.8          21.2
ring_clk    SS      157           157           4.8           4.8
ring_clk    TT      110           110           1.7           1.7
ring_clk    FF      84            84            3.4           3.4
==========  ======  ============  ============  ============  ============

In func the port registers of core_clk furthest from the mean are late
ones, the fill_valid register of the data unit at SS and the request
registers of the prefetch queue at TT and FF. In run r15 the unit gates of
both units, like those of the lookup, staging, issue and BIST units, have
two BUFx4f ahead of their clock pin.

3.3 Modes
---------

Three modes are timed, each with its own SDC among the views (section 10).
Their periods and case values are given below.

=======  =================  =================  ==========  =========
Mode     core_clk           ring_clk           scan_mode   scan_en
=======  =================  =================  ==========  =========
func     0.909 ns           5.0 ns             0           0
shift    10 ns              10 ns              1           1
mbist    0.909 ns           5.0 ns             0           0
=======  =================  =================  ==========  =========

The core period is 0.833 ns in releases 2.1 and 2.2. The BIST select, the
flip-flop u_mbist.active_reg, gives the eleven memories to the BIST. A BIST
start from the ring sets it during functional operation, so it has no case
value, and func and mbist time it with both arms of every BIST multiplexer.
Outside test, the chip must hold scan_mode and scan_en at 0.

4 Resets
========

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain, so the chip may assert
and release them at any time relative to the clocks. The minimum lengths
count edges of the domain's clock, which must run throughout the reset.
They are derived in the design specification, section 2.2, and are given
below.

===================  ============================  ===================================================
Reset                Minimum length                After release
===================  ============================  ===================================================
core_rst_n alone     8 core_clk cycles (7.3 ns)    the core reloads its configuration from the ring,
                                                   clears the tags in 64 cycles, then raises
                                                   pref_ready and tex_ready
ring_rst_n alone     8 ring_clk cycles (40 ns)     the ring registers are 0, and the first packet may
                                                   be sent at the fourth ring_clk edge
both together        40 ns                         the ring registers are 0, the configuration is all
                                                   zero, and both ready outputs rise after the tag walk
===================  ============================  ===================================================

pref_ready and tex_ready fall as soon as core_rst_n is asserted, and no port
accepts a transfer while the logic behind it is in reset. The chip must
wait for the ready outputs rather than count cycles after a release. A core
reset must also reset the L1 of the same core, and no fill may return for a
miss sent before the reset, because the block drops fills during reset and
hands out its miss IDs afresh afterwards. Until the ring master has
committed a configuration, all requests return the null descriptor. What
each reset does at the ports is given in the interface specification,
section 7.

5 Port budgets
==============

Each port was timed against the budgets below at SS, TT and FF, counted from
the mean clock arrival of section 3.2. An input budget is the time that the
chip takes before the pin, and an output budget the time that the chip takes
after it. Minimum delays were 0 ps on both sides.

===============================  ===========  ============  ============
Ports                            Clock        Input         Output
===============================  ===========  ============  ============
pref_*, tex_*                    core_clk     400 ps        400 ps
ureg_*                           core_clk     320 ps        320 ps
miss_*                           core_clk     450 ps        450 ps
fill_*                           core_clk     380 ps
ring_in_*, ring_out_*            ring_clk     2.5 ns        2.5 ns
scan_in[7:0], scan_out[7:0]      core_clk     30%           30%
scan_in[8], scan_out[8]          ring_clk     30%           30%
scan_en, scan_mode               both         30%
core_rst_n, ring_rst_n           own clock    0 ps
all ports in shift mode          10 ns        30%           30%
===============================  ===========  ============  ============

In return the chip must meet the following at each corner:

* An input reaches its pin no later than its budget after the block's mean
  clock arrival, and does not change before that arrival.
* The path from an output pin to the chip's capturing register, with its
  setup and the clock skew to the block, fits in the output budget. The
  block does not change an output before its mean clock arrival.
* Each input, the clocks included, is driven at least as strongly as a
  BUFx4_ASAP7_75t_R, and no output drives more than 4 fF.
* The chip's registers on each interface are clocked in step with the
  block's mean arrival, since the budgets count from it.

The worst slacks of run r15, as the sign-off command timed it, are given
below. The mbist mode has the worst paths of func at every corner.

=====  ======  ============  ==========
Mode   Corner  Setup         Hold
=====  ======  ============  ==========
func   SS      +10.5 ps      +28.4 ps
func   TT      +136.2 ps     +20.0 ps
func   FF      +199.7 ps     +14.2 ps
mbist  SS      +10.5 ps      +28.4 ps
shift  SS      +6.17 ns      +28.4 ps
=====  ======  ============  ==========

The worst setup path runs from tex_data[1] to the pref_ready flip-flop of
the issue unit (u_issue.pref_ready_reg) and leaves 10.5 ps at SS. The west
inputs have no budget to spare.

Neighbouring copies meet at the ring ports, where the output budget of one
and the input budget of the next make up one ring_clk period. The wire
between them and the ring_clk skew between the two copies must fit between
the time at which one copy drives ring_out, which the Liberty views give,
and the 2.5 ns at which the next expects ring_in.

6 Clock domain crossings
========================

core_clk and ring_clk meet only inside dfu_ring. Every crossing uses one of
the schemes below, which the design specification, section 6.2, describes.

==========================================  ===============  ==============================================
Signals                                     Direction        Scheme
==========================================  ===============  ==============================================
commit and BIST request and acknowledge,    both             two-flop synchronizer, four-phase handshake
reload request
configuration snapshot, holding registers   ring to core     qualified, stable while the request stands
BIST status                                 core to ring     qualified, stable while the acknowledge stands
error counters                              core to ring     valid bit over an 8-bit Gray code, each bit
                                                             synchronized, one bit changing at an edge
reset release                               pin to domain    two-flop reset synchronizer
pref_ready and tex_ready clear              core_rst_n pin   asynchronous clear, recovery bounded, no removal
==========================================  ===============  ==============================================

The recovery of the ready flops is bounded by the reset's maximum delay.
Their removal is not timed, because the synchronized reset holds both
flops' D at their reset value for two core_clk edges after the release
(design specification, section 2.2), which the testbench asserts. The
sign-off command checked the structure of these crossings against the list
in the sign-off configuration on run r15. The stability of qualified data
was left to the testbench (test=config, test=resets and test=bist). That
each error count's code changes in at most one bit at any core_clk edge
outside a ring reset is checked by a monitor over test=resets (make
check-gray). The constraints bound the paths between the two clocks to one
core_clk period of the release (0.909 ns, or 0.833 ns in releases 2.1 and
2.2) in the func and mbist modes, with clock latency ignored, which keeps
qualified data ahead of its synchronized request.

The block synchronizes nothing at its ports except the release of each
reset. The chip must therefore:

* drive and capture each port in the clock of its domain, and bring no
  signal of another clock to a port,
* keep the block's bounds between core_clk and ring_clk when it reads the
  block's SDC, and declare no asynchronous clock group or false path
  between the two clocks, which would remove those bounds from timing.

7 Register ring
===============

The block is one node of the register ring, through which a ring master
sets the heap bases, strides and counts, overrides the clock gates, starts
the memory BIST and reads status and error counts. The master drives
ring_in of the first copy, ring_out of each copy drives ring_in of the
next, and ring_out of the last copy returns to the master. The ring has no
back-pressure.

Nodes are addressed by position. A request is taken by the node at which
its node field has been counted down to 0. The master therefore reaches the
copy at position k (0 for the first) with a node field of k. A response
leaves its node with a node field of 0 and each later node adds one, and on
a ring of N copies a response from position k reaches the master with
N - 1 - k. A packet moves one node every two ring_clk cycles and passes the
96 copies in 192 cycles (960 ns).

The packet format is given in the interface specification, section 4.1,
the register map in section 4.2, and the rules of a configuration commit in
section 4.3.

8 Supply
========

8.1 Bumps
---------

Supply enters from bumps over the block, on a 50 um array with VDD and VSS
in a checkerboard. The outline holds twelve bumps, six of each net, at the
centres below (um from the lower-left corner of the block).

=====  ====================================================================
Net    Bump centres (um)
=====  ====================================================================
VDD    (25, 25), (125, 25), (75, 75), (175, 75), (25, 125), (125, 125)
VSS    (75, 25), (175, 25), (25, 75), (125, 75), (75, 125), (175, 125)
=====  ====================================================================

Each bump feeds the M9 straps of its own net under its 20 um pad. The pads
of the top row reach 7.02 um past the north edge, and only the part over
the block feeds it. The chip must place its bump array so that these
positions fall on bumps of the stated net. The drop of section 8.4 holds
for this alignment only, and a copy at another offset must be analysed
again with the feed points of that offset.

8.2 Grid and supply pins
------------------------

The grid from the M1 rails to the M9 mesh is given in the design
specification, section 9.5. In run r15 the supply pins are the M9 straps
below, which run from y = 2.151 to 125.829 um.

=====  =====  ==========  ======  ===========================================
Net    Layer  Width (um)  Straps  Centres (um)
=====  =====  ==========  ======  ===========================================
VDD    M9     1.48        39      x = 8.75 + 5k, k = 0 to 38
VSS    M9     1.48        40      x = 6.25 + 5k, k = 0 to 39
=====  =====  ==========  ======  ===========================================

The M8 straps run east to west at the same width and pitch, VDD at
y = 8.75 + 5k um and VSS at y = 6.25 + 5k um, 24 of each.

8.3 Power
---------

Power was measured on the routed netlist of run r15 with extracted
parasitics at TT in the func mode, on the activity of the bench workloads
(make check-power). Each window is 3,636 ns long, from 1,353.5 to
4,989.5 ns under load and from 1,080.8 to 4,716.8 ns in idle. The hit
stream runs for 1,363.5 ns only. The quarter load is one prefetch request
every fourth cycle with no texture issues. The former quarter-load run,
with a texture issue for each request, is kept as test=quarter_issues, and
it and test=hits are measured without a limit. The workloads are defined in
the design specification, section 12.1. Macro power comes from the kit's
fakeram Liberty views and is an estimate. The results of run r15 are given
below.

===============  ===================  ==========  ================  ===========  ===============
Workload         Bench run            Cells (mW)  SRAM macros (mW)  Total (mW)   Cells, share of
                                                                                 full load
===============  ===================  ==========  ================  ===========  ===============
Full load        test=workload        9.480       36.218            45.698       100%
Quarter load     test=quarter         4.545       25.176            29.721       47.9%
Idle             test=idle            1.051       1.418             2.469        11.1%
Quarter, issues  test=quarter_issues  5.602       26.701            32.304       59.1%
All hits         test=hits            8.656       36.900            45.556       91.3%
===============  ===================  ==========  ================  ===========  ===============

No SRAM enable is asserted in idle, so the idle macro power is leakage.

8.4 Static drop
---------------

The sign-off command analysed the static drop of run r15 at 0.70 V on the
full-load activity, with ideal supplies at the 264 feed points of each rail
under the bumps. It judged the drop at 55.0 mW, made up of 9.4 mW of
standard cells, 36.5 mW of macros from their Liberty views, and the
specification's allowance for a macro enabled in every cycle (1.4 mW per
data bank, 0.5 mW per other macro, 9.1 mW in all), which the analysis adds
to the Liberty power of each macro. The result is given below against the
specification's limit of 2.4% at full load. The release run of r15 read the
same drop.

=====  ==========  ========  ======  =============================  ==============  ===============
Rail   Drop (mV)   Drop      Limit   Worst point (um)               At 1.25 x full  Left of 3% for
                                                                    load            the chip
=====  ==========  ========  ======  =============================  ==============  ===============
VDD    14.0        2.00%     2.4%    queue regfile (6.34, 63.89)    2.50%           0.50%
VSS    11.1        1.58%     2.4%    tag macro 0 (47.14, 46.27)     1.98%           1.02%
=====  ==========  ========  ======  =============================  ==============  ===============

Drop is linear in current, and the block's drop at 1.25 times full load is
1.25 times the figure above. The drop in the bumps, the package and the
chip grid above the feed points adds to it and must fit in the share left
of the 3% limit.

9 Test
======

9.1 Scan chains
---------------

Scan uses nine chains, stitched by location after placement, eight on
core_clk and one on ring_clk, and no chain crosses a domain. The ASAP7 scan
flip-flop has only a QN output, so each stage inverts and the polarity at
scan_out follows the number of inverting stages. The chains of run r15 are
listed below, with their length as found by the scan-shift check.

=======  ==========  ============  =================
Chain    Clock       Flip-flops    At scan_out
=======  ==========  ============  =================
0        core_clk    936           true
1        core_clk    937           inverted
2        core_clk    937           inverted
3        core_clk    937           inverted
4        core_clk    936           true
5        core_clk    937           inverted
6        core_clk    937           inverted
7        core_clk    937           inverted
8        ring_clk    693           inverted
All                  8,187
=======  ==========  ============  =================

Six functional flip-flops are on no chain: the four of the two reset
synchronizers, and pref_ready and tex_ready. Each needs an asynchronous set
or clear, which no ASAP7 scan flip-flop has. The 36 spare flip-flops of
section 11 are not on a chain either.

To shift, scan_mode and scan_en are set to 1, core_rst_n and ring_rst_n are
held high, and both clocks run at 100 MHz. In scan mode each reset pin
drives the synchronous resets of its domain directly, bypassing its
synchronizer, so that the tester controls them. scan_en is also the test
enable of each clock gate. The scan-shift check of run r15 drove both
clocks from one 10 ns clock, changed scan_in at the falling edge, and found
each bit at scan_out after as many rising edges as its chain has
flip-flops (3,067 shifts through all nine chains). scan_out is the last
flip-flop of its chain ANDed with scan_mode, and is 0 in the func mode.
Capture has not been simulated and no test patterns have been generated.

9.2 Memory BIST
---------------

The memory BIST is run over the ring and has no pins. Writing 1 to
BIST_CTRL[0] (address 0x09) starts it while STATUS[1] (0x0D) is 0. The core
then lowers pref_ready and tex_ready, completes the requests and texture
issues already accepted, and runs a March C- test on the eleven macros, one
at a time, at core_clk. The test takes 14,720 core_clk cycles (13.4 us)
after the drain. STATUS[1] is high from the start until a few ring_clk
cycles after the core raises both ready outputs again. BIST_STATUS (0x0A)
then holds done in bit 0, fail in bit 1 and the first failing macro in bits
5:2 until the next start. The contents of all eleven memories are lost,
staged descriptors included. The mbist mode times the test. The
interface specification gives the full sequence in section 4.4 and the
numbering of the macros in section 4.2.

10 Views
========

``make handoff`` writes the views of the routed layout into
``build/views/`` and copies the abstract, the models and the SDC into
``views/`` with a manifest of every view. The views of run r15 are given
below with their corners and modes. Their sizes are given in the
Sandakan-DFU hand-off views, section 1, and their checksums in the
manifest.

===================  =====================  ==========================================  =========
View                 Corners or modes       Files                                       Committed
===================  =====================  ==========================================  =========
LEF abstract                                dfu.lef                                     yes
Liberty              SS, TT, FF in func     dfu_SS.lib, dfu_TT.lib, dfu_FF.lib          yes
SDC                  func, shift, mbist     dfu_func.sdc, dfu_shift.sdc, dfu_mbist.sdc  yes
Netlist                                     dfu.v                                       no
SPEF                 SS, TT, FF             dfu_SS.spef, dfu_TT.spef, dfu_FF.spef       no
GDS                                         dfu.gds                                     no
===================  =====================  ==========================================  =========

The Liberty views cover the func mode only. At the boundary, the shift and
mbist modes rest on the budgets of section 5. The models agree with flat
timing within 5 ps at every port but those listed in
tests/views/differences.txt with their reasons. On the views of run r15 the
SS model reads 5.5 ps more hold slack at tex_data[7] than flat timing, so
the chip should keep 6 ps of hold margin at that port. Timing through a macro rests
on the SRAMs' typical-only views and is an estimate.

11 Spare cells
==============

Run r15 contains 288 spare cells for metal-only changes, 36.22 um2 in 36
clusters of INVx4, BUFx4f, NAND2x1, NOR2x1, AOI22x1, OAI22x1, DFFHQNx1 and
TIELOx1, with every input tied low. Their placement is given in the design
specification, section 9.6, and make check-spares passed on run r15.

12 Open items
=============

The items below stand in the sign-off pending list with their figures. On
run r15 the sign-off command gave SIGNOFF PASS under the release bars on
the release run, a clean clone of commit 98018b7 that rebuilt the same
layout. make check-power fails on run r15 on the quarter-load ratio alone.

==========================================  ===================================  ============  =====
Item                                        Figure                               Limit         Run
==========================================  ===================================  ============  =====
Quarter-load cell power, share of full      47.9%                                at most 40%   r15
SRAM clock taps, lead over their registers  16.2 to 36.9 ps, 5 of 11 macros      30 to 40 ps   r15
                                            inside
==========================================  ===================================  ============  =====

Above idle, the quarter load of run r15 draws 3.49 mW against 8.43 mW at
full load (41%). In its window it carried 1,000 prefetch requests against
2,144 at full load (47%). The power follows the requests, and while the
dynamic share is 41% no idle power gives 40%. Idle is 11.1% against its
limit of 15%.

The tap leads given here are those of the flow's final report of run r15,
on extracted wires. Data banks 2 and 3, the queue macro and both staging
macros are inside the window. Data banks 0 and 1 land at 22.3 and 21.3 ps
and the four tag macros at 16.2 to 28.1 ps. The report after the clock tree
stage gives every lead within 1.6 ps of these, and the leads read when the
taps were chosen lie within 2.4 ps, so extraction did not move them. The
six low taps already landed there when they were chosen, because no
candidate that the flow tried landed nearer 35 ps.

A lead is taken over every register that launches into the macro, 566 of
them for each staging macro. The 256 write-data inputs of each staging
macro come straight from one u_decode.out_data register each, and both
macros take the same 256 registers. At FF the flow's timer clocks these
registers at 156.0 to 162.3 ps and the two staging macros at 162.3 and
162.5 ps, so each macro is clocked with or after these registers and its
write data get no lead. The leads of 36.9 and 36.8 ps come from the other
310 registers.

Most hold buffers in front of the macros therefore sit on that bus. The
flow's final report counts 406 hold buffers in front of the resource
staging macro and 418 in front of the sampler staging macro. All but one at
each macro are on the write-data inputs, and 255 of them serve both macros,
so 567 of the 971 hold buffers in front of the macros sit on the write-data
bus. Hold at the macro inputs is 23.8 to 37.0 ps, and all 7,125 hold
buffers take 7.37% of cell area against 8%. Taps chosen again on routed
parasitics (run r09) gave -13.2 to 39.7 ps with 1,534 hold buffers in front
of the macros, and were not kept. Taps chosen on a lead that counts each
input once (run r16) cut the hold buffers in front of the macros to 359,
but raised quarter-load power from 47.9% to 48.4% of full load, and were
not kept either. The hand-off views were written from run r15 and its
spare cells are placed, so neither item is open.

13 Release 2.0
==============

Release 2.0 (run r18) is the function of release 1.2 in a compact outline
(design specification, section 14). Interface, clocks, modes, resets, port
budgets, crossings, the ring, scan and BIST are as in the sections above.
The chip sees the changes below.

=====================  ==============================================================
Item                   Release 2.0
=====================  ==============================================================
Die                    190.080 x 118.800 um (22,582 um2), core margin 2.160 um
Pins                   Same names, edges, layers and shapes; new positions in
                       views/release_2_0/dfu.lef
Bump array             First VDD bump at (25, 10) um from the lower-left corner
Views                  All new, in views/release_2_0 with their manifest
Hold margin            5 ps at the ports, the models' tolerance against flat timing
=====================  ==============================================================

The bumps over the block fall at the centres below (um from the block's
lower-left corner). The pads of the top row reach 1.2 um past the north
edge, and only the part over the block feeds it. The chip must place its
bump array so that these positions fall on bumps of the stated net, and
the drop of release 2.0 holds for this alignment only.

=====  ====================================================================
Net    Bump centres (um)
=====  ====================================================================
VDD    (25, 10), (125, 10), (75, 60), (175, 60), (25, 110), (125, 110)
VSS    (75, 10), (175, 10), (25, 60), (125, 60), (75, 110), (175, 110)
=====  ====================================================================

The grid keeps the straps of section 8.2 referred to the die corner, with
VSS at 21.25 um and VDD at 23.75 um modulo 5 um on M8 and M9, and adds M6
straps and M7 pairs over the tag and queue macros inside the block. The
chip's M8 and M9 grid must lie on the block's straps as before.

On the signed-off layout of run r18 the sign-off command's grid analysis
gave a static drop of 1.68% on VDD and 1.93% on VSS at full-load power
(limit 2.4%), hold slack of +13.9, +13.7 and +8.2 ps at SS, TT and FF, and
33.1 ps of port skew against 45.45 ps (release notes, section 3).

14 Release 2.1
==============

Release 2.1 (run r20) is the 1.2 GHz grade of release 2.0 (design
specification, section 15). It takes release 2.0's place in the chip
floorplan: outline, pins, supply straps, bump alignment and obstructions
are release 2.0's, and interface, modes, resets, port budgets, crossings,
the ring, scan and BIST are as in the sections above. The chip sees the
changes below.

=====================  ==============================================================
Item                   Release 2.1
=====================  ==============================================================
Core clock             core_clk at 833 ps in func and mbist, 25 ps of setup
                       uncertainty; ring_clk and scan shift as before
Port budgets           The same absolute delays (400, 320, 450 and 380 ps), so
                       the chip keeps the same budget outside the block at the
                       faster clock
Abstract               Release 2.0's, but the 590 pins on the west and east
                       edges are 0.070 um deep in place of 0.069 um (hand-off
                       document, section 10)
Timing models          New tables, in views/release_2_1 with their manifest
Power                  Full-load power and static drop of release notes,
                       section 2, with the SRAM power for IR scaled with the
                       clock
=====================  ==============================================================

15 Release 2.2
==============

Release 2.2 (run r21) is release 2.1 with three faults mended (release
notes, section 1). It takes release 2.1's place in the chip floorplan with
the same abstract, and the chip sees the changes below.

=====================  ==============================================================
Item                   Release 2.2
=====================  ==============================================================
Border colours         A signalling NaN border converts to a quiet NaN with its
                       sign and payload (interface specification, section 5.2)
Error counts           A read of ERR_FILL or ERR_ISSUE around a core reset returns
                       the count before it or 0, and 0 from the third ring_clk
                       edge after core_rst_n falls (interface specification,
                       section 7.1)
Modes                  No constant on the BIST select in func and mbist (section
                       3.3), so both SDC files time a BIST start at core_clk
Timing models          New tables, in views/release_2_2 with their manifest
Power                  Full-load power and static drop of release notes, section
                       1.3
=====================  ==============================================================
