# release 1.2 in the metal layers of the routed 1.1 layout: synthesis of the 1.2 copy, the stage that
# patches, routes and splices the changed nets, its GDS, the reference for the sign-off and the checks
ECO2_STAGE ?= $(ECO2_BUILD)
ECO2_SYNTH_DIR := $(ECO2_STAGE)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_WORK := $(ECO2_STAGE)/eco
ECO2_FINAL := $(ECO2_STAGE)/final
ECO2_FINAL_DB := $(ECO2_FINAL)/$(TOP).odb
ECO2_FINAL_DEF := $(ECO2_FINAL)/$(TOP).def
ECO2_FINAL_NETLIST := $(ECO2_FINAL)/$(TOP).v
ECO2_FINAL_GDS := $(ECO2_FINAL)/$(TOP).gds
ECO2_PATCH := flow/eco2_patch.tsv
ECO2_STAGE_SCRIPTS := flow/eco2.tcl flow/eco2_route.tcl flow/eco2_final.tcl scripts/def_splice.py $(ECO2_PATCH)

# the scan chains and their table are those of 1.1, which the stage leaves alone
ECO2_CHAINS := $(ECO_CHAINS)

.PHONY: eco2-synth eco2-layout eco2-gds eco2-timing eco2-checks eco2-picture

# synthesis of the 1.2 copy, with the script and settings of the releases before it
ECO2_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN_JSON) 2>/dev/null)

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.sha: $(ECO2_DESIGN_JSON) FORCE
	$(call content_stamp,$(ECO2_DESIGN_JSON) $(ECO2_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,MAC_LANES=$(MAC_LANES) $(SYNTHESIS_VERSION))

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha
	@rm -rf $(ECO2_SYNTH_DIR)/stages
	@printf '%s\n' $(ECO2_FILES) > $(ECO2_SYNTH_DIR)/files.txt
	@start=$$SECONDS; \
	if ! $(SYNTHESIZE) $(ECO2_SYNTH_DIR) $(MAC_LANES) $(FUNC_SDC) $(ECO2_SYNTH_DIR)/files.txt > $(ECO2_SYNTH_DIR)/synth.log 2>&1; then \
	  tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; \
	fi; \
	echo "seconds $$((SECONDS - start))" > $(ECO2_SYNTH_DIR)/time.txt
	@echo "eco2 synthesis: $$(cat $(ECO2_SYNTH_DIR)/time.txt)"

# the stage: the released 1.1 layout is checked against its fingerprint first, then patched by the
# table, the changed nets routed in a session of their own and spliced into the patched DEF
eco2-layout: $(ECO2_FINAL_DEF)

$(ECO2_FINAL)/inputs.sha: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) FORCE
	$(call content_stamp,$(ECO_FINAL_DEF) $(ECO2_BASE_FINGERPRINT) $(ECO2_STAGE_SCRIPTS) $(FLOW_COMMON),$(LAYOUT_VERSION))

