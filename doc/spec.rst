.. ===========================================================================
.. spec.rst : design specification of dfu
.. ===========================================================================

=============================================
Sandakan-DFU design specification
=============================================

The descriptor fetch unit ``dfu`` prefetches the bindless resource and
sampler descriptors of the waves of one shader core, decodes each of them
once and stages it by wave slot, so that a texture instruction reads its
decoded descriptors in one cycle. It is one flat block in ASAP7, clocked at
1.1 GHz (0.909 ns) and closed at SS (0.63 V, 100 C). It contains eleven SRAM
macros and an estimated 50,000 placed standard cells. The GPU holds 96
copies of the block, one per shader core, so its area is paid 96 times. The
top module, the sign-off level and its configuration are all named ``dfu``.

This document gives the internal organisation, the floorplan and the
clocking. What is seen at the ports and registers is given in the interface
specification, to which this document refers by section.

1 Units
=======

Data flows from west to east. A prefetch request enters the prefetch queue,
looks up the tags, reads the data banks or allocates a miss entry, passes
the field decoder and is written to staging. A texture issue reads staging
and writes the uniform registers. Each unit is one module in its own file
with its own unit clock gate. The units are listed below.

==============  ==============================================================  ======================
Module          Function                                                        Macros
==============  ==============================================================  ======================
dfu_pfq         request register, coalescing, pending bits, slot picker         1 x fakeregfile_64x64
dfu_lookup      address, bounds check, tag read and compare, LRU, victim        4 x fakeram7_64x21
dfu_mshr        miss entries, match and allocate, miss request, fill match,     none
                waiter release
dfu_data        data banks, slice select, fill write                            4 x fakeram_256x128
dfu_decode      field decoder, three stages                                     none
dfu_stage       staging, staged bits, staging port arbitration                  2 x fakeram7_64x256
dfu_issue       texture issue, uniform register write, skid buffer              none
dfu_mbist       March C- test of the eleven macros                              none
dfu_ring        ring node, ring registers, crossings, core sequencer            none
dfu_clkrst      reset synchronizers, unit clock gates                           none
==============  ==============================================================  ======================

Every macro, clock gate, synchronizer and reset synchronizer is instantiated
through a wrapper (dfu_sram_queue, dfu_sram_tag, dfu_sram_bank,
dfu_sram_stage, dfu_icg, dfu_sync, dfu_rst_sync). Each memory wrapper also
holds the multiplexer that gives the macro to the BIST. The macros are the
kit's fakeram views. The kit ships no usable simulation model for
fakeregfile_64x64 and fakeram7_64x256, so the testbench uses models of all
four macro types written by the project. The only parameter is
MISS_ENTRIES, set at the top (section 5.3).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. Their constraints are given
below.

==========  =========  ===========  ===========  ==================================================
Clock       Period     Setup unc.   Hold unc.    Contents
==========  =========  ===========  ===========  ==================================================
core_clk    0.909 ns   27.3 ps      8 ps         every unit except the ring side of dfu_ring
ring_clk    5.0 ns     150 ps       8 ps         ring node, ring registers, snapshot and holding
                                                 registers, BIST request and status
==========  =========  ===========  ===========  ==================================================

2.2 Resets
----------

Each reset is asserted asynchronously and released through dfu_rst_sync, a
two-flop synchronizer in its own domain. The reset sets both flops at once,
and the release shifts a zero through them. In scan mode the synchronizer
output follows the reset pin, so that test controls it. Control flops take a
synchronous reset from the synchronizer, because no ASAP7 scan flip-flop has
an asynchronous reset. Datapath registers have no reset.

The synchronized reset is ORed into the enable of every unit gate and every
local gate of its domain, so every gate is open during reset and the
synchronous reset reaches the flops behind it. pref_ready and tex_ready are
the only functional flops with an asynchronous clear, which comes from the
raw core_rst_n, so neither port accepts a transfer while the logic behind it
is in reset. ASAP7 has no scan flop with an asynchronous clear, so these two
flops stay off the scan chains.

The release of that clear needs no removal check, and the constraints take
it out of hold timing. The chip may release core_rst_n at any time relative
to core_clk, so a removal check against a port budget would describe no
real release. Instead, the synchronized reset stays high for at least two
core_clk edges after the release, and while it is high both flops' D is 0,
their reset value: the edge that the release meets loads the value that the
flop already holds, whether or not it sees the release. The bench asserts
this at every core reset of every run: both ready outputs are low at each
of the first four core_clk edges after core_rst_n rises, which shows what the
first three edges loaded. A mutant that ORs the synchronized reset into the
D input of pref_ready fails that assertion in test=resets. In shift the reset
pin is held high, so there is no release. Recovery, the release's setup
side, stays bounded by the reset's maximum delay.

The minimum length is derived in cycles of the domain's own clock. Counted
as two stages, although its asynchronous set is faster, the synchronizer
takes 2 cycles. The forced gates open at the next edge and the synchronous
reset is taken at the edge after, which makes 4 cycles. Twice that gives a
minimum of 8 cycles, which is 7.3 ns for a core reset and 40 ns for a ring
reset. When both are asserted together, the 40 ns of the ring governs. The
crossings carry levels, which the other domain still reads correctly after
the reset ends, so neither reset has to outlast the other domain's
synchronizers. What each reset does at the ports is given in the interface
specification, section 7.

After a core reset the sequencer in dfu_ring holds both ready outputs low,
reloads the configuration from the ring (section 6.1), clears every tag valid
bit in a walk of the 64 sets and then raises both ready outputs.

2.3 Modes
---------

Three modes are timed, under the names that the specification's limits use.

=======  ======================================  ================================================
Mode     Clocks                                  Case analysis
=======  ======================================  ================================================
func     core_clk 0.909 ns, ring_clk 5.0 ns      scan_mode 0, scan_en 0
shift    core_clk and ring_clk 10 ns             scan_mode 1, scan_en 1
mbist    core_clk 0.909 ns, ring_clk 5.0 ns      scan_mode 0, scan_en 0
=======  ======================================  ================================================

The core period is 0.833 ns in releases 2.1 and 2.2. The BIST multiplexers
are selected by the flop active_reg in dfu_mbist, which a BIST start from
the ring sets during functional operation, one cycle before the first March
write. The select therefore carries no case analysis, and func and mbist
both time it at core_clk together with both arms of every multiplexer.

3 Pipeline
==========

The prefetch queue holds one 64-bit entry per wave slot, with the resource
index in bits [31:0] and the sampler index in bits [63:32]. A request writes
its half through the write mask and sets the pending bit of that half. A
coalesced request (interface specification, section 6.1) makes no lookup.

A request that is not coalesced replaces the old index. Every pipeline stage
that holds the same slot and kind drops its lookup, and the bit of that slot
and kind is cleared in every waiter mask. The request also clears the staged
bit of its slot and kind, and only its own staging write, or its null
result, sets that bit again. A new-index request for a slot with an
accepted texture issue that has not yet read staging is held in the
one-entry parking register, and requests for other slots are still taken.
The picker and the lookup pipeline keep running meanwhile, so the issue that
holds the request always completes.

The picker serves replays first, then a round robin over the 128 pending
bits, and reads the picked entry one cycle later. An idle queue bypasses the
regfile read. A lookup never waits between its tag read and its bank read. A
bounce in that window returns the lookup to pending, and it is picked again.
There are exactly two: in the tag stage, the tags are busy with a walk or a
fill write; in the compare stage, a fill writes (a hit or a null lookup
would meet the fill at the banks) or a miss finds no entry to allocate or
merge into. The tag is {valid, heap, line
offset [24:6]}, 21 bits, and the set is line offset [5:0]. LRU is a 3-bit
tree per set, held in 192 flops.

Without contention a hit and a texture issue whose descriptors are staged
pass through the cycles below, counted from the acceptance edge as cycle 1.

=======  ============================================  ========================================
Cycle    Request path (hit)                            Issue path
=======  ============================================  ========================================
1        request register (dfu_pfq)                    issue register (dfu_issue)
2        coalesce, queue write, pick (dfu_pfq)         staging read, both macros (dfu_stage)
3        index x stride (dfu_lookup)                   read data register (dfu_issue)
4        add base, bounds check, tag read              ureg_valid from its output register
5        tag compare, miss entry match, bank read
6        bank data register, slice select (dfu_data)
7 to 9   field decoder (dfu_decode)
10       staging write (dfu_stage)
=======  ============================================  ========================================

A hit is staged in cycle 10, two cycles inside the texture pipe's limit of
12. The issue path meets the limit of 4 with no spare cycle, so no stage can
be added to it. An issue whose descriptors are not yet staged waits in the
issue register with tex_ready low.

Staging writes come only from the decoder, whose output is known three cycles
ahead, and the decoder never stalls, so a write has priority at the staging
port. An issue, newly accepted or waiting, reads staging in the first cycle
without a write to a macro that it reads. A hit accepted in cycle n writes
staging in cycle n + 9 and an issue accepted in cycle m reads it in cycle
m + 1. Requests and issues that alternate are accepted in cycles of opposite
parity, so they never meet at staging.

The read data register and the skid buffer hold results while ureg_ready is
low, and tex_ready falls when the skid buffer has no room for another issue.

4 Memories
==========

The eleven macros are listed below with their sizes from the kit's LEF views.

===================  =====  ================  ==========  ==========  ============  ==========
Macro                Count  Size (um)         Each (um2)  All (um2)   Rows          Unit
===================  =====  ================  ==========  ==========  ============  ==========
fakeregfile_64x64    1      8.36 x 28.00      234.1       234.1       slot          dfu_pfq
fakeram7_64x21       4      5.51 x 11.20      61.7        246.8       set           dfu_lookup
fakeram_256x128      4      16.72 x 84.00     1,404.5     5,617.9     {set, way}    dfu_data
fakeram7_64x256      2      33.25 x 46.80     1,556.1     3,112.2     slot          dfu_stage
Total                11                                   9,211.0
===================  =====  ================  ==========  ==========  ============  ==========

Tag macro w holds way w of every set. Data bank b holds the 16-byte slice b
of every line, with the set in the upper six address bits. Staging macro R
holds decoded resources and macro S decoded samplers. Each macro is used in
the cycles below, numbered as in section 3.

===============  =============================================  ==============================================
Macros           Read                                           Write
===============  =============================================  ==============================================
queue            cycle after a pick, unless bypassed            cycle 2 of a request that is not coalesced
tags             cycle 4, all four ways                         fill write (victim way), tag walk (all ways)
data banks       cycle 5, banks {0,1} or {2,3} for a resource,  fill write, all four banks
                 one bank for a sampler
staging          issue cycle 2, both macros                     decoder output, R or S
===============  =============================================  ==============================================

