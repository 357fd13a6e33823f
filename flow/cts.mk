# clock trees on the placed design, and the clock report of trunk, gate and sink arrivals
CTS_DB := $(BUILD)/cts/$(TOP).odb
CTS_DEF := $(BUILD)/cts/$(TOP).def
CTS_NETLIST := $(BUILD)/cts/$(TOP).v
CTS_THREADS := 4
CLOCK_REPORT := $(BUILD)/cts/clock_report.txt
FINAL_CLOCK_REPORT := $(BUILD)/final/clock_report.txt
CLOCK_CASE := tests/cases/clock_moved_gate
CLOCK_CASE_DIR := $(BUILD)/clock-case
ENABLE_CASE := tests/cases/gate_enable_faults
ENABLE_CASE_DIR := $(BUILD)/enable-case
INFERRED_CASE := tests/cases/inferred_gate_faults
INFERRED_CASE_DEF := $(CTS_DEF)
INFERRED_CASE_DIR := $(BUILD)/inferred-case
LEAD_CASE := tests/cases/memory_lead_faults
LEAD_CASE_DIR := $(BUILD)/lead-case
# the constraints that the report times each mode with
CLOCK_REPORT_SDC := CLOCK_REPORT_SDC_FUNC=$(FUNC_SDC) CLOCK_REPORT_SDC_SHIFT=$(SHIFT_SDC)

.PHONY: cts clock-report clock-report-final clock-report-case clock-report-enable-case \
  clock-report-inferred-case clock-report-lead-case

cts: $(CTS_DEF)

$(BUILD)/cts/inputs.sha: $(PLACED_DB) FORCE
	$(call content_stamp,$(BUILD)/place/inputs.sha $(FLOW_COMMON) flow/cts.tcl,$(LAYOUT_VERSION) $(CTS_TOOL_ARGS))

$(CTS_DB) $(CTS_DEF) $(CTS_NETLIST) &: $(BUILD)/cts/inputs.sha
	@mkdir -p $(BUILD)/cts
	@start=$$SECONDS; \
	if ! $(FLOW_ENV) FLOW_THREADS=$(CTS_THREADS) FLOW_STAGE=cts CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' \
	    $(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1; then \
	  tail -30 $(BUILD)/cts/cts.log; exit 1; \
	fi; \
	echo "seconds $$((SECONDS - start))" > $(BUILD)/cts/time.txt
	@echo "cts: $$(cat $(BUILD)/cts/time.txt), $$(paste -sd' ' $(BUILD)/cts/cts_summary.txt)"

# the report fails where a clock target is missed or the layout can't be read; its text stays either way
# $(call clock_report,DEF,PARASITICS,REPORT)
define clock_report
@mkdir -p $(dir $(3))
CLOCK_REPORT_DEF=$(1) CLOCK_REPORT_PARASITICS=$(2) CLOCK_REPORT_OUT=$(3) CLOCK_REPORT_TOOL=$(OPENROAD) \
  $(CLOCK_REPORT_SDC) $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl
endef

clock-report: $(CTS_DEF)
	$(call clock_report,$(CTS_DEF),placement,$(CLOCK_REPORT))

# on the routed layout the report reads the sign-off's own extraction, which make signoff runs first;
# the flow's extraction has no via resistance and read 0.7 ns less insertion at the slow corner
SIGNOFF_PARASITICS := build/signoff/$(notdir $(BUILD))/parasitics
clock-report-final: export CLOCK_REPORT_SPEF_SLOW := $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
clock-report-final: export CLOCK_REPORT_SPEF_FAST := $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
clock-report-final: $(FINAL_DEF)
	$(call clock_report,$(FINAL_DEF),spef,$(FINAL_CLOCK_REPORT))

# the report must fail on a tree whose filter gate was moved away from the trunk's end, behind two
# delay cells
clock-report-case: $(CTS_DEF)
	@mkdir -p $(CLOCK_CASE_DIR)
	@CASE_DEF=$(CTS_DEF) CASE_OUT=$(CLOCK_CASE_DIR)/moved_gate.def \
	  $(OPENROAD) -no_init -no_splash -exit $(CLOCK_CASE)/move_gate.tcl > $(CLOCK_CASE_DIR)/move_gate.log 2>&1
	@rm -f $(CLOCK_CASE_DIR)/clock_report.txt
	@if CLOCK_REPORT_DEF=$(CLOCK_CASE_DIR)/moved_gate.def CLOCK_REPORT_OUT=$(CLOCK_CASE_DIR)/clock_report.txt \
	    CLOCK_REPORT_TOOL=$(OPENROAD) $(CLOCK_REPORT_SDC) $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl \
	    > $(CLOCK_CASE_DIR)/report.log 2>&1; then \
	  echo "clock-report-case: the report passed a moved gate"; exit 1; \
	fi
	@grep -qF "$$(cat $(CLOCK_CASE)/expected.txt)" $(CLOCK_CASE_DIR)/clock_report.txt || \
	  { echo "clock-report-case: the report failed without naming the gates at the trunk end"; exit 1; }
	@echo "clock-report-case: the moved gate fails the report"

