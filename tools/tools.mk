# commands of the tools that run each step; the Makefile names only these variables

SYNTH_TOOL = gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

LAYOUT_TOOL = laypnr
LAYOUT = $(LAYOUT_TOOL) -exit

VIEWER = openroad -no_init -gui -exit
