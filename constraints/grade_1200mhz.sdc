# ==============================================================================
# grade_1200mhz.sdc  Core clock period of the 1.2 GHz speed grade
# ==============================================================================

# Read ahead of dfu.sdc, which takes the period from this setting.
set ::dfu_core_period 833.0
