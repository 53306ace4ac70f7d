.. ===========================================================================
.. integration.rst : placing, feeding and connecting the slice in a chip
.. ===========================================================================

=====================================
Haleakala-TCAM integration datasheet
=====================================

1 Block
=======

1.1 Outline and edges
---------------------

``tcam_slice`` is a hard block of 639.954 x 285.120 um (182,464 um2) in
ASAP7. It holds four copies of the rule bank ``tcam_bank`` and two action
SRAMs, routes its signals on M1 to M7 and carries its supply meshes on M8
and M9 over the whole outline. Its pins assume the parser to the west, the
consumer to the east, the ingress pipeline to the north and the traffic
manager to the south.

The edges are given in the following table, from the final DEF of run
``S13``. Layers, pitches and the
position of each group are given in the Haleakala-TCAM pin plan, section 1.

===== ===== ============================================ ==================
Edge  Pins  Groups                                       Neighbour
===== ===== ============================================ ==================
North 640   ``hv_in``                                    ingress pipeline
South 752   ``hv_out``, and at the west end the clocks,  traffic manager,
            resets, APB port and scan ports              chip control
West  137   ``key_*``                                    parser
East  84    ``res_*``                                    consumer
===== ===== ============================================ ==================

2 Supply
========

2.1 Rails
---------

The slice has one supply domain with the rails VDD and VSS. Timing is
signed off at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF,
0.77 V, 0 C), and power and static drop are analysed at the typical corner
(TT, 0.7 V).

2.2 Meshes
----------

The top meshes are given in the following table (run ``S13``). Positions
are strap centres from the south-west corner.

===== ========== ====== ======== ============ =========== =========== ==============
Layer Direction  Width  Spacing  Pitch a rail First VDD   First VSS   Straps
===== ========== ====== ======== ============ =========== =========== ==============
M8    horizontal 1.6 um 2.4 um   8 um         y = 8.045   y = 4.045   35 VDD, 36 VSS
M9    vertical   3.0 um 1.0 um   8 um         x = 5.0 um  x = 9.0 um  80 VDD, 79 VSS
===== ========== ====== ======== ============ =========== =========== ==============

The M8 straps stand symmetric about the spine's centre line (y = 144.045
um), so they cross the mirrored lower banks where they cross the upper
ones, over the pieces of the banks' M5 straps that the banks' abstract
gives as supply pins. Every M9 strap runs the full height of the outline
and is a supply pin of the hand-off LEF. Vias join M9 to M8 at every crossing of the same rail, and
via stacks join M8 to the M5 straps of the top and of the four banks.

2.3 Feed
--------

The drop analysis feeds the slice from micro-bumps over the whole outline
(Haleakala-TCAM design specification, section 6.4). The chip must feed the
M9 straps at least as densely, because the drop figures of section 2.5 rest
on this pattern, and a flip-chip array at 100 to 150 um cannot hold the
top's share. The pattern is given in the following table (run ``S13``).

=================== =====================================================
Item                Value
=================== =====================================================
Pad                 16 um
Array               square, 30 um pitch, 21 columns by 10 rows, 210 bumps
Rails               checkerboard, 105 VDD and 105 VSS, VDD at the
                    south-west bump
First bump centre   (19.977, 7.560) um
Connection          every M9 strap of the bump's rail under its pad, two
                    straps a bump
=================== =====================================================

The pattern is an assumption until the chip's bump map is known. The
analysis holds each bump at the full rail voltage, so the chip's own drop up
to the bumps is not part of the shares in section 2.5.

2.4 Current
-----------

The current of each rail follows from the power of the workload run at
0.7 V. The figures are given in the following table. All of them are
estimates (section 7).

======================================= ========== ===== =================
Load                                    Power      Run   Current a rail
======================================= ========== ===== =================
``tcam_slice``, the four banks included 542.8 mW   S31   775 mA
``tcam_bank``, each                     128.0 mW   S30   183 mA
One bump of the pattern in section 2.3                   7.4 mA
======================================= ========== ===== =================

2.5 Drop
--------

Static drop is limited to 2% per rail over both levels, shared as 1.2% in
the top and 0.8% in each bank (8.4 mV and 5.6 mV at 0.7 V). The figures
measured against these shares are given in the following table. They are
estimates.

=============================== ====== =============== ========
Where                           Share  VDD / VSS       Run
=============================== ====== =============== ========
Bank                            0.8%   0.60% / 0.51%   S30
Top, at the banks' supply nodes 1.2%   0.342% / 0.327% S31
Top, at its own cells           1.2%   0.98% / 0.85%   S31
Bank cells, both levels summed  2.0%   0.938% / 0.836% S30, S31
=============================== ====== =============== ========

The top's worst VDD point lies in the north station band at (317.3, 284.3)
um, 0.22 points inside its share, and its worst VSS point at the east action
SRAM at (629.3, 114.3) um (run S31). The sum over both levels is measured by
``make drop-sum``.

3 Clocks
========

3.1 Insertion delay
-------------------

The slice takes ``clk`` at 1.3 GHz (769.23 ps) and ``apb_pclk`` at 100
MHz, which are asynchronous to each other, and both clocks run at 100 MHz in
scan shift (Haleakala-TCAM interface datasheet, section 5.1). ``clk`` enters
at the south-west corner. Each bank's clock pin is fed by a repeater chain
of its own from the root buffer. The top's register tree waits behind delay
buffers for the latest bank, and each bank pin is brought to the top's mean
register arrival less the bank's own latency on the routed tree. The
registers of both levels therefore share one mean arrival, and the chip sees
a single insertion delay at the ``clk`` pin. In flat timing of both levels
(run F14) the banks lie within 11 ps of the top's registers. The
``apb_pclk`` tree is local to the APB region.

The mean clock arrival at the port registers of each clock, as the
sign-off command measures it, is given in the following table (runs S31 for
the top and S30 for the bank, release 3.0). The top's figure of ``clk``
includes the bank's own, since the banks' registers share the top's mean
arrival.

============ ============== ========== ========== ========== ===================
Clock        Level          SS         TT         FF         Skew at SS
============ ============== ========== ========== ========== ===================
``clk``      ``tcam_slice`` 663.0 ps   496.9 ps   401.5 ps   41.2 ps
``apb_pclk`` ``tcam_slice`` 425.2 ps   320.1 ps   260.0 ps   in the top's figure
``clk``      ``tcam_bank``  367.6 ps   269.2 ps   213.7 ps   38.1 ps
============ ============== ========== ========== ========== ===================

