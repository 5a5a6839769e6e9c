# Hold at FF under the flow's extraction against other routed parasitics
# (scripts/extraction_compare.tcl and .py). $(1) is the SPEF, or nothing for
# the flow's own extraction, and $(2) the report.

define run_extraction_compare
	env EXC_DB=$(abspath $(EXC_DB)) EXC_SPEF=$(if $(1),$(abspath $(1))) \
	    EXC_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MACRO_LIBS)" \
	    EXC_SDC="$(abspath $(SDC_FILE)) $(abspath constraints/$(DESIGN)_scan.sdc)" \
	    EXC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXC_MODE=$(EXC_MODE) EXC_ENDS=$(EXC_ENDS) \
	    EXC_OUT=$(abspath $(2)) EXC_THREADS=$(EXC_THREADS) \
	  $(PNR_EXE) -no_splash -exit scripts/extraction_compare.tcl > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; exit 1; }
endef

# Hold paths at FF net by net under the flow's extraction and the sign-off
# parasitics (scripts/extraction_trace.tcl and .py). The scan inputs that
# lose most in make extraction-compare are reported again with every clock
# and data stage, and the worst hops between clock leaves are traced with
# each net's capacitance, resistance, wire delay and routing.
EXC_TRACE_DIR ?= $(EXC_DIR)/trace
EXC_TRACE_CANDIDATES ?= 40
EXC_TRACE_HOPS ?= 10

# $(1) is the SPEF, or nothing for the flow's own extraction, and $(2) the
# report prefix.
define run_extraction_trace
	env TRACE_DB=$(abspath $(EXC_DB)) TRACE_SPEF=$(if $(1),$(abspath $(1))) \
	    TRACE_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MACRO_LIBS)" \
	    TRACE_SDC="$(abspath $(SDC_FILE)) $(abspath constraints/$(DESIGN)_scan.sdc)" \
	    TRACE_RULES=$(PLATFORM_DIR)/rcx_patterns.rules TRACE_MODE=$(EXC_MODE) \
	    TRACE_ENDS=$(abspath $(EXC_TRACE_DIR)/ends.txt) TRACE_OUT=$(abspath $(2)) TRACE_THREADS=$(EXC_THREADS) \
	  $(PNR_EXE) -no_splash -exit scripts/extraction_trace.tcl > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; exit 1; }
endef

EXC_TRACE_ARGS = --ends $(EXC_TRACE_DIR)/ends.txt --flow-paths $(EXC_TRACE_DIR)/flow.paths \
	--other-paths $(EXC_TRACE_DIR)/signoff.paths --flow-spef $(EXC_TRACE_DIR)/flow.spef \
	--other-spef $(EXC_SPEF) --wires $(EXC_TRACE_DIR)/flow.wires --count $(EXC_TRACE_HOPS)

.PHONY: extraction-trace extraction-trace-bad
extraction-trace: extraction-compare
	@mkdir -p $(EXC_TRACE_DIR)
	python3 scripts/extraction_trace.py select --flow $(EXC_DIR)/flow.rpt --other $(EXC_DIR)/signoff.rpt \
	  --count $(EXC_TRACE_CANDIDATES) --out $(EXC_TRACE_DIR)/ends.txt
	$(call run_extraction_trace,,$(EXC_TRACE_DIR)/flow)
	$(call run_extraction_trace,$(EXC_SPEF),$(EXC_TRACE_DIR)/signoff)
	@status=0; python3 scripts/extraction_trace.py trace $(EXC_TRACE_ARGS) > $(EXC_TRACE_DIR)/trace.rpt || status=$$?; \
	cat $(EXC_TRACE_DIR)/trace.rpt; exit $$status

# The same trace with the sign-off paths cut off inside the first path,
# which it must refuse.
extraction-trace-bad:
	@test -f $(EXC_TRACE_DIR)/signoff.paths || { echo "extraction-trace-bad: run make extraction-trace first"; exit 1; }
	head -n 40 $(EXC_TRACE_DIR)/signoff.paths > $(EXC_TRACE_DIR)/cut.paths
	@if python3 scripts/extraction_trace.py trace $(subst signoff.paths,cut.paths,$(EXC_TRACE_ARGS)) \
	    > $(EXC_TRACE_DIR)/cut.log 2>&1; then \
	  echo "extraction-trace-bad: the trace passed a cut path report"; exit 1; \
	elif grep 'ends without a slack' $(EXC_TRACE_DIR)/cut.log; then \
	  echo "extraction-trace-bad: the trace refused the cut path report, as it must"; \
	else \
	  cat $(EXC_TRACE_DIR)/cut.log; echo "extraction-trace-bad: the trace failed for another reason"; exit 1; \
	fi

