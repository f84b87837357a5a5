# Project checks that the sign-off command does not make: the four-state
# check, the scan shift through every chain and the engines' port traces.
# Their work goes to build/checks, and each fails when it cannot run.

include tools/checks.mk

.PHONY: xcheck scanshift scanshift-margin porttraces porttraces-compare porttraces-margin porttraces-trees \
  porttraces-netlist porttraces-netlist-margin bench-timing top-bench-timing

CHECKS_DIR := build/checks
CHECK_TIMEOUT := 1800
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
KIT_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
  SEQ_RVT_TT_220101,$(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_$(group).v)
KIT_CLOCK_GATE_MODEL := $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib,$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_LIBERTY := $(CHECK_KIT)/lib/NLDM/fakeregfile_128x64.lib
MACRO_MODEL := tb/models/fakeregfile_128x64.sv
KIT_FILL_MODEL := $(CHECK_KIT)/verilog/stdcell/empty.v

# require FILES, CHECK
require = @missing=0; for file in $(1); do [ -e "$$file" ] || { echo "$(2): missing $$file"; missing=1; }; done; \
  [ $$missing -eq 0 ]
require_tool = @command -v $(1) > /dev/null || { echo "$(2): no $(1) on this machine"; exit 1; }

# run_check CHECK, FOLDER, COMMAND, PASS LINE
# The command runs in FOLDER under a time limit. It passes on exit 0 with its
# pass line in the log, and the summary lines of the log are shown.
define run_check
	@echo "$(1)"
	@status=0; (cd $(2) && timeout $(CHECK_TIMEOUT) $(3)) > $(2)/run.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$(1): time-out after $(CHECK_TIMEOUT) s, see $(2)/run.log"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(4)' $(2)/run.log; then \
	    grep -v '^ ' $(2)/run.log | tail -20; echo "$(1): FAIL (exit $$status), see $(2)/run.log"; exit 1; \
	  fi
	@grep -E '^(XCHECK|SCANSHIFT|SUMMARY|BENCH|GATE RESET|CDC RESET|FIGURES|chain [0-9]+: .*wrong)' $(2)/run.log | tail -7
endef

# FOUR-STATE CHECK
# A short simulation of each level's RTL and synthesized netlist from an
# unknown state: no control output may be unknown after reset, idle or with
# one short block. XCHECK_ROOT points to another source tree, such as a copy
# with a change under test.
XCHECK_LEVELS := lz4_engine esterhazy_cmp
XCHECK_BENCH_lz4_engine := xcheck_engine_tb
XCHECK_BENCH_esterhazy_cmp := xcheck_top_tb
XCHECK_NETLISTS_lz4_engine := build/lz4_engine/synth.v
XCHECK_NETLISTS_esterhazy_cmp := build/esterhazy_cmp/synth.v build/lz4_engine/synth.v
XCHECK_ROOT ?= .

xcheck: $(foreach level,$(XCHECK_LEVELS),xcheck-$(level)-rtl xcheck-$(level)-synth)

xcheck-%-rtl:
	@[ -n "$(RTL_$*)" ] || { echo "four-state check of $*: no RTL file list"; exit 1; }
	$(call require_tool,$(SIM),four-state check of $*)
	$(call require,$(addprefix $(XCHECK_ROOT)/,$(RTL_$*)) $(MACRO_MODEL) $(KIT_CLOCK_GATE_MODEL),four-state check of $*)
	@rm -rf $(CHECKS_DIR)/xcheck/$*_rtl && mkdir -p $(CHECKS_DIR)/xcheck/$*_rtl
	$(call run_check,four-state check of $* RTL,$(CHECKS_DIR)/xcheck/$*_rtl,$(call check_sim,$(XCHECK_BENCH_$*),\
	  $(abspath scripts/xcheck/$(XCHECK_BENCH_$*).sv $(addprefix $(XCHECK_ROOT)/,$(RTL_$*)) $(MACRO_MODEL)) \
	  $(KIT_CLOCK_GATE_MODEL)),XCHECK PASS)

