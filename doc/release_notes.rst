.. ===========================================================================
.. release_notes.rst : releases 1.0 to 3.2 of the slice
.. ===========================================================================

============================
Haleakala-TCAM release notes
============================

Haleakala-TCAM is the ternary classifier slice of a 51.2 Tb/s switch in
ASAP7. Its top level ``tcam_slice`` holds four rule banks ``tcam_bank`` and
two action SRAMs and returns the best of 512 rules for one 120-bit key in
every cycle. These notes describe releases 1.0 to 2.1, all at 1.2 GHz,
and releases 3.0 to 3.2 at 1.3 GHz. Release 1.0 is the first base, release 1.1
adds an error log of the action table as a functional ECO, release 2.0 is
a new base of both levels with the log in its RTL and spare cells for
metal-only fixes, and release 2.1 adds a table lock, an error summary in
STATUS and a revision register with the metal masks alone. Release 3.0 is
the 1.3 GHz grade of release 2.1's function, laid out as a new base of
both levels, and release 3.1 its power recovery, a new base of both levels
with a clock gate ahead of each address-position and action SRAM. Release
3.2 mends the reset handshake of the APB completer and is a new base of
the top. The releases are commits 2d336df, 5448305, 843d26c, db3012f,
399ee9f, de752c5 and a4883ec, and their sign-off record is runs S12 to S45
and R01 to R12.

1 Release 1.0
=============

Release 1.0 is commit 2d336df. Both levels are signed off. From a clean
checkout with an empty build folder, ``make signoff`` built both levels to
GDS and gave SIGNOFF PASS for ``tcam_bank`` (run S12) and ``tcam_slice``
(run S13), and every project check passed: scan shift through every chain,
the four-state reset simulation, flat timing in both modes at both corners
(run F06), the routed-layout targets and the drop summed over both levels.
It took 50 minutes at eight threads. ``make handoff`` then built the
hand-off views of both levels in 84 seconds, and the sign-off command's
release bars passed at both levels (runs R01 and R02). The details are in
the run record of release 1.0.

The release holds the RTL and testbench, the constraints by mode, the
layout scripts of both levels, the sign-off configuration with an empty
pending list, and the documents: the specification, the interface and
integration datasheets, the pin plan, the budgets with their derivation and
the design review record. Its databases, GDS, LEF, Liberty, netlists, SPEF,
standing SDC, pin tables and flat timing reports are built by ``make
handoff`` and are not kept in the repository. What is weak or estimated is
listed in section 9.

2 Release 1.1
=============

Release 1.1 adds the action-row error log, table 6 (interface datasheet,
section 3.5). It records every lookup that hits with a non-zero syndrome,
with the first error's rule and syndrome and a saturating count of each
error class, and software reads it, or reads and clears it in one command,
through the existing table commands. Everything else behaves as in release
1.0. It is made as a functional ECO of release 1.0's routed top, so the
banks, the outline, the pins and every placed cell of the top stay as
released.

Release 1.1 left release 1.0's RTL, scripts and constraints unchanged. Its
RTL and testbench change was a pair of patches, applied to a copy that was
synthesised as the ECO's reference netlist and simulated by the bench. The
netlist edits were derived from that netlist and release 1.0's routed
netlist, and the ECO stage made them on release 1.0's routed database: 853
cells added in free sites, 253 cells of the replaced logic removed by name,
none moved, the log's registers spread over the eight core chains behind a
clock gate and leaf buffer of their own, and the touched nets repaired and
routed again (run record of release 1.1). The ECO's configuration included
the top's locked limits, a frozen table against release 1.0's routed top
(ports, placement, pins, pin order and outline, with each removed cell
named) and its own goals of no cell moved and at most 1,060 cells added.

Release 1.1 is commit 5448305. From a clean checkout with an empty build
folder, ``make signoff`` gave SIGNOFF PASS for ``tcam_bank`` (run S15),
release 1.0's ``tcam_slice`` (S16) and release 1.1's top ``tcam_slice_eco``
(S17) in 70 minutes, and every project check passed on both tops (flat
timing F07 and F08). The frozen check of S17 read 853 cells added, 253
removed, none resized or moved and 1,760 nets routed again. What stayed
frozen is release 1.0's bank (netlist, GDS and abstract), the top's outline,
ports, pins and pin order, and the place of every cell of release 1.0's top
that the change did not remove. ``make handoff`` built both releases'
views, and release 1.1's pin table equals release 1.0's. The release bars
of the ECO's configuration passed (run R03). The details are in the run
record of release 1.1.

