# ============================================================================
# eco_checks.mk : project checks of the release 2.1 top
# ============================================================================

# The ECO top is checked as release 2.0's top is, from the files that the
# ECO stage leaves in ECO_DIR, with release 2.0's banks, and its results go
# to folders of their own. The bank is release 2.0's, so its runs and the bad
# cases of the shared scripts are left to release 2.0's targets. The targets
# start no synthesis or layout, and a missing input fails.
ECO_DIR           ?= build/tcam_slice_eco
ECO_CHECK_SIM     := build/sim_eco
ECO_CHECK_TIMING  := build/timing_eco
ECO_CHECK_NETLIST  = $(ECO_DIR)/final.v
ECO_CHECK_CHAINS   = $(ECO_DIR)/scan_chains.txt
ECO_CHECK_TOP_IR  ?= build/signoff/tcam_slice_eco/ir
ECO_CHECK_TARGETS := eco-scan-shift eco-reset-state-gates eco-reset-state-rtl eco-flat-timing \
                     eco-check-layout check-spares-eco eco-drop-sum

.PHONY: eco-checks eco-reset-state eco-flat-timing-runs $(ECO_CHECK_TARGETS)

# Every part runs even when an earlier one fails
eco-checks:
	@status=0; \
	  for target in $(ECO_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || { echo "eco-checks: $$target failed"; status=1; }; \
	  done; \
	  exit $$status

# $(call eco_check_need,FILES)
define eco_check_need
	@for file in $(1); do \
	  [ -f $$file ] || { echo "$@: $$file is missing"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The ECO keeps every chain in order and length, so its chain file must be
# release 2.0's own.
eco-scan-shift: $(SIM_CELLS)
	$(call eco_check_need,$(ECO_CHECK_NETLIST) $(SIM_BANK_NETLIST) $(ECO_CHECK_CHAINS) $(SIM_BANK_CHAINS))
	@mkdir -p $(ECO_CHECK_SIM)/scan_slice
	@echo "eco-scan-shift: $(ECO_CHECK_NETLIST) with $(SIM_BANK_NETLIST)"
	python3 scripts/scan_chains.py --output $(ECO_CHECK_SIM)/scan_slice/scan_chains.svh \
	  --flops $(ECO_CHECK_SIM)/scan_slice/scan_flops.svh --block 'u_bank*=$(SIM_BANK_CHAINS)' \
	  $(ECO_CHECK_CHAINS) > $(ECO_CHECK_SIM)/scan_slice/chains.log
	$(call scan_shift,$(ECO_CHECK_SIM)/scan_slice,\
	  $(SIM_SLICE_MODELS) $(SIM_BANK_NETLIST) $(ECO_CHECK_NETLIST),SCAN_SLICE)
	@grep -q '^SCAN PASS  9 of 9 chains' $(ECO_CHECK_SIM)/scan_slice/sim.log \
	  || { echo "$@: the shift did not pass all nine chains"; exit 1; }
	@cmp -s $(ECO_CHECK_CHAINS) $(SLICE)/scan_chains.txt \
	  || { echo "$@: $(ECO_CHECK_CHAINS) differs from $(SLICE)/scan_chains.txt"; exit 1; }
	@echo "eco-scan-shift: the chains are release 2.0's"

# ----------------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------------
# The bench is the patched copy's, which expects release 2.1's registers, so
# reset_state of simulation.mk, which reads tb/gate, is not used. The RTL
# run takes the copy's files in the order of its design description, whose
# paths count from the project's root.
ECO_CHECK_BENCH  = $(ECO_SRC)/tb/gate/reset_state_tb.sv
ECO_CHECK_DESIGN = $(ECO)/design.json
ECO_CHECK_MODELS = $(addprefix $(ECO_SRC)/,$(SIM_SLICE_MODELS))
ECO_CHECK_RTL    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(ECO_CHECK_DESIGN) 2>/dev/null)

# $(call eco_check_reset,RUN_DIR,SOURCES): one run that must pass
define eco_check_reset
	@mkdir -p $(1)
	@$(call simulate_gates,reset_state_tb,$(SIM_CELLS) $(2) $(ECO_CHECK_BENCH),$(1)/sim.log,,); \
	  status=$$?; grep -E '$(SIM_TABLE)|^scan_out|RESET' $(1)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET PASS' $(1)/sim.log \
	    || { echo "$@: the reset state failed, see $(1)/sim.log"; exit 1; }
endef

eco-reset-state: eco-reset-state-gates eco-reset-state-rtl

eco-reset-state-gates: $(SIM_CELLS)
	$(call eco_check_need,$(ECO_CHECK_NETLIST) $(SIM_BANK_NETLIST) $(ECO_CHECK_BENCH))
	@echo "eco-reset-state: $(ECO_CHECK_NETLIST) with $(SIM_BANK_NETLIST), bench $(ECO_CHECK_BENCH)"
	$(call eco_check_reset,$(ECO_CHECK_SIM)/reset_slice,\
	  $(SIM_SLICE_MODELS) $(SIM_BANK_NETLIST) $(ECO_CHECK_NETLIST))

eco-reset-state-rtl: $(SIM_CELLS)
	$(call eco_check_need,$(ECO_CHECK_DESIGN) $(ECO_CHECK_BENCH) $(ECO_CHECK_MODELS))
	@[ -n "$(strip $(ECO_CHECK_RTL))" ] \
	  || { echo "$@: $(ECO_CHECK_DESIGN) does not read or lists no RTL"; exit 1; }
	$(call eco_check_need,$(ECO_CHECK_RTL))
	@echo "eco-reset-state: RTL of the patched copy, bench $(ECO_CHECK_BENCH)"
	$(call eco_check_reset,$(ECO_CHECK_SIM)/reset_rtl,$(ECO_CHECK_MODELS) $(ECO_CHECK_RTL))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The runs of flat-timing-runs, in a make of their own because the report
# rule's folder is fixed when timing.mk is read.
eco-flat-timing: eco-flat-timing-runs
	@cat $(foreach run,$(FLAT_RUNS),$(ECO_CHECK_TIMING)/flat_$(run).sum)

eco-flat-timing-runs:
	$(call eco_check_need,$(ECO_CHECK_NETLIST) $(ECO_DIR)/final.slow.spef $(ECO_DIR)/final.fast.spef)
	@$(MAKE) --no-print-directory flat-timing-runs TIMING_DIR=$(ECO_CHECK_TIMING) \
	  FLAT_TOP_NETLIST=$(ECO_CHECK_NETLIST) FLAT_TOP_PARASITICS=$(ECO_DIR)/final

# ----------------------------------------------------------------------------
# Routed-layout targets
# ----------------------------------------------------------------------------
# The ECO stage edits release 2.0's routed top and writes no floorplan of
# its own, so the check reads release 2.0's floorplan DEF beside the ECO's
# final DEF and chain file, linked into a folder of the check's own.
ECO_CHECK_LAYOUT := $(ECO_CHECK_TIMING)/layout/tcam_slice_eco

eco-check-layout: TIMING_DIR := $(ECO_CHECK_TIMING)
eco-check-layout: export CHECK_BLOCK_CHAINS = $(BANK)/scan_chains.txt
eco-check-layout:
	$(call eco_check_need,$(SLICE)/floorplan.def $(ECO_DIR)/final.def $(ECO_CHECK_CHAINS))
	@rm -rf $(ECO_CHECK_LAYOUT) && mkdir -p $(ECO_CHECK_LAYOUT)
	@ln -s $(abspath $(SLICE)/floorplan.def) $(ECO_CHECK_LAYOUT)/floorplan.def
	@ln -s $(abspath $(ECO_DIR)/final.def) $(ECO_CHECK_LAYOUT)/final.def
	@ln -s $(abspath $(ECO_CHECK_CHAINS)) $(ECO_CHECK_LAYOUT)/scan_chains.txt
	$(call check_layout,tcam_slice,$(ECO_CHECK_LAYOUT),$(SLICE_LEFS) $(BANK_LEFS),final)

# ----------------------------------------------------------------------------
# Static drop across levels
# ----------------------------------------------------------------------------
eco-drop-sum:
	python3 scripts/drop_sum.py --top-ir $(ECO_CHECK_TOP_IR) --bank-report $(DROP_BANK_REPORT)
