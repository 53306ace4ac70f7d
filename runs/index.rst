.. ===========================================================================
.. index.rst : table of layout and sign-off runs
.. ===========================================================================

=====================
Haleakala-TCAM runs
=====================

1 Run table
===========

Every layout run that decided something is listed in the following table,
with the commit of the scripts it ran. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, with ideal clocks
before the clock tree. Hold is at the fast corner from the clock tree on.
Area is the die. F runs are flat timing of both levels together.

====== ============== ============= ======= ========= ======== ========== ======= ============ =======
Run    Level          Stage         WNS ps  TNS ps    Hold ps  Overflow   DRC     Area um2     Commit
====== ============== ============= ======= ========= ======== ========== ======= ============ =======
P01    tcam_bank      global route  -27.4   -3,800    --       5,328      --      38,073       --
P02    tcam_bank      global route  -204    --        --       7,186      --      --           --
P03    tcam_slice     placement     -435.2  -264,676  --       --         --      181,771      --
P04    tcam_bank      global route  +25.9   0         --       10         --      38,235       c125478
P05    tcam_slice     placement     +81.7   0         --       --         --      182,464      c125478
P06    tcam_bank      detail route  +11.8   0         +9.6     15         0       38,235       --
P07    tcam_slice     clock tree    -689.0  -249,172  +12.5    --         --      182,464      --
P08    tcam_slice     clock tree    +53.3   0         +23.1    --         --      182,464      61e7baf
S01    tcam_bank      sign-off      +7.4    0         +6.8     --         0       38,235       1e0b65f
S02    tcam_bank      sign-off      +30.4   0         +0.1     --         0       38,235       ca7ac5f
P09    tcam_bank      post-route    +11.6   0         +3.7     45         0       38,235       6dd43e7
S03    tcam_bank      sign-off      +15.0   0         +2.1     --         0       38,235       6dd43e7
S04    tcam_bank      sign-off      +15.0   0         +2.1     --         0       38,235       d659821
P10    tcam_slice     detail route  +68.7   0         +7.2     40         0       182,464      8fa39bc
F01    both           flat          +28.8   0         +3.7     --         --      --           d659821
P11    tcam_slice     global route  --      --        --       706        --      182,464      --
P12    tcam_slice     detail route  -5.3    -181.5    -14.3    7          0       182,464      --
P13    tcam_slice     post-route    +36.4   0         +13.3    8          0       182,464      62489ed
F02    both           flat          +23.5   0         +3.7     --         --      --           f0031f1
S05    tcam_slice     sign-off      +33.4   0         +12.7    --         2,657   182,464      f0031f1
P14    tcam_slice     post-route    +14.2   0         +12.8    0          0       182,464      5678fe9
S06    tcam_slice     sign-off      +22.6   0         +12.9    --         0       182,464      5678fe9
F03    both           flat          +1.9    0         +3.7     --         --      --           5678fe9
S07    tcam_bank      sign-off      +15.0   0         +2.1     --         0       38,235       614c2b4
S08    tcam_slice     sign-off      +22.6   0         +12.9    --         0       182,464      614c2b4
P15    tcam_slice     post-route    +51.9   0         +14.0    18         0       182,464      66fe217
S09    tcam_slice     sign-off      +53.1   0         +13.4    --         0       182,464      66fe217
F04    both           flat          +28.8   0         +3.7     --         --      --           66fe217
S10    tcam_bank      sign-off      +5.6    0         +2.9     --         0       38,235       dfc5e53
I01    tcam_slice     drop only     --      --        --       --         --      182,464      dfc5e53
P16    tcam_slice     post-route    +34.5   0         +13.1    6          0       182,464      bbaaece
I02    tcam_slice     drop only     --      --        --       --         --      182,464      bbaaece
S11    tcam_slice     sign-off      +35.5   0         +13.4    --         0       182,464      934a2c9
F05    both           flat          +17.2   0         +2.1     --         --      --           934a2c9
S12    tcam_bank      sign-off      +5.6    0         +2.9     --         0       38,235       2d336df
S13    tcam_slice     sign-off      +35.5   0         +13.4    --         0       182,464      2d336df
F06    both           flat          +17.2   0         +2.1     --         --      --           2d336df
R01    tcam_bank      release       +5.6    0         +2.9     --         0       38,235       2d336df
R02    tcam_slice     release       +35.5   0         +13.4    --         0       182,464      2d336df
E01    tcam_slice_eco ECO           -263.0  -9,351.1  +9.0     --         0       182,464      --
E02    tcam_slice_eco ECO           +14.1   0         +10.0    --         0       182,464      779dfe4
E03    tcam_slice_eco ECO           +20.1   0         +12.8    --         0       182,464      5d82f0e
S14    tcam_slice_eco sign-off      +20.3   0         +13.0    --         0       182,464      5d82f0e
S15    tcam_bank      sign-off      +5.6    0         +2.9     --         0       38,235       5448305
S16    tcam_slice     sign-off      +35.5   0         +13.4    --         0       182,464      5448305
S17    tcam_slice_eco sign-off      +20.3   0         +13.0    --         0       182,464      5448305
F07    both           flat          +17.2   0         +2.1     --         --      --           5448305
F08    both, 1.1      flat          +17.0   0         +2.1     --         --      --           5448305
R03    tcam_slice_eco release       +20.3   0         +13.0    --         0       182,464      5448305
P17    tcam_bank      global route  -104.8  --        -4.2     53         --      38,235       --
P18    tcam_bank      post-route    -35.6   --        +5.7     15         0       38,235       --
P19    tcam_bank      post-route    +7.8    0         +11.7    33         0       38,235       --
P20    tcam_slice     placement     -60.9   --        --       --         --      182,464      --
P21    tcam_slice     global route  --      --        --       67         --      182,464      --
P22    tcam_slice     clock tree    -105.8  --        -0.3     --         --      182,464      --
P23    tcam_slice     post-route    +10.5   0         +9.9     2          0       182,464      --
P24    tcam_slice     post-route    +50.9   0         +9.4     2          0       182,464      e6da1c5
S18    tcam_bank      sign-off      +39.5   0         +9.9     --         0       38,235       b7cde42
S19    tcam_slice     sign-off      +44.6   0         +9.3     --         0       182,464      e6da1c5
F09    both           flat          +28.0   0         +9.5     --         --      --           e6da1c5
S20    tcam_bank      sign-off      +39.5   0         +9.9     --         0       38,235       adf9eec
S21    tcam_slice     sign-off      +45.1   0         +7.9     --         0       182,464      adf9eec
F10    both           flat          +15.0   0         --       --         --      --           adf9eec
P25    tcam_slice     flat          +13.2   0         --       --         --      --           --
P26    tcam_slice     flat          +15.6   0         --       --         --      --           --
S22    tcam_bank      sign-off      +39.5   0         +9.9     --         0       38,235       843d26c
S23    tcam_slice     sign-off      +51.3   0         +9.0     --         0       182,464      843d26c
F11    both           flat          +36.7   0         +9.8     --         --      --           843d26c
R04    tcam_bank      release       +39.5   0         +9.9     --         0       38,235       843d26c
R05    tcam_slice     release       +51.3   0         +9.0     --         0       182,464      843d26c
E04    tcam_slice_eco ECO           -11.1   -11.1     +9.8     --         0       182,464      --
E05    tcam_slice_eco ECO           +31.8   0         +9.8     --         0       182,464      --
E06    tcam_slice_eco ECO           +37.3   0         +9.8     --         0       182,464      --
E07    tcam_slice_eco ECO           +39.4   0         +9.8     --         0       182,464      ad039c3
E08    tcam_slice_eco ECO           +47.1   0         +9.8     --         0       182,464      --
S24    tcam_bank      sign-off      +39.5   0         +9.9     --         0       38,235       db3012f
S25    tcam_slice     sign-off      +51.3   0         +9.0     --         0       182,464      db3012f
S26    tcam_slice_eco sign-off      +45.7   0         +9.0     --         0       182,464      db3012f
F12    both           flat          +36.7   0         +9.8     --         --      --           db3012f
F13    both, 2.1      flat          +28.7   0         +9.8     --         --      --           db3012f
R06    tcam_slice_eco release       +45.7   0         +9.0     --         0       182,464      db3012f
B01    both, 2.1      baseline      -35.4   -9,950.9  +33.5    --         --      --           22a9758
A01    tcam_slice     post-route    +35.6   0         +11.4    8          0       182,464      --
S27    tcam_bank      sign-off      -1.8    -1.8      +5.5     --         0       38,235       --
A02    tcam_slice     post-route    +28.3   0         +31.4    8          0       182,464      --
A03    tcam_slice     post-route    +0.5    0         +31.7    --         0       182,464      --
S28    tcam_bank      sign-off      +18.8   0         +5.4     --         0       38,235       981d40b
A04    tcam_slice     post-route    +13.2   0         +34.1    24         0       182,464      981d40b
S29    tcam_slice     sign-off      +12.8   0         +10.1    --         0       182,464      981d40b
A05    tcam_slice     post-route    -40.3   --        +26.7    --         0       182,464      --
A06    tcam_slice     post-route    -5.2    --        +34.9    --         0       182,464      --
A07    tcam_slice     post-route    -5.2    --        +34.9    --         0       182,464      --
A08    tcam_slice     post-route    +14.8   0         +33.4    --         0       182,464      --
A09    tcam_slice     post-route    +8.3    0         +35.0    --         0       182,464      --
A10    tcam_slice     post-route    -5.3    --        +35.0    --         0       182,464      --
A11    tcam_slice     post-route    +26.0   0         +42.1    --         0       182,464      --
A12    tcam_slice     post-route    +25.9   0         +42.1    --         0       182,464      a669ee3
S30    tcam_bank      sign-off      +21.9   0         +8.8     --         0       38,235       a669ee3
A13    tcam_slice     post-route    +25.9   0         +42.1    --         0       182,464      b4f9036
F14    both           flat          +16.5   0         +6.5     --         --      --           b4f9036
S31    tcam_slice     sign-off      +23.0   0         +9.7     --         0       182,464      b4f9036
S32    tcam_bank      sign-off      +21.9   0         +8.8     --         0       38,235       399ee9f
S33    tcam_slice     sign-off      +23.0   0         +9.7     --         0       182,464      399ee9f
F15    both           flat          +16.5   0         +6.5     --         --      --           399ee9f
R07    tcam_bank      release       +21.9   0         +8.8     --         0       38,235       399ee9f
R08    tcam_slice     release       +23.0   0         +9.7     --         0       182,464      399ee9f
A14    tcam_bank      post-route    -5.8    --        +6.0     --         0       38,235       --
A15    tcam_bank      post-route    +17.6   0         +5.6     --         0       38,235       --
A16    tcam_bank      post-route    +12.3   0         +5.1     --         0       38,235       --
A17    tcam_slice     post-route    +1.5    0         +10.8    --         0       182,464      --
A18    tcam_slice     post-route    +2.4    0         +11.8    --         0       182,464      --
A19    tcam_slice     post-route    +3.6    0         +11.4    --         0       182,464      --
A20    tcam_bank      post-route    +27.4   0         +9.0     --         0       38,235       3a2df3e
A21    tcam_slice     post-route    +13.3   0         +13.6    --         0       182,464      3a2df3e
S34    tcam_bank      sign-off      +31.7   0         +10.0    --         0       38,235       3a2df3e
S35    tcam_slice     sign-off      +25.6   0         +7.3     --         0       182,464      3a2df3e
F16    both           flat          +5.8    0         +7.9     --         --      --           3a2df3e
A22    tcam_bank      post-route    +26.9   0         +8.9     --         0       38,235       c46f2d8
A23    tcam_slice     post-route    -0.1    --        +10.2    --         0       182,464      c46f2d8
A24    tcam_slice     post-route    -7.4    --        +11.1    --         0       182,464      --
A25    tcam_slice     post-route    -0.1    --        +10.2    --         0       182,464      --
A26    tcam_slice     post-route    -0.8    --        +7.2     --         0       182,464      --
A27    tcam_slice     post-route    -0.3    --        +10.2    --         0       182,464      --
A28    tcam_slice     post-route    -78.2   --        +7.1     --         0       182,464      --
A29    tcam_slice     post-route    +4.1    0         +9.5     --         0       182,464      --
A30    tcam_slice     post-route    +0.4    0         +9.5     --         0       182,464      --
A31    tcam_slice     post-route    +1.0    0         +12.4    --         0       182,464      --
A32    tcam_slice     post-route    +5.0    0         +9.1     --         0       182,464      --
A33    tcam_slice     post-route    +3.7    0         +11.1    --         0       182,464      --
A34    tcam_slice     post-route    +2.7    0         +11.0    --         0       182,464      --
A35    tcam_slice     post-route    -3.5    --        +10.8    --         0       182,464      de752c5
S36    tcam_bank      sign-off      +28.6   0         +9.9     --         0       38,235       de752c5
S37    tcam_slice     sign-off      +2.8    0         +8.8     --         0       182,464      de752c5
F17    both           flat          +0.7    0         +9.0     --         --      --           de752c5
R09    tcam_bank      release       +28.6   0         +9.9     --         0       38,235       de752c5
R10    tcam_slice     release       +2.8    0         +8.8     --         0       182,464      de752c5
C01    both           correlation   +2.8    0         +8.8     --         --      --           de752c5
C02    tcam_slice     correlation   +23.1   0         +9.7     --         --      182,464      1ff3a0e
A36    tcam_slice     post-route    -2.1    --        +10.7    --         0       182,464      --
A37    tcam_slice     post-route    +2.0    0         +0.7     --         0       182,464      --
A38    tcam_slice     post-route    +9.7    0         +10.9    --         0       182,464      --
A39    tcam_slice     post-route    +24.6   0         +9.7     --         0       182,464      --
A41    tcam_slice     post-route    +30.9   0         +2.6     --         0       182,464      --
A42    tcam_slice     post-route    +22.7   0         +4.8     --         0       182,464      --
A43    tcam_slice     post-route    +24.0   0         +7.3     --         0       182,464      --
A44    tcam_slice     post-route    +21.9   0         +7.4     --         0       182,464      --
A45    tcam_slice     post-route    +7.2    0         +4.3     --         0       182,464      --
A46    both           flat          +0.2    0         +33.4    --         --      --           --
S38    tcam_bank      sign-off      +29.4   0         +4.0     --         0       38,235       304402d
S39    tcam_slice     sign-off      +7.6    0         +6.7     --         --      182,464      304402d
S40    tcam_bank      sign-off      +29.4   0         +4.0     --         0       38,235       0967b51
S41    tcam_slice     sign-off      +20.2   0         +6.7     --         0       182,464      0967b51
F18    both           flat          -10.3   -10.3     +31.1    --         --      --           0967b51
S42    tcam_bank      sign-off      +29.4   0         +4.0     --         0       38,235       967bac1
S43    tcam_slice     sign-off      +15.2   0         +5.9     --         --      182,464      967bac1
A47    both           flat          -11.3   -11.3     +31.5    --         --      --           --
A48    both           flat          -22.7   -703.2    --       --         --      --           315fad0
A49    both           flat          +3.0    0         -1.7     --         --      --           --
A50    both           flat          +20.7   0         --       --         --      --           --
A51    both           flat          +2.2    0         +3.2     --         --      --           --
S44    tcam_bank      sign-off      +29.4   0         +4.0     --         0       38,235       a4883ec
S45    tcam_slice     sign-off      +10.4   0         +8.9     --         0       182,464      a4883ec
F19    both           flat          +2.2    0         +3.2     --         --      --           a4883ec
R11    tcam_bank      release       +29.4   0         +4.0     --         0       38,235       a4883ec
R12    tcam_slice     release       +10.4   0         +8.9     --         0       182,464      a4883ec
A52    both           flat          -2.4    -2.4      --       --         --      --           --
====== ============== ============= ======= ========= ======== ========== ======= ============ =======

