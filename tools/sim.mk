# the simulator for the project's own simulations (the sign-off command runs
# its benches in its own simulator)
SIM_TOOL = poppy
SIM = $(SIM_TOOL) sim
