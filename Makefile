SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

LEVELS := lz4_engine esterhazy_cmp
THREADS := 4
export THREADS

.PHONY: all synth bench early equivalence slvt signoff signoff-layouts signoff-runs signoff-checks signoff-figures ci ci-lane FORCE
all: signoff

# SOURCES
# The file lists come from each level's design description, which sign-off also reads.
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
RTL_lz4_engine := $(call design_files,lz4_engine)
RTL_esterhazy_cmp := $(call design_files,esterhazy_cmp)

# TOOLS, LAYOUT AND THE PROJECT'S OWN CHECKS
include tools/tools.mk
include flow/flow.mk
include flow/margin.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/ir_spread/ir_spread.mk
include scripts/port_budgets/port_budgets.mk
include eco/margin.mk

# What the layout's include gives for each level: the target of its last stage, the
# placed DEF, the last netlist, the files that sign-off reads, its layouts from last
# to first, and its floorplan and scan check. Until a stage has run its file is
# missing, and the steps fall back to the stage before.
define level_defaults
LAYOUT_TARGET_$(1) ?=
PLACED_DEF_$(1) ?= build/$(1)/2_place.def
FINAL_NETLIST_$(1) ?= build/$(1)/final.v
SIGNOFF_FILES_$(1) ?= build/$(1)/final.def build/$(1)/final.gds
LAYOUTS_$(1) ?= build/$(1)/final.def build/$(1)/4_route.def build/$(1)/3_cts.def build/$(1)/2_place.def build/$(1)/1_floorplan.def
FLOORPLAN_CHECK_$(1) ?=
EQ_NETLIST_$(1) = $$(firstword $$(wildcard $$(FINAL_NETLIST_$(1))) build/$(1)/synth.v)
EARLY_INPUT_$(1) = $$(firstword $$(wildcard $$(PLACED_DEF_$(1))) build/$(1)/synth.v)
LAST_LAYOUT_$(1) = $$(firstword $$(wildcard $$(LAYOUTS_$(1))) build/$(1)/synth.v)
endef
$(foreach level,$(LEVELS),$(eval $(call level_defaults,$(level))))

# The top takes the engine as a black box, with its slow timing view once the layout has written one.
# The view is looked for when a recipe runs, not when make starts: in one make
# that lays out the engine first (make signoff), a look at the start would find
# none, and the stamp would then call for the top's synthesis again without it.
ENGINE_SLOW_LIB ?= build/lz4_engine/lz4_engine_slow.lib
BOXES_esterhazy_cmp := lz4_engine
BOX_LIBS_esterhazy_cmp = $(wildcard $(ENGINE_SLOW_LIB))

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its stamp
# holds a hash of the inputs and is rewritten only when that hash differs.
hash_stamp = @mkdir -p $(@D); sum=$$(sha256sum $(1) | sha256sum | cut -c1-64); \
  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

FORCE:
.PRECIOUS: build/%/equivalence.stamp

build/lz4_engine/synth.stamp: FORCE
	$(call hash_stamp,$(RTL_lz4_engine) tools/synth.tcl constraints/lz4_engine.sdc constraints/lz4_engine.func.sdc)

# The engine's view counts by its content, but synthesis of the top does not rebuild it.
build/esterhazy_cmp/synth.stamp: FORCE
	$(call hash_stamp,$(RTL_esterhazy_cmp) $(BOX_LIBS_esterhazy_cmp) tools/synth.tcl constraints/esterhazy_cmp.sdc constraints/esterhazy_cmp.func.sdc)

build/%/equivalence.stamp: FORCE build/%/synth.v
	$(call hash_stamp,$(RTL_$*) $(EQ_NETLIST_$*) $(EQ_JOB_FILES))

# STAGES
synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)

bench:
	@failed=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench || failed=1; done; \
	exit $$failed

early: $(foreach level,$(LEVELS),early-$(level))
early-%:
	signoff run signoff/$*.toml -j $(THREADS) --early $(EARLY_INPUT_$*)

equivalence: $(foreach level,$(LEVELS),build/$(level)/equivalence.pass)

slvt: $(foreach level,$(LEVELS),slvt-$(level))
slvt-%:
	python3 scripts/slvt_share.py $(LAST_LAYOUT_$*)

layout-%:
	@if [ -z "$(LAYOUT_TARGET_$*)" ]; then echo "no layout flow for $*"; exit 1; fi
	$(MAKE) $(LAYOUT_TARGET_$*)

floorplan-check-%:
	@if [ -z "$(FLOORPLAN_CHECK_$*)" ]; then echo "no floorplan and scan check for $*"; exit 1; fi
	$(MAKE) $(FLOORPLAN_CHECK_$*)

