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

# Repair effort and the price of area against period. The block has room
# (regions under 55% at placement), so repair may spend area on slack.
PNR_EFFORT ?= high
PNR_AREA_PER_PERIOD ?= 20

# From the clock tree on, estimates come from laypnr's extraction rules
# (hooks/parasitics.tcl); floorplan and placement keep the platform's values.
# Hold repair after global route pads only the ends that miss the margin
# (-hold_missed_only). See runs/hold_padding.rst.
PNR_PARASITICS_TCL := $(abspath tools/hooks/parasitics.tcl)
HOLD_REPAIR_ARGS ?= -hold_missed_only
ORFS_TREE_ENV = LAYER_PARASITICS_FILE=$(PNR_PARASITICS_TCL)

# The tree builder's own options, appended to CTS_ARGS (flow/config.mk).
# Clock gates are copied out to their sink clusters, so that no gated branch
# spans the die, and the leaves aim at a 60 ps slew at the registers, which
# takes a level out of the tree (runs/clock_tree.rst).
PNR_CTS_ARGS ?= -clone_clock_gates -max_slew 60

ORFS_MAKE = env PNR_EFFORT=$(PNR_EFFORT) PNR_AREA_PER_PERIOD=$(PNR_AREA_PER_PERIOD) \
	PNR_CTS_ARGS="$(PNR_CTS_ARGS)" \
	HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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
	$(call write_layout_def,3_place,3_6_write_def)
endef

# A stage's database as DEF beside it. $(1) is the stage, $(2) the log's name.
define write_layout_def
	env RESULTS_DIR=$(abspath $(ORFS_RESULTS)) DEF_STAGE=$(1) \
	  $(PNR_EXE) -exit flow/write_def.tcl > $(ORFS_LOGS)/$(2).log 2>&1 \
	  || { tail -n 20 $(ORFS_LOGS)/$(2).log; exit 1; }
endef

# Equivalence check
# laypnr writes the placed netlist and its copy for the check, gatesyn writes
# the RTL reference, and eqcheck compares them with the synthesis stages as
# hints. Targets of the tool's own name stand for the neutral ones.
EQ_EXE ?= /usr/local/bin/eqcheck
EQ_BUDGET_S ?= 1800

define write_equivalence_netlist
	mkdir -p $(EQ_DIR)/in
	env NETLIST_DB=$(abspath $(EQ_DB)) \
	    NETLIST_OUT=$(abspath $(basename $(EQ_DB))).v \
	    NETLIST_COPY=$(abspath $(EQ_NETLIST)) \
	    NETLIST_REMOVED_PORTS="$(EQ_REMOVED_OUTPUTS)" \
	    NETLIST_SCAN_SOURCE='$(EQ_SCAN_SOURCE)' \
	  $(PNR_EXE) -exit flow/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/write_netlist.log; exit 1; }
	@grep 'netlist copy:' $(EQ_DIR)/write_netlist.log
endef

define write_equivalence_reference
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
	    $(addprefix --blackbox ,$(MACRO_CELLS)) $(addprefix --remove-port ,$(EQ_REMOVED_OUTPUTS)) \
	    --threads $(THREADS) --findings $(EQ_DIR)/in/reference.findings \
	    -o $(EQ_REFERENCE) $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
endef

# $(1) is the netlist copy's name under $(EQ_DIR)/in, $(2) equal or different.
define run_equivalence
	env EQ_EXE=$(EQ_EXE) EQ_DIR=$(EQ_DIR) EQ_TOP=$(DESIGN) \
	    EQ_LIBERTY="$(abspath $(SYNTH_LIBS) $(MACRO_LIBS))" \
	    EQ_CLOCKS="$(EQ_CLOCKS)" EQ_HELD="$(EQ_HELD_INPUTS)" \
	    EQ_STAGES=$(abspath $(SYNTH_DIR))/stages \
	    EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(THREADS) \
	  bash tools/eqcheck.sh $(1) $(2)
