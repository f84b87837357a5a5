# HAND-OFF VIEWS
# Each revision's views of each level go to build/handoff/REVISION/LEVEL with a
# manifest. They are taken from the routed databases as they stand: the hand-off
# builds no layout, and a missing or empty input fails it. Logs, stamps and the
# top's view sessions stay in build/handoff/REVISION/work/LEVEL.

include tools/handoff.mk

HANDOFF_REVISIONS := base margin
HANDOFF_LEVELS := lz4_engine esterhazy_cmp
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The base databases stand in build/LEVEL, another revision's in build/REVISION/LEVEL
handoff_build = build$(if $(filter-out base,$(1)),/$(1))

# The engine's abstract and Liberty come from its flow, since the top was laid out
# on them. The top's are written here by the same script, from the same SDC.
HANDOFF_FLOW_VIEWS := lz4_engine

# The mode files source the level's shared file by its path under constraints/, so
# all three keep that folder. The shared file sources the sign-off command's
# helper, which the manifest lists where it is installed.
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) constraints/$(1).sdc
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# handoff_inputs REVISION, LEVEL: the files read from the layout flow
handoff_inputs = $(foreach file,final.gds 5_final.v 5_final.odb,$(call handoff_build,$(1))/$(2)/$(file)) \
  $(foreach block,$(filter $(2),$(HANDOFF_FLOW_VIEWS)) $(PARTITIONS_$(2)),$(call handoff_build,$(1))/$(block)/$(block).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_build,$(1))/$(block)/$(block)_$(corner).lib))

# handoff_rows LEVEL, DATABASE FOLDER, VIEW FOLDER: FILE|VIEW|CORNER|MODE|SOURCE for each file
handoff_view_source = $(if $(filter $(1),$(HANDOFF_FLOW_VIEWS)),$(3)/$(4),$(2)/5_final.odb)
handoff_rows = $(1).gds|gds|-|-|$(2)/final.gds $(1).v|netlist|-|-|$(2)/5_final.v \
  $(1).lef|lef|-|-|$(call handoff_view_source,$(1),$(2),$(3),$(1).lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib|liberty|$(corner)|-|$(call handoff_view_source,$(1),$(2),$(3),$(1)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef|spef|$(corner)|-|$(2)/5_final.odb) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc|sdc|-|$(mode)|constraints/$(1).$(mode).sdc) \
  constraints/$(1).sdc|sdc|-|all|constraints/$(1).sdc $(HANDOFF_SDC_HELPER)|sdc|-|all|$(HANDOFF_SDC_HELPER)

# handoff_level REVISION, LEVEL, DATABASE FOLDER, OUTPUT FOLDER, WORK FOLDER, VIEW FOLDER
define handoff_level
# The sessions rerun when the content of the databases changes
$(5)/inputs.stamp: FORCE
	@$(foreach file,$(call handoff_inputs,$(1),$(2)),[ -s $(file) ] || { echo "hand-off: $(file) is missing or empty"; exit 1; };)
	$$(call hash_stamp,$(call handoff_inputs,$(1),$(2)))

# Parasitics by the kit's extraction rules, one corner a session
$(foreach corner,$(HANDOFF_CORNERS),$(4)/$(2)_$(corner).spef): $(4)/$(2)_%.spef: $(5)/inputs.stamp flow/stages/handoff_spef.tcl
	@mkdir -p $(4)
	VIEW_CORNER=$$* BLOCK_BUILD=$(3) SPEF=$$@ THREADS=$(PNR_THREADS) \
	  PARTITIONS="$(PARTITIONS_$(2))" PARTITION_VIEWS=$(call handoff_build,$(1)) \
	  $$(call handoff_session,flow/stages/handoff_spef.tcl,$(5)/spef_$$*.log)

# Abstract and Liberty of a level whose flow writes none. The view script reads
# the database from the folder that it writes to, so the database is linked there.
ifeq ($(filter $(2),$(HANDOFF_FLOW_VIEWS)),)
$(foreach corner,$(HANDOFF_CORNERS),$(5)/$(2)_$(corner).lib): $(5)/$(2)_%.lib: $(5)/inputs.stamp flow/stages/views.tcl \
    constraints/$(2).func.sdc constraints/$(2).sdc
	ln -sf $(abspath $(3)/5_final.odb) $(5)/5_final.odb
	VIEW_CORNER=$$* BLOCK=$(2) BLOCK_BUILD=$(5) SDC=constraints/$(2).func.sdc THREADS=$(PNR_THREADS) \
	  PARTITIONS="$(PARTITIONS_$(2))" PARTITION_VIEWS=$(call handoff_build,$(1)) \
	  $$(call handoff_session,flow/stages/views.tcl,$(5)/views_$$*.log)

$(5)/$(2).lef: $(5)/$(2)_slow.lib
endif

# The copies are made at every call, so that the manifest lists what the folder holds
$(4)/manifest.tsv: FORCE $(5)/inputs.stamp $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(2)_$(corner).spef) \
    $(if $(filter $(2),$(HANDOFF_FLOW_VIEWS)),,$(5)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(5)/$(2)_$(corner).lib))
	@mkdir -p $(4)/constraints
	cp $(3)/final.gds $(4)/$(2).gds
	cp $(3)/5_final.v $(4)/$(2).v
	cp $(6)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(6)/$(2)_$(corner).lib) $(4)/
	cp $(call handoff_sdc,$(2)) $(4)/constraints/
	python3 scripts/handoff_manifest.py $(4) $(foreach row,$(call handoff_rows,$(2),$(3),$(6)),'$(row)')
endef

handoff_views = $(if $(filter $(2),$(HANDOFF_FLOW_VIEWS)),$(call handoff_build,$(1))/$(2),build/handoff/$(1)/work/$(2))
handoff_call = $(call handoff_level,$(1),$(2),$(call handoff_build,$(1))/$(2),build/handoff/$(1)/$(2),build/handoff/$(1)/work/$(2),$(call handoff_views,$(1),$(2)))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_call,$(revision),$(level)))))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),build/handoff/$(revision)/$(level)/manifest.tsv))

.PHONY: handoff
