# ============================================================================
# timing.mk : flat timing and routed-layout target checks
# ============================================================================

# The targets read the routed files that are present and build none, so the
# layout is never started from here. A missing netlist, SPEF or DEF fails.
# Each flat run takes FLAT_THREADS threads, so make -j2 keeps to four.
TIMING_DIR           := build/timing
FLAT_TOP_NETLIST     ?= $(SLICE)/final.v
FLAT_BANK_NETLIST    ?= $(BANK)/final.v
FLAT_TOP_PARASITICS  ?= $(SLICE)/final
FLAT_BANK_PARASITICS ?= $(BANK)/final
FLAT_THREADS         ?= 2
FLAT_BANKS           := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_RUNS            := func_slow func_fast shift_slow shift_fast
FLAT_SECTIONS        := inputs annotation constraints slack boundary arrival port-registers result
FLAT_BAD             := tests/cases/flat_timing_bad
LAYOUT_BAD           := tests/cases/check_vt_bad

.PHONY: flat-timing flat-timing-runs flat-timing-bad check-layout check-layout-bank \
        check-layout-slice check-layout-bad drop-sum

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# $(call flat_env,MODE,CORNER,SDC,BANKS WITH SPEF,REPORT)
define flat_env
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_SPEF_BANKS="$(4)" FLAT_REPORT=$(5) \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS).$(2).spef FLAT_BANK_SPEF=$(FLAT_BANK_PARASITICS).$(2).spef \
FLAT_THREADS=$(FLAT_THREADS)
endef

# A report passes only with every section present and its last line
# 'result pass'.
# $(call flat_sections,REPORT)
define flat_sections
	@for section in $(FLAT_SECTIONS); do \
	  grep -qx "\[$$section\]" $(1) || { echo "$(1): section $$section is missing"; exit 1; }; \
	done
	@tail -n 1 $(1) | grep -qx 'result pass' || { echo "$(1): does not end in a pass"; exit 1; }
endef

flat-timing: flat-timing-runs flat-timing-bad
	@cat $(foreach run,$(FLAT_RUNS),$(TIMING_DIR)/flat_$(run).sum)

flat-timing-runs: $(foreach run,$(FLAT_RUNS),$(TIMING_DIR)/flat_$(run).rpt)

# A run's name is MODE_CORNER
flat_mode   = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

$(TIMING_DIR)/flat_%.rpt: FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(@:.rpt=.sum)
	$(call flat_env,$(flat_mode),$(flat_corner),constraints/tcam_slice_$(flat_mode).sdc,$(FLAT_BANKS),$@) \
	  $(call layout,scripts/flat_timing.tcl,$(@:.rpt=.log))
	$(call flat_sections,$@)

# Each bad case must fail, and for its own fault.
# $(call flat_bad,NAME,SDC,BANKS WITH SPEF,FAULT)
define flat_bad
	@$(call flat_env,func,slow,$(2),$(3),$(TIMING_DIR)/bad/flat_$(1).rpt) \
	  $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $(TIMING_DIR)/bad/flat_$(1).log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "flat-timing: the bad case $(1) passed"; exit 1; fi; \
	  grep -q '^FAIL  $(4)' $(TIMING_DIR)/bad/flat_$(1).rpt \
	    || { echo "flat-timing: the bad case $(1) failed, but not on '$(4)'"; \
	         tail -n 5 $(TIMING_DIR)/bad/flat_$(1).log; exit 1; }; \
	  echo "flat-timing: the bad case $(1) fails as it must:"; \
	  grep -m 1 '^FAIL  $(4)' $(TIMING_DIR)/bad/flat_$(1).rpt
endef

flat-timing-bad:
	@mkdir -p $(TIMING_DIR)/bad
	$(call flat_bad,short_period,$(FLAT_BAD)/short_period.sdc,$(FLAT_BANKS),as constrained: setup slack)
	$(call flat_bad,bank_spef,constraints/tcam_slice_func.sdc,u_bank0 u_bank1 u_bank3,u_bank2 has)