The WNS of P04 is the placed figure. P06, P09, P10, P12 and P13 are timed
with the router's extracted parasitics in the flow's own timing, and their
DRC count is the router's own. Their overflow is that of the global route
before detailed routing closed it. Sign-off DRC counts only markers beyond
those that stock blocks of the kit break too. P11 stopped at global routing
on its overflow. A dash in the commit column marks a trial whose scripts
were not committed as run.

The runs are described in the following records.

* P01 to P04: bank channel congestion (``bank_congestion.rst``).
* P03 and P05: top scan chain order (``slice_scan_order.rst``).
* P06: bank clock tree and routing (``bank_route.rst``).
* P07 and P08: top clock tree (``slice_clock.rst``).
* S01: the bank's first whole sign-off run (``bank_signoff.rst``).
* S02 to S04 and P09: the bank's post-route ECO and sign-off
  (``bank_eco.rst``).
* P10 to P15 and S05 to S09: the top's routing, drop analysis, sign-off
  and the rebuild from a clean checkout
  (``slice_route.rst``).
* S10: the bank's constraint order (``bank_eco.rst``, section 5).
* I01, P16, I02 and S11: the top's static drop at its cause
  (``slice_drop.rst``). I runs are the sign-off command's power and drop
  checks alone.
* F01 to F05: flat timing (``flat_timing.rst``).
* S12, S13, F06, R01 and R02: release 1.0, ``make signoff`` from a clean
  checkout and the sign-off command's release bars (``release.rst``).
