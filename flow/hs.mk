# release 1.2-hs: the 1.2 copy laid out again as a 130 MHz speed grade, by the rules of release 1.0 in a
# build folder of its own, with its own functional constraints, and the settings of flow/variant_hs.tcl,
# which add the spare cells of release 1.1
HS_NAME := $(TOP)_hs
HS_BUILD := build/$(HS_NAME)
HS_SOURCE := $(HS_BUILD)/source
HS_DESIGN_JSON := $(HS_BUILD)/design.json
HS_CONFIG := signoff/$(HS_NAME).toml
HS_FUNC_SDC := constraints/func_hs.sdc
HS_PERIOD := 7.692
HS_VECTORS := $(HS_SOURCE)/tests/cases/vectors
HS_PINS := $(HS_BUILD)/pins.tsv
HS_MAKE = $(MAKE) --no-print-directory BUILD=$(HS_BUILD) DESIGN_JSON=$(HS_DESIGN_JSON) FLOW_VARIANT=hs \
  FUNC_SDC=$(HS_FUNC_SDC) FLOORPLAN_PINS=$(HS_PINS) SIGNOFF_CONFIG=$(HS_CONFIG)
HS_TARGETS := synth floorplan place cts route final gds final-timing clock-report clock-report-final \
  floorplan-check picture congestion-map early

.PHONY: hs-source hs-vectors-check hs-bench $(addprefix hs-,$(HS_TARGETS))

# the copy of the 1.2 copy, made anew whenever a file of that copy changes; its design file gives
# clk_dsp the grade's period and the grade's functional constraints
hs-source: $(HS_DESIGN_JSON)

$(HS_BUILD)/source.sha: $(ECO2_DESIGN_JSON) FORCE
	$(call content_stamp,$$(find $(ECO2_SOURCE) -type f ! -path '*/__pycache__/*' | sort) eco/make_design.py,$(HS_PERIOD) $(HS_FUNC_SDC))

$(HS_DESIGN_JSON): $(HS_BUILD)/source.sha
	@rm -rf $(HS_SOURCE)
	@mkdir -p $(HS_SOURCE)
	@tar -cf - -C $(ECO2_SOURCE) --exclude=__pycache__ . | tar -xf - -C $(HS_SOURCE)
	python3 eco/make_design.py $(HS_SOURCE) $(HS_VECTORS) clk_dsp=$(HS_PERIOD) sdc=$(HS_FUNC_SDC) > $@
	@echo "hs-source: $(HS_SOURCE) from the 1.2 copy, clk_dsp at $(HS_PERIOD) ns"

hs-vectors-check: $(HS_DESIGN_JSON)
	python3 $(HS_SOURCE)/tests/cases/make_vectors.py --check

# the held testbench on the grade's copy at the grade's period, with its coverage and mutants
hs-bench: $(HS_DESIGN_JSON)
	signoff run $(HS_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench-hs

# the layout stages of release 1.0 in the grade's folder
$(addprefix hs-,$(HS_TARGETS)): $(HS_DESIGN_JSON) $(HS_PINS)
	+$(HS_MAKE) $(patsubst hs-%,%,$@)

# the pins and pin order of release 1.1, which 1.2 keeps
$(HS_PINS): $(ECO_FINAL_DEF) scripts/def_pins.py
	@mkdir -p $(@D)
	python3 scripts/def_pins.py $(ECO_FINAL_DEF) $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# timing of the grade's layout while it is worked on, in a folder of its own
.PHONY: hs-slack
hs-slack: hs-gds
	signoff run $(HS_CONFIG) --only slack,electrical,clocks --out $(HS_BUILD)/signoff-slack

# hand-off views of release 1.2-hs, from its layout and with its constraints, into a committed folder
HS_VIEWS_DIR := views/1.2-hs

.PHONY: views-hs
views-hs: hs-gds
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(HS_BUILD) COMMITTED_VIEWS_DIR=$(HS_VIEWS_DIR) FUNC_SDC=$(HS_FUNC_SDC)

# sign-off of release 1.2-hs: its views, the command on its layout, its power breakdown, then the
# project's checks on its routed netlist and layout, as for the releases before it
HS_FINAL := $(HS_BUILD)/final
HS_CHECK_DIR := $(HS_BUILD)/checks
HS_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HS_DESIGN_JSON) 2>/dev/null)
HS_SIGNOFF_STEPS := views-hs hs-signoff-run hs-power-breakdown hs-equivalence hs-final-timing hs-clock-report-final \
  hs-clock-report-lead-case hs-scan-flush hs-scan-flush-case hs-reset-known hs-reset-known-case hs-floorplan-check \
  hs-floorplan-check-case hs-gds-check hs-spare-check hs-spare-check-case hs-pins-check hs-pins-check-case

.PHONY: hs-signoff hs-signoff-run hs-power-breakdown hs-clock-report-lead-case hs-scan-flush hs-scan-flush-case \
  hs-reset-known hs-reset-known-case hs-floorplan-check-case hs-gds-check hs-spare-check hs-spare-check-case \
  hs-pins-check hs-pins-check-case

