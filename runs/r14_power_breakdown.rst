.. ===========================================================================
.. r14_power_breakdown.rst : cell power of run r13 by unit and kind
.. ===========================================================================

==================================================================
Run r14: standard-cell power of run r13 by unit, kind and transfer
==================================================================

Run r13 (release 1.0) misses the quarter-load target: its standard cells
draw 51.2% of full-load power against 40%, and idle draws 14.9% against
15%. Run r14 changes nothing in the design. It splits the power of r13's
routed netlist by unit and by kind, sets every clock gate's open cycles
against the cycles in which its registers change, and measures how much of
each workload's power does not follow a transfer, so that the design change
can be aimed.

1 Measurement
=============

The routed layout of r13 was rebuilt with ``make final`` in a clean
worktree of commit bb2bd1f, whose RTL, constraints and flow are those of
r13. ``make check-power`` then simulated the routed netlist for the five
workloads, recorded each power window and wrote the power of every
instance at TT with the routed parasitics. Its figures equal those of r13:

.. code-block:: text

   PASS  power full: standard cells 10.044 mW, total 46.262 mW, 11 SRAM macros 36.218 mW
   PASS  power idle: standard cells 1.497 mW, total 2.915 mW, 11 SRAM macros 1.418 mW
   FAIL  power ratio quarter: 51.2% of full load (at most 40%)
   PASS  power ratio idle: 14.9% of full load (at most 15%)
   NOTE  power share quarter_issues: standard cells 6.212 mW, 61.8% of full load (no limit)
   NOTE  power share hits: standard cells 9.493 mW, 94.5% of full load (no limit)

``make power-breakdown`` reads these reports, the routed netlist
(6_final.v) with the kit's LEF for pin directions, and the five activity
dumps. From each dump it takes the core_clk edges, the handshakes at each
edge (pref, tex, fill, miss and ureg), the output pulses of every clock
gate, the output changes of every flip-flop, the clock pulses at every
flip-flop and the toggles of every other cell's output. The counts of
requests, issues and fills in each window come from the handshakes in the
dump, since the bench prints only whole-run totals.

2 Attribution
=============

Every standard cell is given a row and a kind by the rules below, and the
tables add up to the power tool's total for every run. The three kinds of
dynamic power equal the tool's Clock, Sequential and Combinational groups
less their leakage, to within 0.001 mW.

==========================  ==================================================================
Cell                        Row
==========================  ==================================================================
named cell                  its instance prefix (u_clkrst ... u_issue), so the ten unit
                            gates stay in u_clkrst
clock buffer or inverter    the unit that the nearest gate above it clocks; a buffer with no
                            gate above it belongs to the free-running tree, the two delay
                            buffers ahead of a unit gate included
SRAM tap buffer or gate     macro taps (sram_clock_tap and sram_clock_gate cells)
spare cell                  spare cells
input and output buffer     port buffers (input, output, port_buffer, scan_en and scan_mode
                            buffers)
hold, repair and logic      the rows of the registers, macros and gate enables that its output
                            reaches through logic, split evenly over the sink pins
cell that reaches only      the rows of the registers and macros that feed it, split evenly
an output port or nothing   over its input pins
==========================  ==================================================================

The synthesized netlist is flat, so every logic cell is placed by its
fanout. Logic that computes one unit's output for another unit's register
therefore counts to the unit that loads it, and the enable logic of a unit
gate counts to u_clkrst. Hold buffers are counted in the row that they
serve, and their sum is given again below each table's total. The kinds are
clock (buffers, inverters and gates on a clock tree), flip-flops, logic
(including hold and port buffers) and leakage. SRAM macros are listed apart
and are not part of the ratio.

A clock gate is open in a cycle when its output pulses at that cycle's
core_clk edge, and it transfers when at least one flip-flop that it clocks,
through buffers or through the gates below it, changes its output at that
edge. A logic toggle is unused when nothing that its net reaches through
logic (flip-flop, macro or gate enable) is clocked at the next edge. The
clock-pin energy of a flip-flop is taken per master from the flops whose
output never changed at full load (1.2 to 1.5 fJ a pulse, section 5.5).

3 Findings
==========

All of r13's figures reproduce (section 5.7), but one: a request at full
load costs 3.188 mW per thousand, which is 12.6% less than the 3.649 mW of
quarter load, not 14%. The 14% is the quarter figure counted above full
load's (14.5%). A request costs 3.42 issues at quarter load and 2.99 at full
load, so the 40% bound at k = 3.42 needs an idle share under 2.8%.

