# routing on the tree stage's database, the finished layout, its GDS and the hand-off views
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ROUTE_DEF := $(BUILD)/route/$(TOP).def
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FINAL_PHYSICAL_NETLIST := $(BUILD)/final/$(TOP)_physical.v
CONGESTION_PICTURE := $(BUILD)/route/congestion.png
CONGESTION_REPORT := $(BUILD)/route/congestion_map.txt
GDS_CASE := tests/cases/gds_faults
GDS_CASE_DIR := $(BUILD)/gds-case
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# the abstracts and memories that the flow's settings name, and the kit's cell and memory layouts
FLOW_SETTING = $(shell echo 'source flow/settings.tcl; puts $(1)' | tclsh 2>/dev/null)
SRAM_MASTERS := $(call FLOW_SETTING,$$sram_masters)
KIT_LEFS := $(call FLOW_SETTING,"$$tech_lef $$cell_lef [lmap m $$sram_masters {string cat $$sram_dir/lef/$$m.lef}]")
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(call FLOW_SETTING,[lmap m $$sram_masters {string cat $$sram_dir/gds/$$m.gds}])
LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

ifeq ($(SRAM_MASTERS),)
$(error flow/settings.tcl gives no memory masters)
endif

.PHONY: route final gds gds-check gds-check-case congestion-map views route-overflow-case

# the stage's overflow count must read a planted congestion report right, where summing usage less
# capacity over an edge's layers would cancel a congested layer against free ones
route-overflow-case:
	tclsh tests/cases/route_overflow/check.tcl

# global route, antennas, repair where needed, fill and detailed route; the stage stops after the
# global route if that leaves overflow
route: $(ROUTE_DB)

$(BUILD)/route/inputs.sha: $(CTS_DB) FORCE
	$(call content_stamp,$(BUILD)/cts/inputs.sha $(FLOW_COMMON) flow/route.tcl flow/port_diodes.tcl $(ROUTE_TOOL_HOOK),$(LAYOUT_VERSION))

$(ROUTE_DB) $(ROUTE_DEF) &: $(BUILD)/route/inputs.sha
	$(call layout_stage,route)
	@echo "route: $$(paste -sd' ' $(BUILD)/route/route_summary.txt)"

# the congestion map is drawn from the saved global routes, also when they overflow, against the
# tracks that their route had
congestion-map: $(CONGESTION_PICTURE)

$(CONGESTION_PICTURE): $(BUILD)/route/$(TOP).guide scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/route/$(TOP)_global.def $< \
	  "$$(cat $(BUILD)/route/$(TOP)_guide_adjustment.txt)" $@ $(CONGESTION_REPORT) $(KIT_LEFS)

# a derivative's ECO on the routed database: clock sinks moved into their region's range, listed
# nets routed again, each round extracted as sign-off extracts
TRIM_DB := $(BUILD)/trim/$(TOP).odb
TRIM_REROUTE ?=

.PHONY: trim
trim: $(TRIM_DB)

$(BUILD)/trim/inputs.sha: $(ROUTE_DB) FORCE
	$(call content_stamp,$(BUILD)/route/inputs.sha $(FLOW_COMMON) flow/trim.tcl flow/extract.tcl $(TRIM_REROUTE) $(ROUTE_TOOL_HOOK),$(LAYOUT_VERSION) $(shell $(OPENROAD) -version))

$(TRIM_DB): export TRIM_REROUTE := $(TRIM_REROUTE)
$(TRIM_DB): export EXTRACT_TOOL := $(OPENROAD)
$(TRIM_DB): $(BUILD)/trim/inputs.sha
	$(call layout_stage,trim)
	@echo "trim: $$(paste -sd' ' $(BUILD)/trim/trim_summary.txt)"

# the finished database, DEF and netlists, from the routing stage or the stage that FINAL_FROM names
FINAL_FROM ?= route

final: $(FINAL_DEF)

$(BUILD)/final/inputs.sha: $(BUILD)/$(FINAL_FROM)/$(TOP).odb FORCE
	$(call content_stamp,$(BUILD)/$(FINAL_FROM)/inputs.sha $(FLOW_COMMON) flow/final.tcl,$(LAYOUT_VERSION))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_PHYSICAL_NETLIST) &: export FINAL_FROM := $(FINAL_FROM)
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_PHYSICAL_NETLIST) &: $(BUILD)/final/inputs.sha
	$(call layout_stage,final)

# the flow's own timing of the finished layout in each mode at each corner, a session each
REPORT_MODES := func shift
REPORT_CORNERS := slow fast
FINAL_TIMING := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(BUILD)/final/timing_$(mode)_$(corner).txt))

