# ==============================================================================
# crossings.sdc  Bounds between the clocks and on asynchronous resets
# ==============================================================================

# ------------------------------------------------------------------------------
# core_clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous and every crossing goes through a synchronizer or
# a toggle handshake. A bound of one core period keeps qualified data ahead of
# its synchronized toggle.
set crossing_bound [expr {min($core_period, $ring_period)}]

# Ring registers into core synchronizers and the configuration copy.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# BIST status and core state into ring synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through a two-flop
# synchronizer, so the raw reset only has to reach its flip-flops within one
# period of its own clock.

# Raw core reset to the core synchronizer and the ready flip-flops. Through
# the synchronizer's scan-mode mux the bound also covers the synchronous
# resets and gate enables of the core domain, which are real paths in shift
# and logically closed otherwise.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The synchronizer flops are set at once and released on their own clock, so
# they have no removal check.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_clkrst.u_core_rst_sync.stage*_reg*/SETN]
# The reset pin also reaches the synchronous resets and gate enables through
# the scan-mode mux of its synchronizer. Outside shift that path is logically
# closed, and in shift the flops and gates ignore D and ENA, so those loads
# have no hold check.
set core_reset_captures [concat [get_pins -of_objects [all_registers] -filter "name == D"] [get_pins */ENA]]
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_captures
# The raw reset also clears pref_ready and tex_ready directly. Their release
# needs no removal check: the chip may release the reset at any time, and the
# synchronized reset holds both flops' D at 0, their reset value, for at least
# two core_clk edges after the release, so the edge that the release meets
# loads the value the flop already holds. The bench asserts that both ready
# outputs stay low over those edges. In shift the reset pin is held high.
set_false_path -hold -from [get_ports core_rst_n] \
    -to [get_pins -of_objects [get_cells {u_issue.pref_ready_reg* u_issue.tex_ready_reg*}] -filter "name == RESETN"]

# Raw ring reset to the ring synchronizer, and through its scan-mode mux to
# the synchronous resets and gate enables of the ring domain.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# Assertion is asynchronous, so the synchronizer has no removal check. The
# loads behind the scan-mode mux have none either, as for the core reset.
set_false_path -hold -from [get_ports ring_rst_n]
