# ===========================================================================
# dfu_2_2.toml : sign-off configuration of release 2.2
# ===========================================================================

include = ["signoff/dfu_1200mhz.limits.toml", "signoff/bumps_compact.toml"]
design = "mend/design.json"
patience = 3

# The layout is release 2.1's grade with the mended RTL, which the release's
# own script synthesizes.
[files]
synth = "build/mend/netlist/dfu.v"
def   = "build/mend/results/asap7/dfu/base/6_final.def"
gds   = "build/mend/results/asap7/dfu/base/6_final.gds"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Power is taken over the full-load run's measurement window. The bumps' feed
# points are generated into signoff/bumps.toml.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade_1200mhz.sdc", "constraints/dfu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1200mhz.sdc", "constraints/dfu.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/grade_1200mhz.sdc", "constraints/dfu.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# make signoff builds these from release 2.2's layout into build/mend/views
# before the run. Files pair up by name in sorted order.
[[rebuilt]]
committed = "views/release_2_2/dfu.lef"
built     = "build/mend/views/dfu.lef"

[[rebuilt]]
committed = "views/release_2_2/dfu_*.lib"
built     = "build/mend/views/dfu_*.lib"

[[rebuilt]]
committed = "views/release_2_2/dfu_*.sdc"
built     = "build/mend/views/dfu_*.sdc"

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------

# The locked cell count is a ceiling on synthesis at twice the estimate of
# about 50,000 placed instances. The estimate itself is held here at 1.5 times.
[[goal]]
figure = "logic_cells"
max    = 75000

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pref_data[39]", "pref_data[40]", "pref_data[41]", "pref_data[42]", "pref_data[43]",
          "pref_data[44]", "pref_data[45]", "pref_data[46]", "pref_data[47]", "pref_data[48]",
          "pref_data[49]", "pref_data[50]", "pref_data[51]", "pref_data[52]", "pref_data[53]",
          "pref_data[54]", "pref_data[55]", "pref_data[56]", "pref_data[57]", "pref_data[58]",
          "pref_data[59]", "pref_data[60]", "pref_data[61]", "pref_data[62]", "pref_data[63]"]
reason = "reserved bits of the prefetch request, which the interface specification leaves unread"

[[allow]]
what   = "constant_output"
names  = ["miss_data[51]"]
reason = "top bit of the six-bit miss ID, which 24 entries never set"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.bist_ack_reg", "u_ring.bist_req_reg", "u_ring.cfg_ack_reg", "u_ring.cfg_req_reg",
          "u_ring.fill_gray_reg", "u_ring.issue_gray_reg", "u_ring.reload_reg"]
reason = "four-phase commit and BIST handshakes, the reload request and the Gray-coded error counts"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_clkrst.u_ring_rst_sync.stage1_reg", "u_clkrst.u_ring_rst_sync.stage2_reg"]
reason = "ring reset pin, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clkrst.u_core_rst_sync.stage1_reg", "u_clkrst.u_core_rst_sync.stage2_reg"]
reason = "core reset pin, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ring.ring_up_reg"]
reason = "ring-up level, which the core sees only through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.res_hold_reg", "u_ring.smp_hold_reg", "u_ring.gate_hold_reg"]
to     = ["u_ring.res_copy_reg", "u_ring.smp_copy_reg", "u_ring.gate_copy_reg", "u_ring.changed_reg"]
reason = "holding registers, fixed from the commit request until the acknowledge, loaded under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.core_bist_fail_reg", "u_ring.core_bist_macro_reg"]
to     = ["u_ring.bist_status_fail_reg", "u_ring.bist_status_macro_reg"]
reason = "BIST result, held stable while the acknowledge is high and taken under the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_issue.pref_ready_reg", "u_issue.tex_ready_reg"]
reason = "the ready flops are cleared asynchronously by the raw core reset so that no port accepts a transfer in reset; their release is bounded by the reset maximum delay and needs no removal check, since the synchronized reset holds their D at the reset value for two edges after it, which the bench asserts"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
reason = "each synchronized reset asserts at once through the set of its synchronizer flops and releases on its own clock; the maximum delay in the constraints bounds the raw reset to the set pins, the path through the set arcs is not timed, and the minimum reset length of eight clock edges covers it"

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# Each patch undoes one RTL fix of the design review, and the bench run that
# covers the finding must fail with it. The patched copy is made again from
# the damaged RTL.

[[fault]]
patch = "tests/faults/r1_ureg_ready_registered.patch"
build = "make mend-sources"
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/r1_miss_ready_registered.patch"
build = "make mend-sources"
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/r2_fill_slice_unheld.patch"
build = "make mend-sources"
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/r3_hit_waits_over_fill.patch"
build = "make mend-sources"
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/r4_replaced_waiter_kept.patch"
build = "make mend-sources"
fails = "bench:run/test=replace"

[[fault]]
patch = "tests/faults/r5_drain_skips_misses.patch"
build = "make mend-sources"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/r5_ring_registers_direct.patch"
build = "make mend-sources"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/r6_gate_enable_registered.patch"
build = "make mend-sources"
fails = "bench:run/test=wake"

[[fault]]
patch = "tests/faults/r7_gates_closed_in_reset.patch"
build = "make mend-sources"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/r8_fill_to_unsent_entry.patch"
build = "make mend-sources"
fails = "bench:run/test=fills"

[[fault]]
patch = "tests/faults/r9_readies_reset_late.patch"
build = "make mend-sources"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/r10_bist_without_drain.patch"
build = "make mend-sources"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/r10_bist_keeps_staged.patch"
build = "make mend-sources"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/r11_no_offset_limit.patch"
build = "make mend-sources"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/s1_staged_bit_kept.patch"
build = "make mend-sources"
fails = "bench:run/test=replace"

[[fault]]
patch = "tests/faults/s2_six_bit_node.patch"
build = "make mend-sources"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/s3_request_not_held.patch"
build = "make mend-sources"
fails = "bench:run/test=replace"

[[fault]]
patch = "tests/faults/s4_drain_skips_pending.patch"
build = "make mend-sources"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/s5_toggle_handshake.patch"
build = "make mend-sources"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/s5_commit_not_abandoned.patch"
build = "make mend-sources"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/s6_no_commit_snapshot.patch"
build = "make mend-sources"
fails = "bench:run/test=config"
