.. ===========================================================================
.. r17_formats_bench.rst : bench of the release 1.2 formats, run r17
.. ===========================================================================

=====================================================
Run r17: bench of the two formats of release 1.2
=====================================================

Release 1.2 adds format codes 0x0C (RGB9E5) and 0x17 (ASTC 4x4) to the
field decoder as a metal-only ECO. The sources of release 1.1 stay locked,
and the RTL, model and bench changes are patches that ``make eco-sources``
applies to a copy in build/eco/src. The model lists both codes with the
other known formats, so the descriptors of every run's traffic carry them.
The config run starts with a sweep of all 256 codes, one resource
descriptor each, more than 64 texels wide, taken from a heap at byte address
0x5_A000_0000_0000 and checked at its uniform register write. A wrong
resource write is reported with its format code and the fields that differ
from the model. The runs were made on commit 66d4949 with the ECO files not
yet committed.

1 Patched bench on the patched RTL
==================================

The copy was built with ``make eco-sources`` and the bench run with
``signoff run CONFIG --only design,bench --out build/signoff/fn-bench``,
where CONFIG was a temporary copy of the block's sign-off configuration
with its design set to eco/design.json. The ECO configuration that ``make
eco-bench`` names was not written yet. For comparison, release 1.1 was run
the same way with its own configuration into build/signoff/fn-base.

Both runs passed the design and bench checks, and all twelve bench runs
ended in BENCH PASS. The table gives each run's simulated time and its CPU
time, as the sign-off build of the bench reported them.

==============  ===========  ===========  ===========  ===========
Run             1.1 us       1.1 s        ECO us       ECO s
==============  ===========  ===========  ===========  ===========
workload        5            0.136        5            0.136
quarter         5            0.112        5            0.099
idle            5            0.058        5            0.065
allmiss         5            0.104        5            0.056
hits            3            0.054        3            0.065
fills           46           0.647        46           0.365
replace         16           0.223        16           0.150
wake            2            0.024        2            0.025
config          14           0.154        16           0.152
bist            89           1.118        89           1.070
resets          29           0.266        29           0.422
random          17           0.336        17           0.342
total                        3.232                     2.947
==============  ===========  ===========  ===========  ===========

The CPU times move by tens of percent from one run to the next. An earlier
run of the ECO bench, which differed only in one comment, took 3.444 s in
all and 0.323 s for the config run. The bench check, most of it the build
of the bench, took 30.2 s on release 1.1, and 30.8 s and 51.2 s in the two
runs on the ECO copy. The config run grew by 2 us of simulated time and
260 requests, 256 of them the sweep's. Every other run printed the same
summary counts and figures as on release 1.1, because the format code moves
no timing. The twelve runs were also made in the project's simulator, with
the options of ``make bench-sim`` and the copy's files, and all passed.

2 Patched bench on the RTL of release 1.1
=========================================

``make eco-bench-release-1-1`` runs the config run in the simulator on the
RTL of release 1.1 with the patched model and bench. It ended in ``BENCH
FAIL 25 errors`` at the bench's limit of 25 errors, 9.24 us into the run.
All 25 failures are wrong decodes of the new codes, 19 of 0x0C and 6 of
0x17. The first two come from the sweep, whose first group of 64 codes puts
0x0C in slot 12 and 0x17 in slot 23. The rest come from the traffic that
follows it. The first failures of the log are these.

.. code-block:: text

   BENCH FAIL [634.028 ns, core cycle 698, ring cycle 127] uniform register write mismatch: format 0x0C decoded with known 0 (expected 1), bytes_log2 0 (expected 2), row_pitch 47296 (expected 189184), issue 12 (slot 12, needs 01, accepted at cycle 694)
     resource expected 00000000000000000000058e17180299210000fffffb8b802e0c27da8d3462a5
     resource seen     00000000000000000000058e05c60299210000fffffb8b80060c27da8d3462a5
   BENCH FAIL [644.027 ns, core cycle 709, ring cycle 129] uniform register write mismatch: format 0x17 decoded with known 0 (expected 1), bytes_log2 0 (expected 4), block_w_log2 0 (expected 2), block_h_log2 0 (expected 2), row_pitch 1088 (expected 4160), issue 23 (slot 23, needs 01, accepted at cycle 705)
     resource expected 000000000000000000000b4900820723c6b40000007040054f17e46ab6a1489d
     resource seen     000000000000000000000b4900220723c6b40000007040000717e46ab6a1489d
   BENCH FAIL [3493.742 ns, core cycle 3844, ring cycle 699] uniform register write mismatch: format 0x17 decoded with known 0 (expected 1), bytes_log2 0 (expected 4), block_w_log2 0 (expected 2), block_h_log2 0 (expected 2), row_pitch 512 (expected 1920), issue 257 (slot 1, needs 11, accepted at cycle 3832)

The random and workload runs were also made this way by hand. Each ended
in ``BENCH FAIL 25 errors``, every failure on a new code (random: 5 of 0x0C
and 20 of 0x17, workload: 23 of 0x0C and 2 of 0x17). The sweep changed the
config run's sequence, so the six planted faults that the config run must
catch were applied to the ECO copy and run in the simulator. Each of them
still ended in BENCH FAIL.
