# ==============================================================================
# write_sdc.tcl  Constraints of dfu in one mode
# ==============================================================================

# Every corner is loaded, so that each port budget counts from the register
# nearest the mean clock arrival at all three corners together.
set mode $::env(HANDOFF_MODE)
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
    foreach library $::env(HANDOFF_LIBERTY_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HANDOFF_ODB)
foreach corner $::env(HANDOFF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_DIR)/dfu_$corner.spef
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc constraints/dfu.sdc
write_sdc $::env(HANDOFF_DIR)/written_$mode.sdc

# ------------------------------------------------------------------------------
# Banner
# ------------------------------------------------------------------------------

# The writer's own header names the tool and the library files, and is
# replaced.
set source [open $::env(HANDOFF_DIR)/written_$mode.sdc]
set lines  [split [string trimright [read $source] \n] \n]
close $source

set target [open $::env(HANDOFF_DIR)/dfu_$mode.sdc w]
puts $target "# [string repeat = 78]"
puts $target "# dfu_$mode.sdc  Constraints of dfu in $mode, written by flow/write_sdc.tcl"
puts $target "# [string repeat = 78]"
puts $target [join [lrange $lines 2 end] \n]
close $target
file delete $::env(HANDOFF_DIR)/written_$mode.sdc
