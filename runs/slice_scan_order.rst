.. ===========================================================================
.. slice_scan_order.rst : record of the top's scan-port timing
.. ===========================================================================

==========================
Top scan chain order
==========================

1 Run P03
=========

The first placement of ``tcam_slice`` met every functional path (+30.5 ps)
but read -435.2 ps WNS and -264,676 ps TNS. Every failing path went through a
scan port. ``scan_en`` into the banks' ``scan_en`` pins was timed at 1.2 GHz
in the flow constraints, and the chains ended in bank 3 in the south-east,
about 500 um from the ``scan_out`` pins in the south-west, against the
specification's functional output budget of 417 ps.

2 Fix and run P05
=================

The flow constraints now give ``scan_en`` two cycles for setup (commit
aaa1da9), because it is constant in functional operation and switches only
on the 10 ns shift clock. Chains 0 to 7 now run from ``scan_in[k]`` through
the top's own flops into bank 0, through banks 0 to 3, and then through every
eighth flop of the south header-vector station from east to west, so each
chain ends beside its port (commit c125478).

The figures before and after are given in the following table.

========================================= =========== ==========
Figure                                    P03         P05
========================================= =========== ==========
WNS, all paths                            -435.2 ps   +81.7 ps
TNS                                       -264,676 ps 0
WNS, functional paths only                +30.5 ps    +116.9 ps
Slack of ``scan_out[0..7]``               -320 ps     +248 ps
========================================= =========== ==========

3 Open
======

After a first, untuned clock tree, ``scan_en`` into the APB registers'
scan-enable pins misses by 704 ps, because the crossing bound of one core
period still applies to that path. The chains have not been flushed in a
shift simulation.