Release 2.0 folds the error log into the RTL and drops the ECO's patches,
stage and configuration, so later checkouts build neither release 1.0 nor
release 1.1. Both stay buildable from commit 5448305 with that commit's own
``make signoff`` and ``make handoff``, in a worktree and build folder of
their own::

   git worktree add ../tcam-1.1 5448305
   cd ../tcam-1.1
   mkdir -p /var/cache/tcam-1.1 && ln -s /var/cache/tcam-1.1 build
   make signoff
   make handoff

.. image:: pictures/tcam_slice_eco_cells.png
   :alt: The ECO top's floorplan with the ECO's new cells marked along the
         spine and beside the result stage

The picture marks the ECO's cells (run E03). Most stand in the spine
between the command core and the result stage, beside the action SRAMs.

3 Release 2.0
=============

Release 2.0 is a new base layout of both levels, all masks, for a chip that
wants the next fix in the field made with metal masks alone. It folds
release 1.1's error log into the RTL, carries spare-cell groups in every
logic region of both levels, works the margins that release 1.0 met thinly
at their causes, and gives timing views that carry the sign-off OCV. The
specification, the locked limits, the outlines, the banks' places and the
top's pin table stay as in release 1.1. The details are in the run record
of release 2.0.

* The fold: the RTL, testbench and reference model take release 1.1's two
  patches, the bank's design description the log's module and its bench
  run, and the top's qualified crossings ``command_raw``. The ECO's stage,
  patches and configuration left the repository.
* Spare cells: groups of 14 LVT cells (ten gates, two scan flops and a tie
  cell of each value) at most 30 um apart along each logic region (60 um in
  the station bands), so that every logic cell sees at least 20 gates and 4
  flops of its own clock within 45 um in its own region: 38 groups in the
  bank and 141 in the top (integration datasheet, section 10). The flops
  are clocked from an ungated leaf of their region's clock and sit in that
  clock's scan chains. ``make check-spares`` proves them on both routed
  levels, and ``make handoff`` lists them.
* Margins: the kit's delay cells serve hold repair. The post-route stage
  removes or shrinks hold buffers that routing left with no work, puts a
  delay cell in front of every scan stitch under 12 ps of hold in the bank,
  and brings the top's port registers to the mean arrival, moving those
  past 30 ps and delaying early leaves of port registers as a whole.
* Views: every timing view carries the constraints' derates in its arcs,
  the late one in the arc for setup and the early one in the arc for hold,
  so the parent applies no instance derate. The exceptions a view cannot
  hold are given as constraint lines (integration datasheet, section 9).

