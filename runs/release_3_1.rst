.. ===========================================================================
.. release_3_1.rst : record of release 3.1, power recovery at 1.3 GHz
.. ===========================================================================

=====================================================
Release 3.1: power recovery at the 1.3 GHz grade
=====================================================

Release 3.1 is a new base layout of both levels with release 3.0's
function, grade and interface, and a tenth less power at the held
workload. The locked limits add a power goal at each level (bank at most
115.2 mW, top at most 488.5 mW). This record gives the baseline power of
release 3.0, the levers ranked from it, the attempts that decided the flow
and the figures before and after. Run names are those of
``runs/index.rst``. Figures are the flow's own (slow corner setup, fast
corner hold) unless a sign-off or flat run is named.

1 Baseline power of release 3.0
===============================

The power of release 3.0's routed levels was read from the reports and
``power/instances.tsv`` of runs S32 and S33 by ``scripts/power_breakdown.py``
(``make power-breakdown POWER_RUNS_DIR=...``). Its tables are kept in
``runs/release_3_1/baseline``: groups, kinds, cell classes, units, each
SRAM's enabled share and clock-pin power, and each clock gate's
enable-low share with the flops behind it. The script reconciles its rows
with the run's total to 0.01 mW and fails on a missing file or figure or an
unparsed line (bad case ``tests/cases/power_breakdown_bad``).

The sign-off power adds each SRAM's locked read power to its kit view,
whose clock pin costs 1.345 pJ an edge whatever ``ce_in`` is. The bank's
figure splits as given in the following table, against the plan's
estimate.

============================================ ========== ===========
Share of the bank (S32)                      Measured   Plan
============================================ ========== ===========
Locked read power (12 x 2.17 + 12 x 0.542)   32.54 mW   32.5 mW
SRAM kit views (24 x 3.63)                   87.06 mW   87.0 mW
Standard cells                               8.39 mW    8.5 mW
Total                                        128.00 mW  128.0 mW
============================================ ========== ===========

The split is confirmed. Of the standard cells, flops take 3.43 mW, the
tree's buffers 3.41 mW and the table buffers 0.45 mW. Hold buffers (2,772
cells) take 0.11 mW, the 53 clock gates 0.11 mW, spares 0.12 mW, repair
and other logic 0.63 mW, and the skew stage's delay cells 0.02 mW. Leakage
of the standard cells is under 0.1 mW, since 3.10 mW of the 3.15 mW of
leakage is the SRAMs' own.

The top's own 30.8 mW of S33 splits into 9.31 mW of repair buffers (8.09 mW
of it on the header-vector path), 7.31 mW of action SRAM kit views, 2.60
mW of locked read power, 4.88 mW of flops (3.33 mW in the header-vector
stations), 2.52 mW of tree buffers and 0.26 mW of bank feed repeaters, 1.37
mW of key and request repeaters to the banks, 0.89 mW of hold buffers and
0.32 mW of spares. The header-vector stations are the top's largest unit
with 12.89 mW.

The workload's enabled share of each SRAM (its ``ce_in`` high) is given in
the following table.

=================== ======= ================================= =============
SRAMs               Count   Enabled share                     Clock pins
=================== ======= ================================= =============
Bank APTs           12      six never; 0.181, 0.187, 0.099,   41.96 mW
                            0.098, 0.110, 0.104 (mean 0.065)
Bank BPTs           12      0.988 each                        41.96 mW
Action SRAM, low    1       0.489                             3.50 mW
Action SRAM, high   1       0.130                             3.50 mW
=================== ======= ================================= =============

A clock gate on each APT, enabled by its own chip enable, would therefore
save about 39.2 mW a bank, and one on each action SRAM 4.8 mW at the top.
Gating the BPTs would save 0.49 mW. Of the bank's 53 register clock gates,
20 hold their enable low for at least half of the run (the seven readback
gates never open, the twelve default-vector gates and the write-data hold
gate are low 99.8% of the time), and at the top 22 of 25. Those registers
are gated already, so the ungated ones that remain are the port, operation
and valid registers, which the specification never gates (P5), and the
header-vector stations, which load in every cycle. No register gate was
added (P7).

