# ============================================================================
# Makefile : synthesis and layout of tcam_bank and tcam_slice
# ============================================================================

include tools/tools.mk

BANK       := build/tcam_bank
SLICE      := build/tcam_slice

BANK_RTL   ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
SLICE_RTL  ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BANK_SDC   ?= constraints/tcam_bank_flow.sdc
SLICE_SDC  ?= constraints/tcam_slice_flow.sdc

LIB_TCL    := $(sort $(wildcard flow/lib/*.tcl))
BANK_TCL   := flow/tcam_bank/setup.tcl $(LIB_TCL)
SLICE_TCL  := flow/tcam_slice/setup.tcl $(LIB_TCL)

BANK_MACRO_LIBS  := $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_32x46.lib
SLICE_MACRO_LIBS := $(ASAP7_LIB)/fakeram_256x64.lib $(BANK)/tcam_bank_slow.lib
BANK_LEFS        := $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_32x46.lef
SLICE_LEFS       := $(ASAP7)/lef/fakeram_256x64.lef $(BANK)/tcam_bank.lef

export FLOW_THREADS := $(THREADS)

.PHONY: all bank slice bank-synth bank-floorplan bank-place bank-grt bank-clock bank-abstract \
        bank-pictures bank-eco slice-synth slice-floorplan slice-place slice-clock \
        slice-pictures slice-eco \
        ci ci-flow ci-eqcheck ci-floorplan-check ci-early-bank ci-early-slice \
        check-floorplan clean FORCE

all: bank slice
bank: bank-grt bank-abstract bank-pictures
slice: slice-place slice-pictures

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp is rewritten only when the text of its inputs changes, so a
# file that is touched but not changed rebuilds nothing after it.
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define file_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# tcam_bank
# ----------------------------------------------------------------------------
bank-synth:     $(BANK)/synth/tcam_bank.v
bank-floorplan: $(BANK)/floorplan.odb
bank-place:     $(BANK)/place.odb
bank-grt:       $(BANK)/route.odb
bank-clock:     $(BANK)/clock.odb
bank-abstract:  $(BANK)/tcam_bank.lef $(BANK)/tcam_bank_slow.lib $(BANK)/tcam_bank_typical.lib \
                $(BANK)/tcam_bank_fast.lib
bank-pictures:  $(BANK)/place.png $(BANK)/congestion.png

BANK_ENV = BUILD_DIR=$(BANK) FLOW_SDC=$(BANK_SDC) FLOW_NETLIST=$(BANK)/synth/tcam_bank.v

$(BANK)/rtl.f: FORCE
	$(call file_list,$(BANK_RTL))

$(BANK)/synth.sum: $(BANK)/rtl.f $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(BANK)/synth/tcam_bank.v: $(BANK)/synth.sum
	rm -rf $(BANK)/synth && mkdir -p $(BANK)/synth
	$(call synthesize,tcam_bank,$(BANK)/rtl.f,$(BANK_SDC),$(BANK)/synth,$(BANK_MACRO_LIBS),)

$(BANK)/floorplan.sum: $(BANK)/synth/tcam_bank.v $(BANK_SDC) flow/tcam_bank/floorplan.tcl $(BANK_TCL) FORCE
	$(stamp)

$(BANK)/floorplan.odb: $(BANK)/floorplan.sum
	$(BANK_ENV) $(call layout,flow/tcam_bank/floorplan.tcl,$(BANK)/floorplan.log)

$(BANK)/place.sum: $(BANK)/floorplan.odb flow/tcam_bank/place.tcl $(BANK_TCL) FORCE
	$(stamp)

$(BANK)/place.odb: $(BANK)/place.sum
	$(BANK_ENV) $(call layout,flow/tcam_bank/place.tcl,$(BANK)/place.log)

$(BANK)/route.sum: $(BANK)/place.odb flow/tcam_bank/route.tcl $(BANK_TCL) FORCE
	$(stamp)

$(BANK)/route.odb: $(BANK)/route.sum
	$(BANK_ENV) $(call layout,flow/tcam_bank/route.tcl,$(BANK)/route.log)

$(BANK)/clock.sum: $(BANK)/place.odb flow/tcam_bank/clock.tcl $(BANK_TCL) FORCE
	$(stamp)

$(BANK)/clock.odb: $(BANK)/clock.sum
	$(BANK_ENV) $(call layout,flow/tcam_bank/clock.tcl,$(BANK)/clock.log)

$(BANK)/abstract.sum: $(BANK)/place.odb flow/tcam_bank/abstract.tcl $(BANK_TCL) FORCE
	$(stamp)

$(BANK)/tcam_bank.lef $(BANK)/tcam_bank_slow.lib &: $(BANK)/abstract.sum
	VIEW_CORNER=slow $(BANK_ENV) $(call layout,flow/tcam_bank/abstract.tcl,$(BANK)/abstract_slow.log)

$(BANK)/tcam_bank_%.lib: $(BANK)/abstract.sum
	VIEW_CORNER=$* $(BANK_ENV) $(call layout,flow/tcam_bank/abstract.tcl,$(BANK)/abstract_$*.log)

# ----------------------------------------------------------------------------
# tcam_slice
# ----------------------------------------------------------------------------
slice-synth:     $(SLICE)/synth/tcam_slice.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-place:     $(SLICE)/place.odb
slice-clock:     $(SLICE)/clock.odb
slice-pictures:  $(SLICE)/place.png

SLICE_ENV = BUILD_DIR=$(SLICE) FLOW_SDC=$(SLICE_SDC) FLOW_NETLIST=$(SLICE)/synth/tcam_slice.v \
            BANK_DIR=$(BANK)

$(SLICE)/rtl.f: FORCE
	$(call file_list,$(SLICE_RTL))

$(SLICE)/synth.sum: $(SLICE)/rtl.f $(SLICE_RTL) $(SLICE_SDC) $(BANK)/tcam_bank_slow.lib \
                    tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(SLICE)/synth/tcam_slice.v: $(SLICE)/synth.sum
	rm -rf $(SLICE)/synth && mkdir -p $(SLICE)/synth
	$(call synthesize,tcam_slice,$(SLICE)/rtl.f,$(SLICE_SDC),$(SLICE)/synth,$(SLICE_MACRO_LIBS),)

$(SLICE)/floorplan.sum: $(SLICE)/synth/tcam_slice.v $(SLICE_SDC) $(BANK)/tcam_bank.lef \
                        flow/tcam_slice/floorplan.tcl $(SLICE_TCL) FORCE
	$(stamp)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sum
	$(SLICE_ENV) $(call layout,flow/tcam_slice/floorplan.tcl,$(SLICE)/floorplan.log)

$(SLICE)/place.sum: $(SLICE)/floorplan.odb flow/tcam_slice/place.tcl $(SLICE_TCL) FORCE
	$(stamp)

$(SLICE)/place.odb: $(SLICE)/place.sum
	$(SLICE_ENV) $(call layout,flow/tcam_slice/place.tcl,$(SLICE)/place.log)

$(SLICE)/clock.sum: $(SLICE)/place.odb flow/tcam_slice/clock.tcl $(SLICE_TCL) FORCE
	$(stamp)

$(SLICE)/clock.odb: $(SLICE)/clock.sum
	$(SLICE_ENV) $(call layout,flow/tcam_slice/clock.tcl,$(SLICE)/clock.log)

# An ECO is applied by hand to a stage: make bank-eco ECO_SCRIPT=FILE [ECO_FROM=STAGE]
ECO_FROM ?= clock

bank-eco: $(BANK)/$(ECO_FROM).odb
	ECO_FROM=$(ECO_FROM) ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) $(BANK_ENV) \
	  $(call layout,flow/tcam_bank/eco.tcl,$(BANK)/eco.log)

slice-eco: $(SLICE)/$(ECO_FROM).odb
	ECO_FROM=$(ECO_FROM) ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) $(SLICE_ENV) \
	  $(call layout,flow/tcam_slice/eco.tcl,$(SLICE)/eco.log)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# $(call picture,DEF,LEFS,PNG,HEATMAP)
define picture
	PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_PNG=$(abspath $(3)) PICTURE_HEATMAP="$(4)" \
	PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	$(PICTURE) $(PICTURE_FLAGS) flow/lib/picture.tcl > $(3:.png=_picture.log) 2>&1 \
	  || { tail -20 $(3:.png=_picture.log); exit 1; }
endef

$(BANK)/place.png: $(BANK)/place.odb flow/lib/picture.tcl
	$(call picture,$(BANK)/place.def,$(BANK_LEFS),$@,)

$(BANK)/congestion.png: $(BANK)/route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BANK)/reports/congestion.rpt $(BANK)/route.def $@ $(BANK_LEFS)

$(SLICE)/place.png: $(SLICE)/place.odb flow/lib/picture.tcl
	$(call picture,$(SLICE)/place.def,$(SLICE_LEFS) $(BANK_LEFS),$@,)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each layout stage checks its constraints (no unconstrained endpoint, no
# name that matches nothing), its macros and its supplies before it writes
# its database, so ci-flow fails on the first such fault.
ci:
	bash scripts/ci_checks.sh

ci-flow: $(BANK)/place.odb

ci-floorplan-check: $(BANK)/place.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_LEVELS=bank

CHECK_LEVELS ?= bank slice

check-floorplan:
	@for level in $(CHECK_LEVELS); do \
	  case $$level in \
	    bank)  dir=$(BANK);  block=tcam_bank;  lefs="$(BANK_LEFS)" ;; \
	    slice) dir=$(SLICE); block=tcam_slice; lefs="$(SLICE_LEFS) $(BANK_LEFS)" ;; \
	  esac; \
	  CHECK_BLOCK=$$block CHECK_DIR=$$dir CHECK_LEFS="$$lefs" \
	    $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $$dir/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $$dir/check_floorplan.log; tail -1 $$dir/check_floorplan.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@CHECK_BLOCK=tcam_bank CHECK_DIR=tests/cases/check_floorplan_bad CHECK_LEFS="$(BANK_LEFS)" \
	  $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > $(BANK)/check_floorplan_bad.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "check-floorplan: the bad case passed"; exit 1; fi; \
	  grep -q '^FAIL ' $(BANK)/check_floorplan_bad.log \
	    || { echo "check-floorplan: the bad case did not run"; tail -5 $(BANK)/check_floorplan_bad.log; exit 1; }; \
	  echo "check-floorplan: the bad case fails as it must"

# Sign-off's early checks (constraints and taps) on each placed level
ci-early-bank: $(BANK)/place.odb
	signoff run signoff/tcam_bank.toml --early $(BANK)/place.def

ci-early-slice: $(SLICE)/place.odb bank-abstract
	signoff run signoff/tcam_slice.toml --early $(SLICE)/place.def

ci-eqcheck: $(BANK)/place.odb
	$(call equivalence,tcam_bank,$(BANK)/rtl.f,$(BANK)/place.v,$(BANK)/synth/stages,$(BANK)/eqcheck,$(BANK_MACRO_LIBS),clk)

clean:
	rm -rf $(BANK) $(SLICE)

FORCE:
