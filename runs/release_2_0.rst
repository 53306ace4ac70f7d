.. ===========================================================================
.. release_2_0.rst : record of release 2.0, the new base with spare cells
.. ===========================================================================

=====================================
Release 2.0: spare cells and margins
=====================================

Release 2.0 is a new base layout of both levels, all masks: release 1.1's
error log folded into the RTL, spare-cell groups in every logic region of
both levels, the thin margins of release 1.0 worked at their causes, and
timing views that carry the sign-off OCV. This record gives the causes
read on the earlier layouts, the attempts that decided the flow, and the
figures before and after. Run names are those of ``runs/index.rst``.

1 Causes read on releases 1.0 and 1.1
=====================================

Each margin was read on release 1.0's routed layouts (runs S12, S13, F06)
and release 1.1's (S17, F08) before the first change.

* Hold inside the bank, flat (+2.1 ps): the worst paths are scan stitches,
  a bare wire from one flop's QN to the next flop's SI
  (``rank_q[4]`` to ``bpt_map_q[20]`` in channel 4), whose capturing flop
  sits on a leaf 22 ps later than the launching one. The bank's own repair
  left it at +2.1 ps in the flow and +2.9 ps at sign-off, and the parent's
  flat timing takes a few picoseconds more.
* Port-register skew of the top (36.6 ps): the result registers in the east
  column were clocked 36 ps after the mean arrival that the port budgets
  count from; the top's post-route stage had no port-register repair,
  which the bank's has.
* Clock skew of the top (51 / 120 ps): in release 1.1 the log's registers
  stood behind a gate and leaf buffer of the ECO's own, 36 ps after the
  rest (run E03).
* Static drop of the top (VDD 1.15%): the worst node is the north station
  band's top rail at x = 317 um. The band held 7,051 cells in 5.13 um, of
  which 4,804 were hold buffers on the header-vector inputs (about 7.5 a
  bit), whose input budget counts from the mean arrival and whose station
  registers need some 60 ps of hold at the fast corner through OCV alone.
  The kit's delay cells were barred with the smallest gates, so hold repair
  built chains of BUFx2.
* Setup of the top (release 1.1, +20.3 ps): the ECO's log behind its own
  leaf buffer; release 1.0's +35.5 ps is the aim.

2 Attempts
==========

Each attempt below was judged at the stage named, and each fix went into
the next run with its reason. Figures are the flow's own, slow corner
setup and fast corner hold, unless a sign-off run is named.

2.1 Spare cells against the tree builder (bank)
-----------------------------------------------

* Spare groups held in place (FIRM) through clock tree synthesis: the tree
  builder took the fixed cells for blockages and moved its first levels
  away from the clock pin: 15 levels and 560 to 620 ps of insertion delay,
  against 8 levels and 281 to 334 ps in release 1.0. On the same placement
  the tree came out at 281 to 301 ps with the spare cells lifted. Global
  routing also overflowed by 53 tracks (limit 50), the tightest spot in
  channel 2 beside its mouth, where the first group stood.
  Fix: every spare cell is lifted for the tree and set back after it; the
  spare flops, which the tree balances with the rest, are only placed for
  it (282 to 340 ps, as release 1.0). A channel's first group stands 10 um
  back from its mouth (overflow 15).
* Spare flops off the tree, each pair on a leaf buffer of its own fed from
  the ungated tree: the leaf buffers' input wires loaded a level-4 tree net
  up to a 114 ps edge, the ingress registers came 70 ps late at detailed
  route, and the post-route repair that sped them up took 37 ps from input
  paths that carried hold buffers (-35.6 ps). Fix: the spare flops stay on
  the tree, as above.
* The post-route port-register repair moved an ingress register that was
  30 ps late onto an earlier leaf, which left its input path at -18 ps.
  Fix: a register stays where a move would leave less than 15 ps of setup
  on its input or output paths, a tree buffer keeps its size where a larger
  one would do that, and the bank repairs only registers past 35 ps of the
  41.7 ps limit.

2.2 The APB area and the west margin (top)
------------------------------------------

* An exclusive fence for the APB clock's logic at the west end of the
  south band, beside its pins, as the plan's floorplan has it: the core
  reset synchronizer, pushed out of the fence, left ``rst_n`` at -60.9 ps
  at placement; with the synchronizer's corner left free, global routing
  overflowed by 67 tracks (limit 50) where the 151-bit command and the
  readback word leave the band for the command core on the spine, and the
  fence cost the core clock's trunk 30 to 57 ps at the tree.
