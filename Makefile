# Rebec-PRS build

DESIGN := rebec_prs
# The layout's results depend on the thread count, so CI, make signoff and
# every recorded run build at this one count.
FLOW_THREADS := 8
THREADS ?= $(FLOW_THREADS)
.DEFAULT_GOAL := all
BUILD_DIR ?= build/flow

DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SDC_FILE ?= constraints/$(DESIGN).sdc

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

SYNTH_DIR := $(BUILD_DIR)/synth
ORFS_DIR := $(BUILD_DIR)/orfs
STAMP_DIR := $(BUILD_DIR)/stamps
CHECK_DIR := $(BUILD_DIR)/check

FLOORPLAN_SETTINGS ?= flow/floorplan.mk
include $(FLOORPLAN_SETTINGS)

# Synthesis settings
# LVT comes first and the flops and clock gates are LVT only.
SYNTH_VTS := LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIBS := $(filter-out %_250407.lib.gz,$(SYNTH_LIBS))
MACRO_CELLS := fakeram_256x128 fakeram7_128x64
MACRO_LIBS := $(foreach cell,$(MACRO_CELLS),$(LIB_DIR)/$(cell).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* \
	$(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt) ICG*_ASAP7_75t_$(vt))
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L

include tools/tools.mk
include tools/diagnosis.mk

# Content stamps
# A stage's stamp is rewritten only when the hash of its inputs changes, so a
# stage is redone on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(1) > $@.files
	@{ printf '%s\n' $(2); cat $@.files; } | sha256sum > $@.new
	@rm $@.files
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

define stage_start
	@mkdir -p $(BUILD_DIR) && date +%s > $(BUILD_DIR)/.$(1)_start
endef

define stage_end
	@echo "$(1) $$(( $$(date +%s) - $$(cat $(BUILD_DIR)/.$(1)_start) )) s at $(THREADS) threads" >> $(BUILD_DIR)/stage_times.txt
endef

.PHONY: all flow synth floorplan place floorplan-sizes placement-growth placement-growth-bad check-floorplan check-floorplan-bad check-pins check-pins-bad \
	early equivalence equivalence-bad cts grt route route-hold final check-route check-route-bad check-scan check-scan-bad \
	clean FORCE

all: flow
flow: place
synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(ORFS_RESULTS)/2_floorplan.def
place: $(ORFS_RESULTS)/3_place.def

# Synthesis
$(STAMP_DIR)/synth: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_LIBS) $(MACRO_CELLS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_EFFORT))

$(SYNTH_DIR)/$(DESIGN).v: $(STAMP_DIR)/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) has no list under files"; exit 1; }
	$(call stage_start,synthesis)
	$(run_synthesis)
	$(call stage_end,synthesis)

# Floorplan, scan swap, pins and power grid
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(DESIGN).v $(SDC_FILE) flow/config.mk $(FLOORPLAN_SETTINGS) \
	flow/dont_use.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pin_order.csv flow/pdn.tcl flow/pdn_macro_stacks.tcl tools/tools.mk

$(STAMP_DIR)/floorplan: $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOW_HOME))

$(ORFS_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call stage_start,floorplan)
	$(run_layout_floorplan)
	$(call stage_end,floorplan)

$(ORFS_RESULTS)/2_floorplan.def: $(ORFS_RESULTS)/2_floorplan.odb flow/write_def.tcl
	$(call write_layout_def,2_floorplan,2_5_write_def)