# Shift-mode hold on the scan hops into and out of registers behind clock
# gates, at each corner in a session of its own (scripts/shift_hold.tcl and
# .py). The gates' SE pins are freed and test_se stays at 1 on every other
# load, so the gated registers' clocks pass whatever the timer makes of a
# gate held open. SHIFT_SPEF_DIR holds SS.spef, TT.spef and FF.spef, as a
# whole sign-off writes them; set it empty to time the flow's extraction of
# SHIFT_DB instead. The report is also a check, which fails when a corner
# times no gated register, when a report is missing or when hold is missed.
SHIFT_DIR ?= build/check/shift_hold
SHIFT_DB ?= $(ORFS_RESULTS)/6_final.odb
SHIFT_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
SHIFT_CORNERS ?= SS TT FF
SHIFT_ENDS ?= 40
SHIFT_SHOW ?= 10
SHIFT_THREADS ?= 4
SHIFT_SDC := $(abspath $(SDC_FILE) constraints/$(DESIGN)_scan.sdc)

# $(1) is the corner, $(2) the report prefix and $(3) any constraint file
# read after the mode's own.
define run_shift_hold
	env SHIFT_DB=$(abspath $(SHIFT_DB)) SHIFT_CORNER=$(1) \
	    SHIFT_LIBS="$(subst _SS_,_$(1)_,$(SYNTH_LIBS)) $(MACRO_LIBS)" \
	    SHIFT_SPEF=$(if $(SHIFT_SPEF_DIR),$(abspath $(SHIFT_SPEF_DIR)/$(1).spef)) \
	    SHIFT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SHIFT_SDC="$(SHIFT_SDC) $(3)" \
	    SHIFT_ENDS=$(SHIFT_ENDS) SHIFT_THREADS=$(SHIFT_THREADS) SHIFT_OUT=$(abspath $(2)) \
	  $(PNR_EXE) -no_splash -exit scripts/shift_hold.tcl > $(2).log 2>&1
endef

.PHONY: shift-hold shift-hold-bad
shift-hold:
	@test -f $(SHIFT_DB) || { echo "shift-hold: no routed database $(SHIFT_DB)"; exit 1; }
	@for corner in $(SHIFT_CORNERS); do \
	  test -z "$(SHIFT_SPEF_DIR)" || test -f $(SHIFT_SPEF_DIR)/$$corner.spef \
	    || { echo "shift-hold: no parasitics $(SHIFT_SPEF_DIR)/$$corner.spef"; exit 1; }; \
	done
	@mkdir -p $(SHIFT_DIR)
	@for corner in $(SHIFT_CORNERS); do \
	  rm -f $(SHIFT_DIR)/$$corner.txt $(SHIFT_DIR)/$$corner.json; \
	  echo "shift-hold: $$corner"; \
	  $(call run_shift_hold,$${corner},$(SHIFT_DIR)/$${corner}) \
	    || { tail -n 20 $(SHIFT_DIR)/$$corner.log; exit 1; }; \
	  grep '^shift_hold:' $(SHIFT_DIR)/$$corner.log; \
	done
	@status=0; python3 scripts/shift_hold.py --show $(SHIFT_SHOW) $(addprefix --report $(SHIFT_DIR)/,$(SHIFT_CORNERS)) \
	  > $(SHIFT_DIR)/shift_hold.rpt || status=$$?; cat $(SHIFT_DIR)/shift_hold.rpt; exit $$status

# Two bad inputs, each of which must fail: the FF session with every gate
# shut by a constant on ENA and SE, which leaves no gated register timed,
# and the comparison with the SS report missing.
shift-hold-bad:
	@test -f $(SHIFT_DB) || { echo "shift-hold-bad: no routed database $(SHIFT_DB)"; exit 1; }
	@mkdir -p $(SHIFT_DIR)/bad
	printf '%s\n' 'set shut [get_cells -filter "ref_name =~ ICG*" *]' \
	  'set_case_analysis 0 [get_pins -of_objects $$shut -filter "name == ENA"]' \
	  'set_case_analysis 0 [get_pins -of_objects $$shut -filter "name == SE"]' > $(SHIFT_DIR)/bad/shut_gates.sdc
	@if $(call run_shift_hold,FF,$(SHIFT_DIR)/bad/FF,$(abspath $(SHIFT_DIR)/bad/shut_gates.sdc)); then \
	  echo "shift-hold-bad: the check passed with every gate shut"; exit 1; \
	elif grep 'shift_hold: no hop into or out of a gated register is timed' $(SHIFT_DIR)/bad/FF.log; then \
	  echo "shift-hold-bad: the check failed with every gate shut, as it must"; \
	else \
	  tail -n 20 $(SHIFT_DIR)/bad/FF.log; echo "shift-hold-bad: the session failed for another reason"; exit 1; \
	fi
	@if python3 scripts/shift_hold.py --report $(SHIFT_DIR)/bad/SS > $(SHIFT_DIR)/bad/missing.log 2>&1; then \
	  echo "shift-hold-bad: the comparison passed without a report"; exit 1; \
	elif grep 'shift_hold: no report' $(SHIFT_DIR)/bad/missing.log; then \
	  echo "shift-hold-bad: the comparison failed without a report, as it must"; \
	else \
	  cat $(SHIFT_DIR)/bad/missing.log; echo "shift-hold-bad: the comparison failed for another reason"; exit 1; \
	fi