$(ECO2_FINAL_DEF) $(ECO2_FINAL_DB) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL)/$(TOP)_physical.v &: $(ECO2_FINAL)/inputs.sha
	@$(MAKE) --no-print-directory eco2-base-check
	@rm -rf $(ECO2_WORK) && mkdir -p $(ECO2_WORK) $(ECO2_FINAL)
	@start=$$SECONDS; \
	FLOW_RESULTS=$(ECO2_WORK) FLOW_STAGE=patch FLOW_THREADS=$(LAYOUT_THREADS) ECO2_START_DEF=$(ECO_FINAL_DEF) \
	  ECO2_PATCH=$(ECO2_PATCH) $(LAYOUT) flow/eco2.tcl > $(ECO2_WORK)/patch.log 2>&1 || \
	  { tail -20 $(ECO2_WORK)/patch.log; exit 1; }; \
	FLOW_RESULTS=$(ECO2_WORK) FLOW_STAGE=route FLOW_THREADS=$(LAYOUT_THREADS) \
	  ECO2_PATCHED_DEF=$(ECO2_WORK)/patch/patched.def ECO2_CHANGED_NETS=$(ECO2_WORK)/patch/changed_nets.txt \
	  $(LAYOUT) flow/eco2_route.tcl > $(ECO2_WORK)/route.log 2>&1 || { tail -20 $(ECO2_WORK)/route.log; exit 1; }; \
	python3 scripts/def_splice.py $(ECO2_WORK)/patch/patched.def $(ECO2_WORK)/route/routed.def \
	  $(ECO2_WORK)/patch/changed_nets.txt $(ECO2_WORK)/spliced.def || exit 1; \
	FLOW_RESULTS=$(ECO2_STAGE) FLOW_STAGE=final FLOW_THREADS=$(LAYOUT_THREADS) FLOW_SDC=$(FUNC_SDC) \
	  ECO2_FINAL_DEF=$(ECO2_WORK)/spliced.def $(LAYOUT) flow/eco2_final.tcl > $(ECO2_WORK)/final.log 2>&1 || \
	  { tail -20 $(ECO2_WORK)/final.log; exit 1; }; \
	echo "seconds $$((SECONDS - start))" > $(ECO2_WORK)/time.txt
	cp $(ECO2_WORK)/spliced.def $(ECO2_FINAL_DEF)
	@cat $(ECO2_WORK)/patch/eco2_summary.txt $(ECO2_WORK)/route/eco2_route_summary.txt \
	  $(ECO2_FINAL)/eco2_final_summary.txt > $(ECO2_FINAL)/eco2_summary.txt
	@echo "eco2 layout: $$(cat $(ECO2_WORK)/time.txt), $$(paste -sd' ' $(ECO2_FINAL)/eco2_summary.txt)"

eco2-gds: $(ECO2_FINAL_GDS)

$(ECO2_FINAL_GDS): $(ECO2_FINAL_DEF) scripts/gds_merge.py scripts/check_gds.py
	$(GDS_PYTHON) scripts/gds_merge.py $(ECO2_FINAL_DEF) $(TOP) $(LAYER_MAP) $@.next --lef $(KIT_LEFS) --gds $(KIT_GDS)
	$(GDS_PYTHON) scripts/check_gds.py $@.next $(TOP)
	@mv $@.next $@

# the stage must stop on a table that cuts a net with wires on Metal5, and list those wires
ECO2_UPPER_CASE := tests/cases/eco2_upper_shapes
ECO2_UPPER_CASE_DIR := $(ECO2_STAGE)/upper-case

.PHONY: eco2-upper-case
eco2-upper-case: $(ECO_FINAL_DEF)
	@rm -rf $(ECO2_UPPER_CASE_DIR) && mkdir -p $(ECO2_UPPER_CASE_DIR)
	@if FLOW_RESULTS=$(ECO2_UPPER_CASE_DIR) FLOW_STAGE=patch FLOW_THREADS=$(LAYOUT_THREADS) ECO2_START_DEF=$(ECO_FINAL_DEF) \
	    ECO2_PATCH=$(ECO2_UPPER_CASE)/patch.tsv $(LAYOUT) flow/eco2.tcl > $(ECO2_UPPER_CASE_DIR)/patch.log 2>&1; then \
	  echo "eco2-upper-case: the stage cut a net with Metal5 wires"; exit 1; \
	fi
	@grep -qF "$$(cat $(ECO2_UPPER_CASE)/expected.txt)" $(ECO2_UPPER_CASE_DIR)/patch.log || \
	  { echo "eco2-upper-case: the stage stopped without '$$(cat $(ECO2_UPPER_CASE)/expected.txt)'"; \
	    tail -5 $(ECO2_UPPER_CASE_DIR)/patch.log; exit 1; }
	@test -s $(ECO2_UPPER_CASE_DIR)/patch/upper_shapes.txt || { echo "eco2-upper-case: no shape listed"; exit 1; }
	@echo "eco2-upper-case: the stage stops on $$(wc -l < $(ECO2_UPPER_CASE_DIR)/patch/upper_shapes.txt) listed shapes" \
	  "of $$(cut -d' ' -f1 $(ECO2_UPPER_CASE_DIR)/patch/upper_shapes.txt | sort -u | paste -sd' ')"

