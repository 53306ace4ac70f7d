# ============================================================================
# eco.mk : release 2.1, the lock and status ECO on release 2.0's spare cells
# ============================================================================

# Release 2.0's sources stay as they are. The patches are applied to a copy,
# which is synthesised as the reference netlist and simulated by the bench,
# and the ECO stage rewires spare cells of release 2.0's routed top.
ECO          := build/tcam_slice_eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := rtl tb models tests/models design.json doc/interface.rst
ECO_SOURCES  := $(sort $(shell find $(ECO_COPIED) -type f 2>/dev/null))

.PHONY: eco-src eco-bench eco-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# design.json in the copy keeps the checkout's relative paths, for the bench
# script, and the one beside it counts from the project's root, for sign-off.
eco-src: $(ECO)/design.json

$(ECO)/src.sum: $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py FORCE
	$(stamp)

$(ECO)/design.json: $(ECO)/src.sum
	@[ -n "$(ECO_PATCHES)" ] || { echo "$@: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/doc
	cp -r rtl tb models design.json $(ECO_SRC)/
	cp -r tests/models $(ECO_SRC)/tests/
	cp doc/interface.rst $(ECO_SRC)/doc/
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

# The reference follows the copy's RTL alone, not its bench or datasheet
$(ECO)/synth.sum: $(ECO)/rtl.f $(SLICE_SDC) $(BANK)/tcam_bank_slow.lib tools/synth.tcl tools/tools.mk FORCE
	@cat $(filter-out FORCE,$^) $$(cat $(ECO)/rtl.f) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-synth: $(ECO)/synth/tcam_slice.v

$(ECO)/synth/tcam_slice.v: $(ECO)/synth.sum
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call synthesize,tcam_slice,$(ECO)/rtl.f,$(SLICE_SDC),$(ECO)/synth,$(SLICE_MACRO_LIBS),)

# ----------------------------------------------------------------------------
# ECO stage on release 2.0's routed top
# ----------------------------------------------------------------------------
# The plan maps the change onto spare cells of the APB area, the edits are
# checked against the reference netlist by simulation and made on the
# routed database, the touched nets are routed in a scratch session around
# every other wire held fixed, and their wiring is spliced into the edited
# DEF.
ECO_PLAN     := flow/tcam_slice_eco/spare_plan.toml
ECO_TCL      := $(SLICE_TCL) flow/tcam_slice/setup.tcl
ECO_ENV       = BUILD_DIR=$(ECO) ECO_START_DIR=$(SLICE) ECO_EDITS=$(ECO)/edits.tcl \
                FLOW_SDC=$(SLICE_SDC) FLOW_NETLIST=$(ECO)/synth/tcam_slice.v BANK_DIR=$(BANK)
ECO_LIBS      = $(EQ_LIBS) $(SLICE_MACRO_LIBS)

.PHONY: eco eco-edits eco-stage eco-pictures

eco: $(ECO)/final.gds $(ECO)/scan_chains.txt $(ECO)/spares.tsv $(ECO)/spare_regions.tsv eco-pictures eco-bad

$(ECO)/edits.sum: $(SLICE)/final.v $(SLICE)/final.def $(SLICE)/spares.tsv $(ECO)/synth/tcam_slice.v \
                  $(ECO_PLAN) scripts/eco_spares.py FORCE
	$(stamp)

eco-edits: $(ECO)/edits.tcl

$(ECO)/edits.tcl $(ECO)/used_spares.tsv &: $(ECO)/edits.sum
	@mkdir -p $(ECO)/reports
	python3 scripts/eco_spares.py --top tcam_slice --routed $(SLICE)/final.v --def $(SLICE)/final.def \
	  --reference $(ECO)/synth/tcam_slice.v --liberty $(ECO_LIBS) --spares $(SLICE)/spares.tsv \
	  --plan $(ECO_PLAN) --tcl $(ECO)/edits.tcl --used $(ECO)/used_spares.tsv \
	  --report $(ECO)/reports/spare_edits.rpt

$(ECO)/edit.sum: $(ECO)/edits.tcl $(SLICE)/final.odb flow/tcam_slice_eco/edit.tcl $(ECO_TCL) FORCE
	$(stamp)

$(ECO)/edit.def: $(ECO)/edit.sum
	$(ECO_ENV) $(call layout,flow/tcam_slice_eco/edit.tcl,$(ECO)/edit.log)
	@grep '^eco:' $(ECO)/edit.log

$(ECO)/route.sum: $(ECO)/edit.def flow/tcam_slice_eco/route.tcl $(ECO_TCL) FORCE
	$(stamp)

$(ECO)/route.def: $(ECO)/route.sum
	$(ECO_ENV) $(call layout,flow/tcam_slice_eco/route.tcl,$(ECO)/route.log)
	@grep -E '^route:|Number of violations' $(ECO)/route.log | tail -2
	@grep -q 'Number of violations = 0\.' $(ECO)/route.log || grep -q 'Number of violations = 0$$' $(ECO)/route.log \
	  || { echo "$@: the router left violations"; rm -f $@; exit 1; }

$(ECO)/splice.def: $(ECO)/route.def $(ECO)/edit.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --edited $(ECO)/edit.def --routed $(ECO)/route.def \
	  --touched $(ECO)/reports/touched_nets.txt --out $@