# Placement with setup repair
PLACE_INPUTS := $(ORFS_RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl \
	flow/write_def.tcl tools/tools.mk

$(STAMP_DIR)/place: $(ORFS_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(FLOW_HOME))

$(ORFS_RESULTS)/3_place.def: $(STAMP_DIR)/place
	$(call stage_start,place)
	$(run_layout_place)
	$(call stage_end,place)

# Floorplan sizes from the synthesized netlist
floorplan-sizes: $(SYNTH_DIR)/$(DESIGN).v
	env SIZE_NETLIST=$< SIZE_TOP=$(DESIGN) SIZE_SETTINGS=$(FLOORPLAN_SETTINGS) SIZE_LEFS="$(SYNTH_LEFS)" \
	    FP_CHANNEL_CELLS='$(FP_CHANNEL_CELLS)' FP_STREET_CELLS='$(FP_STREET_CELLS)' FP_EAST_CELLS='$(FP_EAST_CELLS)' \
	  openroad -no_splash -no_init -exit scripts/size_floorplan.tcl

# Growth of the cell area from synthesis to placement, measured on the placed
# design and written into the floorplan settings. The settings are an input
# of the floorplan, so the layout is redone when the figure changes.
GROWTH_ARGS = $(addprefix --lef ,$(SYNTH_LEFS)) $(addprefix --macro ,$(MACRO_CELLS)) --netlist $(SYNTH_DIR)/$(DESIGN).v

placement-growth: $(ORFS_RESULTS)/3_place.def
	python3 scripts/placement_growth.py $(GROWTH_ARGS) --def $< --settings $(FLOORPLAN_SETTINGS)

# The same measurement on a copy of the placed design cut off inside its
# components, which must fail and leave the settings as they are.
placement-growth-bad: $(ORFS_RESULTS)/3_place.def
	@mkdir -p $(CHECK_DIR)
	awk '/^END COMPONENTS/ { exit } { print } /^COMPONENTS/ { count = 0 } /^ *- / && ++count == 1000 { print "END COMPONENTS" ; exit }' $< > $(CHECK_DIR)/cut_components.def
	@cp $(FLOORPLAN_SETTINGS) $(CHECK_DIR)/growth_settings.mk
	@if python3 scripts/placement_growth.py $(GROWTH_ARGS) --def $(CHECK_DIR)/cut_components.def \
	    --settings $(CHECK_DIR)/growth_settings.mk > $(CHECK_DIR)/growth_bad.log 2>&1; then \
	  cat $(CHECK_DIR)/growth_bad.log; echo "placement-growth-bad: the measurement passed a cut design"; exit 1; \
	elif grep '^placement growth: .*COMPONENTS declares' $(CHECK_DIR)/growth_bad.log && cmp -s $(FLOORPLAN_SETTINGS) $(CHECK_DIR)/growth_settings.mk; then \
	  echo "placement-growth-bad: the measurement failed on the cut design, as it must"; \
	else \
	  cat $(CHECK_DIR)/growth_bad.log; echo "placement-growth-bad: the measurement failed for another reason"; exit 1; \
	fi

# Floorplan and scan targets of the placed design
# The regions are sized at FP_REGION_DENSITY and checked at this bound, set
# from the routed design (doc/plan.rst, Floorplan).
FP_DENSITY_BOUND := 0.60
CHECK_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CONFIG=flow/config.mk CHECK_PENDING=signoff/pending \
	FP_SYNTH_CELL_AREA=$(FP_SYNTH_CELL_AREA) FP_UTILIZATION=$(FP_UTILIZATION) \
	FP_DENSITY_BOUND=$(FP_DENSITY_BOUND) FP_HALO=$(FP_HALO) FP_WEST_WIDTH=$(FP_WEST_WIDTH) FP_ASPECT=$(FP_ASPECT) FP_PAIR_PITCH=$(FP_PAIR_PITCH)

check-floorplan: $(ORFS_RESULTS)/3_place.def
	$(CHECK_ENV) CHECK_DEF=$< openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# The same check on two broken copies, which must each fail: one buffer turned
# from its orientation, and the die cut to the earlier 1.487:1 outline. Then
# the placed design against a rail feed limit of 1 um, and its regions at a
# bound of 0.55 with no pending list, which must fail too.
check-floorplan-bad: $(ORFS_RESULTS)/3_place.def
	@mkdir -p $(CHECK_DIR)
	sed -E '0,/(fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/s//\1 N ;/' $< > $(CHECK_DIR)/turned_buffer.def
	sed -E 's/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;/DIEAREA ( 0 0 ) ( 310770 208980 ) ;/' $< > $(CHECK_DIR)/narrow_die.def
	@for bad in turned_buffer narrow_die; do \
	  if $(CHECK_ENV) CHECK_DEF=$(CHECK_DIR)/$$bad.def openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/$$bad.log; then \
	    echo "check-floorplan-bad: the check passed $$bad.def"; exit 1; \
	  fi; \
	  grep '^FAIL' $(CHECK_DIR)/$$bad.log; \
	  echo "check-floorplan-bad: the check failed on $$bad.def, as it must"; \
	done
	@if $(CHECK_ENV) CHECK_DEF=$< CHECK_RAIL_GAP=1.0 openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/rail_gap.log; then \
	  echo "check-floorplan-bad: the check passed a rail feed limit of 1 um"; exit 1; \
	fi
	@grep '^FAIL rail feed' $(CHECK_DIR)/rail_gap.log || { echo "check-floorplan-bad: the 1 um rail feed limit failed for another reason"; exit 1; }
	@echo "check-floorplan-bad: the check failed on a rail feed limit of 1 um, as it must"
	@if $(CHECK_ENV) CHECK_DEF=$< CHECK_PENDING=/dev/null FP_DENSITY_BOUND=0.55 openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/density_bound.log; then \
	  echo "check-floorplan-bad: the check passed the regions at a bound of 0.55"; exit 1; \
	fi
	@grep '^FAIL density' $(CHECK_DIR)/density_bound.log || { echo "check-floorplan-bad: the 0.55 bound failed for another reason"; exit 1; }
	@echo "check-floorplan-bad: the check failed the regions at a bound of 0.55, as it must"

# Pins of the newest layout against the pin order
PIN_ORDER := flow/pin_order.csv
PIN_DEF ?= $(firstword $(wildcard $(addprefix $(ORFS_RESULTS)/,6_final.def 3_place.def)) $(ORFS_RESULTS)/2_floorplan.def)

check-pins: $(PIN_DEF)
	python3 scripts/pin_order.py check --order $(PIN_ORDER) --def $<

# The same check against a copy of the pin order with core_clk and
# core_rst_n exchanged, which must fail on both.
check-pins-bad: $(PIN_DEF)
	@mkdir -p $(CHECK_DIR)
	sed -e 's/^core_clk,/core_rst_n,/;t' -e 's/^core_rst_n,/core_clk,/' $(PIN_ORDER) > $(CHECK_DIR)/swapped_pins.csv
	@if cmp -s $(PIN_ORDER) $(CHECK_DIR)/swapped_pins.csv; then echo "check-pins-bad: core_clk and core_rst_n not found"; exit 1; fi
	@if python3 scripts/pin_order.py check --order $(CHECK_DIR)/swapped_pins.csv --def $< > $(CHECK_DIR)/swapped_pins.log 2>&1; then \
	  cat $(CHECK_DIR)/swapped_pins.log; echo "check-pins-bad: the check passed exchanged pins"; exit 1; \
	elif [ "$$(grep -c '^FAIL core_\(clk\|rst_n\) is at west M4' $(CHECK_DIR)/swapped_pins.log)" = 2 ]; then \
	  grep '^FAIL' $(CHECK_DIR)/swapped_pins.log; echo "check-pins-bad: the check failed on the exchanged pins, as it must"; \
	else \
	  cat $(CHECK_DIR)/swapped_pins.log; echo "check-pins-bad: the check failed for another reason"; exit 1; \
	fi

# Early sign-off of the newest layout, routed or placed
# The sign-off command's OpenROAD cannot read the router's database schema,
# so it takes the DEF.
EARLY_LAYOUT ?= $(firstword $(wildcard $(ORFS_RESULTS)/6_final.def) $(ORFS_RESULTS)/3_place.def)

early: $(EARLY_LAYOUT)
	signoff run signoff/$(DESIGN).toml --early $<

# Equivalence of the newest layout's netlist with the RTL
# The check runs on a copy of the netlist without the scan outputs, with
# test_se and test_mode held low as in normal operation.
EQ_DIR ?= build/eq
EQ_NETLIST := $(EQ_DIR)/in/netlist.v
EQ_REFERENCE := $(EQ_DIR)/in/reference.v
EQ_CLOCKS := core_clk fab_clk
EQ_HELD_INPUTS := test_se=0 test_mode=0
EQ_REMOVED_OUTPUTS := test_so
EQ_SCAN_SOURCE := test_si[0]

EQ_DB ?= $(firstword $(wildcard $(ORFS_RESULTS)/6_final.odb) $(ORFS_RESULTS)/3_place.odb)

$(EQ_NETLIST): $(EQ_DB) flow/write_netlist.tcl
	$(write_equivalence_netlist)

$(EQ_REFERENCE): $(STAMP_DIR)/synth
	$(write_equivalence_reference)

equivalence: $(EQ_NETLIST) $(EQ_REFERENCE)
	$(call run_equivalence,netlist,equal)

# The same check on a copy whose buffer at pt_valid is turned into an
# inverter, which must be found different.
equivalence-bad: $(EQ_NETLIST) $(EQ_REFERENCE)
	awk 'NR > 1 { \
	       if ($$0 ~ /^ +\.Y\(pt_valid\)\);$$/ && match(previous, /^ BUFx[0-9a-z]+_ASAP7_75t_/)) { \
	         vt = substr(previous, RLENGTH + 1); sub(/ .*/, "", vt); \
	         sub(/^ BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+ /, " INVx2_ASAP7_75t_" vt " ", previous); changed++ \
	       } \
	       print previous \
	     } \
	     { previous = $$0 } \
	     END { print previous; if (changed != 1) { print "no buffer drives pt_valid" > "/dev/stderr"; exit 1 } }' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/inverted_port.v
	diff $(EQ_NETLIST) $(EQ_DIR)/in/inverted_port.v || true
	$(call run_equivalence,inverted_port,different)

# Clock tree with timing repair
cts: $(ORFS_RESULTS)/4_cts.odb

CTS_INPUTS := $(ORFS_RESULTS)/3_place.odb $(SDC_FILE) constraints/$(DESIGN)_scan.sdc flow/config.mk \
	flow/cts.tcl flow/cts_repair.tcl flow/scan_reorder.tcl flow/stage_timing.tcl scripts/clock_report.tcl tools/tools.mk \
	tools/hooks/parasitics.tcl

$(STAMP_DIR)/cts: $(ORFS_RESULTS)/3_place.def FORCE
	$(call content_stamp,$(CTS_INPUTS),$(FLOW_HOME))

$(ORFS_RESULTS)/4_cts.odb: $(STAMP_DIR)/cts
	$(call stage_start,cts)
	$(run_layout_cts)
	$(call stage_end,cts)

# Global route, which stops on overflow
grt: $(ORFS_RESULTS)/5_1_grt.odb

GRT_INPUTS := $(ORFS_RESULTS)/4_cts.odb flow/config.mk flow/grt_repair.tcl flow/hold_mend.tcl flow/route_report.tcl flow/stage_timing.tcl \
	scripts/clock_report.tcl tools/tools.mk tools/hooks/parasitics.tcl

$(STAMP_DIR)/grt: $(ORFS_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(GRT_INPUTS),$(FLOW_HOME))

# The router writes a congestion report only for a route that leaves
# overflow, so the reports of an earlier run go first.
$(ORFS_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/grt
	$(call stage_start,grt)
	rm -f $(ORFS_REPORTS)/congestion*.rpt
	$(run_layout_global_route)
	$(call stage_end,grt)

# Detailed route and antenna repair
route: $(ORFS_RESULTS)/5_2_drt.odb

ROUTE_INPUTS := $(ORFS_RESULTS)/5_1_grt.odb flow/config.mk tools/tools.mk

$(STAMP_DIR)/route: $(ORFS_RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(FLOW_HOME))

$(ORFS_RESULTS)/5_2_drt.odb: $(STAMP_DIR)/route
	$(call stage_start,route)
	$(run_layout_route)
	$(call stage_end,route)

# Hold on the routed wires, then filler cells
route-hold: $(ORFS_RESULTS)/5_route.odb

ROUTE_HOLD_INPUTS := $(ORFS_RESULTS)/5_2_drt.odb flow/config.mk flow/stage_timing.tcl tools/tools.mk \
	tools/hooks/route_hold.tcl tools/hooks/parasitics.tcl flow/hold_mend.tcl

$(STAMP_DIR)/route_hold: $(ORFS_RESULTS)/5_2_drt.odb FORCE
	$(call content_stamp,$(ROUTE_HOLD_INPUTS),$(FLOW_HOME))

$(ORFS_RESULTS)/5_route.odb: $(STAMP_DIR)/route_hold
	$(call stage_start,route_hold)
	$(run_layout_route_hold)
	$(call stage_end,route_hold)

# Final database, DEF and merged GDS
final: $(ORFS_RESULTS)/6_final.gds

FINAL_INPUTS := $(ORFS_RESULTS)/5_route.odb flow/config.mk flow/final_rc.tcl flow/final_report.tcl tools/hooks/parasitics.tcl \
	flow/stage_timing.tcl scripts/clock_report.tcl tools/tools.mk

$(STAMP_DIR)/final: $(ORFS_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(FLOW_HOME))

$(ORFS_RESULTS)/6_final.gds: $(STAMP_DIR)/final
	$(call stage_start,final)
	$(run_layout_final)
	$(call stage_end,final)

# Routed design against the CI targets: legal macros, connected supplies,
# every net routed, no router DRC marker, no negative slack that
# signoff/pending does not list, and the routed hold stage's worst hold at
# ROUTE_HOLD_MARGIN or above
check-route: $(ORFS_RESULTS)/6_final.gds
	$(call run_route_check,$(ORFS_RESULTS)/6_final.odb)

# The same check on a copy with the wires of pt_valid taken out, which must
# fail. Then on the global route log with one edge left over by its last
# route, and on two copies of the routed hold stage's log, one whose summary
# line gives a worst hold 0.1 ps under the margin (its verdict left as it
# was) and one without the line, which must each fail.
ROUTE_HOLD_LOG := $(ORFS_LOGS)/5_2_1_route_hold.log
ROUTE_HOLD_SETTING := $(shell sed -n 's/^export ROUTE_HOLD_MARGIN = //p' flow/config.mk)

check-route-bad: $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(CHECK_DIR)
	$(call run_unroute,$(ORFS_RESULTS)/6_final.odb,pt_valid,$(CHECK_DIR)/unrouted.odb)
	@if $(call run_route_check,$(CHECK_DIR)/unrouted.odb) > $(CHECK_DIR)/unrouted.log 2>&1; then \
	  cat $(CHECK_DIR)/unrouted.log; echo "check-route-bad: the check passed an unrouted net"; exit 1; \
	elif grep '^FAIL signal routing: .* 1 without wires, such as pt_valid' $(CHECK_DIR)/unrouted.log; then \
	  echo "check-route-bad: the check failed on the unrouted net, as it must"; \
	else \
	  cat $(CHECK_DIR)/unrouted.log; echo "check-route-bad: the check failed for another reason"; exit 1; \
	fi
	@{ cat $(ORFS_LOGS)/5_1_grt.log; \
	  echo '[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.'; } > $(CHECK_DIR)/overflow_grt.log
	@if $(call run_route_check,$(ORFS_RESULTS)/6_final.odb,,$(CHECK_DIR)/overflow_grt.log) > $(CHECK_DIR)/overflow.log 2>&1; then \
	  cat $(CHECK_DIR)/overflow.log; echo "check-route-bad: the check passed an edge over at the last route"; exit 1; \
	elif grep '^FAIL global route: .* and 1 after the last' $(CHECK_DIR)/overflow.log; then \
	  echo "check-route-bad: the check failed on the edge over, as it must"; \
	else \
	  cat $(CHECK_DIR)/overflow.log; echo "check-route-bad: the check failed for another reason"; exit 1; \
	fi
	@test -n "$(ROUTE_HOLD_SETTING)" || { echo "check-route-bad: no ROUTE_HOLD_MARGIN in flow/config.mk"; exit 1; }
	sed -E "s/^(hold margin of route_hold: worst hold )-?[0-9.]+ ps/\1$$(awk 'BEGIN { printf "%.2f", $(ROUTE_HOLD_SETTING) - 0.1 }') ps/" \
	  $(ROUTE_HOLD_LOG) > $(CHECK_DIR)/short_margin.log
	@if cmp -s $(ROUTE_HOLD_LOG) $(CHECK_DIR)/short_margin.log; then \
	  echo "check-route-bad: no margin summary line in $(ROUTE_HOLD_LOG)"; exit 1; \
	fi
	grep -v '^hold margin of route_hold:' $(ROUTE_HOLD_LOG) > $(CHECK_DIR)/no_margin.log
	@for bad in short_margin no_margin; do \
	  case $$bad in \
	    short_margin) expected='^FAIL route hold margin: worst hold [0-9.]+ ps against' ;; \
	    no_margin) expected='^FAIL route hold margin: no summary line' ;; \
	  esac; \
	  if $(call run_route_check,$(ORFS_RESULTS)/6_final.odb,$(CHECK_DIR)/$$bad.log) > $(CHECK_DIR)/$$bad.check.log 2>&1; then \
	    cat $(CHECK_DIR)/$$bad.check.log; echo "check-route-bad: the check passed $$bad.log"; exit 1; \
	  elif grep -E "$$expected" $(CHECK_DIR)/$$bad.check.log; then \
	    echo "check-route-bad: the check failed on $$bad.log, as it must"; \
	  else \
	    cat $(CHECK_DIR)/$$bad.check.log; echo "check-route-bad: the check failed on $$bad.log for another reason"; exit 1; \
	  fi; \
	done