3.2 Port budgets
----------------

Every input and output delay of the slice counts from the mean clock
arrival at the port registers of its own clock. The chip's tree must
therefore treat the ``clk`` pin as a sink with the latency above (663.0 ps
at the slow corner, run S31), so that the parser's and the consumer's
registers are clocked at the same mean arrival. The port registers of
``clk`` lie within 19.6 ps of that mean at the slow corner (run S31),
against 38.5 ps, 5% of the period. The budgets, drivers and loads of every
port are given in the Haleakala-TCAM timing budgets, section 2 for the
functional mode and section 4 for scan shift. Each budget is the part of
the period left to the chip's side of the path.

4 Resets
========

Both resets are active low, asserted asynchronously and released through
two-flop reset synchronizers inside the slice, so the chip may drive them
without regard to either clock. Either reset may be asserted alone, and
neither runs an earlier command again (Haleakala-TCAM interface datasheet,
section 5.2).
Both clocks must run for the whole low time of either reset.

The minimum low times are given in the following table (Haleakala-TCAM
interface datasheet, section 5.3).

=============== ======================================= =================
Reset           Minimum low time                        At nominal clocks
=============== ======================================= =================
``rst_n``       four ``apb_pclk`` and four ``clk``      43.4 ns
                periods
``apb_presetn`` two ``apb_pclk`` and four ``clk``       23.4 ns
                periods
=============== ======================================= =================

At power-up the sequence is the following.

1. Start both clocks, and hold both resets low for at least their minimum
   times.
2. Release the resets, in either order.
3. Keys offered at the first four ``clk`` edges at which ``rst_n`` is
   sampled high are ignored. Every key from the fifth edge on returns its
   result.
4. ``apb_pready`` stays low until the APB reset synchronizer has released,
   two ``apb_pclk`` edges after ``apb_presetn`` rises. A transfer started
   at once is held until then and completes normally.
5. Software polls STATUS until CORE_RESET reads 0, because CMD and CONTROL
   writes are refused while it is 1. It then loads the tables, sets the
   bank enables and writes 1 to CONTROL to lock them.

The SRAM contents are undefined after power-up and are kept through both
resets. After a core reset every bank is disabled, so every key returns a
miss with the miss action 0 until the tables are loaded and enabled.

5 Scan
======

Every register is a scan flop except the stages of the synchronizers and
the reset synchronizers. Chains never mix clocks. Chains 0 to 7 are on
``clk`` and run through the top's own flops, then through banks 0 to 3 in
that order, and last through the south header-vector station. Chain 8 holds
the APB domain on ``apb_pclk``. In shift, ``scan_en`` and ``scan_mode`` are
held at 1 and both clocks run at 100 MHz. ``scan_mode`` also makes each
reset synchronizer follow its reset pin, so the resets are controlled from
the pins. In functional operation both must be 0.

The chains of release 3.0 are given in the following table, as measured by
the scan shift simulation (``make simulation-checks``) of run A13's build.

======= ===================================== ============ ====== ==========
Chain   Ports                                 Clock        Flops  Output
======= ===================================== ============ ====== ==========
0 to 3  ``scan_in[k]`` to ``scan_out[k]``     ``clk``      2,262  true
4 to 7  ``scan_in[k]`` to ``scan_out[k]``     ``clk``      2,261  inverted
8       ``scan_in[8]`` to ``scan_out[8]``     ``apb_pclk`` 449    inverted
======= ===================================== ============ ====== ==========

Each scan flop passes its bit on inverted, so a chain of odd length returns
its pattern inverted. The longest chain takes 2,262 shift cycles, 22.62 us
at 100 MHz. The bank's share of each chain, from the same simulation, is
given in the following table.

======= ====== ==========
Chain   Flops  Output
======= ====== ==========
0       494    true
1 to 7  493    inverted
======= ====== ==========

The two status synchronizers, which carry the error log's flags into the
APB domain, are ordinary two-flop synchronizers without reset
(``tcam_sync2`` with its reset tied inactive) and lie outside the chains.
Chain 8 therefore captures no asynchronous value in scan capture, unlike
release 2.1's (section 11.2).

The chains of the earlier releases follow, as the record of those parts.
Release 1.0's chains are given in the following table, as measured by the
scan shift simulation of run ``S13``.

======= ===================================== ============ ====== ==========
Chain   Ports                                 Clock        Flops  Output
======= ===================================== ============ ====== ==========
0       ``scan_in[0]`` to ``scan_out[0]``     ``clk``      2,196  true
1 to 4  ``scan_in[k]`` to ``scan_out[k]``     ``clk``      2,195  inverted
5 to 7  ``scan_in[k]`` to ``scan_out[k]``     ``clk``      2,191  inverted
8       ``scan_in[8]`` to ``scan_out[8]``     ``apb_pclk`` 351    inverted
======= ===================================== ============ ====== ==========

In release 1.0 the longest chain takes 2,196 shift cycles, 21.96 us at 100
MHz, and each bank's share of chains 0 to 7 is 484 or 483 flops.
``scan_out[8]`` is unknown after reset in functional mode, because chain 8
ends at a register without reset. It is a test output, and no control
output is unknown.

Release 1.1 adds the error log's 52 registers and ``op_log`` to chains 0
to 7, six or seven each, and ``command_raw`` to chain 8. Its chains are
given in the following table, as measured by the scan shift simulation of
the ECO's top (``make eco-scan-shift``).

======= ===================================== ============ ====== ==========
Chain   Ports                                 Clock        Flops  Output
======= ===================================== ============ ====== ==========
0 to 4  ``scan_in[k]`` to ``scan_out[k]``     ``clk``      2,202  true
5       ``scan_in[5]`` to ``scan_out[5]``     ``clk``      2,198  true
6 to 7  ``scan_in[k]`` to ``scan_out[k]``     ``clk``      2,197  inverted
8       ``scan_in[8]`` to ``scan_out[8]``     ``apb_pclk`` 352    true
======= ===================================== ============ ====== ==========

