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

$(ECO)/rtl.f: $(ECO)/design.json
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ECO)/synth.sum: $(ECO)/rtl.f $(ECO)/src.sum $(SLICE_SDC) $(BANK)/tcam_bank_slow.lib \
                  tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

eco-synth: $(ECO)/synth/tcam_slice.v

$(ECO)/synth/tcam_slice.v: $(ECO)/synth.sum
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call synthesize,tcam_slice,$(ECO)/rtl.f,$(SLICE_SDC),$(ECO)/synth,$(SLICE_MACRO_LIBS),)

# ----------------------------------------------------------------------------
# ECO stage on release 1.0's routed top
# ----------------------------------------------------------------------------
# The edits come from the routed netlist and both syntheses, and the stage
# makes them on the routed database, places the new cells in free sites,
# stitches the new registers into the chains, repairs the touched nets and
# routes them. An SMT solver proves the restructured cones.
ECO_SOLVER  ?= z3
ECO_ENV      = BUILD_DIR=$(ECO) ECO_START_DIR=$(SLICE) ECO_EDITS=$(ECO)/edits.tcl \
               FLOW_SDC=$(SLICE_SDC) FLOW_NETLIST=$(ECO)/synth/tcam_slice.v BANK_DIR=$(BANK)

.PHONY: eco eco-edits eco-stage eco-frozen eco-paths eco-pictures

eco: $(ECO)/final.gds eco-frozen eco-paths eco-pictures

eco-edits: $(ECO)/edits.tcl

$(ECO)/edits.sum: $(SLICE)/final.v $(SLICE)/synth/tcam_slice.v $(ECO)/synth/tcam_slice.v \
                  scripts/eco_netlist.py FORCE
	$(stamp)

$(ECO)/edits.tcl: $(ECO)/edits.sum
	python3 scripts/eco_netlist.py --top tcam_slice --routed $(SLICE)/final.v \
	  --routed-synth $(SLICE)/synth/tcam_slice.v --synth $(ECO)/synth/tcam_slice.v \
	  --solver $(ECO_SOLVER) --liberty $(EQ_LIBS) $(SLICE_MACRO_LIBS) \
	  --tcl $@ --report $(ECO)/edits.rpt
	@head -12 $(ECO)/edits.rpt

eco-stage: $(ECO)/final.odb

$(ECO)/eco_route.sum: $(ECO)/edits.tcl $(SLICE)/final.odb $(SLICE)/scan_chains.txt \
                      flow/tcam_slice_eco/eco.tcl $(SLICE_TCL) FORCE
	$(stamp)

$(ECO)/eco_route.odb $(ECO)/scan_chains.txt &: $(ECO)/eco_route.sum
	$(ECO_ENV) $(call layout,flow/tcam_slice_eco/eco.tcl,$(ECO)/eco_route.log)
	@cat $(ECO)/reports/eco_route.rpt

# Repair of the touched nets on the routed ECO's extracted wires
$(ECO)/final.sum: $(ECO)/eco_route.odb flow/tcam_slice_eco/eco_fix.tcl flow/tcam_slice/timing.tcl \
                  $(SLICE_TCL) FORCE
	$(stamp)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/final.sum
	$(ECO_ENV) $(call layout,flow/tcam_slice_eco/eco_fix.tcl,$(ECO)/eco_fix.log)
	@cat $(ECO)/reports/eco.rpt
	TIMING_STAGE=final VIEW_CORNER=slow $(ECO_ENV) \
	  $(call layout,flow/tcam_slice/timing.tcl,$(ECO)/timing_final_slow.log)
	TIMING_STAGE=final VIEW_CORNER=fast $(ECO_ENV) \
	  $(call layout,flow/tcam_slice/timing.tcl,$(ECO)/timing_final_fast.log)

# The touched paths of both tops at both corners, for the run record
eco-paths: $(ECO)/final.odb
	@mkdir -p $(ECO)/paths
	for corner in slow fast; do \
	  for level in release:$(SLICE) eco:$(ECO); do \
	    PATHS_STAGE=final VIEW_CORNER=$$corner PATHS_RADIUS=30 \
	    PATHS_REPORT=$(ECO)/paths/$${level%%:*}_$$corner.rpt \
	    BUILD_DIR=$${level#*:} BANK_DIR=$(BANK) FLOW_SDC=$(SLICE_SDC) \
	      $(call layout,flow/tcam_slice_eco/paths.tcl,$(ECO)/paths/$${level%%:*}_$$corner.log) || exit 1; \
	  done; \
	done
	@paste $(ECO)/paths/release_slow.rpt $(ECO)/paths/eco_slow.rpt | head -11

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------
$(ECO)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BANK_CELL_LEFS) $(SLICE_LEFS) --reference-dir $(ECO)

$(ECO)/final.gds: $(ECO)/final.def $(ECO)/klayout.lyt $(BANK)/final.gds
	GDS_ALLOW_EMPTY='fakeram.*' $(GDS_MERGE) -rd design_name=tcam_slice \
	  -rd in_def=$(ECO)/final.def -rd in_files="$(BANK_CELL_GDS) $(BANK)/final.gds" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }
	@if grep -q '^\[ERROR\]' $(ECO)/gds.log; then grep '^\[ERROR\]' $(ECO)/gds.log | head; rm -f $@; exit 1; fi

eco-pictures: $(ECO)/final.png

$(ECO)/final.png: $(ECO)/final.odb flow/lib/picture.tcl
	$(call picture,$(ECO)/final.def,$(SLICE_LEFS) $(BANK_LEFS),$@,,routing,M8 M9 V7 V8)

# The placed view with the ECO's cells marked
ECO_PICTURE_GROUPS := 0 {release 1.1 ECO cells} {eco_* clkbuf_eco_* u_error_log.* u_broadcast.op_log* u_apb_regs.command_raw*}

eco-pictures: $(ECO)/eco_cells.png

$(ECO)/eco_cells.png: $(ECO)/final.odb flow/lib/picture.tcl
	PICTURE_GROUPS='$(ECO_PICTURE_GROUPS)' PICTURE_PINS='$(SLICE_PICTURE_PINS)' PICTURE_LABELS='$(SLICE_PICTURE_LABELS)' \
	PICTURE_MARGIN=70 PICTURE_TEXT_SIZE=16 \
	$(call picture,$(ECO)/final.def,$(SLICE_LEFS) $(BANK_LEFS),$@,,,,0.8)

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------
# The ECO's sign-off configuration includes the exceptions of its frozen
# table, generated from the stage's record and kept in the checkout.
ECO_FROZEN := signoff/tcam_slice_eco.frozen.toml

eco-frozen: $(ECO)/frozen.toml
	@if cmp -s $< $(ECO_FROZEN); then echo "frozen table unchanged"; \
	  else cp $< $(ECO_FROZEN); echo "frozen table rewritten: commit $(ECO_FROZEN)"; fi

$(ECO)/frozen.toml: $(ECO)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start $(SLICE)/final.def $(ECO)/reports/eco_cells.rpt > $@