.PHONY: final-timing
final-timing: $(BUILD)/final/timing_summary.txt

$(BUILD)/final/timing_summary.txt: $(FINAL_TIMING)
	cat $^ > $@
	@cat $@

$(BUILD)/final/timing_%.txt: $(FINAL_DB) flow/report.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)
	REPORT_DB=$(FINAL_DB) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORT_SDC=$(MODE_SDC_$(word 1,$(subst _, ,$*))) \
	  REPORT_OUT=$@.next FLOW_THREADS=4 $(LAYOUT) flow/report.tcl > $(BUILD)/final/timing_$*.log 2>&1 || \
	  { tail -20 $(BUILD)/final/timing_$*.log; exit 1; }
	@mv $@.next $@

# GDS from the final DEF and the kit's cell and memory layouts
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py scripts/check_gds.py
	$(GDS_PYTHON) scripts/gds_merge.py $(FINAL_DEF) $(TOP) $(LAYER_MAP) $@.next --lef $(KIT_LEFS) --gds $(KIT_GDS)
	$(GDS_PYTHON) scripts/check_gds.py $@.next $(TOP)
	@mv $@.next $@

gds-check: $(FINAL_GDS)
	$(GDS_PYTHON) scripts/check_gds.py $(FINAL_GDS) $(TOP)

# the check must fail on a strap added on TopMetal2 and on a renamed top cell
gds-check-case: $(FINAL_GDS)
	@rm -rf $(GDS_CASE_DIR)
	$(GDS_PYTHON) $(GDS_CASE)/make_faults.py $(FINAL_GDS) $(TOP) $(GDS_CASE_DIR)
	@while read -r file expected; do \
	  if $(GDS_PYTHON) scripts/check_gds.py $(GDS_CASE_DIR)/$$file $(TOP) > $(GDS_CASE_DIR)/$$file.log; then \
	    echo "gds-check-case: $$file passed"; exit 1; \
	  fi; \
	  grep -qF "$$expected" $(GDS_CASE_DIR)/$$file.log || \
	    { echo "gds-check-case: $$file failed without '$$expected'"; exit 1; }; \
	done < $(GDS_CASE)/expected.txt
	@echo "gds-check-case: every faulty layout fails the check"

# hand-off views: LEF abstract, Liberty for each mode and corner, SPEF for each corner, the logical and
# physical netlists, the SDC of each mode and the GDS; the models are then timed in a wrapper against
# the flat layout, and the models and the abstract are copied to the committed folder.
# VIEW_SOURCE is the build folder whose final/ holds the routed layout. Set to another release's
# folder, the views take the files there, which that release's own rules make; the routing rules
# above never remake them.
VIEW_SOURCE := $(BUILD)
VIEW_FINAL := $(VIEW_SOURCE)/final/$(TOP)
VIEWS_DIR := $(VIEW_SOURCE)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_DIR)/$(TOP)_physical.v $(VIEWS_DIR)/$(TOP).gds
COMMITTED_VIEWS_DIR := views
COMMITTED_VIEWS := $(patsubst $(VIEWS_DIR)/%,$(COMMITTED_VIEWS_DIR)/%,$(VIEW_LIBS) $(VIEWS_DIR)/$(TOP).lef)
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
VIEW_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/compare_$(mode)_$(corner).txt))
HANDOFF_DIR := $(VIEWS_DIR)/sdc
HANDOFF_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/compare_$(mode)_$(corner).txt))
STA ?= sta

.PHONY: model-check-views model-check-views-case handoff-sdc-check handoff-sdc-check-case views-eco1

views: $(VIEW_FILES) model-check-views handoff-sdc-check $(COMMITTED_VIEWS)

# release 1.1's views, from the layout that its ECO stage writes, into a committed folder of their own
ECO_VIEWS_DIR := views/1.1

views-eco1:
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(ECO_BUILD) COMMITTED_VIEWS_DIR=$(ECO_VIEWS_DIR)

# one extraction gives both corners, made as sign-off makes it
$(VIEW_SPEFS) &: $(VIEW_FINAL).def flow/extract.tcl flow/parasitics.tcl flow/rc.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	EXTRACT_DEF=$(VIEW_FINAL).def EXTRACT_PREFIX=$(VIEWS_DIR)/$(TOP) \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit flow/extract.tcl > $(VIEWS_DIR)/logs/extract.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/logs/extract.log; exit 1; }