A chip enable is asserted only in a cycle that reads or writes its macro, so
no enable is asserted in idle and a data bank is enabled only in a cycle that
reads or fills it. The tag, bank and staging macros are single-port. A fill
write cannot wait, so a lookup that needs the same tag or bank macro in that
cycle returns to pending. Read data appears at rd_out in the cycle after the
edge that samples the chip enable, and rd_out holds while the chip enable is
low. During a BIST the wrapper multiplexers give every port to dfu_mbist.

5 Miss tracking and throughput
==============================

5.1 Miss entries and fills
--------------------------

Each of the MISS_ENTRIES entries holds {valid, heap, line offset, line
address}, whether its miss request has been sent, a 128-bit waiter mask over
(slot, kind), and the slot and kind of the waiter that allocated it with a
flag that a later clear or replacement of that waiter resets. An entry is
about 200 flops, and its number is the miss ID. In cycle 5 a miss compares
its line with every entry and with the allocation of the previous cycle, and
merges or allocates in the same cycle. A lookup that finds every entry in
use returns to pending.

The fill is registered at the north edge. In the next cycle it is written to
all four banks and to the tag of the LRU victim, and the entry is freed. The
allocating waiter, if its flag still stands, takes its slice from the fill
register into the field decoder. Every other waiter returns to pending and
replays as a hit, with priority in the picker. A replay that misses again,
because its line was evicted meanwhile, allocates again. Every fill serves
its allocating waiter unless that waiter was replaced, so every waiter makes
progress. There is no fill buffer, so fills on consecutive cycles are safe.

5.2 All-miss throughput
-----------------------

An entry is held from its allocation to its reuse after the fill. The round
trip is derived below against the 200-cycle fill of the L1.

==================================================  ========
Step                                                Cycles
==================================================  ========
Miss request register after allocation              1
L1 fill latency                                     200
Fill register at the north edge                     1
Fill write and release of the entry                 1
Allocation of the released entry                    1
Round trip                                          204
==================================================  ========

With E entries the unit returns one line every 204 / E cycles on an all-miss
stream. The specification's goals allow at most 17.0 cycles a line and at
most 208 for the product of cycles a line and entries in use. The rate over
the range is given below.

==========  ================  ==================
Entries     Cycles a line     Margin to 17.0
==========  ================  ==================
12          17.00             0
13          15.69             1.31
16          12.75             4.25
24          8.50              8.50
==========  ================  ==================

At 12 entries any extra cycle in the round trip, from a retried lookup or a
stall on miss_ready, breaks the goal. The accepted range is therefore 13 to
24 entries. On runs r13 and r15 the all-miss run at 24 entries measured
8.36 cycles a line, a product of 200.64.

5.3 Choice of MISS_ENTRIES
--------------------------

The planned value, and the RTL default, is 16. After the first synthesis,
MISS_ENTRIES is set within 13 to 24 to bring the placed instance count
nearest 50,000, which is the estimate given for that range. Each entry adds
about 200 flops and its comparators. The counts of the first synthesis are
given below (runs r01 and r02), so MISS_ENTRIES is set to 24.

==============  ==============  ==============
MISS_ENTRIES    Synth. cells    Placed inst.
==============  ==============  ==============
16              27,895          34,245
24              31,455          38,390
==============  ==============  ==============

On run r15 synthesis gives 32,492 cells, and the layout, with its hold
buffers and spare cells, holds 44,057 placed instances (31,783 and 43,154
on run r13).

No port width follows MISS_ENTRIES. The miss ID field is 6 bits wide for the
L1's client interface, and its bits above the highest entry number are
constant and listed with that reason. The interface specification gives the
figures for 16 entries (sections 3.4, 6.3 and 6.5), which follow the chosen
value.

6 Configuration and ring
========================

6.1 Commit and reload
---------------------

Nodes are addressed by their position on the ring (interface specification,
section 4.1), so every copy of the block has the same netlist. The core
keeps its own copy of both heaps' base, stride and count and of the gate
overrides. A write to RES_BASE_HI, SMP_BASE_HI or GATE_FORCE takes a
snapshot of that heap's base, stride and count, or of the overrides, into
snapshot registers. A snapshot is fixed until the core acknowledges it, so
ring writes during a drain change only the working registers. A commit
written while another is in transfer is remembered and sent when that one
ends.

The snapshot crosses by a four-phase request and acknowledge. The reset
value of the request means idle, so a ring reset alone never looks like a
commit. On a synchronized request the core lowers pref_ready and stops
taking requests. The picker keeps running until the request register, every
pending bit, the lookup pipeline, the decoder and every miss entry are
empty, so every accepted request is served from the old configuration.
The core then checks that the request still stands, and abandons the commit
if it has fallen. Otherwise it loads the copy, clears the live state of
every slot and kind, walks the tags if either base changed, and
acknowledges.

After each acknowledge the ring keeps the acknowledged configuration in
holding registers. They have no reset, to keep reset logic off about 180
bits of data, and a flag that the ring reset clears marks them valid. After
a core reset the core requests a reload, and the ring answers with the
holding registers over the commit handshake, or with zeros when the flag is
clear. The rules seen at the registers are given in the interface
specification, section 4.3.

6.2 Crossings
-------------

Every crossing between the clock domains uses one of the schemes below.

==========================  ===============  ================================================
Signal                      Direction        Scheme
==========================  ===============  ================================================
commit request              ring to core     dfu_sync, four-phase
commit acknowledge          core to ring     dfu_sync, four-phase
reload request              core to ring     dfu_sync, answered by a commit
snapshot or holding data    ring to core     qualified, stable while the request stands
BIST start and done         both             dfu_sync, four-phase
BIST status                 core to ring     qualified, stable while the acknowledge stands
error counters              core to ring     valid bit and 8-bit Gray code, each bit
                                             through dfu_sync, one bit changing at an edge
==========================  ===============  ================================================

Each error count crosses as a valid bit above the Gray code of the count,
and the ring reads the count as 0 while the valid bit is low. A core reset
drops the valid bit, clears the set Gray bits one an edge, lowest first, and
raises the valid bit once they are all 0. The code then steps up one count
an edge to the errors counted meanwhile, so it changes in at most one bit at
any edge. The crossing bound lets a bit arrive up to one core period late,
so one edge is left idle after the valid bit falls and before it rises, and
a clear takes the number of set Gray bits plus four edges. The ring's
synchronizers are held in a ring reset, so the code is then loaded at once.
The counts learn whether the ring is in reset from a copy of the ring-up
flag that the core reset does not clear.

7 Clock gating
==============

Every flop is behind a clock gate except the synchronizers and the ring
packet registers, and the target is at least 92% of all flops. Gating has two
levels. Under the root, dfu_clkrst holds one unit gate for each of the nine
core units in the order of GATE_FORCE (interface specification, section 4.2)
and one for the ring side of dfu_ring. Below each unit gate, every register
group with a common enable has a local dfu_icg. The test enable of every
gate is scan_en.

A unit gate's enable is combinational. It is the OR of the raw valid
arriving at the unit's boundary (the pins pref_valid, tex_valid and
fill_valid where they feed the unit), the unit's registered busy state, the
synchronized reset and the GATE_FORCE bit. Miss tracking counts as busy
only while an entry is unsent, a fill or a kill is at its boundary, a lookup
is in flight or a miss request waits, because sent entries change only on
their fill or a kill and wait about 250 cycles for it. Its waiter masks
reload on a kill only where the entry is valid and holds waiters. A
registered enable would open the gate one edge after the handshake and
lose the first transfer after idle, and a lost fill cannot be retried. A local gate's enable is ORed with the
synchronized reset.

Three enables follow the transfers more closely than a unit's busy state.
They were set after run r13, whose quarter load drew 51.2% of full-load
power, and the record of run r14 gives the measurements behind them.

* The gate of the 128 pending and 128 replay bits of dfu_pfq opens on a
  queue write (a request applied from the request or the parking register,
  which may come cycles after its handshake), a fill's replay, any pending
  or replay bit already set, or a bounce that can come in that cycle. The
  two bounces of section 3 are covered by a lookup in the tag stage during
  a walk, by one in the compare stage while every miss entry's valid
  register is set, and, for a fill write in either stage, by the fill's
  replay, which is the same signal. An allocation sets its entry's valid register at the
  allocating edge, and the free vector is the inverse of those registers
  plus the entry that a fill frees, so a miss that finds no entry always
  sees every valid register set. These terms come from registers, ahead of
  the tag compare. On r13 the gate opened on any
  lookup in flight, in 53.9% of the quarter load's cycles, while its bits
  changed in 3.2%. Queue writes alone open it in about a quarter of the
  quarter load's cycles.
* A live bit is set by a queue write for its slot and kind, and all 128 are
  cleared together by a configuration load or a clear of the staged
  descriptors after a BIST run. Nothing clears one bit. Their gate
  therefore opens on a queue write only while that bit is clear, and on
  every load or clear as before.
* The fill register's data and ID inputs are ANDed with fill_valid at the
  unit's boundary. The fill bus may carry any value between fills, and on
  r13 the hold buffers and register inputs behind it drew 0.455 mW in idle,
  30% of idle power. Outside reset the register loads only under
  fill_valid, so the AND changes no value that a later stage reads, and the
  hold buffers of those inputs stand after the AND.

None of the three changes a value that a later stage reads, so no latency
or rate changes. From the r14 measurements, the AND should save about
0.45 mW in every run (hold buffers 0.310 mW and register inputs 0.145 mW;
the 512 port buffers in front of it, 0.203 mW, still toggle), the pending
gate up to 0.13 mW at quarter load and the live gate 0.06 mW. That gives
about 4.5 mW at quarter load against 9.4 mW at full load (48%) and idle at
about 1.05 mW (11%), so these changes alone do not meet the quarter-load
target. The fill_valid path gains 518 loads. The unit gate of dfu_data and
the fill gate keep a branch of their own near the pins, and the AND path
(fill_valid to the fill register, 909 - 380 = 529 ps less setup) is
checked in the timing of run r15. That the hold buffers stand behind the AND
is checked by their idle power in the power breakdown of that run.

The fill enable has about 290 ps (section 11.1), so the unit gate of
dfu_data is placed near the fill pins. The clock pins of the macros are
tapped from the register tree 30 to 40 ps ahead of the registers that drive
them, which eases hold at the macro inputs and setup at the macro outputs.

Every clock gate is an SLVT cell, whose enable setup at SS is up to 19 ps
shorter than LVT's, and a unit gate sits high on the tree, ahead of its
registers by the depth of its subtree. Where a unit gate's enable misses
setup before repair, the flow puts two BUFx4f ahead of the gate's clock pin,
which moves the gate and its unit later. On run r15 the gates of the
prefetch queue, lookup, data, staging, issue and BIST units have them (on
run r13 those of the prefetch queue, data and issue units).

