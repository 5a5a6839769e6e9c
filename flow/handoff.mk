# Hand-off views of a routed rebec_prs, read after tools/tools.mk

ifndef ORFS_RESULTS
  $(error flow/handoff.mk needs the layout settings of tools/tools.mk first)
endif

# Source database
# HANDOFF_DB picks the routed database, such as the ECO database of the kit
# update, whose views are then built with HANDOFF_PLATFORM set to the updated
# platform copy.
HANDOFF_DB ?= $(ORFS_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_DB)).gds
HANDOFF_PLATFORM ?= $(PLATFORM_DIR)
HANDOFF_DIR ?= build/handoff

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func bist shift
HANDOFF_MODEL_MODE := func
HANDOFF_SDC_FILES := $(SDC_FILE) constraints/$(DESIGN)_scan.sdc

# Corner libraries and extraction rules
# ASAP7 ships one set of extraction rules, so the three corners share it
# until the kit gives corner rules.
HANDOFF_LIB_DIR = $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_RULES_slow ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_RULES_typical ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_RULES_fast ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules

handoff_corner_tag = $(or $(word 2,$(subst :, ,$(filter $(1):%,slow:SS typical:TT fast:FF))),$(error no corner $(1)))
handoff_libs = $(filter-out %_250407.lib.gz,$(foreach vt,$(SYNTH_VTS),\
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(call handoff_corner_tag,$(1))_nldm_2*.lib.gz)) \
	$(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(call handoff_corner_tag,$(1))_nldm_220123.lib)) \
	$(foreach cell,$(MACRO_CELLS),$(HANDOFF_LIB_DIR)/$(cell).lib)

# Five groups in each of three Vts, and the two macros, which have one
# view for every corner.
HANDOFF_LIB_COUNT := 17
define check_handoff_libs
	@test $(words $(call handoff_libs,$(1))) -eq $(HANDOFF_LIB_COUNT) || \
	  { echo "handoff: $(words $(call handoff_libs,$(1))) libraries at the $(1) corner, $(HANDOFF_LIB_COUNT) expected"; exit 1; }
	@for lib in $(call handoff_libs,$(1)); do test -f $$lib || { echo "handoff: no $$lib"; exit 1; }; done
endef

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/model/$(DESIGN)_$(HANDOFF_MODEL_MODE).sdc

.PHONY: handoff check-handoff check-handoff-lef check-handoff-lef-bad check-handoff-liberty \
	check-handoff-liberty-bad check-handoff-corners check-handoff-corners-bad check-handoff-sdc check-handoff-sdc-bad

handoff: $(HANDOFF_DIR)/manifest.txt

# Every view is rebuilt when the database, the GDS, the constraints, the
# scripts or the extraction rules change in content, or the libraries change.
HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SDC_FILES) $(wildcard flow/handoff_*.tcl) tools/tools.mk \
	$(sort $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RULES_$(corner))))
HANDOFF_SETTINGS = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner))) $(HANDOFF_MODEL_MODE)

$(HANDOFF_DIR)/inputs.stamp: $(HANDOFF_DB) $(HANDOFF_GDS) FORCE
	@mkdir -p $(HANDOFF_DIR)/logs $(dir $(HANDOFF_MODEL_SDC))
	$(call content_stamp,$(HANDOFF_INPUTS),$(HANDOFF_SETTINGS))

# GDS
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_DIR)/inputs.stamp
	cp $(HANDOFF_GDS) $@

# Abstract and netlist
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_DIR)/inputs.stamp
	$(write_handoff_abstract)

# Parasitics, one session a corner
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/inputs.stamp
	$(call write_handoff_spef,$*)

# Constraints of each mode, resolved on the slow corner's parasitics
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_slow.spef
	$(call check_handoff_libs,slow)
	$(call write_handoff_sdc,$*)
	@if grep -n '^[[:space:]]*source\|/opt/' $@; then echo "handoff: $@ still reads installed files"; rm -f $@; exit 1; fi

# The timing models take the functional constraints without the driving
# cells, which name the slow library and would count a driver into every
# arc of every corner.
$(HANDOFF_MODEL_SDC): $(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_MODEL_MODE).sdc
	grep -v '^set_driving_cell ' $< > $@
	@if grep -n 'set_driving_cell' $@; then echo "handoff: driving cells left in $@"; rm -f $@; exit 1; fi