# the views' constraints leave out the driving cells, which the timing model would count into every arc
$(VIEWS_DIR)/model_func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/model_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# $(call view_rule,MODE,CORNER)
define view_rule
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEW_FINAL).odb $(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_DIR)/model_$(1).sdc flow/views.tcl \
  flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_DB=$(VIEW_FINAL).odb VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(VIEWS_DIR)/model_$(1).sdc \
	  VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef VIEW_LIB=$$@ FLOW_THREADS=$(LAYOUT_THREADS) \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/logs/view_$(1)_$(2).log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/logs/view_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(mode),$(corner)))))

$(VIEWS_DIR)/$(TOP).lef: $(VIEW_FINAL).odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW_DB=$(VIEW_FINAL).odb VIEW_LEF=$@ FLOW_THREADS=$(LAYOUT_THREADS) \
	  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

$(VIEWS_DIR)/$(TOP).v: $(VIEW_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_physical.v: $(VIEW_FINAL)_physical.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

# each model in a wrapper against flat timing of the routed layout, with the same wires and constraints;
# a port group whose worst slack differs by more than 10 ps fails
# $(call model_check_rule,MODE,CORNER)
define model_check_rule
$(VIEW_CHECK_DIR)/flat_$(1)_$(2).txt: $(VIEW_FINAL).def $(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_DIR)/model_$(1).sdc scripts/compare_models.tcl
	@mkdir -p $$(@D)
	COMPARE_ROLE=flat COMPARE_CORNER=$(2) COMPARE_DEF=$(VIEW_FINAL).def COMPARE_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	  COMPARE_SDC=$(VIEWS_DIR)/model_$(1).sdc COMPARE_OUT=$$@ \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit scripts/compare_models.tcl > $$@.log 2>&1 || \
	  { tail -20 $$@.log; exit 1; }

$(VIEW_CHECK_DIR)/model_$(1)_$(2).txt: $(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib $(VIEW_CHECK_DIR)/flat_$(1)_$(2).txt \
  $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/model_$(1).sdc scripts/compare_models.tcl
	COMPARE_ROLE=model COMPARE_LIB=$$< COMPARE_FLAT=$(VIEW_CHECK_DIR)/flat_$(1)_$(2).txt \
	  COMPARE_NETLIST=$(VIEWS_DIR)/$(TOP).v COMPARE_WRAPPER=$(VIEW_CHECK_DIR)/wrapper_$(1)_$(2).v \
	  COMPARE_SDC=$(VIEWS_DIR)/model_$(1).sdc COMPARE_OUT=$$@ \
	  $(STA) -no_init -no_splash -exit scripts/compare_models.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(VIEW_CHECK_DIR)/compare_$(1)_$(2).txt: $(VIEW_CHECK_DIR)/flat_$(1)_$(2).txt $(VIEW_CHECK_DIR)/model_$(1)_$(2).txt
	@COMPARE_ROLE=compare COMPARE_LABEL=$(1)_$(2) COMPARE_FLAT=$$< COMPARE_MODEL=$(VIEW_CHECK_DIR)/model_$(1)_$(2).txt \
	  tclsh scripts/compare_models.tcl > $$@.next; status=$$$$?; cat $$@.next; \
	  if [ $$$$status -eq 0 ]; then mv $$@.next $$@; else exit 1; fi
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_check_rule,$(mode),$(corner)))))

model-check-views: $(VIEW_CHECK_DIR)/passed

$(VIEW_CHECK_DIR)/passed: $(VIEW_CHECKS)
	@cat $^ > $(VIEW_CHECK_DIR)/summary.txt
	@touch $@
	@echo "model-check-views: every model agrees with flat timing, see $(VIEW_CHECK_DIR)/summary.txt"

# the check must fail on a model whose one arc the case damages, at that arc's port group only
MODEL_CASE := tests/cases/model_damaged_arc
MODEL_CASE_DIR := $(VIEW_SOURCE)/model-case

