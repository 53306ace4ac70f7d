.. ===========================================================================
.. bank_congestion.rst : record of the bank's channel-mouth congestion
.. ===========================================================================

=============================
Bank channel-mouth congestion
=============================

1 Runs P01 and P02
==================

The first placement of ``tcam_bank`` (scripts of commit a21fdd6) met the
placement target at -27.4 ps, but its trial global route overflowed by 5,328
tracks. The congestion map put almost all of it in the mouths of channels 2,
3 and 4, in the slot between the two BPTs that stood beside each mouth. The
BPT blocks M1 to M4, so the roughly 414 nets of each channel left through a
gap of about 17 um, vertically, and overflowed there.

A 16 um channel (P02) made it worse, at 7,186 tracks and -204 ps, because the
52% start then left a shorter logic strip. The channel stayed at 15 um.

2 Fix and run P04
=================

The following changes went into the next runs (commit c125478), each judged
at global route.

* Each BPT moved under the back of its own APT, with its pins towards its
  channel, so each mouth opens into the strip without a constriction.
* A 3 um band under the APT row carries no cell rows, so the wires turning
  out of the mouth into the strip have their own tracks.
* Cells keep 3 um from the side of each BPT where its 100 pins leave.
* Each of six bank scan chains climbs and leaves one channel through its
  mouth, where before the chains crossed from channel to channel over the
  tables.
* Cells that repair creates join the region they stand in before
  legalization, where before some were pushed into the margins.

The effect of each step, over two to six placement seeds, is given in the
following table.

================================================== =========== ==============
Setting                                            Overflow    Placed WNS ps
================================================== =========== ==============
Scripts of a21fdd6 on the current RTL              5,015-5,349 -18 to +50
BPTs under the APT backs                           125-252     -22 to +57
Chains looped through their channels               72-80       -116 to +58
Region fix, no buffering in timing-driven place    20-127      +29 to +48
3 um band, BPTs lowered                            11-25       +37 to +67
Density 0.30, BPT pin keep-outs (final)            6-14        +26 to +62
================================================== =========== ==============

The flow's own seed gives 10 tracks of overflow and +25.9 ps. The router's
report of that run reads as follows.

::

   stage          route
   utilization    52.83
   worst slack max -115.5
   overflow       10

3 Open
======

Ten gcell edges remain one or two tracks over the 75% derated capacity, at
BPT corners, mouth corners and the middle of the strip under the centre BPT
pair, where about 800 nets cross. None of a more even strip, a wider pin
group, more router effort, a deeper band or moved power straps cleared them.
The bank has not been detail-routed, so whether the router closes them is not
known.
