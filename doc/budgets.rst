.. ===========================================================================
.. budgets.rst : port budgets and asynchronous bounds of both levels
.. ===========================================================================

==================================
Haleakala-TCAM timing budgets
==================================

1 Timing model
==============

``tcam_slice`` runs its lookup pipeline on ``clk`` at 1.2 GHz (833.33 ps) and
its APB completer on ``apb_pclk`` at 100 MHz. The four ``tcam_bank``
partitions run on ``clk`` alone. Every register is timed at the slow corner
(SS, 0.63 V, 100 C) for setup and at the slow and fast corners for hold, with
the clock uncertainty and on-chip variation given in the following table.

============================== ============== ==============================
Item                           Value          Applies to
============================== ============== ==============================
Setup uncertainty              25 ps          every clock, both modes
Hold uncertainty               10 ps          every clock, both modes
Derate, early and late         0.95 and 1.05  cells and nets
Derate, early and late         0.90 and 1.10  SRAM macros (typical view only)
============================== ============== ==============================

A port budget is the part of the clock period that lies outside the level. It
counts from the mean clock arrival at the level's own registers, so that the
clock tree's insertion delay cancels between the two sides of a boundary. A
bank's clock latency is counted into the top's tree, and the top's registers
and the banks' registers share one mean arrival. Every minimum input and
output delay is 0, which leaves hold at a port to the level that owns the
port register.

Times in the constraints are in ps and loads in fF, the units of the kit's
Liberty files.

2 Top-level ports
=================

Each port register of the top lies within a few microns of its pin, so the
top's budgets are taken from the specification as they stand. They are given
in the following table, for the functional mode.

=================================== ======== ======== ============ ============
Ports                               Input    Output   Clock        Load
=================================== ======== ======== ============ ============
``key_*``                           333 ps   --       ``clk``      5 fF
``res_*``                           --       417 ps   ``clk``      10 fF
``hv_in``, ``hv_out``               375 ps   375 ps   ``clk``      5 fF, 10 fF
``apb_*``                           4 ns     4 ns     ``apb_pclk`` 5 fF
``scan_en``, chains 0 to 7          417 ps   417 ps   ``clk``      5 fF
``scan_mode``, chain 8              417 ps   417 ps   ``apb_pclk`` 5 fF
=================================== ======== ======== ============ ============

Every input is driven by ``BUFx4f_ASAP7_75t_R``. Chain 8 runs through the
APB domain, so its scan ports are timed against ``apb_pclk``. ``scan_mode``
selects the reset bypass, which drives ``apb_pready`` directly, so it is
timed against ``apb_pclk`` as well. ``scan_en`` and ``scan_mode`` are held at
0 in functional sign-off, and their budgets apply only in the layout flow,
which leaves them free.

3 Bank ports
============

3.1 Derivation
--------------

A bank's request ports are driven from the broadcast station, a row of
registers at the centre of the spine. The response ports are captured by the
merge, which sits beside it. With the banks in two rows of two and their
ports facing the spine, every bank's ports lie about 155 um from the spine
centre, and all four slots see the same distance. One set of budgets
therefore serves every slot.

The plan gives the top's side 55% of the period on a bank input (458.3 ps)
and 45% on a bank output (375 ps). The pieces on each side are estimated in
the following table from the kit's LVT Liberty at the slow corner, with the
5% derate, and from the platform's wire figures of 32 ohm and 0.17 fF per
micron. The run is taken as three segments of about 50 um, each driven by a
``BUFx4f`` repeater at about 40 ps and 7 ps of wire.

================================== ============== =============== ==========
Piece                              Input, top     Input, bank     Output, bank
================================== ============== =============== ==========
Register clock to output           110 ps         --              110 ps
Wire and repeaters, 155 um         140 ps         --              --
Fan-out to four banks              30 ps          --              --
Pin to port register               --             50 ps           45 ps
Setup and uncertainty              --             50 ps           --
Total needed                       280 ps         100 ps          155 ps
Budget                             458 ps         375 ps          458 ps
Margin                             178 ps         275 ps          303 ps
================================== ============== =============== ==========

On an output the top's side holds the same 155 um of wire and repeaters
(140 ps), the bank-priority logic ahead of the merge register (about four
gate levels, 80 ps) and setup with uncertainty (50 ps). That is 270 ps of the
375 ps, which leaves 105 ps.

The top's side holds the longest single piece on every boundary path, the
run between the spine centre and the pin. It also cannot be placed until the
banks are hardened, so the split favours it on inputs, where the top launches
from a register, and leaves it less on outputs, where the bank launches and
the top only adds the merge logic. The figures above are estimates from the
Liberty tables and wire figures, not from a placed design. Flat timing with the
extracted parasitics of both levels found every boundary path with slack in
all four slots (section 3.3), so the set was kept as derived.

3.2 Budgets
-----------

The budgets of ``tcam_bank`` are given in the following table. They hold in
all four slots.

=============================================================== ======== ======== =====
Ports                                                           Input    Output   Load
=============================================================== ======== ======== =====
``req_*``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``   458.3 ps --       10 fF
``rsp_*``, ``scan_out``                                         --       375 ps   10 fF
=============================================================== ======== ======== =====

``rst_n`` of the bank is synchronous. It comes from the last stage of the
top's reset pipeline, a register at the spine, so it takes the same budget as
the request. The scan ports take it too, because the top's scan controls and
chains reach the bank along the same spine.