* E01 to E03 and S14: release 1.1, the error-log ECO of the routed top and
  the first whole sign-off run of its configuration
  (``eco_error_log.rst``). E runs are timed by the flow's own timing on
  extracted wires, against the flow's constraints.
* S15 to S17, F07, F08 and R03: release 1.1, ``make signoff`` from a clean
  checkout with all three configurations and the release bars of the ECO's
  configuration (``eco_error_log.rst``, section 5).
* P17 to P24, S18, S19 and F09: release 2.0's attempts, the spare cells
  against the tree builder, the APB area, the west margin and the hold
  trim, and the first whole sign-off runs of both levels (S18 wrote the
  bank's record, S19 failed only on the levels and record checks, since
  its bank had no run of its own in the default folder and the top had no
  record yet) (``release_2_0.rst``, section 2). P runs without a commit
  ran scripts that were changed before they were committed.
* S20, S21 and F10: release 2.0, ``make signoff`` from a clean checkout
  with ``SIGNOFF_FLAGS=--record``: both levels SIGNOFF PASS, flat timing
  failed on its port registers in its first run (``release_2_0.rst``,
  section 3). P25 and P26: two attempts on those port registers, flat
  timing's first run alone (``release_2_0.rst``, section 4).
* S22, S23, F11, R04 and R05: release 2.0, ``make signoff`` from a clean
  checkout with ``SIGNOFF_FLAGS=--record`` and the release bars of both
  levels (``release_2_0.rst``, section 5).