Above idle, quarter load draws 3.649 mW, of which u_mshr takes 0.967,
u_pfq 0.793, u_decode 0.662, u_lookup 0.353, u_data 0.353, u_stage 0.262
and the macro taps 0.143 mW. A request every fourth cycle keeps the unit
gates of the front units open in 71.5% (u_data) to 85.7% (u_decode) of the
cycles, so each request holds each of them open for about three cycles.
The gates of u_pfq, u_lookup and u_decode see some register below them
change in every open cycle, and the miss tracker's in 56.2% of the cycles
against 78.8% open, but the large registers below them change far less
often. Of the 5.146 mW of quarter load,
2.586 mW follow transfers, and the rest is divided as shown below (section
5.5).

=============================================================  =======  =====  =======  =====
Power that does not follow a transfer                          Quarter  Share  Full     Share
=============================================================  =======  =====  =======  =====
flip-flops clocked with no change of output                    0.889    17.3%  2.068    20.6%
port and hold buffers toggling into closed registers           0.550    10.7%  0.486    4.8%
free-running tree and the unit gate cells                      0.441    8.6%   0.465    4.6%
logic toggling into registers not clocked at the next edge     0.383    7.4%   0.557    5.5%
gated clock network pulsing with no transfer below             0.238    4.6%   0.418    4.2%
leakage                                                        0.058    1.1%   0.057    0.6%
=============================================================  =======  =====  =======  =====

The gates that waste most at quarter load are listed below (section 5.4).
The prefetch queue's pending bits are clocked in 53.9% of the cycles and
change in 3.2%, and its live bits are clocked in 24.9% and never change. The
miss tracker's unit gate is open without any change below it in 22.6% of
the cycles, the issue unit's gate opens for every request (25.0%) and
transfers in 0.8%, and the LRU bits are clocked twice as often as they
change.

==================================  ======  ======  ==========  ==========
Gate (quarter load)                 Open    Change  Clock (mW)  Flops (mW)
==================================  ======  ======  ==========  ==========
u_pfq.u_pending_gate (256 flops)    53.9%   3.2%    0.067       0.194
u_mshr unit gate (123 flops)        78.8%   56.2%   0.113       0.131
u_lookup.u_lru_gate (192 flops)     28.0%   14.1%   0.014       0.071
u_pfq.u_live_gate (128 flops)       24.9%   0.0%    0.018       0.043
u_issue unit gate (16 flops)        25.0%   0.8%    0.009       0.009
==================================  ======  ======  ==========  ==========

Idle draws 1.497 mW (section 5.6). The bench drives random data on every
input bus whose valid is low, and fill_data toggles in half of its bits
every cycle. Its 512 input buffers (0.203 mW), the 1,318 hold buffers
behind them (0.310 mW) and the D pins of the closed fill register
(0.145 mW) draw 0.658 mW, 44% of idle, and the buffers draw the same in
every other run. The free-running core_clk tree draws 0.363 mW, the ring domain
(its tree, ungated and gated flops, buffers and logic) about 0.116 mW, the
36 spare flip-flops 0.047 mW, the cones of tex_data and pref_data 0.064
and 0.055 mW, and the ten unit gates 0.012 mW.

