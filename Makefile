SHELL := /bin/bash
include tools/tools.mk tools/equiv.mk tools/sim.mk
include tests/list/list.mk

DESIGN := amc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/$(DESIGN)
EARLY_OUT ?= $(FLOW_BUILD)/early
PYTHON_EXE ?= python3
export PLATFORM_DIR FLOW_BUILD

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/amc_func.sdc
SHIFT_SDC := constraints/amc_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl tools/tools.mk
FLOW_CORNERS := flow/corners.tcl $(FLOW_COMMON)

NETLIST := $(FLOW_BUILD)/synth/$(DESIGN)_synth.v
FLOORPLAN := $(FLOW_BUILD)/floorplan/$(DESIGN)_floorplan.odb
PDN := $(FLOW_BUILD)/pdn/$(DESIGN)_pdn.odb
SCAN := $(FLOW_BUILD)/scan/$(DESIGN)_scan.odb
PLACED := $(FLOW_BUILD)/place/$(DESIGN)_placed.odb
PLACED_DEF := $(FLOW_BUILD)/place/$(DESIGN)_placed.def
STITCHED := $(FLOW_BUILD)/stitch/$(DESIGN)_stitched.odb
CLONED := $(FLOW_BUILD)/clone/$(DESIGN)_cloned.odb
CTS := $(FLOW_BUILD)/cts/$(DESIGN)_cts.odb
ROUTED := $(FLOW_BUILD)/route/$(DESIGN)_routed.odb
POST_ROUTE_DIR := $(FLOW_BUILD)/post_route
POST_ROUTE := $(POST_ROUTE_DIR)/$(DESIGN)_post_route.odb
FINAL := $(FLOW_BUILD)/finish/$(DESIGN)_final.odb
FINAL_DEF := $(FLOW_BUILD)/finish/$(DESIGN)_final.def
GDS := $(FLOW_BUILD)/gds/$(DESIGN).gds

.PHONY: all synth units floorplan pdn scan place stitch clone cts route post-route finish gds early check-floorplan picture picture-final doc-picture equiv clean FORCE

all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
scan: $(SCAN)
place: $(PLACED)
stitch: $(STITCHED)
clone: $(CLONED)
cts: $(CTS)
route: $(ROUTED)
post-route: $(POST_ROUTE)
finish: $(FINAL)
gds: $(GDS)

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

$(eval $(call inputs,stitch,$(PLACED) flow/stitch.tcl $(FLOW_COMMON)))
$(STITCHED): $(FLOW_BUILD)/stitch/inputs.sha256
	$(call run,$(FLOW_BUILD)/stitch/stitch.log,$(LAYOUT) flow/stitch.tcl)
	@grep "^stitch:" $(FLOW_BUILD)/stitch/stitch.log

$(eval $(call inputs,clone,$(STITCHED) $(FUNC_SDC) flow/clone.tcl flow/fanout.tcl $(FLOW_COMMON)))
$(CLONED): $(FLOW_BUILD)/clone/inputs.sha256
	$(call run,$(FLOW_BUILD)/clone/clone.log,$(LAYOUT) flow/clone.tcl)
	@grep "^clone: [0-9]" $(FLOW_BUILD)/clone/clone.log

$(eval $(call inputs,cts,$(CLONED) $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl $(FLOW_CORNERS)))
$(CTS): $(FLOW_BUILD)/cts/inputs.sha256
	$(call run,$(FLOW_BUILD)/cts/cts.log,$(LAYOUT) flow/cts.tcl)
	@grep "^time:\|^wns\|^tns\|^worst\|^Design area" $(FLOW_BUILD)/cts/cts.log | tail -n 6

$(eval $(call inputs,route,$(CTS) $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl $(FLOW_CORNERS)))
$(ROUTED): $(FLOW_BUILD)/route/inputs.sha256
	$(call run,$(FLOW_BUILD)/route/route.log,$(LAYOUT) flow/route.tcl)
	@grep "^time:\|^route:\|^Total \|^wns\|^tns\|^worst" $(FLOW_BUILD)/route/route.log

