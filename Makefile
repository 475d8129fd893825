# tdmr_detector build

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
OPENROAD    ?= openroad

FLOW_BUILD   := build/flow
FLOW_INPUTS  := $(FLOW_BUILD)/inputs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/tdmr_detector/base
FLOW_SOURCES := $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) $(wildcard flow/*.tcl)
MODES        := func shift

# The platform sets its own list, which would drop DFFHQx4: that flop has no
# scan twin, so it must never be mapped.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
RUN_OPENROAD = FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: flow-inputs synth floorplan place global-route flow-ci \
  check-floorplan check-floorplan-test flow-clean cts route layout

# Flow inputs
# ORFS reruns a stage when an input is newer than its result, so inputs are
# copied only when their content changes.
flow-inputs:
	@for file in $(FLOW_SOURCES); do \
	  mkdir -p $(FLOW_INPUTS)/$$(dirname $$file); \
	  cmp -s $$file $(FLOW_INPUTS)/$$file || cp $$file $(FLOW_INPUTS)/$$file; \
	done

# Synthesis, with the cells by unit and the outline for 54%
synth: flow-inputs
	$(ORFS) synth
	$(MAKE) --no-print-directory $(FLOW_REPORTS)/unit_cells.txt

$(FLOW_REPORTS)/unit_cells.txt: $(FLOW_RESULTS)/1_synth.odb
	@mkdir -p $(FLOW_REPORTS)
	$(RUN_OPENROAD) flow/unit_cells.tcl | tee $@

# Floorplan, macros, taps, grid and scan flops
floorplan: synth
	$(ORFS) floorplan
	$(MAKE) --no-print-directory $(FLOW_REPORTS)/check_2_floorplan.txt

# Placement, and its timing at SS in both modes
place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory $(FLOW_REPORTS)/check_3_place.txt \
	  $(foreach mode,$(MODES),$(FLOW_REPORTS)/timing_$(mode).txt)

$(FLOW_REPORTS)/timing_%.txt: $(FLOW_RESULTS)/3_place.odb constraints/%.sdc flow/timing.tcl
	@mkdir -p $(FLOW_REPORTS)
	MODE=$* $(RUN_OPENROAD) flow/timing.tcl | tee $@

# One global route of the placed design, for its congestion
global-route: place
	$(MAKE) --no-print-directory $(FLOW_BUILD)/congestion.png

$(FLOW_BUILD)/congestion.png: $(FLOW_RESULTS)/3_place.odb flow/global_route.tcl
	$(RUN_OPENROAD) -gui flow/global_route.tcl | tee $(FLOW_REPORTS)/global_route.txt

# Clock tree, routing and the final stage, each saved by ORFS as a database
# (4_cts, 5_1_grt, 5_route, 6_final), so that a run restarts from the stage
# whose inputs changed.
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# ECO on the routed database, as the flow variant eco, in three steps:
#   flow/eco.tcl        threshold swaps, timed with the final stage's
#                       extraction: the clock buffers of SRAMs with inputs
#                       under the hold margin, and cells on the failing setup
#                       paths (a list of swaps);
#   flow/eco_apply.tcl  the swaps, made on a fresh copy of the database;
#   flow/eco_route.tcl  delay buffers at the endpoints under the buffer
#                       margin, and the detailed route again of their nets
#                       and of the nets that the flow's router left in
#                       violation.
# Then the flow's final report (a new extraction) and the GDS of the result.
# Sign-off, the own checks and the views read the ECO's results.
ECO_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/tdmr_detector/eco
ECO_LOGS    := $(FLOW_BUILD)/orfs/logs/asap7/tdmr_detector/eco
ECO_REPORTS := $(FLOW_BUILD)/orfs/reports/asap7/tdmr_detector/eco
FLOW_DRC_REPORT := $(FLOW_BUILD)/orfs/reports/asap7/tdmr_detector/base/5_route_drc.rpt
ECO_SETUP_MARGIN := 5
# A block's hold inside a flat top reads a few ps worse than alone.
ECO_HOLD_MARGIN  := 5
# Delay buffers go in only where hold still fails after the clock-buffer
# swaps. A margin of 5 ps put one buffer at each of six endpoints of the
# third layout (four SRAM write-data inputs, two scan inputs), and the
# detailed router left 62 violations on the SRAM nets with the buffers at
# the drivers and 22 with them beside the SRAMs.
ECO_BUFFER_MARGIN := 0
ECO_HOLD_BUFFER   := BUFx2_ASAP7_75t_L
ECO_BUFFER_DELAY  := 6
ECO_BUFFER_OFFSET := 5
ECO_ROUTE_ROUNDS  := 2
ECO_ROUTE_ENV = ECO_IN_SPEF=$(FLOW_RESULTS)/6_final.spef ECO_DRC_REPORT=$(FLOW_DRC_REPORT) \
  ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_BUFFER_DELAY=$(ECO_BUFFER_DELAY) \
  ECO_BUFFER_OFFSET=$(ECO_BUFFER_OFFSET) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_THREADS=$(NUM_CORES) \
  FLOW_INPUTS=$(FLOW_INPUTS) TDMR_FLOW_SDC=$(FLOW_INPUTS)/constraints/flow.sdc

# Each step's settings are kept in a file that is rewritten only when they
# change, so that a new margin redoes the step that reads it.
ECO_SWAP_SETTINGS  := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO_ROUTE_SETTINGS := ECO_BUFFER_MARGIN=$(ECO_BUFFER_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
  ECO_BUFFER_DELAY=$(ECO_BUFFER_DELAY) ECO_BUFFER_OFFSET=$(ECO_BUFFER_OFFSET) \
  ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS)
.PHONY: eco eco-settings
eco-settings:
$(ECO_RESULTS)/swap_settings.txt: eco-settings
	@mkdir -p $(@D)
	@echo "$(ECO_SWAP_SETTINGS)" | cmp -s - $@ || echo "$(ECO_SWAP_SETTINGS)" > $@
$(ECO_RESULTS)/route_settings.txt: eco-settings
	@mkdir -p $(@D)
	@echo "$(ECO_ROUTE_SETTINGS)" | cmp -s - $@ || echo "$(ECO_ROUTE_SETTINGS)" > $@

$(ECO_RESULTS)/6_0_swapped.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef \
  flow/eco.tcl flow/eco_apply.tcl flow/layer_rc.tcl constraints/flow.sdc $(ECO_RESULTS)/swap_settings.txt
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_IN_DB=$(FLOW_RESULTS)/6_final.odb ECO_IN_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  ECO_SWAPS=$(ECO_RESULTS)/eco_swaps.tcl \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FLOW_INPUTS=$(FLOW_INPUTS) \
	  TDMR_FLOW_SDC=$(FLOW_INPUTS)/constraints/flow.sdc \
	  $(RUN_OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco.log
	ECO_IN_DB=$(FLOW_RESULTS)/6_final.odb ECO_SWAPS=$(ECO_RESULTS)/eco_swaps.tcl ECO_OUT_DB=$@.tmp \
	  $(RUN_OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_apply.log
	mv $@.tmp $@
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_swapped.odb $(FLOW_DRC_REPORT) flow/eco_route.tcl \
  $(ECO_RESULTS)/route_settings.txt
	@mkdir -p $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_IN_DB=$< ECO_BUFFER_MARGIN=$(ECO_BUFFER_MARGIN) ECO_ROUTE_DRC=$(ECO_REPORTS)/6_0_route_drc.rpt \
	  ECO_OUT_DB=$@.tmp $(ECO_ROUTE_ENV) \
	  $(RUN_OPENROAD) flow/eco_route.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_route.log
	mv $@.tmp $@
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
eco: $(ECO_RESULTS)/6_final.gds

# The ECO's check must stop a repair that resizes cells.
.PHONY: eco-test
eco-test:
	@mkdir -p $(FLOW_BUILD)/bad_eco
	@if ECO_IN_DB=$(FLOW_RESULTS)/6_final.odb ECO_IN_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  ECO_SWAPS=$(FLOW_BUILD)/bad_eco/eco_swaps.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SEQUENCE=sizeup,vt_swap FLOW_INPUTS=$(FLOW_INPUTS) \
	  TDMR_FLOW_SDC=$(FLOW_INPUTS)/constraints/flow.sdc \
	  $(RUN_OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/bad_eco/eco.log 2>&1; then \
	  echo "the ECO's check passed a repair that resized cells"; exit 1; fi
	@grep -q "FLW-1004" $(FLOW_BUILD)/bad_eco/eco.log || \
	  { echo "the ECO failed the resizing repair for another reason"; tail -n 5 $(FLOW_BUILD)/bad_eco/eco.log; exit 1; }
	@echo "the ECO's check stopped the resizing repair"

# The hold ECO must stop where an endpoint's setup slack cannot pay for the
# buffers that its hold asks for. A margin of 100 ps takes in the registers
# of the critical setup paths, whose hold slack is 40 to 70 ps.
.PHONY: eco-route-test
eco-route-test:
	@mkdir -p $(FLOW_BUILD)/bad_eco
	@if ECO_IN_DB=$(ECO_RESULTS)/6_0_swapped.odb ECO_BUFFER_MARGIN=100 \
	  ECO_ROUTE_DRC=$(FLOW_BUILD)/bad_eco/route_drc.rpt ECO_OUT_DB=$(FLOW_BUILD)/bad_eco/route.odb \
	  $(ECO_ROUTE_ENV) $(RUN_OPENROAD) flow/eco_route.tcl > $(FLOW_BUILD)/bad_eco/route.log 2>&1; then \
	  echo "the hold ECO passed buffers that setup cannot pay for"; exit 1; fi
	@grep -q "FLW-1025" $(FLOW_BUILD)/bad_eco/route.log || \
	  { echo "the hold ECO failed for another reason"; tail -n 5 $(FLOW_BUILD)/bad_eco/route.log; exit 1; }
	@echo "the hold ECO stopped buffers that setup cannot pay for"

# The files that sign-off reads: the synthesised netlist, the routed database
# after the ECO and its GDS.
LEVEL_DIR := build/tdmr_detector
layout: route
	$(ORFS) finish
	$(MAKE) --no-print-directory eco
	@mkdir -p $(LEVEL_DIR)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(LEVEL_DIR)/synth.v
	cp $(ECO_RESULTS)/6_final.odb $(LEVEL_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $(LEVEL_DIR)/final.gds

# Picture of a database for runs/ (make picture PICTURE_DB=...)
PICTURE_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
.PHONY: picture
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE=$(CURDIR)/runs/layout.png $(RUN_OPENROAD) -gui flow/picture.tcl

# Hand-off views of the routed database
include flow/views.mk

# Cells by unit and the branch-metric word's wires
include flow/floorplan_report.mk

# Own floorplan check, and its bad input
# The bad copy must fail for each planted fault, and for nothing else.
$(FLOW_REPORTS)/check_%.txt: $(FLOW_RESULTS)/%.odb flow/check_floorplan.tcl flow/config.mk
	@mkdir -p $(FLOW_REPORTS)
	CHECK_DB=$< $(RUN_OPENROAD) flow/check_floorplan.tcl | tee $@

check-floorplan: $(FLOW_REPORTS)/check_2_floorplan.txt $(FLOW_REPORTS)/check_3_3_place_gp.txt

check-floorplan-test:
	BAD_DIR=$(FLOW_BUILD)/bad PLACED_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  $(RUN_OPENROAD) tests/cases/floorplan_bad/make_bad_inputs.tcl
	@if CHECK_DB=$(FLOW_BUILD)/bad/placed.odb FLOW_CONFIG=$(FLOW_BUILD)/bad/config.mk \
	  $(RUN_OPENROAD) flow/check_floorplan.tcl > $(FLOW_BUILD)/bad/check.log 2>&1; then \
	  echo "check_floorplan passed the bad copy"; exit 1; \
	fi
	@while read -r fault; do \
	  grep -q -F "$$fault" $(FLOW_BUILD)/bad/check.log || \
	    { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@if [ $$(grep -c '^FAIL' $(FLOW_BUILD)/bad/check.log) -ne $$(wc -l < tests/cases/floorplan_bad/expected.txt) ]; then \
	  echo "check_floorplan failed for more than the planted faults:"; grep '^FAIL' $(FLOW_BUILD)/bad/check.log; exit 1; \
	fi
	@echo "check_floorplan rejected each planted fault"

# Scan shift simulation, and its bad input
# CI flushes the chains of the globally placed netlist, and make signoff those
# of the routed one.
SCAN_CHAINS  := $(FLOW_REPORTS)/scan_chains.txt
SCAN_NETLIST ?= $(FLOW_BUILD)/scan/3_3_place_gp.v

$(FLOW_BUILD)/scan/%.v: $(FLOW_RESULTS)/%.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(RUN_OPENROAD) tests/scan/write_netlist.tcl

.PHONY: check-scan check-scan-test
check-scan: $(SCAN_NETLIST)
	python3 tests/scan/run.py $(SCAN_NETLIST) $(SCAN_CHAINS) build/scan/check

check-scan-test: $(SCAN_NETLIST)
	@mkdir -p build/scan/bad
	python3 tests/cases/scan_bad/make_bad_netlist.py $(SCAN_NETLIST) $(SCAN_CHAINS) build/scan/bad/bad.v
	@if python3 tests/scan/run.py build/scan/bad/bad.v $(SCAN_CHAINS) build/scan/bad > build/scan/bad/check.log 2>&1; then \
	  echo "the scan check passed the bad netlist"; exit 1; fi
	@grep '^FAIL' build/scan/bad/check.log | cut -d: -f1 | diff - tests/cases/scan_bad/expected.txt || \
	  { echo "the scan check failed the bad netlist for other reasons:"; grep '^FAIL' build/scan/bad/check.log; exit 1; }
	@echo "the scan check rejected the bypassed flop and nothing else"

# CI: synthesis to global placement, then the placed design's checks
# The checks are mostly single-threaded, so four run side by side on two
# threads each.
flow-ci: flow-inputs
	$(ORFS) synth floorplan 3_3_place_gp
	$(MAKE) --no-print-directory -j4 --output-sync=target NUM_CORES=2 \
	  $(foreach mode,$(MODES),flow-check-$(mode)) check-floorplan check-floorplan-test \
	  check-scan check-scan-test

flow-check-%:
	MODE=$* $(RUN_OPENROAD) flow/flow_check.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# Tests and sign-off checks
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/tdmr_detector.toml
SIGNOFF_CORES  ?= 8
RTL_FILES      := rtl/tdmr_pkg.sv $(filter-out rtl/tdmr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: ci model-test function early four-state four-state-test

# Reference model and its generated cases
model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check tests/cases

# Bench on the RTL, with mutants and coverage
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/function

# Constraints and taps of the placed design
early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb \
	  -j $(SIGNOFF_CORES) --out build/signoff/early

# Four-state reset check, and its bad input
four-state:
	tests/four_state/run.sh rtl build/four_state/rtl

four-state-test:
	@rm -rf build/four_state/bad_rtl
	@mkdir -p build/four_state/bad_rtl
	@cp rtl/*.sv build/four_state/bad_rtl/
	@sed -i -f tests/cases/four_state_bad.sed build/four_state/bad_rtl/cfg_regs.sv
	@if cmp -s rtl/cfg_regs.sv build/four_state/bad_rtl/cfg_regs.sv; then \
	  echo "four_state_bad.sed no longer matches cfg_regs.sv"; exit 1; fi
	@if tests/four_state/run.sh build/four_state/bad_rtl build/four_state/bad; then \
	  echo "the four-state check passed a bad design"; exit 1; fi
	@echo "the four-state check rejected the bad design"

# Sign-off of the routed block
# make signoff builds the layout from the sources, runs the sign-off command on
# it, then the project's own checks of the final database and netlist and the
# hand-off views. Every step runs even when one before it failed, and the
# summary counts them.
FINAL_DB   := $(ECO_RESULTS)/6_final.odb
FINAL_SPEF := $(ECO_RESULTS)/6_final.spef
SIGNOFF_RECORD ?= --record

.PHONY: signoff signoff-run check-scan-final check-layout check-layout-test loop-paths \
  loop-paths-test

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

check-scan-final:
	python3 tests/scan/run.py $(ECO_RESULTS)/6_final.v $(FLOW_REPORTS)/scan_chains_cts.txt build/scan/final

# Own checks of the final database: SLVT share, pins, the floorplan check
# again, and the clock tree at the port registers at SS and FF
check-layout: $(FLOW_REPORTS)/check_6_final.txt $(FLOW_REPORTS)/slvt_share.txt \
  $(FLOW_REPORTS)/pins_final.txt $(FLOW_REPORTS)/port_clocks_SS.txt $(FLOW_REPORTS)/port_clocks_FF.txt

$(FLOW_REPORTS)/slvt_share.txt: $(FINAL_DB) flow/check_slvt.tcl
	@mkdir -p $(FLOW_REPORTS)
	CHECK_DB=$< $(RUN_OPENROAD) flow/check_slvt.tcl | tee $@

$(FLOW_REPORTS)/pins_final.txt: $(FINAL_DB) flow/check_pins.tcl flow/outline.tcl
	@mkdir -p $(FLOW_REPORTS)
	CHECK_DB=$< $(RUN_OPENROAD) flow/check_pins.tcl | tee $@

$(FLOW_REPORTS)/port_clocks_%.txt: $(FINAL_DB) $(FINAL_SPEF) flow/check_port_clocks.tcl flow/libs.tcl constraints/func.sdc
	@mkdir -p $(FLOW_REPORTS)
	CHECK_DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) CORNER=$* MODE=func \
	  $(RUN_OPENROAD) flow/check_port_clocks.tcl | tee $@

check-layout-test:
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) THREADS=$(NUM_CORES) \
	  tests/cases/layout_bad/run.sh $(FINAL_DB) $(FLOW_BUILD)/bad_layout

loop-paths:
	LOOP_DB=$(FINAL_DB) LOOP_SPEF=$(FINAL_SPEF) $(RUN_OPENROAD) flow/loop_paths.tcl \
	  | tee $(FLOW_REPORTS)/loop_paths.txt

# Clock arrival by sink group at SS, from the clock pin
.PHONY: clock-latency
# LATENCY_RUN names the run in the report's first line; the kit's Liberty
# warnings are left out, since they name install paths.
LATENCY_RUN ?= $(FINAL_DB)
clock-latency:
	{ echo "# Clock arrival in $(LATENCY_RUN) with the flow's SPEF, generated by make clock-latency (flow/clock_latency.tcl)"; \
	  LATENCY_CORNER=SS LATENCY_DB=$(FINAL_DB) LATENCY_SPEF=$(FINAL_SPEF) \
	  $(RUN_OPENROAD) flow/clock_latency.tcl | grep -v '^\[WARNING'; } | tee $(FLOW_REPORTS)/clock_latency.txt

# The loop report must reject the same database with each of its bad inputs
# (tests/cases/loop_bad).
loop-paths-test:
	OPENROAD=$(OPENROAD) THREADS=2 FLOW_HOME=$(FLOW_HOME) \
	  tests/cases/loop_bad/run.sh $(FINAL_DB) $(FINAL_SPEF) $(FLOW_BUILD)/bad_loop

# The hand-off views come first, since the sign-off run's rebuilt check reads
# them and check-layout shares the SLVT report with them. The other steps
# only read the final database and write files of their own, so they run
# side by side, each into its own log; the logs are printed in the order
# below once all have ended.
SIGNOFF_FIRST    := views
SIGNOFF_PARALLEL := signoff-run check-scan-final check-layout check-layout-test loop-paths \
  loop-paths-test eco-test eco-route-test four-state
SIGNOFF_STEPS    := $(SIGNOFF_FIRST) $(SIGNOFF_PARALLEL)
STEP_LOGS        := $(FLOW_BUILD)/signoff_steps
signoff: layout
	@mkdir -p $(FLOW_REPORTS)
	@MAKE="$(MAKE)" flow/signoff_steps.sh $(STEP_LOGS) "$(SIGNOFF_FIRST)" "$(SIGNOFF_PARALLEL)"

# The step runner must count a failing and a missing step as failed.
.PHONY: signoff-steps-test
signoff-steps-test:
	tests/cases/signoff_steps/run.sh build/signoff_steps_test

# The README's test command
CI_STEPS := model-test function four-state four-state-test views-test signoff-steps-test release-notes-test flow-ci early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Release bars and release notes
include flow/release.mk
