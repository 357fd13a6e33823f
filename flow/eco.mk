# release 1.1 on the routed database of release 1.0: synthesis of the patched copy, the cone
# comparison, the stage that applies it to the layout, and its GDS and checks. ECO_STAGE and
# ECO_STAGE_DESIGN may point to another folder and copy for a trial.
ECO_STAGE ?= $(ECO_BUILD)
ECO_STAGE_DESIGN ?= $(ECO_DESIGN_JSON)
ECO_SYNTH_DIR := $(ECO_STAGE)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_WORK := $(ECO_STAGE)/eco
ECO_FINAL := $(ECO_STAGE)/final
ECO_FINAL_DB := $(ECO_FINAL)/$(TOP).odb
ECO_FINAL_DEF := $(ECO_FINAL)/$(TOP).def
ECO_FINAL_GDS := $(ECO_FINAL)/$(TOP).gds
ECO_CHAINS := $(ECO_FINAL)/scan_chains.tsv
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# the released layout is an input of the stage; its own content-stamped rules make it, so it is built
# only where it is missing or its inputs changed
ECO_START_DB := $(FINAL_DB)
ECO_START_DEF := $(FINAL_DEF)
ECO_START_SYNTH := $(SYNTH_NETLIST)
ECO_START_CHAINS := $(SCAN_CHAINS)
ECO_START_FILES := $(ECO_START_DB) $(ECO_START_DEF) $(ECO_START_SYNTH) $(ECO_START_CHAINS)

ECO_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_STAGE_DESIGN) 2>/dev/null)

.PHONY: eco-synth eco-patch eco-layout eco-gds eco-timing eco-clock-report eco-floorplan-check eco-picture \
  eco-slack eco-checks

