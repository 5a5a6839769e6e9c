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
