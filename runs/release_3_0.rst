.. ===========================================================================
.. release_3_0.rst : record of release 3.0, the 1.3 GHz grade
.. ===========================================================================

===============================
Release 3.0: the 1.3 GHz grade
===============================

Release 3.0 is a new base layout of both levels, all masks, with release
2.1's function folded into the RTL and the core clock at 769.23 ps. The port
budgets of the top stay in picoseconds, so the whole 64.1 ps comes out of
the slice's side of every port stage. This record gives the baseline at the
new period, the causes read from it, the attempts that decided the flow and
the figures before and after. Run names are those of ``runs/index.rst``.
Figures are the flow's own (slow corner setup, fast corner hold) unless a
sign-off or flat run is named.

1 Baseline at 769.23 ps (run B01)
=================================

Release 2.1's placed and routed levels were timed at 769.23 ps with the
functional sign-off constraints, every endpoint class counted by pipeline
cycle (``flow/handoff/endpoint_slack.tcl``). The reports are kept in
``runs/release_3_0/baseline``. The classes that fail are given in the
following table.

=========== ===== ====================== ======== ======= ======== =========
Level       Cycle Class and group        Corner   Ends    Failing  Worst
=========== ===== ====================== ======== ======= ======== =========
bank        3     ingress registers      slow     278     3        -21.1 ps
bank        3     ingress gate enables   slow     2       2        -17.5 ps
bank        6     rank registers         slow     208     10       -18.4 ps
bank        7     APT data pins          slow     1,656   1        -1.1 ps
top         1     key port registers     slow     137     72       -24.7 ps
top         hv1   north station          slow     640     356      -15.7 ps
flat        1     ``key_data[70]`` in    slow     --      741      -35.4 ps
=========== ===== ====================== ======== ======= ======== =========

Hold passed at every class of both levels. Placed with ideal clocks, both
levels met the period (bank rank stage +10.4 ps, top +57.2 ps at the bank
pins). Flat timing also put eight of bank 0's and bank 2's ingress registers
39.5 ps after the common mean arrival, over the grade's 38.5 ps.

The causes read from the paths:

* Key port and north station: the key register's input passes a port
  buffer, a slew buffer and four delay cells, 185 ps at the slow corner,
  for 57 ps of hold at the fast corner against the 5 ps aimed at. The flow
  trimmed the padding at its last stage and then repaired hold again, which
  put back 1,603 of the 1,751 buffers it had taken off.
* Bank ingress: the input budget of 458.3 ps left the bank 311 ps for the
  request decode, while the top's side of ``req_subword``, ``req_op`` and
  the other controls kept 110 to 340 ps. Only ``req_data`` to the banks of
  the far row is tight on the top's side (+0.2 ps).
* Bank rank: the launching flop (``bpt_lo_q``) sits behind its gate 52 ps
  after the capturing one, on a tree whose leaves spread over 90 ps.

2 Attempts
==========

Each attempt ran the whole flow of the level named (about two minutes a
level) and was judged on the flow's own timing, the endpoint classes and
flat timing (``make flat-timing-runs``) before a sign-off run.

2.1 First run at the new period (A01)
-------------------------------------

The flow at 769.23 ps with three changes read from the baseline: the bank's
budgets moved toward equal slack on both sides of each port group
(Haleakala-TCAM timing budgets, section 3.1), the post-route hold trim moved
after the last hold repair, and the port-register goal of each level taken
from the constraints' period (within 6.7 ps of the limit in the bank, 11.7
ps in the top).

=================== ============ ==========
Figure              Baseline     A01
=================== ============ ==========
Bank setup          -21.1 ps     +9.2 ps
Bank hold           +13.2 ps     +9.6 ps
Top setup           -24.7 ps     +35.6 ps
Top hold            +9.8 ps      +11.4 ps
Key port setup      -24.7 ps     above +80 ps
Key port hold       +35.5 ps     +3.5 ps
Flat setup          -35.4 ps     -3.0 ps
Flat hold           +33.5 ps     -8.6 ps
Flat port registers 39.5 ps      49.0 ps
=================== ============ ==========

