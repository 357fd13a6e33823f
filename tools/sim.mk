# simulation checks of netlists and the RTL; included by the Makefile after flow/flow.mk
SIMULATION_THREADS := 4
SIMULATION_LIMIT := 600
SIMULATE_CELLS = timeout $(SIMULATION_LIMIT) $(SIMULATE) --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps --seed 1 -f tests/sim/kit_models.f
# netlists run from X on the kit's cell models, without their timing paths and checks
SIMULATE_NETLIST = $(SIMULATE_CELLS) -nospecify

.PHONY: scan-flush scan-flush-case reset-known reset-known-case

# $(call simulation_passed,LOG,CLOSING_PATTERN)
# passes on exit 0 with the bench's closing line; anything else, a time-out included, fails
define simulation_passed
status=$$?; tail -n 12 $(1); \
if [ $$status -ne 0 ] || ! grep -Eq '$(2)' $(1); then echo "FAILED: $(1) (exit $$status)"; exit 1; fi
endef

# $(call simulation_failed_as_expected,LOG,EXPECTED)
define simulation_failed_as_expected
status=$$?; \
if [ $$status -eq 0 ]; then echo "FAILED: the check passed on a faulty input, $(1)"; exit 1; fi; \
while IFS= read -r line; do \
  if ! grep -Fq -- "$$line" $(1); then echo "FAILED: '$$line' missing from $(1)"; exit 1; fi; \
done < $(2); \
echo "the check failed as expected: $$(paste -sd';' $(2))"
endef

# scan shift through every chain of a stitched netlist
SCAN_FLUSH_NETLIST ?= $(PLACED_NETLIST)
SCAN_FLUSH_CHAINS ?= $(SCAN_CHAINS)
SCAN_FLUSH_DIR ?= $(BUILD)/scan_flush
SCAN_FLUSH_CASE := tests/cases/scan_flush_swapped
SCAN_FLUSH_PASSED = ^scan flush: [0-9]+ passed, 0 failed$$

scan-flush: $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_CHAINS)
	@mkdir -p $(SCAN_FLUSH_DIR)
	python3 tests/scan_flush/make_bench.py --chains $(SCAN_FLUSH_CHAINS) --netlist $(SCAN_FLUSH_NETLIST) \
	  --out $(SCAN_FLUSH_DIR)/scan_flush_tb.sv
	@$(SIMULATE_NETLIST) $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_DIR)/scan_flush_tb.sv --top scan_flush_tb \
	  > $(SCAN_FLUSH_DIR)/scan_flush.log 2>&1; \
	$(call simulation_passed,$(SCAN_FLUSH_DIR)/scan_flush.log,$(SCAN_FLUSH_PASSED))

# the flush must fail on a netlist with two scan inputs swapped
scan-flush-case: $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_CHAINS)
	@mkdir -p $(SCAN_FLUSH_DIR)/case
	sed -f $(SCAN_FLUSH_CASE)/netlist.sed $(SCAN_FLUSH_NETLIST) > $(SCAN_FLUSH_DIR)/case/netlist.v
	@! cmp -s $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_DIR)/case/netlist.v || { echo "FAILED: the case changed nothing"; exit 1; }
	python3 tests/scan_flush/make_bench.py --chains $(SCAN_FLUSH_CHAINS) --netlist $(SCAN_FLUSH_DIR)/case/netlist.v \
	  --out $(SCAN_FLUSH_DIR)/case/scan_flush_tb.sv > /dev/null
	@$(SIMULATE_NETLIST) $(SCAN_FLUSH_DIR)/case/netlist.v $(SCAN_FLUSH_DIR)/case/scan_flush_tb.sv \
	  --top scan_flush_tb > $(SCAN_FLUSH_DIR)/case/scan_flush.log 2>&1; \
	$(call simulation_failed_as_expected,$(SCAN_FLUSH_DIR)/case/scan_flush.log,$(SCAN_FLUSH_CASE)/expected.txt)

# outputs known after each reset, on the RTL (RESET_KNOWN_RTL) and a netlist, the synthesized one by default
RESET_KNOWN_NETLIST ?= $(SYNTH_NETLIST)
RESET_KNOWN_RTL ?= $(RTL_FILES)
RESET_KNOWN_DIR ?= $(BUILD)/reset_known
RESET_KNOWN_BENCH := tests/reset_known/reset_known_tb.sv
RESET_KNOWN_CASE := tests/cases/reset_known_unreset_register
RESET_KNOWN_PASSED = ^reset known: 1 passed, 0 failed$$
# clk_dsp period in ns, where a speed grade runs the check at its own
RESET_KNOWN_PERIOD ?=
RESET_KNOWN_TOP = --top reset_known_tb $(if $(RESET_KNOWN_PERIOD),-G PERIOD_DSP=$(RESET_KNOWN_PERIOD))

reset-known: $(RESET_KNOWN_NETLIST)
	@mkdir -p $(RESET_KNOWN_DIR)
	@$(SIMULATE_CELLS) $(RESET_KNOWN_RTL) $(RESET_KNOWN_BENCH) $(RESET_KNOWN_TOP) \
	  > $(RESET_KNOWN_DIR)/rtl.log 2>&1; \
	$(call simulation_passed,$(RESET_KNOWN_DIR)/rtl.log,$(RESET_KNOWN_PASSED))
	@$(SIMULATE_NETLIST) $(RESET_KNOWN_NETLIST) $(RESET_KNOWN_BENCH) $(RESET_KNOWN_TOP) \
	  > $(RESET_KNOWN_DIR)/netlist.log 2>&1; \
	$(call simulation_passed,$(RESET_KNOWN_DIR)/netlist.log,$(RESET_KNOWN_PASSED))

# the check must fail on a netlist with one register's reset removed
reset-known-case: $(RESET_KNOWN_NETLIST)
	@mkdir -p $(RESET_KNOWN_DIR)/case
	sed -f $(RESET_KNOWN_CASE)/netlist.sed $(RESET_KNOWN_NETLIST) > $(RESET_KNOWN_DIR)/case/netlist.v
	@! cmp -s $(RESET_KNOWN_NETLIST) $(RESET_KNOWN_DIR)/case/netlist.v || { echo "FAILED: the case changed nothing"; exit 1; }
	@$(SIMULATE_NETLIST) $(RESET_KNOWN_DIR)/case/netlist.v $(RESET_KNOWN_BENCH) $(RESET_KNOWN_TOP) \
	  > $(RESET_KNOWN_DIR)/case/netlist.log 2>&1; \
	$(call simulation_failed_as_expected,$(RESET_KNOWN_DIR)/case/netlist.log,$(RESET_KNOWN_CASE)/expected.txt)