Release 2.0 is commit 843d26c. From a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` built both levels and gave
SIGNOFF PASS for ``tcam_bank`` (run S22, 28 passed) and ``tcam_slice``
(run S23, 29 passed) in 39 minutes, and every project check passed:
scan shift through every chain of both levels, the four-state reset state,
flat timing in both modes at both corners (F11), the routed-layout targets
with the spare check of both levels, and the drop summed over both levels.
The run renewed ``runs/signoff.csv``. ``make handoff`` then built release
2.0's views with the spare-cell lists, and the sign-off command's release
bars passed at both levels (runs R04 and R05). An earlier clean run at
adf9eec (S20, S21) signed off both levels but failed flat timing on the
top's port registers (51.0 ps against 41.7). The early leaves of the
station registers are now delayed as a whole (run record of release 2.0,
sections 3 to 5).

The margins and counts are given in the following table against releases
1.0 (runs S12, S13, F06) and 1.1 (S15, S17, F08). The aims are the
project's, not the specification's limits.

=================================== ============== ============== ============== ==============
Figure                              Release 1.0    Release 1.1    Release 2.0    Aim of 2.0
=================================== ============== ============== ============== ==============
Setup, slow corner, bank            +5.6 ps        +5.6 ps        +39.5 ps       at least 1.0's
Setup, slow corner, top             +35.5 ps       +20.3 ps       +51.3 ps       at least 1.0's
Setup, flat                         +17.2 ps       +17.0 ps       +36.7 ps       at least 1.0's
Hold, fast corner, flat, both modes +2.1 ps        +2.1 ps        +9.8 ps        at least +5 ps
Hold, fast corner, bank / top       +2.9 / +13.4   +2.9 / +13.0   +9.9 / +9.0    --
                                    ps             ps             ps
Port-register skew, top             36.6 ps        37.6 ps        19.3 ps        at most 30 ps
Port registers, flat, slow corner   33.0 ps        33.3 ps        39.6 ps        within 41.7 ps
Clock skew, top                     51 ps          120 ps         65 ps          at most 60 ps
Static drop, top, VDD / VSS         1.15% / 0.78%  1.15% / 0.78%  1.00% / 0.78%  at most 1.0%
Static drop, bank                   0.50%          0.50%          0.73%          within 0.8%
Placed cells, bank                  18,834         18,834         20,312         --
Placed cells, top                   21,989         22,589         23,112         --
Spare cells, bank / top             none           none           532 / 1,974    --
Power, top with banks (estimate)    499.8 mW       499.9 mW       501.7 mW       --
=================================== ============== ============== ============== ==============

.. image:: pictures/tcam_slice_spares.png
   :alt: The top's routed layout with the spare groups marked: core groups
         along the bands, the spine, the east column and the west margin,
         APB groups along the spine and the south band's west part

The pictures mark the spare groups of release 2.0's routed top and bank
(``pictures/tcam_slice_spares.png``, ``pictures/tcam_bank_spares.png``).

4 Release 2.1
=============

Release 2.1 gives software three things in the APB completer (release
2.1's interface datasheet, sections 4.1 and 4.5, which ``make eco-src``
writes to ``build/tcam_slice_eco/src/doc/interface.rst`` from
``eco/lock_status_doc.patch``). CONTROL at 0x01C has a LOCK bit that
refuses every table write command once the tables are loaded and is
cleared by either reset. STATUS bits 4 and 5 carry the error log's word 0
flags through a two-flop synchronizer each. REVISION 0x0201 stands in
CONTROL's upper half. The release is a metal-only ECO of release 2.0's
routed top. Spare cells of the APB area are wired in and existing nets
rewired, no cell is added, removed, moved or resized, and the banks, base
layers, pins and power meshes stay as released. The details are in the
run record of release 2.1.

* Release 2.0's RTL, scripts and constraints stay as they are. The change
  to the RTL, the model, the main testbench, the gate-level reset-state
  bench and the interface datasheet is a set of patches in ``eco/``, which
  make applies to a copy. The copy's synthesis is the reference for
  equivalence, and its bench adds the lock's refusals, clears and status
  bits to the APB run.
* ``make eco`` maps the change onto 47 spare gates and 5 spare flops of 20
  APB-area groups (``flow/tcam_slice_eco/spare_plan.toml``), finds each
  tapped net by the function that it carries, checks the edited netlist
  against the reference by simulation at 3,278 end points, makes the edits
  on release 2.0's routed database, routes the 103 touched nets in a
  scratch session around every other wire held as special wiring, and
  splices their wiring into the edited DEF. LOCK is a spare flop beside the
  completer, each synchronizer a pair of chain neighbours beside the log,
  and the synchronized flags travel west along the spine through spare
  buffers at most 87 um apart.
* ``signoff/tcam_slice_eco.toml`` includes the top's locked limits
  unchanged, adds the two synchronizer crossings, and holds a frozen table
  against release 2.0's routed top (base layers, pins, pin order, outline,
  and the masks V7, M8, V8 and M9), with goals of no cell added, removed,
  resized or moved and at most 206 nets routed again, twice the stage's
  103.

Release 2.1 is commit db3012f. From a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` built both levels and the
ECO and gave SIGNOFF PASS for ``tcam_bank`` (run S24, 28 passed), release
2.0's ``tcam_slice`` (S25, 29 passed) and release 2.1's ``tcam_slice_eco``
(S26, 30 passed) in 66 minutes, and every project check passed on both
tops: scan shift through all nine chains, the reset state with each top's
own bench, flat timing in both modes at both corners (F12, F13), the
routed-layout targets with the spare check (the ECO top's in its used-list
form), and the drop sum. The run renewed ``runs/signoff.csv``. The release
bars of the ECO's configuration passed in the same clone (run R06, 31
passed), and ``make handoff`` and ``make handoff-eco`` built both
releases' views. Release 2.1's mask list finds M2 to M7 and V1 to V6
changed and every base layer unchanged, and its pin table equals release
2.0's.

