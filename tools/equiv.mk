# equivalence of the placed netlist with the RTL; kept apart from tools.mk,
# whose content is an input of every flow stage
EQUIV_THREADS ?= 6
EQUIV_WALL ?= 900
EQUIV_SCRIPT = tools/equiv.sh
EQUIV = $(EQUIV_SCRIPT)