# the flow's timing in each mode and corner, with the worst slack through each changed net
ECO2_TIMING := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(ECO2_FINAL)/timing_$(mode)_$(corner).txt))

eco2-timing: $(ECO2_FINAL)/timing_summary.txt

$(ECO2_FINAL)/timing_summary.txt: $(ECO2_TIMING)
	cat $^ > $@
	@cat $@

$(ECO2_FINAL)/timing_%.txt: $(ECO2_FINAL_DB) flow/report.tcl $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc
	REPORT_DB=$(ECO2_FINAL_DB) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORT_NETS=$(ECO2_WORK)/patch/changed_nets.txt REPORT_OUT=$@.next FLOW_THREADS=4 \
	  $(LAYOUT) flow/report.tcl > $(ECO2_FINAL)/timing_$*.log 2>&1 || { tail -20 $(ECO2_FINAL)/timing_$*.log; exit 1; }
	@mv $@.next $@

# the sign-off's reference of release 1.2: the gates of release 1.1's reference in every instance whose
# module 1.2 leaves unchanged, and the 1.2 synthesis for the rest. reg_port is among the changed modules
# although no patch names it, since its read multiplexer returns the changed VERSION constant of the
# package. So is sram_256x32, the wrapper of u_eqs alone, since synthesis puts the last gates of
# eq_region's write data, the clear's centre tap among them, into its instance. The top level is
# always taken from the new synthesis
ECO2_REFERENCE_DIR := $(ECO2_STAGE)/reference
ECO2_REFERENCE := $(ECO2_REFERENCE_DIR)/$(TOP).v
ECO2_CHANGED_MODULES := eq_region sram_256x32 reg_port $(TOP)

.PHONY: eco2-reference eco2-reference-equivalence eco2-reference-case eco2-equivalence

eco2-reference: $(ECO2_REFERENCE)

$(ECO2_REFERENCE_DIR)/inputs.sha: $(ECO2_SYNTH_NETLIST) $(ECO_REFERENCE) FORCE
	$(call content_stamp,$(ECO2_SYNTH_DIR)/inputs.sha $(ECO2_SYNTH_NETLIST) $(ECO_REFERENCE) flow/eco_netlist.tcl \
	  scripts/eco_reference.py scripts/eco_cones.py $(ECO_LIBERTY),$(ECO2_CHANGED_MODULES) $(LAYOUT_VERSION))

# $(call eco2_table,NETLIST,TABLE)
define eco2_table
@mkdir -p $(dir $(2))
ECO_NETLIST_VERILOG=$(1) ECO_NETLIST_OUT=$(2) $(LAYOUT) flow/eco_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

$(ECO2_REFERENCE): $(ECO2_REFERENCE_DIR)/inputs.sha
	$(call eco2_table,$(ECO_REFERENCE),$(ECO2_REFERENCE_DIR)/tables/old.tsv)
	$(call eco2_table,$(ECO2_SYNTH_NETLIST),$(ECO2_REFERENCE_DIR)/tables/new.tsv)
	python3 scripts/eco_reference.py $(ECO_LIBERTY) $(ECO2_SYNTH_DIR)/hierarchy.v $(ECO2_REFERENCE_DIR)/tables/old.tsv \
	  $(ECO_REFERENCE) $(ECO2_REFERENCE_DIR)/tables/new.tsv $(ECO2_SYNTH_NETLIST) $(ECO2_REFERENCE_DIR) \
	  $(ECO2_CHANGED_MODULES)

# the reference against the 1.2 RTL, in functional mode
eco2-reference-equivalence: $(ECO2_REFERENCE_DIR)/proof/passed

$(ECO2_REFERENCE_DIR)/proof/inputs.sha: $(ECO2_REFERENCE) FORCE
	$(call content_stamp,$(ECO2_REFERENCE) $(ECO2_SYNTH_DIR)/inputs.sha $(PROVE_EQUAL) tools/tools.mk,$(EQUIVALENCE_VERSION))