2 Levers
========

The levers were ranked from the baseline as follows.

1. SRAM clock gates on the APTs and the action SRAMs: about 44 mW of a
   bank's and the top's clock-pin power, more than the bank's goal needs
   (12.8 mW).
2. Tree power: 3.4 mW a bank, and the tree must keep its insertion delay.
3. Sizing and Vt: the standard cells' 8.4 mW a bank holds under 0.1 mW of
   leakage, and downsizing would take metal-only reach (P4).
4. Hold buffers (0.11 mW a bank, 0.89 mW at the top), wire and leakage:
   each under 1% of its level.

The SRAM clock gates alone meet both goals with room (section 4), so the
other levers were measured and not taken. Sizing recovery was not run, so
every stage keeps the slack the flow gives it, and the metal-only reach of
release 3.1 is given in section 4 beside release 3.0's.

The gate is ``tcam_sram_clock_gate`` (ICGx5_ASAP7_75t_L), inside the APT
and action SRAM wrappers, with ``scan_en`` as its test enable and the
SRAM's own chip enable as its enable, so the SRAM sees a clock edge only in
a cycle that it reads or writes. The SRAM model holds its output in every
other cycle, so no read changes. ICGx5 gives an edge of about 46 ps at the
typical corner into the 25 fF clock pin and its wire, against ICGx3's 70
ps, under the 60 ps clock-slew limit. The BPTs stay ungated.

The mutant check draws 30 mutants over all modules and 20 in control
logic, so the gates' own mutants were read in four draws at each level
(the default and ``--seed`` 1 to 3), each with lock, design, bench,
coverage and mutants passed. The drawn mutants of the gates and of the
enables that they share with the SRAMs are given in the following table.

======= ===== ========================================================= ===========================
Level   Draw  Mutant                                                    Verdict
======= ===== ========================================================= ===========================
bank    0     APT gate's clock stuck at 0 at its CLK pin                caught (``ordering``)
bank    1     APT gate's test enable inverted                           set aside (scan mode)
bank    1     ``apt_enable`` stuck at 1                                 set aside (idle RAM pins)
bank    1     ``apt_enable`` inverted; stuck at 0                       caught (``tables``)
bank    2     APT gate's test enable inverted                           set aside (scan mode)
bank    3     APT gate's enable stuck at 0 at its ENA pin               caught (``ordering``)
bank    1-3   ``stage6_lookup`` or ``present_q`` in ``lookup_present``  caught, all six
top     0     APT gate's test enable stuck at 0                         set aside (scan mode)
top     0     action SRAM's gated clock inverted                        caught (``ecc``)
top     1     action SRAM's gated clock inverted                        caught (``ordering``)
top     2     APT gate's gated clock stuck at 1                         caught (``tables``)
top     3     APT gate's enable stuck at 1 at the SRAM                  set aside (idle RAM pins)
top     3     APT gate's clock inverted                                 caught (``tables``)
top     3     action SRAM's enable inverted                             caught (``ordering``)
======= ===== ========================================================= ===========================

No mutant of the SRAM gates or of their enables survived. An enable stuck
at 1 changes only an SRAM's idle pins, which the check sets aside by rule
rather than by proof, and one stuck at 0 loses reads, which the held bench
catches. Every draw passed the bars, but the draws left survivors outside
the SRAM gates, in code that release 3.1 did not change, as given in the
following table. The bench is held, so no better test was added at this
release, and they stay open (section 5).

