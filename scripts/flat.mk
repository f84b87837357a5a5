# Flat timing of the top with every engine placement. The inputs are copied to
# build/flat/inputs first, so that a layout rerun meanwhile cannot mix two runs;
# FLAT_SNAPSHOT=no times the copy already there.

ifndef FLAT_TIMER
include tools/flat.mk
endif

.PHONY: flat

FLAT_TOP := esterhazy_cmp
FLAT_PARTITION := lz4_engine
FLAT_DIR := build/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_THREADS ?= $(or $(THREADS),4)
FLAT_TIMEOUT ?= 1800
FLAT_SNAPSHOT ?= yes

# Limits of the plan's clock targets; unannotated nets count only those with a load
FLAT_INSERTION_LIMIT_PS ?= 650
FLAT_SKEW_LIMIT_PS ?= 120
FLAT_UNANNOTATED_LIMIT ?= 10

# Each level's final netlist, whichever name its flow gave it, and its parasitics
flat_netlist = $(firstword $(wildcard build/$(1)/5_final.v build/$(1)/final.v) build/$(1)/5_final.v)
FLAT_NETLIST_$(FLAT_PARTITION) ?= $(call flat_netlist,$(FLAT_PARTITION))
FLAT_NETLIST_$(FLAT_TOP) ?= $(call flat_netlist,$(FLAT_TOP))
FLAT_SPEF_$(FLAT_PARTITION) ?= build/$(FLAT_PARTITION)/5_final.spef
FLAT_SPEF_$(FLAT_TOP) ?= build/$(FLAT_TOP)/5_final.spef

flat_env = FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_INPUTS=$(FLAT_DIR)/inputs FLAT_OUT=$(FLAT_DIR) \
  FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

# The runs go one after another, each on FLAT_THREADS threads, and all of them
# run even when one fails, so that the summary shows every mode and corner.
flat:
	@command -v $(FLAT_TIMER) > /dev/null || { echo "flat timing: no $(FLAT_TIMER) on this machine"; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@if [ "$(FLAT_SNAPSHOT)" != no ]; then \
	  tclsh scripts/flat/snapshot.tcl $(FLAT_DIR)/inputs \
	    $(foreach level,$(FLAT_PARTITION) $(FLAT_TOP),$(level) $(FLAT_NETLIST_$(level)) $(FLAT_SPEF_$(level))); \
	fi
	@status=0; for run in $(FLAT_RUNS); do \
	  rm -f $(FLAT_DIR)/$$run.result $(FLAT_DIR)/$$run.rpt $(FLAT_DIR)/$$run.sinks; \
	  start=$$SECONDS; code=0; \
	  $(flat_env) FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} timeout $(FLAT_TIMEOUT) \
	    $(FLAT_TIMER) $(FLAT_TIMER_OPTIONS) scripts/flat/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 || code=$$?; \
	  [ $$code -eq 124 ] && echo "flat timing $$run: time-out after $(FLAT_TIMEOUT) s"; \
	  echo "flat timing $$run: exit $$code after $$((SECONDS - start)) s, see $(FLAT_DIR)/$$run.rpt"; \
	  [ $$code -eq 0 ] || status=1; \
	done; \
	tclsh scripts/flat/summary.tcl $(FLAT_DIR) $(FLAT_TOP) $(FLAT_RUNS) || status=1; \
	exit $$status

# The margin revision's layouts, in a folder of their own
.PHONY: flat-margin
flat-margin:
	$(MAKE) --no-print-directory flat FLAT_DIR=build/flat_margin \
	  $(foreach level,$(FLAT_PARTITION) $(FLAT_TOP),FLAT_NETLIST_$(level)=build/margin/$(level)/5_final.v \
	  FLAT_SPEF_$(level)=build/margin/$(level)/5_final.spef)
