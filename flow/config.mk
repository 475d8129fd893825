# tdmr_detector on ASAP7, OpenROAD-flow-scripts design configuration

export PLATFORM        = asap7
export DESIGN_NAME     = tdmr_detector
export DESIGN_NICKNAME = tdmr_detector

# Folders
# The flow reads copies of the sources and hooks that the project Makefile
# refreshes only when their content changes, because ORFS decides by file date.
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_INPUTS ?= $(PROJECT_ROOT)/build/flow/inputs
export WORK_HOME   ?= $(PROJECT_ROOT)/build/flow/orfs
export FLOW_VARIANT ?= base
FLOW_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

# Sources
RTL_FILES := rtl/tdmr_pkg.sv $(filter-out rtl/tdmr_pkg.sv,$(sort $(patsubst $(PROJECT_ROOT)/%,%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))))
export VERILOG_FILES = $(addprefix $(FLOW_INPUTS)/,$(RTL_FILES))
# The flow's SDC is func.sdc with scan_en left free (constraints/flow.sdc).
# ORFS unsets SDC_FILE after synthesis, so the clock tree hook reads it under
# a name of its own.
export SDC_FILE      = $(FLOW_INPUTS)/constraints/flow.sdc
export TDMR_FLOW_SDC = $(FLOW_INPUTS)/constraints/flow.sdc

# Macros
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# The regfile ships no layout.
export GDS_ALLOW_EMPTY  = fake.*

# Corners
# Synthesis maps at SS. Repair sees SS and FF together, and the macros, which
# have a typical view only, are read into both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT            = LVT SLVT
# The stock adder map (FAx1, HAxp5) and Yosys's generic ABC pass make slow
# carry chains on ASAP7, and the state-metric loops are carry chains.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Floorplan
# The L of 1.6:1 with the notch at the top right, sized by flow/unit_cells.tcl
# for 54% from the synthesised cell area (scan flops included) and the
# macros. The core keeps 1.08 um from every edge, the notch edges included.
export DIE_AREA  = 0 0 261.792 0 261.792 81.810 157.086 81.810 157.086 163.620 0 163.620
export CORE_AREA = 1.080 1.080 260.712 1.080 260.712 80.730 156.006 80.730 156.006 162.540 1.080 162.540
export FOOTPRINT_TCL       = $(FLOW_INPUTS)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_INPUTS)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_INPUTS)/flow/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_INPUTS)/flow/pdn.tcl

# Placement
# Routability mode ran eight rounds without reaching its congestion target,
# kept the least congested one, and that placement routed without overflow.
# It is left out to save the rounds.
export PLACE_DENSITY          = 0.68
export GPL_ROUTABILITY_DRIVEN = 0
# Scan chains are stitched by placement once global placement is done, and
# their order is written beside the reports.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_INPUTS)/flow/scan_stitch.tcl
export SCAN_CHAIN_FILE        = $(PROJECT_ROOT)/build/flow/reports/scan_chains.txt
# After the tree, flow/scan_restitch.tcl orders each chain by clock arrival
# and writes the new order here.
export SCAN_CHAIN_FILE_CTS    = $(PROJECT_ROOT)/build/flow/reports/scan_chains_cts.txt

# Timing repair
# Repair sees SS and FF together. The margins cover the difference between
# the flow's parasitics and sign-off's extraction. With a setup margin of
# 10 ps the second layout missed setup by 22.7 ps at SS with the extracted
# wires, so the margin is 25 ps.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN  = 15
# Slew is repaired to 20% under the limit of 320 ps, since routed wires are
# longer than the estimates: the second layout, repaired to the limit itself,
# ended with 45 to 52 pins over it, the worst at 356 ps.
export SLEW_MARGIN = 20

