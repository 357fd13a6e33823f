TOP := garonne_sic

# The first synthesis gave 48,725 cells with two MAC lanes and 52,494 with three. Both lie above the
# planned 32,000 instances before clock, scan-enable, port and SRAM hold buffers, so two is nearer.
MAC_LANES := 2
SIGNOFF_CONFIG := signoff/$(TOP).toml

# stage folders and results
BUILD := build/$(TOP)
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

# flow/flow.mk builds the layout from SYNTH_NETLIST and these constraints; it writes the placed and
# stitched design as PLACED_DEF and PLACED_NETLIST and the routed one as FINAL_DEF and FINAL_GDS
PLACED_DEF := $(BUILD)/place/$(TOP).def
PLACED_NETLIST := $(BUILD)/place/$(TOP).v
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all ci rtl-lint vectors vectors-check model-check bench proofs proofs-case synth equivalence early signoff \
  signoff-run clean FORCE

all: synth

include tools/tools.mk

# a derivative's settings: FLOW_VARIANT names flow/variant_NAME.tcl, which follows flow/settings.tcl,
# and SYNTH_CLOCK_GATES the clock gates that synthesis infers (tools/synth.tcl)
FLOW_VARIANT ?=
SYNTH_CLOCK_GATES ?=
export FLOW_VARIANT SYNTH_CLOCK_GATES

DESIGN_JSON := design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
ifeq ($(RTL_FILES),)
$(error design.json lists no RTL files)
endif

# content stamps
# a stage depends on a stamp that holds the sums of its inputs and settings; the stamp is rewritten
# only when they change, so a stage is redone on a change of content, never of a date
# $(call content_stamp,FILES,WORDS)
# the sums go to a file of the recipe's own shell first, since the lanes of make signoff can stamp the
# same shared input at once
define content_stamp
@mkdir -p $(@D)
@next=$@.next.$$$$; { sha256sum $(1); echo '$(2)'; } > $$next && \
  if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

# lint
rtl-lint:
	verilator --lint-only -Wno-SPECIFYIGN tests/kit_lint.vlt --top-module $(TOP) -f tests/sim/kit_models.f $(RTL_FILES)

# testbench vectors from the reference models
vectors:
	python3 tests/cases/make_vectors.py

vectors-check:
	python3 tests/cases/make_vectors.py --check

# reference models against the specification's own cases
model-check:
	python3 tests/model_check.py
	python3 tests/model_equalizer_check.py

