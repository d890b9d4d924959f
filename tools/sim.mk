# the simulator for the project's own simulations (the sign-off command runs
# its benches in its own simulator)
SIM_TOOL = poppy
SIM = $(SIM_TOOL) sim

# one run of the top-level testbench, from an argument file and plusargs
BENCH_THREADS ?= 2
BENCH_SIM = $(SIM) --threads $(BENCH_THREADS) --seed 1

# options of a bench run from a random start state of the block, seed $(1)
BENCH_RANDOM_START = --two-state=random:$(1) --two-state-module $(DESIGN)

# shift through every scan chain of a netlist in the simulator
SCAN_SHIFT = tools/scan_shift.sh