Release 2.0 holds the log in its RTL and a spare-flop pair in every spare
group (section 10): those of the core regions sit in chains 0 to 7, those
of the APB area in chain 8. The top sets each chain's share of its own
flops so that whole chains, counting the flops they pass in the banks
(494 in each bank's chain 0, 493 in the others), end within one flop of
each other. Its chains are given in the following table, as measured by
the scan shift simulation of the release run (S23).

======= ===================================== ============ ====== ==========
Chain   Ports                                 Clock        Flops  Output
======= ===================================== ============ ====== ==========
0 to 3  ``scan_in[k]`` to ``scan_out[k]``     ``clk``      2,262  true
4 to 7  ``scan_in[k]`` to ``scan_out[k]``     ``clk``      2,261  inverted
8       ``scan_in[8]`` to ``scan_out[8]``     ``apb_pclk`` 448    true
======= ===================================== ============ ====== ==========

In release 2.0 the longest chain takes 2,262 shift cycles, 22.62 us at 100
MHz. Release 2.1 keeps release 2.0's chains (section 11.2).

6 Latency
=========

The latencies are given in the following table, in ``clk`` cycles.

========================== ==================
Path                       Latency
========================== ==================
``key_*`` to ``res_*``     14 cycles, fixed
``hv_in`` to ``hv_out``    exactly 2 cycles
========================== ==================

Neither path has a handshake or back-pressure. A result carries the tag of
its key, and it is paired with the header vector of its packet by the fixed
latencies alone. A key offered in cycle ``n`` returns in cycle ``n + 14``,
and a header vector offered in cycle ``m`` leaves in cycle ``m + 2``.

7 Estimates
===========

The following figures are estimates and must be read as such.

* Every timing figure that rests on the SRAMs. The kit gives typical views
  only, so the SRAM arcs carry a 10% derate at every corner (Haleakala-TCAM
  timing budgets, section 1).
* The SRAM read power at 1.3 GHz, taken from the specification: 2.17 mW
  for ``fakeram_256x128``, 1.30 mW for ``fakeram_256x64`` and 0.542 mW for
  ``fakeram_32x46``.
* The power figures and currents of section 2.4.
* The drop figures of section 2.5, and the bump pattern of section 2.3 on
  which they rest.

8 Hand-off files
================

``make handoff`` writes the views of the bank into
``build/handoff/tcam_bank/`` and those of the top into
``build/handoff/tcam_slice/``. Their contents are given in the following
table.

================================= ===============================================
Item                              Contents
================================= ===============================================
Database and DEF                  the final database and DEF of the level
GDS                               the bank's GDS, and the top's merged with the
                                  bank's
LEF abstract                      supply pins on M5 for the bank and on M9 for
                                  the top
Liberty                           slow, typical and fast
Verilog netlist                   with and without the physical-only cells
SPEF                              one file at each corner
SDC                               ``func`` and ``shift``, each standing alone
                                  in one file
Pin table                         the position, layer and direction of every pin
Spare-cell list                   every spare cell with its region, group,
                                  master, clock, place and orientation
Stage slack                       the worst setup slack of each register stage,
                                  by logic region (section 10)
Endpoint slack                    the worst setup slack of each endpoint class,
                                  by pipeline cycle (section 10.2)
Flat timing reports               both modes at the slow and the fast corner
Manifest                          the size and checksum of every file, and the
                                  commit it was built from
================================= ===============================================

Each file is named after its level, for example ``tcam_slice_slow.lib``,
``tcam_slice_func.sdc``, ``tcam_slice_physical.v`` and
``tcam_slice_pins.csv``, ``tcam_slice_spares.tsv``,
``tcam_slice_stage_slack.tsv`` and ``tcam_slice_endpoint_slack.rpt``. The
flat timing reports, the view check (``liberty_check.tsv``), the hop cost
(``hop_cost.tsv``, section 10), the pin-table comparison with release 2.0
(``pin_table_compare.txt``) and the manifest (``manifest.tsv``) stand in
``build/handoff/`` itself.

9 Timing views
==============

9.1 Derates
-----------

The top's timing views are written one corner to a session, from the layout
constraints without port drivers, with the banks read as their views of the
same corner. Each view carries the on-chip variation of sign-off. Every
cell and net delay, on clock and data paths alike, is derated by 1.05 late
and 0.95 early, and the action SRAMs' cell delays by 1.10 and 0.90 (section
7). The setup and hold arcs take the late and the early derate as sign-off
combines them at each check.

Every output has two arcs from its clock, a late one and an early one, and
the early one carries an ``sdf_cond``. A timer takes the late arc for setup and the early
arc for hold. The slow view thus gives the chip the late derate where it
times setup, and the fast view gives it the early derate where it times
hold. The late arcs of the fast view and the early arcs of the slow view
carry their derates too, as do the typical view and the combinational arcs
from ``apb_presetn`` and ``scan_mode`` into ``apb_pready``, so that every
corner is read as sign-off reads it.

The chip must therefore time the slice instance without a derate of its
own, at every corner. The views of releases 1.0 and 1.1 left the
clock-to-output arcs plain and asked the chip to derate the instance by 1.05
late and 0.95 early. That derate no longer applies, because on the present
views it would count the variation twice.

Neither the arcs nor the checks include clock uncertainty, which the chip
adds. The insertion-delay arcs of the clock pins (``max_clock_tree_path`` and
``min_clock_tree_path``) carry no derate.

9.2 Constraints for the chip
----------------------------

A Liberty view holds one set of arcs for all modes, and its writer leaves
out every exception with ``-through`` or ``-to``. The slice constraints that
the views therefore cannot hold are given in the following table. They are
the exceptions on the reset pins and every exception with ``-to`` that acts
on a path from a port.

================= ============== =====================================================
Exception         Modes          Slice constraint and port paths
================= ============== =====================================================
Reset hold        layout,        ``set_false_path -hold`` from ``rst_n`` and
                  functional,    ``apb_presetn`` to the reset synchronizers
                  shift
Reset bound       functional     ``set_max_delay 769.23 -ignore_clock_latency`` on the
                                 same paths
Bypass bound      layout         ``set_max_delay 10000 -ignore_clock_latency`` from
                                 ``scan_mode`` and ``apb_presetn`` to ``clk``,
                                 through the reset bypass into the core
Scan enable bound layout         ``set_max_delay 10000 -ignore_clock_latency`` from
                                 ``scan_en`` to ``apb_pclk``, into the scan enables
                                 of the APB flops
Crossing bound    shift          ``set_max_delay 10000 -ignore_clock_latency`` from
                                 ``apb_pclk`` to ``clk``, at the ports on
                                 ``apb_presetn`` through the reset bypass
Crossing hold     layout, shift  ``set_false_path -hold`` between ``clk`` and
                                 ``apb_pclk`` both ways, at the ports on the paths
                                 of the three bounds above
================= ============== =====================================================

The chip replaces them with the following lines, which name the slice's
pins through the Tcl variable ``slice``, set to the instance's path. Each
line carries its reason.

