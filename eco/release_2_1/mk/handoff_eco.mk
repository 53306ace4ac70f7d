# ============================================================================
# handoff_eco.mk : hand-off views of release 2.1
# ============================================================================

# Release 2.1 is the ECO stage's top in ECO_DIR, beside release 2.0's bank.
# ECO_DIR=FOLDER builds the same hand-off from another folder of the same
# files, such as the stand-in of handoff-eco-standin.
ECO_DIR              ?= build/tcam_slice_eco
HANDOFF_ECO          ?= build/handoff_eco
HANDOFF_ECO_WORK     ?= $(HANDOFF_ECO)_work
HANDOFF_ECO_RELEASE  := 2.1
HANDOFF_ECO_BAD      := build/handoff_eco_bad
HANDOFF_ECO_STANDIN  := build/eco_standin_handoff
HANDOFF_ECO_INPUTS   := final.odb final.def final.v final.gds final.slow.spef final.fast.spef \
                        spares.tsv spare_regions.tsv scan_chains.txt used_spares.tsv
KLAYOUT_PYTHON       ?= $(or $(PYTHON_EXE),python3)
MASK_LAYERS          := $(ASAP7)/KLayout/asap7.lyp
MASK_TILE_UM         := 20
MASK_BAD             := tests/cases/mask_compare_bad
SPARE_USE_BAD        := tests/cases/spare_use_bad
SPARE_USE_CASES      := 4
MASK_CASES           := 5

# The view scripts write their work files and the typical parasitics beside
# the database they read, so they read a copy of the ECO stage's files in a
# work folder of their own and never write into ECO_DIR.
HANDOFF_ECO_ENV = BUILD_DIR=$(HANDOFF_ECO_WORK) FLOW_SDC=$(SLICE_SDC) \
                  FLOW_NETLIST=$(SLICE)/synth/tcam_slice.v BANK_DIR=$(BANK)

HANDOFF_ECO_TOP   := tcam_slice.odb tcam_slice.def tcam_slice.gds tcam_slice.lef tcam_slice.v \
                     tcam_slice_physical.v tcam_slice_pins.csv tcam_slice_spares_used.tsv \
                     $(foreach corner,$(HANDOFF_CORNERS),tcam_slice_$(corner).lib tcam_slice_$(corner).spef) \
                     $(foreach mode,$(HANDOFF_MODES),tcam_slice_$(mode).sdc)
HANDOFF_ECO_FILES := $(addprefix tcam_slice/,$(HANDOFF_ECO_TOP)) \
                     $(addprefix tcam_bank/,$(call handoff_files,tcam_bank)) \
                     liberty_check.tsv pin_table_compare.txt mask_list.tsv \
                     $(foreach run,$(FLAT_RUNS),flat_timing/flat_$(run).rpt)

.PHONY: handoff-eco handoff-eco-bad handoff-eco-standin

handoff-eco: $(HANDOFF_ECO)/manifest.tsv handoff-eco-bad
	@grep '^# release' $(HANDOFF_ECO)/manifest.tsv; grep -v '^#' $(HANDOFF_ECO)/manifest.tsv | column -t

$(HANDOFF_ECO)/manifest.tsv: $(addprefix $(HANDOFF_ECO)/,$(HANDOFF_ECO_FILES)) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --release $(HANDOFF_ECO_RELEASE) --folder $(HANDOFF_ECO) --out $@ \
	  $(HANDOFF_ECO_FILES)

# ----------------------------------------------------------------------------
# ECO stage's files
# ----------------------------------------------------------------------------
# The hand-off reads the stage's files as they are and builds none of them
# (make eco does). A copy is renewed whenever its content differs, so that
# another ECO_DIR, whose files may be older than the copies, is copied too.
# One recipe copies them all, because the view rules of handoff.mk name the
# database alone and read the parasitics beside it.
$(addprefix $(HANDOFF_ECO_WORK)/,$(HANDOFF_ECO_INPUTS)) &: FORCE
	@mkdir -p $(HANDOFF_ECO_WORK)
	@for file in $(HANDOFF_ECO_INPUTS); do \
	  test -f $(ECO_DIR)/$$file || { echo "handoff-eco: $(ECO_DIR)/$$file is missing"; exit 1; }; \
	  cmp -s $(ECO_DIR)/$$file $(HANDOFF_ECO_WORK)/$$file && continue; \
	  echo "cp $(ECO_DIR)/$$file $(HANDOFF_ECO_WORK)/$$file"; \
	  cp $(ECO_DIR)/$$file $(HANDOFF_ECO_WORK)/$$file.new && mv $(HANDOFF_ECO_WORK)/$$file.new $(HANDOFF_ECO_WORK)/$$file \
	    || exit 1; \
	done

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a run of its own, as for release
# 2.0. The level's spare and stage-slack rules are not used here.
$(eval $(call handoff_level,tcam_slice,$(HANDOFF_ECO_WORK),$(HANDOFF_ECO)/tcam_slice,$(HANDOFF_ECO_ENV),$(HANDOFF_BANK_LIBS)))
$(eval $(call handoff_top,$(HANDOFF_ECO_WORK),$(HANDOFF_ECO),$(HANDOFF_ECO_ENV)))

