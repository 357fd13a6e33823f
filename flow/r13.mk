# release 1.3: the 1.2 copy with the patches in eco/1.3, laid out again at 118 MHz by the rules of
# release 1.0 in a build folder of its own, with the spare cells of release 1.1 (flow/variant_r13.tcl)
# and the pins of release 1.2's hand-off abstract
R13_NAME := $(TOP)_r13
R13_BUILD := build/$(R13_NAME)
R13_SOURCE := $(R13_BUILD)/source
R13_DESIGN_JSON := $(R13_BUILD)/design.json
R13_CONFIG := signoff/$(R13_NAME).toml
R13_PATCHES := $(sort $(wildcard eco/1.3/*.patch))
R13_VECTORS := $(R13_SOURCE)/tests/cases/vectors
R13_PINS := $(R13_BUILD)/pins.tsv
R13_PINS_LEF := views/1.2/$(TOP).lef
R13_MAKE = $(MAKE) --no-print-directory BUILD=$(R13_BUILD) DESIGN_JSON=$(R13_DESIGN_JSON) FLOW_VARIANT=r13 \
  FLOORPLAN_PINS=$(R13_PINS) SIGNOFF_CONFIG=$(R13_CONFIG) FINAL_FROM=trim
R13_TARGETS := synth floorplan place cts route final gds final-timing clock-report clock-report-final \
  floorplan-check picture congestion-map early equivalence

.PHONY: r13-source r13-vectors-check r13-bench $(addprefix r13-,$(R13_TARGETS))

# the copy of the 1.2 copy with the 1.3 patches, made anew whenever a file of that copy or a patch changes
r13-source: $(R13_DESIGN_JSON)

$(R13_BUILD)/source.sha: $(ECO2_DESIGN_JSON) FORCE
	$(call content_stamp,$$(find $(ECO2_SOURCE) -type f ! -path '*/__pycache__/*' | sort) $(R13_PATCHES) eco/make_design.py,)

$(R13_DESIGN_JSON): $(R13_BUILD)/source.sha
	@rm -rf $(R13_SOURCE)
	@mkdir -p $(R13_SOURCE)
	@tar -cf - -C $(ECO2_SOURCE) --exclude=__pycache__ . | tar -xf - -C $(R13_SOURCE)
	@for patch in $(R13_PATCHES); do \
	  patch -d $(R13_SOURCE) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || \
	    { echo "r13-source: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/make_design.py $(R13_SOURCE) $(R13_VECTORS) > $@
	@echo "r13-source: $(R13_SOURCE) from the 1.2 copy and $(words $(R13_PATCHES)) patches"

r13-vectors-check: $(R13_DESIGN_JSON)
	python3 $(R13_SOURCE)/tests/cases/make_vectors.py --check

# the copy's testbench with its coverage and mutants
r13-bench: $(R13_DESIGN_JSON)
	signoff run $(R13_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench-r13

# the same runs on a copy with three MAC lanes: a bench run may not override parameters, so the copy's top
# takes 3 as its default, and +mac_lanes=3 gives the bench the cycle counts of three lanes
R13_LANES_DIR := $(R13_BUILD)/lanes3
R13_LANES_TOP := $(R13_LANES_DIR)/source/rtl/$(TOP).sv

.PHONY: r13-bench-lanes
r13-bench-lanes: $(R13_DESIGN_JSON)
	@rm -rf $(R13_LANES_DIR) && mkdir -p $(R13_LANES_DIR)
	@cp -a $(R13_SOURCE) $(R13_LANES_DIR)/source
	sed -i 's/^  parameter int MAC_LANES = 2$$/  parameter int MAC_LANES = 3/' $(R13_LANES_TOP)
	@grep -q '^  parameter int MAC_LANES = 3$$' $(R13_LANES_TOP) || { echo "r13-bench-lanes: no MAC_LANES default in $(R13_LANES_TOP)"; exit 1; }
	python3 eco/make_design.py $(R13_LANES_DIR)/source $(R13_LANES_DIR)/source/tests/cases/vectors > $(R13_LANES_DIR)/design_two.json
	python3 tests/lanes/lanes_design.py $(R13_LANES_DIR)/design_two.json 3 > $(R13_LANES_DIR)/design.json
	sed 's#^design = .*#design = "$(R13_LANES_DIR)/design.json"#' $(R13_CONFIG) > $(R13_LANES_DIR)/$(R13_NAME)_lanes3.toml
	@grep -q '^design = "$(R13_LANES_DIR)/design.json"$$' $(R13_LANES_DIR)/$(R13_NAME)_lanes3.toml || \
	  { echo "r13-bench-lanes: no design line in $(R13_CONFIG)"; exit 1; }
	signoff run $(R13_LANES_DIR)/$(R13_NAME)_lanes3.toml --only design,bench --out $(R13_LANES_DIR)/signoff \
	  > $(R13_LANES_DIR)/signoff.log 2>&1; tail -4 $(R13_LANES_DIR)/signoff.log
	@grep -q '^PASS  design' $(R13_LANES_DIR)/signoff.log && grep -q '^PASS  bench' $(R13_LANES_DIR)/signoff.log || \
	  { echo "r13-bench-lanes: the bench runs fail with three MAC lanes"; exit 1; }
	@echo "r13-bench-lanes: every run passes with three MAC lanes"

# the release's testbench on the RTL of release 1.2, with two and three MAC lanes: the settings run must
# fail on the DCD sign and the framing run on the set joined after a full FIFO, each with the lines that
# the case names
R13_ON_12_DIR := $(R13_BUILD)/bench-on-1.2
R13_ON_12_CASE := tests/cases/r13_bench_on_1.2

.PHONY: r13-bench-on-1.2
r13-bench-on-1.2: $(R13_DESIGN_JSON)
	@rm -rf $(R13_ON_12_DIR)
	@for lanes in 2 3; do \
	  work=$(R13_ON_12_DIR)/lanes$$lanes; \
	  mkdir -p $$work && cp -a $(R13_SOURCE) $$work/source || exit 1; \
	  (cd $$work/source && patch -p1 -R --quiet --no-backup-if-mismatch < $(CURDIR)/eco/1.3/1-rtl.patch) || \
	    { echo "r13-bench-on-1.2: the RTL patch does not come off"; exit 1; }; \
	  diff -r $$work/source/rtl $(ECO2_SOURCE)/rtl > /dev/null || { echo "r13-bench-on-1.2: the RTL is not that of 1.2"; exit 1; }; \
	  sed -i "s/^  parameter int MAC_LANES = 2$$/  parameter int MAC_LANES = $$lanes/" $$work/source/rtl/$(TOP).sv; \
	  python3 eco/make_design.py $$work/source $$work/source/tests/cases/vectors > $$work/design_two.json && \
	  python3 tests/lanes/lanes_design.py $$work/design_two.json $$lanes > $$work/design.json || exit 1; \
	  sed "s#^design = .*#design = \"$$work/design.json\"#" $(R13_CONFIG) > $$work/$(R13_NAME).toml; \
	  signoff run $$work/$(R13_NAME).toml --only design,bench --out $$work/signoff > $$work/signoff.log 2>&1; \
	  grep -q '^PASS  design' $$work/signoff.log || { echo "r13-bench-on-1.2: the design does not read with $$lanes lanes"; exit 1; }; \
	  while read -r run expected; do \
	    log=$$(ls $$work/signoff/bench/run.test=$$run,*.log 2> /dev/null); \
	    grep -qF -- "$$expected" $$log 2> /dev/null || \
	      { echo "r13-bench-on-1.2: the $$run run with $$lanes lanes did not fail with '$$expected'"; exit 1; }; \
	  done < $(R13_ON_12_CASE)/expected.txt; \
	  echo "r13-bench-on-1.2: with $$lanes lanes the settings and framing runs fail on the 1.2 RTL as expected"; \
	done

# the layout stages of release 1.0 in the release's folder
$(addprefix r13-,$(R13_TARGETS)): $(R13_DESIGN_JSON) $(R13_PINS)
	+$(R13_MAKE) $(patsubst r13-%,%,$@)

# the checks of the synthesized and placed netlists that continuous integration runs
.PHONY: r13-ci-rtl-lint r13-ci-reset-known r13-ci-reset-known-case r13-ci-scan-flush r13-ci-scan-flush-case
r13-ci-rtl-lint r13-ci-reset-known r13-ci-reset-known-case r13-ci-scan-flush r13-ci-scan-flush-case: $(R13_DESIGN_JSON) $(R13_PINS)
	+$(R13_MAKE) $(patsubst r13-ci-%,%,$@)

# the pins and pin order of release 1.2, from its committed abstract
$(R13_PINS): $(R13_PINS_LEF) scripts/lef_pins.py
	@mkdir -p $(@D)
	python3 scripts/lef_pins.py $(R13_PINS_LEF) $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# timing of the release's layout while it is worked on, in a folder of its own
.PHONY: r13-slack
r13-slack: r13-gds
	signoff run $(R13_CONFIG) --only slack,electrical,clocks --out $(R13_BUILD)/signoff-slack

# hand-off views of release 1.3, into a committed folder
R13_VIEWS_DIR := views/1.3

.PHONY: views-r13
views-r13: r13-gds
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(R13_BUILD) COMMITTED_VIEWS_DIR=$(R13_VIEWS_DIR)

# sign-off of release 1.3: its views, the command on its layout, its power breakdown, then the project's
# checks on its routed netlist and layout, as for the releases before it
R13_FINAL := $(R13_BUILD)/final
R13_CHECK_DIR := $(R13_BUILD)/checks
R13_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R13_DESIGN_JSON) 2>/dev/null)
R13_SIGNOFF_STEPS := views-r13 r13-signoff-run r13-power-breakdown r13-routed-equivalence r13-final-timing \
  r13-clock-report-final r13-clock-report-case r13-clock-report-enable-case r13-scan-flush r13-scan-flush-case \
  r13-reset-known r13-reset-known-case r13-floorplan-check r13-floorplan-check-case r13-gds-check r13-spare-check \
  r13-spare-check-case r13-pins-check r13-pins-check-case r13-bench-lanes r13-bench-on-1.2 r13-convergence \
  r13-convergence-on-1.2

.PHONY: r13-signoff r13-signoff-run r13-power-breakdown r13-clock-report-case r13-clock-report-enable-case \
  r13-scan-flush r13-scan-flush-case r13-reset-known r13-reset-known-case r13-floorplan-check-case r13-gds-check \
  r13-spare-check r13-spare-check-case r13-pins-check r13-pins-check-case

r13-signoff:
	$(call run_steps,$(R13_SIGNOFF_STEPS),$(R13_BUILD)/signoff_summary.txt)

r13-signoff-run: r13-gds
	$(SIGNOFF_LOCK) signoff run $(R13_CONFIG) $(SIGNOFF_FLAGS)

r13-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_NAME=$(R13_NAME)

r13-clock-report-case r13-clock-report-enable-case r13-floorplan-check-case: $(R13_DESIGN_JSON) $(R13_PINS)
	+$(R13_MAKE) $(patsubst r13-%,%,$@)

r13-scan-flush r13-scan-flush-case: r13-gds
	$(MAKE) --no-print-directory $(subst r13-,,$@) SCAN_FLUSH_NETLIST=$(R13_FINAL)/$(TOP).v \
	  SCAN_FLUSH_CHAINS=$(R13_BUILD)/place/scan_chains.tsv SCAN_FLUSH_DIR=$(R13_CHECK_DIR)/scan_flush

r13-reset-known r13-reset-known-case: r13-gds
	$(MAKE) --no-print-directory $(subst r13-,,$@) RESET_KNOWN_NETLIST=$(R13_FINAL)/$(TOP).v \
	  RESET_KNOWN_DIR=$(R13_CHECK_DIR)/reset_known RESET_KNOWN_RTL="$(R13_RTL_FILES)"

r13-gds-check: r13-gds
	$(GDS_PYTHON) scripts/check_gds.py $(R13_FINAL)/$(TOP).gds $(TOP)

r13-spare-check r13-spare-check-case: r13-gds
	$(MAKE) --no-print-directory $(subst r13-,,$@) SPARE_CHECK_DEF=$(R13_FINAL)/$(TOP).def \
	  SPARE_CASE_DIR=$(R13_CHECK_DIR)/spare-case

# the routed netlist against the release's RTL, in functional mode
R13_EQUIVALENCE_DIR := $(R13_BUILD)/routed_equivalence

.PHONY: r13-routed-equivalence
r13-routed-equivalence: $(R13_EQUIVALENCE_DIR)/passed

$(R13_EQUIVALENCE_DIR)/inputs.sha: r13-gds FORCE
	$(call content_stamp,$(R13_FINAL)/$(TOP).v $(R13_BUILD)/synth/inputs.sha $(PROVE_EQUAL) tools/tools.mk,$(EQUIVALENCE_VERSION))

$(R13_EQUIVALENCE_DIR)/passed: $(R13_EQUIVALENCE_DIR)/inputs.sha
	@rm -f $@
	$(PROVE_EQUAL) $(R13_FINAL)/$(TOP).v $(R13_BUILD)/synth/stages $(R13_EQUIVALENCE_DIR) $(MAC_LANES) $(R13_BUILD)/synth/files.txt
	@touch $@

# every signal pin of the final layout where release 1.2's abstract has it, on the same layer and size
R13_PINS_CASE := tests/cases/pins_moved

r13-pins-check: r13-gds
	@mkdir -p $(R13_CHECK_DIR)
	python3 scripts/def_pins.py $(R13_FINAL)/$(TOP).def $(R13_CHECK_DIR)/final_pins.tsv
	@if ! diff <(sort $(R13_PINS)) <(sort $(R13_CHECK_DIR)/final_pins.tsv) > $(R13_CHECK_DIR)/pins.diff; then \
	  head -20 $(R13_CHECK_DIR)/pins.diff; echo "r13-pins-check: the pins differ from those of release 1.2"; exit 1; \
	fi
	@echo "r13-pins-check: $$(wc -l < $(R13_PINS)) pins where release 1.2 has them"

# the comparison must fail on the layout with one pin moved along its edge and two pins swapped
r13-pins-check-case: r13-gds
	@rm -rf $(R13_CHECK_DIR)/pins-case && mkdir -p $(R13_CHECK_DIR)/pins-case
	python3 $(R13_PINS_CASE)/make_case.py $(R13_FINAL)/$(TOP).def $(R13_CHECK_DIR)/pins-case/moved.def
	python3 scripts/def_pins.py $(R13_CHECK_DIR)/pins-case/moved.def $(R13_CHECK_DIR)/pins-case/moved_pins.tsv
	@if diff <(sort $(R13_PINS)) <(sort $(R13_CHECK_DIR)/pins-case/moved_pins.tsv) > $(R13_CHECK_DIR)/pins-case/pins.diff; then \
	  echo "r13-pins-check-case: the comparison passed moved pins"; exit 1; \
	fi
	@echo "r13-pins-check-case: the moved pins fail the comparison ($$(grep -c '^>' $(R13_CHECK_DIR)/pins-case/pins.diff) rows differ)"

# a picture of the release's layout with its spare cells in red
R13_PICTURE := runs/layout-1.3.png

.PHONY: r13-layout-picture
r13-layout-picture: r13-gds
	python3 scripts/eco_picture.py $(R13_FINAL)/$(TOP).def $(R13_PICTURE) 480 \
	  --lef $(foreach master,$(SRAM_MASTERS),$(call FLOW_SETTING,$$sram_dir)/lef/$(master).lef) --mark 'spare_*'