Release 2.1 against release 2.0 is given in the following table (runs S23
and F11 against S26 and F13).

=================================== ============== ==============
Figure                              Release 2.0    Release 2.1
=================================== ============== ==============
Setup, slow corner, top             +51.3 ps       +45.7 ps
Setup, flat                         +36.7 ps       +28.7 ps
Hold, fast corner, top              +9.0 ps        +9.0 ps
Hold, fast corner, flat, both modes +9.8 ps        +9.8 ps
Port-register skew, top             19.3 ps        20.2 ps
Port registers, flat, slow corner   39.6 ps        39.5 ps
Clock skew, top                     65 ps          69 ps
Static drop, top, VDD / VSS         1.00% / 0.78%  1.00% / 0.78%
Cells added, removed, resized,      --             0, 0, 0, 0
moved
Nets routed again                   --             103 (goal: at
                                                   most 206)
Masks changed                       --             M2 to M7, V1 to
                                                   V6
=================================== ============== ==============

The new wires cost the key ingress and the clock tree a little through
coupling. The key port registers' stage lost 8 to 10 ps, which sets the
top's and the flat setup figures, and the clock skew rose by 4 ps. The
APB paths that the change lengthened keep 4.6 ns or more.

.. image:: pictures/tcam_slice_2_1_spares.png
   :alt: Release 2.1's top with the used spares and touched nets marked along
         the spine and at its west end

The picture marks the touched nets of release 2.1's top in yellow and the
used spares in red (run S26). They are the flag lines along the spine from
the log to the completer, and the completer's logic at the spine's west end
(``pictures/tcam_slice_2_1_spares_west.png`` shows that end, and
``pictures/tcam_slice_2_1_final.png`` the routed layout).

Release 3.0 folds the lock, the error summary and the revision into the RTL
and drops the patches, the ECO stage and the ECO's configuration. Releases
2.0 and 2.1 are therefore rebuilt from e78e18b, the commit that records
release 2.1's sign-off, in a folder of their own with that commit's own
``make signoff`` (Haleakala-TCAM README, section 2.1).

5 Release 3.0
=============

Release 3.0 is the 1.3 GHz grade of release 2.1's function, a new base
layout of both levels, all masks, with the core clock at 769.23 ps. Its
RTL takes release 2.1's table lock, STATUS bits 4 and 5 and REVISION
0x0201, so software sees release 2.1's register map. The status
synchronizers are ``tcam_sync2`` cells with their reset tied inactive,
outside the scan chains. The outlines, the banks' places and the top's pin
table stay as in release 2.1. The details are in the run record of release
3.0.

* Period: every functional mode reads the core clock from one constraints
  file, and the reset and crossing bounds are derived from it. The bank's
  port budgets were derived again from release 2.1's routed levels at the
  new period (Haleakala-TCAM timing budgets, section 3.1).
* Clock: a skew stage between detailed routing and the repair stage brings
  every leaf within 18 ps of its tree's mean and the banks' clock pins to
  the top's mean arrival. Each bank of the top is fed by a repeater chain
  of its own, and the top's register tree waits for the latest bank.
* Repair: the last setup repair aims at 20 ps, because sign-off's
  extraction read the bank's worst path 11 ps slower than the flow's own.
  Setup is repaired again after the hold trim, and the hold buffers ahead
  of the top's outputs are kept.
* The fold: release 2.1's patches, ECO stage and ECO configuration left the
  repository, and ``make signoff`` signs off the two levels alone.

Release 3.0 is commit 399ee9f, and its sign-off record is commit 1ff3a0e.
From a clean checkout of 399ee9f with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for ``tcam_bank`` (run S32, 28
passed) and ``tcam_slice`` (S33, 29 passed) in 41 minutes at eight
threads, and every project check passed: scan shift through every chain
of both levels, the reset state, flat timing in both modes at both corners
(F15), the routed-layout targets with the spare check, and the drop sum.
The figures equal those of the interim runs S30, S31 and F14. The release
bars passed at both levels in the same clone (runs R07 and R08), and
``make handoff`` built the grade's views with the top's pin table equal to
release 2.0's. The release is rebuilt from commit 1ff3a0e (Haleakala-TCAM
README, section 2.1).

