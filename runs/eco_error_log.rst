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

======================================== ======
Item                                     Cells
======================================== ======
New registers (log 52, op_log, command_raw) 54
Log clock gate                           1
Log leaf clock buffer                    1
Logic copied from the synthesised copy   426
Repair of the touched nets (allowance)   48
Total                                    530
======================================== ======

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
