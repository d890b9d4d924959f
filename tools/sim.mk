# the simulator for the project's own simulations (the sign-off command runs
# its benches in its own simulator)
SIM_TOOL = poppy
SIM = $(SIM_TOOL) sim

# shift through every scan chain of a netlist in the simulator
SCAN_SHIFT = tools/scan_shift.sh
