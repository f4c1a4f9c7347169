.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of dfu
.. ===========================================================================

=============================================
Sandakan-DFU interface specification
=============================================

The descriptor fetch unit ``dfu`` fetches bindless resource and sampler
descriptors for the 64 wave slots of one shader core, decodes them and
stages them, so that a texture issue reads both decoded descriptors in one
cycle and writes them to the uniform registers. This document gives what is
seen at the ports and registers, fully enough to verify the block from. The
internal pipeline and the floorplan are in the design specification.

1 Clocks and resets
===================

The block has two asynchronous clocks and one reset for each, as listed in
the table below.

============  =========  ============  ===========================================
Clock         Period     Reset         Ports in the domain
============  =========  ============  ===========================================
core_clk      0.909 ns   core_rst_n    pref_*, tex_*, ureg_*, miss_*, fill_*
ring_clk      5.0 ns     ring_rst_n    ring_in_*, ring_out_*
============  =========  ============  ===========================================

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. The scan ports belong to no
domain in functional mode (scan_en and scan_mode must be 0, scan_in is not
read and scan_out is 0).

2 Ports
=======

2.1 Port list
-------------

The ports are grouped by the edge of the block on which they are placed.
Every input is sampled on the rising edge of its clock and every output
comes from a register, except ureg_ready and miss_ready, which feed the
advance enable of their output register directly.

=====  ================  =====  =====  =================================================
Edge   Port              Dir    Width  Description
=====  ================  =====  =====  =================================================
West   pref_valid        in     1      prefetch request valid
West   pref_ready        out    1      prefetch request ready
West   pref_data         in     64     prefetch request (section 3.1)
West   tex_valid         in     1      texture issue valid
West   tex_ready         out    1      texture issue ready
West   tex_data          in     8      texture issue (section 3.2)
East   ureg_valid        out    1      uniform register write valid
East   ureg_ready        in     1      uniform register write ready
East   ureg_data         out    512    decoded descriptors (section 3.3)
North  miss_valid        out    1      L1 miss request valid
North  miss_ready        in     1      L1 miss request ready
North  miss_data         out    52     line address and miss ID (section 3.4)
North  fill_valid        in     1      fill return valid (no ready)
North  fill_id           in     6      miss ID of the fill
North  fill_data         in     512    the 64-byte line
South  ring_in_valid     in     1      ring packet in valid
South  ring_in_data      in     48     ring packet in (section 4)
South  ring_out_valid    out    1      ring packet out valid
South  ring_out_data     out    48     ring packet out
South  scan_en           in     1      scan shift enable
South  scan_mode         in     1      scan test mode
South  scan_in           in     9      scan chain inputs
South  scan_out          out    9      scan chain outputs
South  core_clk          in     1      core clock
South  core_rst_n        in     1      core reset, active low
South  ring_clk          in     1      ring clock
South  ring_rst_n        in     1      ring reset, active low
=====  ================  =====  =====  =================================================

2.2 Handshakes
--------------

A transfer takes place on a rising edge at which valid and ready are both
high. A valid, once high, stays high with its data unchanged until the
transfer. The unit keeps that rule on ureg and miss, and the neighbours must
keep it on pref and tex. fill_valid has no ready: the L1 returns one fill
for each miss request that it accepted, at most one a cycle, in any order.

pref_ready and tex_ready are never high in the same cycle, because a request
and a texture issue both need the single port of the staging memories. When
both ports are offered traffic every cycle, the unit alternates between them
while the staging port is free. A staging write takes the port ahead of an
issue's read, so several requests can be accepted in a row while an issue
waits for the port.

3 Field layouts
===============

3.1 Prefetch request
--------------------

A prefetch request names a wave slot, the kind of descriptor and its index
in that kind's heap.

========  ============  =================================================
Bits      Field         Description
========  ============  =================================================
[5:0]     slot          wave slot
[6]       kind          0 resource, 1 sampler
[38:7]    index         heap index, unsigned
[63:39]   reserved      not read
========  ============  =================================================

