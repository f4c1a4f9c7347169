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

# ------------------------------------------------------------------------------
# Testbench in the simulator
# ------------------------------------------------------------------------------

# Every run of design.json, in four states, with the kit's clock-gate model.
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-sim

bench-sim:
	@for run in $(BENCH_RUNS); do \
	    $(SIMULATOR_EXE) sim -f tb/dfu_tb.f -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	        -nospecify --timescale 1ns/1ps --top dfu_tb --threads $(SIM_THREADS) $$(echo $$run | tr ',' ' ') +period_ns=0.909 \
	        > build/bench_sim_$$(echo $$run | tr -c 'a-z0-9\n' '_').log 2>&1 \
	        && tail -1 build/bench_sim_$$(echo $$run | tr -c 'a-z0-9\n' '_').log | grep -q "BENCH PASS" \
	        && echo "PASS  $$run" || { echo "FAIL  $$run"; exit 1; }; \
	done
