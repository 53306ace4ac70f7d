.. ===========================================================================
.. release.rst : record of release 1.0
.. ===========================================================================

=====================
Release 1.0 run
=====================

1 Run
=====

Release 1.0 is commit 2d336df. It was cloned into a fresh folder with an
empty ``build`` folder, and ``make signoff`` ran there at eight threads.
The target built both levels from the RTL to GDS and views, ran the
sign-off command whole on the bank (run S12) and then on the top (run S13),
and then the project's own checks: the scan shift and reset-state
simulations, flat timing in both modes at both corners (run F06), the
routed-layout targets and the drop sum. Every part passed, and each
project check's bad case failed as it must. The target took 50 minutes
(10.2 GB of memory at most). ``make handoff`` then built the hand-off views
in 84 seconds, and the sign-off command ran once more on each level with
``--release`` (runs R01 and R02), whose reports mark both as releases with
nothing open. The verdict lines read as follows, each after the name of
its run.

::

   S12  SIGNOFF PASS tcam_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S13  SIGNOFF PASS tcam_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   R01  SIGNOFF PASS tcam_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   R02  SIGNOFF PASS tcam_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of S12 and S13 equals that of S10 and S11, which ran on the
same scripts in the working checkout, and F06 equals F05. The layout
therefore repeats exactly at a fixed thread count.

2 Figures
=========

The main figures of the release are given in the following table.

=================================== ================ ================
Figure                              tcam_bank (S12)  tcam_slice (S13)
=================================== ================ ================
Setup slack, worst (SS)             +5.6 ps          +35.5 ps
Hold slack, worst (FF), both modes  +2.9 ps          +13.4 ps
Port register skew (SS)             14.9 ps          36.6 ps
Clock latency, skew (SS)            321 ps, 59 ps    650 ps, 51 ps
Static drop, VDD / VSS              0.43% / 0.50%    1.15% / 0.78%
Placed cells                        18,834           21,989
SLVT share (routed)                 8.3%             11.8%
Power (workload)                    117.5 mW         499.8 mW
DRC markers beyond stock blocks'    0                0
Coverage, lines and branches        100%, 100%       100%, 100%
Mutants, all and control            96.7%, 100%      100%, 100%
=================================== ================ ================

Flat timing (F06) read +17.2 ps of setup at the slow corner and +2.1 ps of
hold at the fast corner, with every bank boundary at +89.7 ps of setup and
+42.0 ps of hold or more, and the port registers of both levels within
33.0 ps of their mean arrival. The drop summed over both levels at a bank
is 0.745% on VDD and 0.795% on VSS. The scan shift simulation passed every
chain (bank 8 of 8, top 9 of 9). The hand-off's view check read 160
figures with a largest difference of 0.9 ps, and the written constraints
of each mode gave the same worst slack as the sources at both corners.

3 Open
======

Nothing stands in ``signoff/pending``. The weak points are listed in the
README's open items: thin hold inside the banks (+2.1 ps flat), the top's
worst VDD drop 0.05 points inside its share, port-register skew of 36.6 ps
against 41.7 ps, a timing view without OCV derate on its clock-to-output
arcs, and power, drop and SRAM paths that rest on typical SRAM views and
estimated read power, so those figures are estimates.
