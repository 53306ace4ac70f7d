.. ===========================================================================
.. eco_lock_status.rst : record of release 2.1, the metal-only ECO
.. ===========================================================================

===============================================================
Release 2.1: table lock, error summary and revision, metal only
===============================================================

Release 2.1 adds CONTROL (LOCK and REVISION 0x0201) and STATUS bits 4 and
5 to the APB completer, built from spare cells of release 2.0's routed top.
No cell is added, removed, moved or resized, and the base layers, pins,
banks and upper power masks stay as released. The ECO stage is
``make eco`` (``mk/eco.mk``): the plan ``flow/tcam_slice_eco/spare_plan.toml``
maps the logic onto spares, ``scripts/eco_spares.py`` finds each tapped net
by its function and checks the edited netlist against the patched copy's
synthesis, ``flow/tcam_slice_eco/edit.tcl`` makes the edits,
``route.tcl`` routes the touched nets in a scratch session with every other
net held as special wiring, and ``scripts/eco_splice.py`` splices their
wiring into the edited DEF. Run names are those of ``runs/index.rst``.

1 Estimate
==========

The estimate was taken from the plan and the edit step, which run before
any routing. It was set once the function and placement of the logic were
fixed (section 3 lists the plans that were dropped on the way).

The logic is given in the following table, by spare type.

=============== ====== =====================================================
Cell            Count  Used for
=============== ====== =====================================================
NOR2x1          12     in-map decode, index decodes, set term, read terms
INVx1           10     inversions, the last repeater of each flag line
BUFx2           9      the two flag lines along the spine
NAND2x1         6      decodes, set term
AOI22x1         5      response bits 0, 4, 5, 16 and 25
XOR2x1          3      inverters, one input on the group's high tie
OAI22x1         2      lock refusal, lock next state
SDFHx1          5      LOCK, two synchronizers of two stages
=============== ====== =====================================================

That is 47 gates and 5 flops in 20 groups: g31 in the south band beside
the address pins (the new in-map term), g47 in the west margin (its
repeater), g02 to g07 at the completer, g21 to g25 beside the log (the
synchronizers and the first repeaters), and g08, g11, g12, g15, g16, g19,
g20 and g23 along the spine (the flag lines).

The edit step touches 103 nets, given in the following table with the
lengths from ``reports/touched_nets_routed.txt``. The span is the half
perimeter of each net's pins, the estimate of its new wire.

================================ ===== ============ =========== ===========
Nets                             Count Before (um)  Span (um)   After (um)
================================ ===== ============ =========== ===========
new nets (``eco_*``)             47    0            1,748       1,808
existing nets, loads added       25    362          863         907
spare flops' chain links         5     88           163         182
spare groups' tie nets           26    84           53          72
total                            103   533          2,827       2,968
================================ ===== ============ =========== ===========

The longest new nets are the in-map term's climb from the south band to
the spine (``eco_map_n`` 104 um and ``eco_map_n_north`` 139 um) and the
flag lines' hops (94 to 97 um). Of the existing nets, ``apb_pwrite``'s
buffered copy (``net6957``, 139 um) is the longest, because it is the only
copy that reaches the completer.

2 Function on spares
====================

The completer's netlist was read before the plan was written. Three facts
set its form.

