.. ===========================================================================
.. bank_route.rst : record of the bank's clock tree and routing
.. ===========================================================================

=============================
Bank clock tree and routing
=============================

1 Table clocks
==============

The first clock stage hung each SRAM on the leaf net of its nearest flop.
Most flops sit behind clock gates, so that net could be gated, which is a
functional fault, and the ungated leaves lie in the strip, so the SRAM clocks
also arrived about 300 ps late. Each SRAM now gets its own buffer beside its
clock pin, fed from the ungated tree net that lands closest to the mean
register arrival, summed over the slow and fast corners (commit d99ebdf). The
figures before and after are given in the following table.

=================== ===================== ==============
Figure              Nearest-flop leaves   Own buffers
=================== ===================== ==============
Hold, slow / fast   -60.7 / -156.9 ps     +14.2 / +5.0 ps
Hold TNS, fast      -14,968 ps            0
Hold buffers        4,408, limit reached  1,058
=================== ===================== ==============

The registers' insertion delay is 326.7 ps at the slow corner (spread 300 to
383 ps) and 183.7 ps at the fast corner (165 to 215 ps).

2 Global and detailed route
===========================

Repair after the first global route adds about 1,500 buffers. An incremental
route after it gave 33 tracks of overflow and a second repair round 63 to
73, so the stage does one repair round and then routes again from the start.
The overflow moved between 9 and 31 tracks with small changes, and no layer
reserve, iteration count, cell padding or region setting reached zero. No
edge is more than one track over the derated capacity, and the detailed
router closed all of them: the routed bank has no router violation and no
antenna violation (run P06).

The first sign-off run on the routed bank found 19 input ports that fed logic
directly and one slew of 322.8 ps against 320 ps. The global-route stage now
buffers every input that still feeds logic and repairs slew with a 5% margin.
That cut fast-corner hold to +1.2 ps, until the table clocks were chosen by
both corners and hold was repaired on the global route with 10 ps of margin.

3 Sign-off lines
================

The sign-off command's slack and electrical checks on the routed bank read as
follows (checks ``slack`` and ``electrical`` alone).

::

   setup_slack_ns=0.007445 hold_slack_ns=0.008171 timed_endpoints=20262

4 Open
======

* One port register, ``u_ingress.stage3_selected[2]``, is clocked 54 ps from
  the mean arrival of the port registers, against the limit of 41.7 ps.
* The placement check fails on 440 cells in the top rows of the channel
  regions. The floorplan removes 12 rows for the band under the tables, and
  the checker's row map is then off above the band. Keeping the rows and
  blocking them instead is the likely fix.
