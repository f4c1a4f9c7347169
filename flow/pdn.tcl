# ==============================================================================
# pdn.tcl  Power grid of dfu from M1 rails to the M9 mesh
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Bump alignment
# ------------------------------------------------------------------------------

# Bumps stand on a 50 um checkerboard from (25, 25) um of the die corner. The
# M8 and M9 straps of each net repeat every 5 um, so four straps of a bump's
# own net lie under its 20 um pad. Straps over 1 um wide need 1 um of
# spacing there, which leaves 1.48 um of width in each half pitch.
#
# Each pair starts with its VSS strap, whose centre stands at the offset from
# the core edge, so VSS lies at 21.25 um and VDD at 23.75 um from the die
# corner, modulo the pitch.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set mesh_width  1.48
set mesh_pitch  5.0
set mesh_offset [expr {fmod(21.25 - $core_left + 10 * $mesh_pitch, $mesh_pitch)}]
set m8_offset   [expr {fmod(21.25 - $core_bottom + 10 * $mesh_pitch, $mesh_pitch)}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64  -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset

# Cuts between wide straps are spread to the deck's spacing: 45 nm on V6 and
# 74 nm on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# The macros bring their supply on M4. The tag and queue macros draw several
# mW from a few um2, so they get their own M5 straps at 1.08 um pitch; on the
# core grid's 5.4 um pitch, one strap of each net crossed a tag macro and its
# four V5 cuts gave 13 mV of drop.
define_pdn_grid -name dense_sram -voltage_domains CORE -macro -cells {fakeram7_64x21 fakeregfile_64x64} \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid dense_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid dense_sram -layers {M4 M5}
add_pdn_connect -grid dense_sram -layers {M5 M6}

# On the compact floorplan a tag could find a single VDD strap of the core's
# M6 across its pins, and the one that did dropped 7 mV more than the cells
# around it, so there these macros get M6 straps at half the core pitch and
# M7 pairs at a quarter of it, of their own. The frozen floorplan keeps the
# core's M6 and M7.
if {[info exists ::env(DFU_DENSE_SRAM_UPPER)] && $::env(DFU_DENSE_SRAM_UPPER)} {
    add_pdn_stripe -grid dense_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
    add_pdn_stripe -grid dense_sram -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 0.3
    add_pdn_connect -grid dense_sram -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid dense_sram -layers {M7 M8}
}

define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