* The in-map term of release 2.0 leaves index 7 out and also masks the
  read data of every bit. Synthesis left the read multiplexer free at
  index 7, where the mask was 0, so the term cannot simply be widened:
  doing so returned other registers' bits from 0x01C in the simulation
  check. The term stays, and a new one (address bits 11 to 5, 1 and 0 at
  0, from the south band's OR trees) serves only CONTROL.
* Each response register's input is an AO32 whose data pin already
  carries the read mask, so the new bits are ORed in at the register's D
  pin, in the setup phase of a read (``read_phase``), never at the data
  pin.
* The command check's strobe, busy and core-reset term reaches the
  command fault through one OR input of an AO331, which feeds both the
  error response and the launch. The lock refusal joins that input with
  one OAI22, so a locked write is refused and launches nothing (M8).

The two synchronizers are pairs of spare flops that are neighbours in
chain 8, each first stage driving the second's scan input directly, so
that a first stage feeds nothing but its second stage:
``spare_g25_dff0`` to ``spare_g24_dff0`` for CORRECTED (18 um from the
flag register) and ``spare_g22_dff0`` to ``spare_g21_dff0`` for
UNCORRECTABLE (57 um). Within one group the two flops are not chain
neighbours, since each row of the chain runs along the spine the other
way, and other neighbour pairs reach their second stage through a hold or
slew buffer on the scan input. The first stage takes the flag register's
QN, so it holds the inverted flag, as the patched RTL's
``tcam_status_sync`` does.

``scripts/eco_spares.py`` simulated the edited netlist against the
patched copy's synthesis with 8,192 random patterns, address bits outside
the map mostly 0 and strobes mostly 1, at every register, clock-gate
enable and output: 3,278 end points, none differing. Its bad case (a plan
whose CONTROL decode reads the wrong address bit) fails on the response
registers (``make eco-bad``).

3 Attempts
==========

The stage takes about 40 seconds, so each attempt below was a whole
run of ``make eco`` followed by the top's timing at both corners.

* In-map term widened at its root in the south band: the simulation check
  failed on all 32 response registers (the free multiplexer at index 7).
  Dropped for the separate CONTROL term.
* STATUS bits ORed in at the AO32's data pin: the check failed on bits 4
  and 5, because that pin carries the mask and a write to STATUS returned
  the flag. Moved to the D pin like the CONTROL bits.
* First route: the router stopped with DRT-0073, no access point for
  ``spare_g07_aoi0/Y``, which neighbours' held wires shut in. The AOI22 of
  g04 took that function.
* First routed result (E04): setup -11.1 ps at the slow corner on
  ``key_data[72]`` to ``u_key_port.key_e1[72]``. Long new M2 wires ran on
  the tracks beside the key ingress wires (``eco_lock_next_n`` from 31.8
  to 102.8 um at y = 145.485, next to ``net6894`` at 145.449), which rose
  from 2.8 to 6.9 fF. The lock logic was gathered into g05, and the
  scratch route's global routing takes 95% of M2's and 85% of M3's
  capacity away, so long wires climb to M4 and above: +31.8 ps (E05), then +39.4 ps (E07).
* The flag lines first had hops of 87 to 115 um, the first from a spare
  flop's x1 output, which also drives the scan chain: four pins over the
  320 ps slew limit (worst 362 ps, sign-off electrical). Each line now has
  a first repeater within 45 um of its flop and hops of at most 87 um
  (E06, +37.3 ps).
* After the release run, 80% of M4's capacity was also taken away in the
  scratch route (E08, not committed): the top's setup rose to +49.1 ps and
  flat setup to +34.8 ps, but the clock skew rose to 70.6 ps and the
  port-register skew to 22.1 ps, as the long wires moved onto the layers of
  the clock trunks. It was not taken.

4 Touched paths
===============

The region stage slack of both tops (``flow/handoff/stage_slack.tcl``,
slow corner, the flow's constraints, on the release run's layouts S25 and
S26) is given in the following table for the stages that moved by more
than 5 ps, and for the log's flags.

================================== =========== ===========
Stage                              2.0 (ps)    2.1 (ps)
================================== =========== ===========
u_apb_regs.apb_prdata              4,856       4,610
u_apb_regs.apb_pslverr             5,239       5,041
u_apb_regs.u_ack_sync/q            8,887       8,770
u_apb_regs.busy                    5,312       5,290
u_key_port.key_e1 (spine)          47.3        39.4
u_broadcast.op_read                189.6       181.5
u_action_table.read_e12            341.1       335.2
u_error_log.corrected_seen         185.9       185.2
u_error_log.uncorrectable_seen     195.1       196.0
================================== =========== ===========

The APB paths have 4.6 ns or more to spare, as the plan foresaw. The key
ingress registers on the spine lose 7.9 ps to coupling from the new wires
above their input wires, the only loss on a core path beyond a few
picoseconds. The log's flag registers gain a load each and keep their
slack within a picosecond.

5 Frozen layout and masks
=========================

The frozen check of the ECO top's configuration compares its final DEF
with release 2.0's. It read no cell added, removed, resized or moved, base
layers, pins, pin order and outline unchanged, and 103 nets routed again,
exactly the 103 nets of the edit step's list (``reports/touched_nets.txt``),
against a goal of 206. The count equals the list because the scratch route
rewires nothing else: every other net is held as special wiring there, and
the splice copies only the listed nets' entries into the edited DEF, byte
for byte, leaving every other entry as release 2.0 wrote it.

The masks held under ``layers`` were set from the trial route's
comparison: the touched nets run on M1 to M7 before the change and after
it (``apb_pwrite``'s copy ``net6957`` had M7 wiring in release 2.0), so
V7, M8, V8 and M9 are held. A trial with M1 held as well failed on 92 VIA12
placements, which the frozen check counts on M1. The hand-off's mask list
(``make handoff-eco``, ``mask_list.tsv``), a comparison of the two GDS files
layer by layer, finds M2 to M7 and V1 to V6 changed, M1 and every layer from
V7 up unchanged (the new VIA12 pads lie within the cells' M1 pins), and no
base layer changed.

6 Sign-off and release run
==========================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
db3012f with an empty build folder ran for 3,973 s and exited 0. Its
verdict lines were the following.

::

   SIGNOFF PASS tcam_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tcam_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tcam_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO top's own lines, from its report (S26):

::

   goals cells_added pass 0 (at most 0)
   goals nets_rerouted pass 103 (at most 206)
   crossings synchroniser/u_error_log.corrected_seen* pass 2 crossings
   clocks port_skew/func/SS/clk pass 0.020168 ns (at most 0.041667)
   ir drop/VDD pass 0.99857 % (at most 1.2)
   mutants all pass 100 % (at least 85), 30 of 30 caught

Every project check passed on both tops. On the ECO top: scan shift
``SCAN PASS  9 of 9 chains`` with release 2.0's chain file; reset state
``RESET PASS`` on the ECO netlist and on the patched RTL with the copy's
bench; flat timing (F13) func slow setup 28.66 ps, hold 33.45 ps, port
registers within 39.5 ps, func fast hold 9.84 ps, shift both corners
passing; ``check_floorplan: 13 passed, 0 failed``; the spare check in its
used-list form passing with its bad case; the drop sum VDD 1.044%, VSS
0.831%. The estimate against the result is given in the following table.

=========================== =============== ===============
Figure                      Estimate        Result
=========================== =============== ===============
Spare gates                 47              47
Spare flops                 5               5
Groups used                 20              20
Nets touched, routed again  103             103
Touched wire length         2,827 um span   2,968 um routed
Masks changed               M2 to M7, V1    M2 to M7, V1 to
                            to V6 (trial)   V6 (mask list)
=========================== =============== ===============

The release bars of the ECO's configuration then passed in the same clone
(run R06, ``signoff run signoff/tcam_slice_eco.toml --release``):

::

   SIGNOFF PASS tcam_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` (release 2.0's views) and ``make handoff-eco`` (release
2.1's, at d3f9ebe, which adds the ECO top's flat timing reports to its
manifest) then exited 0 in the same clone. The mask list found the 12
layers M2 to M7 and V1 to V6 changed (M4 most, 36.4 um2 of difference) and
every base layer, M1 and V7 to M9 unchanged; the pin table of 1,613 pins
equals release 2.0's; the view check compared 160 figures; every bad case
of the mask list and the spare list failed as it must, and the good ones
passed.

What was not run: the scan shift simulates the chains in shift mode alone,
so the first stages' asynchronous capture is left to the integration
datasheet's note (section 11.2); the status synchronizers carry no MTBF
figure, since the kit's views give none.