8 Scan and BIST
===============

Scan uses nine chains, eight on core_clk and one on ring_clk, so no chain
crosses a domain. The flops are replaced by scan flops after the floorplan,
and the chains are stitched by location after the first global placement.
The scan ports are declared in the RTL with scan_out tied low and scan_in
unread, and are listed as inserted in the sign-off configuration. Shift runs
at 100 MHz on both clocks.

A BIST start is drained like a commit, except that both ready outputs fall
and every accepted texture issue is served as well. dfu_mbist then runs a
March C- test on one macro at a time, in the numbering of the interface
specification, section 4.2, over each macro's depth (256 rows for a data
bank, 64 for the others). The queue regfile is written through its write
port and read through its read port. March C- has ten operations per row,
so at one operation a cycle the test takes 10 x (4 x 256 + 7 x 64) = 14,720
cycles, about 13.4 us. The BIST ends by clearing every staged bit, which
discards the staged descriptors, and walking the tags.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 1.6:1 rectangle, wider than tall, at 56% utilization of
standard cells and macros. Its first estimate is derived below.

==============================================  ==================
Item                                            Value
==============================================  ==================
Macros (section 4)                              9,211 um2
Standard cells, first estimate                  7,000 um2
Total                                           16,211 um2
Core at 56% utilization                         28,950 um2
Core at 1.6:1                                   215.2 x 134.5 um
==============================================  ==================

The outline was recomputed from the synthesized cell area at MISS_ENTRIES
24 and is fixed at RTL freeze. Synthesis gave far less cell area than the
first estimate, so the outline is smaller than the estimate above. The
floorplan holds the core at 458 rows of 3,712 sites whatever the synthesized
area, which the RTL changes after freeze raised to 4,778 um2 (56.4%
utilization on run r15, 4,706 um2 and 56.1% on run r13).

==============================================  ==================
Item                                            Value
==============================================  ==================
Macros                                          9,211 um2
Standard cells from synthesis                   4,644 um2
Total                                           13,855 um2
Core at 56% utilization and 1.6:1, on rows      200.45 x 123.66 um
Die, with the core margin                       204.77 x 127.98 um
Die area                                        26,206 um2
==============================================  ==================

9.1.1 RTL freeze
~~~~~~~~~~~~~~~~

The RTL is frozen at the commit that last changed rtl/ before this section
was written (197cb25), with the outline of the table above. Later RTL
changes need a reason from a report, a review or a failing test, and are
listed in runs/. Three have been made, all for the quarter-load power
target (section 10): local clock gates on the fill register, the LRU bits and
the prefetch queue's status bits (run r07), the miss tracker's unit enable,
which no longer counts sent entries that only wait for their fills (run
r10), and the enables of section 7 that follow transfers, with 518 AND gates
at the fill inputs (about 45 um2, run r15).

9.2 Macros and pins
-------------------

The macros are placed along the data flow as follows:

* The four data banks stand along the north edge under the fill_data pins,
  in two mirrored pairs whose pins face a common channel. Each bank is 84 um
  tall, so the banks reach 84 um down from the north edge.
* The two staging macros are stacked at the east edge, pins facing west, and
  take 94.1 um of the 128 um edge. The ureg output registers sit in the
  channel west of them.
* The prefetch queue regfile sits at the middle of the west edge. The
  north-west region left by the banks is only 48.2 um wide, so the four tag
  macros stand in one column backed against bank 0, pins facing west, and
  share one 27.7 um channel with the queue.
* Miss tracking sits in the north-west near the miss pins. The decoder sits
  below the banks. The ring node and the BIST sit at the south edge.

Every macro has its pins on M4 along one long side, so macros are mirrored
where needed but never turned by 90 degrees. Neighbouring macros stand 0.48
um apart, ten M4 tracks, because abutted macros break the 72 nm M4 spacing
between their obstructions and leave no room for a wire to a pin near the
shared edge. The pins are placed on the
edges that the interface specification, section 2.1, names, with the density
given below.

======  ===================================  ======  ===========  =============  ========
Edge    Interfaces                           Pins    Length (um)  Spacing (um)   Layer
======  ===================================  ======  ===========  =============  ========
West    prefetch request, texture issue      76      128          1.68           M6
East    uniform register write               514     128          0.25           M6
North   miss request, fill return            573     205          0.36           M5
South   ring, test, clocks and resets        122     205          1.68           M5
======  ===================================  ======  ===========  =============  ========

The east edge is the densest. Behind the staging macros only M6 is free,
because the macros obstruct M1 to M4, and one pin every 0.25 um is about one pin
every four M6 tracks.

9.3 Halos
---------

The halo on the pin side of each macro holds five BUFx2 (0.073 um2 each) per
macro input, placed at 60% density, so that hold repair at FF in every mode
finds room. The depths needed for the 1,338 macro inputs are derived below.

===================  ========  ===============  =============
Macro                Inputs    Pin side (um)    Halo (um)
===================  ========  ===============  =============
fakeram_256x128      138       84.0             1.0
fakeram7_64x21       29        11.2             1.6
fakeregfile_64x64    142       28.0             3.1
fakeram7_64x256      264       46.8             3.4
===================  ========  ===============  =============

9.4 Routing layers
------------------

Signals are routed on M1 to M7. M4 and M6 run east to west, and M5 and M7
north to south. The ureg wires cross the staging macros on M6, the only
horizontal signal layer above the macros' obstructions. The worst congestion
is expected in the channels where the 512-bit fill bus reaches the four
banks and the decoder.

9.5 Power grid and bumps
------------------------

The grid is listed below. M8 and M9 carry power only.

======  ==========  ===========  ===========================================
Layer   Width (um)  Pitch (um)   Use
======  ==========  ===========  ===========================================
M1, M2  0.018       0.54         rails of the cell rows
M5      0.12        5.4          core straps
M5      0.12        1.08         over the tag macros and the queue regfile
M6      0.288       5.4          core straps
M7      0.544       21.6         core straps
M8, M9  1.48        5.0          mesh, VSS at 21.25 um and VDD at 23.75 um
======  ==========  ===========  ===========================================

Bumps stand on a 50 um array, with VDD and VSS alternating in a
checkerboard and the first VDD bump at (25, 25) um from the lower-left corner
of the die. The frozen outline of 204.8 x 128.0 um holds four columns and
three rows of bumps, six of each net. The mesh offsets put four straps of a
bump's own net under its 20 um pad, and the straps' width is what the 1 um
wide-metal spacing of M8 and M9 leaves in each half pitch. The bump feeds
those straps over the pad's length. The feed points are generated from the
layout into signoff/bumps.toml (scripts/bump_sources.py), and make
check-bumps compares the two.

The tag macros and the queue regfile each draw several milliwatts from a few
square micrometres through M4 supply pins. The core grid's 5.4 um M5 pitch
crossed a tag macro with one strap of each net, whose V5 cuts alone dropped
about 13 mV, so these macros get M5 straps every 1.08 um.

Static IR drop is judged at the power of the full-load workload. Drop is
linear in current, so the required 3% at 1.25 times full load is 2.4% at
full load, which is the specification's limit for each rail. Macro power for
IR is taken as 1.4 mW per data bank and 0.5 mW per other macro, as if every
macro were enabled in every cycle, which is 9.1 mW for the eleven. The
sign-off analysis adds this allowance to the macros' own power from their
Liberty views on the full-load activity (36.5 mW on run r08, 45.6 mW with
the allowance), so its drop is pessimistic.

9.6 Spare cells
---------------

Spare gates are placed for metal-only fixes in later tape-outs. They are
created after the last global placement in 36 clusters, one on each point
of an 8 by 5 grid that is free of macros and one in the channel in front of
each macro's pins, 7 um out at mid height. Each cluster holds the cells
below beside one tie cell that holds every input low. The flip-flop's clock
stays on core_clk, because a register with a tied clock pin is an
unclocked register to the timer. Every spare except the flip-flops is
fixed against repair and sizing, while the flip-flops stay free, since the
tree builder stops on a sink that must not be touched.

=====================  ========  ============  ==============
Cell                   Count     Area (um2)    Use
=====================  ========  ============  ==============
INVx4_ASAP7_75t_R      36        3.15          inverter
BUFx4f_ASAP7_75t_R     36        4.20          buffer
NAND2x1_ASAP7_75t_R    36        3.15          NAND
NOR2x1_ASAP7_75t_R     36        3.15          NOR
AOI22x1_ASAP7_75t_R    36        5.25          AND-OR-invert
OAI22x1_ASAP7_75t_R    36        5.25          OR-AND-invert
DFFHQNx1_ASAP7_75t_R   36        10.50         flip-flop
TIELOx1_ASAP7_75t_R    36        1.57          tie low
Total                  288       36.22
=====================  ========  ============  ==============

The spares take at most 1% of the standard-cell area. make check-spares
holds the area, the mix of each cluster, the tied inputs, a cluster in each
quarter of the core and a cluster within 20 um of each macro's pin edge.
The threshold, hold-buffer and clock-gating checks count the spares apart
from the logic.

10 Power targets and workloads
==============================

Standard-cell power is measured on the final netlist with extracted
parasitics, on the activity of the runs test=workload, test=quarter and
test=idle (section 12.1), each over a window of 4,000 core cycles. The
full-load and quarter-load windows open at the same time, under the same
ring traffic and fill latency. Idle standard-cell power must be at most 15%
and quarter-load power at most 40% of full-load power. No SRAM enable is
asserted in idle, and at any load a data bank is enabled only in the cycles
that read or fill it. At full load one request in six of one every two
cycles misses, so a new line is needed every 12 cycles. That is faster than
the 12.75 cycles a line of 16 entries, so every miss entry stays in use.

Full load moves about one transfer a cycle (2,144 requests and 1,605 texture
issues in its window). Texture issues are named only for full load, so the
quarter load is one prefetch request every fourth cycle with no texture
issues, which is about a quarter of those transfers. The run
test=quarter_issues keeps the other reading, which adds a texture issue for
each request. Its transfers are half of full load's, and it misses the
budget (60.3% on run r08). It is measured with the hit stream of test=hits
beside the judged runs, and both are reported as shares of full load
without a limit. The power check also notes whether any measured run draws
more than full load, which the requirements name as the load that draws the
most.

11 Timing budgets
=================

11.1 Ready and fill enables
---------------------------

The port budgets are given in the interface specification, section 8.
ureg_ready and miss_ready feed the advance enable of their output register
directly (load when not valid or ready), because a registered ready would
either repeat a transfer or halve the rate. The time left inside the block
is derived below.

