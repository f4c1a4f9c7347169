.. ===========================================================================
.. r01_r02_miss_entries.rst : choice of MISS_ENTRIES from placed counts
.. ===========================================================================

=================================================
Runs r01 and r02: MISS_ENTRIES from placed counts
=================================================

The first synthesis of the whole RTL at MISS_ENTRIES 16 gave far fewer
cells than the estimate of 50,000 placed instances, because the standard
cells came to about 4,000 um2 against the plan's 7,000 um2. The entry
count moves the size most, so the accepted maximum of 24 was tried next.
Both runs placed the design on the scripted floorplan at 56% utilization.

The counts below are from the synthesis report and the placed DEF (taps
and port buffers included).

==============  ==============  ==============  ===========  ==============
MISS_ENTRIES    Synth. cells    Placed inst.    Cell um2     Die (um)
==============  ==============  ==============  ===========  ==============
16              27,895          34,245          4,013        200.0 x 125.0
24              31,455          38,390          4,644        204.8 x 128.0
==============  ==============  ==============  ===========  ==============

MISS_ENTRIES is set to 24, the value within the accepted range of 13 to 24
that brings the placed count nearest 50,000. At 24 entries an entry is held
for about 204 cycles, so the all-miss stream is expected at about 8.5
cycles a line, with the round trip unchanged.

At 24 entries the placed design missed 0.909 ns by 126.7 ps on one group
of endpoints (run r02):

.. code-block:: text

   Startpoint: u_pfq.request_slot_reg[0]$_DFF_P_
   Endpoint: u_pfq.launch_index_reg[28]$_DFF_P_
    32   24.8  138.4  103.5  885.4 ^ load_slew4236/Y (BUFx3_ASAP7_75t_R)
                             -126.7   slack (VIOLATED)

The select of the launch register's 32-bit index mux came from the bypass
term, which waits on the whole request decision (coalescing, parking and
apply), and then fanned out to 32 bits. The launch register is clocked
only in cycles in which it loads, either from a bypassed request or from a
picked queue read, so the select was changed to the picked read's own
valid (read_live), which comes from registers in two levels. Run r03, on
the same floorplan, then met the period with +18.9 ps of worst setup slack
and no failing endpoint in func or mbist.

The r02 path was not caused by the entry count. It was already the worst
path at 16 entries in an earlier trial (-8.1 ps), and the larger netlist
placed it worse.
