# Physical stages of each level: the engine partition first, then the top
# on the engine's abstract. Each stage reads the database of the one before.
#   make lz4_engine-place      (floorplan and placement)
#   make esterhazy_cmp-route
#   make lz4_engine-views      (abstract LEF and Liberty for the top)

ifndef PNR_OPTIONS
include tools/pnr.mk
endif

FLOW_BLOCKS := lz4_engine esterhazy_cmp
FLOW_STAGES := floorplan place cts route finish
FLOW_COMMON := $(wildcard flow/common/*.tcl)
VIEW_CORNERS := slow fast typical

PARTITIONS_esterhazy_cmp := lz4_engine
ENGINE_VIEWS := build/lz4_engine/lz4_engine.lef $(foreach corner,$(VIEW_CORNERS),build/lz4_engine/lz4_engine_$(corner).lib)

flow_env = BLOCK=$(1) BLOCK_BUILD=build/$(1) NETLIST=build/$(1)/synth.v \
  SDC=constraints/$(1).func.sdc THREADS=$(PNR_THREADS) PARTITIONS="$(PARTITIONS_$(1))"

# flow_run BLOCK, SCRIPT, LOG
define flow_run
	@mkdir -p build/$(1)/logs
	$(call flow_env,$(1)) $(PNR) $(PNR_OPTIONS) $(2) > build/$(1)/logs/$(3).log 2>&1 || \
	  { tail -30 build/$(1)/logs/$(3).log; exit 1; }
	@grep '^FIGURES' build/$(1)/logs/$(3).log || true
endef

build/%/1_floorplan.odb: build/%/synth.v constraints/%.func.sdc flow/stages/floorplan.tcl \
    flow/%/setup.tcl flow/%/floorplan.tcl flow/%/pdn.tcl scripts/scan_swap.tcl $(FLOW_COMMON)
	$(call flow_run,$*,flow/stages/floorplan.tcl,1_floorplan)

build/%/2_place.odb: build/%/1_floorplan.odb flow/stages/place.tcl flow/%/setup.tcl flow/%/eco.tcl scripts/scan_stitch.tcl
	$(call flow_run,$*,flow/stages/place.tcl,2_place)

build/%/3_cts.odb: build/%/2_place.odb flow/stages/cts.tcl flow/%/setup.tcl flow/%/clock.tcl scripts/scan_reorder.tcl
	$(call flow_run,$*,flow/stages/cts.tcl,3_cts)

build/%/4_route.odb: build/%/3_cts.odb flow/stages/route.tcl flow/%/setup.tcl
	$(call flow_run,$*,flow/stages/route.tcl,4_route)

build/%/5_final.odb: build/%/4_route.odb flow/stages/finish.tcl flow/%/setup.tcl
	$(call flow_run,$*,flow/stages/finish.tcl,5_final)

# One corner's view a session
build/lz4_engine/lz4_engine_%.lib: build/lz4_engine/5_final.odb flow/stages/views.tcl
	@mkdir -p build/lz4_engine/logs
	VIEW_CORNER=$* $(call flow_env,lz4_engine) $(PNR) $(PNR_OPTIONS) flow/stages/views.tcl > build/lz4_engine/logs/views_$*.log 2>&1 || \
	  { tail -30 build/lz4_engine/logs/views_$*.log; exit 1; }

build/lz4_engine/lz4_engine.lef: build/lz4_engine/lz4_engine_slow.lib

build/esterhazy_cmp/1_floorplan.odb: $(ENGINE_VIEWS)

# Sign-off reads the final layout under a plain name
build/%/final.def: build/%/5_final.odb
	cp build/$*/5_final.def $@

# GDS: the final DEF with the kit's cells, and at the top the engine's own GDS
KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# A partition's abstract by its path in the build (the margin revision maps it to
# build/margin), given to the reader absolute, since it takes LEF paths from the
# DEF's folder
GDS_PARTITION_LEFS_esterhazy_cmp := build/lz4_engine/lz4_engine.lef
GDS_LEFS_esterhazy_cmp := $(abspath $(GDS_PARTITION_LEFS_esterhazy_cmp))
GDS_CELLS_esterhazy_cmp := build/lz4_engine/final.gds

build/%/final.gds: build/%/final.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd def=$< -rd out=$@ \
	  -rd lefs="$(GDS_LEFS) $(GDS_LEFS_$*)" -rd gds="$(GDS_CELLS) $(GDS_CELLS_$*)" > build/$*/logs/gds.log 2>&1 || \
	  { tail -5 build/$*/logs/gds.log; exit 1; }

build/esterhazy_cmp/final.gds: build/lz4_engine/final.gds

# What the Makefile takes from the layout flow for each level
LAYOUT_TARGET_lz4_engine := lz4_engine-views build/lz4_engine/final.gds
LAYOUT_TARGET_esterhazy_cmp := esterhazy_cmp-finish build/esterhazy_cmp/final.gds
$(foreach block,$(FLOW_BLOCKS),$(eval FINAL_NETLIST_$(block) := build/$(block)/5_final.v))
$(foreach block,$(FLOW_BLOCKS),$(eval LAYOUTS_$(block) := $(foreach stage,5_final 4_route 3_cts 2_place 1_floorplan,build/$(block)/$(stage).def)))
$(foreach block,$(FLOW_BLOCKS),$(eval FLOORPLAN_CHECK_$(block) := check-floorplan-$(block)))

# Stage targets by level
$(foreach block,$(FLOW_BLOCKS),$(eval $(block)-floorplan: build/$(block)/1_floorplan.odb))
$(foreach block,$(FLOW_BLOCKS),$(eval $(block)-place: build/$(block)/2_place.odb))
$(foreach block,$(FLOW_BLOCKS),$(eval $(block)-cts: build/$(block)/3_cts.odb))
$(foreach block,$(FLOW_BLOCKS),$(eval $(block)-route: build/$(block)/4_route.odb))
$(foreach block,$(FLOW_BLOCKS),$(eval $(block)-finish: build/$(block)/5_final.odb build/$(block)/final.def))
lz4_engine-views: $(ENGINE_VIEWS)

# Floorplan and scan targets held on the placed design
check-floorplan-%: build/%/2_place.odb scripts/check_floorplan.tcl
	$(call flow_env,$*) $(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl

# Pictures of each level from its last DEF
build/%/layout.png: build/%/5_final.def scripts/layout_image.tcl
	@mkdir -p build/$*/logs
	DEF=$< IMAGE=$@ BLOCK_LEFS="$(if $(PARTITIONS_$*),build/lz4_engine/lz4_engine.lef)" \
	  $(LAYOUT_VIEWER) scripts/layout_image.tcl > build/$*/logs/layout_image.log 2>&1

# A small picture for the README, at 0.6 um a pixel
build/%/layout_small.png: build/%/5_final.def scripts/layout_image.tcl
	@mkdir -p build/$*/logs
	DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.6 BLOCK_LEFS="$(if $(PARTITIONS_$*),build/lz4_engine/lz4_engine.lef)" \
	  $(LAYOUT_VIEWER) scripts/layout_image.tcl > build/$*/logs/layout_small.log 2>&1

.PHONY: $(foreach block,$(FLOW_BLOCKS),$(foreach stage,$(FLOW_STAGES),$(block)-$(stage))) lz4_engine-views

# POWER SOURCES FOR SIGN-OFF
# The top's grid script lists the source points under its bumps. Sign-off reads
# them from a committed copy, which 'make bumps' writes and 'make bumps-check'
# compares with the floorplan's list: the check fails when the floorplan moved
# the bumps and the copy was not renewed.
BUMPS_FILE := signoff/esterhazy_cmp.bumps.toml
bumps_text = { echo "\# Generated by 'make bumps' from the source points that the top's power grid"; \
  echo "\# script (flow/esterhazy_cmp/pdn.tcl) writes: each bump of 16 um as points"; \
  echo "\# 4 um apart on each M9 strap of its rail beneath it. Do not edit."; \
  echo "[power]"; cat build/esterhazy_cmp/power_sources.toml; }

bumps: build/esterhazy_cmp/1_floorplan.odb
	@$(bumps_text) > $(BUMPS_FILE)
	@echo "$(BUMPS_FILE) written from build/esterhazy_cmp/power_sources.toml"

bumps-check: build/esterhazy_cmp/1_floorplan.odb
	@[ -s build/esterhazy_cmp/power_sources.toml ] || { echo "bumps: no source list from the floorplan"; exit 1; }
	@[ -f $(BUMPS_FILE) ] || { echo "bumps: no $(BUMPS_FILE)"; exit 1; }
	@if $(bumps_text) | cmp -s - $(BUMPS_FILE); then \
	  echo "bumps: $(BUMPS_FILE) equals the floorplan's source list: PASS"; \
	else echo "bumps: $(BUMPS_FILE) differs from the floorplan's source list, run make bumps: FAIL"; exit 1; fi

.PHONY: bumps bumps-check