Each input is driven by ``BUFx4f_ASAP7_75t_R``, which stands for the top's
repeater nearest the pin. It is the mid-size buffer of the top's own ports,
and its RVT flavour is the slower one. Each port carries 10 fF, which is
about 50 um of the top's wire (8.7 fF) and one repeater input between the pin
and the top's nearest repeater. The timing views of the bank are written
without the drivers, because the view writer would add the clock driver's
delay to every arc.

3.3 Check against flat timing
-----------------------------

The set was checked against flat timing of both levels with extracted
parasitics. Each run reads the top's routed netlist and SPEF, and the routed
bank's netlist and SPEF once for each of the four slots, so every slot is
timed with the same bank. Four runs cover the ``func`` and ``shift`` modes,
each at the slow and the fast corner, with the mode's sign-off constraints.

The worst slack across each bank's boundary in run F06, the release run,
is given in the following table (functional mode, setup at the slow corner
and hold at the fast one). F05 read the same on the same scripts.

========= ============ ============= ============ =============
Bank      Setup in     Setup out     Hold in      Hold out
========= ============ ============= ============ =============
u_bank0   +176.7 ps    +89.7 ps      +58.8 ps     +171.6 ps
u_bank1   +93.6 ps     +136.7 ps     +50.8 ps     +71.9 ps
u_bank2   +136.7 ps    +93.4 ps      +42.0 ps     +186.0 ps
u_bank3   +90.4 ps     +243.1 ps     +51.2 ps     +70.4 ps
========= ============ ============= ============ =============

Every bank boundary keeps at least +89.7 ps of setup and +42.0 ps of hold.
The worst setup path of the flat design is the key input into the top's
key port register (+17.2 ps), and the worst hold path lies inside the banks
(+2.1 ps, the same in all four slots). In scan shift, setup passes by
+1,728 ps at the slow corner and +1,859 ps at the fast one, and hold across
the boundaries is that of the functional mode. The worst inputs of banks 1
and 3 are the write data from the broadcast station, and those of banks 0
and 2 are scan links into the first flop of a chain, timed in the
functional mode. Run F04, on the earlier grid, kept at least +111.5 ps and
+39.7 ps.

4 Scan shift
============

In scan shift both clocks run at 100 MHz, and ``scan_en`` and ``scan_mode``
are held at 1. Every port of both levels has a budget of 4 ns in and out,
against ``clk`` or, for the APB ports and chain 8, against ``apb_pclk``. The
drivers, loads, uncertainty and derates are those of the functional mode.

The layout flow reads one constraint set at both levels, with the functional
clocks and budgets and with ``scan_en`` and ``scan_mode`` free. The kit's
clock gate passes no edge in the timer while its test enable is held at 1, so
a flow that held it would leave shift hold into gated registers unrepaired.
The functional and shift sign-off modes hold both pins by case analysis
instead.

In the flow, paths from ``scan_en`` get two core cycles for setup and keep
their hold check on one edge. ``scan_en`` is constant in functional
operation and switches only between shift and capture, on the 10 ns test
clock, so a single core cycle would size its tree of several thousand loads
as a 1.2 GHz path for no gain. On the placed bank that single cycle missed
by 23 ps at placement.

5 Asynchronous paths
====================

``clk`` and ``apb_pclk`` are asynchronous in both modes. Every path between
them is bounded by a maximum delay that ignores clock latency and has no hold
check. The bounds of the functional mode and the layout flow are given in the
following table.

======================================= ========= ===========================
Paths                                   Bound     Structure at the capture
======================================= ========= ===========================
``apb_pclk`` to ``clk``                 833 ps    two-flop synchronizer, or
                                                  held command register
``clk`` to ``apb_pclk``                 833 ps    two-flop synchronizer, or
                                                  held readback register
Reset pins, functional mode             833 ps    reset synchronizer and the
                                                  other domain's copy
======================================= ========= ===========================

The bound is one period of the faster clock. A command toggle that leaves
the APB domain is seen by the core no earlier than the second ``clk`` edge
after it reaches the first synchronizer stage, so a command register that
settles within 833 ps of its own launch is stable for at least one full
period before the core selects it. The readback word and the acknowledge
toggle face the same bound on a 10 ns capture clock. A longer bound would
let the layout stretch these wires without limit, and a shorter one would buy
nothing.

In scan shift both clocks run at 10 ns, and the crossings are bounded by
10 ns. The bound counts from the launch, so it must hold the 4 ns input delay
of ``apb_presetn``, which reaches the core's copy of the APB reset through
the bypass in that mode.

Both resets are asserted asynchronously and released through two-flop reset
synchronizers beside their pins, so release needs no removal check. In the
functional mode the same 833 ps bounds the path from each reset pin to the
flops of its synchronizer, which are the only flops with an asynchronous
reset. The bypass multiplexers keep timing arcs from the pins into the reset
logic that no value sensitizes while ``scan_mode`` is 0, and those arcs stay
untimed.

With ``scan_mode`` at 1 the reset pins bypass their synchronizers and act as
synchronous resets controlled by the tester. The shift mode times them with
the 4 ns budget of every port, and the layout flow, which leaves
``scan_mode`` free, times them with the 417 ps of the other test controls, so
that hold on the bypass is repaired. In both, hold is not checked at the
synchronizer flops, which are off the chains and have no effect on the
bypass.