The layouts of release 3.0 are in ``pictures/tcam_bank_3_0_final.png``
and ``pictures/tcam_slice_3_0_final.png`` (routed), with the placements
(``*_3_0_place.png``), the bank's congestion, the top's floorplan
(``tcam_slice_3_0_floorplan.png``), small copies (``*_3_0_small.png``), the spare cells of both
levels (``*_3_0_spares.png``) and the top's static drop map
(``tcam_slice_3_0_drop.png``).

Release 3.0 against release 2.1 is given in the following table. Release
2.1's figures were measured at 1.2 GHz (runs S24, S26 and F13, and S22 for
the bank's clock skew) and release 3.0's at 1.3 GHz (S32, S33 and F15).

=================================== ============== ==============
Figure                              Release 2.1    Release 3.0
=================================== ============== ==============
Core clock                          833.33 ps      769.23 ps
Setup, slow corner, bank / top      +39.5 / +45.7  +21.9 / +23.0
                                    ps             ps
Setup, flat                         +28.7 ps       +16.5 ps
Hold, fast corner, bank / top       +9.9 / +9.0    +8.8 / +9.7
                                    ps             ps
Hold, fast corner, flat, both modes +9.8 ps        +6.5 ps
Port registers, top                 20.2 ps        19.6 ps
Port registers, flat, slow corner   39.5 ps        20.3 ps
Clock skew, bank / top              99.9 / 69 ps   38.1 / 41.2 ps
Clock latency, top, slow corner     747.0 ps       663 ps
Static drop, bank                   0.73%          0.60%
Static drop, top, VDD / VSS         1.00% / 0.78%  0.98% / 0.85%
Power, bank                         118.3 mW       128.0 mW
Power, top with four banks          501.7 mW       542.8 mW
=================================== ============== ==============

The flat port registers lie within 20.3 ps of the mean at the slow corner
and 22.0 ps at the fast corner, against 38.5 ps, 5% of the new period.
Both levels keep their clock skew under the project's 60 ps aim. The
targets of release 3.0 and its open items are given in the Haleakala-TCAM
README, sections 1 and 5.

6 Release 3.1
=============

Release 3.1 recovers power at release 3.0's grade: 88.5 mW a bank and
382.8 mW for the slice at the held workload, against release 3.0's 128.0
and 542.8 mW and the goals of 115.2 and 488.5 mW. Its function, register map, REVISION 0x0201, pins, pin order and
outlines are release 3.0's, and the bank's pins stand where release 3.0
put them. The details are in the run record of release 3.1.

* RTL: each address-position SRAM and each action SRAM is clocked through
  a gate of its own (``tcam_sram_clock_gate``, ICGx5) enabled by its chip
  enable. The baseline showed the SRAMs' clock pins drawing 87 mW of the
  bank's 128 mW whatever their enable, while the APTs are enabled in 6.5%
  of the workload's cycles.
* Bank: the gates stand beside their SRAMs' clock pins, fed from the tree
  net that brings the pin nearest the mean. The root buffer stands at the
  clock pin, tree cells left outside their region join the region they
  stand in, the trunk uses BUFx8 and BUFx12, spare flops far from the mean
  move to a nearer leaf, and the repair stage repairs slew again on the
  routed wires.
* Top: the registers wait for release 3.0's mean arrival, which the skew
  stage holds on the routed tree with the wait and root buffers; long tree
  wires are split so that the fast corner follows; the port input flops
  are LVT, the hold padding uses LVT delay cells, and the north station's
  padding is trimmed to 12 ps.
* Hand-off: the top's insertion-delay arcs are compared with release
  3.0's, and the insertion-delay check fails on them (section 9).

Release 3.1 is commit de752c5. From a clean checkout with an empty build
folder, ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for
``tcam_bank`` (run S36, 28 passed) and ``tcam_slice`` (S37, 29 passed) with
the power goals in 41 minutes at eight threads, and every project check
passed, flat timing among them (F17). The release bars were run in the same
clone (R09 and R10), and ``make handoff`` built the views with the top's
pin table equal to release 2.0's.

The bank's address-position SRAMs have their gates beside their clock
pins at the tops of the channels, as the following picture shows for two
channels (gates in green).

.. image:: pictures/tcam_bank_3_1_gates_detail.png
   :alt: Tops of two bank channels, with an SRAM clock gate beside each
         address-position SRAM's clock pin