model-check-views-case: $(VIEWS_DIR)/$(TOP)_func_slow.lib $(VIEW_CHECK_DIR)/flat_func_slow.txt $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_DIR)/model_func.sdc
	@rm -rf $(MODEL_CASE_DIR)
	@mkdir -p $(MODEL_CASE_DIR)
	tclsh $(MODEL_CASE)/damage_arc.tcl $< $(MODEL_CASE_DIR)/$(TOP)_func_slow.lib
	COMPARE_ROLE=model COMPARE_LIB=$(MODEL_CASE_DIR)/$(TOP)_func_slow.lib COMPARE_FLAT=$(VIEW_CHECK_DIR)/flat_func_slow.txt \
	  COMPARE_NETLIST=$(VIEWS_DIR)/$(TOP).v COMPARE_WRAPPER=$(MODEL_CASE_DIR)/wrapper.v \
	  COMPARE_SDC=$(VIEWS_DIR)/model_func.sdc COMPARE_OUT=$(MODEL_CASE_DIR)/model.txt \
	  $(STA) -no_init -no_splash -exit scripts/compare_models.tcl > $(MODEL_CASE_DIR)/model.log 2>&1 || \
	  { tail -20 $(MODEL_CASE_DIR)/model.log; exit 1; }
	@if COMPARE_ROLE=compare COMPARE_LABEL=func_slow COMPARE_FLAT=$(VIEW_CHECK_DIR)/flat_func_slow.txt \
	  COMPARE_MODEL=$(MODEL_CASE_DIR)/model.txt tclsh scripts/compare_models.tcl > $(MODEL_CASE_DIR)/compare.txt; then \
	  cat $(MODEL_CASE_DIR)/compare.txt; echo "model-check-views-case: the damaged model passed"; exit 1; \
	fi
	@cat $(MODEL_CASE_DIR)/compare.txt
	@awk '/FAIL/ { print $$2, $$3 }' $(MODEL_CASE_DIR)/compare.txt > $(MODEL_CASE_DIR)/failed.txt
	@cmp -s $(MODEL_CASE_DIR)/failed.txt $(MODEL_CASE)/expected.txt || \
	  { echo "model-check-views-case: failed groups differ from $(MODEL_CASE)/expected.txt:"; cat $(MODEL_CASE_DIR)/failed.txt; exit 1; }
	@echo "model-check-views-case: the damaged model fails the check at $$(paste -sd' ' $(MODEL_CASE)/expected.txt) only"

# hand-off constraints: the flow's constraints of each mode, with the port budgets counted from a
# register of the routed layout that the script picks from its clock arrivals at both corners, so that
# they source nothing from the sign-off installation
# $(call handoff_rule,MODE)
define handoff_rule
$(VIEWS_DIR)/$(TOP)_$(1).sdc: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/arrivals_$(1)_$(corner).txt) \
  $(MODE_SDC_$(1)) scripts/handoff_sdc.tcl
	HANDOFF_ROLE=write HANDOFF_SOURCE=$(MODE_SDC_$(1)) HANDOFF_LAYOUT=$(VIEW_FINAL).def HANDOFF_OUT=$$@ \
	  HANDOFF_ARRIVALS="$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/arrivals_$(1)_$(corner).txt)" \
	  tclsh scripts/handoff_sdc.tcl
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_rule,$(mode))))

# each mode and corner timed on the routed layout twice, with the flow's constraints through the sign-off
# helper (openroad, on the DEF) and with the hand-off constraints alone (sta, on the physical netlist),
# on the same SPEF; the slack of every port path must agree within the script's tolerance
# $(call handoff_check_rule,MODE,CORNER)
define handoff_check_rule
$(HANDOFF_DIR)/arrivals_$(1)_$(2).txt: $(VIEW_FINAL).def $(VIEWS_DIR)/$(TOP)_$(2).spef $(MODE_SDC_$(1)) \
  scripts/handoff_sdc.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	HANDOFF_ROLE=measure HANDOFF_CORNER=$(2) HANDOFF_DEF=$(VIEW_FINAL).def HANDOFF_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	  HANDOFF_SOURCE=$(MODE_SDC_$(1)) HANDOFF_OUT=$$@ \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$@.log 2>&1 || \
	  { tail -20 $$@.log; exit 1; }

$(HANDOFF_DIR)/helper_$(1)_$(2).txt: $(VIEW_FINAL).def $(VIEWS_DIR)/$(TOP)_$(2).spef $(MODE_SDC_$(1)) \
  scripts/handoff_sdc.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	HANDOFF_ROLE=slacks HANDOFF_KIND=helper HANDOFF_CORNER=$(2) HANDOFF_DEF=$(VIEW_FINAL).def \
	  HANDOFF_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef HANDOFF_SDC=$(MODE_SDC_$(1)) HANDOFF_OUT=$$@ \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$@.log 2>&1 || \
	  { tail -20 $$@.log; exit 1; }

