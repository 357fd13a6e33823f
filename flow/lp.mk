# release 1.1-lp: the 1.1 copy laid out again for power, by the rules of release 1.0 in a build folder
# of its own, with the settings of flow/variant_lp.tcl and clock gates inferred by synthesis
LP_NAME := $(TOP)_lp
LP_BUILD := build/$(LP_NAME)
LP_CONFIG := signoff/$(LP_NAME).toml
LP_GATING := flow/variant_lp_gating.txt
LP_CLOCK_GATES ?= sg13g2_slgcp_1 8 8 $(LP_GATING)
LP_PINS := $(LP_BUILD)/pins.tsv
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) FLOW_VARIANT=lp \
  SYNTH_CLOCK_GATES="$(LP_CLOCK_GATES)" FLOORPLAN_PINS=$(LP_PINS)
LP_TARGETS := synth floorplan place cts route final gds final-timing clock-report clock-report-final \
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