* E04 to E08: release 2.1, the metal-only ECO of release 2.0's routed top on
  its spare cells, timed by the flow's own timing on extracted wires (a
  stage of about 40 seconds each) (``eco_lock_status.rst``, section 3).
* S24 to S26, F12, F13 and R06: release 2.1, ``make signoff`` from a clean
  checkout with ``SIGNOFF_FLAGS=--record`` (the bank, release 2.0's top and
  release 2.1's top, flat timing of both tops) and the release bars of the
  ECO's configuration (``eco_lock_status.rst``, section 6).
* B01: release 3.0's baseline, release 2.1's placed and routed levels timed
  at 769.23 ps with every endpoint class; the row gives flat timing
  (``release_3_0.rst``, section 1).
* A01 to A13: release 3.0's closure, each a whole run of the flow (two
  minutes a level); the row gives the top's own figures at its final stage,
  hold with the flow's constraints (``release_3_0.rst``, section 2). S27 to
  S31: sign-off runs of the levels built on the way; F14: flat timing of
  A13's top with S30's bank.
* S32, S33, F15, R07 and R08: release 3.0, ``make signoff`` from a clean
  checkout of 399ee9f with ``SIGNOFF_FLAGS=--record`` (both levels and
  every project check) and the release bars of both levels in the same
  clone (``release_3_0.rst``, section 7). The figures equal S30, S31 and
  F14.
