# equivalence of the placed netlist with the RTL; kept apart from tools.mk,
# whose content is an input of every flow stage
EQUIV_THREADS ?= 8
EQUIV_WALL ?= 600
EQUIV_SCRIPT = tools/equiv.sh
EQUIV = $(EQUIV_SCRIPT)