==================================  ========  =======  ===========  ========
Path                                Period    Port     Setup unc.   Left
==================================  ========  =======  ===========  ========
ureg_ready to ureg output register  909 ps    320 ps   27 ps        562 ps
miss_ready to miss output register  909 ps    450 ps   27 ps        432 ps
fill_valid to dfu_data unit gate    909 ps    380 ps   27 ps        502 ps
==================================  ========  =======  ===========  ========

The time left covers the input buffer, the enable logic, the buffer tree to
the 513 flops of the ureg output register (53 for miss) and their setup.
Each ready input drives the load multiplexers of its register. A local gate
on that register would lose its own setup and early clock from the path, so
its enable must not depend on the ready input.

The unit gate of dfu_data sees its clock ahead of the registers by the delay
of the gate and the subtree below it, taken as 150 ps until the clock tree
is built, and needs about 60 ps of enable setup at SS. That leaves
502 - 150 - 60 = 292 ps, about 290 ps, for the fill_valid path to the gate.
These figures come before the 5% OCV derate of sign-off.

11.2 SRAM timing
----------------

The fakeram Liberty views are typical only, with 218 ps from clk to rd_out
and 50 ps of setup on every input. They are used at every corner, with a
late derate of 10% on the macro arcs at SS (240 ps and 55 ps), and every
figure that rests on them, slack through a macro included, is an estimate.

With the macro clock 30 to 40 ps ahead of its registers, a macro output has
909 + 30 - 240 - 27 = 672 ps to its register, less that register's setup,
and a register has 909 - 40 - 55 - 27 = 787 ps to a macro input, less its
clock to output. The tightest macro path is in cycle 5, from the tag outputs
through the four-way compare and the way choice to the bank row address,
with 909 - 240 - 55 - 27 = 587 ps.

Each macro's clock pin gets a tap of its own after the tree is built: a
buffer on a tree net within 50 um whose driver is x6 or stronger, or, where
the unit's tree starts too late, a copy of the unit's clock gate fed from
the free-running tree within 100 um, in the unit gate's own size or as an
ICGx2 or ICGx4. Every candidate is timed, and the one nearest a lead of 35
ps is kept. On run r15 the leads on extracted wires are 16.2 to 36.9 ps.
Data banks 2 and 3, the queue macro and both staging macros are inside the
window, and data banks 0 and 1 (22.3 and 21.3 ps) and the tag macros (16.2
to 28.1 ps) land early. The leads at the final report are within 2.4 ps
of those chosen after the tree, so for these macros the search found no
net nearer the window. On run r13 the leads were -0.0 to 91.0 ps with 8 of
11 inside. Hold at the macro inputs is met with hold buffers where the lead
falls short. The lead is a mean over every register that launches into the
macro. Each staging macro's 256 write-data inputs come straight from
u_decode.out_data registers that are clocked with the macro (0.5 and 0.4 ps
ahead when each input counts once), so most of its hold buffers stand on
that bus. Taps chosen on the lead weighted by input (run r16) cut the hold
buffers in front of the macros from 971 to 359 but raised quarter-load
power, and were not kept. The leads stay open in the sign-off
configuration's pending list.

11.3 Hold and threshold mix
---------------------------

Hold is repaired after the clock tree at FF in every mode and closed at SS
with OCV. The budget is two BUFx2 per macro input, 1,338 x 2 x 0.073 = 195
um2, which is 2.8% of the first cell estimate, against the specification's
limit of 8% of cell area for hold buffers. SLVT cells are at most 25% of all
cells.

On run r15 the layout holds 7,125 hold buffers, 462 um2 or 7.37% of the
cell area, of which 971 (58.6 um2) stand in front of the macros, 567 of
them on the staging macros' write data (6,943, 7.43% and 393 on run r13).
Hold repair
runs after the tree and again after routing on extracted wires with a
margin of 12 ps.

12 Verification plan
====================

12.1 Testbench and reference model
----------------------------------

The testbench is self-checking and is written from the interface
specification by an engineer other than the author of the RTL. Its
reference model predicts every uniform register write from the accepted
requests and issues, the memory image and the committed configuration, and
the testbench compares every write in order. The L1 model returns each fill
200 cycles after its miss request, fails on a miss ID that is already
outstanding, and discards its outstanding misses on a core reset. The runs
below keep within the sign-off command's limit of twelve runs and 40 s in
all.

================  ==========================================================================
Run               Content
================  ==========================================================================
test=workload     full load: requests and texture issues alternating every cycle, one
                  request in six missing, fills at the miss-tracking limit
test=quarter      quarter load: a prefetch request every fourth cycle, one in eight
                  missing, no texture issues
test=idle         idle: no requests, ring running, no SRAM enable asserted
test=allmiss      all-miss stream against a 200-cycle fill
test=hits         all hits, requests and issues offered every cycle, ureg_ready held high,
                  toggling and random (R1)
test=wake         single valid pulses on pref, tex and fill after 20 or more idle cycles (R6)
test=fills        fills on consecutive cycles with merged waiters, a victim equal to the
                  matched way alone and under a stall, stray fill IDs, miss_ready patterns
                  (R1, R2, R3, R8)
test=replace      slot reuse with a miss in flight, random replacement traffic, a new index
                  after a staged one, a request behind a waiting issue (R4, S1, S3)
test=config       commits with misses outstanding, ring writes during a drain, bounds at
                  count - 1, count and 2 GB with the largest stride, ring forwarding and
                  responses, NaN border colours against written words (R5, R11, S2, S4,
                  S6)
test=resets       each reset alone in mid-traffic and in each cycle of a commit, both
                  together, at minimum length, valid high at assertion, an access in the
                  first cycle after release, error count reads around core resets with
                  counts of 2 or more (R7, R8, R9, S5)
test=bist         BIST start under full load, then traffic against the reference model
                  (R10, S4)
================  ==========================================================================

The run test=quarter_issues (section 10) is left out of this list by the
limit of twelve runs. The power and enable checks run it and require its
verdict to pass.

Each counterexample of the protocol models is repeated as a case in one of
these runs. The numbers in brackets name findings of the design review.
The runs print the figures below, which sign-off checks against the
specification's goals.

==================================  ==============  =========================================
Line                                Run             Goal
==================================  ==============  =========================================
FIGURE miss_line_cycles             test=allmiss    at most 17.0
FIGURE miss_entries                 test=allmiss    product with miss_line_cycles at most 208
FIGURE hit_accepts_per_cycle        test=hits       at least 0.98
==================================  ==============  =========================================

12.2 Protocol models
--------------------

The miss protocol (miss, merge, fill and waiter release) is model-checked in
Murphi before dfu_mshr is written, at the smallest size at which requests
collide. A message model treats every message that a state does not expect
as an error. A pipeline model follows the lookup pipeline cycle by cycle
with the tag, bank and miss tables, and has only the stalls and bypasses
that this document states. Each rule that the pipeline model covers can be
switched off in it, to show that the model then fails. ``make model`` runs
both outside CI. What they check and what they leave out is given in the
protocol models document.

12.3 Checks and sign-off
------------------------

Sign-off is the installed ``signoff`` command with one configuration for
each release, each including a locked limits file: signoff/dfu.toml for
release 1.1 and signoff/dfu_2_2.toml for release 2.2, with the grade's
limits. ``make signoff`` rebuilds release 2.2 from a clean checkout to GDS
and runs it. CI runs the lock, design, bench, coverage and mutants checks,
the flow through global placement with an equivalence check of its netlist
against the RTL, and the early sign-off of the placed design.

The project's own scripts cover what the command does not measure. They
simulate a scan shift through every chain, run a four-state simulation in
which no control output may be unknown after reset, compare idle and
quarter-load power with full load, check the SRAM enables, and measure the
share of gated flops, the hold buffer area and the SLVT share. From release
2.2 they also time every path from the BIST select in func and mbist, and
a monitor beside test=resets checks that each error count's code changes
in at most one bit at any core_clk edge. A script in
CI holds the placed design to the floorplan and scan targets (utilization,
halos, pin sides, macro orientation, chains and routing layers).

A target that is not yet met stands in signoff/pending with its figure. The
block is signed off when one run of ``make signoff`` gives SIGNOFF PASS and
these scripts pass.

13 Release 1.2: format ECO
==========================

Release 1.2 adds two texel formats to the field decoder's format table
(interface specification, section 5). Release 1.1 is frozen: its RTL and
scripts stay as they are, and make still rebuilds its routed database. The
change is made on that database with the spare gates of section 9.6 and
with metal alone, so that only metal and via masks change. The RTL,
reference model and bench changes are patches in eco/, which make applies
to a copy of the sources under build/eco/src.

13.1 Change
-----------

The two codes below become known. Each behaves in every field as a listed
format of the same texel size and block, so the pitch shift is 2 for both.

======  ==============  ==========  ==========  ===========  =====
Code    Format          Bytes log2  Width log2  Height log2  Shift
======  ==============  ==========  ==========  ===========  =====
0x0C    RGB9E5          2           0           0            2
0x17    ASTC 4x4        4           2           2            2
======  ==============  ==========  ==========  ===========  =====

13.2 Cone
---------

Synthesis of the patched RTL, compared with the release 1.1 netlist by the
equivalence checker (make eco-cone), differs only at the next state of the
stage 1 format entry register u_decode.res1_format_entry_reg. Its bits and
the codes at which each one changes are given in the table below. Bits 0,
3, 5 and 7 do not change.

=====  ================  ===========  ===========================
Bit    Field             Codes        Change
=====  ================  ===========  ===========================
10     known             0x0C, 0x17   0 to 1
9      bytes log2 [2]    0x17         0 to 1
8      bytes log2 [1]    0x0C         0 to 1
6      width log2 [1]    0x17         0 to 1
4      height log2 [1]   0x17         0 to 1
2      shift [2]         0x0C, 0x17   1 to 0
1      shift [1]         0x0C, 0x17   0 to 1
=====  ================  ===========  ===========================

Each changed bit is an SDFHx1 scan flip-flop whose D pin takes the
functional next state alone, since the scan multiplexer sits inside the
cell. The cone's inputs are the format byte in_raw[55:48], which comes straight
from the SDFH registers u_data.in_raw_reg[48] to [55]. Their outputs are
inverted next to the decoder, so each bit is at hand in both polarities:
the D net of u_decode.low1_reg[48] to [55] carries the bit, and the QN net
of the in_raw register its inverse. The cone's 29 gates and the eleven
register bits lie between x = 130 and 157 um and y = 42 and 83 um.

13.3 Logic
----------

