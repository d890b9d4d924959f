SHELL := /bin/bash
include tools/tools.mk

DESIGN := amc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/$(DESIGN)
EARLY_OUT ?= $(FLOW_BUILD)/early
export PLATFORM_DIR FLOW_BUILD

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/amc_func.sdc
SHIFT_SDC := constraints/amc_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl tools/tools.mk

NETLIST := $(FLOW_BUILD)/synth/$(DESIGN)_synth.v
FLOORPLAN := $(FLOW_BUILD)/floorplan/$(DESIGN)_floorplan.odb
PDN := $(FLOW_BUILD)/pdn/$(DESIGN)_pdn.odb
SCAN := $(FLOW_BUILD)/scan/$(DESIGN)_scan.odb
PLACED := $(FLOW_BUILD)/place/$(DESIGN)_placed.odb
PLACED_DEF := $(FLOW_BUILD)/place/$(DESIGN)_placed.def

.PHONY: all synth units floorplan pdn scan place early check-floorplan picture clean FORCE

all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
scan: $(SCAN)
place: $(PLACED)

# content hashes
# a stage runs again only when the content of one of its inputs changes, not
# when a file is touched or an earlier stage writes the same bytes again.
define inputs
$(FLOW_BUILD)/$(1)/inputs.sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# a stage's log, and its tail where it fails
define run
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); \
	if $(2) > $(1) 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(1); echo "$(1): failed after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
endef

$(eval $(call inputs,synth,design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk))
$(NETLIST): $(FLOW_BUILD)/synth/inputs.sha256
	$(call run,$(FLOW_BUILD)/synth/synth.log,SYNTH_DIR=$(FLOW_BUILD)/synth SYNTH_TOP=$(DESIGN) SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) $(RTL_FILES))
	@touch $@

# cells and flops by unit, from a second synthesis that keeps the hierarchy
$(eval $(call inputs,units,design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/report_units.tcl))
$(FLOW_BUILD)/units/$(DESIGN)_units.rpt: $(FLOW_BUILD)/units/inputs.sha256
	$(call run,$(FLOW_BUILD)/units/synth.log,SYNTH_DIR=$(FLOW_BUILD)/units SYNTH_TOP=$(DESIGN) SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_KEEP_HIERARCHY=1 $(SYNTH) $(RTL_FILES))
	$(call run,$(FLOW_BUILD)/units/units.log,UNITS_NETLIST=$(FLOW_BUILD)/units/$(DESIGN)_synth.v UNITS_REPORT=$@ \
	  $(LAYOUT) flow/report_units.tcl)
	@cat $@

units: $(FLOW_BUILD)/units/$(DESIGN)_units.rpt

$(eval $(call inputs,floorplan,$(NETLIST) $(FUNC_SDC) flow/floorplan.tcl flow/pin_order.txt $(FLOW_COMMON)))
$(FLOORPLAN): $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call run,$(FLOW_BUILD)/floorplan/floorplan.log,$(LAYOUT) flow/floorplan.tcl)
	@grep "^outline:\|^pins:" $(FLOW_BUILD)/floorplan/floorplan.log

$(eval $(call inputs,pdn,$(FLOORPLAN) flow/pdn.tcl $(FLOW_COMMON)))
$(PDN): $(FLOW_BUILD)/pdn/inputs.sha256
	$(call run,$(FLOW_BUILD)/pdn/pdn.log,$(LAYOUT) flow/pdn.tcl)

$(eval $(call inputs,scan,$(PDN) flow/scan.tcl $(FLOW_COMMON)))
$(SCAN): $(FLOW_BUILD)/scan/inputs.sha256
	$(call run,$(FLOW_BUILD)/scan/scan.log,$(LAYOUT) flow/scan.tcl)
	@grep "^scan:" $(FLOW_BUILD)/scan/scan.log

$(eval $(call inputs,place,$(SCAN) $(FUNC_SDC) flow/place.tcl $(FLOW_COMMON)))
$(PLACED): $(FLOW_BUILD)/place/inputs.sha256
	$(call run,$(FLOW_BUILD)/place/place.log,$(LAYOUT) flow/place.tcl)
	@grep "^time:\|^wns\|^tns\|^Design area" $(FLOW_BUILD)/place/place.log

$(PLACED_DEF): $(PLACED)

check-floorplan: $(PLACED_DEF)
	$(call run,$(FLOW_BUILD)/place/check_floorplan.log,$(LAYOUT) flow/check_floorplan.tcl)
	@grep -v "^read \|^\[INFO\|^generated-by" $(FLOW_BUILD)/place/check_floorplan.log

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(EARLY_OUT)

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_BUILD)/place/$(DESIGN)_placed.png \
	  $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1

clean:
	rm -rf $(FLOW_BUILD)
