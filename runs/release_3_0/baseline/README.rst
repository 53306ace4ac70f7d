Baseline reports at 769.23 ps (run B01)
=======================================

The reports in this folder are generated files, kept as the baseline of
release 3.0's closure (``runs/release_3_0.rst``, section 1). They time
release 2.1's placed and routed levels, as its release run built them, with
the functional sign-off constraints at 769.23 ps:

* ``*_slow.rpt`` and ``*_fast.rpt`` of each level: setup at the slow corner
  and hold at the fast one, for every endpoint class (register D pins, SRAM
  and bank pins, clock-gate enables, output ports) by pipeline cycle, written
  by ``flow/handoff/endpoint_slack.tcl`` with ``flow/lib/endpoints.tcl`` and
  the level's ``stages.tsv``. ``bank_place`` and ``top20_place`` are the
  placed databases (release 2.0's top, whose placement release 2.1 kept),
  timed with ideal clocks on estimated wires; ``bank_final`` and
  ``top21_final`` are the routed bank and release 2.1's routed top on their
  extracted wires.
* ``flat_func_slow.rpt`` and ``flat_func_fast.rpt``: flat timing of release
  2.1's routed top with four copies of the routed bank, written by
  ``scripts/flat_timing.tcl``.