$(ECO2_REFERENCE_DIR)/proof/passed: $(ECO2_REFERENCE_DIR)/proof/inputs.sha
	@rm -f $@
	$(PROVE_EQUAL) $(ECO2_REFERENCE) $(ECO2_SYNTH_DIR)/stages $(ECO2_REFERENCE_DIR)/proof $(MAC_LANES) $(ECO2_SYNTH_DIR)/files.txt
	@touch $@

# the proof must fail on release 1.1's reference against the 1.2 RTL
eco2-reference-case: $(ECO2_SYNTH_NETLIST) $(ECO_REFERENCE)
	@rm -rf $(ECO2_REFERENCE_DIR)/case && mkdir -p $(ECO2_REFERENCE_DIR)/case
	$(PROVE_UNEQUAL) $(ECO_REFERENCE) $(ECO2_SYNTH_DIR)/stages $(ECO2_REFERENCE_DIR)/case $(MAC_LANES) \
	  $(ECO2_SYNTH_DIR)/files.txt

# the routed 1.2 netlist against the 1.2 RTL, in functional mode
ECO2_EQUIVALENCE_DIR := $(ECO2_STAGE)/equivalence

eco2-equivalence: $(ECO2_EQUIVALENCE_DIR)/passed

$(ECO2_EQUIVALENCE_DIR)/inputs.sha: $(ECO2_FINAL_DEF) $(ECO2_SYNTH_NETLIST) FORCE
	$(call content_stamp,$(ECO2_FINAL_NETLIST) $(ECO2_SYNTH_DIR)/inputs.sha $(PROVE_EQUAL) tools/tools.mk,$(EQUIVALENCE_VERSION))

$(ECO2_EQUIVALENCE_DIR)/passed: $(ECO2_EQUIVALENCE_DIR)/inputs.sha
	@rm -f $@
	$(PROVE_EQUAL) $(ECO2_FINAL_NETLIST) $(ECO2_SYNTH_DIR)/stages $(ECO2_EQUIVALENCE_DIR) $(MAC_LANES) \
	  $(ECO2_SYNTH_DIR)/files.txt
	@touch $@

# sign-off of release 1.2: the [frozen] table tried first with 1.1 as both start and final, its views,
# the command on the 1.2 layout, then the project's checks on its routed netlist and layout
ECO2_CHECK_DIR := $(ECO2_BUILD)/checks
ECO2_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_DESIGN_JSON) 2>/dev/null)
ECO2_SIGNOFF_PARASITICS := build/signoff/$(ECO2_NAME)/parasitics
ECO2_VIEWS_DIR := views/1.2
ECO2_SIGNOFF_STEPS := eco2-base-check eco2-base-case lp-rebuild-check eco2-upper-case eco2-frozen-trial views-eco2 \
  eco2-signoff-run eco2-power-breakdown eco2-reference-equivalence eco2-reference-case eco2-equivalence \
  eco2-timing eco2-clock-report-final eco2-scan-flush eco2-scan-flush-case eco2-reset-known eco2-reset-known-case \
  eco2-floorplan-check eco2-floorplan-check-case eco2-gds-check eco2-masks eco2-masks-case

.PHONY: eco2-signoff eco2-frozen-trial views-eco2 eco2-signoff-run eco2-power-breakdown eco2-clock-report-final \
  eco2-scan-flush eco2-scan-flush-case eco2-reset-known eco2-reset-known-case eco2-floorplan-check \
  eco2-floorplan-check-case eco2-gds-check eco2-layout-picture

eco2-signoff:
	$(call run_steps,$(ECO2_SIGNOFF_STEPS),$(ECO2_BUILD)/signoff_summary.txt)