endef

.PHONY: eqcheck eqcheck-bad
eqcheck: equivalence
eqcheck-bad: equivalence-bad

# Clock tree, routing and the final stage
define run_layout_cts
	env $(ORFS_TREE_ENV) $(ORFS_MAKE) do-cts
endef

define run_layout_global_route
	env $(ORFS_TREE_ENV) $(ORFS_MAKE) do-5_1_grt
endef

# Detailed route. Its database is kept as 5_2_drt.odb, since the hold stage
# after it writes 5_2_route.odb, which the filler step reads.
define run_layout_route
	env $(ORFS_TREE_ENV) $(ORFS_MAKE) do-5_2_route
	cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_2_drt.odb
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(ORFS_REPORTS)/5_2_drt_drc.rpt
endef

# Hold on the routed wires: laypnr's repair_routed_timing in the stock
# flow's session (hooks/route_hold.tcl), then fillers
define run_layout_route_hold
	rm -f $(ORFS_RESULTS)/5_2_route.odb
	env $(ORFS_TREE_ENV) $(ORFS_MAKE) run RUN_SCRIPT=$(abspath tools/hooks/route_hold.tcl) RUN_LOG_NAME_STEM=5_2_1_route_hold > /dev/null
	@test -f $(ORFS_RESULTS)/5_2_route.odb || { tail -n 30 $(ORFS_LOGS)/5_2_1_route_hold.log; echo "route hold: no database written"; exit 1; }
	@grep -A5 '^5_2_route_hold:' $(ORFS_LOGS)/5_2_1_route_hold.log
	@grep '^hold margin of route_hold:' $(ORFS_LOGS)/5_2_1_route_hold.log \
	  || { echo "route hold: no margin summary in the log"; exit 1; }
	env $(ORFS_TREE_ENV) $(ORFS_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
endef

# The flow's own targets merge the GDS with KLayout.
define run_layout_final
	env $(ORFS_TREE_ENV) $(ORFS_MAKE) do-finish do-gds
endef

# Placed timing with the installed and the updated kit
define run_kit_timing
	env KIT_DB=$(abspath $(KIT_DB)) KIT_SDC=$(abspath $(SDC_FILE)) \
	    KIT_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" \
	    KIT_SET_RC=$(PLATFORM_DIR)/setRC.tcl KIT_UPDATED_SET_RC=$(abspath $(KIT_PLATFORM))/setRC.tcl \
	    KIT_DONT_USE=$(abspath $(KIT_PLATFORM))/dont_use.txt \
	    KIT_REPORT=$(abspath $(KIT_DIR))/kit_timing.rpt KIT_THREADS=$(THREADS) KIT_MARGIN=$(KIT_MARGIN) \
	  $(PNR_EXE) -no_splash -exit scripts/kit_timing.tcl > $(KIT_DIR)/kit_timing.log 2>&1 \
	  || { tail -n 20 $(KIT_DIR)/kit_timing.log; exit 1; }
	@cat $(KIT_DIR)/kit_timing.rpt
endef

# Simulation of the project's own checks
# poppy runs in four states, so a register that no reset reaches stays X.
# $(1) is the file list, $(2) the top module and $(3) the log.
SIM_EXE ?= /usr/local/bin/poppy
CHECK_SEED ?= 1
CHECK_THREADS ?= 4

define run_check_sim
	$(SIM_EXE) sim -f $(1) --top $(2) --seed $(CHECK_SEED) --timescale 1ns/1ps \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(3) 2>&1
endef

# The kit's cell models carry zero delays and timing checks that only make
# noise at zero delay, so paths and checks are off.
define run_check_netlist_sim
	$(SIM_EXE) sim -f $(1) --top $(2) --seed $(CHECK_SEED) -nospecify \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(3) 2>&1
endef

# Whole netlist of a layout stage for the scan shift check. The script also
# writes the copy for the equivalence check, which this check leaves unused.
define write_scan_netlist
	mkdir -p $(SCAN_SHIFT_DIR)
	env NETLIST_DB=$(abspath $(SCAN_SHIFT_DB)) \
	    NETLIST_OUT=$(abspath $(SCAN_SHIFT_NETLIST)) \
	    NETLIST_COPY=$(abspath $(SCAN_SHIFT_DIR))/equivalence_copy.v \
	    NETLIST_REMOVED_PORTS=test_so \
	    NETLIST_SCAN_SOURCE='test_si[0]' \
	  $(PNR_EXE) -exit flow/write_netlist.tcl > $(SCAN_SHIFT_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_SHIFT_DIR)/write_netlist.log; exit 1; }
	@grep 'netlist copy:' $(SCAN_SHIFT_DIR)/write_netlist.log