# Clock tree at SS and the worst setup paths with their clock paths
# (scripts/clock_tree_table.tcl and .py). CLOCK_TABLE_SPEF is a SPEF, empty
# for the flow's extraction, or "placement" for placement estimates.
# CLOCK_TABLE_PAIRS times the register pairs of an earlier table (its
# .pairs.in file) on this tree.
CLOCK_TABLE_DIR ?= build/check/clock_table
CLOCK_TABLE_DB ?= $(ORFS_RESULTS)/6_final.odb
CLOCK_TABLE_SPEF ?= build/signoff/$(DESIGN)/parasitics/SS.spef
CLOCK_TABLE_MODE ?= func
CLOCK_TABLE_PATHS ?= 200
CLOCK_TABLE_PAIRS ?=
CLOCK_TABLE_THREADS ?= 4

# $(1) is the output prefix
define run_clock_table
	mkdir -p $(dir $(1))
	env CTT_DB=$(abspath $(CLOCK_TABLE_DB)) \
	    CTT_SPEF=$(if $(filter placement,$(CLOCK_TABLE_SPEF)),placement,$(if $(CLOCK_TABLE_SPEF),$(abspath $(CLOCK_TABLE_SPEF)))) \
	    CTT_ESTIMATE_TCL=$(PNR_PARASITICS_TCL) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    CTT_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" \
	    CTT_SDC="$(abspath $(SDC_FILE)) $(abspath constraints/$(DESIGN)_scan.sdc)" \
	    CTT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CTT_MODE=$(CLOCK_TABLE_MODE) CTT_PATHS=$(CLOCK_TABLE_PATHS) \
	    CTT_PAIRS=$(if $(CLOCK_TABLE_PAIRS),$(abspath $(CLOCK_TABLE_PAIRS))) \
	    CTT_OUT=$(abspath $(1)) CTT_THREADS=$(CLOCK_TABLE_THREADS) \
	  $(PNR_EXE) -no_splash -exit scripts/clock_tree_table.tcl > $(1).log 2>&1 \
	  || { tail -n 20 $(1).log; exit 1; }
	python3 scripts/clock_tree_table.py $(1) --paths $(CLOCK_TABLE_PATHS) --out $(1).txt --write-pairs $(1).pairs.in
endef

.PHONY: clock-table clock-table-bad
clock-table:
	$(call run_clock_table,$(CLOCK_TABLE_DIR)/tree)

# A path report cut off after its first path must be refused
clock-table-bad:
	@test -f $(CLOCK_TABLE_DIR)/tree.paths.rpt || { echo "clock-table-bad: run make clock-table first"; exit 1; }
	mkdir -p $(CLOCK_TABLE_DIR)/bad
	cp $(CLOCK_TABLE_DIR)/tree.cells.tsv $(CLOCK_TABLE_DIR)/tree.sinks.tsv $(CLOCK_TABLE_DIR)/bad/
	awk '/^Startpoint: / { count++ } count < 2' $(CLOCK_TABLE_DIR)/tree.paths.rpt > $(CLOCK_TABLE_DIR)/bad/tree.paths.rpt
	@if python3 scripts/clock_tree_table.py $(CLOCK_TABLE_DIR)/bad/tree --out $(CLOCK_TABLE_DIR)/bad/tree.txt \
	    > $(CLOCK_TABLE_DIR)/bad/run.log 2>&1; then \
	  echo "clock-table-bad: a report of one path was accepted"; exit 1; \
	else \
	  tail -n 1 $(CLOCK_TABLE_DIR)/bad/run.log; echo "clock-table-bad: the cut report was refused, as it must be"; \
	fi

# Clock share of power
# The timer lists the clock nets with their drivers and times every register
# and SRAM at the sign-off power corner twice: with the workload's activity,
# and with every pin but the clock held still. scripts/clock_power.py splits
# the sign-off table with both lists. CLK_POWER_SIGNOFF is the folder of a
# sign-off run that held the power check, and CLK_POWER_DB the routed
# database that it judged.
CLK_POWER_DIR ?= $(CHECK_DIR)/clock_power
CLK_POWER_SIGNOFF ?= build/signoff/$(DESIGN)
CLK_POWER_DB ?= $(ORFS_RESULTS)/6_final.odb
CLK_POWER_NAME ?= $(CLK_POWER_DB)
CLK_POWER_BASELINE ?=
CLK_POWER_THREADS ?= 4
CLK_POWER_LIBS = $(subst _SS_,_TT_,$(SYNTH_LIBS)) $(MACRO_LIBS)
CLK_POWER_TABLE = $(CLK_POWER_SIGNOFF)/power/instances.tsv