# Timing model, one session a corner
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_MODEL_SDC)
	$(call check_handoff_libs,$*)
	$(call write_handoff_timing_model,$*)

# Record of where the views come from
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	{ echo "database $(abspath $(HANDOFF_DB))"; \
	  echo "gds $(abspath $(HANDOFF_GDS))"; \
	  echo "platform $(abspath $(HANDOFF_PLATFORM))"; \
	  $(foreach corner,$(HANDOFF_CORNERS),echo "rules $(corner) $(abspath $(HANDOFF_RULES_$(corner)))";) \
	  echo "timing models from mode $(HANDOFF_MODEL_MODE)"; \
	  sha256sum $(HANDOFF_DB) $(HANDOFF_VIEWS); } > $@
	cat $@

# Checks of the views
check-handoff: check-handoff-lef check-handoff-liberty check-handoff-corners check-handoff-sdc

check-handoff-lef: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v
	python3 scripts/check_views.py lef --lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v --top $(DESIGN)

# The same check on a copy of the LEF without the pin irq, which must fail.
check-handoff-lef-bad: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_DIR)/bad
	awk '$$1 == "PIN" && $$2 == "irq" { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == "irq" { skip = 0 }' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_DIR)/bad/no_irq.lef
	@if python3 scripts/check_views.py lef --lef $(HANDOFF_DIR)/bad/no_irq.lef --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	    --top $(DESIGN) > $(HANDOFF_DIR)/bad/no_irq.log 2>&1; then \
	  cat $(HANDOFF_DIR)/bad/no_irq.log; echo "check-handoff-lef-bad: the check passed a LEF without irq"; exit 1; \
	elif grep '^FAIL irq: port of the netlist without a LEF pin' $(HANDOFF_DIR)/bad/no_irq.log; then \
	  echo "check-handoff-lef-bad: the check failed on the LEF without irq, as it must"; \
	else \
	  cat $(HANDOFF_DIR)/bad/no_irq.log; echo "check-handoff-lef-bad: the check failed for another reason"; exit 1; \
	fi

HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)

check-handoff-liberty: $(HANDOFF_LIBERTY) $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/$(DESIGN).v
	python3 scripts/check_views.py liberty --sdc $(HANDOFF_MODEL_SDC) --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  --top $(DESIGN) $(HANDOFF_LIBERTY)

# The same check on a copy of the slow model whose arcs at fft_valid are
# related to fab_clk, which must fail on that input.
check-handoff-liberty-bad: $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_MODEL_SDC) $(HANDOFF_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_DIR)/bad
	awk '/^ *pin\("fft_valid"\) \{/ { inside = 1 } inside && /related_pin : "core_clk"/ { sub(/core_clk/, "fab_clk"); moved++ } \
	     inside && /^    \}$$/ { inside = 0 } { print } END { if (!moved) exit 1 }' \
	  $(HANDOFF_DIR)/$(DESIGN)_slow.lib > $(HANDOFF_DIR)/bad/moved_arcs.lib
	@if python3 scripts/check_views.py liberty --sdc $(HANDOFF_MODEL_SDC) --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	    --top $(DESIGN) $(HANDOFF_DIR)/bad/moved_arcs.lib > $(HANDOFF_DIR)/bad/moved_arcs.log 2>&1; then \
	  cat $(HANDOFF_DIR)/bad/moved_arcs.log; echo "check-handoff-liberty-bad: the check passed arcs to the wrong clock"; exit 1; \
	elif grep '^FAIL .*: input fft_valid has no setup arc to core_clk' $(HANDOFF_DIR)/bad/moved_arcs.log; then \
	  echo "check-handoff-liberty-bad: the check failed on the moved arcs, as it must"; \
	else \
	  cat $(HANDOFF_DIR)/bad/moved_arcs.log; echo "check-handoff-liberty-bad: the check failed for another reason"; exit 1; \
	fi