Code 0x17 needs no gate. The OA331 gate _45165_ computes
b4 & (~b0 | ~b1 | ~b2) & T11, in which T11 = ~b3 & ~b5 & ~b6 & ~b7 is the
AND4 _45156_ that also drives its pin C1, so its output is 1 for codes 0x10
to 0x16. This net feeds bits 6 and 4 directly and is the block-compressed
term of bits 10, 9, 2 and 1, in each of which 0x17 needs exactly what 0x10
to 0x16 already get. Pin B3 is moved from ~b2 to T11, which makes the
middle term true whenever the last is, so the gate gives codes 0x10 to 0x17.
Its output net _21020_ has seven loads: the D pins of bits 6 and 4, pin C
of the AO221 _45173_ of bit 10, pins A1 and B1 of the AO221 _45172_ of
bit 9 (whose other inputs, _21019_ and _21013_, are both 1 at 0x17), pin A
of the NOR2 _45167_ of bit 2 and pin B of the AO21 _45166_ of bit 1. No
path leads from it to bits 0, 3, 5 and 7, which decode 0x16 from the
literals through the AND4 _45162_.

Code 0x0C is decoded by eight spare gates into two active-low halves,
high_n (b4 to b7 not all 0) and low_n (b3 to b0 not 1100), and one
active-high match rgb9e5 = NOR(high_n, low_n). Bits 10, 8 and 1 take an
OAI22 in front of their D pin: OAI22(old_n, 0, high_n, low_n) is
old | rgb9e5, where old_n is the old D net inverted. Bit 2 is cleared in
front of the NOR2 _45167_ that drives it: its pin B moves from the OA33
net _21014_ to _21014_ | rgb9e5, made by an AOI22 wired as a NOR2 and an
inverter. The map below is committed as eco/spares.tsv, and the ECO script
reads it. Inputs that a gate does not name stay on the cluster's tie net at
0, which the functions in the table count on.

==============  ======  =====================  ===========================================
Spare           Cell    Output net             Function
==============  ======  =====================  ===========================================
spare_17_inv    INVx4   eco_b3_n               ~b3
spare_17_nor    NOR2    eco_p32                b3 & b2
spare_34_nor    NOR2    eco_p10                ~b1 & ~b0
spare_19_aoi    AOI22   eco_p76                ~b7 & ~b6 (NOR2 form)
spare_17_aoi    AOI22   eco_p54                ~b5 & ~b4 (NOR2 form)
spare_34_nand   NAND2   eco_high_n             ~(p76 & p54)
spare_17_nand   NAND2   eco_low_n              ~(p32 & p10)
spare_19_nor    NOR2    eco_rgb9e5             code is 0x0C
spare_34_inv    INVx4   eco_known_old_n        ~bit 10 of release 1.1
spare_34_oai    OAI22   eco_known              bit 10 | rgb9e5, to bit 10
spare_19_inv    INVx4   eco_bytes1_old_n       ~bit 8 of release 1.1
spare_19_oai    OAI22   eco_bytes1             bit 8 | rgb9e5, to bit 8
spare_19_nand   NAND2   eco_shift1_old_n       ~bit 1 (both inputs on one net)
spare_17_oai    OAI22   eco_shift1             bit 1 | rgb9e5, to bit 1
spare_34_aoi    AOI22   eco_shift2_drop_n      ~(_21014_ | rgb9e5) (NOR2 form)
spare_20_inv    INVx4   eco_shift2_drop        _21014_ | rgb9e5, to _45167_/B
==============  ======  =====================  ===========================================

The change uses 16 of the 216 spare gates (the flip-flops aside), no
buffer and no new cell. It rewires five existing pins: _45165_/B3,
_45167_/B and the D pins of bits 10, 8 and 1. The spare-cell check holds
the other spares as before and lists what is left by kind and cluster.

13.4 Spare instances
--------------------

Four clusters are used. The gates were chosen by kind among the clusters
nearest the cone, so that each net stays short, and the distances below
are from each cluster's centre to the nearest cell of the cone, in um
(Manhattan).

=======  ===============  ========  ====================================
Cluster  Centre (um)      Distance  Gates used
=======  ===============  ========  ====================================
34       160.2, 40.1      7.1       NOR2, NAND2, INV, OAI22, AOI22
17       142.1, 39.3      13.4      INV, NOR2, NAND2, AOI22, OAI22
19       166.2, 39.3      13.8      AOI22, NOR2, INV, OAI22, NAND2
20       166.3, 64.0      25.3      INV
=======  ===============  ========  ====================================

13.5 Layers
-----------

Every cell keeps its master, place and orientation, and so do the filler
and tap cells, so the base layers do not change. The nets that the change
touches (33 of them: the new nets, the nets whose pins move, and the four
tie nets whose inputs are freed) are routed again on M2 to M4. The router
lands its V1 vias on the M1 pins, and their M1 enclosures change the M1
mask, though no M1 wire is drawn. The masks that change are therefore M1,
V1, M2, V2, M3, V3 and M4, and the change holds V4 to V9, M5 to M9 and
Pad. None of the touched nets had wire above M4 in release
1.1, apart from the two that the map avoids: the QN net of in_raw[51], whose
inverse is made locally by spare_17_inv, and the D net of bit 2, which
keeps its wire since bit 2 is changed ahead of its driver.

13.6 Expected timing
--------------------

A trial of the ECO script on a copy of the release 1.1 database, timed
with the flow's extraction in every mode, gave the slacks below at the
changed register inputs in func (mbist is the same). Setup is taken at SS
and hold at FF, in ps. Each setup slack falls, because the spare gates lie
7 to 25 um from the cone, and each hold slack rises. The worst, bit 2 at
96.6 ps, runs through the inverter of cluster 20.

=====  ============  ===========  ===========  ==========
Bit    Setup 1.1     Setup 1.2    Hold 1.1     Hold 1.2
=====  ============  ===========  ===========  ==========
10     360.2         268.4        94.3         98.3
9      339.3         324.4        85.3         85.5
8      339.4         240.9        79.0         103.2
6      396.6         382.2        81.4         89.0
4      396.8         382.3        81.2         88.8
2      326.0         96.6         100.7        104.8
1      365.9         203.7        93.4         99.3
=====  ============  ===========  ===========  ==========

The QN net of in_raw[50], which gains the input of spare_17_nor, also
drives the scan input of u_decode.low1_reg[20], so that shift path is
routed again and its hold is timed anew. Should a setup, hold, slew or
antenna miss appear on the routed ECO, it is to be mended with the
remaining spares (the buffers of clusters 34, 17 and 19 lie beside the
change) and with routing alone. No cell may be added, removed, moved or
resized.

13.7 Sign-off
-------------

Release 1.2 is signed off by its own configuration, signoff/dfu_eco.toml,
with the locked limits unchanged and every check of release 1.1 on the
ECO's layout and the patched sources. Its own targets are listed below.

* [frozen]: ports, pins, pin order, outline, clock tree and base layers
  are those of release 1.1's final layout, as are the shapes on V4 to V9,
  M5 to M9 and Pad.
* Goals of 0 on cells added, removed, moved and resized.
* Equivalence of the ECO's netlist with the patched RTL synthesized, and
  the RTL check against the patched RTL.
* ``make eco-equiv-release-1-1``: the ECO's netlist against release 1.1's
  must differ at exactly the seven bits of section 13.2, as listed in
  eco/changed_registers.txt.
* The bench, with its sweep of all 256 format codes in the config run, on
  the patched RTL, and on the synthesized and final netlists by gate-level
  simulation.
* ``make check-spares-eco``: the used spares as eco/spares.tsv lists them,
  the rest tied as before.
* Setup, hold, slew, capacitance and fanout in func, shift and mbist at
  SS, TT and FF with 5% OCV, by the sign-off command, and the slacks of the
  change before and after by ``make eco-timing``.

14 Release 2.0: compact floorplan
=================================

Release 2.0 is the function of release 1.2, formats 0x0C and 0x17 included,
laid out afresh in a smaller 1.6:1 outline with new base layers and a new
abstract. It is built from the patched copy of the sources that make writes
for release 1.2 (section 13), with no change of RTL, model or bench, and is
chosen by ``FLOORPLAN=compact`` in every make target (``make compact-final``
and the like). Releases 1.1 and 1.2 keep the frozen floorplan of section 9.
The die must be at most 23,585 um2, 10% below release 1.2's 26,206 um2,
with every other target as before. The 56% starting utilization of the
requirements belongs to the frozen outline. Release 2.0 takes the smaller
outline that the derivative asks for, so it starts at the utilization
derived in section 14.3, and the floorplan check reads that figure from the
release's settings (flow/config_compact.mk). The locked outline goals (die
at most 26,207 um2, aspect 1.59 to 1.61) hold for it as well.

14.1 Where the frozen floorplan has room
----------------------------------------

Release 1.2 fills 56.4% of its core with synthesized cells and macros, but
the macros take 9,211 um2 of the 24,787 um2 core. On the routed layout of
run r15 the standard cells (6,310 um2, without fill and taps) fill only
40.5% of the 15,577 um2 that the macros leave. Their spread over the regions
of the frozen floorplan is given below, measured on the final DEF of r15.

===========================================  ==========  ==========  =======
Region                                       Free um2    Cells um2   Density
===========================================  ==========  ==========  =======
West of the banks (queue, tags, miss)        5,480       2,124       38.8%
Under the banks                              3,956       2,096       53.0%
Channels between the bank pairs              2,650       1,074       40.5%
Ureg channel beside the staging macros       1,796       716         39.9%
Above and below the staging stack            1,550       301         19.4%
===========================================  ==========  ==========  =======

The north-west region is 48.2 um wide and holds miss tracking at under 40%,
and the strips above and below the staging stack are nearly empty. The width
of the die is set by four banks, their two pair channels, the ureg channel
and the staging stack, 152 um that the compact floorplan keeps, so the room
to take is the west region and, by the fixed aspect, the height under the
banks.

14.2 Arrangement
----------------

The compact floorplan keeps the data banks, the staging stack and the
channels of section 9.2 as they are. It rearranges the west side
(flow/macros_compact.tcl), and the fixed aspect takes the strip under the
banks down with the width.

* The four data banks stand at the north edge in the same two mirrored
  pairs, each pair facing a channel of 16.2 um, under the fill_data pins.
* The staging macros are stacked at the east edge, pins facing west, with
  the ureg channel of 19.17 um (a tapped row, two halos and the staging hold
  reserve) between them and bank 3.
