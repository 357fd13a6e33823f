# release 1.2 as a metal-only change of release 1.1: the patches in eco/1.2 are applied to a copy of
# the 1.1 copy in a build folder of its own, so the 1.1 and 1.1-lp copies keep only the patches in eco/
ECO2_NAME := $(TOP)_eco2
ECO2_BUILD := build/$(ECO2_NAME)
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_DESIGN_JSON := $(ECO2_BUILD)/design.json
ECO2_CONFIG := signoff/$(ECO2_NAME).toml
ECO2_PATCHES := $(sort $(wildcard eco/1.2/*.patch))
ECO2_VECTORS := $(ECO2_SOURCE)/tests/cases/vectors

.PHONY: eco2-source eco2-vectors-check eco2-bench

# the copy is made anew whenever a file of the 1.1 copy or a 1.2 patch changes
eco2-source: $(ECO2_DESIGN_JSON)

$(ECO2_BUILD)/source.sha: $(ECO_DESIGN_JSON) FORCE
	$(call content_stamp,$$(find $(ECO_SOURCE) -type f ! -path '*/__pycache__/*' | sort) $(ECO2_PATCHES) eco/make_design.py,)

$(ECO2_DESIGN_JSON): $(ECO2_BUILD)/source.sha
	@rm -rf $(ECO2_SOURCE)
	@mkdir -p $(ECO2_SOURCE)
	@tar -cf - -C $(ECO_SOURCE) --exclude=__pycache__ . | tar -xf - -C $(ECO2_SOURCE)
	@for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SOURCE) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || \
	    { echo "eco2-source: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/make_design.py $(ECO2_SOURCE) $(ECO2_VECTORS) > $@
	@echo "eco2-source: $(ECO2_SOURCE) from the 1.1 copy and $(words $(ECO2_PATCHES)) patches"

# the copy's vectors must be the ones that its own models give
eco2-vectors-check: $(ECO2_DESIGN_JSON)
	python3 $(ECO2_SOURCE)/tests/cases/make_vectors.py --check

# the copy's testbench with its coverage and mutants
eco2-bench: $(ECO2_DESIGN_JSON)
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench-eco2
