# Margin revision layout: a scripted ECO on each level's routed base database.
# The plan takes the data cones of the new and changed registers from the
# revision's synthesis; the ECO stage adds them to the base, places and routes
# them incrementally and repairs them; the flow's finish stage, views and GDS
# then run on the result in build/margin.
#   make margin-layout      (both levels, the engine first)

ECO_PLAN_ARGS_lz4_engine := --target 'u_compare\.defer_length' \
  --sibling 'block_margin=u_input.block_window[0]$$_DFFE_PP_'
ECO_PLAN_ARGS_esterhazy_cmp := --boxes build/margin/lz4_engine/lz4_engine_slow.lib \
  --target 'u_dispatcher\.in_level\[(4|5|12|13|20|21|28|29|36|37|44|45)\]' --target 'u_cdc\.threshold_held_changed' \
  --port-target 'ahb_hrdata\[[01]\]'
PARTITION_VIEWS_MARGIN := build/margin

margin_env = BLOCK=$(1) BLOCK_BUILD=build/margin/$(1) SDC=constraints/$(1).func.sdc \
  THREADS=$(PNR_THREADS) PARTITIONS="$(PARTITIONS_$(1))" PARTITION_VIEWS=$(PARTITION_VIEWS_MARGIN)

# margin_run BLOCK, SCRIPT, LOG
define margin_run
	@mkdir -p build/margin/$(1)/logs
	ECO_BASE=build/$(1) ECO_PLAN=build/margin/$(1)/eco_plan.tcl $(call margin_env,$(1)) \
	  $(PNR) $(PNR_OPTIONS) $(2) > build/margin/$(1)/logs/$(3).log 2>&1 || \
	  { tail -30 build/margin/$(1)/logs/$(3).log; exit 1; }
	@grep '^FIGURES\|^eco:' build/margin/$(1)/logs/$(3).log || true
endef

build/margin/%/eco_plan.tcl: build/margin/%/synth.v build/%/5_final.v $(wildcard scripts/eco/*.py)
	python3 scripts/eco/eco_plan.py --base build/$*/5_final.v --changed build/margin/$*/synth.v \
	  $(ECO_PLAN_ARGS_$*) --out $@

build/margin/%/4_route.odb: build/margin/%/eco_plan.tcl build/%/5_final.odb flow/stages/eco.tcl flow/%/setup.tcl
	$(call margin_run,$*,flow/stages/eco.tcl,6_eco)

build/margin/%/5_final.odb: build/margin/%/4_route.odb flow/stages/finish.tcl flow/%/setup.tcl
	$(call margin_run,$*,flow/stages/finish.tcl,5_final)

build/margin/%/final.def: build/margin/%/5_final.odb
	cp build/margin/$*/5_final.def $@

# Cells that the ECO added, removed, moved or resized: at most 2% of the level's
build/margin/%/eco_changes.txt: build/margin/%/final.def build/%/final.def scripts/eco/eco_changes.py
	python3 scripts/eco/eco_changes.py build/$*/final.def build/margin/$*/final.def > $@ || { cat $@; exit 1; }
	@cat $@

build/margin/lz4_engine/lz4_engine_%.lib: build/margin/lz4_engine/5_final.odb flow/stages/views.tcl
	@mkdir -p build/margin/lz4_engine/logs
	VIEW_CORNER=$* $(call margin_env,lz4_engine) $(PNR) $(PNR_OPTIONS) flow/stages/views.tcl \
	  > build/margin/lz4_engine/logs/views_$*.log 2>&1 || { tail -30 build/margin/lz4_engine/logs/views_$*.log; exit 1; }
build/margin/lz4_engine/lz4_engine.lef: build/margin/lz4_engine/lz4_engine_slow.lib
MARGIN_ENGINE_VIEWS := $(patsubst build/%,build/margin/%,$(ENGINE_VIEWS))

build/margin/esterhazy_cmp/eco_plan.tcl: $(MARGIN_ENGINE_VIEWS)
# The top's synthesis reads its engine's slow view, so that view comes first
build/margin/esterhazy_cmp/synth.v: build/margin/lz4_engine/lz4_engine_slow.lib

build/margin/%/final.gds: build/margin/%/final.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd def=$< -rd out=$@ \
	  -rd lefs="$(GDS_LEFS) $(abspath $(patsubst build/%,build/margin/%,$(GDS_PARTITION_LEFS_$*)))" \
	  -rd gds="$(GDS_CELLS) $(patsubst build/%,build/margin/%,$(GDS_CELLS_$*))" > build/margin/$*/logs/gds.log 2>&1 || \
	  { tail -5 build/margin/$*/logs/gds.log; exit 1; }
build/margin/esterhazy_cmp/final.gds: build/margin/lz4_engine/final.gds

.SECONDARY: $(foreach level,lz4_engine esterhazy_cmp,build/margin/$(level)/synth.v build/margin/$(level)/eco_plan.tcl build/margin/$(level)/4_route.odb build/margin/$(level)/5_final.odb build/margin/$(level)/final.def)
.PHONY: margin-layout
margin-layout: margin-rtl $(MARGIN_ENGINE_VIEWS) build/margin/lz4_engine/final.gds build/margin/lz4_engine/eco_changes.txt \
  build/margin/esterhazy_cmp/final.gds build/margin/esterhazy_cmp/eco_changes.txt

# The engine's loop margin before and after the ECO
ENGINE_LOOP_REPORTS := build/lz4_engine/loop_margin.txt build/margin/lz4_engine/loop_margin.txt
$(ENGINE_LOOP_REPORTS): %/loop_margin.txt: %/5_final.odb scripts/eco/loop_margin.tcl
	LOOP_REPORT=$@ BLOCK=lz4_engine BLOCK_BUILD=$* SDC=constraints/lz4_engine.func.sdc THREADS=$(PNR_THREADS) PARTITIONS="" \
	  $(PNR) $(PNR_OPTIONS) scripts/eco/loop_margin.tcl > $*/logs/loop_margin.log 2>&1 || { tail -20 $*/logs/loop_margin.log; exit 1; }
	@cat $@
.PHONY: margin-loop
margin-loop: $(ENGINE_LOOP_REPORTS)
