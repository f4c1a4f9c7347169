# ==============================================================================
# grt_setup.tcl  Parasitics and modes ahead of global route
# ==============================================================================

# The constraints pick the register nearest the mean clock arrival from the
# parasitics at hand, so placement estimates are made before they are read.
estimate_parasitics -placement
source [file join [file dirname [info script]] repair_setup.tcl]