# ----------------------------------------------------------------------------
# Views of the bank
# ----------------------------------------------------------------------------
# The bank is release 2.0's, so its files are release 2.0's hand-off itself
$(HANDOFF_ECO)/tcam_bank/%: $(HANDOFF)/tcam_bank/%
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Release 2.0's list with the used cells and their nets marked, kept only
# from a passing spare check of the ECO top, as release 2.0's list is. Each
# used pin must be on its listed net in the ECO top, and every spare pin
# that the ECO moved to another net must be listed.
$(HANDOFF_ECO)/tcam_slice/tcam_slice_spares_used.tsv: $(HANDOFF)/tcam_slice/tcam_slice_spares.tsv \
    $(addprefix $(HANDOFF_ECO_WORK)/,final.def spares.tsv spare_regions.tsv scan_chains.txt used_spares.tsv) \
    $(SLICE)/final.def scripts/spare_check.py scripts/spare_use_list.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory check-spares-eco-slice ECO_DIR=$(HANDOFF_ECO_WORK)
	@python3 scripts/spare_use_list.py --list $(HANDOFF)/tcam_slice/tcam_slice_spares.tsv \
	  --spares $(HANDOFF_ECO_WORK)/spares.tsv --used $(HANDOFF_ECO_WORK)/used_spares.tsv \
	  --def $(HANDOFF_ECO_WORK)/final.def --base-def $(SLICE)/final.def \
	  --labels $(HANDOFF_RELEASE) $(HANDOFF_ECO_RELEASE) --out $(HANDOFF_ECO_WORK)/spares_used.tsv \
	  > $(HANDOFF_ECO_WORK)/spare_use_list.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|info|        )' $(HANDOFF_ECO_WORK)/spare_use_list.log; \
	  tail -n 1 $(HANDOFF_ECO_WORK)/spare_use_list.log; [ $$status -eq 0 ]
	mv $(HANDOFF_ECO_WORK)/spares_used.tsv $@

# ----------------------------------------------------------------------------
# Pins against release 2.0
# ----------------------------------------------------------------------------
# Release 2.0's table is made again from its routed DEF and its written
# constraints, so that it is the signed-off layout's and not a copy's
HANDOFF_ECO_BASE_PINS := $(HANDOFF_ECO_WORK)/tcam_slice_pins_$(HANDOFF_RELEASE).csv

$(HANDOFF_ECO_BASE_PINS): $(SLICE)/final.def $(HANDOFF)/tcam_slice/tcam_slice_func.sdc scripts/pin_plan.py
	@mkdir -p $(@D)
	python3 scripts/pin_plan.py --def $(SLICE)/final.def --sdc $(HANDOFF)/tcam_slice/tcam_slice_func.sdc --out $@

$(HANDOFF_ECO)/pin_table_compare.txt: $(HANDOFF_ECO_BASE_PINS) $(HANDOFF_ECO)/tcam_slice/tcam_slice_pins.csv \
    scripts/pin_table_compare.py
	@rm -f $@
	python3 scripts/pin_table_compare.py --labels "release $(HANDOFF_RELEASE)" "release $(HANDOFF_ECO_RELEASE)" \
	  $(word 1,$^) $(word 2,$^) > $(HANDOFF_ECO_WORK)/pin_table_compare.txt; \
	  status=$$?; cat $(HANDOFF_ECO_WORK)/pin_table_compare.txt; [ $$status -eq 0 ]
	mv $(HANDOFF_ECO_WORK)/pin_table_compare.txt $@

