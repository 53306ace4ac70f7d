.. ===========================================================================
.. bank_eco.rst : record of the bank's post-route ECO stage
.. ===========================================================================

================================
Bank sign-off and post-route ECO
================================

1 Run S02, the committed floorplan
==================================

The sign-off command ran whole on the bank built from commit ca7ac5f, which
holds the floorplan of commit 35ed215 (``signoff run signoff/tcam_bank.toml
-j 8``). Placement legality and static drop, the two misses of S01, passed
on the committed state, and two new misses remained.

::

   electrical slew/func/SS       1 pins over; worst _15588_/A 0.3542 ns (at most 0.32)
   clocks port_skew/func/SS/clk  0.042315 ns (at most 0.041667), u_ingress.stage3_selected[9]$_DFF_P_/CLK
                                 at 0.366, mean 0.3237; 1 of 318 port registers over

The slew miss is one net from a slew buffer that global routing had routed
short and the detailed router took some 150 um round the channel mouths. A
larger slew margin at global route (20% for 5%) did not serve, because the
extra buffers took the global route to 53 tracks of overflow, over the
stage's limit of 50.

The port registers of the ingress read 366 to 388 ps against a mean of
324 ps. The tree hangs the ungated registers below a BUFx4 that drives a
long wire with an 89.5 ps edge (``clkbuf_4_6__f_clk``), while most flops,
which set the mean, sit behind clock gates on shorter branches. At the
clock tree the placement estimate put every port register within 13 ps of
the mean, so moving registers to other leaves at that stage moved none of
them, even at a goal of 10 ps.

2 Post-route ECO stage
======================

A stage between detailed routing and the final database (``fix.tcl``, commit
6dd43e7) works on the extracted parasitics of both corners. It sizes up to
BUFx12 every tree buffer with an edge over 50 ps on the way from a port
register that lies more than 20 ps late, moves a port register still off the
goal to an ungated leaf within 20 um (40 um if none gains) whose registers
arrive closer to the mean, and runs slew, setup and hold repair. The cells
that were already placed are held, the new and resized cells are legalized,
and their nets are routed again incrementally. In the run, three tree
buffers were sized up (53.3, 89.5 and 86.9 ps edges), no register had to
move, and 90 cells and 177 nets changed. The router left no violation.

3 Run S03
=========

The sign-off command then ran whole on the bank of commit 6dd43e7 with
``--record``, which wrote ``runs/signoff.csv``. Every check of the layout
passed. The run's verdict was still SIGNOFF FAIL, because four pending rows
had nothing left under them, and the rows were removed.

The figures before and after the stage are given in the following table.

=================================== =============== ===============
Figure                              S02             S03
=================================== =============== ===============
Setup slack, worst (SS)             +30.4 ps        +15.0 ps
Hold slack, worst (FF)              +0.1 ps         +2.1 ps
Port register skew (SS)             42.3 ps         15.4 ps
Clock latency, skew                 324 ps, 65 ps   323 ps, 62 ps
Worst slew (SS)                     354 ps          272 ps
Static drop, VDD / VSS              0.42% / 0.48%   0.42% / 0.48%
Power (workload)                    117.5 mW        117.5 mW
Router violations, DRC              0, 0            0, 0
Placed cells                        18,813          18,820
=================================== =============== ===============

Setup slack fell by 15 ps because the ingress registers, now clocked at the
mean, no longer lend their lateness to the paths from the request ports.
The power and drop figures rest on the typical SRAM views and the
specification's estimated read power, so they are estimates.

4 Run S04
=========

After the pending rows were removed, the bank was rebuilt from a clean
folder with the same scripts and gave the same layout figure for figure.
The sign-off command ran whole on it with ``--record`` and gave SIGNOFF PASS
(27 checks passed, the rest not applicable), in both modes at the slow,
typical and fast corners. Shift hold at the fast corner, the case of the
design review's finding E5, was +2.1 ps, the same as functional hold.
``runs/signoff.csv`` holds the figures of this run and is written by the
sign-off command.

5 Constraint order, run S10
===========================

The bank's stages read their constraints before their parasitics, while
the top's had been changed to read them after (``slice_route.rst``,
section 3), because the port budgets count from the mean clock arrival
taken when the constraints are read. Every bank stage from global routing
on now reads them again after its parasitics (commit dfc5e53). The bank
was rebuilt and the sign-off command ran whole on it (S10), with SIGNOFF
PASS. The figures before and after are given in the following table.

=================================== =============== ===============
Figure                              S04             S10
=================================== =============== ===============
Setup slack, worst (SS)             +15.0 ps        +5.6 ps
Hold slack, worst (FF), both modes  +2.1 ps         +2.9 ps
Port register skew (SS)             15.4 ps         14.9 ps
Clock latency, skew (SS)            323 ps, 62 ps   321 ps, 59 ps
Static drop, VDD / VSS              0.48% (worst)   0.43% / 0.50%
Power (workload)                    117.5 mW        117.5 mW
=================================== =============== ===============

The worst setup path now runs from the port ``req_subword[2]`` into the
ingress register ``stage3_selected[11]``. With the reference taken on the
stage's own wires, the post-route stage sees the port budget as sign-off
does and repairs it to its margin, not beyond. The worst hold path is a
scan-stitch path inside channel 4, from ``rank_q[2]`` to the scan input of
``bpt_base_q[6]``. Hold paths of this kind are repaired to the stage's
5 ps margin on the router's parasitics and come out 2 to 3 ps lower once
extracted. Flat timing of the four slots (run F05) read +2.1 ps on the
same kind of path, the same in every slot (``flat_timing.rst``,
section 6).
