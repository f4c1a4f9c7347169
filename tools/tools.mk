# ==============================================================================
# tools.mk  Tools of the dfu build and how they are called
# ==============================================================================

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

# The router takes OpenROAD's command line, Tcl and databases, so it runs the
# flow's OpenROAD steps. Its databases are read back only by itself, and other
# tools get a DEF.
SYNTHESIS_EXE   := gatesyn
LAYOUT_EXE      := $(shell command -v laypnr)
SIMULATOR_EXE   := poppy
EQUIVALENCE_EXE := eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The script reads its inputs from SYNTHESIS_* in the environment.
RUN_SYNTHESIS   = $(SYNTHESIS_EXE) tools/synth.tcl
RUN_REFERENCE   = $(SYNTHESIS_EXE) tools/synth.tcl reference