# SIGN-OFF
# Every level from its sources to GDS, the engine first, since the top reads its views.
# Then the sign-off command and the project's own checks at each level: SLVT share,
# equivalence, floorplan and scan, four-state simulation, scan shift, port traces
# and the engine's port budgets at the top.
signoff:
	@$(MAKE) --no-print-directory -k signoff-layouts signoff-runs signoff-checks

signoff-layouts: $(foreach level,$(LEVELS),layout-$(level))
	$(MAKE) $(foreach level,$(LEVELS),$(SIGNOFF_FILES_$(level)))
	$(MAKE) margin-layout

signoff-runs: $(foreach level,$(LEVELS),signoff-run-$(level) signoff-run-$(level)-margin)
# SIGNOFF_ARGS=--record writes each whole run's figures into runs/signoff.csv,
# the record that the runs without it compare with
SIGNOFF_ARGS ?=
signoff-run-%:
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_ARGS)

# The top's power counts each engine at its own whole run's figure, and at 0 W
# without one: the top runs after the engine and only on the engine's current layout.
signoff-run-esterhazy_cmp: signoff-run-lz4_engine
	python3 scripts/signoff_order/engine_run_ready.py build/signoff/lz4_engine/report.json build/lz4_engine/final.gds
	signoff run signoff/esterhazy_cmp.toml -j $(THREADS) $(SIGNOFF_ARGS)

# The margin revision's runs follow the base's, one whole run at a time, and
# its top reads its own engine's run
signoff-run-lz4_engine-margin: signoff-run-esterhazy_cmp
	signoff run signoff/lz4_engine_margin.toml -j $(THREADS) $(SIGNOFF_ARGS)
signoff-run-esterhazy_cmp-margin: signoff-run-lz4_engine-margin
	python3 scripts/signoff_order/engine_run_ready.py build/signoff/lz4_engine-margin/report.json build/margin/lz4_engine/final.gds
	signoff run signoff/esterhazy_cmp_margin.toml -j $(THREADS) $(SIGNOFF_ARGS)

# The whole runs' verdicts and figures, written to runs/signoff_runs.csv for the
# records after make signoff (stops where a run is missing or not whole).
# runs/signoff.csv is the sign-off command's own record (written by --record),
# which its record check compares with; this table stays apart from it.
SIGNOFF_NAMES := lz4_engine esterhazy_cmp lz4_engine-margin esterhazy_cmp-margin
signoff-figures:
	python3 scripts/records/signoff_figures.py runs/signoff_runs.csv $(foreach name,$(SIGNOFF_NAMES),build/signoff/$(name)/report.json)

signoff-checks: margin-checks bumps-check macro-clocks-check positions-check gate-reset-check cdc-reset-check slvt equivalence $(foreach level,$(LEVELS),floorplan-check-$(level)) xcheck scanshift porttraces-compare flat ir-spread port-budgets porttraces-netlist

.PHONY: margin-checks
margin-checks: $(foreach level,$(LEVELS),build/margin/$(level)/equivalence.pass) macro-clocks-check-margin scanshift-margin porttraces-margin margin-loop flat-margin ir-spread-margin porttraces-netlist-margin

# CONTINUOUS INTEGRATION
# Each step runs on its own and is judged alone. A failed step whose name stands
# as a row in signoff/pending is a known miss, and so is a sign-off run whose
# failures are all pending rows (open): both are reported and do not fail the run.
# Mutants joined the bench checks once both benches passed, and coverage after them.
# The steps run in lanes, each lane one step at a time with THREADS threads: the
# benches beside the layouts from the start; once the engine is laid out, its
# checks beside the top's layout; and once the top is placed, its early check
# beside the rest of its layout and checks. The bench runs write their own
# sign-off folders, since the early checks empty the levels' default ones.
BENCH_CHECKS := lock,design,bench,coverage,mutants
CI_LANE_bench := $(foreach level,$(LEVELS),bench_$(level)) $(foreach level,$(LEVELS),bench_margin_$(level)) \
  positions gate_reset cdc_reset
CI_LANE_engine := synth_lz4_engine layout_lz4_engine
CI_LANE_engine_checks := $(foreach step,slack drc early floorplan equivalence slvt,$(step)_lz4_engine) macro_clocks
CI_LANE_top := synth_esterhazy_cmp place_esterhazy_cmp
CI_LANE_top_early := early_esterhazy_cmp
CI_LANE_top_checks := $(foreach step,layout slack drc floorplan equivalence slvt,$(step)_esterhazy_cmp) bumps
CI_STEPS := $(CI_LANE_bench) $(CI_LANE_engine) $(CI_LANE_engine_checks) $(CI_LANE_top) $(CI_LANE_top_early) \
  $(CI_LANE_top_checks)