======= ===== ==================================================================================
Level   Draw  Survivor
======= ===== ==================================================================================
bank    0     ``stage4_bpt`` stuck at 1 in the BPT readback select (also release 3.0's, S32)
bank    1     a constant bit inverted in the encoder's rule select, ``rsp_rule``
bank    1     a sub-word's ``rst_n`` stuck at 1 in ``stage5_read`` of the control
bank    3     a constant bit inverted in the word select of a sub-word's vector readback
top     2     a readback gate's clock inverted (``u_readback_gate``, never enabled in the workload)
top     2     ``apb_pready`` stuck at 0 in the APB respond term
top     3     ``core_rst_n`` stuck at 1 in the spine line's valid register
top     3     ``apb_pwrite`` stuck at 1 in the LOCK set term
======= ===== ==================================================================================

3 Attempts
==========

Each attempt below is a whole run of the flow (about two minutes a level).
The table gives the flow's final setup and the repair stage's hold of the
level named, its mean register arrival from the clock pin at both
corners, and the view latency
that the top balances the banks against (the middle of the bank view's
minimum and maximum clock tree paths at a 20 ps edge, slow corner).

====== ======= ===================================== ======== ======= ================= =========
Run    Level   Change                                Setup    Hold    Mean SS / FF      View
====== ======= ===================================== ======== ======= ================= =========
A12    bank    release 3.0                           +21.3    +9.3    365.2 / 211.4     319.3
A13    top     release 3.0                           +25.9    +12.8   650.1 / 388.7     319.3
A14    bank    gates fed like table buffers          -5.8     +6.0    470.6 / --        --
A15    bank    root at the pin, strays released      +17.6    +5.6    392.3 / --        365.9
A16    bank    trunk of BUFx8 and BUFx12             +12.3    +5.1    360.8 / --        338.5
A17    top     A16's bank, A13's flow                +1.5     +10.8   679.5 / --        338.5
A18    top     held mean, tree stage only            +2.4     +11.8   670.7 / --        338.5
A19    top     held mean on the routed tree          +3.6     +11.4   651.3 / 408.3     338.5
A20    bank    pins from release 3.0's table         +27.4    +9.0    353.5 / 204.9     328.9
A21    top     A20's bank                            +13.3    +13.6   650.6 / 401.8     328.9
A22    bank    routed slew round, spare flops        +26.9    +8.9    353.5 / 204.9     327.1
A23    top     A22's bank                            -0.1     +10.2   652.3 / 410.6     327.1
A24    top     trunk of BUFx8 and BUFx12             -7.4     +11.1   649.1 / 402.0     327.1
A25    top     mean held again after the bank pins   -0.1     +10.2   652.3 / 410.6     327.1
A26    top     hold trim to 14 ps                    -0.8     +7.2    652.4 / 410.6     327.1
A27    top     long tree nets on double width        -0.3     +10.2   650.1 / 409.3     327.1
A28    top     tree buffers at most 80 um apart      -78.2    +7.1    889.3 / 539.2     327.1
A29    top     north station flops on LVT            +4.1     +9.5    648.6 / 399.9     327.1
A30    top     every port input flop on LVT          +0.4     +9.5    653.2 / 415.0     327.1
A31    top     hold padding in LVT delay cells       +1.0     +12.4   651.2 / 414.0     327.1
A32    top     hold trim to 12 ps                    +5.0     +9.1    651.7 / 414.5     327.1
A33    top     the north station's trim alone        +3.7     +11.1   651.6 / 414.4     327.1
A34    top     long tree wires split                 +2.7     +11.0   645.9 / 393.3     327.1
A35    top     the root in the held mean             -3.5     +10.8   651.1 / 397.1     327.1
====== ======= ===================================== ======== ======= ================= =========

The top's flow reads the north station's input paths 5 to 22 ps away from
sign-off, so from A25 on each top was also judged by the sign-off
command's slack and clock checks alone (``--only slack,clocks``, a
minute or two) and by flat timing, as given in the following table.

