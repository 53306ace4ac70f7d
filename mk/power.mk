# ============================================================================
# power.mk : power breakdown of both sign-off runs
# ============================================================================

# The targets read the sign-off outputs that are present and run no sign-off.
# POWER_RUNS_DIR names another folder holding both levels' outputs, and
# POWER_SOURCE the runs that each file's header names.
POWER_DIR      := build/power
POWER_RUNS_DIR ?= build/signoff
POWER_SOURCE   ?=
POWER_SCRIPT   := python3 scripts/power_breakdown.py
POWER_BAD      := tests/cases/power_breakdown_bad

.PHONY: power-breakdown power-breakdown-bad

power-breakdown: power-breakdown-bad
	$(POWER_SCRIPT) $(POWER_RUNS_DIR)/tcam_bank $(POWER_DIR)/tcam_bank \
	  --config signoff/tcam_bank.toml $(if $(POWER_SOURCE),--source "$(POWER_SOURCE)")
	$(POWER_SCRIPT) $(POWER_RUNS_DIR)/tcam_slice $(POWER_DIR)/tcam_slice \
	  --config signoff/tcam_slice.toml --block tcam_bank=$(POWER_RUNS_DIR)/tcam_bank/report.json \
	  $(if $(POWER_SOURCE),--source "$(POWER_SOURCE)")

power-breakdown-bad:
	@mkdir -p $(POWER_DIR)/bad
	@$(POWER_SCRIPT) $(POWER_BAD) $(POWER_DIR)/bad > $(POWER_DIR)/bad/power_breakdown_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "power-breakdown: the bad case passed"; exit 1; fi; \
	  grep -q '^FAIL  $(POWER_BAD)/power/instances.tsv line 4: unparsed' $(POWER_DIR)/bad/power_breakdown_bad.log \
	    || { echo "power-breakdown: the bad case failed, but not on its unparsed line"; \
	         cat $(POWER_DIR)/bad/power_breakdown_bad.log; exit 1; }; \
	  echo "power-breakdown: the bad case fails as it must:"; cat $(POWER_DIR)/bad/power_breakdown_bad.log