* A14 to A35: release 3.1's closure, each a whole run of the flow; the row
  gives the level's own figures at its final stage, setup with the flow's
  constraints and hold from its repair stage, and from A25 on each top was
  also judged by the sign-off command's slack and clock checks alone
  (``release_3_1.rst``, section 3). S34 and S35: whole sign-off runs of
  A20's bank and A21's top (S34 failed the electrical check, S35 then the
  levels check); F16: flat timing of that pair.
* S36, S37, F17, R09 and R10: release 3.1, ``make signoff`` from a clean
  checkout of de752c5 with ``SIGNOFF_FLAGS=--record`` (both levels with the
  power goals and every project check) and the release bars of both levels
  in the same clone (``release_3_1.rst``, section 4). The levels equal A22
  and A35.
* C01: S36's and S37's routed databases timed in the flow's session on the
  flow's extraction and on sign-off's (``release_3_2.rst``, section 1.1);
  the row gives the top on sign-off's, in sign-off's functional mode. C02:
  release 3.0 rebuilt at 1ff3a0e, its final DEF of both levels equal to the
  release run's, timed by the corrected flow and its views written again.
* A36 to A45: release 3.2's closure of the top, each a whole run of the
  flow on sign-off's extraction basis (``release_3_2.rst``, section 2). From
  A38 on the row gives the sign-off command's slack check of the top's
  functional mode, and the flow's final stage before; A40 stopped at the
  skew stage and is not listed. A46: flat timing (functional, slow
  corner) of an experiment with the top's port registers within 12 ps of
  its mean, which failed on 24 port registers.