# Scan chains of a layout against the stitching record
# Chains are reordered by clock leaf after the tree, so a layout from the
# tree on takes the record written there.
SCAN_DEF ?= $(firstword $(wildcard $(ORFS_RESULTS)/6_final.def) $(ORFS_RESULTS)/3_place.def)
scan_record = $(if $(filter %/3_place.def %/3_place.odb,$(1)),scan_chains,4_cts_scan_chains)
SCAN_ORDER := $(ORFS_RESULTS)/$(call scan_record,$(SCAN_DEF)).order
SCAN_CHECK = env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(SCAN_DEF) openroad -no_splash -no_init -exit scripts/check_scan.tcl

check-scan: $(SCAN_DEF)
	CHECK_ORDER=$(SCAN_ORDER) $(SCAN_CHECK)

# The same check against a record with two flops of chain 3 swapped, which
# must fail.
check-scan-bad: $(SCAN_DEF)
	@mkdir -p $(CHECK_DIR)
	awk '$$1 == 3 && $$2 == 10 { held = $$0; next } { print } $$1 == 3 && $$2 == 11 { print held }' \
	  $(SCAN_ORDER) > $(CHECK_DIR)/swapped_chain.order
	@if CHECK_ORDER=$(CHECK_DIR)/swapped_chain.order $(SCAN_CHECK); then \
	  echo "check-scan-bad: the check passed a swapped chain"; exit 1; \
	else \
	  echo "check-scan-bad: the check failed on the swapped chain, as it must"; \
	fi

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Hold buffers by cause in the newest layout after the tree. A routed
# database is timed with its extracted parasitics, and the count then also
# gives the buffers that the routed wires leave without need.
HOLD_DB ?= $(firstword $(wildcard $(addprefix $(ORFS_RESULTS)/,6_final.odb 5_1_grt.odb 4_cts.odb)))
HOLD_SPEF ?= $(if $(filter %/6_final.odb,$(HOLD_DB)),$(ORFS_RESULTS)/6_final.spef)
HOLD_REPORT ?= $(CHECKS_DIR)/hold_buffers.rpt
HOLD_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)