3.2 Texture issue
-----------------

A texture issue names the wave slot and which of its two descriptors the
instruction needs.

========  ============  =================================================
Bits      Field         Description
========  ============  =================================================
[5:0]     slot          wave slot
[6]       resource      resource descriptor needed
[7]       sampler       sampler descriptor needed
========  ============  =================================================

3.3 Uniform register write
--------------------------

Every accepted texture issue gives exactly one uniform register write, in
issue order. A half that the issue does not need is zero.

==========  ====================================================
Bits        Field
==========  ====================================================
[255:0]     decoded resource descriptor (section 5.1)
[511:256]   decoded sampler descriptor (section 5.2)
==========  ====================================================

3.4 Miss request and fill
-------------------------

A miss request carries a 64-byte line address and the miss ID under which
the fill must return.

========  ============  =================================================
Bits      Field         Description
========  ============  =================================================
[45:0]    line          line address, byte address bits [51:6]
[51:46]   id            miss ID, 0 to 23; bit [51] is always 0
========  ============  =================================================

A fill returns the line on fill_data, with byte k of the line on
fill_data[8k+7:8k]. A descriptor at byte offset o within its line is the
little-endian field that starts at bit 8o.

4 Register ring
===============

4.1 Packets
-----------

The ring is a chain of nodes, one per shader core, driven from a ring master
at one end. A packet is 48 bits wide and moves one node every two ring_clk
cycles (an input register and an output register). The ring has no
back-pressure, so a node accepts a packet every cycle.

========  ============  =================================================
Bits      Field         Description
========  ============  =================================================
[47]      write         1 write, 0 read
[46]      response      0 request from the master, 1 response
[45:39]   node          hop count (below)
[38:32]   address       register address (section 4.2)
[31:0]    data          write data, or read data in a response
========  ============  =================================================

Nodes are addressed by position, because the 96 copies of the block are
identical and none can know its own number. A request that arrives with a
node field of 0 is taken by this node and replaced by its response. A
request with any other node field is forwarded with the field decremented
by one. A response is forwarded with its node field incremented by one
(saturating at 127), so the master can tell from the count which node
answered. The response to a write or a read carries the write bit and the
address of the request, response set, node 0, and the register's value after
the access in data. An address that names no register reads 0 and ignores
writes, and is still answered.

A packet sampled on ring_in at a rising edge of ring_clk is driven on
ring_out from the next rising edge, so the next node samples it two edges
after this one did. ring_out_valid is 0 in every other cycle.

4.2 Register map
----------------

The ring registers are listed below. Unlisted bits read 0 and ignore writes.
Every register resets to 0 on ring_rst_n.

=======  ==============  =====  ==================================================
Addr     Name            Acc.   Fields
=======  ==============  =====  ==================================================
0x00     RES_BASE_LO     rw     [31:6] resource heap base bits [31:6]
0x01     RES_BASE_HI     rw     [19:0] resource heap base bits [51:32]; commits
0x02     RES_STRIDE      rw     [7:0] resource stride in 32-byte units
0x03     RES_COUNT       rw     [31:0] resource descriptor count
0x04     SMP_BASE_LO     rw     [31:6] sampler heap base bits [31:6]
0x05     SMP_BASE_HI     rw     [19:0] sampler heap base bits [51:32]; commits
0x06     SMP_STRIDE      rw     [7:0] sampler stride in 16-byte units
0x07     SMP_COUNT       rw     [31:0] sampler descriptor count
0x08     GATE_FORCE      rw     [8:0] unit clock gates held open; commits
0x09     BIST_CTRL       w      [0] write 1 to start the memory BIST
0x0A     BIST_STATUS     r      [0] done, [1] fail, [5:2] first failing macro
0x0B     ERR_FILL        r      [7:0] dropped fills, saturating at 255
0x0C     ERR_ISSUE       r      [7:0] null texture issues, saturating at 255
0x0D     STATUS          r      [0] commit in progress, [1] BIST in progress
=======  ==============  =====  ==================================================