# Each model is written in a session of its own corner. A model written with
# several corners loaded takes the slow corner's clock-to-output into the
# fast model, which would hide hold misses at the top: every clock-to-output
# and insertion arc must rise from the fast to the typical to the slow model.
check-handoff-corners: $(HANDOFF_LIBERTY)
	python3 scripts/check_views.py corners --top $(DESIGN) --fast $(HANDOFF_DIR)/$(DESIGN)_fast.lib \
	  --typical $(HANDOFF_DIR)/$(DESIGN)_typical.lib --slow $(HANDOFF_DIR)/$(DESIGN)_slow.lib

# The same check with the slow model given as the fast one, which must fail.
check-handoff-corners-bad: $(HANDOFF_LIBERTY)
	@mkdir -p $(HANDOFF_DIR)/bad
	@if python3 scripts/check_views.py corners --top $(DESIGN) --fast $(HANDOFF_DIR)/$(DESIGN)_slow.lib \
	    --typical $(HANDOFF_DIR)/$(DESIGN)_typical.lib --slow $(HANDOFF_DIR)/$(DESIGN)_slow.lib > $(HANDOFF_DIR)/bad/slow_as_fast.log 2>&1; then \
	  cat $(HANDOFF_DIR)/bad/slow_as_fast.log; echo "check-handoff-corners-bad: the check passed a fast model with the slow delays"; exit 1; \
	elif grep '^model corners failed' $(HANDOFF_DIR)/bad/slow_as_fast.log; then \
	  echo "check-handoff-corners-bad: the check failed on the fast model with the slow delays, as it must"; \
	else \
	  cat $(HANDOFF_DIR)/bad/slow_as_fast.log; echo "check-handoff-corners-bad: the check failed for another reason"; exit 1; \
	fi

# Each mode's SDC read into a fresh timer with the netlist and the slow
# libraries. The kit's own Liberty warnings come before the SDC is read and
# are left out; anything the timer says from the SDC on fails the check.
# $(1) is the SDC and $(2) the log.
define read_handoff_sdc
	env READ_LIBS="$(call handoff_libs,slow)" READ_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v READ_TOP=$(DESIGN) READ_SDC=$(1) \
	  sta -no_init -no_splash -exit scripts/read_sdc.tcl > $(2) 2>&1 \
	  && awk 'index($$0, "read_sdc: ") == 1 { seen = 1 } seen && tolower($$0) ~ /warning|error/ { print; bad = 1 } \
	          /^read_sdc: [0-9]+ clocks/ { done = 1 } END { exit (bad || !done) }' $(2)
endef

check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) $(HANDOFF_DIR)/$(DESIGN).v
	$(call check_handoff_libs,slow)
	@for mode in $(HANDOFF_MODES); do \
	  if $(call read_handoff_sdc,$(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc,$(HANDOFF_DIR)/logs/read_$$mode.log); then \
	    grep '^read_sdc: [0-9]' $(HANDOFF_DIR)/logs/read_$$mode.log | sed "s/^/$$mode: /"; \
	  else \
	    tail -n 5 $(HANDOFF_DIR)/logs/read_$$mode.log; echo "check-handoff-sdc: $$mode failed"; exit 1; \
	  fi; \
	done
	@echo "check-handoff-sdc passed: $(HANDOFF_MODES) read without a warning"

# The same read of a copy of the func SDC that names the port fft_valid_late,
# which the design does not have, and must fail.
check-handoff-sdc-bad: $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_DIR)/bad
	sed 's/get_ports {fft_valid}/get_ports {fft_valid_late}/' $< > $(HANDOFF_DIR)/bad/unknown_port.sdc
	@if cmp -s $< $(HANDOFF_DIR)/bad/unknown_port.sdc; then echo "check-handoff-sdc-bad: fft_valid not found"; exit 1; fi
	@if $(call read_handoff_sdc,$(HANDOFF_DIR)/bad/unknown_port.sdc,$(HANDOFF_DIR)/bad/unknown_port.log); then \
	  echo "check-handoff-sdc-bad: the check passed an unknown port"; exit 1; \
	elif grep -i 'warning.*fft_valid_late' $(HANDOFF_DIR)/bad/unknown_port.log; then \
	  echo "check-handoff-sdc-bad: the check failed on the unknown port, as it must"; \
	else \
	  tail -n 5 $(HANDOFF_DIR)/bad/unknown_port.log; echo "check-handoff-sdc-bad: the check failed for another reason"; exit 1; \
	fi