# the report must fail on a tree whose filter gate enable carries a delay chain and whose equalizer gate
# enable is unconnected, and name each line of the case's expected.txt
clock-report-enable-case: $(CTS_DEF)
	@mkdir -p $(ENABLE_CASE_DIR)
	@CASE_DEF=$(CTS_DEF) CASE_OUT=$(ENABLE_CASE_DIR)/broken_enable.def \
	  $(OPENROAD) -no_init -no_splash -exit $(ENABLE_CASE)/break_enable.tcl > $(ENABLE_CASE_DIR)/break_enable.log 2>&1
	@rm -f $(ENABLE_CASE_DIR)/clock_report.txt
	@if CLOCK_REPORT_DEF=$(ENABLE_CASE_DIR)/broken_enable.def CLOCK_REPORT_OUT=$(ENABLE_CASE_DIR)/clock_report.txt \
	    CLOCK_REPORT_TOOL=$(OPENROAD) $(CLOCK_REPORT_SDC) $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl \
	    > $(ENABLE_CASE_DIR)/report.log 2>&1; then \
	  echo "clock-report-enable-case: the report passed a broken gate enable"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -qF "$$expected" $(ENABLE_CASE_DIR)/clock_report.txt || \
	    { echo "clock-report-enable-case: the report failed without naming '$$expected'"; exit 1; }; \
	done < $(ENABLE_CASE)/expected.txt
	@echo "clock-report-enable-case: the broken gate enables fail the report"

# the report must fail on the release 1.1-lp tree with one inferred gate hung a stage lower, one gate
# enable behind a delay chain, one enable unconnected and one gate in the ungated tree, and name each
# line of the case's expected.txt; it runs on the 1.1-lp layout (make lp-clock-report-inferred-case), since
# those of 1.0 and 1.1 have no inferred gates
clock-report-inferred-case: $(INFERRED_CASE_DEF)
	@mkdir -p $(INFERRED_CASE_DIR)
	@CASE_DEF=$(INFERRED_CASE_DEF) CASE_OUT=$(INFERRED_CASE_DIR)/broken_gates.def \
	  $(OPENROAD) -no_init -no_splash -exit $(INFERRED_CASE)/break_gates.tcl > $(INFERRED_CASE_DIR)/break_gates.log 2>&1
	@rm -f $(INFERRED_CASE_DIR)/clock_report.txt
	@if CLOCK_REPORT_DEF=$(INFERRED_CASE_DIR)/broken_gates.def CLOCK_REPORT_OUT=$(INFERRED_CASE_DIR)/clock_report.txt \
	    CLOCK_REPORT_TOOL=$(OPENROAD) $(CLOCK_REPORT_SDC) $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl \
	    > $(INFERRED_CASE_DIR)/report.log 2>&1; then \
	  echo "clock-report-inferred-case: the report passed the broken inferred gates"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -qF "$$expected" $(INFERRED_CASE_DIR)/clock_report.txt || \
	    { echo "clock-report-inferred-case: the report failed without naming '$$expected'"; exit 1; }; \
	done < $(INFERRED_CASE)/expected.txt
	@echo "clock-report-inferred-case: the broken inferred gates fail the report"

# the report must fail on the release 1.2-hs tree with u_ref's read port moved up its region's tree, a
# lead that the plan does not give it, and u_res3's read port moved back to a leaf net that leaves its
# read path short, and name each line of the case's expected.txt; it runs with FLOW_VARIANT=hs, whose
# settings allow memory leads
clock-report-lead-case: $(CTS_DEF)
	@mkdir -p $(LEAD_CASE_DIR)
	@CASE_DEF=$(CTS_DEF) CASE_SDC=$(FUNC_SDC) CASE_OUT=$(LEAD_CASE_DIR)/moved_leads.def \
	  $(OPENROAD) -no_init -no_splash -exit $(LEAD_CASE)/move_leads.tcl > $(LEAD_CASE_DIR)/move_leads.log 2>&1 || \
	  { tail -5 $(LEAD_CASE_DIR)/move_leads.log; exit 1; }
	@rm -f $(LEAD_CASE_DIR)/clock_report.txt
	@if CLOCK_REPORT_DEF=$(LEAD_CASE_DIR)/moved_leads.def CLOCK_REPORT_OUT=$(LEAD_CASE_DIR)/clock_report.txt \
	    CLOCK_REPORT_TOOL=$(OPENROAD) $(CLOCK_REPORT_SDC) $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl \
	    > $(LEAD_CASE_DIR)/report.log 2>&1; then \
	  echo "clock-report-lead-case: the report passed the moved memory clock pins"; exit 1; \
	fi
	@while read -r expected; do \
	  grep -qF "$$expected" $(LEAD_CASE_DIR)/clock_report.txt || \
	    { echo "clock-report-lead-case: the report failed without naming '$$expected'"; exit 1; }; \
	done < $(LEAD_CASE)/expected.txt
	@echo "clock-report-lead-case: the moved memory clock pins fail the report"