endef

# Routed design against the CI targets. $(1) is the database, $(2) the
# routed hold stage's log and $(3) the global route log, by default the
# build's own.
define run_route_check
	env CHECK_DB=$(abspath $(1)) CHECK_DRC=$(abspath $(ORFS_REPORTS))/5_route_drc.rpt \
	    CHECK_GRT_LOG=$(abspath $(or $(3),$(ORFS_LOGS)/5_1_grt.log)) \
	    CHECK_ROUTE_HOLD_LOG=$(abspath $(or $(2),$(ORFS_LOGS)/5_2_1_route_hold.log)) CHECK_CONFIG=$(abspath flow/config.mk) \
	    CHECK_TIMING=$(abspath $(ORFS_REPORTS))/6_final_timing.rpt CHECK_PENDING=signoff/pending \
	  $(PNR_EXE) -exit scripts/check_route.tcl
endef

# $(1) is the routed database, $(2) the net and $(3) the copy.
define run_unroute
	env UNROUTE_DB=$(abspath $(1)) UNROUTE_NET='$(2)' UNROUTE_OUT=$(abspath $(3)) \
	  $(PNR_EXE) -exit scripts/unroute_net.tcl
endef

# Hand-off views
# The abstract and the netlist come from one session. Each corner's
# parasitics and timing model, and each mode's constraints, come from a
# session of their own, since a session with several corners loaded gives
# every model the slow clock-to-output. $(1) is the corner or the mode.
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

define write_handoff_abstract
	env HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_LEF=$(abspath $(HANDOFF_DIR))/$(DESIGN).lef \
	    HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/$(DESIGN).v \
	  $(PNR_EXE) -exit flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/abstract.log; rm -f $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v; exit 1; }
endef

define write_handoff_spef
	env HANDOFF_THREADS=$(THREADS) HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_RULES=$(abspath $(HANDOFF_RULES_$(1))) \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN)_$(1).spef \
	  $(PNR_EXE) -exit flow/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/spef_$(1).log; rm -f $(HANDOFF_DIR)/$(DESIGN)_$(1).spef; exit 1; }
endef

define write_handoff_sdc
	env HANDOFF_THREADS=$(THREADS) HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_LIBS="$(call handoff_libs,slow)" \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN)_slow.spef HANDOFF_MODE=$(1) \
	    HANDOFF_SDC_FILES="$(abspath $(HANDOFF_SDC_FILES))" HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/$(DESIGN)_$(1).sdc \
	  $(PNR_EXE) -exit flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/sdc_$(1).log; rm -f $(HANDOFF_DIR)/$(DESIGN)_$(1).sdc; exit 1; }
endef

define write_handoff_timing_model
	env HANDOFF_THREADS=$(THREADS) HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_LIBS="$(call handoff_libs,$(1))" \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/$(DESIGN)_$(1).spef HANDOFF_SDC=$(abspath $(HANDOFF_MODEL_SDC)) \
	    HANDOFF_LIBRARY=$(DESIGN)_$(1) HANDOFF_CELL=$(DESIGN) HANDOFF_LIB=$(abspath $(HANDOFF_DIR))/$(DESIGN)_$(1).lib \
	  $(PNR_EXE) -exit flow/handoff_timing_model.tcl > $(HANDOFF_LOGS)/lib_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/lib_$(1).log; rm -f $(HANDOFF_DIR)/$(DESIGN)_$(1).lib; exit 1; }
