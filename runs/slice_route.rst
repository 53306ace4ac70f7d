.. ===========================================================================
.. slice_route.rst : record of the top's routing and drop runs
.. ===========================================================================

==========================
Top routing and drop runs
==========================

1 First route, run P10
======================

The top was carried from its clock tree through global routing with repair,
fill, detailed routing on M1 to M7 and the GDS merge with the bank's GDS
(commit 8fa39bc). The router left no violation and no antenna fault, and
the flow's timing read +68.7 ps of setup at the slow corner and +7.2 ps of
hold at the fast corner. The first detailed route stopped on the action
SRAMs, whose mirrored pins lay on no routing track (DRT-0073, 139 pins).
The macro placer now puts both SRAMs on the tracks.

2 Static drop
=============

The sign-off command loads each bank with the power of its own run
(117.5 mW) and feeds the grid at the bump sources. The first analysis, with
M8 and M9 straps of 1.6 um at 8 um and micro-bumps at 40 um, read 2.72% on
VDD and 3.41% on VSS, worst at the banks, against the top's share of 1.2%.
The flow's own estimate (``make slice-power``) read 8.2% and warned that the
banks' supply pins held metal that no wire joined. The bank's abstract had
given each supply pin the M1 and M2 rail ends at its side edges besides its
M5 straps, and the estimate took a bank's whole current at one node. With
the supply pins on M5 alone (commit 6fa83b2) the estimate fell to 1.7%, and
the sign-off figure did not change, since it does not rest on those shapes.

The drop then fell in the following steps.

=========================================== ======== ======== ===========
Grid and sources                            VDD      VSS      Top's cells
=========================================== ======== ======== ===========
M8, M9 1.6 um at 8 um, bumps at 40 um       2.72%    3.41%    2.0%
M9 3.0 um at 8 um, bumps at 40 um           2.16%    1.91%    1.1%
M9 3.0 um at 8 um, bumps at 30 um           1.98%    1.53%    0.92%
=========================================== ======== ======== ===========

An M8 pitch of 6 um was tried as well (run P11) and stopped at global routing with
706 tracks of overflow, 357 of them on M6 in the spine, because every M8
strap takes a via stack down to each M5 strap that it crosses. M8 stays at
8 um. The worst point of every run is the supply node of a bank in the
analysis, about 1% above the worst cell of the top around it, while the
currents in the mesh next to that node stay under 1 mA. The figures rest
on the SRAMs' typical views and the specification's read power, so they are
estimates. The miss stays listed in ``signoff/pending``. A denser M8 over
the banks alone, which would give each bank more via stacks, was tried on a
scratch copy only. The grid generator then removed 61 of the new vias
beside a bank's edge (PDN-0195), and the flow's estimate left parts of two
banks' pins unjoined, so the trial was dropped before a sign-off run.

3 Constraints and the post-route stage, run P13
===============================================

With the new mesh the routed top (run P12) read -5.3 ps of setup at the slow corner
and -14.3 ps of hold at the fast corner. The failing setup paths ran from
``hv_in`` through eight hold buffers into the north station.

::

   704.5  clock network delay (propagated)     reference of the input delay
   818.5  clock network delay (propagated)     u_header_stations.north[622] CLK

The port budgets count from the mean clock arrival, and the constraints
take that mean when they are read. Every stage read them before its
parasitics, so the reference register was chosen on unloaded wires and
stood 48 ps off the mean once the parasitics were in. Hold repair then
padded the station inputs against a reference that was too late. The
stages now read the constraints after the parasitics (commit 62489ed), and a
post-route stage repairs slew, setup and hold on the extracted parasitics
of both corners, as in the bank.

The figures before and after are given in the following table.

========================== ============ ============ ============
Figure                     P12          P13 routed   P13 final
========================== ============ ============ ============
Setup slack, slow          -5.3 ps      +36.4 ps     +36.4 ps
Hold slack, fast           -14.3 ps     -2.5 ps      +13.3 ps
Global-route overflow      7            8            --
Router violations          0            0            0
========================== ============ ============ ============

