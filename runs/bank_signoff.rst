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