eco-stage: $(ECO)/final.odb

$(ECO)/final.sum: $(ECO)/splice.def flow/tcam_slice_eco/final.tcl flow/tcam_slice/timing.tcl $(ECO_TCL) FORCE
	$(stamp)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/final.sum
	$(ECO_ENV) $(call layout,flow/tcam_slice_eco/final.tcl,$(ECO)/final.log)
	TIMING_STAGE=final VIEW_CORNER=slow $(ECO_ENV) \
	  $(call layout,flow/tcam_slice/timing.tcl,$(ECO)/timing_final_slow.log)
	TIMING_STAGE=final VIEW_CORNER=fast $(ECO_ENV) \
	  $(call layout,flow/tcam_slice/timing.tcl,$(ECO)/timing_final_fast.log)

# The chains, the spare list and its regions are release 2.0's
$(ECO)/scan_chains.txt $(ECO)/spares.tsv $(ECO)/spare_regions.tsv: $(ECO)/%: $(SLICE)/%
	@mkdir -p $(@D)
	cp $< $@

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

# The routed view, and the used spares and touched nets over the placed
# cells: the whole die and the APB area's west end
eco-pictures: $(ECO)/final.png $(ECO)/eco_spares.png $(ECO)/eco_spares_west.png

$(ECO)/final.png: $(ECO)/final.odb flow/lib/picture.tcl
	$(call picture,$(ECO)/final.def,$(SLICE_LEFS) $(BANK_LEFS),$@,,routing,M8 M9 V7 V8)

# $(call eco_picture,PNG,AREA,RESOLUTION)
define eco_picture
	ECO_TOUCHED=$(ECO)/reports/touched_nets.txt ECO_USED=$(ECO)/used_spares.tsv ECO_PICTURE_AREA="$(2)" \
	PICTURE_DEF=$(ECO)/final.def PICTURE_LEFS="$(SLICE_LEFS) $(BANK_LEFS)" PICTURE_PNG=$(abspath $(1)) \
	PICTURE_RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
	$(PICTURE) $(PICTURE_FLAGS) flow/tcam_slice_eco/picture.tcl > $(1:.png=_picture.log) 2>&1 \
	  || { tail -20 $(1:.png=_picture.log); exit 1; }
endef

$(ECO)/eco_spares.png: $(ECO)/final.odb $(ECO)/used_spares.tsv flow/tcam_slice_eco/picture.tcl
	$(call eco_picture,$@,0 0 640 285.12,0.7)

$(ECO)/eco_spares_west.png: $(ECO)/final.odb $(ECO)/used_spares.tsv flow/tcam_slice_eco/picture.tcl
	$(call eco_picture,$@,0 0 130 155,0.15)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# The edit check must fail on a plan with a wrong decode, and the splice on
# a scratch DEF that lacks one touched net.
ECO_BAD     := build/eco_bad
ECO_BAD_NET := eco_control

.PHONY: eco-bad

eco-bad: $(ECO)/edits.tcl $(ECO)/route.def
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@sed -f tests/cases/eco_plan_bad/wrong_index.sed $(ECO_PLAN) > $(ECO_BAD)/plan.toml
	@if cmp -s $(ECO_BAD)/plan.toml $(ECO_PLAN); then echo "$@: the bad plan equals the plan"; exit 1; fi
	@python3 scripts/eco_spares.py --top tcam_slice --routed $(SLICE)/final.v --def $(SLICE)/final.def \
	  --reference $(ECO)/synth/tcam_slice.v --liberty $(ECO_LIBS) --spares $(SLICE)/spares.tsv \
	  --plan $(ECO_BAD)/plan.toml --tcl $(ECO_BAD)/edits.tcl --used $(ECO_BAD)/used.tsv \
	  --report $(ECO_BAD)/edits.rpt > $(ECO_BAD)/plan.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "$@: the bad plan passed"; exit 1; fi; \
	  grep -q '^FAIL differs  register u_apb_regs.apb_prdata' $(ECO_BAD)/plan.log \
	    || { echo "$@: the bad plan failed, but not on a response register"; tail -5 $(ECO_BAD)/plan.log; exit 1; }; \
	  echo "$@: the bad plan fails as it must:"; grep -m 1 '^FAIL differs' $(ECO_BAD)/plan.log
	@awk -v net='$(ECO_BAD_NET)' '$$1 == "-" && $$2 == net {skip = 1} !skip {print} skip && /;[[:space:]]*$$/ {skip = 0}' \
	  $(ECO)/route.def > $(ECO_BAD)/route.def
	@python3 scripts/eco_splice.py --edited $(ECO)/edit.def --routed $(ECO_BAD)/route.def \
	  --touched $(ECO)/reports/touched_nets.txt --out $(ECO_BAD)/splice.def > $(ECO_BAD)/splice.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "$@: the splice without $(ECO_BAD_NET) passed"; exit 1; fi; \
	  grep -q '$(ECO_BAD_NET): not in the scratch DEF' $(ECO_BAD)/splice.log \
	    || { echo "$@: the bad splice failed, but not on its missing net"; cat $(ECO_BAD)/splice.log; exit 1; }; \
	  echo "$@: the bad splice fails as it must:"; cat $(ECO_BAD)/splice.log