Sign-off of the bank (S27) then failed on one path by 1.8 ps, the input
``req_subword[2]`` into ``stage3_selected[3]``, which the flow had read at
+9.2 ps. Sign-off's own extraction gave every piece of it a little more
(launch reference +2.4 ps, data +5 ps, capture -1.9 ps, setup time +1.8 ps).
The flat misses had one cause: the tree step sets each bank pin's delay
buffers from placement estimates, which put the top's registers some 70 ps
later than the routed tree does, so the banks, which hold most registers,
came 29 to 54 ps after the top's registers and took the common mean with
them. The top's port registers and outputs then sat far from the mean.

2.2 Banks at the top's mean (A02 to A04)
----------------------------------------

* A02: the fix stage brought each bank pin to the top's mean register
  arrival less the bank's view latency, on the routed tree, by taking off
  delay buffers. Flat timing then read setup +12.4 ps, hold +4.2 ps and
  the port registers within 22.4 ps, with the banks within 4 ps of the top.
* A03: with the last repair aimed at 20 ps (sign-off had read 11 ps more
  than the flow on S27's path) the bank reached +20.5 ps, and signed off
  (S28: setup +18.8 ps, hold +5.4 ps). Its new views gave the top another
  placement, on which the tree builder hung the bank pins 455 ps down the
  tree and delayed every register to match (813 ps at placement, 758 ps
  routed). With 30 ps per delay buffer, banks 0 and 2 stayed 25 ps late:
  top +0.5 ps, flat -14.3 ps at the north station.
* A04: the banks taken off the tree builder like the SRAMs, each fed by a
  buffer of its own from the register tree net that brings it nearest the
  top's mean less its latency, and the routed stage adding delay buffers
  one at a time, each measured. Top +13.2 ps, flat setup +4.4 ps and hold
  +10.0 ps, port registers within 22.9 ps, banks within 5 ps of the top.
  The top signed off (S29: setup +12.8 ps, hold +10.1 ps, clock skew
  47.1 ps). Only the bank's clock skew (75.7 ps, S28) missed its aim.

2.3 Bank clock skew (A05 to A12)
--------------------------------

The bank's tree builder reported 16 ps of skew at placement; routed, the
leaf means spread over 62 ps. The early end was a few leaves near the
clock pin, the late end the gated subtrees at the channels' ends, whose
``ICGx1`` gates drive their first buffer with an 80 to 100 ps edge.

* A05: after routing, a delay buffer ahead of each leaf more than 18 ps
  early and a larger gate (``ICGx4``) or buffer above each leaf more than
  18 ps late where that made it earlier. The bank's leaf spread fell from
  62.4 to 35.1 ps, and the bank kept +21.2 ps. Its views gave the top yet
  another tree, whose leaves spread from -39.6 to +34.2 ps: top -40.3 ps
  at the north station, 40 ps early against the mean. The top's
  port-register move refused moves that gained setup but left less than
  15 ps, a fault of its rule.
* A06, A07: the same leaf repair at the top and the move rule mended: top
  -5.2 ps at the north station, behind 252 ps of delay cells whose fast
  corner hold read 29 ps at the end against the 18 ps the trim had kept.
  The trim read hold through the clock edits of the same stage, whose new
  nets had no parasitics yet.
* A08: a stage of its own (``skew``) for the clock edits, routed and
  extracted before the repair stage sizes, pads and trims. The top's tree
  came out shallow (557 ps at placement), and banks 1 and 3, far from any
  net that early, were fed 91 ps late: flat -20.2 ps.
* A09: each bank pin fed by a chain of repeaters of its own from the root
  buffer, the register tree delayed behind the root for the latest bank,
  and the nearer banks given delay at their pins. Flat -12.2 ps on a scan
  link into the key port and -11.7 ps of hold at a scan output, with banks
  0 and 2 30 ps late after routing.
* A10: the skew stage takes delay buffers off a late bank pin as well as
  adding them. Banks within 11 ps of the top; flat -14.8 ps (scan link) and
  -5.5 ps of hold (scan output).
* A11: setup repaired once more after the hold trim, and a hold margin of
  20 ps in the repair stage: top +26.0 ps, flat +17.5 ps, flat hold -3.7 ps
  at ``res_rule[6]``, whose hold the trim had taken to 18 ps. Flat timing
  reads an output's hold against a reference register inside a bank, with
  less of the tree in common than the top's own reference.
* A12: the hold buffers ahead of the top's outputs are kept out of the
  trim. Flat setup +16.5 ps, hold +6.5 ps in both modes, port registers
  within 20.3 ps; bank leaf spread 39.6 ps in flat timing.

3 Port input windows (G2)
=========================

The key port and north station take their inputs from pins beside them, so
their setup at the slow corner and hold at the fast corner share one window
that the hold padding divides. The bank's ingress registers do the same
behind the bank's pins. The worst slack of each port input stage, before
detailed routing (global route) and at the end (final), both at run A12's
commit, is given in the following table. The flow's own extraction and the
functional constraints are used, so the figures differ by a few
picoseconds from the sign-off runs.

=========== ============================ ============ ============ ============ ============
Level       Stage                        Setup, route Hold, route  Setup, final Hold, final
=========== ============================ ============ ============ ============ ============
top         ``key_e1``                   +19.6 ps     +17.8 ps     +64.5 ps     +12.2 ps
top         ``tag_e1``                   +47.5 ps     +20.0 ps     +71.1 ps     +13.6 ps
top         ``valid_e1``                 +82.5 ps     +37.3 ps     +100.9 ps    +27.3 ps
top         north station                -23.5 ps     +23.3 ps     +30.7 ps     +14.4 ps
bank        ``stage3_selected``          +14.9 ps     +20.5 ps     +47.5 ps     +10.6 ps
bank        ``stage3_key``               +24.0 ps     +22.5 ps     +54.6 ps     +11.5 ps
bank        ``write_data_q``             +8.3 ps      +16.8 ps     +55.1 ps     +7.7 ps
bank        ingress gate enable          +20.8 ps     +98.5 ps     +22.8 ps     +86.8 ps
=========== ============================ ============ ============ ============ ============

At global route the north station's window is 0 ps wide in sum (-23.5 and
+23.3): its hold padding, sized at the tree stage, holds the whole window.
The repair stage trims it after the last hold repair, down to 18 ps of hold
at the fast corner as its own estimate reads it, which leaves +30.7 ps of
setup and +14.4 ps of hold. The baseline had the same stage at -15.7 and
+21.0 ps, and the key port at -24.7 and +35.5 ps.