The layouts of release 3.1 are in ``pictures/tcam_bank_3_1_final.png`` and
``pictures/tcam_slice_3_1_final.png`` (routed), with the placements
(``*_3_1_place.png``), the bank's congestion, the top's floorplan
(``tcam_slice_3_1_floorplan.png``), small copies (``*_3_1_small.png``), the spare cells of both
levels (``*_3_1_spares.png``), the whole bank with its SRAM gates
(``tcam_bank_3_1_gates.png``) and the top's static drop map
(``tcam_slice_3_1_drop.png``).

Release 3.1 against release 3.0 is given in the following table.

=================================== ============== ==============
Figure                              Release 3.0    Release 3.1
=================================== ============== ==============
Power, bank / top                   128.0 / 542.8  88.5 / 382.8
                                    mW             mW
Setup, slow corner, bank / top      +21.9 / +23.0  +28.6 / +2.8
                                    ps             ps
Setup, flat                         +16.5 ps       +0.7 ps
Hold, fast corner, bank / top       +8.8 / +9.7    +9.9 / +8.8
                                    ps             ps
Hold, fast corner, flat, both modes +6.5 ps        +9.0 ps
Port registers, flat                20.3 ps        31.6 ps
Clock skew, bank / top              38.1 / 41.2 ps 38.3 / 64.2 ps
``clk`` mean arrival, top, SS / FF  663.0 / 401.5  660.7 / 406.4
                                    ps             ps
Static drop, bank                   0.60%          0.80%
Static drop, top, VDD / VSS         0.98% / 0.85%  0.94% / 0.87%
=================================== ============== ==============

7 Release 3.2
=============

Release 3.2 mends three faults of the APB completer and the command
handshake, and is a new base layout of the top, with the bank of the same
flow. Its function, register map, REVISION 0x0201, pins, pin order,
outlines and grade are release 3.1's, and the bank's pins stand where
release 3.0 put them. Software sees the following (interface datasheet,
sections 1, 4.2, 4.5 and 5.2 to 5.3).

* An APB reset alone never runs the last command again. In releases 2.1
  to 3.1 an APB reset that fell after the last ``clk`` edge before an
  ``apb_pclk`` edge, with an odd number of commands accepted since the
  handshake was last reset, ran the last command again, about 3% of such
  resets. A log clear or RAW log read run again erased the errors counted
  since, without a report.
* A CONTROL write in the first cycle after an APB reset sets LOCK. Releases
  2.1 to 3.1 completed it without error and left LOCK at 0.
* A CONTROL write while CORE_RESET is 1 ends with ``apb_pslverr``. Releases
  2.1 to 3.1 completed it without error, and LOCK stayed 0.

The details are in the run record of release 3.2, section 6, and the
design review record, section 10.

* RTL: an APB reset clears the request toggle one ``apb_pclk`` edge late,
  once the core's copy of the reset has asserted, and the core's launch is
  gated by its handshake reset. The core clears its acknowledge toggle
  only when the APB side's copy of the core reset returns to it through a
  third two-flop synchronizer, and keeps its side of the handshake in
  reset until then. LOCK is set at the edge that completes a CONTROL
  write, and CONTROL writes are refused while CORE_RESET is 1.
* Bench: a test of each fault, each of which fails on release 3.1's RTL.
* Top: the clock tree is built without reading the data paths, since the
  builder's timed choice gave a tree 93 ps deeper for the mended netlist;
  a bank pin left late by its feed sets the goal of the other banks, so
  that flat timing's common mean stays with the top's. The top's north
  station branch, the bank's restored straps and the flow's extraction on
  sign-off's basis are release 3.2's from its closure (same record,
  sections 1 and 2).

Release 3.2 is commit a4883ec. From a clean checkout with an empty build
folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS
for ``tcam_bank`` (run S44, 28 passed) and ``tcam_slice`` (S45, 29 passed)
with the power goals, and every project check passed, flat timing among
them (F19). The release bars passed in the same clone (R11 and R12).
``make handoff`` built the views with the top's pin table equal to release
2.0's, but only 53 of the 192 insertion-delay arcs of the top's views lie
within 5 ps of release 3.0's, so it exited 2 after writing the views and
the manifest, and that comparison stands in the pending list. The chip's
parent takes release 3.2's own views (integration datasheet, section 14).

Release 3.2 against release 3.1 is given in the following table.