# The kit models RVT cells only, so the other thresholds get modules of their own around them
xcheck-%-synth:
	$(call require_tool,$(SIM),four-state check of the netlist of $*)
	$(call require,$(XCHECK_NETLISTS_$*) $(MACRO_MODEL) $(KIT_MODELS),four-state check of the netlist of $*)
	@rm -rf $(CHECKS_DIR)/xcheck/$*_synth && mkdir -p $(CHECKS_DIR)/xcheck/$*_synth
	@python3 scripts/xcheck/vt_wrappers.py $(CHECKS_DIR)/xcheck/$*_synth/vt_cells.v $(KIT_MODELS) -- $(XCHECK_NETLISTS_$*)
	$(call run_check,four-state check of $* netlist $(XCHECK_NETLISTS_$*),$(CHECKS_DIR)/xcheck/$*_synth,\
	  $(call check_sim,$(XCHECK_BENCH_$*),$(abspath scripts/xcheck/$(XCHECK_BENCH_$*).sv $(XCHECK_NETLISTS_$*) \
	  $(CHECKS_DIR)/xcheck/$*_synth/vt_cells.v $(MACRO_MODEL)) $(KIT_MODELS)),XCHECK PASS)

# SCAN SHIFT
# The netlist of each level's final layout, the chains traced in it, and a
# simulation from an unknown state that shifts a pattern through all chains
# at once, with the kit's cell models. The top takes the engine's layout
# netlist as well.
SCAN_DIR := $(CHECKS_DIR)/scanshift
SCAN_NAME_lz4_engine := engine
SCAN_NAME_esterhazy_cmp := top
SCAN_CHAINS_lz4_engine := --chains clk:0-15
SCAN_CHAINS_esterhazy_cmp := --chains clk:0-15 --chains hclk:16-16
SCAN_BENCH_lz4_engine := scanshift_engine_tb
SCAN_BENCH_esterhazy_cmp := scanshift_top_tb
SCAN_BLOCK_LEFS_esterhazy_cmp := build/lz4_engine/lz4_engine.lef
SCAN_PARTITIONS_esterhazy_cmp := lz4_engine

# layout_netlist LEVEL, FOLDER, NETLIST: from the newer of the final DEFs, or SCAN_DEF_LEVEL
define layout_netlist
	@def="$(SCAN_DEF_$(1))"; [ -n "$$def" ] || def=$$(ls -t build/$(1)/5_final.def build/$(1)/final.def 2>/dev/null | head -1 || true); \
	  [ -n "$$def" ] || { echo "scan shift of $*: no $(SCAN_NAME_$(1)) layout netlist (build/$(1)/5_final.def or final.def)"; exit 1; }; \
	  echo "layout netlist of $(1) from $$def"; \
	  DEF=$$def NETLIST=$(2)/$(3) BLOCK_LEFS="$(SCAN_BLOCK_LEFS_$(1))" openroad -no_init -exit scripts/scanshift/write_netlist.tcl \
	    > $(2)/$(3).log 2>&1 || { tail -20 $(2)/$(3).log; echo "scan shift of $*: no netlist from $$def"; exit 1; }
endef

scanshift: scanshift-lz4_engine scanshift-esterhazy_cmp

scanshift-%:
	$(call require_tool,$(SIM),scan shift of $*)
	$(call require_tool,openroad,scan shift of $*)
	$(call require,$(KIT_MODELS) $(KIT_LIBERTY) $(MACRO_LIBERTY) $(MACRO_MODEL) $(SCAN_BLOCK_LEFS_$*),scan shift of $*)
	@rm -rf $(SCAN_DIR)/$* && mkdir -p $(SCAN_DIR)/$*
	$(call layout_netlist,$*,$(SCAN_DIR)/$*,layout.v)
	$(if $(SCAN_PARTITIONS_$*),$(call layout_netlist,$(SCAN_PARTITIONS_$*),$(SCAN_DIR)/$*,$(SCAN_PARTITIONS_$*).v))
	@python3 scripts/scanshift/trace_chains.py --top $* $(SCAN_CHAINS_$*) --liberty $(KIT_LIBERTY) $(MACRO_LIBERTY) \
	  --netlist $(SCAN_DIR)/$*/layout.v $(foreach partition,$(SCAN_PARTITIONS_$*),$(SCAN_DIR)/$*/$(partition).v) \
	  --table $(SCAN_DIR)/$*/chains.txt --plusargs $(SCAN_DIR)/$*/chains.args
	@python3 scripts/xcheck/vt_wrappers.py $(SCAN_DIR)/$*/vt_cells.v $(KIT_MODELS) -- \
	  $(SCAN_DIR)/$*/layout.v $(foreach partition,$(SCAN_PARTITIONS_$*),$(SCAN_DIR)/$*/$(partition).v)
	$(call run_check,scan shift of $*,$(SCAN_DIR)/$*,$(call check_sim,$(SCAN_BENCH_$*),\
	  $(abspath scripts/scanshift/$(SCAN_BENCH_$*).sv scripts/scanshift/scanshift_driver.sv $(MACRO_MODEL)) \
	  layout.v $(addsuffix .v,$(SCAN_PARTITIONS_$*)) vt_cells.v $(KIT_MODELS) $$(cat chains.args)),SCANSHIFT PASS)

