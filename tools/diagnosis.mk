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