* The four tag macros stand in one column west of bank 0, pins facing
  west, and the queue regfile at the west edge, pins facing east. Each
  group is centred halfway between a VDD and a VSS bump of the bump column
  nearest the west edge (section 14.7), the tags at 35 um and the queue at
  85 um from the die's south edge. The tag column is centred under a pair of
  M7 straps (x 23.57 to 29.08 um, under the pair at 25.76 and 26.94 um),
  which leaves 6.1 um of unused rows between it and bank 0. The two groups
  stand at different heights, so they share no channel, and the 18.95 um in
  front of the tags holds the address arithmetic, the bounds check and the
  tag compare. The column's lower half stands in the mouth between the west
  region and the strip under the banks, where it leaves 9.7 um of rows
  below it.
* Miss tracking sits under the miss pins at the north end of the west side,
  around and in front of the queue. Its registers alone take 1,355 um2
  (r15), so it also reaches into the west end of the strip under the banks.
  The west and south regions are therefore budgeted together in section
  14.3. The field decoder, the ring node and the BIST sit under the banks
  as before.

The first trial stacked the queue and the tags in one column at the west
edge, centred on the core's middle. That column straddled a VSS bump and
lay 50 um from the nearest VDD bumps, and its five macros (2.5 mW for IR)
dropped VDD by 3.41%. The second trial backed the tags against bank 0 at
the bump midpoints and dropped VDD by 4.36% at a tag, because no M7 strap
crossed the tags there, so their current reached M7 only through M6 straps
up to 11 um long. The queue alone at the west edge, under an M7 pair,
dropped 12.3 mV (1.76%). The arrangement above is the third trial. The
trials are recorded in runs/r18_compact_floorplan.rst.

The data flow is unchanged: requests enter at the west edge, pass the queue
and the compare in the west channel, read the banks from the pair channels,
are decoded under the banks and written into staging from the ureg channel,
and texture issues leave the staging macros east to the ureg pins.

14.3 Outline
------------

The width is fixed by the macros and channels along the x axis, and the west
channel takes what the outline leaves. The items are given below for the
chosen first outline.

===============================================  ==========
Item along x                                     um
===============================================  ==========
West region, queue or tags with their channels   33.53
Bank block, four banks and two pair channels     99.76
Ureg channel                                     19.17
Staging stack                                    33.25
Core width, on sites (3,440 sites)               185.76
===============================================  ==========

The west region holds the queue (8.36 um) and its halo and reserve (3.73
um) with 21.4 um of rows beside it, and at another height the tags (5.51
um, with their halo and reserve of 2.43 um) with the 18.95 um channel in
front of them and 6.1 um of rows behind them. At 1.6:1 the core is then 424
rows (114.48 um) tall, which leaves 30.48 um
under the banks. The logic that sat west of and under the banks in release
1.1 (4,220 um2) needs room at a density that routes, and the table below
gives the outline at four heights.

=========  ================  ==========  ============  ===========  ==========  =========
Core rows  Die (um)          Die um2     Below 1.2     West         West+south  Overall
                                                       region       density     density
=========  ================  ==========  ============  ===========  ==========  =========
432        193.54 x 120.96   23,410      10.7%         38.72 um     59.5%       49.1%
424        190.08 x 118.80   22,582      13.8%         33.53 um     66.0%       52.3%
416        186.62 x 116.64   21,768      16.9%         28.35 um     73.7%       56.0%
408        183.17 x 114.48   20,969      20.0%         23.17 um     83.4%       60.1%
=========  ================  ==========  ============  ===========  ==========  =========

The 424-row outline, 190.08 x 118.80 um (22,582 um2), is 13.8% below
release 1.2 and is the first trial. Its core is 21,266 um2, and with the
synthesized cells of release 1.1 (4,778 um2) and the macros it starts at
65.8% utilization, against 56.4% in release 1.2. The global placement target
density stays at 0.60, so the placer moves part of the west and south logic
into the pair channels and the ureg channel, which run at about 40%. Taken
alone, the strip under the banks would run at 68.9% (2,096 um2 in 3,041
um2, against 53.0% in release 1.2), and its horizontal tracks fall with its
height from 39.66 to 30.48 um (M4 from 826 to 635 tracks, M6 from 620 to
476). The decoder's 256-bit output runs east through it to staging, well
within those tracks, but this strip is where overflow is expected first.
The 432-row outline is the fall-back if the first trial fails a criterion
of section 14.9, and the
416-row outline is tried only if the first shows no overflow, no setup path
that the outline lengthens and room in the congestion map. The densities
count the macros but not their halos and reserves (about 237 um2 in the
west and south), which take them about 2.5 points higher. At 408 rows the
west and south logic would run at 83.4%, beyond what routes, so this
arrangement ends above it.

14.4 Pins
---------

Pins stay on the edges of section 9.2 and are placed by the same script
(flow/pins.tcl), which finds the macro spans by query and confines the fill
pins to the span of the banks, the miss pins to the span west of them and
the ureg pins to the span of the staging stack. Section 9.2's table gives
the spacing over the whole edge, and the table below the spacing over the
span that each group actually takes on the compact outline.

======  ===================================  ======  ================  =============  ========
Edge    Interfaces                           Pins    Span (um)         Spacing (um)   Layer
======  ===================================  ======  ================  =============  ========
West    prefetch request, texture issue      76      118.8, whole      1.56           M6
East    uniform register write               514     94.1, staging     0.18           M6
North   fill return                          519     99.8, banks       0.19           M5
North   miss request                         54      33.5, west        0.62           M5
South   ring, test, clocks and resets        122     190.1, whole      1.56           M5
======  ===================================  ======  ================  =============  ========

The ureg and fill spans are those of release 1.2, where the same script
placed the same pins on them and the layout routed without a marker, so
both groups keep their release 1.2 density. The 514 ureg pins take one M6
track in three of the 1,470 that cross the staging stack, of which the M6
straps take about one in twelve. The 519 fill pins take one M5 track in
four of the 2,078 over the bank span, which leaves no slack for the M5
straps, as in release 1.2. Should the pin placer fail to find slots there,
the fill span is widened east over the ureg channel, which is free on M5.

14.5 Channels for the two wide buses
------------------------------------

The 512-bit fill bus enters over the banks and reaches the banks' write
pins in the two pair channels and the decoder under the banks. The banks
obstruct M1 to M4, so over them the bus has M5 and M7 north to south, 348
and 261 tracks over each bank less the straps, for about 87 fill pins
directly above each bank and the rest above the pair channels. In the pair channels and under the banks all of M2 to M7
are free. The 512-bit ureg bus leaves the ureg channel east on M6 over the
staging stack, as in release 1.2. Over the banks and the staging stack the
capacity for both buses is that of release 1.2, because those macros and
spans do not change. Under the banks it is not, since the strip loses 23%
of its height and its horizontal tracks (section 14.3), and the fill
slice reaches the decoder there. The highest congestion is expected in that
strip and at the west channel's mouths.

14.6 Halos and hold repair
--------------------------

Halos and hold reserves follow section 9.3 and are derived by the same
procedure from each macro's inputs. The halo is kept free of every
standard cell, and the hold reserve beyond it is a soft blockage that only
global placement sees. The reserve is sized for five BUFx2 an input at 70%
fill, which is 4.3 an input at 60%. The SRAM clock taps are chosen by the rule of release
1.1 (the mean lead over every launching register, section 11.2), with one
addition. On the first trial the tree builder drove the middle levels of
the core clock tree with BUFx2 to BUFx4, so the strong nets that the rule
takes were the leaves, which land late, and the nets near the root, which
land about 80 ps early. Eight taps then landed 4 to 17 ps after their
registers, and the hold buffers rose to 8.02% of cell area (1,438 in front
of the macros). Up to four BUFx4f stages may therefore stand ahead of a
tap's gate copy (DFU_TAP_DELAY_STAGES, none in the frozen flow), so that an
early strong net lands in the window. The search ranks leads without the 5%
derate, under which a tap through four stages on a net 80 ps early can lose
about 6 ps of lead at sign-off, against about 1.5 ps for a tap on a leaf.
The final report and the sign-off command give the leads that result, and
the stages run in idle, ahead of the unit gate's copy, so the power check
counts them in the idle ratio.

The tap stages load the tree nets that they join, and on the fifth trial
two of them, for tags 1 and 3, hung 47 um of wire on the net that clocks
the data unit's gate, ahead of its two delay buffers (section 7). The
gate's port registers then landed 55 ps after the mean clock arrival at
the placement estimate (52.9 ps at sign-off, against 5% of the period,
45.45 ps), where they had been 31 ps before the taps stood, and the lookup
unit's LRU registers stood at 50.5 ps (run r18, sixth trial). Release 2.0 therefore sets
DFU_PORT_SKEW_LIMIT (none in the frozen flow), which does two things.
The taps keep off the tree nets that clock a unit gate or its delay
buffers while any other net is within reach. Once the taps stand, a
delayed unit gate whose port registers land further than the limit after
the mean at the slow corner loses its delay buffers, the one next to the
gate first, until they are within it, and the taps are then placed again
with the gate's new arrival. The port registers are those that capture a
timed path from an input port or launch one toward an output port, as the
constraints give them. Repair after the tree then takes up the gate's
enable. The limit is 30 ps, since extraction read one port register of
the prefetch queue 11.8 ps further from the mean than the placement
estimate on the seventh trial, at a limit of 40 ps.

The plan expected about the release 1.2 number of hold buffers in front of
the staging macros, since their count follows from the clock lead of the
write-data registers and not from distance. The trials showed a larger
cause. The router's hold repair also pads ends that already meet the hold
margin, and each pass after the tree found a handful of ends inside the
margin, all with positive slack, and added about 1,500 buffers for them
(1,540 at global route and 1,613 after detailed route on the third trial,
for 5 and 9 ends). Release 1.2 shows the same two passes (1,613 buffers
after detailed route). Release 2.0 keeps every hold repair to the ends that
miss the margin, by a hook of the router (HOLD_REPAIR_HOOK), and the
margins stay at 10 ps after the tree and 12 ps after routing. On the fourth
trial the hold buffers fell from 7,930 (8.32% of cell area) to 2,914
(3.65%), 6 of them in front of the macros, with hold at the macro inputs
13.9 to 37.2 ps and the worst hold 12.1 ps at FF. The fifth trial has
3,779 (4.47%), 485 in front of the macros (237 at the sampler staging
macro and 245 at the data banks), and its SRAM taps land 9.6 to 59.8 ps
ahead of their registers, five of eleven inside 30 to 40 ps, as in release
1.2. The eighth trial, which is release 2.0, has 2,891 (3.28%), 95 in front
of the macros by a count of the chains that end at a macro input (87 at
the sampler staging macro, 8 at the resource staging macro; the fifth
trial reads 470 by that count), and its taps land 8.5 to 65.5 ps ahead,
four of eleven inside the window: the tags at 36.6 to 37.6 ps, the queue
at 29.2 ps, the data banks 57.6 to 65.5 ps early and the staging macros
late at 8.5 and 12.2 ps. The reserve in front of the staging pins (2.97
um) is kept. Release 1.1 is frozen and keeps its
padded buffers.