The candidate causes are therefore, in order of their measured share at
quarter load: large registers clocked while they hold their value (pending,
live and LRU bits, the miss tracker's direct registers), the fill_data
input and hold buffers toggling into the closed fill register, logic that
toggles into registers that are not clocked, and unit gates held open
between sparse requests.

4 Not measured
==============

The fill column of the energy table (section 5.3) does not separate. It is
the remainder of full load after its issues and its requests at the
hit-stream cost, and it comes out negative for u_decode, u_stage, the macro
taps and the macros, because a request does not cost the same at every
load. A least-squares fit of one cost per request, issue and fill over the
four loaded runs gives a fill a negative cost (-0.33 pJ) and leaves
residuals of -9.7% to +6.8%, so the four runs hold no cost per fill that
holds at every load.

The unused-toggle figure counts a toggle as used whenever a register that
it reaches is clocked, so it misses registers that reload their own value
through a feedback multiplexer, and it spreads a cell's internal power in
proportion to its output toggles. The clock-pin energy rests on 788
unchanged SDFHx1 RVT flops, but on one flop each for SDFHx3 and SDFHx4
SLVT (7.09 fJ, an outlier), and those two figures stand for 26 flops. The
ring gate's pulses are counted against core_clk cycles. Per-instance power
was not compared with another power tool, and no design change was tried.

5 Tables
========

The tables below are written by ``make power-breakdown`` from the reports
of ``make check-power`` on the rebuilt layout of r13.

.. power-breakdown tables

5.1 Workloads
-------------

Each window, its transfers (handshakes at core_clk edges in the dump) and its power from check-power are listed below. The three kinds are the power tool's groups, leakage included.

==============  =========  ======  ========  ======  =====  ======  ========  ======  =====  ==========  =====  =========
Run             Window ns  Cycles  Requests  Issues  Fills  Misses  Cells mW  % full  Clock  Sequential  Logic  Macros mW
==============  =========  ======  ========  ======  =====  ======  ========  ======  =====  ==========  =====  =========
idle               3636.0    4000         0       0      0       0     1.497    14.9  0.419       0.294  0.783      1.418
quarter            3636.0    4000      1000       0    125     129     5.146    51.2  1.643       1.572  1.931     25.176
quarter_issues     3636.0    4000      1000    1000    121     119     6.212    61.8  1.879       2.125  2.208     26.701
hits               1363.5    1500       750     750      0       0     9.493    94.5  2.618       3.570  3.305     36.900
full               3636.0    4000      2144    1605    359     361    10.044   100.0  2.663       3.717  3.663     36.218
==============  =========  ======  ========  ======  =====  ======  ========  ======  =====  ==========  =====  =========

5.2 Cell power by unit and kind
-------------------------------

Each table gives a run's standard-cell power in mW. Clock, flops and logic are dynamic power (internal and switching), and leakage stands apart. The hold buffers are counted in the rows that they serve, and their sum is repeated below the total.

Run idle:

============================  =====  =====  =====  =======  =====
Row                           Clock  Flops  Logic  Leakage  Total
============================  =====  =====  =====  =======  =====
u_clkrst                      0.012  0.003  0.000    0.002  0.017
u_ring                        0.013  0.071  0.022    0.003  0.108
u_mbist                       0.000  0.000  0.000    0.001  0.001
u_pfq                         0.000  0.012  0.029    0.020  0.061
u_lookup                      0.000  0.000  0.000    0.010  0.010
u_mshr                        0.000  0.000  0.000    0.015  0.015
u_data                        0.000  0.145  0.291    0.004  0.440
u_decode                      0.000  0.000  0.000    0.001  0.001
u_stage                       0.000  0.000  0.000    0.002  0.002
u_issue                       0.000  0.010  0.111    0.006  0.127
free-running tree             0.385  0.000  0.000    0.000  0.385
macro taps                    0.001  0.000  0.000    0.000  0.001
spare cells                   0.000  0.047  0.000    0.000  0.047
port buffers                  0.000  0.000  0.282    0.000  0.282
total                         0.411  0.287  0.736    0.062  1.497
of which hold buffers         0.000  0.000  0.350    0.000  0.350
SRAM macros, apart                                          1.418
============================  =====  =====  =====  =======  =====

Run quarter:

============================  =====  =====  =====  =======  ======
Row                           Clock  Flops  Logic  Leakage   Total
============================  =====  =====  =====  =======  ======
u_clkrst                      0.053  0.003  0.025    0.001   0.082
u_ring                        0.004  0.069  0.023    0.002   0.100
u_mbist                       0.000  0.000  0.004    0.001   0.004
u_pfq                         0.244  0.367  0.224    0.019   0.854
u_lookup                      0.111  0.146  0.097    0.009   0.363
u_mshr                        0.402  0.214  0.351    0.015   0.982
u_data                        0.088  0.295  0.408    0.003   0.793
u_decode                      0.179  0.351  0.132    0.001   0.663
u_stage                       0.017  0.048  0.197    0.002   0.264
u_issue                       0.009  0.025  0.138    0.006   0.178
free-running tree             0.385  0.000  0.000    0.000   0.385
macro taps                    0.142  0.000  0.002    0.000   0.144
spare cells                   0.000  0.047  0.000    0.000   0.047
port buffers                  0.000  0.000  0.287    0.000   0.287
total                         1.634  1.565  1.888    0.058   5.146
of which hold buffers         0.000  0.000  0.429    0.000   0.429
SRAM macros, apart                                          25.176
============================  =====  =====  =====  =======  ======

Run quarter_issues:

============================  =====  =====  =====  =======  ======
Row                           Clock  Flops  Logic  Leakage   Total
============================  =====  =====  =====  =======  ======
u_clkrst                      0.065  0.003  0.027    0.001   0.096
u_ring                        0.004  0.070  0.028    0.002   0.104
u_mbist                       0.000  0.000  0.005    0.001   0.006
u_pfq                         0.242  0.363  0.234    0.019   0.858
u_lookup                      0.111  0.145  0.096    0.009   0.360
u_mshr                        0.403  0.213  0.348    0.015   0.978
u_data                        0.088  0.295  0.408    0.003   0.794
u_decode                      0.182  0.356  0.133    0.001   0.672
u_stage                       0.031  0.089  0.227    0.002   0.349
u_issue                       0.206  0.538  0.242    0.005   0.991
free-running tree             0.385  0.000  0.000    0.000   0.385
macro taps                    0.153  0.000  0.003    0.000   0.155
spare cells                   0.000  0.047  0.000    0.000   0.047
port buffers                  0.000  0.000  0.416    0.000   0.416
total                         1.871  2.119  2.165    0.058   6.212
of which hold buffers         0.000  0.000  0.447    0.000   0.448
SRAM macros, apart                                          26.701
============================  =====  =====  =====  =======  ======

Run hits:

============================  =====  =====  =====  =======  ======
Row                           Clock  Flops  Logic  Leakage   Total
============================  =====  =====  =====  =======  ======
u_clkrst                      0.076  0.003  0.017    0.001   0.097
u_ring                        0.000  0.069  0.028    0.002   0.099
u_mbist                       0.000  0.000  0.009    0.001   0.010
u_pfq                         0.400  0.652  0.376    0.019   1.447
u_lookup                      0.185  0.263  0.164    0.010   0.621
u_mshr                        0.499  0.300  0.643    0.015   1.457
u_data                        0.116  0.342  0.431    0.003   0.893
u_decode                      0.299  0.692  0.269    0.001   1.261
u_stage                       0.059  0.171  0.449    0.002   0.682
u_issue                       0.375  1.024  0.355    0.005   1.758
free-running tree             0.385  0.000  0.000    0.000   0.385
macro taps                    0.216  0.000  0.002    0.000   0.218
spare cells                   0.000  0.047  0.000    0.000   0.047
port buffers                  0.000  0.000  0.518    0.000   0.518
total                         2.610  3.563  3.260    0.059   9.493
of which hold buffers         0.000  0.000  0.522    0.000   0.522
SRAM macros, apart                                          36.900
============================  =====  =====  =====  =======  ======

Run full:

============================  =====  =====  =====  =======  ======
Row                           Clock  Flops  Logic  Leakage   Total
============================  =====  =====  =====  =======  ======
u_clkrst                      0.076  0.003  0.019    0.001   0.099
u_ring                        0.004  0.070  0.027    0.002   0.103
u_mbist                       0.000  0.000  0.010    0.001   0.011
u_pfq                         0.419  0.697  0.521    0.018   1.655
u_lookup                      0.247  0.374  0.237    0.009   0.866
u_mshr                        0.521  0.413  0.807    0.015   1.755
u_data                        0.147  0.467  0.564    0.003   1.181
u_decode                      0.277  0.651  0.254    0.001   1.183
u_stage                       0.058  0.162  0.412    0.001   0.634
u_issue                       0.308  0.827  0.304    0.005   1.445
free-running tree             0.385  0.000  0.000    0.000   0.385
macro taps                    0.211  0.000  0.001    0.000   0.213
spare cells                   0.000  0.047  0.000    0.000   0.047
port buffers                  0.000  0.000  0.465    0.000   0.466
total                         2.655  3.710  3.622    0.057  10.043
of which hold buffers         0.000  0.000  0.516    0.000   0.516
SRAM macros, apart                                          36.218
============================  =====  =====  =====  =======  ======

The totals of each row side by side, with quarter and full load above idle:

============================  =====  =======  ==============  =====  =====  ============  =========
Row                            idle  quarter  quarter_issues   hits   full  quarter-idle  full-idle
============================  =====  =======  ==============  =====  =====  ============  =========
u_clkrst                      0.017    0.082           0.096  0.097  0.099         0.065      0.082
u_ring                        0.108    0.100           0.104  0.099  0.103        -0.009     -0.005
u_mbist                       0.001    0.004           0.006  0.010  0.011         0.004      0.010
u_pfq                         0.061    0.854           0.858  1.447  1.655         0.793      1.594
u_lookup                      0.010    0.363           0.360  0.621  0.866         0.353      0.856
u_mshr                        0.015    0.982           0.978  1.457  1.755         0.967      1.740
u_data                        0.440    0.793           0.794  0.893  1.181         0.353      0.741
u_decode                      0.001    0.663           0.672  1.261  1.183         0.662      1.182
u_stage                       0.002    0.264           0.349  0.682  0.634         0.262      0.632
u_issue                       0.127    0.178           0.991  1.758  1.445         0.051      1.318
free-running tree             0.385    0.385           0.385  0.385  0.385         0.000      0.000
macro taps                    0.001    0.144           0.155  0.218  0.213         0.143      0.212
spare cells                   0.047    0.047           0.047  0.047  0.047         0.000      0.000
port buffers                  0.282    0.287           0.416  0.518  0.466         0.005      0.184
============================  =====  =======  ==============  =====  =====  ============  =========

5.3 Energy per transfer
-----------------------

The energy above idle of each row, in pJ (mW times the window in ns), is divided among the transfers as follows. A request at quarter load is the quarter run's energy over its requests, fills included. An issue is what quarter_issues adds over that many quarter-load requests. A request at full load and in the hit stream is what the run leaves after its issues, and a fill is what full load leaves after its issues and its requests at the hit-stream cost.

============================  ===============  =====  ============  ============  ======
Row                           Request quarter  Issue  Request full  Request hits    Fill
============================  ===============  =====  ============  ============  ======
u_clkrst                                 0.24   0.05          0.10          0.09    0.04
u_ring                                  -0.03   0.02         -0.02         -0.03    0.08
u_mbist                                  0.01   0.01          0.01          0.01    0.01
u_pfq                                    2.88   0.01          2.69          2.50    1.12
u_lookup                                 1.28  -0.01          1.46          1.12    2.02
u_mshr                                   3.52  -0.01          2.96          2.64    1.94
u_data                                   1.28   0.00          1.25          0.82    2.60
u_decode                                 2.41   0.03          1.98          2.26   -1.65
u_stage                                  0.95   0.31          0.84          0.92   -0.51
u_issue                                  0.19   2.96          0.02          0.01    0.07
free-running tree                        0.00   0.00          0.00          0.00    0.00
macro taps                               0.52   0.04          0.33          0.35   -0.15
spare cells                              0.00   0.00          0.00          0.00    0.00
port buffers                             0.02   0.47         -0.04         -0.04   -0.00
cells                                   13.27   3.88         11.59         10.66    5.57
SRAM macros                             86.38   5.55         54.86         58.96  -24.45
============================  ===============  =====  ============  ============  ======

A least-squares fit of one cost per request, issue and fill to the cells' energy above idle of the four loaded runs gives 12.94 pJ a request, 2.59 pJ an issue and -0.33 pJ a fill, with the residuals below.

==============  ===========  =========  ==========
Run             Measured pJ  Fitted pJ  Residual %
==============  ===========  =========  ==========
quarter              13,266     12,895        -2.8
quarter_issues       17,144     15,483        -9.7
hits                 10,902     11,642        +6.8
full                 31,078     31,767        +2.2
==============  ===========  =========  ==========

5.4 Clock gates against transfers
---------------------------------

Every clock gate is listed below with the share of core_clk cycles (ring_clk for the ring gate's edges, counted against core_clk cycles) in which its output pulses, in which at least one flip-flop below it changes its output, and in which it pulses with no such change. Flops counts the flip-flops on the gate's own tree, not those behind the gates below it. Waste is the power of the clock cells below the gate (down to the next gates) in those idle pulses, and unloaded is the clock-pin power of the gate's own flip-flops in pulses that left them unchanged. The gates are sorted by the sum of both at quarter load.

=================================  ==========  =====  ========  ============  ========  =======  ==========  ========  ============  ========  =======  ==========
Gate                                     Unit  Flops  Q open %  Q transfer %  Q idle %  Q waste  Q unloaded  F open %  F transfer %  F idle %  F waste  F unloaded
=================================  ==========  =====  ========  ============  ========  =======  ==========  ========  ============  ========  =======  ==========
u_pfq.u_pending_gate                    u_pfq    256      53.9           3.2      50.6    0.067       0.194      99.7          38.9      60.7    0.080       0.358
u_clkrst.gen_core_gate[2].u_gate       u_mshr    123      78.8          56.2      22.6    0.113       0.131      99.8          62.1      37.7    0.190       0.166
u_lookup.u_lru_gate                  u_lookup    192      28.0          14.1      13.8    0.014       0.071      72.9          29.8      43.1    0.045       0.186
u_pfq.u_live_gate                       u_pfq    128      24.9           0.0      24.9    0.018       0.043      53.3           0.0      53.3    0.039       0.093
u_decode.u_output_gate               u_decode    256      23.4          23.3       0.1    0.000       0.052      45.5          45.4       0.1    0.000       0.101
u_clkrst.gen_core_gate[5].u_gate      u_stage    128      27.9          27.5       0.4    0.000       0.047      98.0          68.8      29.2    0.023       0.166
u_clkrst.gen_core_gate[0].u_gate        u_pfq     38      77.4          77.4       0.0    0.000       0.045     100.0          99.9       0.1    0.000       0.052
u_clkrst.gen_core_gate[4].u_gate     u_decode     26      85.7          85.7       0.0    0.000       0.029      93.0          93.0       0.0    0.000       0.028
u_data.u_raw_gate                      u_data    127      23.7          23.6       0.1    0.000       0.021      46.0          45.9       0.1    0.000       0.040
u_lookup.u_c_gate                    u_lookup     81      25.6          25.6       0.0    0.000       0.021      70.1          70.1       0.0    0.000       0.054
u_decode.u_common1_gate              u_decode    123      23.7          23.6       0.1    0.000       0.020      46.0          45.9       0.1    0.000       0.038
u_decode.u_common2_gate              u_decode    123      23.4          23.3       0.1    0.000       0.019      45.7          45.6       0.1    0.000       0.038
u_pfq.u_written_gate                    u_pfq     64      24.9          24.9       0.0    0.000       0.018      53.3          53.3       0.0    0.000       0.039
u_clkrst.gen_core_gate[6].u_gate      u_issue     16      25.0           0.8      24.2    0.009       0.009     100.0          98.4       1.6    0.001       0.023
u_lookup.u_t_gate                    u_lookup     48      26.5          26.5       0.0    0.000       0.014      77.2          77.2       0.0    0.000       0.040
u_clkrst.gen_core_gate[3].u_gate       u_data     11      71.5          68.6       2.9    0.005       0.008      94.3          89.9       4.4    0.007       0.010
u_pfq.u_launch_gate                     u_pfq     39      26.5          26.5       0.0    0.000       0.012      77.2          77.2       0.0    0.000       0.034
u_pfq.u_request_gate                    u_pfq     39      25.0          25.0       0.0    0.000       0.012      53.6          53.6       0.0    0.000       0.025
u_data.u_fill_gate                     u_data    518       3.1           3.1       0.0    0.000       0.012       9.0           9.0       0.0    0.000       0.034
u_clkrst.gen_core_gate[1].u_gate     u_lookup      9      76.0          76.0       0.0    0.000       0.008      99.8          99.8       0.0    0.000       0.011
sram_clock_gate_10                 macro taps      0      27.9           0.0      27.9    0.006       0.000      98.0           0.0      98.0    0.019       0.000
u_clkrst.u_ring_gate                   u_ring     14       3.5           0.0       3.5    0.004       0.001       3.3           0.0       3.3    0.004       0.001
u_decode.u_sampler2_gate             u_decode     50      11.8          11.8       0.1    0.000       0.005      23.7          23.6       0.1    0.000       0.010
u_decode.u_resource2_gate            u_decode     31      11.6          11.5       0.1    0.000       0.003      21.9          21.9       0.1    0.000       0.006
u_decode.u_resource1_gate            u_decode     19      11.8          11.7       0.1    0.000       0.002      22.1          21.9       0.2    0.000       0.004
u_data.u_stage_gate                    u_data     11      23.7          23.6       0.1    0.000       0.002      46.2          46.2       0.1    0.000       0.004
u_data.u_held_gate                     u_data    127       2.0           2.0       0.0    0.000       0.002       3.2           3.2       0.0    0.000       0.003
u_mshr.u_miss_gate                     u_mshr     51       3.2           3.2       0.0    0.000       0.002       9.0           9.0       0.0    0.000       0.004
u_decode.u_sampler1_gate             u_decode     14      11.9          11.5       0.4    0.000       0.001      23.9          23.3       0.5    0.000       0.002
u_mshr.g_entry[0].u_waiters_gate       u_mshr     64       0.4           0.0       0.4    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[2].u_waiters_gate       u_mshr     64       0.4           0.0       0.4    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[1].u_waiters_gate       u_mshr     64       0.4           0.0       0.4    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[5].u_waiters_gate       u_mshr     64       0.3           0.0       0.3    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[3].u_waiters_gate       u_mshr     64       0.3           0.0       0.3    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[4].u_waiters_gate       u_mshr     64       0.3           0.0       0.3    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[6].u_waiters_gate       u_mshr     64       0.2           0.0       0.2    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[7].u_waiters_gate       u_mshr     64       0.2           0.0       0.2    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[0].u_fields_gate        u_mshr     80       0.4           0.4       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[1].u_fields_gate        u_mshr     80       0.4           0.4       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[4].u_fields_gate        u_mshr     80       0.3           0.3       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[5].u_fields_gate        u_mshr     80       0.3           0.3       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[3].u_fields_gate        u_mshr     80       0.3           0.3       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[2].u_fields_gate        u_mshr     80       0.4           0.4       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[8].u_waiters_gate       u_mshr     64       0.2           0.0       0.2    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[6].u_fields_gate        u_mshr     80       0.2           0.2       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[9].u_waiters_gate       u_mshr     64       0.1           0.0       0.1    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[7].u_fields_gate        u_mshr     80       0.2           0.2       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[8].u_fields_gate        u_mshr     80       0.2           0.2       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[9].u_fields_gate        u_mshr     80       0.1           0.1       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[10].u_waiters_gate      u_mshr     64       0.1           0.0       0.1    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[11].u_waiters_gate      u_mshr     64       0.1           0.0       0.1    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[11].u_fields_gate       u_mshr     80       0.1           0.1       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[14].u_waiters_gate      u_mshr     64       0.1           0.0       0.1    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[12].u_waiters_gate      u_mshr     64       0.1           0.0       0.1    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[13].u_waiters_gate      u_mshr     64       0.1           0.0       0.1    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[10].u_fields_gate       u_mshr     80       0.1           0.1       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[13].u_fields_gate       u_mshr     80       0.1           0.1       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[14].u_fields_gate       u_mshr     80       0.1           0.1       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[15].u_waiters_gate      u_mshr     64       0.0           0.0       0.0    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[12].u_fields_gate       u_mshr     80       0.1           0.1       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[16].u_waiters_gate      u_mshr     64       0.0           0.0       0.0    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[16].u_fields_gate       u_mshr     80       0.0           0.0       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[15].u_fields_gate       u_mshr     80       0.0           0.0       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_clkrst.gen_core_gate[7].u_gate      u_mbist     56       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_clkrst.gen_core_gate[8].u_gate       u_ring     54       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_issue.gen_entry[0].u_entry_gate     u_issue      8       0.0           0.0       0.0    0.000       0.000      10.0          10.0       0.1    0.000       0.001
u_issue.gen_entry[1].u_entry_gate     u_issue      8       0.0           0.0       0.0    0.000       0.000      10.0           9.8       0.2    0.000       0.001
u_issue.gen_entry[2].u_entry_gate     u_issue      8       0.0           0.0       0.0    0.000       0.000      10.1           9.9       0.1    0.000       0.001
u_issue.gen_entry[3].u_entry_gate     u_issue      8       0.0           0.0       0.0    0.000       0.000      10.0           9.8       0.2    0.000       0.001
u_issue.u_rd_gate                     u_issue    512       0.0           0.0       0.0    0.000       0.000      40.1          39.5       0.7    0.002       0.201
u_issue.u_ureg_gate                   u_issue    512       0.0           0.0       0.0    0.000       0.000      40.1          39.5       0.7    0.002       0.201
u_mshr.g_entry[17].u_fields_gate       u_mshr     80       0.0           0.0       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[17].u_waiters_gate      u_mshr     64       0.0           0.0       0.0    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[18].u_fields_gate       u_mshr     80       0.0           0.0       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[18].u_waiters_gate      u_mshr     64       0.0           0.0       0.0    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[19].u_fields_gate       u_mshr     80       0.0           0.0       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[19].u_waiters_gate      u_mshr     64       0.0           0.0       0.0    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[20].u_fields_gate       u_mshr     80       0.0           0.0       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[20].u_waiters_gate      u_mshr     64       0.0           0.0       0.0    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[21].u_fields_gate       u_mshr     80       0.0           0.0       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[21].u_waiters_gate      u_mshr     64       0.0           0.0       0.0    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[22].u_fields_gate       u_mshr     80       0.0           0.0       0.0    0.000       0.000       0.4           0.4       0.0    0.000       0.000
u_mshr.g_entry[22].u_waiters_gate      u_mshr     64       0.0           0.0       0.0    0.000       0.000       0.4           0.0       0.4    0.000       0.000
u_mshr.g_entry[23].u_fields_gate       u_mshr     80       0.0           0.0       0.0    0.000       0.000       0.3           0.3       0.0    0.000       0.000
u_mshr.g_entry[23].u_waiters_gate      u_mshr     64       0.0           0.0       0.0    0.000       0.000       0.3           0.0       0.3    0.000       0.000
u_pfq.u_park_gate                       u_pfq     39       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_copy_gate                     u_ring    181       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_gate_force_gate               u_ring      9       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_gate_snapshot_gate            u_ring      9       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_hold_gate                     u_ring    181       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_res_base_hi_gate              u_ring     20       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_res_base_lo_gate              u_ring     26       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_res_count_gate                u_ring     32       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_res_snapshot_gate             u_ring     86       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_res_stride_gate               u_ring      8       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_smp_base_hi_gate              u_ring     20       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_smp_base_lo_gate              u_ring     26       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_smp_count_gate                u_ring     32       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_smp_snapshot_gate             u_ring     86       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
u_ring.u_smp_stride_gate               u_ring      8       0.0           0.0       0.0    0.000       0.000       0.0           0.0       0.0    0.000       0.000
=================================  ==========  =====  ========  ============  ========  =======  ==========  ========  ============  ========  =======  ==========

5.5 Power that does not follow transfers
----------------------------------------

The candidate causes are measured as below, in mW. A clock pulse at a flip-flop costs (DFFASRHQNx1_R 1.27 fJ, DFFHQNx1_R 1.18 fJ, SDFHx1_L 1.26 fJ, SDFHx1_R 1.21 fJ, SDFHx1_SL 1.49 fJ, SDFHx2_L 1.26 fJ, SDFHx2_R 1.21 fJ, SDFHx3_R 1.21 fJ, SDFHx4_SL 7.09 fJ), measured on the flops whose output never changed at full load. A net's toggle is unused when no flip-flop, macro or gate that it reaches through logic is clocked at the next core_clk edge, and a cell's unused power is its dynamic power times its output's share of unused toggles.

==========================================================  =====  =======  ==============  ======
Cause                                                        idle  quarter  quarter_issues    full
==========================================================  =====  =======  ==============  ======
free-running tree and unit gate cells                       0.399    0.441           0.453   0.465
gated clock network pulsed with no transfer below           0.013    0.238           0.256   0.418
flip-flops clocked with no change of output                 0.081    0.889           1.196   2.068
logic toggling into registers not clocked at the next edge  0.114    0.383           0.312   0.557
port and hold buffers toggling into closed registers        0.578    0.550           0.539   0.486
leakage                                                     0.062    0.058           0.058   0.057
rest, which follows transfers                               0.249    2.586           3.398   5.994
cells                                                       1.497    5.146           6.212  10.044
==========================================================  =====  =======  ==============  ======

5.6 Idle
--------

The dynamic power of idle (1.497 mW of cells with leakage) is listed below by group, largest first, beside the same groups at quarter and full load. An input or hold buffer belongs to a port when a chain of buffers leads back to it.

==========================================  =====  =======  ======  ==========  =======
Group                                       Cells  Idle mW  % idle  Quarter mW  Full mW
==========================================  =====  =======  ======  ==========  =======
free-running tree of core_clk                  71    0.363    24.2       0.363    0.363
hold buffers behind fill_data                1318    0.310    20.7       0.310    0.310
input buffers of fill_data                    512    0.203    13.6       0.203    0.203
gated flip-flops of u_data                    794    0.145     9.7       0.295    0.467
logic of u_issue                             1548    0.052     3.5       0.062    0.240
ungated flip-flops of u_ring on ring_clk      136    0.049     3.3       0.049    0.049
spare flip-flops on core_clk                   36    0.047     3.1       0.047    0.047
logic of u_issue fed only by tex_data          56    0.044     3.0       0.045    0.018
hold buffers behind pref_data                 101    0.023     1.6       0.023    0.006
free-running tree of ring_clk                  12    0.023     1.5       0.023    0.023
input buffers of pref_data                     39    0.017     1.2       0.017    0.006
logic of u_ring                              1318    0.017     1.2       0.018    0.018
gated flip-flops of u_ring                    792    0.014     0.9       0.012    0.012
input buffers of tex_data                       5    0.013     0.9       0.013    0.004
clock buffers and local gates of u_ring        81    0.013     0.9       0.004    0.004
unit gates in u_clkrst                         10    0.012     0.8       0.053    0.076
gated flip-flops of u_pfq                     603    0.012     0.8       0.367    0.697
gated flip-flops of u_issue                  1072    0.010     0.7       0.025    0.827
input buffers of fill_id                        6    0.009     0.6       0.009    0.009
logic of u_issue fed only by pref_data         11    0.009     0.6       0.009    0.005
output buffers                                626    0.008     0.6       0.010    0.185
ungated flip-flops of u_ring on core_clk        6    0.008     0.5       0.008    0.008
hold buffers behind tex_data                   27    0.007     0.5       0.007    0.003
logic of u_pfq fed only by pref_data            2    0.006     0.4       0.006    0.003
hold buffers behind fill_id                    20    0.004     0.3       0.004    0.004
input buffers of ring_in_data                  48    0.004     0.3       0.004    0.004
hold buffers of u_ring                        604    0.003     0.2       0.004    0.005
ungated flip-flops of u_clkrst on core_clk      2    0.003     0.2       0.003    0.003
hold buffers behind ring_in_data               48    0.002     0.1       0.002    0.002
logic of port buffers                         628    0.001     0.1       0.001    0.026
other groups                                         0.002     0.1
leakage of every cell                                0.062     4.2
==========================================  =====  =======  ======  ==========  =======

5.7 Check of the release arithmetic
-----------------------------------

The figures that the release notes and the pending list derive from run r13 are set against this measurement below. The requests and issues are counted in the dump.

================================================  =================  ===========================================
Figure                                                       Stated                                     Measured
================================================  =================  ===========================================
full above idle, mW                                           8.547                                        8.547
requests and issues in the full window              2,144 and 1,605                              2,144 and 1,605
quarter above idle, mW                                        3.649                                        3.649
requests in the quarter window                                1,000                                        1,000
quarter_issues above idle, mW                                 4.715                                        4.715
requests and issues in the quarter_issues window    1,000 and 1,000                              1,000 and 1,000
1,000 issues, mW                                              1.066                                        1.066
an issue against a request at quarter load                      29%                                        29.2%
1,000 requests at full load, mW                               3.188                                        3.188
full-load request below the quarter-load one                    14%  12.6% (14.4% above, counted from full load)
idle share needed at k = 3.0                             under 4.3%                                   under 4.3%
k needed at an idle share of 11%                       1.74 or less                                 1.74 or less
k measured (request over issue)                                                    3.42 at quarter, 2.99 at full
full by kind (clock, flops, logic), mW            2.663 3.717 3.663                            2.663 3.717 3.663
quarter by kind (clock, flops, logic), mW         1.643 1.572 1.931                            1.643 1.572 1.931
quarter_issues by kind (clock, flops, logic), mW  1.879 2.125 2.208                            1.879 2.125 2.208
idle by kind (clock, flops, logic), mW            0.419 0.294 0.783                            0.419 0.294 0.783
================================================  =================  ===========================================