::

   # Both modes
   # The hold arcs of the reset pins are the synchronizers' removal checks, and release is retimed
   set_false_path -hold -to [get_pins [list $slice/rst_n $slice/apb_presetn]]

   # Functional mode
   # Scan shift and the reset bypass are off, as the slice's functional mode holds them
   set_case_analysis 0 [get_pins [list $slice/scan_en $slice/scan_mode]]
   # Both resets are asynchronous at the pins, and the slice bounds each pin's path to its synchronizer
   set_false_path -setup -to [get_pins [list $slice/rst_n $slice/apb_presetn]]

   # Scan shift mode
   # Chains shift and the reset pins bypass their synchronizers, as the slice's shift mode holds them
   set_case_analysis 1 [get_pins [list $slice/scan_en $slice/scan_mode]]
   # apb_presetn crosses into the core's copy of the APB reset, bounded by the 10 ns test period
   set_max_delay 10000 -ignore_clock_latency -to [get_pins $slice/apb_presetn]

The case analysis removes every arc of ``scan_en`` and ``scan_mode``, and with
it their paths across the clocks. In scan shift, the false hold path also
removes the hold check of the reset bypass, which the view cannot tell from
the synchronizers' removal check. The bound on ``apb_presetn`` also
replaces its check on ``apb_pclk``, whose period is 10 ns in that mode. In
the functional mode no port path crosses the clocks.

9.3 View check
--------------

``make handoff`` compares the top's view with the routed top at the slow and
the fast corner, both timed with the sign-off derates, on 20 ports from
every interface (the hand-off of release 3.0: 160 checks pass, the largest
difference 0.78 ps). Setup, hold and both clock-to-output arcs are compared, and
the check fails on a difference over 2 ps. Every compared figure stands in
``liberty_check.tsv`` (section 8).

10 Spare cells
==============

10.1 Groups
-----------

Both levels carry spare cells in groups of 14, for fixes made with the
metal masks alone: two INVx1, two NAND2x1, two NOR2x1, one AOI22x1, one
OAI22x1, one XOR2x1, one BUFx2, two SDFHx1, one TIELOx1 and one TIEHIx1,
all LVT. A cell is named ``spare_g<NN>_<kind><n>``, for example
``spare_g07_nand1`` or ``spare_g07_dff0``. The gates take their inputs from
their own group's tie cells (NAND2 and AOI22 from the TIEHI, the others
from the TIELO) and leave their outputs open; they are dont_touch. The
flops take D from the TIELO and scan enable from ``scan_en``, are clocked
from an ungated leaf of their region's clock, and sit in that clock's scan
chains, so a fix that uses one rewires its D and reads its QN, and the
chain stays as it is. Every group is placed and held where the placing
step put it. The hand-off list (section 8) gives each cell's level,
region, group, master, clock, place and orientation.

The groups follow from two rules in each logic region: neighbouring groups
at most 30 um apart along the region (60 um in the station bands), and
for every logic cell the groups of its own region within 45 um hold at
least 20 gates and 4 flops of its clock. The regions are the bank's six
APT channels and its logic strip, and the top's spine, station bands,
east column, west margin and APB area. The APB area takes the spine, the
south band under the south-west bank and the west margin, where the APB
clock's logic stands among the core's, and serves the APB clock's cells
there; a cell belongs to the region of its own clock that holds it. Reach
is measured inside one region, never across a macro or a bank.

The counts of release 2.0's routed levels (the release run's layouts, runs
S22 and S23, ``make check-spares``) are given in the following table.

=========== ============================ ======= ========== ================
Level       Region                       Groups  Spare      Flop clock
                                                 cells
=========== ============================ ======= ========== ================
tcam_bank   each APT channel             4       56         ``clk``
tcam_bank   logic strip                  14      196        ``clk``
tcam_bank   all                          38      532        2.6% of 20,312
                                                            placed cells
tcam_slice  spine                        30      420        ``clk``
tcam_slice  north station band           17      238        ``clk``
tcam_slice  south station band           18      252        ``clk``
tcam_slice  east column                  12      168        ``clk``
tcam_slice  west margin                  16      224        ``clk``
tcam_slice  APB area: spine              30      420        ``apb_pclk``
tcam_slice  APB area: south band         12      168        ``apb_pclk``
tcam_slice  APB area: west margin        6       84         ``apb_pclk``
tcam_slice  all                          141     1,974      8.5% of 23,112
                                                            placed cells
=========== ============================ ======= ========== ================

Release 3.0's routed levels carry the same 38 groups in the bank and 141 in
the top, 532 spare cells among 20,753 placed cells in the bank (run S30) and
1,974 among 23,615 in the top (run S31). None of them is used, and the spare
check passes on both levels.

The top carries more than the bank because its logic stands in thin strips
and in two clocks' regions over the same ground: the spine carries a core
and an APB group every 30 um or less, and the west margin, which the wires
from the south-west pins climb, carries groups of both clocks.

10.2 Hop cost and stage slack
-----------------------------

A fix puts a spare gate between a driver and its load, so the driver's wire
runs out to the spare and the spare's wire runs back. The cost of that hop
is given in the following table, for a NAND2x1 driver and spare at the slow
corner with a 50 ps input edge and wires estimated from the kit's values
(``hop_cost.tsv``, ``flow/handoff/hop_cost.tcl``, the hand-off of release
3.0). These are estimates, not routed figures, and they do not depend on the
period.

================= ================ =========================
Distance to the   Hop cost, slow   Of which the spare gate
spare             corner
================= ================ =========================
5 um              23.9 ps          19.6 ps
15 um             47.4 ps          30.4 ps
30 um             82.0 ps          46.5 ps
45 um             117.2 ps         62.2 ps
================= ================ =========================

At the pitch, no logic cell is more than about 15 um from a group of its
own region, so one hop costs about 50 ps. A core-domain fix in a register
stage with less than about 60 ps of setup slack is therefore planned
through a spare flop (a new stage) or is not made with metal alone.

The worst setup slack at 1.3 GHz of each endpoint class, by pipeline cycle,
is given in the following table for the routed levels of release 3.0. It is
taken at the slow corner in the functional mode, on the parasitics that the
flow extracts from each routed level. The figures stand in
``tcam_slice_endpoint_slack.rpt`` and ``tcam_bank_endpoint_slack.rpt`` of
the hand-off of release 3.0, and the stage-slack files (section 8) list
every register stage by region.