# Clock tree
# flow/cts_pre.tcl builds the clk trunk from the west pin to the middle of the
# lower bar and holds the SRAM clock pins off the tree; flow/cts_post.tcl
# hangs them on the register tree, reads the SDC again with the tree built and
# repairs timing. LVT buffers only.
export PRE_CTS_TCL            = $(FLOW_INPUTS)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_INPUTS)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Each branch-metric and forward-metric SRAM is clocked this much (ps, SS)
# ahead of the median register that drives its inputs (flow/cts_post.tcl).
# Clocked 90 to 160 ps after those registers, as in the third layout, their
# 50 ps hold needed seven buffers on each write-data input; their write
# paths had 232 ps or more of setup slack at SS.
export SRAM_CLOCK_LEAD        = 20
# Each SRAM's clock comes from a tree net through a chain of buffers at most
# this far apart (um), with at most this many buffers beyond those that the
# distance needs; a SRAM clocked further than the tolerance (ps) from its
# target is reported (flow/sram_clocks.tcl).
export SRAM_TAP_RADIUS        = 40
export SRAM_TAP_MAX_DELAYS    = 8
export SRAM_TAP_TOLERANCE     = 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global-route hooks (flow/grt_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_INPUTS)/flow/grt_pre.tcl
# With less of M2 and M3 the router needed 30 rounds, then took the
# non-default rule off one clock net and needed 30 more to clear the
# overflow; another run stopped with 15 overflowing edges after the stock 30
# rounds. At the stock capacity 6 rounds served; the 60 leave room.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
# The stage's repair leaves every hold endpoint at its margin on the global
# route's estimate. In the third layout the worst of them, a scan input at
# +15.0 ps after that repair, came out at +1.2 ps at FF once routed and
# extracted, so this stage repairs hold with a wider margin (ps) than the
# tree's stage does (flow/grt_pre.tcl). A margin of 30 ps put 7,347
# endpoints under repair, nearly one for each scan flop, and the repair had
# reached +8.7 ps after 80 rounds when it was stopped.
export GRT_HOLD_SLACK_MARGIN = 20
# Scan hops across clock gates or units, and the SRAMs' inputs, are repaired
# to this much more (ps); see flow/grt_pre.tcl.
export GRT_CROSS_HOP_HOLD_EXTRA = 10

# Detailed routing
# On the second layout the router took 4.5 hours to reach 98 violations in
# six passes and the seventh pass was slower than the sixth, so it stops after
# six passes. The violations left are reported by the flow and sign-off, and
# the scripted ECO stage reroutes round them.
export DETAILED_ROUTE_END_ITERATION = 6

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# and the notch's system obstructions stop the flow's clean-up before the
# final DEF (flow/final_pre.tcl).
export PRE_FINAL_REPORT_TCL = $(FLOW_INPUTS)/flow/final_pre.tcl

# Reports
# The project's own timing and floorplan reports replace the stock metrics,
# which cost about a minute a stage at this size.
export SKIP_REPORT_METRICS = 1

# Stage inputs that ORFS does not track
# Each stage's settings are written to a file that changes only with them, so
# that a changed setting reruns its stage and the ones after it.
# ORFS expands every variable once for its issue report, so the macro does
# nothing without a stage name.
define stage_settings
$(if $(1),$(shell mkdir -p $(FLOW_INPUTS) && \
  echo '$(foreach name,$(2),$(name)=$($(name)))' > $(FLOW_INPUTS)/$(1).new && \
  { cmp -s $(FLOW_INPUTS)/$(1).new $(FLOW_INPUTS)/$(1).settings || \
    mv $(FLOW_INPUTS)/$(1).new $(FLOW_INPUTS)/$(1).settings; }))
endef
$(call stage_settings,synth,SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE \
  ASAP7_USE_VT CORNER ADDER_MAP_FILE SYNTH_ARGS DONT_USE_CELLS ADDITIONAL_LIBS)
$(call stage_settings,floorplan,DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CORNERS)
$(call stage_settings,place,PLACE_DENSITY GPL_ROUTABILITY_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLEW_MARGIN)

$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil: $(FLOW_INPUTS)/synth.settings
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_INPUTS)/floorplan.settings \
  $(FLOW_INPUTS)/flow/outline.tcl $(FLOW_INPUTS)/flow/pins.tcl $(FLOW_INPUTS)/flow/scan_swap.tcl
$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_INPUTS)/flow/outline.tcl
$(call stage_settings,cts,SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SKIP_CTS_REPAIR_TIMING CTS_BUF_LIST \
  SRAM_CLOCK_LEAD SRAM_TAP_RADIUS SRAM_TAP_MAX_DELAYS SRAM_TAP_TOLERANCE)
$(call stage_settings,grt,GLOBAL_ROUTE_ARGS SLEW_MARGIN GRT_HOLD_SLACK_MARGIN GRT_CROSS_HOP_HOLD_EXTRA)
$(call stage_settings,route,DETAILED_ROUTE_END_ITERATION)
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_INPUTS)/place.settings $(FLOW_INPUTS)/flow/scan_stitch.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_INPUTS)/cts.settings \
  $(FLOW_INPUTS)/flow/cts_pre.tcl $(FLOW_INPUTS)/flow/cts_post.tcl $(FLOW_INPUTS)/flow/sram_clocks.tcl \
  $(FLOW_INPUTS)/flow/scan_restitch.tcl \
  $(FLOW_INPUTS)/flow/port_clocks.tcl $(FLOW_INPUTS)/flow/outline.tcl
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_INPUTS)/grt.settings $(FLOW_INPUTS)/flow/grt_pre.tcl
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_INPUTS)/route.settings
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(FLOW_INPUTS)/flow/final_pre.tcl $(FLOW_INPUTS)/flow/layer_rc.tcl