# post-route repair: extraction and each corner in sessions of their own,
# setup at SS first, then hold at FF, then both timed again
define post_route_step
$(call run,$(POST_ROUTE_DIR)/$(1).log,POST_ROUTE_STEP=$(2) POST_ROUTE_REPAIR=$(3) POST_ROUTE_INPUT=$(4) \
	  POST_ROUTE_OUTPUT=$(5) POST_ROUTE_SPEF=$(6) $(LAYOUT) flow/post_route.tcl)
endef

$(eval $(call inputs,post_route,$(ROUTED) $(FUNC_SDC) $(SHIFT_SDC) flow/post_route.tcl $(FLOW_COMMON)))
$(POST_ROUTE): $(POST_ROUTE_DIR)/inputs.sha256
	$(call post_route_step,extract_routed,extract,0,$(ROUTED),$(POST_ROUTE_DIR)/routed.spef,)
	$(call post_route_step,setup_slow,slow,1,$(ROUTED),$(POST_ROUTE_DIR)/$(DESIGN)_setup.odb,$(POST_ROUTE_DIR)/routed.spef)
	$(call post_route_step,extract_setup,extract,0,$(POST_ROUTE_DIR)/$(DESIGN)_setup.odb,$(POST_ROUTE_DIR)/setup.spef,)
	$(call post_route_step,hold_fast,fast,1,$(POST_ROUTE_DIR)/$(DESIGN)_setup.odb,$@.new,$(POST_ROUTE_DIR)/setup.spef)
	$(call post_route_step,extract_repaired,extract,0,$@.new,$(POST_ROUTE_DIR)/repaired.spef,)
	$(call post_route_step,check_slow,slow,0,$@.new,,$(POST_ROUTE_DIR)/repaired.spef)
	$(call post_route_step,check_fast,fast,0,$@.new,,$(POST_ROUTE_DIR)/repaired.spef)
	@rm -f $(POST_ROUTE_DIR)/*.spef
	@mv $@.new $@
	@touch $@
	@grep -h "^post_route: \(slow\|fast\)" $(foreach log,setup_slow hold_fast check_slow check_fast,$(POST_ROUTE_DIR)/$(log).log)

$(eval $(call inputs,finish,$(POST_ROUTE) $(FUNC_SDC) $(SHIFT_SDC) flow/finish.tcl flow/fanout.tcl $(FLOW_CORNERS)))
$(FINAL): $(FLOW_BUILD)/finish/inputs.sha256
	$(call run,$(FLOW_BUILD)/finish/finish.log,$(LAYOUT) flow/finish.tcl)
	@grep "^finish:\|^wns\|^tns\|^worst\|^Design area" $(FLOW_BUILD)/finish/finish.log

$(FINAL_DEF): $(FINAL)

# the merge needs a Python with the klayout module
$(eval $(call inputs,gds,$(FINAL_DEF) flow/gds.py))
$(GDS): $(FLOW_BUILD)/gds/inputs.sha256
	$(call run,$(FLOW_BUILD)/gds/gds.log,$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@)
	@grep "^gds:" $(FLOW_BUILD)/gds/gds.log

check-floorplan: $(PLACED_DEF)
	$(call run,$(FLOW_BUILD)/place/check_floorplan.log,$(LAYOUT) flow/check_floorplan.tcl)
	@grep -v "^read \|^\[INFO\|^generated-by" $(FLOW_BUILD)/place/check_floorplan.log

early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(EARLY_OUT)

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_BUILD)/place/$(DESIGN)_placed.png \
	  $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1

picture-final: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FLOW_BUILD)/finish/$(DESIGN)_final.png \
	  $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/finish/picture.log 2>&1

# the small picture at the head of the README: cells by unit, SRAMs, pin
# groups and the M9 straps
DOC_PICTURE ?= doc/amc_layout.png

doc-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(DOC_PICTURE) PICTURE_WIDTH=640 PICTURE_LAYERS=M9 PICTURE_UNITS=1 \
	  $(VIEWER) flow/picture.tcl > $(FLOW_BUILD)/finish/doc_picture.log 2>&1

# equivalence of the placed netlist with the RTL
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(EQUIV_DIR)/$(DESIGN)_placed.v

$(EQUIV_DIR)/$(DESIGN)_placed.v: $(PLACED) flow/write_netlist.tcl
	$(call run,$(EQUIV_DIR)/write_netlist.log,NETLIST_FILE=$@ $(LAYOUT) flow/write_netlist.tcl)

equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(call run,$(EQUIV_DIR)/equiv.log,EQUIV_DIR=$(EQUIV_DIR) EQUIV_STAGES=$(FLOW_BUILD)/synth/stages \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) $(EQUIV) $(DESIGN) $(EQUIV_NETLIST) $(RTL_FILES))
	@grep "^equivalence:\|^  Verdict" $(EQUIV_DIR)/equiv.log

# a pattern shifted through every scan chain of the finished netlist
SCAN_DIR ?= build/scan
SCAN_THREADS ?= 4
FINAL_NETLIST := $(FLOW_BUILD)/finish/$(DESIGN)_final.v
CHAINS := $(FLOW_BUILD)/stitch/$(DESIGN)_chains.txt

$(FINAL_NETLIST): $(FINAL)
$(CHAINS): $(STITCHED)

.PHONY: scan-shift
scan-shift: $(FINAL_NETLIST) $(CHAINS) tests/scan/amc_scan_tb.sv
	$(call run,$(SCAN_DIR)/scan_shift.log,SCAN_DIR=$(SCAN_DIR) SCAN_THREADS=$(SCAN_THREADS) \
	  $(SCAN_SHIFT) $(FINAL_NETLIST) $(CHAINS))
	@grep "^scan:" $(SCAN_DIR)/scan_shift.log

clean:
	rm -rf $(FLOW_BUILD)

# checks that continuous integration runs, in this order: the testbench,
# coverage and mutants under the sign-off command, the tag resolution checks
# with the loop account and latency report, the model's self-test, the layout
# tables of the interface document, the flow through placement with its
# floorplan check and the early sign-off, and the equivalence of the placed
# netlist with the RTL
# (tools/README.rst)
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CORES ?= 8

.PHONY: ci function model-test layout-tables

ci: function latency-report model-test list-test layout-tables place check-floorplan early equiv

# the loop check at one seed from a random start, on the runs that name a CU
# in flight; make signoff runs all of it
ci: LOOP_SEEDS = 2
ci: LOOP_RANDOM_RUNS = $(LOOP_NAMED_RUNS)

# the function checks set the length of continuous integration (23 min 49 s at
# 8 cores alone, run r44), and after the first nine minutes nothing runs
# beside their mutants
ci: SIGNOFF_CORES = 12

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

model-test:
	@mkdir -p build/model-test
	@cd build/model-test && $(SIM) --top amc_model_selftest $(abspath rtl/amc_pkg.sv model/amc_model_pkg.sv tests/model/amc_model_selftest.sv) \
	  > run.log 2>&1 || { tail -n 20 run.log; echo "model-test: failed"; exit 1; }
	@grep "amc_model_selftest: PASS" build/model-test/run.log

layout-tables:
	python3 doc/gen_layout_tables.py --check

# no register that feeds the crossbar or the lanes reaches more than 32 sink
# pins through its buffers in the finished layout
.PHONY: fanout-report
fanout-report: $(FINAL_DEF)
	$(call run,$(FLOW_BUILD)/finish/fanout_report.log,$(LAYOUT) flow/report_fanout.tcl)
	@grep "^fanout:" $(FLOW_BUILD)/finish/fanout_report.log

# four-state simulation of the RTL: no control output is unknown after both
# resets of their minimum length from an unknown start
.PHONY: reset-sim
reset-sim:
	@mkdir -p build/reset-sim
	@cd build/reset-sim && $(SIM) --top amc_reset_tb $(abspath $(RTL_FILES) $(wildcard tb/models/*.sv) tests/reset/amc_reset_tb.sv) \
	  > run.log 2>&1 || { tail -n 20 run.log; echo "reset-sim: failed"; exit 1; }
	@grep "^reset:" build/reset-sim/run.log

# every bench run with the checks of tag resolution bound in, traced from the
# bench's own start and untraced from a random start state at each of
# LOOP_SEEDS (the seed also seeds the bench's stimulus), the cycle account of
# the dependent loop from the trace of the depchain run, for its z-order chain
# and for the chain whose temporal names are evaluated while the CU before is
# in the builders, and the account of the temporal unit's passes in every run
LOOP_DIR ?= build/loop
LOOP_TIMEOUT ?= 300
LOOP_SEEDS ?= 1 2 3 4 5 6
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
LOOP_RANDOM_RUNS ?= $(BENCH_RUNS)

# the runs that name a CU in flight by tag, which continuous integration runs
# from a random start at one seed
LOOP_NAMED_RUNS := workload stalls depchain ctu fallback tiles resets edges errors clips

# one bench run, which passes on exit 0 with BENCH PASS in its log; a run
# that fails or takes over LOOP_TIMEOUT seconds is added to failed, and the
# target fails after the last run
define bench_run
	start=$$(date +%s%N); \
	timeout $(LOOP_TIMEOUT) $(BENCH_SIM) -f $(LOOP_DIR)/bench.f +test=$(1) +period_ns=0.909 $(2) > $(4) 2>&1; \
	status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	if [ $$status -eq 124 ]; then \
	  echo "loop-check: $(3) timed out after $(LOOP_TIMEOUT) s"; failed="$$failed"$$'\n'"  $(3) (timed out)"; \
	elif [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(4); then \
	  grep "FAIL\|error" $(4) | head -n 3; echo "loop-check: $(3) failed (exit $$status, no BENCH PASS)"; \
	  failed="$$failed"$$'\n'"  $(3) ($(4))"; \
	else \
	  echo "loop-check: $(3) passed in $$(( tenths / 10 )).$$(( tenths % 10 )) s"; \
	fi
endef

.PHONY: loop-check
loop-check:
	$(if $(call BENCH_RANDOM_START,1),,$(error loop-check: the simulator's random start option BENCH_RANDOM_START is not defined (tools/README.rst)))
	@rm -rf $(LOOP_DIR) && mkdir -p $(LOOP_DIR)/random
	@tests/loop/bench_build.sh $(LOOP_DIR)/bench.f
	@begin=$$(date +%s); failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(call bench_run,$$run,+trace,$$run,$(LOOP_DIR)/$$run.log); \
	done; \
	for run in $(LOOP_NAMED_RUNS); do \
	  if ! grep -q "^TRACE-CHECK [1-9]" $(LOOP_DIR)/$$run.log; then \
	    echo "loop-check: $$run passed no descriptor with names, so it does not belong in LOOP_NAMED_RUNS"; \
	    failed="$$failed"$$'\n'"  $$run (no descriptor with names)"; \
	  fi; \
	done; \
	for seed in $(LOOP_SEEDS); do \
	  for run in $(LOOP_RANDOM_RUNS); do \
	    $(call bench_run,$$run,$(call BENCH_RANDOM_START,$$seed) +seed=$$seed,$$run from a random start at seed $$seed,$(LOOP_DIR)/random/$$run.$$seed.log); \
	  done; \
	done; \
	echo "loop-check: $(words $(BENCH_RUNS)) traced runs from the bench's start, $(words $(LOOP_RANDOM_RUNS)) runs from a random start at each of the seeds $(LOOP_SEEDS), in $$(( $$(date +%s) - begin )) s"; \
	if [ -n "$$failed" ]; then echo "loop-check: failed runs:$$failed"; exit 1; fi
	@python3 tests/loop/loop_account.py $(LOOP_DIR)/depchain.log 64 > $(LOOP_DIR)/loop_account.txt
	@tail -n 4 $(LOOP_DIR)/loop_account.txt
	@python3 tests/loop/loop_account.py --chain temporal_hold $(LOOP_DIR)/depchain.log > $(LOOP_DIR)/loop_account_temporal_hold.txt
	@tail -n 2 $(LOOP_DIR)/loop_account_temporal_hold.txt
	@python3 tests/loop/pass_account.py $(LOOP_DIR) $(BENCH_RUNS) > $(LOOP_DIR)/pass_account.txt \
	  || { cat $(LOOP_DIR)/pass_account.txt; echo "loop-check: pass account failed"; exit 1; }
	@tail -n 4 $(LOOP_DIR)/pass_account.txt

# merge index to first MV of every CU of every bench run, by kind and size,
# from the runs of the loop check
.PHONY: latency-report
latency-report: loop-check
	@python3 tests/latency/latency_report.py $(LOOP_DIR) $(BENCH_RUNS) > $(LOOP_DIR)/latency_report.txt \
	  || { cat $(LOOP_DIR)/latency_report.txt; echo "latency-report: failed"; exit 1; }
	@cat $(LOOP_DIR)/latency_report.txt

# estimate of the clock power that the gates save on the workload run: the
# share of cycles each gate is open, from the simulator, and the flops behind
# it in the synthesized netlist, at the mean clock power of a flop (1.035 uW)
# and of the leaf tree per flop (0.413 uW) in the sign-off power of run r11;
# gates of release 1.1, and the scale-table entry gates whose flops sat
# behind a bank gate there, are left out
POWER_DIR ?= build/power
OLD_GATES := ^(g_lane\[[0-9]+\]\.u_lane\.u_gate|u_list\.g_slot\[[0-9]+\]\.u_gate|u_regs\.g_bank\[[0-9]+\]\..*\.u_entry_gate|u_(cpmv_bank|col_buf)[0-9]_l[0-9]\.u_clock_gate)$$

.PHONY: gate-estimate
gate-estimate: $(NETLIST)
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@tests/loop/bench_build.sh $(POWER_DIR)/bench.f
	@echo tests/power/amc_gate_duty.sv >> $(POWER_DIR)/bench.f
	@$(BENCH_SIM) -f $(POWER_DIR)/bench.f +test=workload +period_ns=0.909 > $(POWER_DIR)/workload.log 2>&1 \
	  && grep -q "^BENCH PASS" $(POWER_DIR)/workload.log || { tail -n 20 $(POWER_DIR)/workload.log; echo "gate-estimate: workload run failed"; exit 1; }
	@python3 tests/power/gate_estimate.py $(POWER_DIR)/workload.log $(NETLIST) 1.035 0.413 '$(OLD_GATES)' > $(POWER_DIR)/estimate.txt \
	  || { cat $(POWER_DIR)/estimate.txt; echo "gate-estimate: failed"; exit 1; }
	@tail -n 1 $(POWER_DIR)/estimate.txt

# the whole sign-off of the routed layout, with the project's own checks first
.PHONY: signoff
signoff: gds check-floorplan fanout-report reset-sim scan-shift latency-report sim-compare views reports
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(DESIGN)

# hand-off views and reports
HANDOFF_THREADS ?= 4
VIEWS := $(FLOW_BUILD)/views
REPORTS := $(FLOW_BUILD)/reports
VIEW_CORNERS := ss tt ff
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
COMMITTED_VIEWS := $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS)

.PHONY: views views-commit reports report-excerpts

# one session a corner; the slow one also writes the abstract
$(eval $(call inputs,views,$(FINAL) $(FINAL_NETLIST) $(GDS) $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl flow/views_check.tcl $(FLOW_COMMON)))
$(VIEWS)/$(DESIGN)_ss.lib: $(VIEWS)/inputs.sha256
	$(call run,$(VIEWS)/views_ss.log,VIEWS_CORNER=ss FLOW_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/views.tcl)

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_ss.lib

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/inputs.sha256
	$(call run,$(VIEWS)/views_$*.log,VIEWS_CORNER=$* FLOW_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/views.tcl)

$(VIEWS)/check.log: $(COMMITTED_VIEWS)
	@cp $(GDS) $(VIEWS)/$(DESIGN).gds
	@cp $(FINAL_NETLIST) $(VIEWS)/$(DESIGN).v
	@cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/
	@for corner in $(VIEW_CORNERS); do \
	  for side in block model; do \
	    log=$(VIEWS)/check_$${side}_$$corner.log; \
	    VIEWS_CORNER=$$corner VIEWS_SIDE=$$side FLOW_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/views_check.tcl > $$log 2>&1 \
	      || { tail -n 40 $$log; echo "views: read-back at $$corner failed ($$log)"; exit 1; }; \
	  done; \
	done
	@cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/check_model_$(corner).log) | grep "^views:" > $@
	@grep -v "^views: M[0-9] obstructed" $@
	@ls -l $(VIEWS) | grep -v "\.log$$\|\.txt$$\|inputs"

views: $(VIEWS)/check.log

# the four views that are committed, stamped with their generator
views-commit: views
	@mkdir -p views
	cp $(COMMITTED_VIEWS) views/

$(eval $(call inputs,reports,$(FINAL) $(FINAL_DEF) $(FUNC_SDC) flow/report_clock.tcl flow/report_pins.tcl flow/report_fanout.tcl flow/fanout.tcl flow/pin_order.txt $(FLOW_CORNERS)))
$(REPORTS)/$(DESIGN)_clock.rpt: $(REPORTS)/inputs.sha256
	@rm -f $@ $@.new
	@header=1; for corner in $(VIEW_CORNERS); do \
	  log=$(REPORTS)/clock_$$corner.log; \
	  REPORT_CORNER=$$corner REPORT_HEADER=$$header FLOW_THREADS=$(HANDOFF_THREADS) $(LAYOUT) flow/report_clock.tcl > $$log 2>&1 \
	    || { tail -n 30 $$log; echo "reports: clock report at $$corner failed ($$log)"; exit 1; }; \
	  grep "^clock:" $$log | sed "s/^clock: //" >> $@.new; \
	  header=0; \
	done
	@mv $@.new $@
	@touch $@

$(REPORTS)/$(DESIGN)_fanout.rpt: $(REPORTS)/inputs.sha256
	$(call run,$(REPORTS)/fanout.log,FANOUT_DEF=$(FINAL_DEF) FANOUT_REPORT=$@ $(LAYOUT) flow/report_fanout.tcl)

$(REPORTS)/$(DESIGN)_pins.rpt: $(REPORTS)/inputs.sha256
	$(call run,$(REPORTS)/pins.log,$(LAYOUT) flow/report_pins.tcl)
	@grep "^pins:" $(REPORTS)/pins.log | sed "s/^pins: //" > $@

REPORT_FILES := $(REPORTS)/$(DESIGN)_clock.rpt $(REPORTS)/$(DESIGN)_fanout.rpt $(REPORTS)/$(DESIGN)_pins.rpt

reports: $(REPORT_FILES)
	@for report in $(REPORT_FILES); do echo "$$report:"; head -n 12 $$report; done

# head lines of each report, the latency report and the read-back table, for a run record
report-excerpts: reports views latency-report
	@$(PYTHON_EXE) flow/excerpts.py $(REPORT_FILES) $(LOOP_DIR)/latency_report.txt $(VIEWS)/check.log > $(REPORTS)/excerpts.txt
	@cat $(REPORTS)/excerpts.txt


# one stimulus in both simulators: every bench run with +port_trace, at the
# bench's own seed and at seed 1, in the project's simulator and in Verilator,
# which the sign-off command runs the bench in, and the traces, figures and
# cycle counts compared run by run
COMPARE_DIR ?= build/compare
COMPARE_SEEDS ?= 0 1
COMPARE_JOBS ?= 8
BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
COMPARE_LOGS := $(foreach seed,$(COMPARE_SEEDS),$(foreach run,$(BENCH_RUNS),$(run)_$(seed)))

.PHONY: sim-compare
sim-compare:
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)/project $(COMPARE_DIR)/verilator
	@printf '%s\n' --timescale 1ns/1ps --top amc_tb -Itb -Imodel -Irtl $(wildcard tb/models/*.sv) $(BENCH_FILES) > $(COMPARE_DIR)/bench.f
	$(call run,$(COMPARE_DIR)/verilator.log,verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module amc_tb -Itb -Imodel -Irtl --Mdir $(COMPARE_DIR)/obj -j $(COMPARE_JOBS) -o bench \
	  $(wildcard tb/models/*.sv) $(BENCH_FILES))
	@for seed in $(COMPARE_SEEDS); do \
	  plus=$$( [ $$seed -gt 0 ] && echo +seed=$$seed ); \
	  for run in $(BENCH_RUNS); do \
	    $(COMPARE_DIR)/obj/bench +test=$$run $$plus +period_ns=0.909 +port_trace > $(COMPARE_DIR)/verilator/$${run}_$$seed.log 2>&1 & \
	    $(BENCH_SIM) -f $(COMPARE_DIR)/bench.f +test=$$run $$plus +period_ns=0.909 +port_trace > $(COMPARE_DIR)/project/$${run}_$$seed.log 2>&1 & \
	  done; \
	  wait; \
	done
	@python3 tests/compare/compare_traces.py $(COMPARE_DIR)/project $(COMPARE_DIR)/verilator $(COMPARE_LOGS) > $(COMPARE_DIR)/compare.txt; \
	  status=$$?; cat $(COMPARE_DIR)/compare.txt; exit $$status
