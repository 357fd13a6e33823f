SPARE_CHECK_DEF ?= $(FINAL_DEF)
SPARE_CASE := tests/cases/spare_faults
SPARE_CASE_DIR ?= build/spare-case

.PHONY: spare-check spare-check-case

# the spare cells of release 1.1: six of each spare master in every logic band, tied off, and the
# registers on their scan chains
spare-check: $(SPARE_CHECK_DEF)
	python3 scripts/check_spares.py $(SPARE_CHECK_DEF)

# the check must fail on a removed spare, a spare moved across bands, an inverter input off its tie
# cell and a register's D off its tie cell
spare-check-case: $(SPARE_CHECK_DEF)
	@rm -rf $(SPARE_CASE_DIR)
	python3 $(SPARE_CASE)/make_faults.py $(SPARE_CHECK_DEF) $(SPARE_CASE_DIR)
	@while read -r file expected; do \
	  if python3 scripts/check_spares.py $(SPARE_CASE_DIR)/$$file > $(SPARE_CASE_DIR)/$$file.log 2>&1; then \
	    echo "spare-check-case: $$file passed"; exit 1; \
	  fi; \
	  grep -qF "$$expected" $(SPARE_CASE_DIR)/$$file.log || \
	    { echo "spare-check-case: $$file failed without '$$expected'"; exit 1; }; \
	done < $(SPARE_CASE)/expected.txt
	@echo "spare-check-case: every faulty layout fails the check"