# PORT TRACES
# The top testbench's workload run, with every transfer at each engine's ports
# written per engine. The traces in tests/cases/port_traces_lanes are the
# reference that later changes of the engine must meet cycle for cycle.
PORTTRACE_REFERENCE := tests/cases/port_traces_lanes
PORTTRACE_ENGINES := $(foreach index,0 1 2 3 4 5,u_engine$(index).trace)
# The reference may be written from another tree, such as an export of a commit,
# named in the traces by PORTTRACE_SOURCE
PORTTRACE_TREE ?= .
PORTTRACE_SOURCE ?= the working tree at commit $(shell git rev-parse --short HEAD 2>/dev/null)
# The comparison runs the sources of one design description, the base one unless
# another is named, such as the margin revision's (make porttraces-margin)
PORTTRACE_DESIGN ?= designs/esterhazy_cmp.json
PORTTRACE_RUN ?= $(CHECKS_DIR)/porttraces/current

# porttrace_run TREE, FOLDER, SOURCE NAME, DESIGN DESCRIPTION, ENGINE NETLIST
# With an engine netlist the six engines are its gates, on the kit's cell models
define porttrace_run
	$(call require_tool,$(SIM),port traces)
	$(call require,$(KIT_CLOCK_GATE_MODEL) $(1)/$(MACRO_MODEL) $(if $(5),$(5) $(KIT_MODELS) $(KIT_FILL_MODEL)),port traces of $(1))
	@rm -rf $(2) && mkdir -p $(2)
	@python3 scripts/porttrace/sources.py $(1) $(4) $(if $(5),--netlist lz4_engine=$(5)) > $(2)/sources.txt
	$(if $(5),@python3 scripts/xcheck/vt_wrappers.py $(2)/vt_cells.v $(KIT_MODELS) $(KIT_FILL_MODEL) -- $(5))
	$(call run_check,port traces of the workload run in $(1)$(if $(5), with the engine netlist $(5)),$(2),\
	  $(call check_sim,porttrace_tb,\
	  $(abspath scripts/porttrace/porttrace_tb.sv scripts/porttrace/porttrace_port.sv $(1)/$(MACRO_MODEL)) \
	  $(if $(5),vt_cells.v $(KIT_MODELS) $(KIT_FILL_MODEL),$(KIT_CLOCK_GATE_MODEL)) $$(cat sources.txt) \
	  +test=workload +cases=$(abspath $(1))/tests/cases +trace_dir=$(abspath $(2)) $(if $(3),'+trace_source=$(3)')),BENCH PASS)
endef