# ----------------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------------
# The handed-off GDS against release 2.0's, layer by layer. A changed base
# layer fails, a changed metal layer is listed.
$(HANDOFF_ECO)/mask_list.tsv: $(SLICE)/final.gds $(HANDOFF_ECO)/tcam_slice/tcam_slice.gds scripts/mask_compare.py \
    $(MASK_LAYERS)
	@mkdir -p $(HANDOFF_ECO_WORK)
	@$(KLAYOUT_PYTHON) scripts/mask_compare.py --layers $(MASK_LAYERS) \
	  --labels $(HANDOFF_RELEASE) $(HANDOFF_ECO_RELEASE) --threads $(THREADS) --tile $(MASK_TILE_UM) \
	  --out $(HANDOFF_ECO_WORK)/mask_list.tsv $(SLICE)/final.gds $(HANDOFF_ECO)/tcam_slice/tcam_slice.gds \
	  > $(HANDOFF_ECO_WORK)/mask_compare.log 2>&1; \
	  status=$$?; grep -Ev '^pass .* unchanged: ' $(HANDOFF_ECO_WORK)/mask_compare.log; [ $$status -eq 0 ]
	cp $(HANDOFF_ECO_WORK)/mask_list.tsv $@

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Both sets of cases are made at each run from release 2.0's own files,
# listed in a table of each case's verdict and the lines that its log must
# hold. A case that passes where it must fail, or fails for another reason,
# fails the target. The stand-in's own used list is the good case of the
# spare list.
handoff-eco-bad: $(SLICE)/final.gds $(SLICE)/final.def $(SLICE)/spares.tsv \
    $(HANDOFF)/tcam_slice/tcam_slice_spares.tsv
	@rm -rf $(HANDOFF_ECO_BAD) && mkdir -p $(HANDOFF_ECO_BAD)/mask $(HANDOFF_ECO_BAD)/spares
	@$(KLAYOUT_PYTHON) $(MASK_BAD)/make_bad.py --gds $(SLICE)/final.gds --out $(HANDOFF_ECO_BAD)/mask \
	  > $(HANDOFF_ECO_BAD)/mask/make_bad.log 2>&1 \
	  || { echo "$@: no mask cases"; cat $(HANDOFF_ECO_BAD)/mask/make_bad.log; exit 1; }
	@cases=$(HANDOFF_ECO_BAD)/mask/cases.tsv; \
	  [ "$$(grep -vc '^#' $$cases)" -eq $(MASK_CASES) ] || { echo "$@: $$cases holds no $(MASK_CASES) cases"; exit 1; }; \
	  status=0; \
	  while IFS="$$(printf '\t')" read -r name verdict line second; do \
	    case "$$name" in '#'*|'') continue ;; esac; \
	    log=$(HANDOFF_ECO_BAD)/mask/$$name.log; \
	    $(KLAYOUT_PYTHON) scripts/mask_compare.py --layers $(MASK_LAYERS) --labels reference $$name \
	      --threads $(THREADS) --out $(HANDOFF_ECO_BAD)/mask/$$name.tsv \
	      $(HANDOFF_ECO_BAD)/mask/reference.gds $(HANDOFF_ECO_BAD)/mask/$$name.gds > $$log 2>&1; \
	    result=$$?; \
	    if [ $$verdict = fail ] && [ $$result -eq 0 ]; then echo "$@: the mask case $$name passed"; status=1; \
	    elif [ $$verdict = pass ] && [ $$result -ne 0 ]; then echo "$@: the mask case $$name failed"; \
	      grep FAIL $$log | head -5; status=1; \
	    elif grep -Eq "$$line" $$log && { [ "$$second" = - ] || grep -Eq "$$second" $$log; }; then \
	      echo "$@: the mask case $$name must $$verdict and does:"; grep -E -m 1 "$$line" $$log | cut -c 1-160; \
	    else echo "$@: the mask case $$name gave $$verdict, but not with '$$line'"; status=1; fi; \
	  done < $$cases; \
	  exit $$status
	@python3 $(SPARE_USE_BAD)/make_bad.py --def $(SLICE)/final.def --used $(SPARE_USE_BAD)/used_spares.tsv \
	  --out $(HANDOFF_ECO_BAD)/spares > $(HANDOFF_ECO_BAD)/spares/make_bad.log 2>&1 \
	  || { echo "$@: no spare list cases"; cat $(HANDOFF_ECO_BAD)/spares/make_bad.log; exit 1; }
	@cases=$(HANDOFF_ECO_BAD)/spares/cases.tsv; \
	  [ "$$(grep -vc '^#' $$cases)" -eq $(SPARE_USE_CASES) ] \
	    || { echo "$@: $$cases holds no $(SPARE_USE_CASES) cases"; exit 1; }; \
	  status=0; \
	  while IFS="$$(printf '\t')" read -r name verdict def used line fault; do \
	    case "$$name" in '#'*|'') continue ;; esac; \
	    [ $$def = good ] && def=$(SLICE)/final.def || def=$(HANDOFF_ECO_BAD)/spares/$$def; \
	    log=$(HANDOFF_ECO_BAD)/spares/$$name.log; \
	    python3 scripts/spare_use_list.py --list $(HANDOFF)/tcam_slice/tcam_slice_spares.tsv \
	      --spares $(SLICE)/spares.tsv --used $(HANDOFF_ECO_BAD)/spares/$$used --def $$def \
	      --base-def $(SLICE)/final.def --labels $(HANDOFF_RELEASE) $(HANDOFF_ECO_RELEASE) \
	      --out $(HANDOFF_ECO_BAD)/spares/$$name.list.tsv > $$log 2>&1; \
	    result=$$?; \
	    if [ $$verdict = fail ] && [ $$result -eq 0 ]; then echo "$@: the spare case $$name passed"; status=1; \
	    elif [ $$verdict = pass ] && [ $$result -ne 0 ]; then echo "$@: the spare case $$name failed"; \
	      grep -A 3 FAIL $$log | head -8; status=1; \
	    elif grep -Eq "$$line" $$log && { [ "$$fault" = - ] || $(call spare_fault,$$line,$$fault,$$log) > $$log.fault; }; then \
	      echo "$@: the spare case $$name must $$verdict and does:"; grep -E -m 1 "$$line" $$log | cut -c 1-160; \
	      [ "$$fault" = - ] || head -n 1 $$log.fault; \
	    else echo "$@: the spare case $$name gave $$verdict, but not on '$$line' with '$$fault'"; status=1; fi; \
	  done < $$cases; \
	  exit $$status