* The west margin's rows cut out, to keep logic out of it: the tree's
  trunk from the clock pin then ran along the south band and up the east
  column, 680 to 1,016 ps against 396 to 736 ps with the rows.
  Fix: the rows stay, with a soft blockage for the placer.
* An inclusive region for the APB logic on the spine: global placement
  pushed the other cells out of it, the broadcast data registers spread
  from x = 0.9 to 419 um and y = 3.5 to 285 um (125 to 156 um on the spine
  in release 1.0), and the clock stage read -105.8 ps.
  Fix: no placement region for the APB logic. The APB area is where the
  APB clock's logic stands, the spine, the south band beside the APB pins
  and the west margin between them, and overlaps the core regions there:
  a cell belongs to the region of its own clock that holds it.

2.3 Hold and setup
------------------

* With the kit's delay cells freed for hold repair alone, the header-vector
  inputs took four delay cells a bit, but the routed tree moved the station
  registers, and their paths kept up to 43 ps more hold than they needed,
  paid at the slow corner, where the delay cells are three times slower:
  the top's worst setup was +10.5 ps on ``hv_in[295]``.
  Fix: a post-route step removes a hold buffer, or makes it a smaller delay
  cell, on a path under 60 ps of setup that keeps 12 ps of hold without it
  (on the top's routed database: 204 removed, 453 made smaller, setup from
  +13.8 to +61.5 ps, hold unchanged).
* After the scan tails were moved (section 2.4), the same trim left the top
  at +33.1 ps on ``key_data[96]``; trimming every path under 90 ps of setup
  took it to -5.2 ps, because removing one hold buffer loaded its driver's
  other paths, and hold repair then added delay cells after it. On the
  same routed database (before routing again): trim under 60 ps, +26.8
  ps; under 90 ps, +5.5 ps; under 90 ps with a removed buffer put back
  where its driver loses setup, +26.8 ps, now on ``rst_n`` through three
  hold buffers inside the reset synchronizer's module, which the trim did
  not reach by name; with those reached, +58.0 ps.
  Fix: the guard and the hierarchical names, and the top trims paths under
  90 ps of setup.
* Scan stitches in the bank: every SI pin under 12 ps of hold at the fast
  corner gets a delay cell in front of it in the post-route stage.

2.4 Scan chains
---------------

* Each bank's chain 0 holds 494 flops and the others 493, so the top's
  chain 0, through four banks, was 4 flops longer than the rest with even
  shares at the top (2,261 to 2,265). Fix: the top sets each chain's share
  counting the flops it passes in the banks (2,261 to 2,262).
* Dealing the shares at the end of the walk, and then the south band's
  spare flops west of the scan outputs, left three chains ending 25 um or
  more from their scan outputs. Fix: a smaller share joins the rounds
  later, at the heads, and those spare flops join the heads beside the
  scan inputs.

3 Release run
=============

Commit adf9eec was cloned afresh with an empty build folder and run as
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (2,253 s). The flow's own
figures, the sign-off verdicts and the project checks were these.

* Bank: flow +43.0 ps setup, +11.7 ps hold; ``SIGNOFF PASS tcam_bank: 28
  passed`` (run S20): setup +39.5 ps, hold +9.9 ps, port registers within
  24.7 ps of the mean, clock skew 99.9 ps, drop 0.73%, 20,312 placed cells.
  The layout equals S18's, which wrote the bank's record.
* Top: flow +33.8 ps setup, +8.7 ps hold, a port register 35.0 ps early;
  ``SIGNOFF PASS tcam_slice: 29 passed`` (run S21): setup +45.1 ps, hold
  +7.9 ps, port-register skew 35.4 ps, clock skew 63.7 ps, insertion 792
  ps, drop 1.07% / 0.83% (VDD at the north band above the column gap),
  502.3 mW, 23,316 placed cells, mutants 100% and 100%.
* Scan shift: 8 of 8 chains of the bank and 9 of 9 of the top; reset
  state: outputs known and as defined at both levels; layout targets and
  the spare check of both levels: pass, with every bad case failing as it
  must; drop summed over both levels: VDD 1.04%, VSS 0.83%.
