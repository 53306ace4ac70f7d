.. ===========================================================================
.. slice_drop.rst : record of the top's static drop closure
.. ===========================================================================

============================
Top static drop closure runs
============================

1 Diagnosis, run I01
====================

Run S09 left the top's static drop open at 2.17% on VDD and 1.80% on VSS,
worst at the banks' supply nodes, against the top's 1.2% share. The
top's own cells stayed within 1.01%. Run I01 repeated the sign-off
command's power and drop checks (``--only power,ir``) on the same grid,
rebuilt at commit dfc5e53, and read the same 2.17% and 1.80%. Its current
files (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, one row for each
branch of the grid) were read before any change was made.

A hand estimate gave the scale. A bank draws about 168 mA at 0.7 V, and
over its 1,171 via stacks that is 0.15 mA a stack, which drops well under
1 mV even through 6 ohm. The measured 15 mV and its strong dependence on
the cuts per stack showed that the current was concentrated. The current
file showed where.

* Each bank's current entered the top's grid at 111 nodes a rail, one at
  the centre of each M5 pin shape of the bank's abstract. A full-height
  strap's node sat at 63.7 um from the bank's edge, a short strap's at
  17.9 um.
* The analysis models the pin shape as M5 wire. So the stacks along a
  strap fed the node through the strap itself, 0.12 um wide at
  0.463 ohm a square, which is 3.9 ohm a micron.
* The largest current in the pin metal was 1.09 mA, on the 1.88 um between
  a node and its nearest stack, which alone drops 7.9 mV.
* The largest current through one cut was 0.15 mA in the upper banks and
  0.25 mA in the lower banks on VDD, and 0.33 mA on VSS. The largest stack
  carried 2.2 mA.

Of the 15.2 mV at ``u_bank0``'s VDD node, about 8 mV fell in the bank's
pin metal beside the node and 4 to 5 mV in the stacks (V5, V6 and V7 at 11.8, 8.2 and
8.2 ohm a cut), which left 2 to 3 mV for M8, M9 and the bumps. These
shares are estimates from branch currents and sheet resistances, since
the files give no node voltage but the instances'. They explain the
earlier history: more cuts a stack lowered the drop at the node, and
denser meshes did little, because the current gathered at one point of
each strap.

2 Fix, run I02
==============

The abstract now describes each M5 strap of the bank's supply pins as the
1.6 um pieces that lie under the top's M8 straps, where the stacks land.
The rest of each strap stays in the abstract's M5 obstruction, so the
abstract holds the same metal as the bank's GDS. The analysis then makes
one node at each stack, 1,061 on VDD and 1,172 on VSS a bank, and draws the
current where the bank draws it. The pieces must lie under the M8 straps
in all four slots, and the lower banks are mirrored. The M8 straps of the
top therefore stand symmetric about the spine's centre line (offset
4.045 um, was 1.0 um), so each strap crosses a lower bank at the height
where its twin crosses the upper bank. M9, the bumps and the via stacks
are unchanged (commit bbaaece).

The figures of run I02 are given in the following table, against run I01.

====================================== ================ ================
Figure                                 I01              I02
====================================== ================ ================
Drop at the banks' nodes, VDD          2.17%            0.32%
Drop at the banks' nodes, VSS          1.80%            0.30%
Worst drop of the top, VDD             2.17% (bank)     1.15% (cell)
Worst drop of the top, VSS             1.80% (bank)     0.78% (cell)
Current nodes of a bank, VDD / VSS     111 / 111        1,061 / 1,172
Largest current in a cut               0.33 mA          0.077 mA
Largest current in the bank pin metal  1.09 mA          0.25 mA
Largest current in an M8 branch        3.7 mA           1.6 mA
Power (workload)                       500.2 mW         499.8 mW
====================================== ================ ================

The worst point is now the top's own clock buffer ``clkbuf_leaf_67_clk``
in the north station row, at 8.06 mV (1.151%). Only 0.35 mV of the share
is left there. The top's last VDD strap on M8 lies 4.3 um south of that
row since the straps moved, and the rows reach it through M5 and the
cell rails. The global route of the new grid read 6 tracks of overflow
(was 18), and the detailed route closed with no violation.

3 Drop summed over the levels
=============================

A bank's cells see the top's drop at the bank's supply node plus the
bank's own. ``make drop-sum`` adds the two for each rail from the last
whole run of each level and fails above 2%. On I02 with the bank's run
S10 it read 0.745% on VDD (0.315% at ``u_bank0`` and 0.430% in the bank)
and 0.795% on VSS (0.300% at ``u_bank3`` and 0.496% in the bank). Its bad
case in ``tests/cases/drop_sum_bad`` sums to 3.02% on VDD and fails.

4 What was tried before
=======================

The attempts before this one are recorded in ``slice_route.rst`` and are
summarised in the following table. Each took the figure down, but none
reached the cause.

======================================================= ========= =========
Change                                                  VDD       VSS
======================================================= ========= =========
M8 and M9 at 1.6 um and 8 um, bumps at 40 um            2.72%     3.41%
M9 straps 3.0 um wide                                   2.16%     1.91%
Bumps at 30 um, the specification's pattern             1.98%     1.53%
Stacks of six rows of cuts (DRC clean)                  2.46%     2.19%
Stacks split into single cuts on M6 and M7 (S09)        2.17%     1.80%
Supply pins cut to the stack landings (I02)             1.15%     0.78%
======================================================= ========= =========

The bump pattern, a 30 um checkerboard of 16 um pads (specification,
section 6.4), stays as it is. It is the chip's assumption and was not used
as a knob for the drop. The figures rest on the SRAMs' typical views and
the specification's read power, so they are estimates.

5 Whole run S11
===============

The sign-off command ran whole on the top of run P16 (commit 934a2c9), with
the bank's run S10 under it. Every check passed but ``record``, because
setup slack (+35.5 ps against +53.1 ps recorded) and wire length
(503,422 um against 521,924 um) had moved with the new grid. The slack and
routing checks of both levels were then run again with ``--record``, which
rewrote those figures in ``runs/signoff.csv``. The figures of S11 are given
in the following table, against S09.

=================================== =============== ===============
Figure                              S09             S11
=================================== =============== ===============
Setup slack, worst (SS)             +53.1 ps        +35.5 ps
Hold slack, worst (FF), both modes  +13.4 ps        +13.4 ps
Port register skew (SS)             25.1 ps         36.6 ps
Clock latency, skew (SS)            666 ps, 46 ps   650 ps, 52 ps
Static drop, VDD / VSS              2.17% / 1.80%   1.15% / 0.78%
DRC markers beyond stock blocks'    0               0
Placed cells                        22,063          21,989
Power (workload)                    500.5 mW        499.8 mW
=================================== =============== ===============

The port registers now lie up to 36.6 ps from the mean arrival, against
the limit of 41.7 ps. The margin is thinner than in S09, and the slack and
skew changes follow from the new M8 positions, which moved the via stacks
in the spine and the stations and so the routes around them.