=================================== ============== ==============
Figure                              Release 3.1    Release 3.2
=================================== ============== ==============
Power, bank / top                   88.5 / 382.8   88.5 / 381.4
                                    mW             mW
Setup, slow corner, bank / top      +28.6 / +2.8   +29.4 / +10.4
                                    ps             ps
Setup, flat                         +0.7 ps        +2.2 ps
Hold, fast corner, bank / top       +9.9 / +8.8    +4.0 / +8.9
                                    ps             ps
Hold, fast corner, flat, both modes +9.0 ps        +3.2 ps
Port registers, flat                31.6 ps        23.5 ps
Clock skew, bank / top              38.3 / 64.2 ps 39.8 / 52.6 ps
``clk`` mean arrival, top, SS / FF  660.7 / 406.4  663.1 / 412.3
                                    ps             ps
Static drop, bank, VDD / VSS        0.80%          0.39% / 0.53%
Static drop, top, VDD / VSS         0.94% / 0.87%  0.99% / 0.65%
Hold padding, top                   8,950 cells    5,548 cells
=================================== ============== ==============

The layouts of release 3.2 are in ``pictures/tcam_bank_3_2_final.png`` and
``pictures/tcam_slice_3_2_final.png``.

8 Targets and results at 1.2 GHz
================================

The targets of the specification at 1.2 GHz and the measured figures are
given in the following table, each with the release that it belongs to.
The bank is the same in releases 2.0 and 2.1, and the top's figures are
release 2.1's. They come from the release run of ``make signoff`` at commit
db3012f (section 4): sign-off runs S24 (bank), S25 (release 2.0's top) and
S26 (release 2.1's top), and flat timing F12 (2.0) and F13 (2.1). The
figures of earlier releases stand in sections 1 to 4. Run names are those
of Haleakala-TCAM runs, section 1.

=============================== ========================= =================================== ==============
Target                          Specification             Measured (release)                  Run
=============================== ========================= =================================== ==============
Core clock, setup (slow corner) 1.2 GHz, 25 ps, 5% OCV    bank +39.5 ps (2.0, 2.1); top +45.7 S24, S26, F13
                                                          ps (2.1); flat +28.7 ps (2.1)
Hold (fast corner)              10 ps uncertainty         bank +9.9 ps; top +9.0 ps; flat     S24, S26, F13
                                                          +9.8 ps in both modes (2.1)
Scan shift, hold (fast corner)  10 ps uncertainty         bank +9.9 ps; top +9.0 ps; flat     S24, S26, F13
                                                          +9.8 ps (2.1)
Lookup rate                     1 per cycle               1.0000 over a 4,200-key burst (2.1) bench, S26
Key-to-result latency           fixed, at most 15 cycles  14 to 14 cycles (2.1)               bench, S26
Header-vector latency           exactly 2 cycles          2 to 2 cycles (2.1)                 bench, S26
Cells, bank                     about 22,000              12,128 synthesized, 20,312 placed   S24
                                                          (532 spare cells) (2.0, 2.1)
Cells, top                      about 11,000              6,116 in the reference synthesis,   S26
                                                          23,112 placed (1,974 spare cells,
                                                          52 of them used) (2.1)
Top outline                     about 2 to 1, fixed at    639.954 x 285.120 um, 2.245 to 1;   S26
                                RTL freeze                die-area goals of both levels met   S24, S26
                                                          (2.1)
Bank start utilization          52%                       51.95% (2.0, 2.1)                   check-layout
Plain channel width             at most 10 um             9.72 um column gap (2.1)            check-layout
Signal layers                   bank M1-M5, top M1-M7     held by ``make check-layout``       check-layout
                                                          (2.0, 2.1)
SLVT share                      at most 25% per level     bank 9.3%; top 11.9% (routed, 2.1)  check-layout
Port registers off the mean     5% of the period          bank 24.7 ps; top 20.2 ps; flat     S24, S26, F13
                                (41.7 ps)                 39.5 ps (2.1)
Static IR drop                  2% per rail (0.8 in the   bank 0.73%; top 1.00% / 0.78%;      S24, S26,
                                bank, 1.2 in the top)     both levels summed at a bank        eco-drop-sum
                                                          1.04% / 0.83% (2.1, estimates)
Power (workload)                none                      bank 118.3 mW; top 501.7 mW (2.1,   S24, S26
                                                          estimates)
Coverage                        90% lines and branches    100% and 100% at both levels (2.1)  S24, S26
Mutants                         85% of 30, 70% of 20      top 100%, 100% (2.1); bank 96.7%,   S24, S26
                                                          100% (2.0, 2.1)
DRC, LVS                        none beyond a stock block both levels pass both (2.1)         S24, S26
Spare cells                     none                      38 groups in the bank, 141 in the   check-spares
                                                          top; 20 of the top's used by 2.1
=============================== ========================= =================================== ==============

``RULES`` is 128, the planned size. At 128 rules the bank synthesizes to
12,128 cells and the top to 6,102, against the plan's 22,000 and 11,000,
so the planned counts were estimates on the high side. Nothing was added to
reach them. The power and drop figures rest on the typical SRAM views and
the specification's estimated read power. The top's drop assumes
micro-bumps at 30 um (specification, section 6.4).

The routed layouts are in ``pictures/tcam_slice_final.png`` and
``pictures/tcam_bank_final.png``, and the top's static drop map in
``pictures/tcam_slice_drop.png``.

9 Open items
============

Releases 1.0 to 3.2 are signed off. The items of releases 2.0 and 2.1
that were weak, open against the project's own aims, or left unchecked are
listed below. The items that still apply to the current checkout, such as
the typical SRAM views, the sampled DRC and the bank's surviving mutant,
and those of releases 3.0 to 3.2, are kept in the open items of the
Haleakala-TCAM README.

9.1 Release 2.0
---------------

* Release 2.0 misses one margin aim: the top's clock skew is 65 ps (aim 60
  ps; release 1.0: 51 ps), set by the broadcast station's registers behind
  their clock gate, which the tree builder balances coarsely against the
  ungated branches (804 ps against 740 ps at the slow corner). Run S19 met
  it (41 ps) on another placement of the same flow. The release's first
  clean run read 64 ps, and the delayed station leaves did not move it.
  Its VDD drop meets its aim by a hair (1.00%, at the north station band
  above the column gap), and its flat port registers lie within 39.6 ps of
  41.7 ps. The first clean run (adf9eec) failed flat timing on the port
  registers. The attempts and the fix are recorded in the run record of
  release 2.0.
* The top carries 8.5% of its placed cells as spares, against about 4% to
  5% foreseen. Its logic stands in thin strips and the APB clock's regions
  overlap the core's, so two clocks' groups share the spine and the west
  margin. Every logic cell meets the sizing case, some with no gate or flop
  to spare.
* One hop to a spare costs about 47 ps at 15 um by the kit's views (an
  estimate), so the 60 ps rule of the integration datasheet leaves one hop.
  The bank's spare flops arrive up to 72 ps after the mean.
