# release 1.1 as an ECO on the routed database of release 1.0: the patches in eco/ are applied to a
# copy of the 1.0 sources, and everything of the ECO is built from that copy under ECO_BUILD
ECO_NAME := $(TOP)_eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests model design.json
ECO_VECTORS := $(ECO_SOURCE)/tests/cases/vectors

.PHONY: eco-source eco-vectors-check eco-bench

# the copy is made anew whenever a copied file or a patch changes
eco-source: $(ECO_DESIGN_JSON)

$(ECO_BUILD)/source.sha: FORCE
	$(call content_stamp,$$(find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' | sort) $(ECO_PATCHES) eco/make_design.py,)

$(ECO_DESIGN_JSON): $(ECO_BUILD)/source.sha
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@tar -cf - --exclude=__pycache__ $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || \
	    { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/make_design.py $(ECO_SOURCE) $(ECO_VECTORS) > $@
	@echo "eco-source: $(ECO_SOURCE) from $(words $(ECO_PATCHES)) patches"

# the copy's vectors must be the ones that its own models give
eco-vectors-check: $(ECO_DESIGN_JSON)
	python3 $(ECO_SOURCE)/tests/cases/make_vectors.py --check

# the copy's testbench with its coverage and mutants
eco-bench: $(ECO_DESIGN_JSON)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench-eco1
include flow/eco.mk

# sign-off of release 1.1: its views, the command on the ECO layout, then the project's checks of
# the clock targets, the chains, the reset, the floorplan and the GDS on that layout; the scan flush
# and the reset check read the routed netlist and the chains that the ECO stage wrote
ECO_CHECK_DIR := $(ECO_BUILD)/checks
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON) 2>/dev/null)
ECO_SIGNOFF_PARASITICS := build/signoff/$(ECO_NAME)/parasitics
ECO_SIGNOFF_STEPS := views-eco1 eco-signoff-run eco-power-breakdown eco-reference-equivalence eco-reference-case eco-equivalence eco-timing eco-clock-report-final eco-scan-flush eco-scan-flush-case \
  eco-reset-known eco-reset-known-case eco-floorplan-check eco-floorplan-check-case eco-gds-check

.PHONY: eco-power-breakdown
eco-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_NAME=$(ECO_NAME)

.PHONY: eco-signoff eco-signoff-run eco-clock-report-final eco-scan-flush eco-scan-flush-case eco-reset-known \
  eco-reset-known-case eco-floorplan-check-case eco-gds-check

eco-signoff:
	$(call run_steps,$(ECO_SIGNOFF_STEPS),$(ECO_BUILD)/signoff_summary.txt)

eco-signoff-run: $(ECO_REFERENCE) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	$(SIGNOFF_LOCK) signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

eco-clock-report-final: export CLOCK_REPORT_SPEF_SLOW := $(ECO_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
eco-clock-report-final: export CLOCK_REPORT_SPEF_FAST := $(ECO_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
eco-clock-report-final: $(ECO_FINAL_DEF)
	$(call clock_report,$(ECO_FINAL_DEF),spef,$(ECO_FINAL)/clock_report_signoff.txt)

eco-scan-flush eco-scan-flush-case: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(subst eco-,,$@) SCAN_FLUSH_NETLIST=$(ECO_FINAL)/$(TOP).v SCAN_FLUSH_CHAINS=$(ECO_CHAINS) \
	  SCAN_FLUSH_DIR=$(ECO_CHECK_DIR)/scan_flush

eco-reset-known eco-reset-known-case: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory $(subst eco-,,$@) RESET_KNOWN_NETLIST=$(ECO_FINAL)/$(TOP).v \
	  RESET_KNOWN_DIR=$(ECO_CHECK_DIR)/reset_known RESET_KNOWN_RTL="$(ECO_RTL_FILES)"

eco-gds-check: $(ECO_FINAL_GDS)
	$(GDS_PYTHON) scripts/check_gds.py $(ECO_FINAL_GDS) $(TOP)

# the floorplan check must fail on the ECO layout with its scan_out[0] gate made an OR and one wire
# moved to TopMetal2
ECO_FLOORPLAN_CASE := tests/cases/floorplan_eco_faults

eco-floorplan-check-case: $(ECO_FINAL_DEF) $(ECO_CHAINS)
	OPENROAD=$(OPENROAD) scripts/check_floorplan_case.sh $(ECO_FLOORPLAN_CASE) $(ECO_FINAL_DEF) $(ECO_CHAINS) \
	  $(ECO_CHECK_DIR)/floorplan-case

# the routed 1.1 netlist against the copy's RTL, in functional mode; the sign-off's own comparison
# with the new synthesis leaves the equalizer's products undecided (signoff/pending)
ECO_EQUIVALENCE_DIR := $(ECO_BUILD)/equivalence

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIVALENCE_DIR)/passed

$(ECO_EQUIVALENCE_DIR)/inputs.sha: $(ECO_FINAL_DEF) FORCE
	$(call content_stamp,$(ECO_FINAL)/$(TOP).v $(ECO_SYNTH_DIR)/inputs.sha $(PROVE_EQUAL) tools/tools.mk,$(EQUIVALENCE_VERSION))

$(ECO_EQUIVALENCE_DIR)/passed: $(ECO_EQUIVALENCE_DIR)/inputs.sha
	@rm -f $@
	$(PROVE_EQUAL) $(ECO_FINAL)/$(TOP).v $(ECO_SYNTH_DIR)/stages $(ECO_EQUIVALENCE_DIR) $(MAC_LANES) $(ECO_SYNTH_DIR)/files.txt
	@touch $@

# the README's picture of the 1.1 layout, with the cells that the ECO added in red
ECO_PICTURE := runs/layout-1.1.png
ECO_MARKED := 'eco1_*' 'spare_*' 'u_settings.clear_request*' 'u_settings.cleared*' 'u_sequencer.clears*' \
  'u_settings.offer?6[2-5]?*' 'u_settings.snapshot?7[56]?*' 'u_settings.status_reg?7[56]?*'

.PHONY: eco-layout-picture
eco-layout-picture: $(ECO_FINAL_DEF)
	python3 scripts/eco_picture.py $(ECO_FINAL_DEF) $(ECO_PICTURE) 480 \
	  --lef $(foreach master,$(SRAM_MASTERS),$(call FLOW_SETTING,$$sram_dir)/lef/$(master).lef) --mark $(ECO_MARKED)