The post-route stage changed 1,157 cells and routed 2,085 nets again. The
bank's stages still read their constraints before their parasitics. The
bank's sign-off run passed as it stands, so its scripts were not changed.

4 Whole sign-off runs, S05 and S06
==================================

The sign-off command ran whole on the top of run P13 (S05), with the bank's
run S04 under it for the check of levels. Every check passed but the drop,
which is pending, and the layout rules.

::

   rule/M6.W.2      2346 of 'Max. vertical width of M6 : 640nm' at (124.50, 137.00) ...
   rule/V7.M7.EN.1  311 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The M6 pieces of the via stacks from M5 to M8 took the full 1.6 um height
of the M8 strap. The stacks now hold six rows of cuts (run P14, commit
5678fe9), and their M6 pieces are 0.44 um tall. In S06 (``--record``) the
layout rules passed, with levels, LVS, timing in both modes at every corner,
and every other check. The verdict was SIGNOFF OPEN, with the drop alone
open. The figures of both runs are given in the following table.

=================================== =============== ===============
Figure                              S05             S06
=================================== =============== ===============
Setup slack, worst (SS)             +33.4 ps        +22.6 ps
Hold slack, worst (FF), both modes  +12.7 ps        +12.9 ps
Port register skew (SS)             --              18.7 ps
Clock latency, skew                 --              689 ps, 34 ps
DRC markers beyond stock blocks'    2,657           0
Static drop at the banks, VDD/VSS   1.98% / 1.53%   2.46% / 2.19%
Static drop at the top's cells      0.92%           1.12%
Power (workload)                    500.5 mW        500.3 mW
=================================== =============== ===============

With six cuts in place of twenty, the drop at the banks' supply nodes rose
by 0.5 points, so the analysis draws each bank's current through far fewer
stacks than the 1,116 that land on its pins. Stacks split into single cuts,
or eight rows (0.60 um pieces), would give more cuts within the M6 rule,
and have not been run.

5 Rebuild from a clean checkout, S07 and S08
============================================

``make signoff`` ran in a fresh clone of commit 614c2b4 with an empty
``build`` folder. It built both levels to GDS and views, ran the sign-off
command whole on the bank (S07) and then on the top (S08), and then the
project's own checks. S07 gave SIGNOFF PASS with every figure within 2% of
``runs/signoff.csv``. S08 gave SIGNOFF OPEN, with the drop alone open and
its record check passing, so the layout and every figure repeated those of
S06. Flat timing, the scan shift and reset-state simulations and the layout
checks passed, each with its bad case failing. The whole target took
45 minutes at eight threads.

6 Split via stacks, run S09
===========================

Six rows of cuts raised the drop at the banks' supply nodes, so the stacks
from M5 to M8 were split on M6 and M7 into single cuts at 0.156 um, about
ten to a stack, each with its own small M6 and M7 piece (run P15). A stack
of eight rows, also within the M6 rule, was measured alongside on a scratch
copy and read 2.36% and 2.03%. The sign-off command then ran whole with
``--record`` (S09), which rewrote the top's row of ``runs/signoff.csv``. The
layout rules passed, and the verdict was SIGNOFF OPEN with the drop alone
open. The figures are given in the following table.

=================================== =============== ===============
Figure                              S06             S09
=================================== =============== ===============
Setup slack, worst (SS)             +22.6 ps        +53.1 ps
Hold slack, worst (FF), both modes  +12.9 ps        +13.4 ps
Port register skew (SS)             18.7 ps         25.1 ps
Clock latency, skew                 689 ps, 34 ps   666 ps, 46 ps
Static drop at the banks, VDD/VSS   2.46% / 2.19%   2.17% / 1.80%
Static drop at the top's cells      1.12% / 0.96%   1.01% / 0.79%
Placed cells                        22,805          22,063
Power (workload)                    500.3 mW        500.5 mW
=================================== =============== ===============