=========== ====== =========================================== ============
Level       Cycle  Endpoint class                              Worst setup
=========== ====== =========================================== ============
tcam_slice  1      key port registers (flops)                  +64.5 ps
tcam_slice  1      gate enables                                +102.5 ps
tcam_slice  2      broadcast station                           +71.1 ps
tcam_slice  3      bank pins                                   +76.9 ps
tcam_slice  11     merge                                       +61.8 ps
tcam_slice  12     action SRAM pins                            +57.1 ps
tcam_slice  13     action register                             +99.2 ps
tcam_slice  14     result registers                            +148.0 ps
tcam_slice  14     result outputs                              +51.8 ps
tcam_slice  --     north station                               +30.7 ps
tcam_slice  --     header output registers                     +121.8 ps
tcam_slice  --     ``hv_out`` outputs                          +92.4 ps
tcam_slice  --     spine delay line                            +125.1 ps
tcam_slice  --     command core                                +34.4 ps
tcam_slice  --     error log                                   +78.8 ps
tcam_slice  --     reset control                               +217.9 ps
tcam_slice  --     APB completer (flops)                       +341.5 ps
tcam_slice  --     scan links into the banks                   +58.4 ps
tcam_slice  --     scan outputs                                +111.5 ps
tcam_bank   3      ingress registers                           +47.5 ps
tcam_bank   3      ingress gate enables                        +22.8 ps
tcam_bank   4      BPT SRAM pins                               +71.5 ps
tcam_bank   5      BPT register                                +262.7 ps
tcam_bank   6      rank                                        +21.3 ps
tcam_bank   7      APT SRAM pins                               +53.7 ps
tcam_bank   8      pair AND                                    +24.5 ps
tcam_bank   9      match                                       +68.7 ps
tcam_bank   10     encode registers                            +54.9 ps
tcam_bank   10     encode outputs                              +83.8 ps
tcam_bank   --     scan outputs                                +85.0 ps
=========== ====== =========================================== ============

The header vector's stations, the spine's delay line, the command path,
the error log, the reset control, the APB domain and the scan chains are
named apart from the lookup's cycles. The share of registers that can
still take a hop, and the stages that cannot, are given in section 12.5.
The spare flops are clocked from the tree like the rest but not balanced
for a function, so a fix that uses one reads its arrival from the routed
database first. In release 2.0's bank
they arrived from 27 ps before to 72 ps after the mean (run S22).


11 Release 2.1
==============

Release 3.0 folds this function into its RTL (section 12), and the text
below describes release 2.1's metal-only ECO.

Release 2.1 is release 2.0 with CONTROL (LOCK and REVISION 0x0201) and two
STATUS bits added to the APB completer (release 2.1's Haleakala-TCAM
interface datasheet, sections 4.1 and 4.5, which ``make eco-src`` writes
from ``eco/lock_status_doc.patch``), made from spare cells of release 2.0's routed top
with the metal masks alone. The outline, pins, banks, clocks, supplies,
budgets and views' interface are release 2.0's. The frozen comparison of
the ECO top's sign-off holds the base layers, every cell's master and
place, the pins and the masks V7, M8, V8 and M9 unchanged.

11.1 Software sequence
----------------------

Software loads and locks the tables in the following order.

1. After both resets, poll STATUS until CORE_RESET reads 0.
2. Load the BPTs, APTs, default vectors, actions and miss action, and set
   the bank enables, as in release 2.0.
3. Write CONTROL with bit 0 at 1 (``apb_pstrb[0]`` at 1), and read CONTROL
   back. Every later table write command is refused with ``apb_pslverr``,
   and reads, error-log reads with RAW at 1 and staging writes go on.
   Releases 2.1 to 3.1 leave LOCK at 0 after such a write in the first
   ``apb_pclk`` cycle after an APB reset or while CORE_RESET is 1, without
   an error, so software writes it again while LOCK reads 0.
4. After a core reset alone, which clears the bank enables, default vectors
   and miss action, and LOCK with them, load those and lock again. An APB
   reset alone also clears LOCK, and the tables stay as they were.

Software tells the releases apart by reading CONTROL: release 2.1 returns
0x0201_0000, or 0x0201_0001 once locked, and earlier releases refuse the
read.

11.2 Scan
---------

The two status synchronizers are spare flops of chain 8, unlike the
design's other synchronizer stages, and the chains keep release 2.0's order
and length (section 5). Their first stages (``spare_g25_dff0`` and
``spare_g22_dff0``) take the error log's flags from the core domain, so in
capture mode they sample a value that is asynchronous to ``apb_pclk``, and
an ATPG pattern must treat what they capture as unknown. No chain ends on a
first stage: each drives its second stage's scan input directly
(``spare_g24_dff0`` and ``spare_g21_dff0``).

11.3 Spare capacity left
------------------------

The ECO uses 47 spare gates and 5 spare flops of 20 APB-area groups. The
capacity that is left for the next fix, from the spare check of the ECO top
(``make check-spares-eco``), is given in the following table. A group is
complete when none of its cells is used, and a logic cell is short when the
groups of its own region within 45 um no longer hold 20 gates and 4 flops of
its clock.

=========== ============ ======= ========= ====== ====== ===================
Region      Clock        Groups  Complete  Gates  Flops  Logic cells short
=========== ============ ======= ========= ====== ====== ===================
apb         ``apb_pclk`` 30      12        257    55     392 of 2,012
apb_pins    ``apb_pclk`` 12      11        117    24     24 of 186
apb_west    ``apb_pclk`` 6       5         59     12     2 of 96
core        ``clk``      93      93        930    186    0
=========== ============ ======= ========= ====== ====== ===================

The completer's west end of the spine (groups g02 to g08) is used up, so a
further APB fix there reaches past 45 um or uses the south band's groups.
The core regions are untouched.

11.4 Hand-off
-------------

``make handoff-eco`` writes release 2.1's hand-off to ``build/handoff_eco``,
beside release 2.0's in ``build/handoff``. It holds the same files for the
top as section 8 lists, release 2.0's bank files unchanged, the flat timing
reports of the ECO top, and three files of its own: ``mask_list.tsv``, the
GDS layers compared with release 2.0's one by one (every base layer
unchanged, the changed layers with their area of difference);
``tcam_slice_spares_used.tsv``, the spare list with each used spare's role
and new nets; and ``pin_table_compare.txt``, release 2.1's pins against
release 2.0's, all equal.


12 Release 3.0, the 1.3 GHz grade
=================================

12.1 Clock and what changed
---------------------------

