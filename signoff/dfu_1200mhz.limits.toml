# Sandakan-DFU: the specification's limits for the flat block dfu at the
# 1.2 GHz speed grade, in the compact outline of release 2.0.
# Clock, mode and port names are those of the architecture plan.

kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 50,000 placed instances, because
# synthesis settings alone move the count by half.
cells = 100000

# Static IR drop is limited to 3% at 1.25 times full-load power. Drop is
# linear in current, so the limit at the full-load workload is 3 / 1.25.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power only.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR, per macro enabled every cycle. The requirements give
# 1.4 and 0.5 mW at 1.1 GHz; an access costs the same energy, so the power
# rises with the clock to 1.4 * 1.2 / 1.1 and 0.5 * 1.2 / 1.1, rounded up.
[power.macro_mw]
fakeram_256x128 = 1.53
fakeram7_64x21 = 0.55
fakeram7_64x256 = 0.55
fakeregfile_64x64 = 0.55

# Clocks: the core clock at 1.2 GHz, setup uncertainty 3% of the period,
# hold uncertainty 8 ps. The ring clock stays at 200 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port delays keep the requirements' absolute values at the faster clock.

# West: prefetch request and texture issue.
[[timing.port]]
name = ["pref_*", "tex_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# East: uniform register write; the register file abuts.
[[timing.port]]
name = ["ureg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# North: L1 miss request.
[[timing.port]]
name = ["miss_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# North: fill return, valid only.
[[timing.port]]
name = ["fill_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.38]

# South: register ring, 2.5 ns each way on ring_clk.
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Test ports, and every port in scan shift: 30% of the clock that times them.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port, clocks included.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# All-miss stream against a 200-cycle fill: one line per 17 to 8 cycles
# over the accepted 12 to 24 miss-tracking entries.
[[goal]]
figure = "bench_miss_line_cycles"
max = 17.0

# Round trip of one miss-tracking entry: 13 cycles a line at 16 entries.
[[goal]]
figure = "miss_round_trip_cycles"
value = "bench_miss_line_cycles * bench_miss_entries"
max = 208.0

# Hits: one request or one texture issue accepted each cycle.
[[goal]]
figure = "bench_hit_accepts_per_cycle"
min = 0.98

# Outline and pins of release 2.0, so that the speed grade takes its place
# in the chip floorplan: 190.08 x 118.80 um, 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 22583.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