# synthesis of the patched copy, with the script and settings of the release
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_STAGE_DESIGN) FORCE
	$(call content_stamp,$(ECO_STAGE_DESIGN) $(ECO_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,MAC_LANES=$(MAC_LANES) $(SYNTHESIS_VERSION))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@printf '%s\n' $(ECO_FILES) > $(ECO_SYNTH_DIR)/files.txt
	@start=$$SECONDS; \
	if ! $(SYNTHESIZE) $(ECO_SYNTH_DIR) $(MAC_LANES) $(FUNC_SDC) $(ECO_SYNTH_DIR)/files.txt > $(ECO_SYNTH_DIR)/synth.log 2>&1; then \
	  tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; \
	fi; \
	echo "seconds $$((SECONDS - start))" > $(ECO_SYNTH_DIR)/time.txt
	@awk '$$3 ~ /^sg13g2_|^RM_/ { total += $$1; if ($$3 !~ /^sg13g2_(buf|tie)/) logic += $$1 } \
	  END { printf "cells %d\nlogic_cells %d\n", total, logic }' $(ECO_SYNTH_DIR)/cells.txt > $(ECO_SYNTH_DIR)/counts.txt
	@echo "eco synthesis: $$(paste -sd' ' $(ECO_SYNTH_DIR)/counts.txt), $$(cat $(ECO_SYNTH_DIR)/time.txt)"


# the three netlists as tables, and the patch that the cone comparison makes of them
$(ECO_WORK)/inputs.sha: $(ECO_SYNTH_NETLIST) $(ECO_START_FILES) FORCE
	$(call content_stamp,$(ECO_SYNTH_NETLIST) $(ECO_START_FILES) flow/eco_netlist.tcl flow/settings.tcl scripts/eco_cones.py $(ECO_LIBERTY),$(LAYOUT_VERSION))

# $(call eco_table,VARIABLE=FILE,TABLE)
define eco_table
@mkdir -p $(ECO_WORK)
$(1) ECO_NETLIST_OUT=$(2) $(LAYOUT) flow/eco_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

eco-patch: $(ECO_WORK)/patch.tsv

$(ECO_WORK)/patch.tsv: $(ECO_WORK)/inputs.sha
	$(call eco_table,ECO_NETLIST_VERILOG=$(ECO_START_SYNTH),$(ECO_WORK)/old.tsv)
	$(call eco_table,ECO_NETLIST_VERILOG=$(ECO_SYNTH_NETLIST),$(ECO_WORK)/new.tsv)
	$(call eco_table,ECO_NETLIST_DB=$(ECO_START_DB),$(ECO_WORK)/start.tsv)
	python3 scripts/eco_cones.py $(ECO_LIBERTY) $(ECO_WORK)/old.tsv $(ECO_WORK)/new.tsv $(ECO_WORK)/start.tsv $(ECO_WORK)

# the sign-off's reference of release 1.1: the synthesis of the copy, with the gates, cell and net
# names of release 1.0's synthesis in every instance whose module the patches leave unchanged
ECO_REFERENCE_DIR := $(ECO_STAGE)/reference
ECO_REFERENCE := $(ECO_REFERENCE_DIR)/$(TOP).v
ECO_CHANGED_MODULES := $(sort $(shell sed -n 's|^+++ b/rtl/\([a-z_0-9]*\)\.sv.*|\1|p' $(ECO_PATCHES)))

.PHONY: eco-reference eco-reference-equivalence

eco-reference: $(ECO_REFERENCE)

$(ECO_REFERENCE_DIR)/inputs.sha: $(ECO_WORK)/patch.tsv FORCE
	$(call content_stamp,$(ECO_WORK)/inputs.sha $(ECO_SYNTH_DIR)/hierarchy.v scripts/eco_reference.py scripts/eco_cones.py,$(ECO_CHANGED_MODULES))

$(ECO_REFERENCE): $(ECO_REFERENCE_DIR)/inputs.sha
	python3 scripts/eco_reference.py $(ECO_LIBERTY) $(ECO_SYNTH_DIR)/hierarchy.v $(ECO_WORK)/old.tsv $(ECO_START_SYNTH) \
	  $(ECO_WORK)/new.tsv $(ECO_SYNTH_NETLIST) $(ECO_REFERENCE_DIR) $(ECO_CHANGED_MODULES)

# the reference against the copy's RTL, in functional mode
eco-reference-equivalence: $(ECO_REFERENCE_DIR)/proof/passed

$(ECO_REFERENCE_DIR)/proof/inputs.sha: $(ECO_REFERENCE) FORCE
	$(call content_stamp,$(ECO_REFERENCE) $(ECO_SYNTH_DIR)/inputs.sha $(PROVE_EQUAL) tools/tools.mk,$(EQUIVALENCE_VERSION))

$(ECO_REFERENCE_DIR)/proof/passed: $(ECO_REFERENCE_DIR)/proof/inputs.sha
	@rm -f $@
	$(PROVE_EQUAL) $(ECO_REFERENCE) $(ECO_SYNTH_DIR)/stages $(ECO_REFERENCE_DIR)/proof $(MAC_LANES) $(ECO_SYNTH_DIR)/files.txt
	@touch $@

# the proof must fail on a reference that takes reg_port, which the patches change, from release 1.0
ECO_REFERENCE_CASE := $(ECO_REFERENCE_DIR)/case

.PHONY: eco-reference-case
eco-reference-case: $(ECO_WORK)/patch.tsv
	python3 scripts/eco_reference.py $(ECO_LIBERTY) $(ECO_SYNTH_DIR)/hierarchy.v $(ECO_WORK)/old.tsv $(ECO_START_SYNTH) \
	  $(ECO_WORK)/new.tsv $(ECO_SYNTH_NETLIST) $(ECO_REFERENCE_CASE) $(filter-out reg_port,$(ECO_CHANGED_MODULES))
	$(PROVE_UNEQUAL) $(ECO_REFERENCE_CASE)/$(TOP).v $(ECO_SYNTH_DIR)/stages $(ECO_REFERENCE_CASE)/proof $(MAC_LANES) \
	  $(ECO_SYNTH_DIR)/files.txt

# the stage: patch, placement, clock, scan, spares, routing, repair, fill and the final files
eco-layout: $(ECO_FINAL_DEF)

$(ECO_FINAL)/inputs.sha: $(ECO_WORK)/patch.tsv FORCE
	$(call content_stamp,$(ECO_WORK)/inputs.sha $(ECO_WORK)/patch.tsv $(FLOW_COMMON) flow/eco.tcl scripts/eco_frozen.py $(ROUTE_TOOL_HOOK),$(LAYOUT_VERSION))

$(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP)_physical.v $(ECO_CHAINS) &: $(ECO_FINAL)/inputs.sha
	@mkdir -p $(ECO_WORK) $(ECO_FINAL)
	@start=$$SECONDS; \
	if ! FLOW_SDC=$(FUNC_SDC) FLOW_RESULTS=$(ECO_STAGE) FLOW_STAGE=eco FLOW_THREADS=$(LAYOUT_THREADS) \
	    ECO_START_DB=$(ECO_START_DB) ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_PATCH=$(ECO_WORK)/patch.tsv \
	    ECO_FINAL=$(ECO_FINAL) $(LAYOUT) flow/eco.tcl > $(ECO_WORK)/eco.log 2>&1; then \
	  tail -30 $(ECO_WORK)/eco.log; exit 1; \
	fi; \
	echo "seconds $$((SECONDS - start))" > $(ECO_WORK)/time.txt
	python3 scripts/eco_frozen.py $(ECO_START_DEF) $(ECO_FINAL_DEF) $(ECO_WORK)
	@cat $(ECO_WORK)/frozen_figures.txt >> $(ECO_FINAL)/eco_summary.txt
	@echo "eco layout: $$(cat $(ECO_WORK)/time.txt), $$(paste -sd' ' $(ECO_FINAL)/eco_summary.txt)"

eco-gds: $(ECO_FINAL_GDS)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) scripts/gds_merge.py scripts/check_gds.py
	$(GDS_PYTHON) scripts/gds_merge.py $(ECO_FINAL_DEF) $(TOP) $(LAYER_MAP) $@.next --lef $(KIT_LEFS) --gds $(KIT_GDS)
	$(GDS_PYTHON) scripts/check_gds.py $@.next $(TOP)
	@mv $@.next $@