Release 3.0 runs ``clk`` at 1.3 GHz (769.23 ps) on a new base layout of both
levels, with all masks new. ``apb_pclk`` keeps its 10 ns period, and both
clocks shift at 100 MHz. The RTL now holds the function that release 2.1
added with metal: the table lock (LOCK in CONTROL), REVISION 0x0201 and the
error-log summary in STATUS bits 4 and 5. The two status synchronizers are
ordinary two-flop synchronizers without reset (``tcam_sync2`` with its reset
tied inactive) and lie outside the scan chains, so chain 8 no longer
captures an asynchronous value in scan capture (section 5). The bank
synthesizes to 12,180 cells and places 20,753 (run S30), and the top
synthesizes to 6,112 and places 23,615 (run S31).

What the chip sees of the slice is otherwise unchanged from release 2.1, as
given in the following table.

====================== ====================================================
Item                   Release 3.0
====================== ====================================================
Outline                639.954 x 285.120 um
Pins and pin order     unchanged: the pin table of the hand-off of release
                       3.0 matches release 2.0's byte for byte (1,613 pins
                       compared, none differ)
Latency                14 cycles key to result, 2 cycles header vector
Register map           unchanged, REVISION 0x0201
Port budgets           unchanged in picoseconds: key 333 ps, result 417 ps,
                       header vector 375 ps, APB 4 ns, scan ports 417 ps
====================== ====================================================

The port registers of ``clk`` must lie within 38.5 ps of their mean, 5% of
the new period (section 3.2). A part signed off at 1.3 GHz also meets every
target at the 1.2 GHz of releases 1.0 to 2.1, because setup eases with the
longer period, hold does not depend on the period and the drop falls with
the power.

12.2 Budgets
------------

The bank's port budgets were derived again at 769.23 ps (Haleakala-TCAM
timing budgets, section 3). They are given in the following table against
those of releases 1.0 to 2.1. The top's budgets are unchanged (section
12.1).

=============================================================== ============ ==============
Bank ports                                                      Release 3.0  Releases 1.0
                                                                             to 2.1
=============================================================== ============ ==============
``req_data``, ``scan_in`` (input)                               458 ps       458.3 ps
``req_op``, ``req_table``, ``req_subword``, ``req_row``,        400 ps       458.3 ps
``req_word``, ``rst_n``, ``scan_en``, ``scan_mode`` (input)
``rsp_*``, ``scan_out`` (output)                                385 ps       375 ps
=============================================================== ============ ==============

12.3 Insertion delays, current and drop
---------------------------------------

The grade's figures are given in the following table against release
2.1's. Release 2.1's figures come from release 2.0's runs S22 and S23,
whose layout its ECO changed in metal only (section 11). The bumps are
those of section 2.3, 105 to a rail as before.

=================================== ================= ======== ================= ========
Item                                Release 3.0       Run      Release 2.1       Run
=================================== ================= ======== ================= ========
``clk`` mean arrival, top, SS       663.0 ps          S31      757.8 ps          S23
``clk`` mean arrival, top, TT       496.9 ps          S31      578.8 ps          S23
``clk`` mean arrival, top, FF       401.5 ps          S31      474.0 ps          S23
``clk`` skew at SS, top             41.2 ps           S31      64.7 ps           S23
``apb_pclk`` mean arrival, SS       425.2 ps          S31      442.8 ps          S23
``apb_pclk`` mean arrival, TT       320.1 ps          S31      332.0 ps          S23
``apb_pclk`` mean arrival, FF       260.0 ps          S31      268.6 ps          S23
``clk`` mean arrival, bank, SS      367.6 ps          S30      362.0 ps          S22
``clk`` mean arrival, bank, TT      269.2 ps          S30      265.2 ps          S22
``clk`` mean arrival, bank, FF      213.7 ps          S30      210.7 ps          S22
``clk`` skew at SS, bank            38.1 ps           S30      99.9 ps           S22
Power, top with four banks          542.8 mW          S31      501.7 mW          S23
Power, bank                         128.0 mW          S30      118.3 mW          S22
Current a rail, top                 775 mA            S31      717 mA            S23
Current a rail, bank                183 mA            S30      169 mA            S22
Current a bump                      7.4 mA            S31      6.8 mA            S23
Drop VDD / VSS, bank                0.60% / 0.51%     S30      0.73% / 0.53%     S22
Drop VDD / VSS, top at bank nodes   0.342% / 0.327%   S31      0.32% / 0.30%     S23
Drop VDD / VSS, top at own cells    0.98% / 0.85%     S31      1.00% / 0.78%     S23
Drop VDD / VSS, both levels summed  0.938% / 0.836%   S30, S31 1.04% / 0.83%     S22, S23
=================================== ================= ======== ================= ========

Both levels pass sign-off: the bank with setup +21.9 ps and hold +8.8 ps in
both modes (run S30), the top with setup +23.0 ps and hold +9.7 ps (run
S31). Flat timing of both levels, with four copies of the bank and
extracted parasitics (run F14), gives setup +16.5 ps on a scan link from
``scan_in[1]`` into the key port register, timed in the functional mode,
and hold +6.5 ps in both modes on a scan output. Its common mean arrival is
656.4 ps at the slow corner and 397.3 ps at the fast one, and the port
registers lie within 20.3 ps of it at the slow corner and 22.0 ps at the
fast one.

12.4 Stage slack and hop cost
-----------------------------

The worst setup slack at 1.3 GHz of every endpoint class, by pipeline
cycle, and the cost of a hop to a spare gate are given in section 10.2. The
least slack is left in the bank's rank (+21.3 ps), ingress gate enables
(+22.8 ps) and pair AND (+24.5 ps), and in the top's north station (+30.7
ps) and command core (+34.4 ps).

12.5 Fixes with metal alone
---------------------------

A register can still take a metal fix when its stage keeps at least one
15 um hop (47.4 ps). The share of registers that do is given in the
following table, counted from the stage-slack files of the hand-off of
release 3.0, which time the routed levels with the flow's constraints.
Release 2.0's shares, at its own period, stand beside them.

=========== ========= ================== ============ ===================
Level       Registers Keep a 15 um hop   Release 2.0  Keep a 30 um hop
                      (47.4 ps)                       (82.0 ps)
=========== ========= ================== ============ ===================
tcam_bank   3,869     3,521 (91.0%)      98.1%        73.3%
tcam_slice  2,491     1,818 (73.0%)      95.3%        66.3%
=========== ========= ================== ============ ===================

The stages that keep less than 47.4 ps are given in the following table.
A fix in one of them is planned through a spare flop or is not made with
metal alone (section 10.2).

