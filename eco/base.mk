# the base of release 1.2 is release 1.1 as released: the rebuilt 1.1 layout must match the committed
# fingerprint of the layout of release 1.1 (commit 5d06463), and the rebuilt 1.1-lp that of release
# 1.1-lp (commit bbbf29d); the masks that 1.2 changes come from a layer-by-layer comparison of the
# 1.1 and 1.2 GDS
ECO2_BUILD ?= build/$(TOP)_eco2
ECO2_FINAL_GDS ?= $(ECO2_BUILD)/final/$(TOP).gds
ECO2_BASE_DIR := $(ECO2_BUILD)/base
ECO2_BASE_MATCHED := $(ECO2_BASE_DIR)/matched
ECO2_BASE_FINGERPRINT := eco/1.2/base-1.1.fingerprint
ECO2_BASE_CASE := tests/cases/base_moved_cell
LP_FINGERPRINT := eco/1.2/lp-1.1.fingerprint
LP_REBUILD_DIR := $(LP_BUILD)/rebuild
FINGERPRINT = $(GDS_PYTHON) scripts/layout_fingerprint.py

.PHONY: eco2-base-check eco2-base-case lp-rebuild-check eco2-masks eco2-masks-case

# the rebuilt 1.1 against the fingerprint; the 1.2 stage depends on the stamp
eco2-base-check: $(ECO2_BASE_MATCHED)

$(ECO2_BASE_DIR)/inputs.sha: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) FORCE
	$(call content_stamp,$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO2_BASE_FINGERPRINT) scripts/layout_fingerprint.py,)

$(ECO2_BASE_MATCHED): $(ECO2_BASE_DIR)/inputs.sha
	@rm -f $@
	$(FINGERPRINT) check $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO2_BASE_FINGERPRINT)
	@touch $@

# the check must stop on the 1.1 layout with one spare cell moved by one site, in the DEF and the GDS
eco2-base-case: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	@rm -rf $(ECO2_BASE_DIR)/case
	$(GDS_PYTHON) $(ECO2_BASE_CASE)/move_cell.py $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO2_BASE_DIR)/case
	@if $(FINGERPRINT) check $(ECO2_BASE_DIR)/case/moved.def $(ECO2_BASE_DIR)/case/moved.gds $(ECO2_BASE_FINGERPRINT) \
	    > $(ECO2_BASE_DIR)/case/check.log 2>&1; then \
	  echo "eco2-base-case: the check passed a layout with a moved cell"; exit 1; \
	fi
	@while IFS= read -r expected; do \
	  grep -qF -- "$$expected" $(ECO2_BASE_DIR)/case/check.log || \
	    { echo "eco2-base-case: the check failed without '$$expected'"; cat $(ECO2_BASE_DIR)/case/check.log; exit 1; }; \
	done < $(ECO2_BASE_CASE)/expected.txt
	@cat $(ECO2_BASE_DIR)/case/check.log
	@echo "eco2-base-case: the check stops on the moved cell"

# the rebuilt 1.1-lp against the fingerprint of its release
lp-rebuild-check: lp-gds
	@rm -f $(LP_REBUILD_DIR)/matched
	@mkdir -p $(LP_REBUILD_DIR)
	$(FINGERPRINT) check $(LP_FINAL)/$(TOP).def $(LP_FINAL)/$(TOP).gds $(LP_FINGERPRINT)
	@touch $(LP_REBUILD_DIR)/matched

# the masks that 1.2 changes; only the lower metal and via layers may differ, and no kit cell
ECO2_MASKS_DIR := $(ECO2_BUILD)/masks
ECO2_MASKS_CASE := tests/cases/masks_faults
ECO2_MASK_LAYERS := Metal1.drawing Metal1.pin Metal1.text Via1.drawing Metal2.drawing Metal2.pin Metal2.text \
  Via2.drawing Metal3.drawing Metal3.pin Metal3.text Via3.drawing Metal4.drawing Metal4.pin Metal4.text
COMPARE_MASKS = $(GDS_PYTHON) scripts/compare_masks.py

eco2-masks: $(ECO_FINAL_GDS) $(ECO2_FINAL_GDS)
	@rm -f $(ECO2_MASKS_DIR)/masks.txt
	@mkdir -p $(ECO2_MASKS_DIR)
	@$(COMPARE_MASKS) $(ECO_FINAL_GDS) $(ECO2_FINAL_GDS) --allow $(ECO2_MASK_LAYERS) > $(ECO2_MASKS_DIR)/masks.next; \
	status=$$?; cat $(ECO2_MASKS_DIR)/masks.next; \
	if [ $$status -eq 0 ]; then mv $(ECO2_MASKS_DIR)/masks.next $(ECO2_MASKS_DIR)/masks.txt; fi; \
	exit $$status

# the comparison must pass the 1.1 GDS against itself and with one Metal2 wire added, and fail it with
# one Metal5 wire added or one kit cell moved
eco2-masks-case: $(ECO_FINAL_GDS)
	@rm -rf $(ECO2_MASKS_DIR)/case
	$(GDS_PYTHON) $(ECO2_MASKS_CASE)/make_faults.py $(ECO_FINAL_GDS) $(TOP) $(ECO2_MASKS_DIR)/case
	@$(COMPARE_MASKS) $(ECO_FINAL_GDS) $(ECO_FINAL_GDS) --allow $(ECO2_MASK_LAYERS) > $(ECO2_MASKS_DIR)/case/same.log || \
	  { echo "eco2-masks-case: the 1.1 GDS fails against itself"; cat $(ECO2_MASKS_DIR)/case/same.log; exit 1; }
	@grep -qF "changed layers: none" $(ECO2_MASKS_DIR)/case/same.log || \
	  { echo "eco2-masks-case: the 1.1 GDS differs from itself"; exit 1; }
	@while read -r file result expected; do \
	  log=$(ECO2_MASKS_DIR)/case/$$file.log; \
	  if $(COMPARE_MASKS) $(ECO_FINAL_GDS) $(ECO2_MASKS_DIR)/case/$$file --allow $(ECO2_MASK_LAYERS) > $$log; then \
	    outcome=pass; else outcome=fail; fi; \
	  [ $$outcome = $$result ] || { echo "eco2-masks-case: $$file gave $$outcome, not $$result"; cat $$log; exit 1; }; \
	  grep -qF -- "$$expected" $$log || \
	    { echo "eco2-masks-case: $$file gave $$outcome without '$$expected'"; cat $$log; exit 1; }; \
	  echo "eco2-masks-case: $$file $$outcome: $$expected"; \
	done < $(ECO2_MASKS_CASE)/expected.txt
	@echo "eco2-masks-case: the comparison passes the allowed change and stops on each fault"
