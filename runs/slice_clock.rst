.. ===========================================================================
.. slice_clock.rst : record of the top's clock tree
.. ===========================================================================

=================
Top clock tree
=================

1 Run P07
=========

The top's tree balances each bank's clock pin against the top's mean
register arrival, using the bank's mean register latency from its routed
slow-corner view (303.7 ps). The top's registers arrive at 729.7 ps on
average, so each bank pin is brought to about 426 ps by one or two delay
buffers (416 to 434 ps), and each action SRAM has its own clock buffer
(11.5 and 16.6 ps from the mean), commit 1b5f85b.

After the tree the top read -689.0 ps (TNS -249,172 ps). The worst paths ran
from ``scan_en`` into the APB registers' scan enables, which the flow held to
the crossing bound of one core period, and from ``apb_presetn`` and
``scan_mode`` into the core domain through the reset synchronizers' scan
bypass.

2 Fix and run P08
=================

Both kinds of path switch only in test, where both clocks run at 10 ns, so
the flow constraints now hold them to the shift-mode bound of 10 ns (commit
61e7baf). The functional and shift sign-off files are unchanged: their case
analysis removes these paths in ``func``, and ``shift`` already bounds them
at 10 ns. The figures are given in the following table.

================= =========== =========
Figure            P07         P08
================= =========== =========
WNS, slow         -689.0 ps   +53.3 ps
TNS, slow         -249,172 ps 0
Hold              +12.5 ps    +23.1 ps
================= =========== =========

The worst path of P08 is a result register to ``res_tag[3]`` against the
417 ps output budget. The top has not been routed.