# checks of the result: the flow's timing in each mode and corner, the clock targets, the floorplan
# and chains, and the picture
ECO_TIMING := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(ECO_FINAL)/timing_$(mode)_$(corner).txt))

eco-timing: $(ECO_FINAL)/timing_summary.txt

$(ECO_FINAL)/timing_summary.txt: $(ECO_TIMING)
	cat $^ > $@
	@cat $@

$(ECO_FINAL)/timing_%.txt: $(ECO_FINAL_DB) flow/report.tcl $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc
	REPORT_DB=$(ECO_FINAL_DB) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORT_OUT=$@.next FLOW_THREADS=4 $(LAYOUT) flow/report.tcl > $(ECO_FINAL)/timing_$*.log 2>&1 || \
	  { tail -20 $(ECO_FINAL)/timing_$*.log; exit 1; }
	@mv $@.next $@

eco-clock-report: $(ECO_FINAL_DEF)
	$(call clock_report,$(ECO_FINAL_DEF),extract,$(ECO_FINAL)/clock_report.txt)

eco-floorplan-check: $(ECO_FINAL_DEF) $(ECO_CHAINS)
	CHECK_DEF=$(ECO_FINAL_DEF) CHECK_CHAINS=$(ECO_CHAINS) CHECK_SETTINGS=flow/settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

eco-picture: $(ECO_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_FILE=$(ECO_FINAL)/layout.png PICTURE_WIDTH=960 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1

eco-slack: $(ECO_REFERENCE) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	signoff run $(ECO_CONFIG) --only slack,electrical --out $(ECO_STAGE)/signoff-slack

eco-checks:
	$(call run_steps,eco-timing eco-clock-report eco-floorplan-check,$(ECO_STAGE)/eco_checks.txt)