hs-signoff:
	$(call run_steps,$(HS_SIGNOFF_STEPS),$(HS_BUILD)/signoff_summary.txt)

hs-signoff-run: hs-gds
	$(SIGNOFF_LOCK) signoff run $(HS_CONFIG) $(SIGNOFF_FLAGS)

hs-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_NAME=$(HS_NAME)

hs-clock-report-lead-case hs-floorplan-check-case: $(HS_DESIGN_JSON) $(HS_PINS)
	+$(HS_MAKE) $(patsubst hs-%,%,$@)

hs-scan-flush hs-scan-flush-case: hs-gds
	$(MAKE) --no-print-directory $(subst hs-,,$@) SCAN_FLUSH_NETLIST=$(HS_FINAL)/$(TOP).v \
	  SCAN_FLUSH_CHAINS=$(HS_BUILD)/place/scan_chains.tsv SCAN_FLUSH_DIR=$(HS_CHECK_DIR)/scan_flush

# the reset check at the grade's clk_dsp period
hs-reset-known hs-reset-known-case: hs-gds
	$(MAKE) --no-print-directory $(subst hs-,,$@) RESET_KNOWN_NETLIST=$(HS_FINAL)/$(TOP).v \
	  RESET_KNOWN_DIR=$(HS_CHECK_DIR)/reset_known RESET_KNOWN_RTL="$(HS_RTL_FILES)" RESET_KNOWN_PERIOD=$(HS_PERIOD)

hs-gds-check: hs-gds
	$(GDS_PYTHON) scripts/check_gds.py $(HS_FINAL)/$(TOP).gds $(TOP)

hs-spare-check hs-spare-check-case: hs-gds
	$(MAKE) --no-print-directory $(subst hs-,,$@) SPARE_CHECK_DEF=$(HS_FINAL)/$(TOP).def \
	  SPARE_CASE_DIR=$(HS_CHECK_DIR)/spare-case

# the routed netlist against the grade's RTL, in functional mode
HS_EQUIVALENCE_DIR := $(HS_BUILD)/routed_equivalence

.PHONY: hs-equivalence
hs-equivalence: $(HS_EQUIVALENCE_DIR)/passed

$(HS_EQUIVALENCE_DIR)/inputs.sha: hs-gds FORCE
	$(call content_stamp,$(HS_FINAL)/$(TOP).v $(HS_BUILD)/synth/inputs.sha $(PROVE_EQUAL) tools/tools.mk,$(EQUIVALENCE_VERSION))

$(HS_EQUIVALENCE_DIR)/passed: $(HS_EQUIVALENCE_DIR)/inputs.sha
	@rm -f $@
	$(PROVE_EQUAL) $(HS_FINAL)/$(TOP).v $(HS_BUILD)/synth/stages $(HS_EQUIVALENCE_DIR) $(MAC_LANES) $(HS_BUILD)/synth/files.txt
	@touch $@

# the outline, pins and pin order of the final layout against those of release 1.1
HS_PINS_CASE := tests/cases/pins_moved

hs-pins-check: hs-gds
	python3 scripts/compare_pins.py $(ECO_FINAL_DEF) $(HS_FINAL)/$(TOP).def

# the comparison must fail on the grade's layout with one pin moved along its edge and two pins swapped
hs-pins-check-case: hs-gds
	@rm -rf $(HS_CHECK_DIR)/pins-case && mkdir -p $(HS_CHECK_DIR)/pins-case
	python3 $(HS_PINS_CASE)/make_case.py $(HS_FINAL)/$(TOP).def $(HS_CHECK_DIR)/pins-case/moved.def
	@if python3 scripts/compare_pins.py $(ECO_FINAL_DEF) $(HS_CHECK_DIR)/pins-case/moved.def \
	    > $(HS_CHECK_DIR)/pins-case/compare.log 2>&1; then \
	  echo "hs-pins-check-case: the comparison passed moved pins"; exit 1; \
	fi
	@while IFS= read -r expected; do \
	  grep -qF -- "$$expected" $(HS_CHECK_DIR)/pins-case/compare.log || \
	    { echo "hs-pins-check-case: the comparison failed without '$$expected'"; cat $(HS_CHECK_DIR)/pins-case/compare.log; exit 1; }; \
	done < $(HS_PINS_CASE)/expected.txt
	@echo "hs-pins-check-case: the moved pins fail the comparison"

# a picture of the grade's layout with its spare cells in red
HS_PICTURE := runs/layout-1.2-hs.png

.PHONY: hs-layout-picture
hs-layout-picture: hs-gds
	python3 scripts/eco_picture.py $(HS_FINAL)/$(TOP).def $(HS_PICTURE) 480 \
	  --lef $(foreach master,$(SRAM_MASTERS),$(call FLOW_SETTING,$$sram_dir)/lef/$(master).lef) --mark 'spare_*'