GATE_FORCE holds one bit for each unit clock gate of the core domain: [0]
prefetch queue, [1] lookup, [2] miss tracking, [3] data banks, [4] field
decoder, [5] staging, [6] issue, [7] memory BIST, [8] the core side of the
ring node. A set bit keeps that gate open in every cycle.

BIST_CTRL reads 0, and the response to a write of it carries 0. STATUS[1] is
high from the BIST_CTRL write that starts a BIST until the four-phase
handshake that passes the start to the core has returned to idle, a few
ring_clk cycles after the core has raised its ready outputs again.

BIST_STATUS[5:2] is 0 unless BIST_STATUS[1] is 1. The first failing macro is
numbered as follows: 0 prefetch queue, 1 to 4 tag ways 0 to 3, 5 to 8 data
banks 0 to 3, 9 resource staging, 10 sampler staging.

4.3 Configuration commit
------------------------

The core does not read the ring registers directly. It keeps its own copy
of both heaps' base, stride and count and of GATE_FORCE. A write to
RES_BASE_HI takes a snapshot of the resource heap's base, stride and count
as they stand after that write, a write to SMP_BASE_HI does the same for
the sampler heap, and a write to GATE_FORCE for the gate overrides. Later
ring writes do not change a snapshot. The snapshots are passed to the core
by a four-phase request and acknowledge handshake, one at a time. A commit
written while another is in transfer is remembered and sent when that one
ends, with every snapshot taken meanwhile. Every transfer carries all three
snapshots, and a group that has not been committed since the last ring
reset goes as zero. STATUS[0] is high from the commit write until the core
has acknowledged and the handshake has returned to idle, and also while
the core reloads its copy after a core reset.

When the core sees a commit, it lowers pref_ready at once and stops taking
requests. It goes on serving the requests already accepted, and loads its
copy once the request register, every pending bit, the lookup pipeline and
every miss entry are empty. A request accepted before the load is served
from the old configuration. If either heap's base changed, the core then
clears every valid bit of the tags (64 cycles) before pref_ready rises
again. Staged descriptors are kept, but the next request for each slot and
kind is looked up anew, even if its index equals the one staged.

The byte address of a descriptor is base plus index times stride times 32
(resource) or 16 (sampler). The low 6 bits of a base are always 0, and a
descriptor never crosses a line. A request whose index is at or above the
heap's count, or whose offset (index times stride times the unit) is 2 GB
or more, returns the null descriptor (all zero) with no memory access. The
offset is computed without overflow. The line address is the base's bits
[51:6] plus the offset's bits [30:6], modulo 2 to the 46th.

4.4 Memory BIST
---------------

Writing 1 to BIST_CTRL[0] while STATUS[1] is 0 starts the memory BIST.
The core lowers pref_ready and tex_ready, serves every request and texture
issue already accepted (the uniform register writes included), then runs
a March C- test over all eleven memories at core_clk. It ends by clearing
every staged descriptor and every tag valid bit, and then raises both ready
outputs again. A texture issue after the BIST for a slot that has not
been requested again returns the null descriptor and counts an error. The
result stands in BIST_STATUS until the next start. A write to BIST_CTRL
while STATUS[1] is 1 is ignored. The contents of every memory are
lost.

5 Descriptor formats
====================

5.1 Resource descriptor
-----------------------

A resource descriptor is 32 bytes in memory. The fields that the decoder
reads are given below, and all other bits are ignored.

==========  ============  ================================================
Bits        Field         Description
==========  ============  ================================================
[47:0]      address       texture base address, passed through
[55:48]     format        texel format code (table below)
[58:56]     dimension     passed through
[79:64]     width         width in texels
[95:80]     height        height in texels
[111:96]    depth         depth or array size
[115:112]   base_mip      passed through
[119:116]   last_mip      last mip level
[131:120]   swizzle       passed through
==========  ============  ================================================

The format code gives the bytes of a texel block and the block's width and
height, each as a base-2 logarithm. A code that is not listed gives 0 for
all three, with the known bit clear.

