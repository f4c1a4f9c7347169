# ==============================================================================
# write_model.tcl  Liberty model of dfu at one corner
# ==============================================================================

set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_DIR)/dfu_$corner.spef

# The constraints are read in func mode from a copy without set_driving_cell,
# since the model would count the driver into every arc. The copy sources its
# files relative to its own folder.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set project [pwd]
cd $::env(HANDOFF_MODEL_SDC)
read_sdc constraints/dfu.sdc
cd $project

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name dfu_$corner $::env(HANDOFF_DIR)/model_$corner.lib

# ------------------------------------------------------------------------------
# Banner
# ------------------------------------------------------------------------------

set source [open $::env(HANDOFF_DIR)/model_$corner.lib]
set lines  [split [string trimright [read $source] \n] \n]
close $source

set target [open $::env(HANDOFF_DIR)/dfu_$corner.lib w]
puts $target "/* [string repeat = 76] */"
puts $target "/* dfu_$corner.lib  Model of dfu at $corner, written by flow/write_model.tcl */"
puts $target "/* [string repeat = 76] */"
puts $target [join [lrange $lines 1 end] \n]
close $target
file delete $::env(HANDOFF_DIR)/model_$corner.lib
