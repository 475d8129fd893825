# Hand-off views of the final database

VIEWS_DIR  ?= build/views
VIEWS_WORK := build/views/work
FINAL_DB   := $(ECO_RESULTS)/6_final.odb
SDC_VIEWS  := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(mode).sdc $(VIEWS_DIR)/$(mode)_resolved.sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/tdmr_detector,.lef _ss.lib _ff.lib .v .spef .gds) $(SDC_VIEWS)

.PHONY: views views-test

views: $(VIEW_FILES)

# LEF abstract, checked for the L
$(VIEWS_DIR)/tdmr_detector.lef: $(FINAL_DB) flow/views_lef.tcl flow/outline.tcl \
  flow/views_lef_check.py flow/config.mk
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$< VIEWS_LEF=$@ $(RUN_OPENROAD) flow/views_lef.tcl | tee $(VIEWS_WORK)/lef.log
	python3 flow/views_lef_check.py $@ flow/config.mk | tee $(VIEWS_WORK)/lef_check.txt

# Constraints of the timing models
# write_timing_model counts the driving cell of a clock port into every arc
# of the model (up to 30 ps at SS here), although the top drives the clock
# pin with its own tree. The models are therefore written from a copy of
# func.sdc that sets the driver on the data inputs only. func.sdc itself
# keeps the driver on every input, since the specification's limits require
# it in sign-off. The copy keeps the OCV derates, so the model's arcs
# already carry the block's 5%.
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $< > $@
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $@

# Timing models at SS and FF
# Each corner has a session of its own, because with both loaded the FF
# model gets the SS clock-to-output.
$(VIEWS_DIR)/tdmr_detector_ss.lib $(VIEWS_DIR)/tdmr_detector_ff.lib: $(VIEWS_DIR)/tdmr_detector_%.lib: \
  $(FINAL_DB) $(VIEWS_DIR)/tdmr_detector.spef $(VIEWS_WORK)/func_model.sdc \
  flow/views_liberty.tcl flow/libs.tcl
	@mkdir -p $(@D)
	VIEWS_CORNER=$$(echo $* | tr a-z A-Z) VIEWS_DB=$< VIEWS_SPEF=$(word 2,$^) \
	  VIEWS_SDC=$(word 3,$^) VIEWS_LIB=$@ $(RUN_OPENROAD) flow/views_liberty.tcl \
	  | tee $(VIEWS_WORK)/liberty_$*.log

# Netlist, SPEF, GDS and constraints
$(VIEWS_DIR)/tdmr_detector.v: $(FINAL_DB) flow/views_netlist.tcl flow/libs.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$< VIEWS_NETLIST=$@ $(RUN_OPENROAD) flow/views_netlist.tcl | tee $(VIEWS_WORK)/netlist.log

$(VIEWS_DIR)/tdmr_detector.spef: $(ECO_RESULTS)/6_final.spef $(FINAL_DB)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/tdmr_detector.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(foreach mode,$(MODES),$(VIEWS_DIR)/$(mode).sdc): $(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(foreach mode,$(MODES),$(VIEWS_DIR)/$(mode)_resolved.sdc): $(VIEWS_DIR)/%_resolved.sdc: \
  constraints/%.sdc $(FINAL_DB) $(VIEWS_DIR)/tdmr_detector.spef flow/views_sdc.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_MODE=$* VIEWS_DB=$(FINAL_DB) VIEWS_SPEF=$(VIEWS_DIR)/tdmr_detector.spef VIEWS_SDC_OUT=$@ \
	  $(RUN_OPENROAD) flow/views_sdc.tcl | tee $(VIEWS_WORK)/sdc_$*.log

# LEF check on its bad input
# The faulty abstract must fail for each planted fault and for nothing else,
# and the clean one written beside it must pass.
VIEWS_BAD := $(VIEWS_WORK)/bad
views-test:
	@mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views_bad/make_bad_lef.py flow/config.mk $(VIEWS_BAD)
	python3 flow/views_lef_check.py $(VIEWS_BAD)/good.lef flow/config.mk
	@if python3 flow/views_lef_check.py $(VIEWS_BAD)/bad.lef flow/config.mk > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "views_lef_check passed the faulty abstract"; exit 1; \
	fi
	@while read -r fault; do \
	  grep -q -F "$$fault" $(VIEWS_BAD)/check.log || \
	    { echo "views_lef_check missed: $$fault"; cat $(VIEWS_BAD)/check.log; exit 1; }; \
	done < tests/cases/views_bad/expected.txt
	@if [ $$(grep -c '^FAIL' $(VIEWS_BAD)/check.log) -ne $$(wc -l < tests/cases/views_bad/expected.txt) ]; then \
	  echo "views_lef_check failed for more than the planted faults:"; cat $(VIEWS_BAD)/check.log; exit 1; \
	fi
	@echo "views_lef_check rejected each planted fault"
