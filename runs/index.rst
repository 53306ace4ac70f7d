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
before the clock tree. Hold is not judged before the clock tree, and no run
has reached detailed routing, so no DRC count exists yet. Area is the die.

====== ========== ============ ======= ========= ======== ========== ======= ============
Run    Level      Stage        WNS ps  TNS ps    Hold ps  Overflow   DRC     Area um2
====== ========== ============ ======= ========= ======== ========== ======= ============
P01    tcam_bank  global route -27.4   -3,800    --       5,328      --      38,073
P02    tcam_bank  global route -204    --        --       7,186      --      --
P03    tcam_slice placement    -435.2  -264,676  --       --         --      181,771
P04    tcam_bank  global route +25.9   0         --       10         --      38,235
P05    tcam_slice placement    +81.7   0         --       --         --      182,464
P06    tcam_bank  detail route +11.8   0         +9.6     15         0       38,235
P07    tcam_slice clock tree   -689.0  -249,172  +12.5    --         --      182,464
P08    tcam_slice clock tree   +53.3   0         +23.1    --         --      182,464
S01    tcam_bank  sign-off     +7.4    0         +6.8     --         0       38,235
====== ========== ============ ======= ========= ======== ========== ======= ============

The WNS of P04 is the placed figure. The same database reads -115.5 ps
(TNS -546 ps) with the global-route parasitics estimate. P06 is timed with
the router's extracted parasitics, hold at the fast corner, and its DRC count
is the router's own. The overflow of P06 is that of its global route, before
detailed routing closed it.

The runs are described in the following records.

* P01 to P04: bank channel congestion (``bank_congestion.rst``).
* P03 and P05: top scan chain order (``slice_scan_order.rst``).
* P06: bank clock tree and routing (``bank_route.rst``).
* P07 and P08: top clock tree (``slice_clock.rst``).
* S01: the bank's first whole sign-off run (``bank_signoff.rst``).

2 RTL freeze
============

The RTL is not frozen. The outline of each level is fixed only once the
first full pass to GDS has run.
