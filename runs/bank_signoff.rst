.. ===========================================================================
.. bank_signoff.rst : record of the bank's first whole sign-off run
.. ===========================================================================

=================================
Bank sign-off, first whole run
=================================

1 Run S01
=========

The sign-off command ran whole on the routed bank of run P06 (scripts of
commit 1e0b65f, ``signoff run signoff/tcam_bank.toml -j 8``). A first run on
the same layout failed to read the final netlist, because an inserted clock
buffer and its net shared one name, which the gate-level netlist reader
refuses; commit 1e0b65f names them apart. The verdict was SIGNOFF FAIL, with
four real misses. Every other failing check failed only because its pending
row had nothing left under it, and those rows were removed. The misses read
as follows.

::

   placement legal  check_placement: region placement (440): clock_gen_channel_0_..._u_apt_u_ram_buffer ...
   ir drop/VDD      0.97857 % (at most 0.8), 6.85 mV at clkbuf_0__05977_ (60.75, 35.37)
   ir drop/VSS      1.0244 % (at most 0.8), 7.17 mV at clkbuf_0__05977_ (60.75, 35.1)
   clocks port_skew 0.053933 ns (at most 0.041667), u_ingress.stage3_selected[2]$_DFF_P_/CLK at 0.3803, mean 0.3263

The main figures of the run are given in the following table.

======================== ===================
Figure                   S01
======================== ===================
Setup slack, worst       +7.4 ps
Hold slack, worst        +6.8 ps
Router violations        0
Power (workload)         117.6 mW, of it 110.6 mW in the SRAMs (estimate)
Static drop              1.02% (VSS), 0.98% (VDD)
Clock latency, skew      326 ps, 82 ps
Clock-pin slew           29.0 ps
Utilization              54.3%
Placed cells             18,294
======================== ===================

Bench, coverage, mutants, gate-level simulation on the synthesized and final
netlists, equivalence, the RTL match, structure, crossings, macros, grid,
routing, antennas, DRC, LVS, corners, parasitics, electrical, SDC, constraint
and exception checks passed. The power and drop figures rest on the typical
SRAM views and the specification's estimated read power, so they are
estimates.

2 Follow-up
===========

Commit 35ed215 answers two of the misses. The 12 rows under the band are now
kept in the west margin only, where taps hold them, so the checker's row map
stays aligned, and the strap pitch over the logic strip is halved to 2.7 um,
because the worst cells drew their current about 4.5 um along the rails from
a strap over a table's halo. On a build that also held a trial clock change
(not committed), the checks read as in the following table.

=================================== =============== ===============
Figure                              S01             Follow-up
=================================== =============== ===============
Placement legality                  440 cells       clean
Static drop, VDD / VSS              0.98% / 1.02%   0.44% / 0.41%
Setup slack, slow                   +7.4 ps         +54.6 ps
Hold slack, fast                    +6.8 ps         +0.7 ps
Port register skew, slow            53.9 ps         42.2 ps
Global-route overflow               15              48
=================================== =============== ===============

The trial clock change moved port registers that lie more than 15 ps from
the mean onto the leaf of their own branch that brings them closest, within
20 um. Without a distance cap the skew fell to 26.5 ps but two clock pins
exceeded the 60 ps slew limit, and with the 20 um cap one register stayed
0.5 ps over, so the change was not committed. A whole sign-off run of the
committed state has not been made.