endef

# Kit update ECO
# $(1) is the step's settings as environment assignments, $(2) its script and
# $(3) its log.
# laypnr's options for the ECO's repairs (eco/repair.tcl): cells stay where
# they are, and logic is neither rebuilt nor stripped of buffers, so that the
# change stays small and the netlist keeps its registers and gates for the
# equivalence check. Hold repair also pads only the ends that miss.
ECO_REPAIR_OPTIONS := -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap -copy_registers off
ECO_SETUP_OPTIONS := -skip_buffer_removal
ECO_HOLD_OPTIONS := $(HOLD_REPAIR_ARGS)

define run_eco_step
	@echo "$(notdir $(PNR_EXE)) $(2) > $(3)"
	@env $(1) $(PNR_EXE) -no_splash -exit $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
	@grep -E '^ECO |^(slow|fast) +(setup|hold) ' $(3)
endef

# The flow's own target merges the ECO's DEF into the GDS with KLayout, in the
# ECO's folder.
define run_eco_gds
	mkdir -p $(1)/logs $(1)/objects $(1)/reports
	$(ORFS_MAKE) RESULTS_DIR=$(abspath $(1)) OBJECTS_DIR=$(abspath $(1))/objects \
	  LOG_DIR=$(abspath $(1))/logs REPORTS_DIR=$(abspath $(1))/reports do-gds
endef

# ECO database against the CI targets of a routed design. $(1) is the
# database and $(2) the folder of its router and timing reports.
define run_eco_route_check
	env CHECK_DB=$(abspath $(1)) CHECK_DRC=$(abspath $(2))/4_final_drc.rpt \
	    CHECK_TIMING=$(abspath $(2))/4_final_timing.rpt CHECK_PENDING=signoff/pending \
	  $(PNR_EXE) -exit scripts/check_route.tcl
endef

# Hold paths of the padded inputs under one parasitic model. $(1) is the
# model, $(2) the database, $(3) its parasitics or nothing, $(4) the rows.
define run_hold_diagnosis
	env DIAG_MODEL=$(1) DIAG_DB=$(abspath $(2)) DIAG_SPEF=$(if $(3),$(abspath $(3))) DIAG_SDC=$(abspath $(DIAG_SDC)) \
	    DIAG_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DIAG_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	    DIAG_RULES_TCL=$(PNR_PARASITICS_TCL) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    DIAG_SLOW_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" DIAG_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MACRO_LIBS)" \
	    DIAG_SAMPLE=$(DIAG_SAMPLE) DIAG_EXTRA='$(DIAG_EXTRA)' DIAG_OUT=$(abspath $(4)) \
	    DIAG_CLOCK_REPORT=$(abspath scripts/clock_report.tcl) DIAG_THREADS=$(DIAG_THREADS) \
	  $(PNR_EXE) -no_splash -exit scripts/hold_diagnosis.tcl > $(4).log 2>&1 \
	  || { tail -n 20 $(4).log; exit 1; }
endef

# Hold buffers of a layout by cause. $(1) is the database, $(2) its SPEF or
# nothing, $(3) its SDC and $(4) the report.

define run_hold_count
	env HOLD_DB=$(abspath $(1)) HOLD_SPEF=$(if $(2),$(abspath $(2))) HOLD_SDC=$(abspath $(3)) \
	    HOLD_SLOW_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" HOLD_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MACRO_LIBS)" \
	    HOLD_REPORT=$(abspath $(4)) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_THREADS=$(THREADS) \
	  $(PNR_EXE) -no_splash -exit scripts/hold_buffers.tcl
endef
