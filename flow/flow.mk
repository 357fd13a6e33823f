# layout stages; each stage folder under $(BUILD) holds its database, DEF, netlist, reports and log
OPENROAD ?= openroad
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PLACED_DB := $(BUILD)/place/$(TOP).odb
SCAN_CHAINS := $(BUILD)/place/scan_chains.tsv
PLACED_PICTURE := runs/placed.png

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/trace.tcl flow/parasitics.tcl flow/rc.tcl \
  $(if $(FLOW_VARIANT),flow/variant_$(FLOW_VARIANT).tcl)
FLOW_ENV = FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_RESULTS=$(BUILD) \
  FLOW_THREADS=$(LAYOUT_THREADS) FLOORPLAN_PINS=$(FLOORPLAN_PINS)
# a table of pins to keep (scripts/def_pins.py); without one the floorplan places them by interface
FLOORPLAN_PINS ?=

.PHONY: floorplan place picture floorplan-check floorplan-check-case rc rc-check

# wire and via estimates from the kit's technology LEF and extraction rules
RC_SOURCES = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

rc:
	python3 scripts/derive_rc.py $(RC_SOURCES) flow/rc.tcl

# the committed table must be the one that the kit's files give
rc-check:
	@mkdir -p $(BUILD)
	python3 scripts/derive_rc.py $(RC_SOURCES) $(BUILD)/rc.tcl
	@cmp -s $(BUILD)/rc.tcl flow/rc.tcl || { echo "rc-check: flow/rc.tcl differs from the kit's files; run make rc"; exit 1; }

# $(call layout_stage,STAGE)
define layout_stage
@mkdir -p $(BUILD)/$(1)
@start=$$SECONDS; \
if ! $(FLOW_ENV) FLOW_STAGE=$(1) $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1; then \
  tail -30 $(BUILD)/$(1)/$(1).log; exit 1; \
fi; \
echo "seconds $$((SECONDS - start))" > $(BUILD)/$(1)/time.txt
@echo "$(1): $$(cat $(BUILD)/$(1)/time.txt)"
endef

floorplan: $(FLOORPLAN_DB)

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl tools/tools.mk $(FLOORPLAN_PINS),$(LAYOUT_VERSION))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha
	$(call layout_stage,floorplan)

place: $(PLACED_DEF)

$(BUILD)/place/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$(BUILD)/floorplan/inputs.sha $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl \
	  flow/spares.tcl,$(LAYOUT_VERSION))

$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) &: $(BUILD)/place/inputs.sha
	$(call layout_stage,place)

# the placed design and the flow's settings against the floorplan and scan targets
floorplan-check: $(PLACED_DEF) $(SCAN_CHAINS)
	CHECK_DEF=$(PLACED_DEF) CHECK_CHAINS=$(SCAN_CHAINS) CHECK_SETTINGS=flow/settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same check must fail on each fault planted in its test case
floorplan-check-case: $(PLACED_DEF) $(SCAN_CHAINS)
	OPENROAD=$(OPENROAD) scripts/check_floorplan_case.sh tests/cases/floorplan_faults \
	  $(PLACED_DEF) $(SCAN_CHAINS) $(BUILD)/floorplan-case

picture: $(PLACED_PICTURE)

$(PLACED_PICTURE): $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$@ PICTURE_WIDTH=640 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