porttraces:
	$(call porttrace_run,$(PORTTRACE_TREE),$(CHECKS_DIR)/porttraces/current,$(PORTTRACE_SOURCE))
	@python3 scripts/porttrace/compare_traces.py $(CHECKS_DIR)/porttraces/current $(CHECKS_DIR)/porttraces/current > /dev/null
	@mkdir -p $(PORTTRACE_REFERENCE) && rm -f $(PORTTRACE_REFERENCE)/*.trace
	@cp $(addprefix $(CHECKS_DIR)/porttraces/current/,$(PORTTRACE_ENGINES)) $(PORTTRACE_REFERENCE)/
	@echo "port traces written to $(PORTTRACE_REFERENCE)"

porttraces-compare:
	$(call require,$(addprefix $(PORTTRACE_REFERENCE)/,$(PORTTRACE_ENGINES)),port trace comparison)
	$(call porttrace_run,.,$(PORTTRACE_RUN),,$(PORTTRACE_DESIGN))
	@python3 scripts/porttrace/compare_traces.py $(PORTTRACE_REFERENCE) $(PORTTRACE_RUN)

# The margin revision at its reset margin of 1 against the same reference
porttraces-margin: margin-rtl
	$(MAKE) --no-print-directory porttraces-compare PORTTRACE_DESIGN=designs/esterhazy_cmp_margin.json \
	  PORTTRACE_RUN=$(CHECKS_DIR)/porttraces/margin

# The top's RTL with the six engines as a final layout netlist, against the same
# reference. The netlist's ports must equal the RTL engine's.
PORTTRACE_NETLIST ?= build/lz4_engine/5_final.v
PORTTRACE_NETLIST_RUN ?= $(CHECKS_DIR)/porttraces/netlist
PORTTRACE_MARGIN_NETLIST ?= build/margin/lz4_engine/5_final.v

porttraces-netlist:
	$(call require,$(addprefix $(PORTTRACE_REFERENCE)/,$(PORTTRACE_ENGINES)),port trace comparison)
	$(call porttrace_run,.,$(PORTTRACE_NETLIST_RUN),$(PORTTRACE_SOURCE) with the engine netlist $(PORTTRACE_NETLIST),\
	  $(PORTTRACE_DESIGN),$(PORTTRACE_NETLIST))
	@python3 scripts/porttrace/compare_traces.py $(PORTTRACE_REFERENCE) $(PORTTRACE_NETLIST_RUN)

porttraces-netlist-margin: margin-rtl
	$(MAKE) --no-print-directory porttraces-netlist PORTTRACE_DESIGN=designs/esterhazy_cmp_margin.json \
	  PORTTRACE_NETLIST=$(PORTTRACE_MARGIN_NETLIST) PORTTRACE_NETLIST_RUN=$(CHECKS_DIR)/porttraces/netlist_margin

# Two source trees, such as the base RTL and the margin revision's patched copy
porttraces-trees:
	@[ -n "$(TREE_A)" ] && [ -n "$(TREE_B)" ] || { echo "port trace comparison of two trees: give TREE_A and TREE_B"; exit 1; }
	$(call porttrace_run,$(TREE_A),$(CHECKS_DIR)/porttraces/tree_a)
	$(call porttrace_run,$(TREE_B),$(CHECKS_DIR)/porttraces/tree_b)
	@python3 scripts/porttrace/compare_traces.py $(CHECKS_DIR)/porttraces/tree_a $(CHECKS_DIR)/porttraces/tree_b

# The margin revision's layout netlists, through the same chains
scanshift-margin:
	$(MAKE) --no-print-directory scanshift SCAN_DIR=$(CHECKS_DIR)/scanshift_margin \
	  SCAN_DEF_lz4_engine=build/margin/lz4_engine/5_final.def SCAN_DEF_esterhazy_cmp=build/margin/esterhazy_cmp/5_final.def \
	  SCAN_BLOCK_LEFS_esterhazy_cmp=build/margin/lz4_engine/lz4_engine.lef

# BENCH TIMING REFERENCE
# The engine bench's extension run holds the cycle of every transfer of the timing set
# against tests/cases/timing_trace.hex. This writes that reference from the RTL of the
# working tree, after a change that moves the engine's port timing on purpose.
BENCH_TIMING_DIR := $(CHECKS_DIR)/bench_timing
BENCH_TIMING_REFERENCE := tests/cases/timing_trace.hex

bench-timing:
	$(call require_tool,$(SIM),bench timing reference)
	$(call require,$(RTL_lz4_engine) $(MACRO_MODEL) $(KIT_CLOCK_GATE_MODEL),bench timing reference)
	@rm -rf $(BENCH_TIMING_DIR) && mkdir -p $(BENCH_TIMING_DIR)
	$(call run_check,bench timing reference,$(BENCH_TIMING_DIR),$(call check_sim,lz4_engine_tb,\
	  $(abspath $(MACRO_MODEL) $(RTL_lz4_engine) tb/lz4_tb_pkg.sv tb/lz4_engine_tb.sv) $(KIT_CLOCK_GATE_MODEL) \
	  +test=extension +timing_trace +cases=$(abspath tests/cases)),BENCH PASS)
	@count=$$(grep -c '^TIMING ' $(BENCH_TIMING_DIR)/run.log || true); \
	  [ "$$count" -gt 0 ] || { echo "bench timing reference: no TIMING lines in $(BENCH_TIMING_DIR)/run.log"; exit 1; }; \
	  { echo "// generated by make bench-timing from the extension run of tb/lz4_engine_tb.sv at commit $(shell git rev-parse --short HEAD); do not edit"; \
	    echo "// kind (01 input word, 10 and 11 output word of lane 0 and 1, 20 done_valid), value, cycle after the reset"; \
	    sed -n 's/^TIMING //p' $(BENCH_TIMING_DIR)/run.log; } > $(BENCH_TIMING_REFERENCE); \
	  echo "bench timing reference: $$count transfers written to $(BENCH_TIMING_REFERENCE)"

# The top bench's timing run holds the cycle of every credit pulse and of every beat taken
# on s_axis and m_axis against tests/cases/top_timing_trace.hex, which this writes from the
# working tree's RTL.
TOP_BENCH_TIMING_DIR := $(CHECKS_DIR)/top_bench_timing
TOP_BENCH_TIMING_REFERENCE := tests/cases/top_timing_trace.hex
TOP_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/esterhazy_cmp.json"))["bench"]["files"]))')

top-bench-timing:
	$(call require_tool,$(SIM),top bench timing reference)
	$(call require,$(RTL_esterhazy_cmp) $(TOP_BENCH_FILES) $(MACRO_MODEL) $(KIT_CLOCK_GATE_MODEL),top bench timing reference)
	@rm -rf $(TOP_BENCH_TIMING_DIR) && mkdir -p $(TOP_BENCH_TIMING_DIR)
	$(call run_check,top bench timing reference,$(TOP_BENCH_TIMING_DIR),$(call check_sim,esterhazy_cmp_tb,\
	  $(abspath $(MACRO_MODEL) $(RTL_esterhazy_cmp) $(TOP_BENCH_FILES)) $(KIT_CLOCK_GATE_MODEL) \
	  +test=timing +timing_trace +cases=$(abspath tests/cases)),BENCH PASS)
	@count=$$(grep -c '^TIMING ' $(TOP_BENCH_TIMING_DIR)/run.log || true); \
	  [ "$$count" -gt 0 ] || { echo "top bench timing reference: no TIMING lines in $(TOP_BENCH_TIMING_DIR)/run.log"; exit 1; }; \
	  { echo "// generated by make top-bench-timing from the timing run of tb/esterhazy_cmp_tb.sv at commit $(shell git rev-parse --short HEAD); do not edit"; \
	    echo "// kind (01 credit pulse of a slot, 02 s_axis beat: beat number and slot, 03 m_axis beat: tlast, kept bytes and tdest), value, cycle after the run's start"; \
	    sed -n 's/^TIMING //p' $(TOP_BENCH_TIMING_DIR)/run.log; } > $(TOP_BENCH_TIMING_REFERENCE); \
	  echo "top bench timing reference: $$count transfers written to $(TOP_BENCH_TIMING_REFERENCE)"

# POSITIONS
# The engine is built for 8 positions a cycle: elaboration must pass at 8 and
# stop at every other value of the specification's range.
.PHONY: positions-check
POSITIONS_LINT = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR --top-module lz4_engine \
  $(RTL_lz4_engine) $(MACRO_MODEL) $(KIT_CLOCK_GATE_MODEL)

positions-check:
	$(call require_tool,verilator,positions check)
	$(call require,$(RTL_lz4_engine) $(MACRO_MODEL) $(KIT_CLOCK_GATE_MODEL),positions check)
	@mkdir -p $(CHECKS_DIR)/positions
	@for positions in 4 5 6 7 8; do \
	  log=$(CHECKS_DIR)/positions/lint_$$positions.log; \
	  status=0; timeout 600 $(POSITIONS_LINT) -GPOSITIONS=$$positions > $$log 2>&1 || status=$$?; \
	  if [ $$positions -eq 8 ]; then \
	    [ $$status -eq 0 ] || { tail -5 $$log; echo "POSITIONS CHECK FAIL: 8 does not elaborate (exit $$status)"; exit 1; }; \
	  elif [ $$status -eq 0 ] || ! grep -q "POSITIONS is $$positions" $$log; then \
	    tail -5 $$log; echo "POSITIONS CHECK FAIL: $$positions was not refused (exit $$status)"; exit 1; \
	  fi; \
	done; \
	echo "POSITIONS CHECK PASS: 8 elaborates, 4 to 7 are refused"

# SHARED MACRO CLOCKS
# The macros that the engine's clock settings name (way 0 of each bank) keep
# both clock pins on one net of the routed layout.
.PHONY: macro-clocks-check macro-clocks-check-margin
macro_clocks_check = BLOCK=lz4_engine CHECK_DB=$(1) THREADS=$(PNR_THREADS) \
  $(PNR) $(PNR_OPTIONS) scripts/check_macro_clocks.tcl

macro-clocks-check: build/lz4_engine/5_final.odb
	@$(call macro_clocks_check,$<) | grep '^MACRO CLOCKS'
macro-clocks-check-margin: build/margin/lz4_engine/5_final.odb
	@$(call macro_clocks_check,$<) | grep '^MACRO CLOCKS'

# MACRO CLOCK GATES IN RESET
# Every register-file clock gate of the engine is open while the reset is
# asserted (the reset rule of every functional gate), on the RTL.
.PHONY: gate-reset-check
gate-reset-check:
	$(call require_tool,$(SIM),gate reset check)
	$(call require,$(RTL_lz4_engine) $(MACRO_MODEL) $(KIT_CLOCK_GATE_MODEL),gate reset check)
	@rm -rf $(CHECKS_DIR)/gate_reset && mkdir -p $(CHECKS_DIR)/gate_reset
	$(call run_check,gate reset check of lz4_engine,$(CHECKS_DIR)/gate_reset,$(call check_sim,gate_reset_tb,\
	  $(abspath scripts/gate_reset/gate_reset_tb.sv $(RTL_lz4_engine) $(MACRO_MODEL)) $(KIT_CLOCK_GATE_MODEL)),GATE RESET PASS)

# RESETS OF THE CROSSINGS
# Random pulses of rst_n, hresetn or both against the crossings alone: neither half
# leaves reset before the other half's flops have taken theirs, the first copy
# after rst_n counts as a change and carries the registers, and a copy arrives
# after every pulse. At the interface's clocks with four seeds, and at other
# clock pairs. CDC_RESET_RTL names another crossing to check (a bad one must fail).
.PHONY: cdc-reset-check
CDC_RESET_RTL ?= rtl/cmp_cdc.sv
CDC_RESET_CASES := 0.8_2.5_1 0.8_2.5_2 0.8_2.5_3 0.8_2.5_4 2.5_0.8_1 1.0_1.0_1 0.8_7.9_1 5.0_0.8_1
CDC_RESET_TRIALS := 2000

cdc-reset-check:
	$(call require_tool,$(SIM),crossing reset check)
	$(call require,$(CDC_RESET_RTL) rtl/cmp_reset_sync.sv rtl/cmp_sync.sv,crossing reset check)
	@set -e; for case in $(CDC_RESET_CASES); do \
	  set -- $$(echo $$case | tr '_' ' '); \
	  $(MAKE) --no-print-directory cdc-reset-case CDC_CLK=$$1 CDC_HCLK=$$2 CDC_SEED=$$3; \
	done

cdc-reset-case:
	@rm -rf $(CHECKS_DIR)/cdc_reset/$(CDC_CLK)_$(CDC_HCLK)_$(CDC_SEED) && mkdir -p $(CHECKS_DIR)/cdc_reset/$(CDC_CLK)_$(CDC_HCLK)_$(CDC_SEED)
	$(call run_check,crossing reset check at clk $(CDC_CLK) ns and hclk $(CDC_HCLK) ns with seed $(CDC_SEED),\
	  $(CHECKS_DIR)/cdc_reset/$(CDC_CLK)_$(CDC_HCLK)_$(CDC_SEED),$(call check_sim,cdc_reset_tb,\
	  $(abspath scripts/cdc_reset/cdc_reset_tb.sv $(CDC_RESET_RTL) rtl/cmp_reset_sync.sv rtl/cmp_sync.sv) \
	  +clk_ns=$(CDC_CLK) +hclk_ns=$(CDC_HCLK) +seed=$(CDC_SEED) +trials=$(CDC_RESET_TRIALS)),CDC RESET PASS)
