# Engine port budgets as the routed top uses them, against the engine's
# sign-off configuration. PORT_BUDGET_BUILD names the folder that holds both
# levels' layouts; PORT_BUDGET_CONFIG may name another configuration.

ifndef PNR_OPTIONS
include tools/pnr.mk
endif

.PHONY: port-budgets

PORT_BUDGET_BUILD ?= build
PORT_BUDGET_CONFIG ?= signoff/lz4_engine.toml
PORT_BUDGET_DIR ?= build/port_budgets
PORT_BUDGET_TIMEOUT ?= 1800
PORT_BUDGET_CORNERS := slow fast

port_budget_env = BUDGET_CORNER=$(1) BUDGET_OUT=$(PORT_BUDGET_DIR) THREADS=$(PNR_THREADS) \
  BUDGET_ENGINE_DB=$(PORT_BUDGET_BUILD)/lz4_engine/5_final.odb BUDGET_ENGINE_SPEF=$(PORT_BUDGET_BUILD)/lz4_engine/5_final.spef \
  BUDGET_TOP_DB=$(PORT_BUDGET_BUILD)/esterhazy_cmp/5_final.odb BUDGET_TOP_SPEF=$(PORT_BUDGET_BUILD)/esterhazy_cmp/5_final.spef \
  PARTITIONS=lz4_engine PARTITION_VIEWS=$(PORT_BUDGET_BUILD)

# port_budget_session CORNER, SCRIPT, LOG
define port_budget_session
$(port_budget_env) timeout $(PORT_BUDGET_TIMEOUT) $(PNR) $(PNR_OPTIONS) $(2) > $(PORT_BUDGET_DIR)/$(3).log 2>&1 || \
  { tail -20 $(PORT_BUDGET_DIR)/$(3).log; exit 1; }
endef

# The engine's register latency at each corner first, then the top at that corner
port-budgets:
	@rm -rf $(PORT_BUDGET_DIR)
	@mkdir -p $(PORT_BUDGET_DIR)
	@$(foreach corner,$(PORT_BUDGET_CORNERS),$(call port_budget_session,$(corner),scripts/port_budgets/engine_reference.tcl,engine_$(corner)); \
	  $(call port_budget_session,$(corner),scripts/port_budgets/port_budgets.tcl,top_$(corner));)
	@tclsh scripts/port_budgets/summary.tcl $(PORT_BUDGET_DIR) $(PORT_BUDGET_CONFIG)
