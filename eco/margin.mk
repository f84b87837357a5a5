# MARGIN REVISION
# The frozen RTL and the base testbench stay as they are. The margin revision is a copy
# of each in build/margin with its patch applied, and the revision's design descriptions
# read those copies. A patch that no longer applies exactly fails the copy.
MARGIN_DIR := build/margin

.PHONY: margin-rtl
margin-rtl: $(MARGIN_DIR)/rtl.stamp $(MARGIN_DIR)/tb.stamp

# copy_patched FOLDER, PATCH
define copy_patched
	@rm -rf $(MARGIN_DIR)/$(1) && mkdir -p $(MARGIN_DIR) && cp -rp $(1) $(MARGIN_DIR)/$(1)
	@patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -d $(MARGIN_DIR) < $(2) \
	  || { echo "$(2) does not apply to $(1)/"; exit 1; }
	@echo "$(MARGIN_DIR)/$(1): $(1)/ with $(2)"
	@touch $@
endef

$(MARGIN_DIR)/rtl.stamp: $(wildcard rtl/*.sv) eco/margin.patch
	$(call copy_patched,rtl,eco/margin.patch)

$(MARGIN_DIR)/tb.stamp: $(wildcard tb/*.sv tb/models/*.sv) eco/margin_bench.patch
	$(call copy_patched,tb,eco/margin_bench.patch)
