# ==============================================================================
# sim.mk  Simulator command lines of the project's checks
# ==============================================================================

SIM_THREADS = 4

# $(call simulate,TOPS,SOURCES,LIBRARY FILES,PLUSARGS) compiles and runs in
# one step, in four states, so that a netlist starts from X. Library files
# lend only the modules that the sources use. Cell models run without their
# specify blocks.
simulate = $(SIMULATOR_EXE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps \
           $(foreach top,$(1),--top $(top)) $(2) $(foreach file,$(3),-v $(file)) -nospecify $(4)
