.. ===========================================================================
.. eco_error_log.rst : release 1.1, the error-log ECO of the routed top
.. ===========================================================================

========================================
Release 1.1 error-log ECO of the top
========================================

Release 1.1 adds the action-row error log (table 6) to release 1.0's routed
top as a functional ECO. The RTL change is the patch in ``eco/``, which make
applies to a copy that is synthesised as the ECO's reference netlist. The
edits are derived from that netlist by ``scripts/eco_netlist.py`` and made
on release 1.0's routed database by ``flow/tcam_slice_eco/eco.tcl``, and
the touched nets are repaired on extracted wires by
``flow/tcam_slice_eco/eco_fix.tcl``.

1 Estimate
==========

The estimate was set before the first sign-off run of the ECO's
configuration, from the edit derivation of commit 768b927 on the
synthesised copy (``make eco-edits``, ``build/tcam_slice_eco/edits.rpt``).

============================================ ======
Item                                         Cells
============================================ ======
New registers (log 52, op_log, command_raw)  54
Log clock gate                               1
Log leaf clock buffer                        1
Logic copied from the synthesised copy       426
Repair of the touched nets (allowance)       48
Total                                        530
============================================ ======

The edit derivation finds 98 end points to change: the 54 new registers and
the log's gate, and 43 end points of release 1.0 whose cones changed, all in
the three places of the change (``u_apb_regs`` command_select and
apb_pslverr, ``u_broadcast`` req_op, ``u_command_core`` readback and its
gate's enable). It reuses 134 nets of the routed top, 36 of them through a
proof by the SMT solver. The goals of the ECO's configuration are therefore
no cell moved and at most 1,060 cells added.

2 Release 1.0 paths that the change touches
============================================

The paths were read on release 1.0's routed top with its extracted wires
and the flow's constraints (``make eco-paths``, ``flow/tcam_slice_eco/paths.tcl``),
setup at the slow corner and hold at the fast corner.

==================== ============== ============= ========================================
Group                Setup (SS) ps  Hold (FF) ps  Worst end point (setup)
==================== ============== ============= ========================================
result_stage         +164.0         +41.4         u_result.res_error
result_outputs       +86.4          +33.3         res_rule[3]
readback_word        +93.0          +70.5         u_command_core.readback[28]
readback_enable      +159.1         +129.1        u_command_core.u_readback_gate ENA
command_acknowledge  +248.3         +49.1         u_command_core.ack_toggle
broadcast_decode     +226.4         +82.9         u_broadcast.req_op[2]
apb_field_check      +4,995.0       +22.3         u_apb_regs.apb_pslverr
==================== ============== ============= ========================================

The rows within 30 um of the result port registers (window 485.0 to 656.0
by 106.6 to 179.8 um, much of it the action SRAMs) hold 2,606.9 um2 of
sites, of which standard cells take 348.3 um2 (13.4%) and fill and decap
the rest, 154,910 free sites. The log's update therefore takes its inputs
from the stage-13 registers directly, with no registered copy.

3 ECO stage
===========

The first stage (``flow/tcam_slice_eco/eco.tcl``) reads release 1.0's
routed top with its fill taken out and makes the edits of
``scripts/eco_netlist.py``. It removes the cells that nothing reads any
more, 253 of them (``build/tcam_slice_eco/reports/eco_route_cells.rpt``
lists each by name), seeds every new cell at the mean of the placed cells
across its nets, spreads the new cells with the incremental placer while
every start cell is fixed, and legalizes them. The log's gate hangs on the
ungated leaf of ``clk`` nearest to its registers that is not the leaf of
the ``res_*`` port registers, and drives its 52 registers through a leaf
buffer of its own (``clkbuf_eco_u_error_log_u_log_gate_u_icg``). Each new
register goes into the shortest chain of its clock, ahead of that chain's
nearest flop, so the eight core chains hold 266 or 265 flops and the APB
chain 352. The start's fill goes back wherever no new cell stands, and the
new and rewired nets are routed. The second stage
(``flow/tcam_slice_eco/eco_fix.tcl``) repairs only the nets that the ECO
made or rewired, with only new cells sized or added, on the extracted wires
of both corners, in two rounds, each legalized with every start cell locked
and routed again.

Three attempts were needed, each read from its paths.

=========================== ================== ============ ============================================
Attempt                     Setup ps           Hold ps      Finding and fix
=========================== ================== ============ ============================================
1 Repair on placement       -263.0 (flow)      +9.0 (flow)  Placement estimates of the whole top gave
estimates                                                   813 false setup and 3,144 false hold misses,
                                                            and repair added 348 hold buffers, so repair
                                                            moved to a stage of its own on extracted
                                                            wires
2 Repair on extracted       +14.1 (flow),      +10.0        Sign-off failed a 342 ps clock slew at
wires, one round            +15.8 (sign-off)   (flow),      ``command_raw``, placed far from its gated
                                               +9.3         leaf, and two ports read unbuffered. Both
                                               (sign-off)   were fixed in the edits and the placement,
                                                            after which one round left -20.6 ps
3 Both fixes and a second   +20.1 (flow)       +12.8        --
repair round                                   (flow)
=========================== ================== ============ ============================================

The stage's own count for attempt 3 is in the following table
(``build/tcam_slice_eco/reports/eco.rpt``).

==================== ======
Figure               Count
==================== ======
Cells added          853
Cells removed        253 logic, 494 fill
Start cells moved    0
Nets routed again    931
Router violations    0
==================== ======

4 Touched paths before and after
================================

The paths of section 2 were read again on the ECO's top in the same way
(``make eco-paths``, build ``build/tcam_slice_eco/paths``).

==================== ============= ============= ============= =============
Group                Setup 1.0 ps  Setup 1.1 ps  Hold 1.0 ps   Hold 1.1 ps
==================== ============= ============= ============= =============
result_stage         +164.0        +102.6        +41.4         +45.6
result_outputs       +86.4         +97.8         +33.3         +40.6
readback_word        +93.0         +68.1         +70.5         +49.9
readback_enable      +159.1        +95.9         +129.1        +124.7
command_acknowledge  +248.3        +238.7        +49.1         +49.1
broadcast_decode     +226.4        +72.1         +82.9         +113.4
apb_field_check      +4,995.0      +5,033.5      +22.3         +22.5
error_log_update     --            +166.5        --            +47.1
error_log_read       --            +240.7        --            +99.1
==================== ============= ============= ============= =============

The result stage lost 61 ps of setup to the load of the log's syndrome
class on the stage-13 registers, and the broadcast decode 154 ps, because
its new cone sits between the command registers and the spine. Both keep
more than 70 ps. The window beside the result stage went from 13.4% to
15.0% of its sites in cells.

5 Sign-off of release 1.1
=========================

Release 1.1 was signed off by ``make signoff`` from a fresh clone of commit
5448305 with an empty build folder, at eight threads. It built the bank,
release 1.0's top and the ECO's top to GDS and took 4,187 s (70 minutes),
ending with exit 0. The sign-off command's verdicts were these.

.. code-block:: text

   SIGNOFF PASS tcam_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tcam_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tcam_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every project check passed on both tops: scan shift (bank 8 of 8, top 9 of
9 on each top), the four-state reset state, flat timing in both modes at
both corners, the routed-layout targets and the drop summed at the banks.
The ECO stage in the clean build wrote the same DEF as run E03, and its
frozen table was unchanged. The runs are S15 (bank), S16 (release 1.0's
top), S17 (release 1.1's top), F07 and F08 (flat timing of each top) in the
run table.

The frozen check of S17 read the figures in the following table against
release 1.0's routed top.

==================== ======
Figure               Value
==================== ======
cells_added          853
cells_removed        253
cells_resized        0
cells_moved          0
nets_rerouted        1,760
==================== ======

The main figures of both tops are compared in the following table.

================================= ============ ============
Figure                            1.0 (S16)    1.1 (S17)
================================= ============ ============
Setup, slow corner                +35.5 ps     +20.3 ps
Hold, fast corner                 +13.4 ps     +13.0 ps
Port-register skew (limit 41.7)   36.6 ps      37.6 ps
Clock latency                     650 ps       654 ps
Clock skew                        51 ps        120 ps
Static drop, VDD                  1.15%        1.15%
Power (estimate)                  499.8 mW     499.9 mW
Placed cells                      21,989       22,589
Flat setup (F07, F08)             +17.2 ps     +17.0 ps
Flat hold                         +2.1 ps      +2.1 ps
Port registers off the mean, flat 33.0 ps      33.3 ps
Drop summed at a bank, VDD / VSS  0.745/0.795% 0.745/0.795%
================================= ============ ============

The clock skew rose because the log's registers hang behind their own gate
and leaf buffer: their latest arrival is 748 ps against 712 ps in release
1.0 (flat timing, slow corner). Their paths meet timing with the margins of
section 4, and no other register moved. ``make handoff`` in the same clone
took 116 s and wrote release 1.0's views and release 1.1's views of the
top. The pin tables of both releases were compared, 1,613 pins with none
different, and every bad case of the hand-off failed as it must. The
sign-off command's release bars then passed on the ECO's configuration in
the same clone (run R03, SIGNOFF PASS, 31 passed, report release = true).
