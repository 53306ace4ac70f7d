.. ===========================================================================
.. flat_timing.rst : record of the first flat timing run of the slice
.. ===========================================================================

====================
Flat timing, run F01
====================

1 Set-up
========

``make flat-timing`` ran on the routed top of run P10 and the routed bank of
run S03, with the bank's netlist and extracted parasitics in all four slots
(each bank's SPEF read with ``-path u_bankN``) and the top's own SPEF. Each
mode (``func``, ``shift``) ran at the slow and the fast corner, one corner
to a session, with the mode's sign-off SDC. Every driver of the top and of
each bank was annotated, and no line of either SDC matched nothing.

2 Results
=========

The figures of the four runs are given in the following table.

========== ============ ======== ========== ============================
Run        Setup WNS    TNS      Hold WNS   Port registers off the mean
========== ============ ======== ========== ============================
func slow  +28.8 ps     0        +36.5 ps   34.4 ps
func fast  +221.0 ps    0        +3.7 ps    16.8 ps
shift slow +1,735 ps    0        +36.5 ps   34.4 ps
shift fast +1,858 ps    0        +3.7 ps    16.8 ps
========== ============ ======== ========== ============================

The worst setup path lies inside every bank, from the rank register to the
address of the address-position table. The worst hold path also lies inside
every bank, from the rank register to the scan input of the row-base
register. Across the bank boundaries setup has +107 ps or more and hold
+33.4 ps or more at the fast corner (into ``u_bank2``). Shift hold at the
fast corner, the case of the design review's finding E5, is +3.7 ps flat.

The clock arrival over all 17,555 registers of both levels is given in the
following table (mean of the early and late rising edge, in ps).

================== ===================== =====================
Registers          Slow, mean (min-max)  Fast, mean (min-max)
================== ===================== =====================
Top (2,079)        645.1 (624.6-661.8)   393.3 (384.9-404.7)
Banks 0 and 1      651.0, 646.6          391.4, 394.2
Banks 2 and 3      674.9, 670.8          405.0, 408.3
All                659.0 (624.6-714.1)   398.9 (377.7-427.5)
================== ===================== =====================

The lower banks, which stand mirrored, are clocked about 25 ps after the
upper ones at the slow corner, and the top's registers 14 ps before the
mean of both levels. The furthest port register (``hv_out[235]`` of the
south station) lies 34.4 ps from that mean, within the 41.7 ps that the
sign-off command allows at each level. One action SRAM's clock pin is
clocked 64 ps before the mean, which no rule bounds.

3 Notes
=======

The tables of the bank have a typical view only. The top's SDC derates its
own action SRAMs by 10%, but the bank's tables, which do not exist at the
top's level, keep the cells' 5% in flat timing. The script therefore times
each run again with the tables at 10%, and the slack did not change. Both
corners use the kit's one set of extraction rules.

4 Runs F02 and F03
==================

F02 ran on the top of run P13 and F03 on that of run P14, with the same
bank. Both pass in both modes at both corners. The figures are given in the
following table.

========== ============ =========== ============ ===========
Run        F02 setup    F02 hold    F03 setup    F03 hold
========== ============ =========== ============ ===========
func slow  +23.5 ps     +36.5 ps    +1.9 ps      +33.6 ps
func fast  +198.3 ps    +3.7 ps     +185.5 ps    +3.7 ps
shift slow +1,740 ps    +36.5 ps    +1,746 ps    +33.6 ps
shift fast +1,860 ps    +3.7 ps     +1,862 ps    +3.7 ps
========== ============ =========== ============ ===========

The worst setup path of F03 runs from ``hv_in[208]`` into the north
station. Flat, its input delay counts from the mean of both levels'
registers (698.5 ps), some 10 ps later than the top's own mean, which the
top's sign-off uses (+22.6 ps there). Port registers lie within 30.4 ps of
the flat mean at the slow corner and 15.6 ps at the fast one.

5 Run F04
=========

F04 ran on the top of run P15, whose via stacks are split into single cuts.
It passes in both modes at both corners: setup +28.8 ps at the slow corner
and hold +3.7 ps at the fast one, both inside the banks, with shift setup
+1,744 ps (slow) and +1,860 ps (fast). Every bank boundary keeps at least
+111.5 ps of setup and +39.7 ps of hold (Haleakala-TCAM timing budgets,
section 3.3). Port registers lie within 32.0 ps of the mean of both levels
at the slow corner and 19.9 ps at the fast one. The path from ``hv_in`` into
the north station, +1.9 ps in F03, is no longer among the worst, and its
own slack was not reported.

6 Run F05
=========

F05 ran on the top of run I02, whose bank abstract gives the supply pins
as the stack landings and whose M8 straps moved, and on the bank rebuilt
with its constraints read after its parasitics (run S10). It passes in
both modes at both corners. Setup is +17.2 ps at the slow corner, on the
key input ``key_data[18]`` into the key port register, and hold +2.1 ps
at the fast one, inside the banks. Shift setup is +1,728 ps (slow) and
+1,859 ps (fast). Port registers lie within 33.0 ps of the mean of both
levels at the slow corner and 18.2 ps at the fast one.

The worst slack through each kind of bank boundary, over the four slots,
is given in the following table (func mode; shift mode gives the same
hold figures).

================= ============== ==============
Boundary          Setup (SS)     Hold (FF)
================= ============== ==============
Into a bank       +90.4 ps       +42.0 ps
Out of a bank     +89.7 ps       +70.4 ps
Inside a bank     +38.9 ps       +2.1 ps
================= ============== ==============

The worst hold path inside a bank is a scan-stitch path from
``rank_q[4]`` to the scan input of ``bpt_map_q[20]`` in channel 4, and it
reads +2.1 ps in all four slots. Both of its registers hang on the bank's
own tree, so the slot moves launch and capture alike. The bank alone read
+2.9 ps on the same layout (S10), so flat timing costs 0.8 ps of hold
here. The margin is thin but positive in every slot, and no slot differs
from another.