ci-bench_%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/ci/signoff/$*
# The margin revision's patches must apply to the frozen sources, and its benches pass
ci-bench_margin_%:
	$(MAKE) margin-rtl
	signoff run signoff/$*_margin.toml -j $(THREADS) --only lock,design,bench
ci-synth_%:
	$(MAKE) build/$*/synth.v
ci-layout_%:
	$(MAKE) layout-$*
# Placement alone, so that the early check can start on the placed layout
ci-place_%:
	$(MAKE) $*-place
# Setup and hold slack of the last stage that the layout reported
ci-slack_%:
	@report=$(firstword $(wildcard $(foreach stage,5_final 4_global_route_repaired 3_cts 2_place,build/$*/reports/$(stage).rpt))); \
	  [ -n "$$report" ] || { echo "no stage report for $*"; exit 1; }; \
	  line=$$(grep -m1 '^FIGURES' $$report); echo "$$line"; \
	  setup=$$(sed -n 's/.* setup_wns_ps=\([-0-9.]*\).*/\1/p' <<< "$$line"); \
	  hold=$$(sed -n 's/.* hold_wns_ps=\([-0-9.]*\).*/\1/p' <<< "$$line"); \
	  [ -n "$$setup" ] && [ -n "$$hold" ] || { echo "no slack in $$report"; exit 1; }; \
	  awk -v setup="$$setup" -v hold="$$hold" 'BEGIN { exit !(setup >= 0 && hold >= 0) }'
# The router's violations
ci-drc_%:
	@[ -f build/$*/reports/route_drc.rpt ] || { echo "no router violation report for $*"; exit 1; }
	@count=$$(grep -c 'violation' build/$*/reports/route_drc.rpt || true); \
	  echo "router violations of $*: $$count"; [ "$$count" -eq 0 ] && [ ! -s build/$*/reports/route_drc.rpt ]
ci-early_%:
	$(MAKE) early-$*
ci-floorplan_%:
	$(MAKE) floorplan-check-$*
ci-equivalence_%:
	$(MAKE) build/$*/equivalence.pass
ci-slvt_%:
	$(MAKE) slvt-$*
ci-bumps:
	$(MAKE) bumps-check
ci-positions:
	$(MAKE) positions-check
ci-macro_clocks:
	$(MAKE) macro-clocks-check
ci-gate_reset:
	$(MAKE) gate-reset-check
ci-cdc_reset:
	$(MAKE) cdc-reset-check

# ci-lane CI_LANE="STEPS": one lane's steps in turn, a line each
ci-lane:
	@for step in $(CI_LANE); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory ci-$$step > build/ci/$$step.log 2>&1; then \
	    if grep -qE '^SIGNOFF (OPEN|PARTIAL.*; open: )' build/ci/$$step.log; then \
	      echo "KNOWN $$step ($$((SECONDS - start)) s): open items of signoff/pending"; \
	    else \
	      echo "PASS  $$step ($$((SECONDS - start)) s)"; \
	    fi; \
	  elif row=$$(awk -v key="$$step" '$$1 == key' signoff/pending) && [ -n "$$row" ]; then \
	    echo "KNOWN $$step ($$((SECONDS - start)) s): $$row"; \
	  else \
	    echo "FAIL  $$step ($$((SECONDS - start)) s), build/ci/$$step.log ends:"; \
	    tail -15 build/ci/$$step.log | sed 's/^/      /'; \
	  fi; \
	done

ci:
	@mkdir -p build/ci
	@rm -f build/ci/lane_*.out
	@{ $(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_bench)" | tee build/ci/lane_bench.out; } & \
	{ $(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_engine)" | tee build/ci/lane_engine.out; \
	  { $(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_engine_checks)" | tee build/ci/lane_engine_checks.out; } & \
	  { $(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_top)" | tee build/ci/lane_top.out; \
	    { $(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_top_early)" | tee build/ci/lane_top_early.out; } & \
	    { $(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_LANE_top_checks)" | tee build/ci/lane_top_checks.out; } & \
	    wait; } & \
	  wait; } & \
	wait; \
	results=$$(cat build/ci/lane_*.out); \
	steps=$$(grep -cE '^(PASS |KNOWN|FAIL )' <<< "$$results" || true); \
	passed=$$(grep -c '^PASS ' <<< "$$results" || true); \
	known=$$(grep -c '^KNOWN' <<< "$$results" || true); \
	failed=$$(grep -c '^FAIL ' <<< "$$results" || true); \
	if [ "$$steps" -ne $(words $(CI_STEPS)) ]; then \
	  echo "FAIL  ci: $$steps of $(words $(CI_STEPS)) steps reported"; failed=$$((failed + 1)); \
	fi; \
	echo "known misses: $$known"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