==========  ==========  ===========  ============  ============
Code        Format      Bytes log2   Width log2    Height log2
==========  ==========  ===========  ============  ============
0x01        R8          0            0             0
0x02        RG8         1            0             0
0x03        RGBA8       2            0             0
0x04        R16         1            0             0
0x05        RG16        2            0             0
0x06        RGBA16      3            0             0
0x07        R32         2            0             0
0x08        RG32        3            0             0
0x09        RGBA32      4            0             0
0x0A        R11G11B10   2            0             0
0x0B        RGB10A2     2            0             0
0x0C        RGB9E5      2            0             0
0x10        BC1         3            2             2
0x11        BC4         3            2             2
0x12        BC2         4            2             2
0x13        BC3         4            2             2
0x14        BC5         4            2             2
0x15        BC7         4            2             2
0x16        ASTC8x8     4            3             3
0x17        ASTC4x4     4            2             2
==========  ==========  ===========  ============  ============

Codes 0x0C (RGB9E5, a 32-bit texel with a shared exponent) and 0x17 (ASTC
4x4, in 16-byte blocks) are listed from release 1.2 on, and release 1.1
decodes them as unknown. Codes 0x0D to 0x0F and 0x18 to 0xFF remain
unknown.

The decoded resource descriptor is 256 bits. In the table, bitlen(x) is the
number of bits needed to write x in binary (0 for 0), and all arithmetic is
on unsigned integers wide enough to hold the result.

==========  ===============  ==================================================
Bits        Field            Value
==========  ===============  ==================================================
[47:0]      address          address
[55:48]     format           format
[58:56]     dimension        dimension
[59]        known            1 if the format code is listed
[62:60]     bytes_log2       from the format table
[64:63]     block_w_log2     from the format table
[66:65]     block_h_log2     from the format table
[67]        zero             0
[83:68]     width_m1         (width - 1) modulo 2^16
[99:84]     height_m1        (height - 1) modulo 2^16
[115:100]   depth_m1         (depth - 1) modulo 2^16
[120:116]   width_log2       bitlen(width_m1)
[125:121]   height_log2      bitlen(height_m1)
[130:126]   depth_log2       bitlen(depth_m1)
[134:131]   base_mip         base_mip
[138:135]   mip_clamp        min(last_mip, max(bitlen(m) - 1, 0)), m = max(width, height, depth)
[159:139]   row_pitch        bytes of one row of blocks, rounded up to 64 (below)
[171:160]   swizzle          swizzle
[255:172]   zero             0
==========  ===============  ==================================================

The row pitch is computed as blocks = (width + 2^block_w_log2 - 1) >>
block_w_log2, bytes = blocks << bytes_log2, and row_pitch = (bytes + 63)
rounded down to a multiple of 64.

5.2 Sampler descriptor
----------------------

A sampler descriptor is 16 bytes in memory, laid out as below.

==========  ============  ================================================
Bits        Field         Description
==========  ============  ================================================
[19:0]      control       address modes, filters, anisotropy, compare
[31:20]     min_lod       unsigned fixed point, 4 integer and 8 fraction bits
[43:32]     max_lod       unsigned fixed point, 4 integer and 8 fraction bits
[57:44]     lod_bias      two's complement fixed point, 6 integer and 8 fraction bits
[79:64]     border_r      IEEE 754 binary16
[95:80]     border_g      binary16
[111:96]    border_b      binary16
[127:112]   border_a      binary16
==========  ============  ================================================

The decoded sampler descriptor is 256 bits. Every conversion to binary32 is
exact. A binary16 subnormal becomes a normal binary32, infinities stay
infinities, and a NaN becomes a quiet NaN with its sign and its payload
shifted left by 13 bits (border_r = 0x7C01 gives 0x7FC02000). A fixed-point
zero becomes +0.0.