.PHONY: hold-buffers hold-buffers-bad
hold-buffers:
	@test -n "$(HOLD_DB)" || { echo "hold-buffers: no 6_final, 5_1_grt or 4_cts database in $(ORFS_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	$(call run_hold_count,$(HOLD_DB),$(HOLD_SPEF),$(basename $(HOLD_DB)).sdc,$(HOLD_REPORT))

# The same count on the floorplan database, which has no hold buffers yet
# and must fail. The placed one already has a few at the SRAM inputs.
hold-buffers-bad: $(ORFS_RESULTS)/2_floorplan.odb
	@mkdir -p $(CHECKS_DIR)
	@if $(call run_hold_count,$<,,$(ORFS_RESULTS)/2_floorplan.sdc,$(CHECKS_DIR)/hold_buffers_bad.rpt) > $(CHECKS_DIR)/hold_buffers_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/hold_buffers_bad.rpt; echo "hold-buffers-bad: the count passed a floorplan database"; exit 1; \
	elif grep 'no hold buffer in' $(CHECKS_DIR)/hold_buffers_bad.log; then \
	  echo "hold-buffers-bad: the count failed on the floorplan database, as it must"; \
	else \
	  tail -n 20 $(CHECKS_DIR)/hold_buffers_bad.log; echo "hold-buffers-bad: the count failed for another reason"; exit 1; \
	fi

# Hold at FF on the routed design: the flow's extraction against the
# sign-off parasitics of the last whole run, end point by end point, with
# the clock and data parts apart (doc/design_review.rst, H1). A report, not
# a check; the -bad target feeds the comparison an empty report, which it
# must refuse.
EXC_DIR ?= build/check/extraction
EXC_DB ?= $(ORFS_RESULTS)/6_final.odb
EXC_SPEF ?= build/signoff/$(DESIGN)/parasitics/FF.spef
EXC_MODE ?= func
EXC_ENDS ?= 1000
EXC_THREADS ?= 4

.PHONY: extraction-compare extraction-compare-bad
extraction-compare:
	@test -f $(EXC_DB) || { echo "extraction-compare: no routed database $(EXC_DB)"; exit 1; }
	@test -f $(EXC_SPEF) || { echo "extraction-compare: no sign-off parasitics $(EXC_SPEF); run make signoff first"; exit 1; }
	@mkdir -p $(EXC_DIR)
	$(call run_extraction_compare,,$(EXC_DIR)/flow.rpt)
	$(call run_extraction_compare,$(EXC_SPEF),$(EXC_DIR)/signoff.rpt)
	python3 scripts/extraction_compare.py --flow $(EXC_DIR)/flow.rpt --other $(EXC_DIR)/signoff.rpt \
	  | tee $(EXC_DIR)/compare.rpt

extraction-compare-bad:
	@mkdir -p $(EXC_DIR)
	@printf '# empty\n' > $(EXC_DIR)/empty.rpt
	@if python3 scripts/extraction_compare.py --flow $(EXC_DIR)/empty.rpt --other $(EXC_DIR)/empty.rpt; then \
	  echo "extraction-compare-bad: an empty report was accepted"; exit 1; \
	else \
	  echo "extraction-compare-bad: the comparison refused an empty report, as it must"; \
	fi

# Hold paths of the padded inputs: the tree stage's and global route's
# estimates, with the platform's wire values and with the extraction rules,
# against the routed wires, on one netlist (runs/hold_padding.rst). The
# estimates are made on the global-route database; the routed wires are
# those of the detailed route before the hold stage, or, for a layout
# without that stage, the final database and its parasitics. Four runs of
# three threads go side by side.
DIAG_DIR ?= $(CHECK_DIR)/hold_diagnosis
DIAG_SAMPLE ?= 60
DIAG_THREADS ?= 3
DIAG_EXTRA ?= u_buffer.g_antenna[0].u_acc.g_bank[3].u_bank.total_q[3][1][10]$$_DFF_P_/D
DIAG_EST_DB ?= $(ORFS_RESULTS)/5_1_grt.odb
DIAG_ROUTED_DB ?= $(firstword $(wildcard $(ORFS_RESULTS)/5_2_drt.odb) $(ORFS_RESULTS)/6_final.odb)
DIAG_ROUTED_SPEF ?= $(if $(filter %/6_final.odb,$(DIAG_ROUTED_DB)),$(ORFS_RESULTS)/6_final.spef)
DIAG_SDC ?= $(ORFS_RESULTS)/5_1_grt.sdc
DIAG_MODELS := tree grt rules grt_rules

.PHONY: hold-diagnosis
hold-diagnosis: $(addprefix $(DIAG_DIR)/,$(addsuffix .tsv,$(DIAG_MODELS) routed))
	python3 scripts/hold_diagnosis.py --routed $(DIAG_DIR)/routed.tsv \
	  $(foreach model,$(DIAG_MODELS),--model $(model)=$(DIAG_DIR)/$(model).tsv) | tee $(DIAG_DIR)/hold_diagnosis.rpt

$(addprefix $(DIAG_DIR)/,$(addsuffix .tsv,$(DIAG_MODELS))): $(DIAG_DIR)/%.tsv: $(DIAG_EST_DB) FORCE
	@mkdir -p $(DIAG_DIR)
	$(call run_hold_diagnosis,$*,$(DIAG_EST_DB),,$@)

$(DIAG_DIR)/routed.tsv: $(DIAG_ROUTED_DB) FORCE
	@mkdir -p $(DIAG_DIR)
	$(call run_hold_diagnosis,routed,$(DIAG_ROUTED_DB),$(DIAG_ROUTED_SPEF),$@)

# Kit update on a copy of the platform, and the placed design timed with it
KIT_DIR ?= build/kit
KIT_PLATFORM := $(KIT_DIR)/asap7_update
KIT_DB ?= $(firstword $(wildcard $(ORFS_RESULTS)/6_final.odb) $(ORFS_RESULTS)/3_place.odb)
KIT_MARGIN ?= 0

.PHONY: kit-update
kit-update: $(KIT_DB)
	python3 scripts/kit_update.py --source $(PLATFORM_DIR) --target $(KIT_PLATFORM)
	sha256sum $(KIT_DB)
	$(run_kit_timing)

# Checks that sign-off does not make
CHECKS_DIR ?= build/checks

.PHONY: xcheck xcheck-bad vt-share vt-share-bad scan-shift scan-shift-bad scan-shift-netlist

# Four-state reset check of the RTL
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_FILES = $(RTL_FILES) $(wildcard models/*.v) tb/xcheck_tb.sv

xcheck:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) has no list under files"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	$(call run_check_sim,$(XCHECK_DIR)/files.f,xcheck_tb,$(XCHECK_DIR)/xcheck.log) \
	  || { tail -n 30 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep '^xcheck passed' $(XCHECK_DIR)/xcheck.log || { echo "xcheck: the bench did not finish"; exit 1; }

# The same run with the reset of the self-test done flag taken out of a copy
# of its module, which must fail on test_bist_done.
XCHECK_BAD_SOURCE := rtl/prs_bist_ctrl.sv
XCHECK_BAD_COPY := $(XCHECK_DIR)/unreset/$(notdir $(XCHECK_BAD_SOURCE))

xcheck-bad:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) has no list under files"; exit 1; }
	@mkdir -p $(dir $(XCHECK_BAD_COPY))
	sed "0,/^      done_q <= 1'b0;$$/{//d}" $(XCHECK_BAD_SOURCE) > $(XCHECK_BAD_COPY)
	@if cmp -s $(XCHECK_BAD_SOURCE) $(XCHECK_BAD_COPY); then echo "xcheck-bad: no reset of done_q found"; exit 1; fi
	printf '%s\n' $(patsubst $(XCHECK_BAD_SOURCE),$(XCHECK_BAD_COPY),$(XCHECK_FILES)) > $(XCHECK_DIR)/unreset.f
	@if $(call run_check_sim,$(XCHECK_DIR)/unreset.f,xcheck_tb,$(XCHECK_DIR)/unreset.log); then \
	  echo "xcheck-bad: the check passed an unreset register"; exit 1; \
	elif grep '^xcheck: test_bist_done is unknown' $(XCHECK_DIR)/unreset.log; then \
	  echo "xcheck-bad: the check failed on the unreset register, as it must"; \
	else \
	  tail -n 30 $(XCHECK_DIR)/unreset.log; echo "xcheck-bad: the run failed for another reason"; exit 1; \
	fi

# Stress of one bank engine: worst bursts, then whole-PRB symbols with PRB
# gaps, idle cycles, four rows to a group or an RE missing at any position,
# drain claims 16 cycles apart at every antenna's delay and block clears, at
# two and four lanes. No RE may be lost and every word must hold its sum.
BANK_QUEUE_DIR := $(CHECKS_DIR)/bank_queue
BANK_QUEUE_FILES = $(RTL_FILES) $(wildcard models/*.v) tb/bank_queue_tb.sv
# Seed of the first random stream; the streams that follow take the next ones
BANK_QUEUE_SEED ?= 1

.PHONY: bank-queue bank-queue-bad
bank-queue:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) has no list under files"; exit 1; }
	@mkdir -p $(BANK_QUEUE_DIR)
	printf '%s\n' $(BANK_QUEUE_FILES) +seed=$(BANK_QUEUE_SEED) > $(BANK_QUEUE_DIR)/files.f
	$(call run_check_sim,$(BANK_QUEUE_DIR)/files.f,bank_queue_tb,$(BANK_QUEUE_DIR)/bank_queue.log) \
	  || { tail -n 30 $(BANK_QUEUE_DIR)/bank_queue.log; exit 1; }
	@grep '^bank-queue' $(BANK_QUEUE_DIR)/bank_queue.log
	@grep -q '^bank-queue passed' $(BANK_QUEUE_DIR)/bank_queue.log || { echo "bank-queue: the stress did not pass"; exit 1; }

# The same stress on a copy of the engine in which an RE that the open tail
# cannot take goes only to an empty slot, which must lose REs.
BANK_QUEUE_BAD_SOURCE := rtl/prs_bank_engine.sv
BANK_QUEUE_BAD_COPY := $(BANK_QUEUE_DIR)/empty_slot/$(notdir $(BANK_QUEUE_BAD_SOURCE))

bank-queue-bad:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) has no list under files"; exit 1; }
	@mkdir -p $(dir $(BANK_QUEUE_BAD_COPY))
	sed 's/(fits_tail | other_free | tail_free)/(fits_tail | other_empty)/' $(BANK_QUEUE_BAD_SOURCE) > $(BANK_QUEUE_BAD_COPY)
	@if cmp -s $(BANK_QUEUE_BAD_SOURCE) $(BANK_QUEUE_BAD_COPY); then echo "bank-queue-bad: no slot choice found"; exit 1; fi
	printf '%s\n' $(patsubst $(BANK_QUEUE_BAD_SOURCE),$(BANK_QUEUE_BAD_COPY),$(BANK_QUEUE_FILES)) +seed=$(BANK_QUEUE_SEED) > $(BANK_QUEUE_DIR)/empty_slot.f
	@$(call run_check_sim,$(BANK_QUEUE_DIR)/empty_slot.f,bank_queue_tb,$(BANK_QUEUE_DIR)/empty_slot.log) \
	  || { tail -n 30 $(BANK_QUEUE_DIR)/empty_slot.log; echo "bank-queue-bad: the run failed for another reason"; exit 1; }
	@if grep -q '^bank-queue passed' $(BANK_QUEUE_DIR)/empty_slot.log; then \
	  echo "bank-queue-bad: the stress passed an engine that drops REs"; exit 1; \
	elif grep '^bank-queue: RE lost' $(BANK_QUEUE_DIR)/empty_slot.log | head -n 1; then \
	  echo "bank-queue-bad: the stress failed on the engine that drops REs, as it must"; \
	else \
	  tail -n 30 $(BANK_QUEUE_DIR)/empty_slot.log; echo "bank-queue-bad: the stress failed for another reason"; exit 1; \
	fi

# Directed bench runs at four lanes, on a copy of the top whose LANES is 4.
# The vector runs are left out, since their vectors are made for two lanes.
BENCH_FOUR_DIR := $(CHECKS_DIR)/bench_four_lanes
BENCH_FOUR_TOP := $(BENCH_FOUR_DIR)/rebec_prs.sv
BENCH_FOUR_RUNS ?= queues map_stream
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: bench-four-lanes
bench-four-lanes:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) has no list under files"; exit 1; }
	@mkdir -p $(BENCH_FOUR_DIR)
	sed 's/parameter int LANES = 2/parameter int LANES = 4/' rtl/rebec_prs.sv > $(BENCH_FOUR_TOP)
	@if cmp -s rtl/rebec_prs.sv $(BENCH_FOUR_TOP); then echo "bench-four-lanes: no LANES default of 2 found"; exit 1; fi
	@status=0; \
	for run in $(BENCH_FOUR_RUNS); do \
	  printf '%s\n' $(patsubst rtl/rebec_prs.sv,$(BENCH_FOUR_TOP),$(RTL_FILES)) $(wildcard models/*.v) \
	    $(filter-out models/%,$(BENCH_FILES)) +test=$$run > $(BENCH_FOUR_DIR)/$$run.f; \
	  $(call run_check_sim,$(BENCH_FOUR_DIR)/$$run.f,rebec_prs_tb,$(BENCH_FOUR_DIR)/$$run.log); \
	  if grep -q '^BENCH PASS' $(BENCH_FOUR_DIR)/$$run.log; then echo "bench-four-lanes: $$run passed"; \
	  else grep '^BENCH' $(BENCH_FOUR_DIR)/$$run.log || tail -n 20 $(BENCH_FOUR_DIR)/$$run.log; status=1; fi; \
	done; \
	exit $$status

# SLVT share of the latest stage that has a DEF
VT_RESULTS ?= $(ORFS_RESULTS)
VT_DEF ?= $(firstword $(wildcard $(addprefix $(VT_RESULTS)/,6_final.def 5_route.def 4_cts.def)) $(VT_RESULTS)/3_place.def)
VT_LIMIT ?= 25

vt-share:
	python3 scripts/vt_share.py --limit $(VT_LIMIT) $(VT_DEF)

# The same count against a limit of 1%, which must fail.
vt-share-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/vt_share.py --limit 1 $(VT_DEF) > $(CHECKS_DIR)/vt_share_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/vt_share_bad.log; echo "vt-share-bad: the check passed at 1%"; exit 1; \
	elif grep '^vt share failed: SLVT above 1%' $(CHECKS_DIR)/vt_share_bad.log; then \
	  echo "vt-share-bad: the check failed at 1%, as it must"; \
	else \
	  cat $(CHECKS_DIR)/vt_share_bad.log; echo "vt-share-bad: the count failed for another reason"; exit 1; \
	fi

# Scan shift through every chain of the latest stitched layout
# The router's placed, clock-tree or routed database is written out as
# Verilog and simulated with the kit's cell models in shift mode.
SCAN_SHIFT_RESULTS ?= $(ORFS_RESULTS)
SCAN_SHIFT_DB ?= $(firstword $(wildcard $(addprefix $(SCAN_SHIFT_RESULTS)/,5_route.odb 4_cts.odb 3_place.odb)))
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan
SCAN_SHIFT_NETLIST := $(SCAN_SHIFT_DIR)/stage.v
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_ARGS = --netlist $(SCAN_SHIFT_NETLIST) \
	--record $(SCAN_SHIFT_RESULTS)/$(call scan_record,$(SCAN_SHIFT_DB)).json \
	--order $(SCAN_SHIFT_RESULTS)/$(call scan_record,$(SCAN_SHIFT_DB)).order \
	--cell-models $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v \
	--macro-models $(addprefix models/,$(addsuffix .v,$(MACRO_CELLS))) --bench tb/scan_shift_tb.sv

scan-shift-netlist:
	@test -n "$(SCAN_SHIFT_DB)" || { echo "scan-shift: no 5_route, 4_cts or 3_place database in $(SCAN_SHIFT_RESULTS)"; exit 1; }
	@echo "scan-shift: netlist of $(SCAN_SHIFT_DB)"
	$(write_scan_netlist)

scan-shift: scan-shift-netlist
	python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS) --out $(SCAN_SHIFT_DIR)/stitched
	$(call run_check_netlist_sim,$(SCAN_SHIFT_DIR)/stitched/files.f,scan_shift_tb,$(SCAN_SHIFT_DIR)/stitched.log) \
	  || { tail -n 30 $(SCAN_SHIFT_DIR)/stitched.log; exit 1; }
	@grep '^scan shift' $(SCAN_SHIFT_DIR)/stitched.log
	@grep -q '^scan shift passed' $(SCAN_SHIFT_DIR)/stitched.log || { echo "scan-shift: the bench did not finish"; exit 1; }

# The same run on a copy with flops 10 and 11 of chain 3 swapped in their SI
# connections, which must fail on chain 3.
scan-shift-bad: scan-shift-netlist
	python3 scripts/scan_shift.py $(SCAN_SHIFT_ARGS) --out $(SCAN_SHIFT_DIR)/swapped --swap 3:10:11
	@if $(call run_check_netlist_sim,$(SCAN_SHIFT_DIR)/swapped/files.f,scan_shift_tb,$(SCAN_SHIFT_DIR)/swapped.log); then \
	  echo "scan-shift-bad: the check passed a swapped chain"; exit 1; \
	elif grep 'scan shift: chain 3 (length' $(SCAN_SHIFT_DIR)/swapped.log; then \
	  echo "scan-shift-bad: the check failed on the swapped chain, as it must"; \
	else \
	  tail -n 30 $(SCAN_SHIFT_DIR)/swapped.log; echo "scan-shift-bad: the run failed for another reason"; exit 1; \
	fi

# Whole sign-off from a clean checkout
# Every stage is rebuilt as needed up to the GDS, then the sign-off command
# and the project's own checks run. The own checks run even when sign-off
# fails, and the target fails when any of them does. Six jobs keep the
# sign-off command's tools inside the machine's memory. The recipes call
# make, so even make -n runs the sign-off command.
SIGNOFF_JOBS ?= 6
SIGNOFF_RECORD ?= --record

.PHONY: signoff check-threads
check-threads:
	@test "$(THREADS)" = "$(FLOW_THREADS)" || { echo "signoff: the design is signed off as built at $(FLOW_THREADS) threads, not $(THREADS)"; exit 1; }

signoff: check-threads final
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	for check in check-floorplan check-scan scan-shift xcheck vt-share; do \
	  $(MAKE) --no-print-directory THREADS=$(THREADS) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) signoff-eco || status=1; \
	exit $$status

# The kit-update ECO database, after the frozen one: the ECO stage, its own
# sign-off configuration and its own checks
.PHONY: signoff-eco
signoff-eco: check-threads
	@status=0; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) eco || exit 1; \
	signoff run signoff/$(DESIGN)-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) check-eco || { echo "signoff: check-eco failed"; status=1; }; \
	exit $$status

# Floorplan picture for the README, drawn from the routed DEF
# PYTHON_EXE must have KLayout's Python module.
PYTHON_EXE ?= python3
PICTURE ?= doc/images/rebec_prs_floorplan.png

.PHONY: picture
picture: $(ORFS_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(ORFS_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(SYNTH_LEFS)) --out $(PICTURE)
include flow/handoff.mk
include eco/eco.mk

# Hand-off views of the kit-update ECO database, timed with the updated kit
.PHONY: handoff-eco
handoff-eco: $(ECO_DIR)/6_final.gds
	$(MAKE) --no-print-directory THREADS=$(THREADS) HANDOFF_DB=$(ECO_DIR)/4_final.odb HANDOFF_GDS=$(ECO_DIR)/6_final.gds \
	  HANDOFF_PLATFORM=$(ECO_KIT) HANDOFF_DIR=build/handoff_eco handoff check-handoff

# Timing models of the ECO database against the frozen database's, arc by
# arc at each corner: a report, not a check
.PHONY: compare-models
compare-models:
	@test -f build/handoff/manifest.txt && test -f build/handoff_eco/manifest.txt || \
	  { echo "compare-models: run make handoff and make handoff-eco first"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/check_views.py compare --top $(DESIGN) --base build/handoff/$(DESIGN)_$$corner.lib \
	    --other build/handoff_eco/$(DESIGN)_$$corner.lib || exit 1; \
	done > build/handoff_eco/compare_models.txt; \
	status=$$?; cat build/handoff_eco/compare_models.txt; exit $$status