=========== ============================================= ===============
Level       Stage                                         Worst setup
=========== ============================================= ===============
tcam_bank   ``rank_q``                                    21.3 ps
tcam_bank   ``default_vector_q`` in channel 0             24.5 ps
tcam_bank   channel readback in channel 5                 43.3 ps
tcam_slice  north station                                 30.7 and 32.6 ps
tcam_slice  command core readback                         34.4 ps
tcam_slice  core reset stage                              26.9 ps
=========== ============================================= ===============

The bank carries 38 spare groups (532 cells) and the top 141 (1,974 cells).
Release 3.0 uses none of them, and the spare check passes on both routed
levels (runs S30 and S31).

13 Release 3.1, power recovery
==============================

Release 3.1 keeps release 3.0's function, grade, pins, outline and
register map, and clocks each address-position and action SRAM through a
gate of its own, enabled by the SRAM's chip enable (Haleakala-TCAM
specification, section 11). Its figures come from the release run of
``make signoff`` at commit de752c5 (runs S36 and S37, flat timing F17) and
release 3.0's from runs S32, S33 and F15.

13.1 Power
----------

The power at the held workload, by the sign-off command's groups, is given
in the following table. Each bank in the top counts the bank's own run.

============================== ============ ============ ============ ============
Group                          Bank, 3.1    Bank, 3.0    Top, 3.1     Top, 3.0
============================== ============ ============ ============ ============
Clock                          3.68 mW      3.98 mW      3.13 mW      2.91 mW
Sequential                     3.56 mW      3.56 mW      5.46 mW      5.20 mW
Combinational                  0.85 mW      0.85 mW      15.27 mW     12.76 mW
Macro (SRAMs and banks)        80.36 mW     119.60 mW    358.91 mW    521.90 mW
Total                          88.46 mW     128.00 mW    382.77 mW    542.77 mW
Goal                           115.2 mW     --           488.5 mW     --
============================== ============ ============ ============ ============

The shares that moved are given in the following table, from
``scripts/power_breakdown.py`` on the same runs (its tables are kept in
``runs/release_3_1``).

========================================= ============ ============
Share                                     Release 3.1  Release 3.0
========================================= ============ ============
Bank APTs, kit views (12)                 4.29 mW      43.53 mW
Bank BPTs, kit views (12)                 43.53 mW     43.53 mW
Bank SRAMs' locked read power (24)        32.54 mW     32.54 mW
Bank clock tree and table buffers         3.55 mW      3.86 mW
Bank clock gates (65 and 53)              0.12 mW      0.11 mW
Bank standard cells in all                8.10 mW      8.39 mW
Top action SRAMs, kit views (2)           2.48 mW      7.31 mW
Top header-vector stations                15.22 mW     12.89 mW
Top hold buffers (8,950 and 4,722)        4.36 mW      0.89 mW
Top's own power, banks left out           28.94 mW     30.78 mW
========================================= ============ ============

The gates took 39.2 mW from each bank's SRAM clocks, as the baseline
foretold, and 4.8 mW from the action SRAMs. The top's own cells drew
3.0 mW more, mostly in the hold padding of LVT delay cells that its port
input stages now use and in the header-vector stations.

The saving rests on the workload's presence rate. With every SRAM read in
every cycle, the chip's worst case, each SRAM clock runs as in release
3.0. That power is estimated from the runs above by putting back each gated
SRAM's clock-pin power at the full rate, with the standard cells as they
are, and is given in the following table.

================================== ============ ================================
Level                              Power        Estimate
================================== ============ ================================
``tcam_bank``                      127.7 mW     88.46 + 43.53 - 4.29 mW
``tcam_slice``, four banks         544.6 mW     4 x 127.7 + 28.94 + 7.31 - 2.48
                                                mW
================================== ============ ================================

13.2 Insertion delays, current and drop
---------------------------------------

The mean clock arrival at the port registers of each clock, the currents
and the drop are given in the following table. The bumps are those of
section 2.3, 105 to a rail.

=================================== ================= ======== ================= ========
Item                                Release 3.1       Run      Release 3.0       Run
=================================== ================= ======== ================= ========
``clk`` mean arrival, top, SS       660.7 ps          S37      663.0 ps          S33
``clk`` mean arrival, top, TT       498.6 ps          S37      496.9 ps          S33
``clk`` mean arrival, top, FF       406.4 ps          S37      401.5 ps          S33
``clk`` skew at SS, top             64.2 ps           S37      41.2 ps           S33
``apb_pclk`` mean arrival, SS       430.9 ps          S37      425.2 ps          S33
``apb_pclk`` mean arrival, TT       317.8 ps          S37      320.1 ps          S33
``apb_pclk`` mean arrival, FF       254.7 ps          S37      260.0 ps          S33
``clk`` mean arrival, bank, SS      355.3 ps          S36      367.6 ps          S32
``clk`` mean arrival, bank, TT      260.1 ps          S36      269.2 ps          S32
``clk`` mean arrival, bank, FF      206.7 ps          S36      213.7 ps          S32
``clk`` skew at SS, bank            38.3 ps           S36      38.1 ps           S32
Current a rail, top                 547 mA            S37      775 mA            S33
Current a rail, bank                126 mA            S36      183 mA            S32
Current a bump                      5.2 mA            S37      7.4 mA            S33
Drop VDD / VSS, bank                0.80% / 0.53%     S36      0.60% / 0.51%     S32
Drop VDD / VSS, top at bank nodes   0.240% / 0.229%   S37      0.342% / 0.327%   S33
Drop VDD / VSS, top at own cells    0.94% / 0.87%     S37      0.98% / 0.85%     S33
Drop VDD / VSS, both levels summed  1.036% / 0.756%   S36, S37 0.938% / 0.836%   S32, S33
=================================== ================= ======== ================= ========

The chip must still treat the ``clk`` pin as a sink with the top's mean
arrival: release 3.1's lies 2.3 ps before release 3.0's at the slow corner
and 4.9 ps after it at the fast one. The insertion-delay arcs of the views,
which give the earliest and latest sink, moved further: at the slow corner
the maximum of ``clk`` by up to -18.8 ps and its minimum by +6.8 ps, at the
fast corner the maximum by up to +9.4 ps, and the minimum of ``apb_pclk``
by up to -31.0 ps (``build/handoff/insertion_delay.tsv``). The banks' own
mean arrival fell 12 ps, which the top's bank pins take up.

The bank's drop stands at 0.796% of its 0.8% share, at two clock buffers
beside a row end at the top of channel 1, although its current fell by a
third. Only eight nodes of the bank drop more than 0.5%, all beside those
buffers (run S34, whose drop S36 equals).