# ----------------------------------------------------------------------------
# Routed-layout targets
# ----------------------------------------------------------------------------
# $(call check_layout,BLOCK,DIR,LEFS,STAGE)
define check_layout
	@mkdir -p $(TIMING_DIR)/layout
	@CHECK_STAGE=$(4) CHECK_BLOCK=$(1) CHECK_DIR=$(2) CHECK_LEFS="$(3)" \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(TIMING_DIR)/layout/$(1)_$(4).log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $(TIMING_DIR)/layout/$(1)_$(4).log; \
	  tail -n 1 $(TIMING_DIR)/layout/$(1)_$(4).log; [ $$status -eq 0 ]
endef

check-layout: check-layout-bank check-layout-slice check-layout-bad check-spares

check-layout-bank:
	$(call check_layout,tcam_bank,$(BANK),$(BANK_LEFS),final)

check-layout-slice: export CHECK_BLOCK_CHAINS = $(BANK)/scan_chains.txt
check-layout-slice:
	$(call check_layout,tcam_slice,$(SLICE),$(SLICE_LEFS) $(BANK_LEFS),final)

# The bad floorplan is checked at placement, as before, and the bad Vt mix
# on its routed stage, which must show the share of its own fault.
check-layout-bad:
	@mkdir -p $(TIMING_DIR)/layout
	@CHECK_BLOCK=tcam_bank CHECK_DIR=tests/cases/check_floorplan_bad CHECK_LEFS="$(BANK_LEFS)" \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(TIMING_DIR)/layout/floorplan_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "check-layout: the bad floorplan passed"; exit 1; fi; \
	  grep -q '^FAIL ' $(TIMING_DIR)/layout/floorplan_bad.log \
	    || { echo "check-layout: the bad floorplan did not run"; exit 1; }; \
	  echo "check-layout: the bad floorplan fails as it must"
	@CHECK_STAGE=final CHECK_BLOCK=tcam_bank CHECK_DIR=$(LAYOUT_BAD) CHECK_LEFS="$(BANK_LEFS)" \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(TIMING_DIR)/layout/vt_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "check-layout: the bad Vt mix passed"; exit 1; fi; \
	  grep -q '^FAIL  SLVT share 75.0% of 4 standard cells' $(TIMING_DIR)/layout/vt_bad.log \
	    || { echo "check-layout: the bad Vt mix failed, but not on its SLVT share"; exit 1; }; \
	  grep -q '^FAIL  1 routed signal wire segments above M5' $(TIMING_DIR)/layout/vt_bad.log \
	    || { echo "check-layout: the bad Vt mix failed, but not on its M6 wire"; exit 1; }; \
	  echo "check-layout: the bad Vt mix fails as it must:"; \
	  grep -E '^FAIL  (SLVT|1 routed)' $(TIMING_DIR)/layout/vt_bad.log

# ----------------------------------------------------------------------------
# Static drop across levels
# ----------------------------------------------------------------------------
# The top's drop at each bank's supply node plus the bank's own drop, from
# the last whole sign-off run of each level, against 2% per rail.
DROP_TOP_IR      ?= build/signoff/tcam_slice/ir
DROP_BANK_REPORT ?= build/signoff/tcam_bank/report.json
DROP_BAD         := tests/cases/drop_sum_bad

drop-sum:
	python3 scripts/drop_sum.py --top-ir $(DROP_TOP_IR) --bank-report $(DROP_BANK_REPORT)
	@python3 scripts/drop_sum.py --top-ir $(DROP_BAD) --bank-report $(DROP_BAD)/report.json \
	  > $(TIMING_DIR)/drop_sum_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "drop-sum: the bad case passed"; exit 1; fi; \
	  grep -q '^FAIL  VDD: ' $(TIMING_DIR)/drop_sum_bad.log \
	    || { echo "drop-sum: the bad case failed, but not on VDD"; cat $(TIMING_DIR)/drop_sum_bad.log; exit 1; }; \
	  echo "drop-sum: the bad case fails as it must:"; grep '^FAIL' $(TIMING_DIR)/drop_sum_bad.log