* The bank's drop rose from 0.50% to 0.73% of its 0.8% share, at the top of
  the APT channels beside the tables' clock buffers, and its clock skew
  from 59 to 100 ps, spread by the spare flops at the channels' far ends.
* The top's hold is +9.0 ps at sign-off (release 1.0: +13.4 ps), since the
  post-route stage takes hold buffers that routing left idle down to 12 ps.

9.2 Release 2.1
---------------

* Release 2.1's new wires couple into the key ingress wires and the clock
  tree at the spine's west end, where the completer's spares stand among
  them. The key port registers' stage lost 7.9 ps (flat setup 36.7 to 28.7
  ps) and the top's clock skew rose from 65 to 69 ps, further from the
  60 ps aim. The scratch route keeps M2 and M3 for short connections,
  which won back most of a first loss of 85 ps (run record of release 2.1,
  section 3).
* Release 2.1 leaves 12 of the APB area's 30 spine groups complete, and 392
  of its 2,012 logic cells no longer see 20 gates and 4 flops of spares
  within 45 um (integration datasheet, section 11.3). A further APB fix at
  the completer reaches farther or uses the south band.
* The status synchronizers' first stages capture an asynchronous value in
  scan capture, and the kit's views give no MTBF figure for them. Their
  power-up value is undefined until the core reset has cleared the log.
* Release 2.1's lock test runs inside the bench's APB run, because the
  bench holds the sign-off command's maximum of twelve runs.
* The mask list compares the GDS files' cells by content hash and XORs only
  where they differ. ``scripts/mask_compare.py --full`` compares the whole
  die (7 minutes) and gave the same table.