14.7 Power grid and bumps
-------------------------

The grid of section 9.5 is kept, with its straps referred to the die
corner. Bumps stand on the 50 um array of the chip. On the compact die the
array is placed with its first VDD bump at (25, 10) um from the die's
lower-left corner, in place of (25, 25) um, so that three rows of bumps
(at 10, 60 and 110 um) fall on the 118.8 um height. With four columns (25
to 175 um) the die keeps 12 bumps, six of each net, as release 1.2 has.
The mesh offsets stay at 21.25 and 23.75 um modulo 5 um, which puts four
straps of a bump's own net under every pad, since the bump offset is a
multiple of the strap pitch. The feed points are generated into
signoff/bumps_compact.toml. The integration notes give the offset at which
the block must be placed on the chip's bump array.

The top row's pads (100 to 120 um) overhang the 118.8 um die by 1.2 um, as
release 1.2's top row overhangs its die by 7 um, and the feed points are
taken only where an M9 strap lies under the pad.

The full-load current is that of release 1.2, fed by the same number of
bumps over a grid 14% smaller. The farthest point from a bump of its own
net falls from 80.6 to 61.8 um for VDD and from 79.1 to 65.0 um for VSS.
The tag macros and the queue are the grid's densest loads (section 9.5).
Release 1.2's worst drop, 14 mV (2.00%), is at the queue, and its tags
dropped 12 to 13 mV, each under a pair of M7 straps. The trials showed that
two things set the drop at these macros: an M7 pair above the macro, and
macros kept apart, since the five of them in one column at the west edge
dropped 3.41%. The tags and the queue therefore stand apart, each halfway
between a VDD and a VSS bump and under an M7 pair (section 14.2). The static
drop is measured by the sign-off command on each trial before its outline
is accepted. The third trial's tags, under one M7 pair of the core grid,
still dropped 2.48%, 7 mV more than the cells around them. M7 pairs of
their own (fourth trial) left the worst tag at 2.50%, and the grid's
currents showed why: its pins met one VDD strap of the core's 5.4 um M6,
with five M5 to M6 connections against ten at the tags beside it. The tag
and queue macros therefore get M6 straps at 2.7 um and M7 pairs at 5.4 um
in their macro grid (DFU_DENSE_SRAM_UPPER, off in the frozen flow), joined
to M5 below and M8 above.

14.8 Spare cells and scan
-------------------------

The spare cells of section 9.6 are placed by the same script on the new
outline, on an 8 by 5 grid free of macros and in front of each macro's
pins, so release 2.0 gets clusters of its own, with a new map for any later
ECO. Scan chains are stitched by location as before (section 8), nine
chains, balanced within 10%.

14.9 Trials and sign-off
------------------------

Each trial is taken to the final database, since the flow takes about 15
minutes, and is accepted only if it passes each criterion below. A smaller
trial is judged at global route first and then in the same way.

* Global route with no overflow, and a congestion map without a hot spot
  in the strip under the banks or at the mouths of the west channel.
* Setup and hold closed on the final report in every mode.
* Hold-buffer area under 8% of cell area (7.37% on r15, so about 540
  BUFx2 of headroom), and SLVT at most 25% of cells.
* Static drop at full load within 2.4% by the sign-off command's grid
  analysis.
* Quarter-load ratio within half a point of release 1.2's, by the power
  check on both layouts.

A trial that fails one of them is followed by a trial that removes the
cause, where the cause lies in the arrangement or the tree and not in the
outline, and otherwise by the fall-back outline. A few trials at most are
made, each chosen from what the last one showed. The trials of release 2.0
and their figures are recorded in runs/r18_compact_floorplan.rst. Release 2.0 is signed off by
its own configuration, signoff/dfu_compact.toml, with the locked limits
unchanged, every check of release 1.1 on the compact layout and the patched
sources, and goals of at most 23,585 um2 of die and an aspect of 1.59 to
1.61. The quarter-load ratio of release 2.0 is compared with release 1.2's
by ``make compact-power-compare``, which fails on a rise of more than half
a point.

15 Release 2.1: 1.2 GHz speed grade
===================================

Release 2.1 is the function of release 1.2 in release 2.0's outline (190.08
x 118.80 um) with release 2.0's pins, closed with the core clock at 833 ps
at SS, 0.63 V, 100 C. It takes release 2.0's place in the chip floorplan.
The port delays keep their absolute values, so every input and output has
76 ps less inside the block than at 909 ps, and the setup uncertainty is
25 ps. Every other target of the requirements stands as written. The limits
of the grade are the specification's own (signoff/dfu_1200mhz.limits.toml),
with SRAM power for IR scaled with the clock (1.53 mW a data bank, 0.55 mW
each other macro) and release 2.0's outline as goals.

The grade is chosen by ``GRADE=1200`` beside ``FLOORPLAN=compact``, and
``make speed-T`` makes target T for it, in build/speed. The constraints take
the core period from one setting (constraints/grade_1200mhz.sdc for the
sign-off command, DFU_CORE_PERIOD for the flow), so the SDC is the same file
at both periods. The flow settings are release 2.0's with the changes below
(flow/config_1200mhz.mk), and the RTL is release 1.2's patched copy. Every
signal port is fixed where release 2.0's committed abstract has it
(flow/pins_abstract.tcl), since the port placer would place the ports by
the new netlist's cells.

15.1 Release 2.0 at 833 ps
--------------------------

Release 2.0's routed netlist was timed at 833 ps by the timer alone, on its
sign-off extraction at SS with 5% OCV and 25 ps of setup uncertainty
(scripts/grade_paths.tcl and grade_paths.py, against the final DEF with
sha256 d51f088e). Its worst path at 909 ps, pref_valid to the enable of the
prefetch queue's unit gate (+18.9 ps), is 54.7 ps short at 833 ps. The
failing ends are grouped below by path class and by start and end unit.

========  ================================  ============  ==========  =====  =======  ========
Mode      Class                             Start         End          Ends   WNS ps    TNS ps
========  ================================  ============  ==========  =====  =======  ========
func      port to unit gate enable          pref_valid    u_clkrst        2    -54.7    -105.4
func      west port to register             tex_data      u_issue         3    -49.0    -134.9
func      lookup address                    u_pfq         u_lookup        5    -38.1     -94.1
func      local gate enable                 u_issue       u_pfq           1    -28.1     -28.1
func      west port to register             pref_valid    u_pfq         119    -25.5   -1018.4
func      macro address and write data      pref_valid    u_pfq           4    -14.9     -36.5
func      port to unit gate enable          fill_valid    u_clkrst        1    -14.4     -14.4
func      register to register              u_pfq         u_pfq           1     -3.5      -3.5
func      local gate enable                 fill_valid    u_data          1     -3.4      -3.4
mbist     port to unit gate enable          pref_valid    u_clkrst        1    -43.3     -43.3
mbist     west port to register             tex_data      u_issue         3    -41.6    -112.7
========  ================================  ============  ==========  =====  =======  ========

In total 137 ends fail in func (TNS -1,438.7 ps) and 4 in mbist (-156.0
ps). Shift is timed at 10 ns and keeps its slack. The classes that do not
fail keep this much of the period at 833 ps.

================================  ==========  =============================================================
Class                             Worst ps    Worst path
================================  ==========  =============================================================
miss and fill ports               +7.8        fill_valid to u_data.fill_data_reg[486]
macro read                        +27.3       tag 1 rd_out to a waiter register of miss entry 4
miss tracking match and allocate  +32.9       entry 3 valid to u_mshr.miss_line_reg[44]
field decoder                     +46.8       u_decode format entry to the pitch register of stage 2
unit gate enable from registers   +54.3       u_pfq.kill_bit_reg to the lookup unit's gate
staging write, ureg output        over +60
================================  ==========  =============================================================

The worst paths of the failing classes are these.

* Port to unit gate enable. pref_valid passes its input buffer, an
  inverter, three AND5 and a NAND2 to the enable of gen_core_gate[0]
  (125 ps after the input buffer), and two OR4 and a buffer to that of
  gen_core_gate[6] (138 ps). The gates' clock pins see the edge 127 and
  160 ps after the clock source, against a mean of 374 ps at the
  registers, and an ICGx8DC needs 53 to 57 ps of setup at SS.
* West port to register. tex_data[2] passes the input buffer and twelve
  SLVT cells, all of size x1 or x2, to tex_ready_reg, doubt_reg and
  pref_ready_reg: the slot's staged and live bits are read by the slot in
  tex_data, compared with the slot that a request clears in the same
  cycle, and the result gates both readies. pref_valid reaches the 128
  pending and 128 replay bits of the prefetch queue through three buffer
  levels of fan-out 12, 25 and 36.
* Lookup address. The 32 x 8 product of index and stride runs 35 cells
  from u_pfq.launch_index_reg to u_lookup.t_product_reg[35], half of
  them RVT or LVT.
* Local gate enable. u_issue.head_reg reaches the enable of the live bits'
  gate in the prefetch queue through 34 cells: the shown slot, the request
  that it holds back, the applied bit and a read of the 128 live bits by
  that bit.
* Macro address. pref_valid reaches the queue macro's read enable through
  an AO332x2 that drives 12.8 fF in 114 ps.

15.2 Causes and fixes
---------------------

Synthesis counts a port delay on a real clock from the clock's source and
adds its own estimate of the tree (170 ps for 8,193 registers, by its
report). Behind a unit gate it takes the gate's clock as early by less
than the layout gives it (the gate 200 to 250 ps ahead of its registers).
The enables of the unit gates therefore had over 100 ps to spare in
synthesis, and the late port was built into the deepest level of the
enable's cone. The same estimate gave every output 170 ps less than it
has. Release 2.1's synthesis puts the port budgets on virtual copies of the
clocks (DFU_SYNTHESIS_PORT_CLOCKS), which count from the registers' edge as
the mean-arrival reference does after the tree. On a trial synthesis at 833
ps (not a layout), fill_valid then reaches the enable of gen_core_gate[3]
through its input buffer and one OR2, and the enable of the live bits' gate
is met with 16.7 ps to spare by synthesis's estimate. The enables of the
three gates, timed on the two netlists with ideal clocks, are these.

=================  ==========================================  ==================================
Gate               Release 2.0's netlist                       Release 2.1's trial netlist
=================  ==========================================  ==================================
gen_core_gate[0]   INV, three AND5, NAND2 (194 ps)             INV, NAND2 (23 ps)
gen_core_gate[3]   INV, AND4, AND5, INV (196 ps)               OR2 (23 ps)
gen_core_gate[6]   two OR4 (109 ps)                            OR3 (31 ps)
=================  ==========================================  ==================================