* S38 and S39: release candidate RC1 (``release_3_2.rst``, section 4), a
  ``make signoff`` from a clean checkout of 304402d; S38 passed, S39 failed
  the clock check and was stopped during its DRC. S40, S41 and F18: RC2 at
  0967b51; both levels passed the sign-off command, flat timing failed its
  functional slow-corner run and the layout targets failed on the APB scan
  chain. S42 and S43: RC3 at 967bac1; S43 failed the clock check and was
  stopped before its DRC. Hold in S38 to S43 is the worst of both modes at
  FF, the flat hold of F18 the slow corner's. A47: the flow and flat timing
  of RC2 with the spare flops kept in their domain.
* A48 to A51: the top laid out again on the mended reset handshake of
  release 3.2 (``release_3_2.rst``, section 6), each the whole flow of the
  top and flat timing of both levels in the functional mode. A48 and A50
  ran flat timing at the slow corner alone, which failed (A48 on setup and
  the port window, A50 on the port window); A49 failed hold at the fast
  corner. S44, S45 and F19: release 3.2's release run, a ``make signoff``
  from a clean checkout of a4883ec, which passed at both levels with every
  project check; hold is the worst of both modes at FF. R11 and R12: the
  release bars in the same clone, both SIGNOFF PASS. A52: an experiment
  after the release run, A51 with smaller leaf clusters, whose flat timing
  at the slow corner failed on setup and the port window.

2 RTL freeze
============

The RTL is frozen from the commit that records this section. The first
full pass to GDS (runs S04, S09 and F04) found no RTL change to make, and
coverage stands at 100% of lines and branches with no exclusion. From here
an RTL change needs a reason from a report, a review finding or a failing
test. The outlines are fixed: the bank is 300.024 x 127.440 um and the top
639.954 x 285.120 um.
