# Tool command lines for synthesis and layout

SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

# Synthesis
SYNTH_EFFORT ?= medium

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	env SYNTH_TOP=$(DESIGN) \
	    SYNTH_OUT_DIR=$(SYNTH_DIR) \
	    SYNTH_RTL_FILES="$(RTL_FILES)" \
	    SYNTH_SDC=$(SDC_FILE) \
	    SYNTH_SDC_DIR=/opt/signoff \
	    SYNTH_LIBS="$(SYNTH_LIBS)" \
	    SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	    SYNTH_MACRO_CELLS="$(MACRO_CELLS)" \
	    SYNTH_LEFS="$(SYNTH_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    THREADS=$(THREADS) \
	  $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1
endef

# Layout
# The stock flow runs with the router in place of OpenROAD. Its Makefile takes
# the netlist through SYNTH_NETLIST_FILES, and -o keeps it from synthesizing
# again, since our own stamps decide what is redone.
ORFS_RESULTS = $(ORFS_DIR)/results/asap7/$(DESIGN)/base
ORFS_LOGS = $(ORFS_DIR)/logs/asap7/$(DESIGN)/base
ORFS_REPORTS = $(ORFS_DIR)/reports/asap7/$(DESIGN)/base

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	FLOORPLAN_SETTINGS=$(abspath $(FLOORPLAN_SETTINGS)) \
	WORK_HOME=$(abspath $(ORFS_DIR)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(DESIGN).v) \
	FLOW_SDC_FILE=$(abspath $(SDC_FILE)) \
	-o $(abspath $(ORFS_RESULTS))/1_2_yosys.v \
	-o $(abspath $(ORFS_RESULTS))/1_2_yosys.sdc

define run_layout_floorplan
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan
endef

define run_layout_place
	$(ORFS_MAKE) do-place
	env RESULTS_DIR=$(abspath $(ORFS_RESULTS)) DESIGN_NAME=$(DESIGN) \
	  $(PNR_EXE) -exit flow/write_def.tcl > $(ORFS_LOGS)/3_6_write_def.log 2>&1
endef

