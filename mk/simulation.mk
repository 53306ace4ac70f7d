# ============================================================================
# simulation.mk : scan shift and reset-state simulation of the netlists
# ============================================================================

# The targets simulate the netlists that are present and build none, so the
# layout is never started from here. A missing netlist or chain file fails.
SIM_DIR           := build/sim
SIM_BANK_NETLIST  ?= build/tcam_bank/final.v
SIM_SLICE_NETLIST ?= build/tcam_slice/final.v
SIM_BANK_CHAINS   ?= build/tcam_bank/scan_chains.txt
SIM_SLICE_CHAINS  ?= build/tcam_slice/scan_chains.txt

SIM_CELLS         := $(SIM_DIR)/cells/asap7.v
SIM_BANK_MODELS   := models/fakeram_256x128.sv models/fakeram_32x46.sv
SIM_SLICE_MODELS  := models/fakeram_256x64.sv $(SIM_BANK_MODELS)

.PHONY: simulation-checks scan-shift-bank scan-shift-slice reset-state

simulation-checks: scan-shift-bank scan-shift-slice reset-state

# $(call sim_need,FILES)
define sim_need
	@for file in $(1); do \
	  [ -f $$file ] || { echo "$@: $$file is missing"; exit 1; }; \
	done
endef

# Register clock to output in the cell models, in ns
SIM_CLOCK_TO_Q := 0.05

