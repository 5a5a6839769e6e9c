# Layout settings of rebec_prs for the OpenROAD flow, by stage

FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
FLOORPLAN_SETTINGS ?= $(FLOW_DIR)/floorplan.mk
include $(FLOORPLAN_SETTINGS)

export DESIGN_NAME = rebec_prs
export PLATFORM = asap7

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform sets its own list after this file is read, so ours must override
# it. Flops, latches and clock gates stay LVT, and may still be sized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* \
  $(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) SDF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt) ICG*_ASAP7_75t_$(vt))

# Synthesis
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_SDC_FILE)

# Floorplan
export DIE_AREA = 0 0 $(FP_DIE_WIDTH) $(FP_DIE_HEIGHT)
export CORE_AREA = $(FP_DIE_MARGIN) $(FP_DIE_MARGIN) $(call fp_calc, $(FP_DIE_MARGIN) + $(FP_CORE_WIDTH)) $(call fp_calc, $(FP_DIE_MARGIN) + $(FP_CORE_HEIGHT))
export FP_WEST_WIDTH FP_CHANNEL_WIDTH FP_STREET_HEIGHT FP_EAST_WIDTH FP_PAIR_PITCH FP_HALO
export MACRO_ROWS_HALO_X = $(FP_HALO)
export MACRO_ROWS_HALO_Y = $(FP_HALO)
export MACRO_PLACE_HALO = $(FP_HALO) $(FP_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PIN_ORDER = $(FLOW_DIR)/pin_order.csv
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_macro_stacks.tcl
export BUFFER_STACK_STRIDE = 2
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export IO_PLACER_H = $(PIN_LAYER_HORIZONTAL)
export IO_PLACER_V = $(PIN_LAYER_VERTICAL)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The stock repair after the tree is skipped, because the port budgets must
# be read again against the built tree first (cts_repair.tcl).
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L -max_skew 30 -sink_clustering_enable \
  -repair_clock_nets $(PNR_CTS_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Registers of one clock gate spread over at most this width plus height (um)
export CLOCK_GATE_SPAN = 40
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 25
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# SRAM clock lead on the register mean at SS, at the tree stage (ps). The
# leads that the routed design has are in doc/plan.rst, section Clock trees.
export SRAM_CLOCK_LEAD = 75
# Setup slack (ps) kept at the SRAM inputs when the lead is taken from it
export SRAM_CLOCK_SETUP_RESERVE = 30
export CLOCK_TREE_SDC_FILES = $(FLOW_SDC_FILE) $(abspath $(FLOW_DIR)/../constraints/rebec_prs_scan.sdc)
export CLOCK_REPORT_TCL = $(abspath $(FLOW_DIR)/../scripts/clock_report.tcl)

# Hold is repaired once on global routes (grt_repair.tcl, in place of the
# stock repair there) and then on the routed wires, not at the tree stage.
# The margin after global route covers the estimate: with estimates from the
# extraction rules, 95% of the padded inputs sampled on release 1.0's
# database read no more than 3.7 ps better at FF than on the routed wires
# (runs/hold_padding.rst). The SRAMs' own 50 ps hold check is in their
# Liberty view, which serves both corners.
export HOLD_SLACK_MARGIN = 5
# Buffer for the hold misses that repair leaves (hold_mend.tcl), and the
# setup slack at SS (ps) that a load pin must have beyond the miss to take
# it: a BUFx3 and its wire take up to 30 ps there.
export HOLD_MEND_BUFFER = BUFx3_ASAP7_75t_R
export HOLD_MEND_SETUP_COST = 40
# Hold slack kept on the extracted wires of the routed design, the stage
# after detailed route (ps). Sign-off reads single hold ends at FF up to
# 4.9 ps worse than the flow's extraction, and three missed by 0.4 ps at a
# margin of 2 (doc/design_review.rst, H1).
export ROUTE_HOLD_MARGIN = 5

# Global and detailed route
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# Final stage
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The fakerams have no GDS of their own.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY = fakeram.*