13.3 Timing
-----------

Both levels pass sign-off: the bank with setup +28.6 ps and hold +9.9 ps in
both modes (run S36), the top with setup +2.8 ps and hold +8.8 ps (run S37),
both at the north station's ``hv_in`` inputs. Flat timing of both levels
(run F17) gives setup +0.7 ps and hold +9.0 ps on the same inputs in both
modes. Its common mean arrival is 652.9 ps at the slow corner and 395.4 ps
at the fast one, and the port registers lie within 31.6 ps of it at both.
The top's port input flops are LVT, and its hold padding uses LVT delay
cells, because the north station's setup at the slow corner and hold at the
fast corner share one window that the budgets fix.

13.4 Fixes with metal alone
---------------------------

No sizing recovery was run, so every stage keeps the slack that closure
gave it. The share of registers whose stage keeps one 15 um hop to a spare
(47.4 ps) is given in the following table, from the stage-slack files of
the hand-off of release 3.1.

=========== ========= ================== ============ ===================
Level       Registers Keep a 15 um hop   Release 3.0  Keep a 30 um hop
                      (47.4 ps)                       (82.0 ps)
=========== ========= ================== ============ ===================
tcam_bank   3,869     3,549 (91.7%)      91.0%        81.5%
tcam_slice  2,491     1,818 (73.0%)      73.0%        67.2%
=========== ========= ================== ============ ===================

The stages that keep less than 47.4 ps are the bank's rank (36.2 ps),
ingress key and write data (26.9 and 27.2 ps) and select (39.4 ps), and the
top's north station (5.0 ps), command core readback (17.0 ps) and core
reset stage (35.8 ps). A fix in one of them is planned through a spare flop
or is not made with metal alone (section 10.2). The spare check passes on
both routed levels, and release 3.1 uses no spare cell.

14 Release 3.2, reset handshake and hand-off layout
===================================================

Release 3.2 keeps release 3.1's grade, pins, outline, register map and
REVISION, and mends the reset handshake of the APB completer (Haleakala-TCAM
interface datasheet, sections 1, 4.2, 4.5 and 5.2 to 5.3). An APB reset
alone never runs the last command again, a CONTROL write in the first cycle
after an APB reset sets LOCK, and a CONTROL write while CORE_RESET is 1 is
refused with ``apb_pslverr``. Software that reads CONTROL back after the
lock write, as section 11.1 has it, works with every release. Its figures
come from the release run of ``make signoff`` at commit a4883ec (runs S44
and S45, flat timing F19).

14.1 Insertion delays and drop
------------------------------

The mean clock arrival at the port registers of each clock and the drop
are given in the following table.

=================================== ================= ======== ================= ========
Item                                Release 3.2       Run      Release 3.1       Run
=================================== ================= ======== ================= ========
``clk`` mean arrival, top, SS       663.1 ps          S45      660.7 ps          S37
``clk`` mean arrival, top, TT       503.4 ps          S45      498.6 ps          S37
``clk`` mean arrival, top, FF       412.3 ps          S45      406.4 ps          S37
``clk`` skew at SS, top             52.6 ps           S45      64.2 ps           S37
``apb_pclk`` mean arrival, SS       481.9 ps          S45      430.9 ps          S37
``apb_pclk`` mean arrival, TT       356.5 ps          S45      317.8 ps          S37
``apb_pclk`` mean arrival, FF       285.6 ps          S45      254.7 ps          S37
``clk`` mean arrival, bank, SS      356.7 ps          S44      355.3 ps          S36
``clk`` mean arrival, bank, TT      261.0 ps          S44      260.1 ps          S36
``clk`` mean arrival, bank, FF      207.3 ps          S44      206.7 ps          S36
``clk`` skew at SS, bank            39.8 ps           S44      38.3 ps           S36
Drop VDD / VSS, bank                0.39% / 0.53%     S44      0.80% / 0.53%     S36
Drop VDD / VSS, top at bank nodes   0.240% / 0.229%   S45      0.240% / 0.229%   S37
Drop VDD / VSS, top at own cells    0.99% / 0.65%     S45      0.94% / 0.87%     S37
Drop VDD / VSS, both levels summed  0.630% / 0.756%   S44, S45 1.036% / 0.756%   S36, S37
=================================== ================= ======== ================= ========

The top's tree is built without reading the data paths, and its ``clk``
mean stays within 0.1 ps of release 3.0's at the slow corner but lies
10.8 ps after it at the fast one. The ``apb_pclk`` tree comes 57 ps later
than release 3.0's at SS. Of the 192 insertion-delay arcs of the top's
views, 53 lie within 5 ps of release 3.0's
(``build/handoff/insertion_delay.tsv``): every ``apb_pclk`` arc is 9 to
41 ps later, and the minimum ``clk`` arc at SS is 13 to 45 ps earlier, at
the action SRAMs' clock pins, which stand 54 ps before the top's mean. The
chip's parent therefore balances against release 3.2's own views.

14.2 Timing and fixes with metal alone
--------------------------------------

Both levels pass sign-off: the bank with setup +29.4 ps and hold +4.0 ps
(run S44), the top with setup +10.4 ps and hold +8.9 ps (run S45). Flat
timing of both levels (F19) gives setup +2.2 ps, at the functional mode's
``scan_in[0]`` input, and hold +3.2 ps, at the north station's ``hv_in``
inputs at FF, in both modes. Its common mean arrival is 668.3 ps at SS and
407.9 ps at FF, and the port registers lie within 23.5 ps of it.

The share of registers whose stage keeps one 15 um hop to a spare
(47.4 ps) is given in the following table, from the stage-slack files of
the hand-off of release 3.2.

=========== ========= ================== ============ ===================
Level       Registers Keep a 15 um hop   Release 3.1  Keep a 30 um hop
                      (47.4 ps)                       (82.0 ps)
=========== ========= ================== ============ ===================
tcam_bank   3,869     3,561 (92.0%)      91.7%        3,404 (88.0%)
tcam_slice  2,494     1,874 (75.1%)      73.0%        1,779 (71.3%)
=========== ========= ================== ============ ===================

The stages that keep less than 47.4 ps are the bank's ingress write data
and key (29.4 and 30.3 ps) and rank (32.2 ps), and the top's north station
(39.7 ps, against 5.0 ps in release 3.1) and core reset stage (13.4 ps). A
fix in one of them is planned through a spare flop or is not made with
metal alone (section 10.2). Release 3.2 uses no spare cell.