4 Figures of the grade
======================

The levels of A12 (bank) and A13 (top) were signed off whole, with every
project check, before the release run. The main figures are given in the
following table against release 2.1's (S24, S26, F13, measured at 1.2
GHz) and the baseline.

========================== ============= ======== ============= ============
Figure                     Release 2.1   Baseline Release 3.0   Run (3.0)
========================== ============= ======== ============= ============
Bank setup                 +39.5 ps      -21.1 ps +21.9 ps      S30
Bank hold                  +9.9 ps       +13.2 ps +8.8 ps       S30
Top setup                  +45.7 ps      -24.7 ps +23.0 ps      S31
Top hold                   +9.0 ps       +9.8 ps  +9.7 ps       S31
Flat setup                 +28.7 ps      -35.4 ps +16.5 ps      F14
Flat hold, both modes      +9.8 ps       +33.5 ps +6.5 ps       F14
Flat port registers        39.5 ps       39.5 ps  20.3 ps       F14
Bank clock skew            99.9 ps       --       38.1 ps       S30
Top clock skew             69 ps         --       41.2 ps       S31
Top clock latency, slow    747.0 ps      --       663.0 ps      S31
Bank drop, VDD             0.73%         --       0.60%         S30
Top drop, VDD / VSS        1.00% / 0.78% --       0.98% / 0.85% S31
Drop summed, VDD / VSS     1.04% / 0.83% --       0.94% / 0.84% drop-sum
Power, top with four banks 501.7 mW      --       542.8 mW      S31
SLVT share, bank / top     9.3% / 11.9%  --       13.4% / 19.7% check-layout
========================== ============= ======== ============= ============

Every margin aim of the grade is met: hold +6.5 ps flat in both modes
(aim +5 ps), clock skew 38.1 and 41.2 ps (aim 60 ps), flat port registers
within 20.3 ps (limit 38.5 ps). The drop needed no change to the grid: the
bank's worst node fell from 0.73% to 0.60% with the new base, and the top's
stays in the north station band, 0.22 points inside its share. No RTL
changed for timing. Sign-off report excerpts:

.. code-block:: text

   S30  SIGNOFF PASS tcam_bank: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
        setup_slack_ns=0.021897 hold_slack_ns=0.008762 power_mw=128
   S31  PASS  drc  3 of 3 items passed, 1592 s
        SIGNOFF PASS tcam_slice: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
        setup_slack_ns=0.023043 hold_slack_ns=0.00966 power_mw=542.77
   F14  func slow: setup 16.45 ps (TNS 0.00, 0 failing), hold 36.78 ps,
        port registers within 20.3 ps of the mean, pass
        func fast: setup 156.58 ps, hold 6.50 ps (0 failing), port registers
        within 22.0 ps of the mean, pass