==========  ============  ================================================
Bits        Field         Value
==========  ============  ================================================
[19:0]      control       control
[31:20]     zero          0
[63:32]     min_lod       min_lod as binary32
[95:64]     max_lod       max_lod as binary32
[127:96]    lod_bias      lod_bias as binary32
[159:128]   border_r      border_r as binary32
[191:160]   border_g      border_g as binary32
[223:192]   border_b      border_b as binary32
[255:224]   border_a      border_a as binary32
==========  ============  ================================================

5.3 Null descriptor
-------------------

The null descriptor is 256 zero bits in decoded form, for either kind. It is
returned for an index out of range (section 4.3) and for a needed descriptor
of a slot and kind with nothing requested (section 6.2).

6 Operation
===========

6.1 Requests
------------

The prefetch queue holds one index for each slot and kind. A (slot, kind)
is live from the acceptance of a request that is not coalesced until a
configuration load, a BIST or a core reset. An accepted request is handled
in one of two ways:

* Coalesced, when its (slot, kind) is live with the same index. Nothing
  changes and no memory access is made.
* New, in every other case. The index replaces the old one, the staged
  descriptor of that (slot, kind) is discarded, and every lookup or miss
  still held for the old index is dropped, so nothing of the old index is
  ever staged after it. The new descriptor is then fetched, decoded and
  staged.

A new request for a slot is held while an accepted texture issue for that
slot has not yet read the staging memories. It waits in a one-entry parking
register, so requests for other slots keep flowing, and no further texture
issue is accepted until the parked request has been applied. pref_ready may
fall while a request is parked.

6.2 Texture issues
------------------

An accepted texture issue returns, for each descriptor that it needs, the
decoded descriptor of the last request for that slot and kind accepted
before the issue. It waits, with tex_ready low, until that descriptor is
staged. If no request for that slot and kind was accepted since the last
core reset or BIST, the null descriptor is returned at once and ERR_ISSUE
counts one for the issue.
The count is made after the issue reads staging, in issue order, and no
later than the cycle in which its uniform register write is valid. A read of
ERR_ISSUE or ERR_FILL sampled on ring_in at the third ring_clk edge after a
count, or later, shows that count. An error while ring_rst_n is low, or
before the fifth ring_clk edge after it rises, may or may not be counted.

6.3 Misses and fills
--------------------

Each outstanding miss holds one of 24 miss entries (MISS_ENTRIES), and its
miss ID is the entry number. Lookups of one heap share a miss request for
each line. A line of one heap is never requested again while its entry is
waiting, and two misses to it in consecutive cycles give one request. An ID
is not used again until its fill has returned. A fill is taken only when its
ID names an entry that has sent its request and is waiting. An entry counts
as sent from the edge at which its miss request transfers, so its fill may
return at that edge. Every other fill, and every fill while the core is in
reset, is dropped. Dropped fills outside reset are counted in ERR_FILL, but
one sampled at any of the first four core_clk edges after core_rst_n rises
may or may not be counted. The fill register is written in every cycle, so
fills may arrive on consecutive cycles.

6.4 Cases on one address or resource
------------------------------------

The outcome of each case in which two events meet on one slot, line or
resource is given below.

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
Request and texture issue on one slot                  They are never accepted in the same cycle. The issue
                                                       gets the last request accepted before it.
Request with a new index while the old one is in       The old lookup and waiter bits are dropped and the
flight or waiting                                      old staged descriptor is discarded. The issue waits
                                                       for the new descriptor.
Request with the same index while live                 Coalesced, no second lookup.
Texture issue waiting, then a new-index request for    The request is held until the issue has read staging.
the same slot                                          The issue gets the old descriptor.
Hit and fill in one set                                A lookup whose tag read and bank read straddle a fill
                                                       of its set is retried. The result is the same line.
Second miss to the same line and heap, next cycle      Merged into the first entry. One miss request.
Fills on consecutive cycles                            Each is written and served. No fill is lost.
Fill for an ID that is not waiting                     Dropped, ERR_FILL counts one.
Configuration commit under traffic                     Requests accepted before the load use the old
                                                       configuration, later ones the new.
BIST start under traffic                               Accepted requests and issues complete first. Staged
                                                       descriptors are discarded.
