SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# The equivalence job's own files, hashed into the stage's stamp
EQ_JOB_FILES = tools/eqcheck/$*.yaml tools/eqcheck/drop_ports.py

# The commands that CI expects on the machine
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad klayout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Every cell the flow may place, for the equivalence proof (function only, so one corner)
EQ_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# SYNTHESIS
# tools/synth.tcl takes the level, the output folder, black boxes and the RTL.
build/%/synth.v: build/%/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis of $*"
	@$(SYNTH) tools/synth.tcl $* $(@D) $(addprefix -blackbox ,$(BOXES_$*)) $(addprefix -lib ,$(BOX_LIBS_$*)) $(RTL_$*) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@python3 scripts/slvt_share.py $@ --limit 100

# The margin revision's synthesis: the same script on the patched copy in build/margin.
# The top takes the revision's engine as a black box, with its slow view once one exists.
MARGIN_ENGINE_SLOW_LIB ?= build/margin/lz4_engine/lz4_engine_slow.lib
build/margin/%/synth.v: build/margin/rtl.stamp tools/synth.tcl constraints/%.sdc constraints/%.func.sdc
	@mkdir -p $(@D)
	@echo "synthesis of the margin revision of $*"
	@$(SYNTH) tools/synth.tcl $* $(@D) $(addprefix -blackbox ,$(BOXES_$*)) \
	  $(if $(BOXES_$*),$(addprefix -lib ,$(wildcard $(MARGIN_ENGINE_SLOW_LIB)))) $(call design_files,$*_margin) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Scan outputs are
# taken off both sides; scan_en is held low in the job. A hardened block is a box
# compared at its pins, known by its RTL's ports.
# The top's chains also pass through the engines, so the engines' scan inputs are
# tied low on both sides, as a port that scan insertion rewires.
# The synthesis stages guide the search. They instantiate the black boxes without
# declaring them, and eqcheck then reads none of them ("ladder left out"), so each
# copied stage gets the boxes' declarations. Without them the top found no relation
# between its registers in 900 s.
# The RTL leaves some values open (reads past the end of a table, x defaults), as
# the reference's findings list. The jobs take such an x as any value (golden_x:
# dont_care); under free the engine's proof stayed open at those points.
EQ_TIES_esterhazy_cmp := lz4_engine.scan_in=16

# The proof runs in two steps where the netlist is a layout's: the RTL against
# the synthesized netlist, guided by the stages, then the synthesized netlist
# against the layout's. Both are in mode replace, so together they say what one
# proof of the layout against the RTL says. From release 1.1 on, the engine's
# layout against its RTL in one step found no relation between the registers
# in 1,500 s, where each step alone proves in a few minutes.
# eq_job FOLDER, LEVEL, GOLDEN, CANDIDATE, STAGES (empty: no hints)
define eq_job
	@mkdir -p $(1)/in
	@cp $(3) $(1)/in/ref.v
	@python3 tools/eqcheck/drop_ports.py $(4) scan_out $(EQ_TIES_$(2)) > $(1)/in/net.v
	@$(if $(5),cp -r $(5) $(1)/in/stages)
	@$(if $(5),for stage in $(1)/in/stages/*.v; do [ ! -f $$stage ] || cat $(1)/in/ref.v.boxes >> $$stage; done)
	@$(if $(5),for stage in $(1)/in/stages/*.v.gz; do [ ! -f $$stage ] || gzip -c $(1)/in/ref.v.boxes >> $$stage; done)
	@sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|; s|,\]|]|" $(if $(5),,-e "/^hints:/d") tools/eqcheck/$(2).yaml > $(1)/job.yaml
	@cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -30 eqcheck.out; exit 1; }
	@tail -1 $(1)/eqcheck.out
endef

# eq_run FOLDER, LEVEL, RTL, NETLIST, STAGES, SYNTHESIZED NETLIST
define eq_run
	@rm -rf $(1) $@
	@mkdir -p $(1)/in
	@echo "equivalence of $(4) with the RTL$(if $(filter-out $(6),$(4)), through $(6))"
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(BOXES_$(2))) \
	  --remove-port scan_out --findings $(1)/findings.txt -o $(1)/ref_whole.v $(3) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@mv $(1)/ref_whole.v.boxes $(1)/in/ref.v.boxes
	@python3 tools/eqcheck/drop_ports.py $(1)/ref_whole.v $(EQ_TIES_$(2)) > $(1)/ref_tied.v
	$(call eq_job,$(1),$(2),$(1)/ref_tied.v,$(6),$(5))
	@$(if $(filter-out $(6),$(4)),mkdir -p $(1)/layout/in && cp $(1)/in/ref.v.boxes $(1)/layout/in/)
	@$(if $(filter-out $(6),$(4)),python3 tools/eqcheck/drop_ports.py $(6) scan_out $(EQ_TIES_$(2)) > $(1)/synth_tied.v)
	$(if $(filter-out $(6),$(4)),$(call eq_job,$(1)/layout,$(2),$(1)/synth_tied.v,$(4),))
	@touch $@
endef

build/%/equivalence.pass: build/%/equivalence.stamp
	$(call eq_run,$(realpath build)/$*/equivalence,$*,$(RTL_$*),$(EQ_NETLIST_$*),build/$*/stages,build/$*/synth.v)

# The margin revision's last netlist against its patched RTL
build/margin/%/equivalence.pass: build/margin/%/5_final.v build/margin/rtl.stamp tools/eqcheck/%.yaml tools/eqcheck/drop_ports.py
	$(call eq_run,$(realpath build)/margin/$*/equivalence,$*,$(call design_files,$*_margin),build/margin/$*/5_final.v,build/margin/$*/stages,build/margin/$*/synth.v)