5 Figures of the 1.2 GHz grade left in the checkout (G6)
========================================================

The checkout was searched for the 1.2 GHz figures (``833``, ``0.8333``,
``458.3``, ``1.2 GHz``, ``41.7 ps``) after the documents were brought to
the grade. What remains is given in the following table with its reason.

===================================== ===================================================
Where                                 Why it stays
===================================== ===================================================
locked limits of both levels          comments that give the specification's 1.2 GHz
                                      read power from which the grade's is derived
testbench, default of the period      the held bench's default; sign-off and the bench
                                      script pass the design description's period
design review, M2 and G6              findings of release 2.1 and of this release
timing budgets, section 3.1           the derivation starts from release 1.0's split
specification, sections 1.1 and 4.3   the earlier releases' clock and reset lengths
README, release notes                 release 2.1's figures and the rebuild of 2.0 and
                                      2.1 against their own limits
integration datasheet, releases       sections that describe releases 1.1 to 2.1
run records and ``runs/signoff.csv``  records of earlier runs
===================================== ===================================================

No constraint, script, bench or design description holds a typed 1.2 GHz
figure. The gate-level reset-state benches and the bench script take the
period from the design description, the constraints from
``constraints/tcam_core_clock.sdc``, and the flow's port-register goals and
flat timing's spread limit from the constraints' clock.

6 Fold, and releases 2.0 and 2.1 (G3, G4)
=========================================

The fold commit (fbb69fc) applied release 2.1's three patches to the RTL,
the testbench, the model and the interface datasheet, replaced the status
synchronizers' resetless inverted pair by ``tcam_sync2`` with its reset tied
inactive (outside the scan chains, by the flow's scan exclusion), moved the
status crossing into the top's configuration and took the grade's locked
limits. The bench files are the locked ones byte for byte. On that commit
``signoff run --only lock,design,bench`` passed at both levels (3, 14 and
15 items for the bank, 3, 14 and 16 for the top), including the APB run
that reads STATUS right after an APB reset. Chain 8 holds 449 flops, LOCK
among them and neither synchronizer stage, and the crossings check passed
in S31 with the status crossing in the top's configuration.

Releases 2.0 and 2.1 are rebuilt from a clone of db3012f in a folder whose
parent holds no locked limits (README, section 2.1). There the lock check
reported that it compared nothing, and the bank's lock, design and bench
checks passed against release 2.1's own 1.2 GHz limits. The whole ``make
signoff`` of that commit was not repeated; its record stays S24 to S26 and
R06. That commit's ``runs/signoff.csv`` predates run S26, so the recipes
were later moved to the record commits e78e18b and 1ff3a0e (README,
section 2.1).

7 Release run
=============

A fresh clone of commit 399ee9f with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 40 minutes 48 seconds and
exited 0. Its figures equal the interim runs' to the last digit, since the
flow repeats exactly at a fixed thread count.

* S32: SIGNOFF PASS ``tcam_bank``, 28 passed (setup +21.9 ps, hold +8.8 ps).
* S33: SIGNOFF PASS ``tcam_slice``, 29 passed (setup +23.0 ps, hold +9.7 ps,
  DRC on 372 sampled windows).
* Every project check passed: scan shift through 8 of 8 chains of the bank
  and 9 of 9 of the top, reset state of both netlists and of the RTL, flat
  timing in both modes at both corners (F15: setup +16.5 ps, hold +6.5 ps,
  port registers within 20.3 and 22.0 ps), the routed-layout targets and
  the spare check of both levels, and the drop sum (VDD 0.938%, VSS
  0.836%). Each check's bad case failed as it must.
* ``runs/signoff.csv`` was renewed by the run and equals the committed one.
  It still holds release 2.1's rows of ``tcam_slice_eco`` from R06.

In the same clone the release bars passed on the bank (R07: SIGNOFF PASS,
29 passed, the record check among them) and on the top (R08: SIGNOFF PASS,
30 passed), and ``make handoff`` (82 seconds) built the grade's views of both levels with the pin table equal
to release 2.0's (1,613 pins, none differ), the endpoint slack of both
levels, the hop cost and the view check (160 checks, largest difference
0.78 ps).