* Flat timing (F10), functional mode at the slow corner: setup +15.0 ps,
  hold +31.4 ps, and 107 of the top's port registers beyond 41.7 ps of the
  mean arrival of both levels' registers (801.4 ps): the south station's
  output registers, the core reset synchronizer and two spare flops, 42 to
  51 ps early. The target stopped there, so the other three flat runs did
  not run. ``make signoff`` exited with 2.

The same flow one commit earlier (S19, F09) gave the top a tree with a
mean register arrival of 742 ps at the clock stage against 837 ps here,
port registers within 28.0 ps (39.6 ps flat) and flat setup +28.0 ps.
Balancing the chains through the banks moved the top's scan wiring, the
placement with it and the tree with that; the post-route repair moved 286
port registers between leaves that were all early and could not bring the
south station's back to the mean. A fix at the cause would delay the south
station's branch of the tree as a whole (a buffer ahead of its leaves, or a
tree balanced with the station's registers as a group of their own); the
attempts on it follow in section 4. Release 2.0 is therefore not signed
off.

4 Attempts on the flat port registers
=====================================

Each attempt below rebuilt the top from the first clean run's commit in a
build folder of its own and ran flat timing's first run (functional mode,
slow corner), where that run failed.

* P25: the top's port-register repair moves only registers past 30 ps of
  the mean, since the release run's repair had moved 286 of them on the
  detailed route's wires. The detailed route already clocked the south
  station 31 ps early, so the repair was not the cause: flat port
  registers 48.9 ps, flat setup +13.2 ps.
* P26: as P25, and a leaf that clocks port registers alone (spare flops
  aside) and clocks them early on average, by 15 ps or more, gets a BUFx4
  ahead of its own buffer (``port_skew_repair`` in ``flow/lib/clock.tcl``,
  enabled by ``leaf_early_limit``). Ten of the south station's leaves were
  delayed; flat port registers 46.0 ps, flat setup +15.6 ps. Four
  registers remain beyond 41.7 ps: the core reset synchronizer's two
  flops, 44.7 ps early on a leaf they share with other registers, and two
  spare flops that head a scan chain beside the scan inputs and so count
  as port registers of ``scan_in``, 46.0 ps early.

* Fix (b21909a): as P26, with a leaf delayed where port registers are
  most of its non-spare registers, which takes in the reset synchronizer's
  leaf, and no chain starting at a spare flop. Its flow read the top's port
  registers within 16.6 ps of the mean after eight delayed leaves and no
  move, and flat timing's first run 39.6 ps, with setup +36.7 ps.

5 Release run
=============

Commit 843d26c was cloned afresh with an empty build folder and run as
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: exit 0 in 2,342 s.

* ``SIGNOFF PASS tcam_bank: 28 passed`` (run S22), the same layout as S18
  and S20: setup +39.5 ps, hold +9.9 ps, port registers within 24.7 ps of
  the mean, clock skew 99.9 ps, drop 0.73%, 118.3 mW, 20,312 placed cells.
* ``SIGNOFF PASS tcam_slice: 29 passed`` (run S23): setup +51.3 ps, hold
  +9.0 ps, port-register skew 19.3 ps, clock skew 64.7 ps, insertion 759
  ps, drop VDD 0.999% / VSS 0.780%, 501.7 mW, 23,112 placed cells, 6,102
  synthesized, mutants 100% and 100%, SLVT 11.9%.
* Flat timing (F11): setup +36.7 ps, hold +9.8 ps at the fast corner in
  both modes, port registers within 39.6 ps (slow) and 23.9 ps (fast) of
  the mean.
* Scan shift 8 of 8 chains (bank) and 9 of 9 (top); reset state known and
  as defined at both levels; layout targets and the spare check of both
  levels passed, every bad case failing as it must; drop summed over both
  levels VDD 1.04%, VSS 0.83%.
* The run renewed ``runs/signoff.csv``. Release bars: ``signoff run
  signoff/tcam_bank.toml --release``: SIGNOFF PASS, 29 passed (R04);
  ``signoff/tcam_slice.toml --release``: SIGNOFF PASS, 30 passed (R05). ``make handoff``:
  exit 0 in 77 s, release 2.0's views with the spare lists, the stage slack and the hop cost; view check 160 figures, largest difference 0.91 ps; pin table equal to release 1.1's reference (1,613 pins); every bad case failing as it must.

The top's clock skew (64.7 ps) misses its aim of 60 ps: the broadcast
station's registers behind their clock gate arrive at 804 ps against 740
ps for the earliest, which the tree builder balances coarsely; S19 read 41
ps on another placement of the same flow.