define run_clock_power
	python3 scripts/clock_power.py --power $(1) --tree $(CLK_POWER_DIR)/tree.tsv \
	  --pins $(CLK_POWER_DIR)/pins.tsv --report $(CLK_POWER_SIGNOFF)/report.json \
	  --limits signoff/$(DESIGN).limits.toml --name "$(CLK_POWER_NAME)" $(2)
endef

$(CLK_POWER_DIR)/pins.tsv: $(CLK_POWER_DB) $(CLK_POWER_SIGNOFF)/activity/activity.tcl scripts/clock_pins.tcl
	@for file in $(CLK_POWER_SIGNOFF)/parasitics/TT.spef $(CLK_POWER_SIGNOFF)/power/ports.sdc; do \
	  test -f $$file || { echo "clock-power: no $$file from the sign-off run"; exit 1; }; \
	done
	@mkdir -p $(CLK_POWER_DIR)
	env CLP_THREADS=$(CLK_POWER_THREADS) CLP_LIBS="$(CLK_POWER_LIBS)" CLP_DB=$(abspath $(CLK_POWER_DB)) \
	    CLP_SPEF=$(abspath $(CLK_POWER_SIGNOFF)/parasitics/TT.spef) CLP_PORTS=$(abspath $(CLK_POWER_SIGNOFF)/power/ports.sdc) \
	    CLP_ACTIVITY=$(abspath $(CLK_POWER_SIGNOFF)/activity/activity.tcl) \
	    CLP_TREE=$(abspath $(CLK_POWER_DIR)/tree.tsv) CLP_OUT=$(abspath $@).new \
	  $(PNR_EXE) -no_splash -exit scripts/clock_pins.tcl > $(CLK_POWER_DIR)/clock_pins.log 2>&1 \
	  || { tail -n 20 $(CLK_POWER_DIR)/clock_pins.log; exit 1; }
	mv $@.new $@

.PHONY: clock-power clock-power-bad
clock-power: $(CLK_POWER_DIR)/pins.tsv
	@test -f $(CLK_POWER_TABLE) || { echo "clock-power: no power table $(CLK_POWER_TABLE)"; exit 1; }
	@$(call run_clock_power,$(CLK_POWER_TABLE),--summary $(CLK_POWER_DIR)/summary.tsv \
	  $(if $(CLK_POWER_BASELINE),--baseline $(CLK_POWER_BASELINE))) > $(CLK_POWER_DIR)/clock_power.rpt; \
	  status=$$?; cat $(CLK_POWER_DIR)/clock_power.rpt; exit $$status

# An empty table, a header alone, a table cut inside a line and one cut at
# the end of a line must each be refused.
clock-power-bad: $(CLK_POWER_DIR)/pins.tsv
	@test -f $(CLK_POWER_TABLE) || { echo "clock-power-bad: no power table $(CLK_POWER_TABLE)"; exit 1; }
	@: > $(CLK_POWER_DIR)/bad_empty.tsv
	@head -n 1 $(CLK_POWER_TABLE) > $(CLK_POWER_DIR)/bad_header.tsv
	@head -c $$(( $$(stat -c %s $(CLK_POWER_TABLE)) / 2 )) $(CLK_POWER_TABLE) > $(CLK_POWER_DIR)/bad_cut.tsv
	@head -n $$(( $$(wc -l < $(CLK_POWER_TABLE)) * 9 / 10 )) $(CLK_POWER_TABLE) > $(CLK_POWER_DIR)/bad_lines.tsv
	@for bad in empty header cut lines; do \
	  if $(call run_clock_power,$(CLK_POWER_DIR)/bad_$$bad.tsv) > $(CLK_POWER_DIR)/bad_$$bad.log 2>&1; then \
	    echo "clock-power-bad: the $$bad table was accepted"; exit 1; \
	  elif grep -q '^clock-power: refused' $(CLK_POWER_DIR)/bad_$$bad.log; then \
	    echo "clock-power-bad: the $$bad table was refused, as it must: $$(tail -n 1 $(CLK_POWER_DIR)/bad_$$bad.log)"; \
	  else \
	    tail -n 5 $(CLK_POWER_DIR)/bad_$$bad.log; echo "clock-power-bad: the $$bad table failed for another reason"; exit 1; \
	  fi; \
	done