# ----------------------------------------------------------------------------
# Stand-in
# ----------------------------------------------------------------------------
# Release 2.0's top as an ECO folder, with the used list of the spare cases
# and a GDS with one M3 bar more, so that the hand-off can be built before
# the ECO stage: make handoff-eco ECO_DIR=build/eco_standin_handoff
# HANDOFF_ECO=build/handoff_eco_standin
handoff-eco-standin: $(SLICE)/final.odb $(SLICE)/final.gds $(SLICE)/spares.tsv
	rm -rf $(HANDOFF_ECO_STANDIN) && mkdir -p $(HANDOFF_ECO_STANDIN)
	for file in final.odb final.def final.v final.slow.spef final.fast.spef final.typical.spef \
	    spares.tsv spare_regions.tsv scan_chains.txt; do \
	  ln -s $(abspath $(SLICE))/$$file $(HANDOFF_ECO_STANDIN)/$$file || exit 1; \
	done
	cp $(SPARE_USE_BAD)/used_spares.tsv $(HANDOFF_ECO_STANDIN)/
	$(KLAYOUT_PYTHON) $(MASK_BAD)/make_bad.py --gds $(SLICE)/final.gds --standin $(HANDOFF_ECO_STANDIN)/final.gds

# ----------------------------------------------------------------------------
# Flat timing of the ECO top
# ----------------------------------------------------------------------------
HANDOFF_ECO_FLAT := $(foreach run,$(FLAT_RUNS),$(HANDOFF_ECO)/flat_timing/flat_$(run).rpt)

$(HANDOFF_ECO_FLAT) &: $(BANK)/final.odb $(ECO_DIR)/final.odb scripts/flat_timing.tcl \
    $(sort $(wildcard constraints/tcam_slice_*.sdc))
	$(MAKE) --no-print-directory eco-flat-timing-runs
	@mkdir -p $(HANDOFF_ECO)/flat_timing
	cp $(foreach run,$(FLAT_RUNS),$(ECO_CHECK_TIMING)/flat_$(run).rpt) $(HANDOFF_ECO)/flat_timing/