Ring writes while a commit is in transfer              The transfer keeps its snapshot. A later commit is
                                                       sent after it.
=====================================================  =====================================================

6.5 Latency and throughput
--------------------------

Without contention, a request that hits is staged within 12 cycles of its
acceptance, and a texture issue whose descriptors are staged raises
ureg_valid within 4 cycles of its acceptance (the acceptance edge counts as
cycle 1). For an issue, contention is a staging write to a memory that it
reads in the cycle in which it would read, an earlier issue not yet read, or
ureg_ready low. For a request, it is a fill, replay or retried lookup ahead
of it, or an issue for its slot that has not read staging. With requests and
texture issues both offered in every cycle, every request hitting and every
issue finding its descriptors staged, the unit accepts one of them each
cycle. On an all-miss stream against a 200-cycle fill, each miss entry is
held for about 204 cycles, so the unit returns one line every
204 / MISS_ENTRIES cycles, 8.5 cycles with the 24 entries of this design.

7 Resets
========

7.1 Core reset alone
--------------------

A core reset resets the whole core domain of the shader core, the L1
included, so no fill returns for a miss sent before it. pref_ready and
tex_ready fall at once (they are cleared asynchronously), and ureg_valid and
miss_valid are low from the first core_clk edge in reset. Every pending bit,
staged bit, lookup, miss entry, error counter and the configuration copy is
cleared. After the release the core asks the ring for its configuration,
loads it, clears every tag valid bit (64 cycles) and then raises pref_ready
and tex_ready. If the ring has not taken a commit since its own last
reset, the copy is loaded as all zero, so every request returns the null
descriptor until the first commit. The minimum length of a core reset is 8
core_clk cycles. A core reset during a BIST leaves the start pending in the
ring, so the BIST runs again once the core has reloaded its copy.
A commit that the core has not acknowledged when a core reset begins is
loaded after the reset, and STATUS[0] stays high until it has been.

ERR_FILL and ERR_ISSUE are cleared to 0 by a core reset while the ring runs
on. A read of either sampled on ring_in at the third ring_clk edge after
core_rst_n falls, or later, returns 0, or the errors counted since the
reset. A read sampled earlier returns the count before the reset or 0. The
clear ends at most 12 core_clk edges after core_rst_n falls, and errors
counted before it ends reach the ring one count a core_clk edge after it.

7.2 Ring reset alone
--------------------

A ring reset returns every ring register to 0 and drops a commit or BIST
start in transfer. ring_out_valid is low from the first ring_clk edge in
reset. The core's configuration copy is not changed until the next commit. A
core that has not yet loaded a commit in transfer abandons it, and one still
draining for a BIST abandons the start. A BIST whose March test has begun
runs to its end, and its result is lost. The minimum length of a ring reset
is 40 ns (8 ring_clk cycles). Packets sampled at the first two ring_clk
edges after ring_rst_n rises are dropped by the reset synchronizer, and one
at the third edge is dropped too when the rise comes within the
synchronizer's recovery time of the first edge, so the first packet may be
sent at the fourth edge.

7.3 Both resets
---------------

When both resets are asserted together, their minimum length is 40 ns, and
the block comes up with every ring register at 0, the core's copy all zero,
and both ready outputs high after the tag walk. The first access may be made
in the first cycle in which its ready is high.

8 Timing budgets
================

The budgets below count from the mean clock arrival at the block's
registers. Every input is driven by a BUFx4_ASAP7_75t_R and every output
drives 4 fF.

=====================  ===========  ===========  ===========
Ports                  Clock        Input        Output
=====================  ===========  ===========  ===========
pref_*, tex_*          core_clk     400 ps       400 ps
ureg_*                 core_clk     320 ps       320 ps
miss_*                 core_clk     450 ps       450 ps
fill_*                 core_clk     380 ps
ring_in_*, ring_out_*  ring_clk     2.5 ns       2.5 ns
scan_*                 either       30% of the   30% of the
                                    period       period
=====================  ===========  ===========  ===========