# testbench, its coverage and its mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# proofs that mutants which no test can catch change nothing at the ports
PROOF_DIR := $(BUILD)/proofs
PROOFS := $(basename $(notdir $(wildcard tests/proofs/*.sby)))
PROOF_CASE := tests/cases/proof_clear_address
PROOF_MEMORY_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)

# $(call proof_sources,DIR)
define proof_sources
@rm -rf $(1) && mkdir -p $(1)/kit
python3 tests/proofs/make_sources.py $(1)/src
cp tests/proofs/*.sby tests/proofs/*.sv tests/proofs/*.svh tests/proofs/*.v $(1)/
ln -s $(PROOF_MEMORY_MODELS) $(1)/kit/
endef

# each proof passes only with sby's PASS; a failed, undecided or broken proof fails the target
proofs:
	$(call proof_sources,$(PROOF_DIR))
	@status=0; for proof in $(PROOFS); do \
	  (cd $(PROOF_DIR) && timeout 1800 sby -f $$proof.sby > $$proof.log 2>&1); \
	  result=$$(cut -d' ' -f1 $(PROOF_DIR)/$$proof/status 2>/dev/null); \
	  printf '%-20s %s\n' $$proof "$${result:-ERROR}"; \
	  if [ "$$result" != PASS ]; then tail -5 $(PROOF_DIR)/$$proof.log; status=1; fi; \
	done; exit $$status

# the proof must fail on a mutant that changes an output
proofs-case:
	$(call proof_sources,$(PROOF_DIR)/case)
	sed -f $(PROOF_CASE)/mutant.sed $(PROOF_DIR)/case/src/sequencer.sv > $(PROOF_DIR)/case/mutant_clear_address.sv
	@! cmp -s $(PROOF_DIR)/case/src/sequencer.sv $(PROOF_DIR)/case/mutant_clear_address.sv || { echo "FAILED: the case changed nothing"; exit 1; }
	cp $(PROOF_CASE)/case.sby $(PROOF_CASE)/outputs.svh $(PROOF_DIR)/case/
	@cd $(PROOF_DIR)/case && timeout 600 sby -f case.sby > case.log 2>&1; \
	$(call simulation_failed_as_expected,case.log,$(CURDIR)/$(PROOF_CASE)/expected.txt)

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(lastword $(SYNTH_CLOCK_GATES)),MAC_LANES=$(MAC_LANES) $(SYNTHESIS_VERSION) $(SYNTH_CLOCK_GATES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@rm -rf $(SYNTH_STAGES)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	@start=$$SECONDS; \
	if ! $(SYNTHESIZE) $(SYNTH_DIR) $(MAC_LANES) $(FUNC_SDC) $(SYNTH_DIR)/files.txt > $(SYNTH_DIR)/synth.log 2>&1; then \
	  tail -30 $(SYNTH_DIR)/synth.log; exit 1; \
	fi; \
	echo "seconds $$((SECONDS - start))" > $(SYNTH_DIR)/time.txt
	@awk '$$3 ~ /^sg13g2_|^RM_/ { total += $$1; if ($$3 !~ /^sg13g2_(buf|tie)/) logic += $$1 } \
	  END { printf "cells %d\nlogic_cells %d\n", total, logic }' $(SYNTH_DIR)/cells.txt > $(SYNTH_DIR)/counts.txt
	@echo "synthesis: $$(paste -sd' ' $(SYNTH_DIR)/counts.txt), $$(cat $(SYNTH_DIR)/time.txt)"

# layout, clock trees, routing, hand-off views and simulation checks
include flow/flow.mk
include flow/cts.mk
include flow/route.mk
include tools/sim.mk
include eco/eco.mk
include eco/eco2.mk
include flow/lp.mk
include eco/base.mk
include flow/eco2.mk
include flow/spares.mk
include flow/hs.mk
include flow/r13.mk
include tests/convergence/convergence.mk

# equivalence of the placed and stitched netlist with the RTL
equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence/inputs.sha: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(SYNTH_DIR)/inputs.sha $(PROVE_EQUAL) tools/tools.mk,$(EQUIVALENCE_VERSION))

$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha
	@rm -f $@
	$(PROVE_EQUAL) $(PLACED_NETLIST) $(SYNTH_STAGES) $(BUILD)/equivalence $(MAC_LANES) $(SYNTH_DIR)/files.txt
	@touch $@

# constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# whole sign-off: the layout and its views, the command on the routed design, then the project's own
# checks; the views come first, since the command proves the committed ones equal to them.
SIGNOFF_STEPS := rc-check views signoff-run power-breakdown power-breakdown-case final-timing clock-report-final \
  scan-flush-routed scan-flush-routed-case \
  reset-known-routed reset-known-routed-case floorplan-check gds-check clock-report-case clock-report-enable-case \
  route-overflow-case model-check-views-case handoff-sdc-check-case

# every layout first, in the order in which they build on each other: release 1.0, release 1.1 (the
# ECO on its routed database, eco/eco.mk) and the 1.2 copy, then release 1.1-lp (flow/lp.mk, which takes
# the pins of 1.1) beside release 1.2 (flow/eco2.mk, in the metal of 1.1), release 1.2-hs (flow/hs.mk,
# from the 1.2 copy with the pins of 1.1) and release 1.3 (flow/r13.mk, from the 1.2 copy and its own
# patches with the pins of 1.2's abstract). The steps of the releases then run in SIGNOFF_LANES lanes
# side by side, each lane one step after another, with a summary of its own; the whole sign-off runs of
# the lanes take SIGNOFF_LOCK one after another
SIGNOFF_LANES := 5
SIGNOFF_LAYOUTS := final gds eco-layout eco-gds eco-reference eco2-source
SIGNOFF_LAYOUTS_lp := lp-gds
SIGNOFF_LAYOUTS_1.2 := eco2-synth eco2-layout eco2-gds eco2-reference
SIGNOFF_LAYOUTS_hs := hs-gds
SIGNOFF_LAYOUTS_r13 := r13-gds
SIGNOFF_LANE_STEPS := 1.0+1.1-lp 1.1 1.2 1.2-hs 1.3
SIGNOFF_STEPS_1.0+1.1-lp := $(SIGNOFF_STEPS) $(LP_SIGNOFF_STEPS)
SIGNOFF_STEPS_1.1 := $(ECO_SIGNOFF_STEPS)
SIGNOFF_STEPS_1.2 := $(ECO2_SIGNOFF_STEPS)
SIGNOFF_STEPS_1.2-hs := $(HS_SIGNOFF_STEPS)
SIGNOFF_STEPS_1.3 := $(R13_SIGNOFF_STEPS)

.PHONY: signoff-layouts $(addprefix signoff-lane-,$(SIGNOFF_LANE_STEPS))

signoff:
	@rm -f build/signoff_summary*.txt
	@$(MAKE) --no-print-directory signoff-layouts; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory -k -j$(SIGNOFF_LANES) $(addprefix signoff-lane-,$(SIGNOFF_LANE_STEPS)); status=$$?; \
	fi; \
	cat $(foreach part,layouts layouts_lp layouts_1.2 layouts_hs layouts_r13 $(SIGNOFF_LANE_STEPS),build/signoff_summary_$(part).txt) \
	  > build/signoff_summary.txt 2> /dev/null; \
	echo "== make signoff"; cat build/signoff_summary.txt; \
	echo "$$(grep -c '^PASS' build/signoff_summary.txt) passed, $$(grep -c '^OPEN' build/signoff_summary.txt) open," \
	  "$$(grep -c '^FAIL' build/signoff_summary.txt) failed"; \
	exit $$status

signoff-layouts:
	$(call run_steps,$(SIGNOFF_LAYOUTS),build/signoff_summary_layouts.txt)
	@$(MAKE) --no-print-directory -j4 signoff-layouts-lp signoff-layouts-1.2 signoff-layouts-hs signoff-layouts-r13

.PHONY: signoff-layouts-lp signoff-layouts-1.2 signoff-layouts-hs signoff-layouts-r13
signoff-layouts-lp signoff-layouts-1.2 signoff-layouts-hs signoff-layouts-r13: signoff-layouts-%:
	$(call run_steps,$(SIGNOFF_LAYOUTS_$*),build/signoff_summary_layouts_$*.txt)

$(addprefix signoff-lane-,$(SIGNOFF_LANE_STEPS)): signoff-lane-%:
	$(call run_steps,$(SIGNOFF_STEPS_$*),build/signoff_summary_$*.txt)

# the scan flush and the reset check on the routed netlist that is handed off, which has the trees, the
# SRAM hold delay cells, the repair buffers on scan paths and the antenna diodes; routing keeps the
# chains that placement stitched, so their table is the placed one
ROUTED_CHECK_DIR := $(BUILD)/final/checks
.PHONY: scan-flush-routed scan-flush-routed-case reset-known-routed reset-known-routed-case
scan-flush-routed scan-flush-routed-case: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory $(subst -routed,,$@) SCAN_FLUSH_NETLIST=$(FINAL_NETLIST) SCAN_FLUSH_CHAINS=$(SCAN_CHAINS) \
	  SCAN_FLUSH_DIR=$(ROUTED_CHECK_DIR)/scan_flush

reset-known-routed reset-known-routed-case: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory $(subst -routed,,$@) RESET_KNOWN_NETLIST=$(FINAL_NETLIST) \
	  RESET_KNOWN_DIR=$(ROUTED_CHECK_DIR)/reset_known

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

# one whole sign-off at a time: the lanes of make signoff wait here for each other, because three runs
# side by side took all 47 GB (each holds about 7 GB and its DRC decks as much again)
SIGNOFF_LOCK = mkdir -p build && flock build/.signoff.lock

signoff-run: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# $(call run_steps,TARGETS,SUMMARY)
# runs each target, goes on after a failure, prints a summary and fails if any step failed; a failed
# step that signoff/pending lists under its own name is OPEN, as the sign-off treats a listed item
define run_steps
@mkdir -p $(dir $(2))
@rm -f $(2); status=0; \
for step in $(1); do \
  start=$$SECONDS; \
  echo "== $$step"; \
  if $(MAKE) -j1 --no-print-directory $$step; then result=PASS; \
  elif grep -q "^$$step " signoff/pending; then result=OPEN; \
  else result=FAIL; status=1; fi; \
  printf '%-4s  %-22s %5d s\n' $$result $$step $$((SECONDS - start)) >> $(2); \
done; \
echo "== summary"; cat $(2); \
echo "$$(grep -c '^PASS' $(2)) passed, $$(grep -c '^OPEN' $(2)) open, $$(grep -c '^FAIL' $(2)) failed"; \
if grep -q '^OPEN' $(2); then echo "open, as signoff/pending lists them:"; \
  grep '^OPEN' $(2) | while read -r result step rest; do grep "^$$step " signoff/pending; done; fi; \
exit $$status
endef

# power of a signed-off release by cell role, unit and region, from the sign-off's power outputs and the
# release's routed netlist; POWER_NAME is the release's sign-off configuration, garonne_sic for 1.0
POWER_NAME ?= $(TOP)
POWER_SIGNOFF = build/signoff/$(POWER_NAME)
POWER_NETLIST = build/$(POWER_NAME)/final/$(TOP)_physical.v
POWER_DIR = build/$(POWER_NAME)/power
POWER_CASE := tests/cases/power_breakdown
.PHONY: power-breakdown power-breakdown-case

power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --out $(POWER_DIR)

# the script must fail on a power row that it cannot parse, on an instance that no rule names and on
# role sums away from the sign-off's total; each fault is a sed script for the power table and the netlist
power-breakdown-case:
	@rm -rf $(POWER_DIR)-case && mkdir -p $(POWER_DIR)-case
	@while read -r fault expected; do \
	  work=$(POWER_DIR)-case/$$fault; \
	  sed -f $(POWER_CASE)/$$fault.sed $(POWER_SIGNOFF)/power/instances.tsv > $$work.tsv || exit 1; \
	  sed -f $(POWER_CASE)/$$fault.sed $(POWER_NETLIST) > $$work.v || exit 1; \
	  if cmp -s $$work.tsv $(POWER_SIGNOFF)/power/instances.tsv; then \
	    echo "power-breakdown-case: $$fault changed nothing"; exit 1; \
	  fi; \
	  if python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --netlist $$work.v --instances $$work.tsv \
	      --out $$work > $$work.log 2>&1; then \
	    echo "power-breakdown-case: $$fault passed"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $$work.log || \
	    { echo "power-breakdown-case: $$fault failed without '$$expected'"; cat $$work.log; exit 1; }; \
	done < $(POWER_CASE)/expected.txt
	@echo "power-breakdown-case: the script fails on every planted fault"

# continuous integration: the locked testbench on the 1.0 sources, then the latest release, 1.3, from its
# copy through placement; the ECO stages of 1.1 and 1.2 and the layouts of the earlier releases run in
# make signoff alone
CI_STEPS := vectors-check model-check rtl-lint bench proofs proofs-case rc-check route-overflow-case \
  r13-source r13-ci-rtl-lint r13-vectors-check r13-bench r13-bench-lanes r13-convergence r13-synth r13-ci-reset-known r13-ci-reset-known-case \
  r13-place r13-floorplan-check r13-floorplan-check-case r13-ci-scan-flush r13-ci-scan-flush-case r13-equivalence r13-early

ci:
	$(call run_steps,$(CI_STEPS),$(BUILD)/ci_summary.txt)

clean:
	rm -rf $(BUILD) $(ECO_BUILD) $(ECO2_BUILD) $(LP_BUILD) $(HS_BUILD) $(R13_BUILD) build/signoff build/signoff-bench \
	  build/signoff-bench-eco1 build/signoff-bench-eco2 build/signoff-bench-hs build/signoff-bench-r13 \
	  build/signoff_summary*.txt
