# ============================================================================
# spares.mk : spare-cell check of both routed levels
# ============================================================================

# The targets read the files that the layout leaves in each level's folder
# and build none of them. A missing DEF, table or chain file fails the check.
# SPARE_STAGE=place runs the same check on the placed DEF.
SPARES_DIR      := build/spares
SPARE_STAGE     ?= final
SPARE_CELL_LEFS  = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_CHECK     := python3 scripts/spare_check.py
SPARE_MUTATE    := python3 tests/cases/spare_check_bad/make_bad.py

.PHONY: check-spares check-spares-bank check-spares-slice check-spares-bad

check-spares: check-spares-bank check-spares-slice check-spares-bad

# $(call spare_inputs,LEVEL_DIR,MACRO_LEFS)
spare_inputs = $(addprefix --lef ,$(SPARE_CELL_LEFS) $(2)) \
  --regions $(1)/spare_regions.tsv --spares $(1)/spares.tsv

# ----------------------------------------------------------------------------
# Good layouts
# ----------------------------------------------------------------------------
# The hand-off list is kept only from a passing check.
# $(call spare_check,LEVEL,LEVEL_DIR,MACRO_LEFS,EXTRA_ARGUMENTS)
define spare_check
	@mkdir -p $(SPARES_DIR)
	@$(SPARE_CHECK) --level $(1) --def $(2)/$(SPARE_STAGE).def $(call spare_inputs,$(2),$(3)) \
	  --chains $(2)/scan_chains.txt $(4) --list $(SPARES_DIR)/$(1)_spares.tsv.new \
	  > $(SPARES_DIR)/$(1)_$(SPARE_STAGE).log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $(SPARES_DIR)/$(1)_$(SPARE_STAGE).log; \
	  tail -n 1 $(SPARES_DIR)/$(1)_$(SPARE_STAGE).log; \
	  if [ $$status -eq 0 ]; then mv $(SPARES_DIR)/$(1)_spares.tsv.new $(SPARES_DIR)/$(1)_spares.tsv; \
	  else rm -f $(SPARES_DIR)/$(1)_spares.tsv.new; exit 1; fi
endef

check-spares-bank:
	$(call spare_check,tcam_bank,$(BANK),$(BANK_LEFS),)

check-spares-slice:
	$(call spare_check,tcam_slice,$(SLICE),$(SLICE_LEFS),--bank-chains $(BANK)/scan_chains.txt)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# The mutator writes each case beside a table of the check's line and the
# fault that must be named below it, so every case must fail on its own
# fault and not only on one that the good layout may already show.
# $(call spare_fault,LINE,FAULT,LOG): the fault among the lines below LINE
define spare_fault
awk -v line="$(1)" -v fault="$(2)" \
  '$$0 ~ line { below = 1; next } below && /^        / { text = $$0; sub(/^ +/, "", text); \
   if (text ~ fault) { print; found = 1 }; next } { below = 0 } END { exit !found }' $(3)
endef

# $(call spare_bad,LEVEL,LEVEL_DIR,MACRO_LEFS,EXTRA_ARGUMENTS,CASES)
define spare_bad
	@rm -rf $(SPARES_DIR)/bad_$(1) && mkdir -p $(SPARES_DIR)/bad_$(1)
	@$(SPARE_MUTATE) --def $(2)/$(SPARE_STAGE).def $(call spare_inputs,$(2),$(3)) \
	  --out $(SPARES_DIR)/bad_$(1) > $(SPARES_DIR)/bad_$(1)/make_bad.log 2>&1 \
	  || { echo "$@: no bad cases of $(1)"; cat $(SPARES_DIR)/bad_$(1)/make_bad.log; exit 1; }
	@cases=$(SPARES_DIR)/bad_$(1)/cases.tsv; \
	  [ "$$(grep -vc '^#' $$cases)" -eq $(5) ] \
	    || { echo "$@: $$cases holds no $(5) cases of $(1)"; exit 1; }; \
	  status=0; \
	  while IFS="$$(printf '\t')" read -r name line fault; do \
	    case "$$name" in '#'*|'') continue ;; esac; \
	    log=$(SPARES_DIR)/bad_$(1)/$$name.log; \
	    $(SPARE_CHECK) --level $(1) --def $(SPARES_DIR)/bad_$(1)/$$name.def \
	      $(call spare_inputs,$(2),$(3)) --chains $(2)/scan_chains.txt $(4) > $$log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "$@: the bad case $(1) $$name passed"; status=1; \
	    elif grep -Eq "$$line" $$log && $(call spare_fault,$$line,$$fault,$$log) > $$log.fault; then \
	      echo "$@: the bad case $(1) $$name fails as it must:"; \
	      grep -E -m 1 "$$line" $$log | cut -c 1-160; head -n 1 $$log.fault; \
	    else echo "$@: the bad case $(1) $$name failed, but not on '$$line' with '$$fault'"; status=1; fi; \
	  done < $$cases; \
	  exit $$status
endef

check-spares-bad:
	$(call spare_bad,tcam_bank,$(BANK),$(BANK_LEFS),,3)
	$(call spare_bad,tcam_slice,$(SLICE),$(SLICE_LEFS),--bank-chains $(BANK)/scan_chains.txt,3)