$(SIM_CELLS): scripts/sim_cells.py $(SIM_CELL_MODELS)
	@mkdir -p $(@D)
	python3 scripts/sim_cells.py --clock-to-q $(SIM_CLOCK_TO_Q) --output $@ $(SIM_CELL_MODELS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# $(call scan_shift,RUN_DIR,DUT_SOURCES,DEFINES): one run that must pass
define scan_shift
	@$(call simulate_gates,scan_shift_tb,$(SIM_CELLS) $(2) tb/gate/scan_shift_tb.sv,$(1)/sim.log,$(1),$(3)); \
	  status=$$?; grep -E '^(shifting|chain|SCAN) ' $(1)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/sim.log \
	    || { echo "$@: the scan shift failed, see $(1)/sim.log"; exit 1; }
endef

# $(call scan_shift_bad,RUN_DIR,DUT_SOURCES,DEFINES,CHAINS): one run on a
# netlist from break_chains.py, which must fail on chains 2 and 5 alone
define scan_shift_bad
	@$(call simulate_gates,scan_shift_tb,$(SIM_CELLS) $(2) tb/gate/scan_shift_tb.sv,$(1)/sim.log,$(1),$(3)); \
	  if [ $$? -eq 0 ]; then echo "$@: the bad case passed"; exit 1; fi; \
	  grep -E '^chain (2|5) ' $(1)/sim.log; \
	  grep -Eq '^chain 2  length [0-9]+ .* FAIL$$' $(1)/sim.log \
	    && grep -Eq '^chain 5  no match.* FAIL$$' $(1)/sim.log \
	    && grep -q 'SCAN FAIL  2 of $(4) chains' $(1)/sim.log \
	    || { echo "$@: the bad case did not fail as it must"; tail -5 $(1)/sim.log; exit 1; }; \
	  echo "$@: the bad case fails as it must"
endef

BREAK_CHAINS := python3 tests/cases/scan_shift_bad/break_chains.py

scan-shift-bank: $(SIM_CELLS)
	$(call sim_need,$(SIM_BANK_NETLIST) $(SIM_BANK_CHAINS))
	@mkdir -p $(SIM_DIR)/scan_bank $(SIM_DIR)/scan_bank_bad
	@echo "scan-shift-bank: $(SIM_BANK_NETLIST)"
	python3 scripts/scan_chains.py --output $(SIM_DIR)/scan_bank/scan_chains.svh \
	  --flops $(SIM_DIR)/scan_bank/scan_flops.svh $(SIM_BANK_CHAINS) > $(SIM_DIR)/scan_bank/chains.log
	$(call scan_shift,$(SIM_DIR)/scan_bank,$(SIM_BANK_MODELS) $(SIM_BANK_NETLIST),)
	$(BREAK_CHAINS) $(SIM_BANK_NETLIST) $(SIM_BANK_CHAINS) $(SIM_DIR)/scan_bank_bad/tcam_bank.v
	@cp $(SIM_DIR)/scan_bank/scan_*.svh $(SIM_DIR)/scan_bank_bad/
	$(call scan_shift_bad,$(SIM_DIR)/scan_bank_bad,$(SIM_BANK_MODELS) $(SIM_DIR)/scan_bank_bad/tcam_bank.v,,8)

scan-shift-slice: $(SIM_CELLS)
	$(call sim_need,$(SIM_SLICE_NETLIST) $(SIM_BANK_NETLIST) $(SIM_SLICE_CHAINS) $(SIM_BANK_CHAINS))
	@mkdir -p $(SIM_DIR)/scan_slice $(SIM_DIR)/scan_slice_bad
	@echo "scan-shift-slice: $(SIM_SLICE_NETLIST) with $(SIM_BANK_NETLIST)"
	python3 scripts/scan_chains.py --output $(SIM_DIR)/scan_slice/scan_chains.svh \
	  --flops $(SIM_DIR)/scan_slice/scan_flops.svh --block 'u_bank*=$(SIM_BANK_CHAINS)' \
	  $(SIM_SLICE_CHAINS) > $(SIM_DIR)/scan_slice/chains.log
	$(call scan_shift,$(SIM_DIR)/scan_slice,$(SIM_SLICE_MODELS) $(SIM_BANK_NETLIST) $(SIM_SLICE_NETLIST),SCAN_SLICE)
	$(BREAK_CHAINS) $(SIM_SLICE_NETLIST) $(SIM_SLICE_CHAINS) $(SIM_DIR)/scan_slice_bad/tcam_slice.v
	@cp $(SIM_DIR)/scan_slice/scan_*.svh $(SIM_DIR)/scan_slice_bad/
	$(call scan_shift_bad,$(SIM_DIR)/scan_slice_bad,\
	  $(SIM_SLICE_MODELS) $(SIM_BANK_NETLIST) $(SIM_DIR)/scan_slice_bad/tcam_slice.v,SCAN_SLICE,9)

# ----------------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------------
SIM_TABLE := ^(output|res_|rsp_|hv_|apb_)
# The core period of the design description, in ns
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')

# $(call reset_state,RUN_DIR,TOP,SOURCES): one run that must pass
define reset_state
	@mkdir -p $(1)
	@$(call simulate_gates,$(2),$(SIM_CELLS) $(3) tb/gate/$(2).sv,$(1)/sim.log,,CORE_PERIOD_NS=$(CORE_PERIOD_NS)); \
	  status=$$?; grep -E '$(SIM_TABLE)|^scan_out|RESET' $(1)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET PASS' $(1)/sim.log \
	    || { echo "$@: the reset state failed, see $(1)/sim.log"; exit 1; }
endef

# $(call reset_state_bad,RUN_DIR,TOP,SOURCES,PORT): one run that must fail
# with PORT unknown
define reset_state_bad
	@mkdir -p $(1)
	@$(call simulate_gates,$(2),$(SIM_CELLS) $(3) tb/gate/$(2).sv,$(1)/sim.log,,CORE_PERIOD_NS=$(CORE_PERIOD_NS)); \
	  if [ $$? -eq 0 ]; then echo "$@: the bad case passed"; exit 1; fi; \
	  grep -Eq '^$(4) +[0-9]+ +[1-9]' $(1)/sim.log && grep -q 'RESET FAIL' $(1)/sim.log \
	    || { echo "$@: the bad case did not fail as it must"; tail -5 $(1)/sim.log; exit 1; }; \
	  grep -E '^$(4) ' $(1)/sim.log; \
	  echo "$@: the bad case fails as it must"
endef

# The slice's netlist with the bank's, then the bank alone and the RTL. The
# bad case puts a bank model whose hit is never reset into both benches.
SIM_SLICE_GATES := $(SIM_SLICE_MODELS) $(SIM_BANK_NETLIST) $(SIM_SLICE_NETLIST)
SIM_BANK_GATES  := $(SIM_BANK_MODELS) $(SIM_BANK_NETLIST)
SIM_RTL         := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
                   $(sort $(wildcard rtl/top/*.sv))
SIM_BAD_BANK    := tests/cases/reset_state_bad/tcam_bank_unknown_hit.sv

reset-state: $(SIM_CELLS)
	$(call sim_need,$(SIM_SLICE_NETLIST) $(SIM_BANK_NETLIST))
	@echo "reset-state: $(SIM_SLICE_NETLIST) with $(SIM_BANK_NETLIST)"
	$(call reset_state,$(SIM_DIR)/reset_slice,reset_state_tb,$(SIM_SLICE_GATES))
	@echo "reset-state: $(SIM_BANK_NETLIST) alone"
	$(call reset_state,$(SIM_DIR)/reset_bank,reset_state_bank_tb,$(SIM_BANK_GATES))
	@echo "reset-state: RTL"
	$(call reset_state,$(SIM_DIR)/reset_rtl,reset_state_tb,$(SIM_SLICE_MODELS) $(SIM_RTL))
	$(call reset_state_bad,$(SIM_DIR)/reset_slice_bad,reset_state_tb,\
	  models/fakeram_256x64.sv $(SIM_BAD_BANK) $(SIM_SLICE_NETLIST),res_hit)
	$(call reset_state_bad,$(SIM_DIR)/reset_bank_bad,reset_state_bank_tb,$(SIM_BAD_BANK),rsp_hit)