# the command refuses a start whose content is the final layout's own, so the trial judges the 1.1
# layout read and written again by the layout tool, with the 1.1 GDS
eco2-frozen-trial: $(ECO2_DESIGN_JSON) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	@rm -rf $(ECO2_BUILD)/frozen-trial-layout && mkdir -p $(ECO2_BUILD)/frozen-trial-layout
	REWRITE_DEF_IN=$(ECO_FINAL_DEF) REWRITE_DEF_OUT=$(ECO2_BUILD)/frozen-trial-layout/$(TOP).def \
	  $(LAYOUT) flow/eco2_rewrite.tcl > $(ECO2_BUILD)/frozen-trial-layout/rewrite.log 2>&1 || \
	  { tail -20 $(ECO2_BUILD)/frozen-trial-layout/rewrite.log; exit 1; }
	cp $(ECO_FINAL_GDS) $(ECO2_BUILD)/frozen-trial-layout/
	signoff run $(ECO2_CONFIG) --only frozen -D final=$(ECO2_BUILD)/frozen-trial-layout --out $(ECO2_BUILD)/frozen-trial -v

views-eco2: eco2-gds
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(ECO2_BUILD) COMMITTED_VIEWS_DIR=$(ECO2_VIEWS_DIR)

eco2-signoff-run: $(ECO2_DESIGN_JSON) $(ECO2_REFERENCE) $(ECO2_FINAL_GDS)
	$(SIGNOFF_LOCK) signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS)

eco2-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_NAME=$(ECO2_NAME)

eco2-clock-report-final: export CLOCK_REPORT_SPEF_SLOW := $(ECO2_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
eco2-clock-report-final: export CLOCK_REPORT_SPEF_FAST := $(ECO2_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
eco2-clock-report-final: $(ECO2_FINAL_DEF)
	$(call clock_report,$(ECO2_FINAL_DEF),spef,$(ECO2_FINAL)/clock_report_signoff.txt)

eco2-scan-flush eco2-scan-flush-case: $(ECO2_FINAL_DEF)
	$(MAKE) --no-print-directory $(subst eco2-,,$@) SCAN_FLUSH_NETLIST=$(ECO2_FINAL_NETLIST) \
	  SCAN_FLUSH_CHAINS=$(ECO2_CHAINS) SCAN_FLUSH_DIR=$(ECO2_CHECK_DIR)/scan_flush

eco2-reset-known eco2-reset-known-case: $(ECO2_FINAL_DEF)
	$(MAKE) --no-print-directory $(subst eco2-,,$@) RESET_KNOWN_NETLIST=$(ECO2_FINAL_NETLIST) \
	  RESET_KNOWN_DIR=$(ECO2_CHECK_DIR)/reset_known RESET_KNOWN_RTL="$(ECO2_RTL_FILES)"

eco2-floorplan-check: $(ECO2_FINAL_DEF)
	CHECK_DEF=$(ECO2_FINAL_DEF) CHECK_CHAINS=$(ECO2_CHAINS) CHECK_SETTINGS=flow/settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

eco2-floorplan-check-case: $(ECO2_FINAL_DEF)
	OPENROAD=$(OPENROAD) scripts/check_floorplan_case.sh $(ECO_FLOORPLAN_CASE) $(ECO2_FINAL_DEF) $(ECO2_CHAINS) \
	  $(ECO2_CHECK_DIR)/floorplan-case

eco2-gds-check: $(ECO2_FINAL_GDS)
	$(GDS_PYTHON) scripts/check_gds.py $(ECO2_FINAL_GDS) $(TOP)

# the README's picture of the 1.2 layout, with the rewired spare cells and gate marked
ECO2_PICTURE := runs/layout-1.2.png

eco2-layout-picture: $(ECO2_FINAL_DEF)
	python3 scripts/eco_picture.py $(ECO2_FINAL_DEF) $(ECO2_PICTURE) 480 \
	  --lef $(foreach master,$(SRAM_MASTERS),$(call FLOW_SETTING,$$sram_dir)/lef/$(master).lef) \
	  --mark-size 9 --mark $$(cut -f2 $(ECO2_WORK)/patch/spares_used.tsv | tail -n +2) u_eq_region.u_eqs._387_