====== ==================== ==================== ========================= ======================
Run    Sign-off setup/hold  Sign-off mean SS/FF  Flat setup/hold           Flat port registers
====== ==================== ==================== ========================= ======================
A21    +25.6 / +7.3 (S35)   667.2 / 416.5        +5.8 / +7.9 (F16)         25.2 ps
A25    -5.2 / +7.7          664.6 / 421.7        --                        --
A26    -3.2 / +5.1          --                   --                        --
A29    -0.3 / +6.0          656.4 / 408.5        --                        --
A30    +3.1 / +10.1         662.5 / 424.0        -0.7 / --                 22.6 ps
A31    --                   --                   -0.7 / --                 24.1 ps
A32    +30.6 / +5.5         --                   +22.5 / -8.1              35.6 ps
A33    --                   --                   +17.9 / -5.8              35.5 ps
A34    +9.4 / +9.2          655.9 / 402.9        +1.0 / +12.1              26.5 ps
A35    +2.8 / +8.8          660.7 / 406.4        +0.7 / +9.0               31.6 ps
====== ==================== ==================== ========================= ======================

3.1 The gates in the bank's tree (A14 to A16)
----------------------------------------------

The bank's tables are taken off the tree builder and each gets a buffer
beside its clock pin, fed from the ungated tree net that brings the pin
nearest the mean register arrival. A14 moved each APT's gate there in the
buffer's place and fed its clock pin the same way. Its tree came out 134
ps later at the tree stage and its ports failed by 5.8 ps. Two causes were
found. The tree builder set the root buffer down 113 um from the clock
pin, whose edge then took 105 ps. And it gives its buffers the group of
some of their sinks while placing them in another region, so legalization
pulled tree buffers up to 115 um back into their groups' regions, and the
gates 87 um back into the strip. A15 moved the root beside the pin and let
every cell that stands outside its group's region join the region it
stands in: the mean at the tree stage fell to 388.7 ps and the tables came
within the errors of release 3.0. But the tree was deeper than release
3.0's, and the view latency rose 46.5 ps. With BUFx4 left out of the trunk
(A16) the tree stage's mean was 359.8 ps against release 3.0's 374.0 ps.
The sign-off command's power group alone (``--only power``) read 88.4 mW
on A16's bank, and the whole runs S34 and S36 88.46 mW.

3.2 The top's mean arrival (A17 to A19, A24, A27, A28, A34, A35)
-----------------------------------------------------------------

The top's registers waited for the latest bank, whose pin the feed chains
cannot bring earlier, plus the early share. With A16's bank the view
latency was 19 ps above release 3.0's, although flat timing found the
bank's registers 331.7 ps after its pin against 332.4 ps in F15: the
view's middle is set by the earliest SRAM clock pin. The wait chain then
took one buffer more, and the top's mean came out 29 ps late (A17). A18
set the wait for release 3.0's mean at the tree stage (713.1 ps) instead,
but the routed mean came out 40.6 ps below the estimate against 63 ps in
A13, 20.6 ps late. A19 holds the routed mean: the skew stage resizes the
wait buffers, or takes one out, one change at a time, to release 3.0's
routed 650.1 ps, before the bank pins are balanced.

The fast corner's mean did not follow: with the slow one held it stayed
13 to 22 ps late (A19 to A26). A buffer's delay scales by 1.65 to 1.95
between the corners, whatever its size or Vt, so no change of the wait
chain can bring the fast corner down while the slow one stands. The
trees of A19 to A26 came out with fewer and longer stages than A13's,
wires of up to 200 um between tree buffers, whose own delay does not scale
with the corner. A trunk of BUFx8 and BUFx12 (A24) and double-width wires
on the long tree nets (A27) left the fast corner where it was, so the
wire's resistance was not the cause. A limit of 80 um between tree
buffers (A28) made the tree 240 ps deeper. A34 splits each tree net whose
farthest load lies over 110 um from its driver with one BUFx12 halfway
(26 nets): the fast corner's mean came to 402.9 ps at sign-off, but with
one wait buffer left the routed mean could only land 4.2 ps low. A35 lets
the held mean resize the root buffer too, with sizes up to BUFx16f, and
sign-off read 660.7 ps at SS and 406.4 ps at FF, within 2.3 and 4.9 ps of
release 3.0's. The flow's routed mean reads 8 to 17 ps below sign-off's
(runs S35, A25, A29, A30, A34, A35), so the figure is held to a few
picoseconds by the flow and checked at sign-off.

