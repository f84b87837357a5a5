# Own estimate of the top's static drop with each engine's current spread over
# its area (scripts/ir_spread/ir_spread.tcl), where sign-off takes each engine's
# current in at the middle of its supply pin shapes. Fails when a rail drops
# more than the top's share, or when it cannot run.
#   make ir-spread                     the engines' M6 pins in 5.4 um pieces
#   make ir-spread IR_PIECE_UM=0       pins whole, as sign-off loads them

.PHONY: ir-spread ir-spread-margin

# The layouts come from IR_BUILD (build/margin for the margin revision); the bump
# list is the base floorplan's, which the revision keeps.
IR_BUILD ?= build
IR_DIR ?= build/ir_spread
IR_PIECE_UM ?= 5.4
IR_LIMIT_PCT ?= 2.5
IR_VOLTS ?= 0.7
IR_TIMEOUT ?= 3600
# Each engine at the power of its own whole sign-off run, whose drop inside the
# engine adds to the top's against the total of 3%
IR_ENGINE_REPORT ?= build/signoff/lz4_engine/report.json
IR_TOTAL_LIMIT_PCT ?= 3.0
engine_figure = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' $(IR_ENGINE_REPORT) $(1))
IR_KIT := $(FLOW_HOME)/platforms/asap7
IR_LIBS = $(sort $(wildcard $(IR_KIT)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*)) \
  $(IR_KIT)/lib/NLDM/fakeregfile_128x64.lib $(IR_BUILD)/lz4_engine/lz4_engine_typical.lib
IR_ENGINE_LEF = $(if $(filter 0,$(IR_PIECE_UM)),$(IR_BUILD)/lz4_engine/lz4_engine.lef,$(IR_DIR)/lz4_engine.lef)
IR_LEFS = $(IR_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(IR_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(IR_KIT)/lef/fakeregfile_128x64.lef $(IR_ENGINE_LEF)
IR_INPUTS = $(IR_BUILD)/esterhazy_cmp/final.def build/esterhazy_cmp/power_sources.toml $(IR_BUILD)/lz4_engine/lz4_engine.lef \
  $(IR_BUILD)/lz4_engine/lz4_engine_typical.lib $(IR_KIT)/setRC.tcl constraints/esterhazy_cmp.func.sdc

ir-spread:
	@command -v openroad > /dev/null || { echo "ir-spread: no openroad on this machine"; exit 1; }
	@for file in $(IR_INPUTS); do [ -e "$$file" ] || { echo "ir-spread: missing $$file"; exit 1; }; done
	@python3 scripts/signoff_order/engine_run_ready.py $(IR_ENGINE_REPORT) $(IR_BUILD)/lz4_engine/final.gds
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	@if [ "$(IR_PIECE_UM)" != 0 ]; then \
	  python3 scripts/ir_spread/split_pins.py $(IR_BUILD)/lz4_engine/lz4_engine.lef $(IR_DIR)/lz4_engine.lef M6 $(IR_PIECE_UM) || exit 1; fi
	@status=0; engine_mw=$(call engine_figure,power_mw); engine_pct=$(call engine_figure,ir_drop_pct); \
	  IR_LEFS="$(IR_LEFS)" IR_LIBS="$(IR_LIBS)" IR_DEF=$(IR_BUILD)/esterhazy_cmp/final.def \
	  IR_SDC=constraints/esterhazy_cmp.func.sdc IR_SOURCES=build/esterhazy_cmp/power_sources.toml \
	  IR_RC=$(IR_KIT)/setRC.tcl IR_PARTITION_MW="lz4_engine $$engine_mw" IR_VOLTS=$(IR_VOLTS) IR_OUT=$(IR_DIR) \
	  timeout $(IR_TIMEOUT) openroad -no_init -exit scripts/ir_spread/ir_spread.tcl > $(IR_DIR)/run.log 2>&1 || status=$$?; \
	  python3 scripts/ir_spread/summary.py $(IR_DIR)/run.log $(IR_VOLTS) $(IR_LIMIT_PCT) $(IR_PIECE_UM) $$status \
	    $$engine_pct $(IR_TOTAL_LIMIT_PCT) | tee $(IR_DIR)/summary.txt; \
	  grep -q '^IR SPREAD PASS' $(IR_DIR)/summary.txt

ir-spread-margin:
	$(MAKE) --no-print-directory ir-spread IR_BUILD=build/margin IR_DIR=build/ir_spread_margin \
	  IR_ENGINE_REPORT=build/signoff/lz4_engine-margin/report.json
