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
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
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
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1