3.3 The bank's pins, slew and spares (A20, A22)
------------------------------------------------

The pin placer moved the bank's clock pin 8 um for the twelve new gates,
and the top's placement and trees follow the bank's pins. A20 places every
bank pin from release 3.0's pin table (``doc/reference/tcam_bank_pins_3_0.csv``),
so the bank's abstract equals release 3.0's byte for byte.

S34, the whole sign-off of A20's bank, failed one check: a 110 um net from
an AO21x1 to a hold buffer routed on thin layers to 327 ps against the 320
ps slew limit. Its estimate had met the limit, and a second slew repair
with a 20% margin ahead of routing left it at 328 ps. A22 repairs the pins
over the limit on the extracted wires after the fix stage's detailed
route, and routes their nets again: one cell was resized and four nets
rerouted. S34 also gave 60.4 ps of clock skew against the 60 ps aim, from
spare flops at the channels' ends up to 17 ps after the latest register,
which the leaf repair leaves out. A22 moves each spare flop further than
18 ps from the mean to the ungated leaf within 20 um, or 40 um, that
brings it nearest the means: five were moved, and the register spread fell
from 55.5 to 37.7 ps.

S35, the whole sign-off of A21's top on A20's bank, passed every check
but ``levels``, which failed on S34's bank: setup +25.6 ps, hold +7.3 ps,
clock skew 37.9 ps, power 380.3 mW, drop 0.887%, mean arrival 667.2 ps at
SS (release 3.0: 663.0 ps) and 416.5 ps at FF (401.5 ps). Flat timing of
that pair (F16) passed in both modes: setup +5.8 ps (``res_action[55]``
out), hold +7.9 ps, port registers within 25.2 ps.

3.4 The north station's window (A25, A26, A29 to A33)
------------------------------------------------------

The north station captures ``hv_in`` beside its pins, so its setup at the
slow corner and its hold at the fast corner share one window that the
budgets fix and the hold padding divides. On A23's top it missed setup by
5.2 ps at sign-off (A25). Its flops stood 7.8 ps before the reference
register at SS and 10.1 ps after it at FF, the mark of a wire-heavy leaf,
which costs setup at SS and padding at FF. Trimming all hold padding to 14
ps (A26) gained 2 ps. LVT capture flops, whose setup time at SS is 11 ps
shorter than RVT's and whose hold time is 0.5 ps longer, brought the
station to +4.1 ps, but the scan link into the reset stage then missed by
0.3 ps (A29), so every flop that an input port reaches other than by the
clocks and test controls is LVT (A30, 1,011 flops): sign-off passed by
3.1 ps, flat timing failed the station by 0.7 ps. Hold padding in LVT
delay cells alone (1.76 times their fast-corner delay at SS, against 1.93
for RVT) left it there (A31): the padding on the station was mostly
BUFx2. A trim to 12 ps everywhere (A32) passed setup by 22.5 ps in flat
timing but failed the key port's hold there by 8.1 ps, and the station's
trim alone (A33) failed the station's own hold by 5.8 ps at FF in flat
timing, where the top's registers stood 35 ps after the banks'. That
lateness was the fast corner's mean of section 3.2, and A34 and A35, with
the long wires split, passed flat timing with the station's trim at 12
ps.


4 Release run
=============

A fresh clone of commit de752c5 with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 40 minutes 49 seconds and
exited 0. Its levels equal runs A22 and A35, since the flow repeats itself
at a fixed thread count. The sign-off reports give the following lines.

