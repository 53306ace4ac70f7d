.. ===========================================================================
.. budgets.rst : port budgets and asynchronous bounds of both levels
.. ===========================================================================

==================================
Haleakala-TCAM timing budgets
==================================

1 Timing model
==============

``tcam_slice`` runs its lookup pipeline on ``clk`` at 1.3 GHz (769.23 ps) and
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
centre. One set of budgets serves every slot.

Release 1.0 split the 833.33 ps period as 55% on the top's side of a bank
input (458.3 ps) and 45% on a bank output (375 ps), from Liberty estimates.
At 769.23 ps the same inputs left the bank 311 ps for its request decode, and
timing release 2.1's routed levels at the new period showed where the
period is spent on each side. The worst slack of each port group on each
side, with the old budgets, is given in the following table (run B01,
release record of release 3.0, section 1).

====================================== ============= =============
Port group                             Top's side    Bank's side
====================================== ============= =============
``req_data`` (banks 1 and 3)           +0.2 ps       -3.5 ps
``req_subword``                        +110.2 ps     -21.1 ps
``req_op`` (the ingress gate enables)  +311.6 ps     -17.5 ps
``req_row``, ``req_word``              +134.0 ps     +55.5 ps
``rsp_*`` into the merge               +27.6 ps      +52.1 ps
====================================== ============= =============

Each group's split was moved toward equal slack on both sides, in steps
that keep the top's side of every group positive: the request controls
and the reset give the bank 58 ps more, the request data and the scan
chains keep their split, and the response gives the top 10 ps more. Flat
timing with the extracted parasitics of both levels found every boundary
path with slack in all four slots (section 3.3), so the set was kept.

3.2 Budgets
-----------

The budgets of ``tcam_bank`` are given in the following table. They hold in
all four slots.

=============================================================== ======== ======== =====
Ports                                                           Input    Output   Load
=============================================================== ======== ======== =====
``req_data``, ``scan_in``                                       458 ps   --       10 fF
``req_op``, ``req_table``, ``req_subword``, ``req_row``,        400 ps   --       10 fF
``req_word``, ``rst_n``, ``scan_en``, ``scan_mode``
``rsp_*``, ``scan_out``                                         --       385 ps   10 fF
=============================================================== ======== ======== =====

``rst_n`` of the bank is synchronous. It comes from the last stage of the
top's reset pipeline, a register at the spine, so it takes the budget of the
request controls, as do the scan controls. The scan chains take that of the
request data, because they reach the bank along the same spine from the
farthest registers.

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

The worst slack across each bank's boundary in run F14 is given in the
following table (functional mode, setup at the slow corner and hold at the
fast one).

========= ============ ============= ============ =============
Bank      Setup in     Setup out     Hold in      Hold out
========= ============ ============= ============ =============
u_bank0   +89.2 ps     +35.1 ps      +30.5 ps     +162.0 ps
u_bank1   +58.8 ps     +62.3 ps      +50.8 ps     +52.5 ps
u_bank2   +62.3 ps     +48.0 ps      +33.5 ps     +163.6 ps
u_bank3   +73.7 ps     +125.2 ps     +49.5 ps     +49.6 ps
========= ============ ============= ============ =============

Every bank boundary keeps at least +35.1 ps of setup and +30.5 ps of hold.
The worst setup path of the flat design is a scan link from ``scan_in[1]``
into the key port register (+16.5 ps), timed in the functional mode, and the
worst hold path is a scan output (+6.5 ps). In scan shift, setup passes by
+1,751 ps at the slow corner and +1,860 ps at the fast one, and hold across
the boundaries is that of the functional mode.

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
as a core-clock path for no gain. On the placed bank that single cycle missed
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
``apb_pclk`` to ``clk``                 769 ps    two-flop synchronizer, or
                                                  held command register
``clk`` to ``apb_pclk``                 769 ps    two-flop synchronizer, or
                                                  held readback register
Reset pins, functional mode             769 ps    reset synchronizer and the
                                                  other domain's copy
======================================= ========= ===========================

The bound is one period of the faster clock, 769.23 ps, which the
constraints derive from the period of ``clk``. A command toggle that leaves
the APB domain is seen by the core no earlier than the second ``clk`` edge
after it reaches the first synchronizer stage, so a command register that
settles within one period of its own launch is stable for at least one full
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
functional mode the same period bounds the path from each reset pin to the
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
