# Units and branch-metric wires of a placed or routed database

# FLOORPLAN_RUN names the run in the first line of each table. The wire table
# needs a routed database.
FLOORPLAN_DB     ?= $(FINAL_DB)
FLOORPLAN_RUN    ?= $(FLOORPLAN_DB)
FLOORPLAN_OUT    ?= runs
FLOORPLAN_UNITS  ?= u_bmu u_bm_store u_fwd u_warmup u_bwd u_alpha_store u_llr_unit u_nbr_delay \
  u_cfg_regs u_window_ctrl u_apb_if
BM_WORD_BANKS    ?= 0 1 2 3
BM_WORD_UNITS    ?= u_fwd u_warmup u_bwd u_llr_unit
FLOORPLAN_BAD    ?= $(FLOW_BUILD)/bad_floorplan_report

UNIT_PICTURE_ENV = UNITS_DB=$(FLOORPLAN_DB) UNITS_RUN='$(FLOORPLAN_RUN)'
BM_WORD_ENV      = WIRES_DB=$(FLOORPLAN_DB) WIRES_RUN='$(FLOORPLAN_RUN)'

.PHONY: floorplan-report unit-picture bm-word-wires floorplan-report-test

floorplan-report: unit-picture bm-word-wires

unit-picture:
	@mkdir -p $(FLOORPLAN_OUT)
	$(UNIT_PICTURE_ENV) UNITS_LIST='$(FLOORPLAN_UNITS)' \
	  UNITS_PICTURE=$(FLOORPLAN_OUT)/units.png UNITS_TABLE=$(FLOORPLAN_OUT)/units.txt \
	  $(RUN_OPENROAD) flow/unit_picture.tcl

bm-word-wires:
	@mkdir -p $(FLOORPLAN_OUT)
	$(BM_WORD_ENV) WIRES_BANKS='$(BM_WORD_BANKS)' WIRES_UNITS='$(BM_WORD_UNITS)' \
	  WIRES_TABLE=$(FLOORPLAN_OUT)/bm_word_wires.txt \
	  $(RUN_OPENROAD) flow/bm_word_wires.tcl

# Both scripts must stop on a unit or an SRAM bank that the database lacks.
floorplan-report-test:
	@mkdir -p $(FLOORPLAN_BAD)
	@if $(UNIT_PICTURE_ENV) UNITS_LIST='$(FLOORPLAN_UNITS) u_viterbi' \
	  UNITS_PICTURE=$(FLOORPLAN_BAD)/units.png UNITS_TABLE=$(FLOORPLAN_BAD)/units.txt \
	  $(RUN_OPENROAD) flow/unit_picture.tcl > $(FLOORPLAN_BAD)/units.log 2>&1; then \
	  echo "the unit picture passed a unit that is not in the database"; exit 1; fi
	@grep -q "FLW-1202.*u_viterbi" $(FLOORPLAN_BAD)/units.log || \
	  { echo "the unit picture failed for another reason"; tail -n 5 $(FLOORPLAN_BAD)/units.log; exit 1; }
	@if $(BM_WORD_ENV) WIRES_BANKS='$(BM_WORD_BANKS) 4' WIRES_UNITS='$(BM_WORD_UNITS)' \
	  WIRES_TABLE=$(FLOORPLAN_BAD)/bm_word_wires.txt \
	  $(RUN_OPENROAD) flow/bm_word_wires.tcl > $(FLOORPLAN_BAD)/bm_word.log 2>&1; then \
	  echo "the word wire table passed an SRAM bank that is not in the database"; exit 1; fi
	@grep -q "FLW-1211.*bank 4" $(FLOORPLAN_BAD)/bm_word.log || \
	  { echo "the word wire table failed for another reason"; tail -n 5 $(FLOORPLAN_BAD)/bm_word.log; exit 1; }
	@echo "the floorplan report rejected the missing unit and the missing SRAM bank"