Releases 1.1 and 2.0
keep their netlists: the setting is absent from their synthesis, and their
netlists came out byte for byte the same with the changed constraints.

The fixes of each class and the slack that each is expected to give are
listed below. Expected slack is at sign-off at 833 ps.

=============================  ======================================================  ===========
Class                          Fix                                                     Expected
=============================  ======================================================  ===========
port to unit gate enable       port budgets on virtual clocks in synthesis, so the      +30 to +40
                               port enters the enable's last gate (about 95 ps of
                               the 125 ps on gate 0, 85 of 138 on gate 6)
west port to register (issue)  same synthesis setting, then sizing and threshold by     0 to +10
                               setup repair at 833 ps on cells now at x1
west port to register (queue)  buffer trees from repair at 833 ps on the fan-out of     +10
                               the accept to 256 bits
lookup address                 threshold and sizing by repair on the product's cone,   +10
                               half of whose cells are RVT or LVT now
local gate enable              synthesis at 833 ps (met by +16.7 ps in its estimate)   +10
                               and threshold by repair
macro address (queue read)     SLVT or a buffer on the AO332x2_L, which has no size     +20
                               above x2
staging chip enable            taps of the staging macros aimed at 10 ps (section       +10
                               15.3), repair on u_issue.head_reg to the enables
fill port to data unit         buffer tree of fill_valid to 512 fill registers and      +10
                               the fill gate from synthesis and repair at 833 ps
prefetch queue internal        repair at 833 ps (replay to pointer, -3.5 ps)            +10
=============================  ======================================================  ===========

The fill paths (+7.8 ps to the fill registers, -3.4 ps to the fill gate)
lean on the data unit's registers, which its gate's delay stage held up to
30 ps after the mean on release 2.0. With the gate's enable met, the stage
may come out, and the fill paths then lose up to that much before repair
buffers them.

The west-port paths into the issue readies are the least certain, since
their cells are already SLVT. If the first trial leaves them short, the
fall-back is a change of RTL in a patch of the grade (speed/rtl.patch)
that keeps every register: the staged and live bits of each slot are
combined before the read by tex_data, so that one read of a 64-bit vector
replaces two reads and the compare of the cleared slot. A second fall-back,
for the live bits' gate, enables the gate on every applied request and not
only on one whose live bit is clear, which takes the read of the 128 live
bits off the enable, at the cost of clocking those 128 flops on each
applied request (about 0.03 point on the quarter-load ratio, and none at
idle). Neither is made unless a trial shows the class short. The first
keeps every register and gate and would be proved equal to release 1.2 by
the equivalence check. The second keeps every register's value but changes
a gate's enable, which the check compares, so its report would fail at that
gate alone, listed ahead, and the bench's replace and config runs would
show the live bits unchanged.

15.3 Clock tree and SRAM taps
-----------------------------

The unit gates keep the delay stages of section 14.6. The port-skew window
of sign-off is 5% of the period, 41.65 ps at 833 ps, and extraction read a
port register 11.8 ps further from the mean than the placement estimate on
run r18, one sample only. DFU_PORT_SKEW_LIMIT is therefore 26 ps in place
of 30, which leaves 3.85 ps beyond that error, as release 2.0's limit left
3.65 ps, and each trial records the error again. A later unit gate
gives its enable more time but moves its port registers later, so the
limit also bounds this useful skew.

The lead of each macro's tap was set against the budgets of the paths into
and out of it. A lead L moves the worst setup into the macro by -L and the
worst setup out of it by +L, and the hold at its inputs by +L. Two measures
of the lead are in use. The flow's is taken at the placement estimate, as
the tap search ranks it. The timer's, used below, is taken on the sign-off
extraction at SS midway between early and late arrival. On release 2.0 they
differ by up to 17 ps (banks 2 and 3: 56.8 and 57.0 ps by the flow, 39.9 and
40.3 ps by the timer). The table gives each macro's lead at SS on release
2.0 by the timer (the mean clock arrival of the registers that launch into
it less the macro's), the worst
setup into and out of it at 833 ps, its worst hold at SS, and the window of
leads that keeps 15 ps of setup on both sides.

================  =======  ========  =========  =======  ========  ==============
Macro             Lead ps  Setup in  Setup out  Hold in  Hold out  Window ps
================  =======  ========  =========  =======  ========  ==============
data bank 0       51.8     +28.1     +104.7     121.0    121.7     -37.9 to 64.9
data bank 1       51.2     +24.1     +164.4     123.6    113.5     -98.2 to 60.3
data bank 2       39.9     +21.9     +129.8     98.8     121.7     -74.9 to 46.8
data bank 3       40.3     +19.9     +96.7      111.5    117.5     -41.4 to 45.2
tag 0             45.1     +7.3      +35.2      121.2    238.6     24.9 to 37.4
tag 1             45.5     +15.4     +12.2      127.4    202.8     none
tag 2             45.7     +24.7     +26.6      130.7    211.2     34.1 to 55.4
tag 3             46.3     +12.6     +21.4      133.3    262.4     39.9 to 43.9
queue             24.9     -14.9     +23.1      42.7     177.7     none
resource staging  15.0     +3.0      +76.2      79.2     158.9     -46.2 to 3.0
sampler staging   9.9      +2.0      +96.6      88.6     157.4     -71.7 to -3.1
================  =======  ========  =========  =======  ========  ==============

The worst path into every data bank and tag macro starts at
u_data.fill_id_reg (the fill's line address and enables), the worst path
out of a tag macro ends at the enable of a miss entry's waiter gate, and
the worst into a staging macro comes from u_issue.head_reg to its chip
enable. The data banks' leads by the timer (39.9 to 51.8 ps) lie inside
their windows and can fall by 40 ps or more before their outputs bind, but
their inputs carry the 512-bit fill data from registers of the same unit,
where a smaller lead adds hold buffers on a bus that toggles at every fill.
The tags' windows are a few picoseconds wide or empty, so the lead cannot
buy both sides and the paths must gain in logic. With the 15 ps margin the
queue's window is empty, since its input side fails on the port path of
section 15.1. The staging macros would need leads below 3 ps, and at a lead
near 0 ps run r15 put 567 hold buffers on their write data (41 um2, 0.66%
of cell area). At the rule's 35 ps their chip enables would miss by 17 and
23 ps, so the grade aims the staging taps at 10 ps (DFU_TAP_LEADS), where
release 2.0's landed, and repair takes up the chip enables. The other taps
keep release 2.0's rule, aimed at 35 ps by the flow's measure. A delay
stage ahead of a gate copy moves its lead by about 25 ps, which can step
over the 10 ps window, so the grade keeps the stage count that lands
nearest the lead (DFU_TAP_NEAREST_STAGE), where release 2.0 keeps the last
one tried. The trials
record each macro's lead with its worst setup and hold into and out of it,
and the holds at FF, which this table does not give.

On release 2.0 the data banks' taps are driven from clknet_0__09424_, the
net of the first buffer below the data unit's gate (gen_core_gate[3]), 57
to 66 ps ahead of the banks' registers by the flow's measure (39.9 to 51.8
ps by the timer). Within the tap search's 50 um of the banks' clock pins no
strong net of the data unit's tree landed nearer 35 ps, and no gate copy
did either. By the timer those leads are inside the banks' windows at 833
ps, so they are kept.

15.4 Threshold budget
---------------------

Release 2.0 has 7.65% SLVT cells. The grade's repair takes SLVT where the
classes above need it, within this budget of the limit of 25% of cells,
which the threshold check holds.

================================  ============  ==========
Class                             Cells         Share
================================  ============  ==========
release 2.0 as built              about 3,100   7.7%
west port to register             600           1.5%
lookup address                    400           1.0%
unit and local gate enables       100           0.3%
queue macro and other paths       300           0.8%
total                             about 4,500   11.3%
================================  ============  ==========

A trial over 15% of cells in SLVT is read as repair working where logic is
missing, and its worst paths are taken back to the causes above.

15.5 Cost
---------

Dynamic power scales with the clock by 909/833 = 1.091, and leakage stays,
so cell power at full load is expected near 9.535 x 1.09, about 10.4 mW,
quarter load about 4.9 mW and idle about 1.04 mW (release 2.0: 9.535, 4.534
and 0.961 mW). The quarter-load ratio then stays near release 2.0's 47.6%,
and the SLVT added on the issue and request paths raises it by less than
half a point, since those paths switch at both loads. Idle stays near 10%. On
the record run the quarter-load ratio rose by 1.95 points and idle by 3.1
points instead, through the free-running clock tree (run r20's record,
section 8).
Sign-off power at full load with the SRAMs rises from 55.09 to about 60.1
mW, so the static drop rises from 1.68% and 1.93% to about 1.84% and 2.11%,
against the limit of 2.4% at full load. Cell area rises by the upsizing and
buffer trees above, about 3% to 6,250 um2. The compact core holds about
11,950 um2 outside the macros (21,160 um2 of core less 9,211 um2), so the
cells fill about 52% of it against 51% on release 2.0, and the whole core
about 73%. Hold buffers stay near release 2.0's
2,891 (3.28% of cell area), since hold is set by the tree and the fast
corner, not the period. The upsizing lies in the west units and the lookup
unit, so it lands in the west channel, which section 14.5 names with the
strip under the banks as the places where congestion shows first. Both are
read on each trial's congestion map, against release 2.0's one track of
overflow on one gcell edge after global routing.

15.6 Trials and sign-off
------------------------

Each trial is taken to the final database, and is recorded with WNS and TNS
by mode, failing ends by class, SLVT share, hold buffers, overflow and the
layout picture in runs/r20_speed_grade.rst. Release 2.1 is signed off by
its own configuration, signoff/dfu_1200mhz.toml, which includes only the
grade's limits, with release 2.0's bump feed points, and builds its own
views (views/release_2_1). Its quarter-load ratio is compared with release
2.0's by ``make speed-power-compare``, which fails on a rise of more than
half a point, as the comparison of release 2.0 with release 1.2 does.

16 Release 2.2: mends
=====================

Release 2.2 is release 2.1 with three faults mended where they arise: a
signalling NaN border colour now converts to a quiet NaN (interface
specification, section 5.2), a core reset clears each error count's code one
bit an edge behind its valid bit (section 6.2), and the constraints set no
constant on the BIST select (section 2.3). The mends of the RTL, the
reference model and the bench are patches applied after release 1.2's, and
the layout is a new run with the grade's limits, flow settings and pins of
section 15. Each mend has a test that fails on release 2.1: the NaN border
case of test=config, the Gray count monitor over test=resets and the timing
check of the BIST select (section 12.3). The runs are recorded in
runs/r21_mends.rst.