::

   SIGNOFF PASS tcam_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals power_mw pass 88.46 (at most 115.2)
   SIGNOFF PASS tcam_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port_skew/func/SS/clk 0.03166 ns (at most 0.038462), u_header_stations.north[496]$_DFF_P_/CLK at 0.6924, mean 0.6607
   port_skew/func/FF/clk 0.028409 ns (at most 0.038462), u_header_stations.north[496]$_DFF_P_/CLK at 0.4348, mean 0.4064
   setup/func/SS 0.002778 ns (at least 0), hv_in[492] to u_header_stations.north[492]$_DFF_P_/D
   hold/func/FF 0.008752 ns (at least 0), hv_in[63] to u_header_stations.north[63]$_DFF_P_/D
   ir drop/VDD 0.93743 % (at most 1.2), 6.56 mV at rebuffer1158 (315.63, 284.31)

The power of the top (S37) is 382.77 mW, the bank's (S36) 88.46 mW. Every
project check passed and each bad case failed as it must: scan shift
through the 8 chains of the bank and the 9 of the top, the reset state of
both netlists and the RTL, flat timing in both modes at both corners (F17:
setup +0.74 ps, hold +9.00 ps, port registers within 31.6 ps), the layout
targets with the spare check, and the drop sum (1.036% and 0.756%). The
before-and-after figures of both levels are given in the Haleakala-TCAM
README, section 1, and the power by group and class in the integration
datasheet, section 13. The power tables of both runs are kept in
``runs/release_3_1/release``.

The routed levels of the release run are shown in the following pictures,
the bank first (``doc/pictures/tcam_bank_3_1_final.png`` and
``tcam_slice_3_1_final.png``).

.. image:: ../doc/pictures/tcam_bank_3_1_final.png
   :alt: Routed tcam_bank of release 3.1

.. image:: ../doc/pictures/tcam_slice_3_1_final.png
   :alt: Routed tcam_slice of release 3.1

The release bars passed in the same clone: ``signoff run --release`` gave
SIGNOFF PASS for the bank (R09, 29 passed, the record check among them)
and the top (R10, 30 passed).

``make handoff`` in the same clone built the views of both levels with the
top's pin table equal to release 2.0's (1,613 pins) and the view check
passed (160 checks, largest difference 1.20 ps). The insertion-delay
comparison failed: 103 of 192 arcs of the top's views lie within 5 ps of
release 3.0's (section 5), so ``make handoff`` exited 2 after writing the
views, the manifest and ``build/handoff/insertion_delay.tsv``.

5 Open items
============

* The top's clock skew is 64.2 ps against the project's aim of 60 ps, with
  the north station's leaves up to 33 ps after the mean and three spare
  groups' flops 21 ps before it. The bank's spare repair of A22 was not
  carried to the top.
* The insertion-delay arcs of the top's views moved more than 5 ps from
  release 3.0's, although the mean arrival is held (660.7 and 406.4 ps
  against 663.0 and 401.5 ps): ``clk``'s maximum by -18.8 ps at SS and
  +9.4 ps at FF, its minimum by +6.8 ps at SS, and ``apb_pclk``'s minimum
  by -31.0 ps at SS. In release 3.0 the action SRAMs' clock pins stood
  30 ps before the top's registers (F15), and the gates of release 3.1 are
  fed toward the mean. The parent balances against the mean (integration
  datasheet, section 3.1), which is held.
* The top's setup (+2.8 ps), flat setup (+0.7 ps) and flat port registers
  (31.6 ps) keep less room than release 3.0's. The north station's window
  is the limit, and its leaves are the late ones.
* The bank's drop is 0.796% of its 0.8% share at two clock buffers.
* Eight mutant survivors of the seeded draws (section 2) need tests that
  the held bench does not have.
* Not run: sizing or Vt recovery, clock tree power by restructuring, and
  register gates, since the SRAM gates met both goals with 27 and 106 mW
  to spare; a whole sign-off of release 3.0's and release 2.1's rebuild
  recipes (only their first checks, README section 2.1).
