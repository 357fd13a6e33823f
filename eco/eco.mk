# release 1.1 as an ECO on the routed database of release 1.0: the patches in eco/ are applied to a
# copy of the 1.0 sources, and everything of the ECO is built from that copy under ECO_BUILD
ECO_NAME := $(TOP)_eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests model design.json
ECO_VECTORS := $(ECO_SOURCE)/tests/cases/vectors

.PHONY: eco-source eco-vectors-check eco-bench

# the copy is made anew whenever a copied file or a patch changes
eco-source: $(ECO_DESIGN_JSON)

$(ECO_BUILD)/source.sha: FORCE
	$(call content_stamp,$$(find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' | sort) $(ECO_PATCHES) eco/make_design.py,)

$(ECO_DESIGN_JSON): $(ECO_BUILD)/source.sha
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@tar -cf - --exclude=__pycache__ $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || \
	    { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/make_design.py $(ECO_SOURCE) $(ECO_VECTORS) > $@
	@echo "eco-source: $(ECO_SOURCE) from $(words $(ECO_PATCHES)) patches"

# the copy's vectors must be the ones that its own models give
eco-vectors-check: $(ECO_DESIGN_JSON)
	python3 $(ECO_SOURCE)/tests/cases/make_vectors.py --check

# the copy's testbench with its coverage and mutants
eco-bench: $(ECO_DESIGN_JSON)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench-eco1
include flow/eco.mk
