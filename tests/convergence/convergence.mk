# the leakage case of the specification (Canceller arithmetic, section Convergence) on the RTL of release
# 1.3 with two and three MAC lanes: 2,000 sets, every residual word against the model and the residual
# power at least 20 dB below the hydrophones; on the RTL of release 1.2 the same runs must fail on a
# residual word. Included by the Makefile after flow/r13.mk and tools/sim.mk
CONVERGENCE_DIR := $(R13_BUILD)/convergence
CONVERGENCE_CASE := $(CONVERGENCE_DIR)/case
CONVERGENCE_BENCH := tests/convergence/convergence_tb.sv
CONVERGENCE_PASSED := ^CONVERGENCE PASS$$
CONVERGENCE_ON_12_CASE := tests/cases/convergence_on_1.2
CONVERGENCE_SIMULATOR := verilator --binary --timing --timescale 1ns/1ps -j $(SIMULATION_THREADS) -Wno-fatal \
  -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-assign unique --x-initial unique --top-module convergence_tb \
  -o convergence -f tests/sim/kit_models.f

.PHONY: r13-convergence-case r13-convergence r13-convergence-on-1.2

# stimulus and expected words from the model of the release copy, written anew at every run
r13-convergence-case: $(R13_DESIGN_JSON)
	@rm -rf $(CONVERGENCE_CASE)
	python3 tests/convergence/make_case.py --source $(R13_SOURCE) --out $(CONVERGENCE_CASE)

# $(call convergence_run,DESIGN_JSON,WORK)
# builds the bench in WORK on a copy of the design's RTL whose top takes $$lanes MAC lanes by default,
# runs it into WORK/run.log and leaves its exit status as the shell's last; a copy that cannot be
# made or a bench that cannot be built ends the recipe
define convergence_run
rm -rf $(2) && mkdir -p $(2)/rtl; \
files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)); \
[ -n "$$files" ] && cp $$files $(2)/rtl/ || { echo "convergence: no RTL files in $(1)"; exit 1; }; \
sed -i "s/^  parameter int MAC_LANES = 2$$/  parameter int MAC_LANES = $$lanes/" $(2)/rtl/$(TOP).sv; \
grep -q "^  parameter int MAC_LANES = $$lanes$$" $(2)/rtl/$(TOP).sv || \
  { echo "convergence: no MAC_LANES default in $(2)/rtl/$(TOP).sv"; exit 1; }; \
start=$$SECONDS; \
$(CONVERGENCE_SIMULATOR) --Mdir $(2)/obj $$(for file in $$files; do echo $(2)/rtl/$$(basename $$file); done) \
  $(CONVERGENCE_BENCH) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "convergence: the bench does not build in $(2)"; exit 1; }; \
built=$$SECONDS; \
timeout $(SIMULATION_LIMIT) prlimit --core=0 $(2)/obj/convergence +verilator+seed+1 +mac_lanes=$$lanes +case=$(CONVERGENCE_CASE) > $(2)/run.log 2>&1; \
status=$$?; \
echo "convergence: $(2) built in $$((built - start)) s and ran in $$((SECONDS - built)) s"; \
(exit $$status)
endef

r13-convergence: r13-convergence-case
	@for lanes in 2 3; do \
	  work=$(CONVERGENCE_DIR)/lanes$$lanes; \
	  $(call convergence_run,$(R13_DESIGN_JSON),$$work); \
	  $(call simulation_passed,$$work/run.log,$(CONVERGENCE_PASSED)); \
	  echo "r13-convergence: with $$lanes lanes every residual word equals the model and the power falls by 20 dB or more"; \
	done

r13-convergence-on-1.2: r13-convergence-case
	@for lanes in 2 3; do \
	  work=$(CONVERGENCE_DIR)/on-1.2-lanes$$lanes; \
	  $(call convergence_run,$(ECO2_DESIGN_JSON),$$work); \
	  $(call simulation_failed_as_expected,$$work/run.log,$(CONVERGENCE_ON_12_CASE)/expected.txt); \
	  grep -m1 '^first mismatch' $$work/run.log; \
	  grep -m1 '^residual power' $$work/run.log; \
	done
