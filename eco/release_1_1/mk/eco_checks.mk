# ============================================================================
# eco_checks.mk : project checks of the release 1.1 top
# ============================================================================

# The ECO top is checked as release 1.0's top is, from the files that the
# ECO stage leaves in its own folder, and its results go to folders of their
# own. The bank is release 1.0's, so its runs and the bad cases are left to
# release 1.0's targets. The targets start no synthesis or layout, and a
# missing input fails.
ECO_SIM_DIR    := build/sim_eco
ECO_TIMING_DIR := build/timing_eco
ECO_NETLIST    := $(ECO)/final.v
ECO_CHAINS     := $(ECO)/scan_chains.txt
ECO_DESIGN     := $(ECO)/design.json
ECO_TOP_IR     := build/signoff/tcam_slice_eco/ir
ECO_CHECKS     := eco-scan-shift eco-reset-state eco-flat-timing eco-check-layout eco-drop-sum

.PHONY: eco-checks eco-flat-timing-runs $(ECO_CHECKS)

# Every part runs even when an earlier one fails
eco-checks:
	@status=0; \
	  for target in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || { echo "eco-checks: $$target failed"; status=1; }; \
	  done; \
	  exit $$status

# $(call eco_need,FILES)
define eco_need
	@for file in $(1); do \
	  [ -f $$file ] || { echo "$@: $$file is missing"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
eco-scan-shift: $(SIM_CELLS)
	$(call eco_need,$(ECO_NETLIST) $(SIM_BANK_NETLIST) $(ECO_CHAINS) $(SIM_BANK_CHAINS))
	@mkdir -p $(ECO_SIM_DIR)/scan_slice
	@echo "eco-scan-shift: $(ECO_NETLIST) with $(SIM_BANK_NETLIST)"
	python3 scripts/scan_chains.py --output $(ECO_SIM_DIR)/scan_slice/scan_chains.svh \
	  --flops $(ECO_SIM_DIR)/scan_slice/scan_flops.svh --block 'u_bank*=$(SIM_BANK_CHAINS)' \
	  $(ECO_CHAINS) > $(ECO_SIM_DIR)/scan_slice/chains.log
	$(call scan_shift,$(ECO_SIM_DIR)/scan_slice,$(SIM_SLICE_MODELS) $(SIM_BANK_NETLIST) $(ECO_NETLIST),SCAN_SLICE)

# ----------------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------------
# The RTL run takes the patched copy's files in the order of its design
# description, whose paths count from the project's root.
ECO_SIM_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                $(ECO_DESIGN) 2>/dev/null)

eco-reset-state: $(SIM_CELLS)
	$(call eco_need,$(ECO_NETLIST) $(SIM_BANK_NETLIST) $(ECO_DESIGN))
	@[ -n "$(strip $(ECO_SIM_RTL))" ] || { echo "$@: $(ECO_DESIGN) does not read or lists no RTL"; exit 1; }
	$(call eco_need,$(ECO_SIM_RTL))
	@echo "eco-reset-state: $(ECO_NETLIST) with $(SIM_BANK_NETLIST)"
	$(call reset_state,$(ECO_SIM_DIR)/reset_slice,reset_state_tb,$(SIM_SLICE_MODELS) $(SIM_BANK_NETLIST) $(ECO_NETLIST))
	@echo "eco-reset-state: RTL of the patched copy"
	$(call reset_state,$(ECO_SIM_DIR)/reset_rtl,reset_state_tb,$(SIM_SLICE_MODELS) $(ECO_SIM_RTL))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The runs of flat-timing-runs, in a make of their own because the report
# rule's folder is fixed when timing.mk is read.
eco-flat-timing: eco-flat-timing-runs
	@cat $(foreach run,$(FLAT_RUNS),$(ECO_TIMING_DIR)/flat_$(run).sum)

eco-flat-timing-runs:
	@$(MAKE) --no-print-directory flat-timing-runs TIMING_DIR=$(ECO_TIMING_DIR) \
	  FLAT_TOP_NETLIST=$(ECO_NETLIST) FLAT_TOP_PARASITICS=$(ECO)/final

# ----------------------------------------------------------------------------
# Routed-layout targets
# ----------------------------------------------------------------------------
# The ECO stage edits release 1.0's routed top and writes no floorplan of
# its own, so the check reads release 1.0's floorplan DEF beside the ECO's
# final DEF and chain file, linked into a folder of the check's own.
ECO_LAYOUT := $(ECO_TIMING_DIR)/layout/tcam_slice_eco

eco-check-layout: TIMING_DIR := $(ECO_TIMING_DIR)
eco-check-layout:
	$(call eco_need,$(SLICE)/floorplan.def $(ECO)/final.def $(ECO_CHAINS))
	@rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)
	@ln -s $(abspath $(SLICE)/floorplan.def) $(ECO_LAYOUT)/floorplan.def
	@ln -s $(abspath $(ECO)/final.def) $(ECO_LAYOUT)/final.def
	@ln -s $(abspath $(ECO_CHAINS)) $(ECO_LAYOUT)/scan_chains.txt
	$(call check_layout,tcam_slice,$(ECO_LAYOUT),$(SLICE_LEFS) $(BANK_LEFS),final)

# ----------------------------------------------------------------------------
# Static drop across levels
# ----------------------------------------------------------------------------
eco-drop-sum:
	python3 scripts/drop_sum.py --top-ir $(ECO_TOP_IR) --bank-report $(DROP_BANK_REPORT)