$(HANDOFF_DIR)/handoff_$(1)_$(2).txt: $(VIEWS_DIR)/$(TOP)_physical.v $(VIEWS_DIR)/$(TOP)_$(2).spef \
  $(VIEWS_DIR)/$(TOP)_$(1).sdc scripts/handoff_sdc.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	HANDOFF_ROLE=slacks HANDOFF_KIND=handoff HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(VIEWS_DIR)/$(TOP)_physical.v \
	  HANDOFF_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_$(1).sdc HANDOFF_OUT=$$@ \
	  $(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(HANDOFF_DIR)/compare_$(1)_$(2).txt: $(HANDOFF_DIR)/helper_$(1)_$(2).txt $(HANDOFF_DIR)/handoff_$(1)_$(2).txt
	@HANDOFF_ROLE=compare HANDOFF_LABEL=$(1)_$(2) HANDOFF_HELPER=$$< HANDOFF_HANDOFF=$(HANDOFF_DIR)/handoff_$(1)_$(2).txt \
	  HANDOFF_SDC=$(VIEWS_DIR)/$(TOP)_$(1).sdc tclsh scripts/handoff_sdc.tcl > $$@.next; status=$$$$?; cat $$@.next; \
	  if [ $$$$status -eq 0 ]; then mv $$@.next $$@; else exit 1; fi
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_check_rule,$(mode),$(corner)))))

handoff-sdc-check: $(HANDOFF_DIR)/passed

$(HANDOFF_DIR)/passed: $(HANDOFF_CHECKS)
	@cat $^ > $(HANDOFF_DIR)/summary.txt
	@touch $@
	@echo "handoff-sdc-check: the hand-off constraints time every port path as the flow's do, see $(HANDOFF_DIR)/summary.txt"

# the check must fail on hand-off constraints whose one budget the case changes, at that port only
HANDOFF_CASE := tests/cases/handoff_changed_budget
HANDOFF_CASE_DIR := $(VIEW_SOURCE)/handoff-case

handoff-sdc-check-case: $(VIEWS_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/helper_func_slow.txt $(VIEWS_DIR)/$(TOP)_physical.v \
  $(VIEWS_DIR)/$(TOP)_slow.spef
	@rm -rf $(HANDOFF_CASE_DIR)
	@mkdir -p $(HANDOFF_CASE_DIR)
	tclsh $(HANDOFF_CASE)/change_budget.tcl $< $(HANDOFF_CASE_DIR)/$(TOP)_func.sdc
	HANDOFF_ROLE=slacks HANDOFF_KIND=handoff HANDOFF_CORNER=slow HANDOFF_NETLIST=$(VIEWS_DIR)/$(TOP)_physical.v \
	  HANDOFF_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef HANDOFF_SDC=$(HANDOFF_CASE_DIR)/$(TOP)_func.sdc \
	  HANDOFF_OUT=$(HANDOFF_CASE_DIR)/handoff.txt \
	  $(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_CASE_DIR)/handoff.log 2>&1 || \
	  { tail -20 $(HANDOFF_CASE_DIR)/handoff.log; exit 1; }
	@if HANDOFF_ROLE=compare HANDOFF_LABEL=func_slow HANDOFF_HELPER=$(HANDOFF_DIR)/helper_func_slow.txt \
	  HANDOFF_HANDOFF=$(HANDOFF_CASE_DIR)/handoff.txt HANDOFF_SDC=$(HANDOFF_CASE_DIR)/$(TOP)_func.sdc \
	  tclsh scripts/handoff_sdc.tcl > $(HANDOFF_CASE_DIR)/compare.txt; then \
	  cat $(HANDOFF_CASE_DIR)/compare.txt; echo "handoff-sdc-check-case: the changed constraints passed"; exit 1; \
	fi
	@cat $(HANDOFF_CASE_DIR)/compare.txt
	@awk '$$2 == "FAIL" { print $$3, $$4 }' $(HANDOFF_CASE_DIR)/compare.txt > $(HANDOFF_CASE_DIR)/failed.txt
	@cmp -s $(HANDOFF_CASE_DIR)/failed.txt $(HANDOFF_CASE)/expected.txt || \
	  { echo "handoff-sdc-check-case: failed ports differ from $(HANDOFF_CASE)/expected.txt:"; \
	    cat $(HANDOFF_CASE_DIR)/failed.txt; exit 1; }
	@echo "handoff-sdc-check-case: the changed constraints fail the check at $$(paste -sd' ' $(HANDOFF_CASE)/expected.txt) only"

# the committed models and abstract, once the models agree with flat timing; a copy that already
# equals the built view is left as it is
$(COMMITTED_VIEWS_DIR)/%: $(VIEWS_DIR)/% $(VIEW_CHECK_DIR)/passed FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo "views: $@ renewed from $<"; }

# the README's picture of the final layout
LAYOUT_PICTURE := runs/layout.png

.PHONY: layout-picture
layout-picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(LAYOUT_PICTURE) PICTURE_WIDTH=480 \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
