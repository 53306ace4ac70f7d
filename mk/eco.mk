# ============================================================================
# eco.mk : release 1.1, the error-log ECO of the routed top
# ============================================================================

# Release 1.0's sources stay as they are. The ECO's patches are applied to a
# copy, which is synthesised as the ECO's reference netlist and simulated by
# the testbench, and the ECO stage edits release 1.0's routed top.
ECO          := build/tcam_slice_eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := eco/error_log_rtl.patch $(wildcard eco/error_log_tb.patch)
ECO_COPIED   := rtl tb models tests/models design.json
ECO_SOURCES  := $(sort $(shell find $(ECO_COPIED) -type f 2>/dev/null))

.PHONY: eco-src eco-bench eco-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# design.json in the copy keeps the checkout's relative paths, for the bench
# script, and the one beside it counts from the project's root, for sign-off.
eco-src: $(ECO)/design.json

$(ECO)/src.sum: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	$(stamp)

$(ECO)/design.json: $(ECO)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb models design.json $(ECO_SRC)/
	cp -r tests/models $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# Every bench run on the patched copy
eco-bench: $(ECO)/design.json
	BENCH_OUT=$(abspath $(ECO)/tb) sh $(ECO_SRC)/tb/run_bench.sh

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------
ECO_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/design.json 2>/dev/null)

$(ECO)/rtl.f: $(ECO)/design.json
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ECO)/synth.sum: $(ECO)/rtl.f $(ECO)/src.sum $(SLICE_SDC) $(BANK)/tcam_bank_slow.lib \
                  tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

eco-synth: $(ECO)/synth/tcam_slice.v

$(ECO)/synth/tcam_slice.v: $(ECO)/synth.sum
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call synthesize,tcam_slice,$(ECO)/rtl.f,$(SLICE_SDC),$(ECO)/synth,$(SLICE_MACRO_LIBS),)
