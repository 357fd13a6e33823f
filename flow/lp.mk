# release 1.1-lp: the 1.1 copy laid out again for power, by the rules of release 1.0 in a build folder
# of its own, with the settings of flow/variant_lp.tcl and clock gates inferred by synthesis
LP_NAME := $(TOP)_lp
LP_BUILD := build/$(LP_NAME)
LP_CONFIG := signoff/$(LP_NAME).toml
LP_GATING := flow/variant_lp_gating.txt
LP_CLOCK_GATES ?= sg13g2_slgcp_1 8 8 $(LP_GATING)
LP_PINS := $(LP_BUILD)/pins.tsv
LP_REROUTE := flow/variant_lp_reroute.txt
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) FLOW_VARIANT=lp \
  SYNTH_CLOCK_GATES="$(LP_CLOCK_GATES)" FLOORPLAN_PINS=$(LP_PINS) FINAL_FROM=trim TRIM_REROUTE=$(LP_REROUTE)
LP_TARGETS := synth floorplan place cts route trim final gds final-timing clock-report clock-report-final \
  floorplan-check picture congestion-map

.PHONY: $(addprefix lp-,$(LP_TARGETS)) lp-slack lp-power

$(addprefix lp-,$(LP_TARGETS)): $(ECO_DESIGN_JSON) $(LP_PINS)
	+$(LP_MAKE) $(patsubst lp-%,%,$@)

# the pins and pin order of release 1.1, whose place the derivative takes over
$(LP_PINS): $(ECO_FINAL_DEF) scripts/def_pins.py
	@mkdir -p $(@D)
	python3 scripts/def_pins.py $(ECO_FINAL_DEF) $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# timing and power of a layout while it is worked on, each in a folder of its own
lp-slack: lp-gds
	signoff run $(LP_CONFIG) --only slack,electrical,clocks --out $(LP_BUILD)/signoff-slack

lp-power: lp-gds
	signoff run $(LP_CONFIG) --only power,clocks --out $(LP_BUILD)/signoff-power

# hand-off views of release 1.1-lp, from its layout, into a committed folder of their own
LP_VIEWS_DIR := views/1.1-lp

.PHONY: views-lp
views-lp: lp-gds
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(LP_BUILD) COMMITTED_VIEWS_DIR=$(LP_VIEWS_DIR)

# sign-off of release 1.1-lp: its views, the command on its layout, its power breakdown, then the
# project's checks on its routed netlist and layout, as for release 1.1
LP_FINAL := $(LP_BUILD)/final
LP_CHECK_DIR := $(LP_BUILD)/checks
LP_SIGNOFF_STEPS := views-lp lp-signoff-run lp-power-breakdown lp-equivalence lp-clock-report-final \
  lp-clock-report-inferred-case lp-scan-flush lp-scan-flush-case lp-reset-known lp-reset-known-case \
  lp-floorplan-check lp-gds-check lp-trim-reroute-case

.PHONY: lp-signoff lp-signoff-run lp-power-breakdown lp-equivalence lp-scan-flush lp-scan-flush-case \
  lp-reset-known lp-reset-known-case lp-gds-check lp-clock-report-inferred-case

lp-signoff:
	$(call run_steps,$(LP_SIGNOFF_STEPS),$(LP_BUILD)/signoff_summary.txt)

lp-signoff-run: lp-gds
	$(SIGNOFF_LOCK) signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS)

lp-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_NAME=$(LP_NAME)

lp-clock-report-inferred-case: lp-cts
	+$(LP_MAKE) clock-report-inferred-case

lp-scan-flush lp-scan-flush-case: lp-gds
	$(MAKE) --no-print-directory $(subst lp-,,$@) SCAN_FLUSH_NETLIST=$(LP_FINAL)/$(TOP).v \
	  SCAN_FLUSH_CHAINS=$(LP_BUILD)/place/scan_chains.tsv SCAN_FLUSH_DIR=$(LP_CHECK_DIR)/scan_flush

lp-reset-known lp-reset-known-case: lp-gds
	$(MAKE) --no-print-directory $(subst lp-,,$@) RESET_KNOWN_NETLIST=$(LP_FINAL)/$(TOP).v \
	  RESET_KNOWN_DIR=$(LP_CHECK_DIR)/reset_known RESET_KNOWN_RTL="$(ECO_RTL_FILES)"

lp-gds-check: lp-gds
	$(GDS_PYTHON) scripts/check_gds.py $(LP_FINAL)/$(TOP).gds $(TOP)

# the routed 1.1-lp netlist against the 1.1 RTL, in functional mode
LP_EQUIVALENCE_DIR := $(LP_BUILD)/routed_equivalence

lp-equivalence: $(LP_EQUIVALENCE_DIR)/passed

$(LP_EQUIVALENCE_DIR)/inputs.sha: lp-gds FORCE
	$(call content_stamp,$(LP_FINAL)/$(TOP).v $(LP_BUILD)/synth/inputs.sha $(PROVE_EQUAL) tools/tools.mk,$(EQUIVALENCE_VERSION))

$(LP_EQUIVALENCE_DIR)/passed: $(LP_EQUIVALENCE_DIR)/inputs.sha
	@rm -f $@
	$(PROVE_EQUAL) $(LP_FINAL)/$(TOP).v $(LP_BUILD)/synth/stages $(LP_EQUIVALENCE_DIR) $(MAC_LANES) $(LP_BUILD)/synth/files.txt
	@touch $@

# a picture of the 1.1-lp layout with its inferred clock gates in red
LP_PICTURE := runs/layout-1.1-lp.png

.PHONY: lp-layout-picture
lp-layout-picture: lp-gds
	python3 scripts/eco_picture.py $(LP_FINAL)/$(TOP).def $(LP_PICTURE) 480 \
	  --lef $(foreach master,$(SRAM_MASTERS),$(call FLOW_SETTING,$$sram_dir)/lef/$(master).lef) --mark '*clockgate$$_*'

# the trim stage must stop on a listed net whose marker is not on its wire
LP_TRIM_CASE := tests/cases/trim_reroute
LP_TRIM_CASE_DIR := $(LP_BUILD)/trim-case

.PHONY: lp-trim-reroute-case
lp-trim-reroute-case: lp-route
	@rm -rf $(LP_TRIM_CASE_DIR) && mkdir -p $(LP_TRIM_CASE_DIR)
	@ln -s ../route $(LP_TRIM_CASE_DIR)/route
	@if FLOW_RESULTS=$(LP_TRIM_CASE_DIR) FLOW_STAGE=trim FLOW_THREADS=$(LAYOUT_THREADS) FLOW_SDC=$(FUNC_SDC) \
	    FLOW_VARIANT=lp TRIM_REROUTE=$(LP_TRIM_CASE)/stale.txt EXTRACT_TOOL=$(OPENROAD) \
	    $(LAYOUT) flow/trim.tcl > $(LP_TRIM_CASE_DIR)/trim.log 2>&1; then \
	  echo "lp-trim-reroute-case: the stage ran on a stale marker"; exit 1; \
	fi
	@grep -qF "$$(cat $(LP_TRIM_CASE)/expected.txt)" $(LP_TRIM_CASE_DIR)/trim.log || \
	  { echo "lp-trim-reroute-case: the stage stopped without '$$(cat $(LP_TRIM_CASE)/expected.txt)'"; exit 1; }
	@echo "lp-trim-reroute-case: the stale marker stops the stage"
