.. ===========================================================================
.. specification.rst : block specification, floorplan and clocking
.. ===========================================================================

=====================================
Haleakala-TCAM design specification
=====================================

1 Design
========

1.1 Function
------------

Haleakala-TCAM is the ternary classifier slice of a 51.2 Tb/s switch. The
switch carries 64 slices, one for each 800 Gb/s port group. The slice is built
in ASAP7 and runs at 1.3 GHz, the grade of release 3.0 (releases 1.0 to 2.1
ran at 1.2 GHz). In any cycle the parser may offer a 120-bit key
(5-tuple and VRF) with a 16-bit tag, and 14 cycles later the slice returns
whether a rule matched, the 9-bit index of the best rule, its 56-bit action
and the tag. One lookup per cycle covers the 1.19 G minimum-size packets per
second of a port group (84 bytes on the wire). There is no back-pressure.

Tables are loaded through a 32-bit APB4 port on its own clock, in cycles in
which no key is offered. At line rate about one cycle in 120 is free. A
640-bit header-vector bus runs from the ingress pipeline to the traffic
manager and crosses the slice from north to south, and the slice holds its two
pipeline stations.

What is seen at the ports and registers is specified in the Haleakala-TCAM
interface datasheet and is not repeated here.

1.2 Levels
----------

The slice is built in two levels, which are given in the following table.

============ ============================ ================================== =========== ============
Level        Instances                    Macros                             Cells       Signal
                                                                             (planned)   layers
============ ============================ ================================== =========== ============
tcam_slice   one                          2 fakeram_256x64 (action table)    11,000      M1 to M7
tcam_bank    u_bank0 to u_bank3,          12 fakeram_256x128 (APT),          22,000      M1 to M5
             one hardened partition       12 fakeram_32x46 (BPT)             each
============ ============================ ================================== =========== ============

The slice holds 98 macros and about 99,000 cells. The four banks are placed
from one abstract, so a bank port meets one set of budgets in all four slots.
The cell counts are estimates until the first synthesis, and the cell-count
ceilings of sign-off are held in the limits of each level. M8 and M9 carry
power only.

1.3 Rules per bank
------------------

The size parameter ``RULES`` is the number of rules that each bank holds. It
is planned at 128, and any value from 64 to 128 is acceptable. It sets the
width of an APT row, so only 64 and 128 map onto macros of the kit
(fakeram_256x64 and fakeram_256x128). ``RULES`` is set after the first
synthesis to come nearest the planned cell counts. If the bank is still off
them at 128, the planned counts are corrected and no logic is added.
Throughput stays at one lookup per cycle for either value. The interface
datasheet and the floorplan below are written for 128. At 64 the APTs are
half as tall, and both are revised.

2 Lookup
========

2.1 Match
---------

A bank splits the key into twelve 10-bit sub-words. For each sub-word, the
upper five bits read a row of its BPT, which holds a 32-bit presence map and
an 8-bit row base. If the lower five bits select a set bit of the map, the
base plus the number of set bits below it addresses the sub-word's APT, and
that 128-bit row is the sub-word's match vector. Otherwise the sub-word's
default vector applies. The twelve vectors are ANDed, and the lowest set bit
is the bank's rule. The top takes the lowest-numbered bank that hit, reads
the action row of the rule and corrects it. The exact rule, the result of a
miss and the SEC-DED code are given in the Haleakala-TCAM interface
datasheet, sections 3.2 to 3.4.

2.2 Pipeline
------------

Every slot of the pipeline carries one operation (idle, lookup, table write
or table read). The stages are given in the following table. A cycle is
numbered by the register that ends it, and an SRAM read counts as one
register.

===== ====== ================ ===========================================================
Cycle Level  Stage            Work
===== ====== ================ ===========================================================
1     top    key port         ``key_*`` captured beside the west pins
2     top    broadcast        slot chosen at the spine centre, request sent to four banks
3     bank   ingress          ``req_*`` port registers, write data held
4     bank   BPT read         address ``hi`` registered in each BPT
5     bank   BPT register     map, base, ``lo`` and the operation
6     bank   rank             masked popcount plus base, present bit
7     bank   APT read         address base plus rank, or the operation's row
8     bank   pair AND         default select for both sub-words of a channel, then AND,
                              registered in the channel
9     bank   match            AND of the six channel vectors
10    bank   encode           priority encoder and bank enable, ``rsp_*`` port registers
11    top    merge            bank priority and readback select at the spine centre
12    top    action read      address from the merge register, registered in the SRAM
13    top    action register  raw 64-bit row of the selected SRAM
14    top    result           SEC-DED correction or miss action, ``res_*`` port registers
                              beside the east pins
===== ====== ================ ===========================================================

The key-to-result latency is therefore a fixed 14 cycles, one cycle less than
the specification's bound of 15. The spare cycle is kept. It may be spent only
where a placed path shows that a stage cannot close, and the interface
datasheet is revised with it. Tag and valid travel in a 14-stage delay line
along the spine from west to east. A bank request driven in cycle ``n`` gives
its response in cycle ``n + 8``.

2.3 Stage timing
----------------

A stage has 744 ps of the 769.23 ps period after the 25 ps setup uncertainty,
before the 5% OCV derate of cells and nets. The SRAM Liberty views are typical
only, so the SRAM arcs take a derate of 10% in place of the 5%, early and
late, and the timing figures that rest on them are estimates. The figures
that place the stages are given in the following table.

=============================================== =================
Item                                            Value
=============================================== =================
SRAM clock to output, typical view              218 ps
SRAM clock to output, with the 10% derate       240 ps (estimate)
SRAM setup on address, data and controls        50 ps
Stage that ends at an SRAM, left for the path   758 ps
Stage that starts at an SRAM, left for the path 568 ps (estimate)
=============================================== =================

The stages are placed as follows.

* The key port register (1) sits beside the west pins, because the 333 ps
  input budget leaves 475 ps for the path from the pin. The broadcast station
  (2) is at the spine centre, 305 um east. Its stage is spent on that
  transport and on choosing the slot, and from the centre all four banks are
  155 um away.
* The bank ingress (3) is a set of port registers, so the bank's input budget
  covers only the wire from the broadcast station. The BPT read (4) is an
  address stage whose longest path runs about 130 um along the strip to the
  BPTs at the ends of the bank.
* The BPT output is registered (5) before the rank, because the 568 ps left
  after a read cannot hold the rank logic. The rank (6) has a whole stage from
  a register: a mask decoded from ``lo``, a popcount over 31 bits, an 8-bit
  add of the base and a 32-to-1 select of the present bit. It is the deepest
  logic of the bank, and by estimate it misses the period in RVT at the slow
  corner, which is why LVT is the main flavour.
* The APT address (7) comes straight from the rank register and runs from the
  strip up the channel to the address pins at the far end of the macro, about
  95 um.
* The pair AND (8) takes the APT output, selects the default vector where the
  bit is not present, ANDs the two sub-words of the channel and registers the
  128-bit result beside the read pins. Only that registered vector leaves the
  channel.
* The match (9) is a chain. Each channel ANDs its vector into the product that
  arrives from its outer neighbour, so each half of the bank delivers one
  product to the encoder at the bank's centre, through three AND gates and
  about 140 um of wire. No cut of the strip carries more than one 128-bit
  vector, where a gather at the centre would carry three.
* The encoder (10) finds the lowest set bit of the 128, applies the bank
  enable and drives the ``rsp_*`` port registers, so the top sees a register
  at each bank port.
* The merge (11) is registered at the spine centre, 155 um from the ports of
  each bank. The action read (12) then has a whole stage to carry the 9-bit
  index 311 um along the spine to the action SRAMs at the east end and meet
  their setup.
* The action register (13) takes the SRAM output and selects between the two
  SRAMs by index bit 8. The result stage (14) forms each syndrome bit as a
  22-input XOR, compares the syndrome with the 56 columns and corrects the
  row. The result registers sit beside the east pins, because the 417 ps
  output budget leaves 391 ps for the clock to output and the wire.

3 Table access
==============

3.1 Command path
----------------

Software writes the staging registers and then the command register through
the APB completer (Haleakala-TCAM interface datasheet, section 4). The
completer lies at the west end of the south band beside its pins. Accepting
a command copies its fields and the four staging words, 150 bits in all, into
a command register of the APB domain. That register has no reset, is loaded
only when a command is accepted, and is the only state that crosses to the
core domain. It is held until the acknowledge returns, so software may
rewrite the staging registers while a command waits.

The crossing is a toggle handshake. The APB side flips a request toggle,
which the core side sees through a two-flop synchronizer. The core side waits
for a slot in which no key is offered, puts the operation into that slot at
the broadcast station and, when the operation leaves stage 14, flips the
acknowledge toggle with the read word held beside it. The APB side sees the
acknowledge through a second two-flop synchronizer, clears BUSY and, for a
read, loads RDATA. Lookups are never delayed, and one operation at most is in
flight.

3.2 Table stages
----------------

A table operation reads or writes each table at the stage at which a lookup
reads it, which gives the ordering of the Haleakala-TCAM interface datasheet,
section 4.4. The stages are given in the following table.

============== ====== =====
Table          Level  Stage
============== ====== =====
BPT            bank   4
APT            bank   7
Default vector bank   8
Bank enable    bank   10
Action table   top    12
Miss action    top    14
Error log      top    14
============== ====== =====

The error log is release 1.1's (interface datasheet, section 3.5). It is
updated by a lookup, and read or cleared by a command, at the stage-14 edge
that loads ``res_*`` and the read word, so it needs no forwarding. Release
1.1 also carries RAW across the crossing, 151 bits in all, because a log
read with RAW clears the word it returns.

The bank holds the row data in its write-data hold register from stage 3
until the table stage that it serves. Because one operation at most is in
flight, that register is never overwritten while it is in use. A row is
written whole in one slot. The word of a bank-table read returns on
``rsp_rdata`` at stage 10, and the read word of any table is ready when the
operation leaves stage 14.

4 Clocks, modes and resets
==========================

4.1 Clocks and corners
----------------------

The clocks are given in the following table. Clock names in the constraints
are the port names.

=========== ===================== ========== ====================================================
Clock       Functional            Scan shift Domain
=========== ===================== ========== ====================================================
clk         769.23 ps             10 ns      lookups, banks, action table, header-vector stations
apb_pclk    10 ns, asynchronous   10 ns      APB completer, staging, command and status registers
=========== ===================== ========== ====================================================

Uncertainty is 25 ps for setup and 10 ps for hold in both modes. Timing is
met at the slow corner (SS, 0.63 V, 100 C) and at the fast corner (FF, 0.77 V,
0 C), where hold is the concern, with a 5% OCV derate at both.

The two clocks are asynchronous groups. The signals that cross between them
are the following:

* the request and acknowledge toggles and the reset copies, each through a
  two-flop synchronizer
* the command register, held stable while its request toggle crosses
* the read word, held stable while the acknowledge toggle crosses
* the error log's word 0 flags, each through a two-flop synchronizer without
  a reset (``tcam_sync2`` with its reset tied inactive), for STATUS bits 4
  and 5

A toggle takes at least two edges of the capturing clock to pass its
synchronizer, so held data that settles within one period is stable before it
is used. Every path between the domains is therefore bounded by a maximum
delay that ignores clock latency, and the bounds and their reasons are given
in the Haleakala-TCAM timing budgets, section 5.

4.2 Modes and constraints
-------------------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 100 MHz. Each mode has a
constraint file, with case analysis on ``scan_en`` and ``scan_mode``, for
sign-off and flat timing.

The flow at both levels (placement, clock tree, repair and the bank's timing
views) reads one further constraint file in which ``scan_en`` and
``scan_mode`` are left free. The reason is the kit's integrated clock gate.
Once its test enable is held at 1 by case analysis, the timer passes no clock
edge through the gate, so a flow run in ``shift`` would see no clock at any
gated register and would leave its shift hold unrepaired. With both pins free,
the flow times functional and scan paths together at the functional period and
repairs hold on both.

4.3 Resets
----------

Each domain has an active-low reset (``rst_n``, ``apb_presetn``),
asserted asynchronously and released through a two-flop reset synchronizer.
The registers behind the synchronizer use the reset synchronously. Each
domain also takes a copy of the other domain's reset through a two-flop
synchronizer, for assertion and release alike. That copy clears the domain's
side of the handshake (its toggle bits and synchronizer stages) as the
domain's reset does. A reset changes its own domain's toggle only once the
other domain holds its side in reset. An APB reset clears the request toggle
one ``apb_pclk`` edge after it asserts, when the core's copy has asserted,
since three ``clk`` periods are shorter than one ``apb_pclk`` period.
The core clears the acknowledge toggle only when the APB side's copy of the
core reset returns to it through a third two-flop synchronizer, and its side
of the handshake stays in reset until that copy releases. A reset of one
domain alone therefore can neither replay an old command nor send one built
from reset values. The command register has no reset, so a command caught
by an APB reset is written whole or not at all. The effect of each reset
alone is given in the Haleakala-TCAM interface datasheet, section 5.2. The
two status synchronizers have no reset: an APB reset leaves STATUS bits 4
and 5 following the log, which the core reset alone clears. An APB reset
clears the LOCK bit of CONTROL, and a core reset holds it clear.

The core reset reaches the banks as a pipelined copy on their ``rst_n``
ports. The key port register and the top's pipeline controls are released
from the last stage of that same reset pipeline, so all stages are out of
reset before the first accepted key reaches it. The APB completer holds
``apb_pready`` low until its reset synchronizer has released, and refuses
CMD and CONTROL writes while it sees the core reset. No port therefore
accepts a transfer while the logic behind it is in reset.

The minimum low time of each reset is the sum of a part for each clock,
which holds whatever the phase between the clocks.

* ``rst_n`` needs four ``apb_pclk`` periods, because the APB side's two-flop
  copy takes up to three ``apb_pclk`` edges to assert and one more edge
  clears its request toggle. It also needs four ``clk`` periods, in which the
  core's synchronous copy passes the two-stage reset pipeline, clears the
  banks at the following edge and allows one period for the phase of the
  assertion. The sum is 40 ns + 3.08 ns = 43.08 ns.
* ``apb_presetn`` needs two ``apb_pclk`` periods, in which the APB domain's
  registers are cleared behind its synchronizer and its request toggle at
  the second edge, with one period for the phase. It also needs four
  ``clk`` periods, because the core side's copy takes up to three ``clk``
  edges to assert and one more edge clears its acknowledge toggle and
  synchronizer stages. The sum is 20 ns + 3.08 ns = 23.08 ns.

The Haleakala-TCAM interface datasheet, section 5.3, rounds these up to
43.4 ns and 23.4 ns, the figures of the 1.2 GHz releases, which also cover
the grade, and gives the release sequence. The testbench applies
each reset at that length.

4.4 Scan
--------

Every register is a scan flop except the stages of the synchronizers and of
the reset synchronizers. Chains never mix clocks. Each bank has eight chains
on ``scan_in[7:0]`` and ``scan_out[7:0]``, which the bank's RTL declares with
the outputs tied low. The top has nine. Chain ``k`` of chains 0 to 7 runs
through its share of the top's core-domain flops, then through chain ``k``
of ``u_bank0``, ``u_bank1``, ``u_bank2`` and ``u_bank3``, in that order, and
last through every eighth flop of the south header-vector station, from east
to west. It therefore ends beside its ``scan_out`` pin at the south-west
corner, which the 417 ps output budget requires. Chain 8 holds the APB
domain. In a bank, each of six chains climbs one channel and leaves it
through its mouth, the other two take the middle of the strip, and every
chain ends at a flop fixed beside its ``scan_out`` pin. Scan insertion
shares the flops of each level evenly among its chains, and the chain
lengths come from that run. In
``shift``, ``scan_mode`` makes each reset synchronizer follow its reset pin,
so the resets are controlled from the pins.

4.5 Clock gating
----------------

Clock gates are the kit's integrated gate (ICGx1_ASAP7_75t_L) behind the
wrapper ``tcam_clock_gate``. The test enable is ``scan_en``, so every gate is
open in shift. At both levels, gates are used for the following registers:

* the default vectors
* the write-data hold register
* the staging registers and the command register
* the data fields of pipeline registers in idle slots

Operation and valid fields, the result registers (which load zero in idle
slots), the header-vector stations and the synchronizers are never gated. A
register that is reset is never placed behind a gate whose enable can be low
during reset, so the enable of such a gate includes the reset. A register
whose idle zero is read downstream (the bank's ``rsp_*``, the merge's and
the action stage's hit and rule registers) is never gated either.

From release 3.1 each address-position SRAM and each action SRAM is clocked
through a gate of its own (``tcam_sram_clock_gate``, ICGx5_ASAP7_75t_L, test
enable ``scan_en``) whose enable is the SRAM's chip enable, so the SRAM sees
a clock edge only in a cycle that reads or writes it. The SRAM holds its
output in every other cycle, so no read changes. The bit-position SRAMs,
which are read in every lookup slot, stay ungated. The gate drives the
SRAM's 25 fF clock pin with an edge of about 46 ps at the typical corner,
under the 60 ps clock-slew limit.

4.6 Clock tree
--------------

``clk`` enters at the south-west corner. Its trunk runs along the west margin
to the spine and along the spine to its centre. From the centre a balanced
tree reaches the four bank clock pins (each at the middle of its bank's spine
edge, 155 um to either side), the spine's registers, the east column and,
through the column gaps, the north and south stations. Each bank builds a tree
of its own from its clock pin. The top balances its sinks against the bank
pins plus the bank's insertion delay, taken from the bank's run, so that the
top's registers and the banks' registers share one mean arrival. ``apb_pclk``
has a local tree in the APB region. Skew and insertion delay are reported for
each level (section 8.2).

From release 3.2 the north station's 640 registers hang on a branch of
their own: 64 leaves of ten registers under a whole binary tree along the
north edge, fed from the root up the column gap between the banks and held
5 ps before the mean at its later corner. The ``apb_pclk`` tree waits
behind delay buffers for a held mean too, so that the earliest and latest
sinks of both clocks, which the parent sees in the slice's timing views,
stay where release 3.0 put them (section 12).

5 Floorplan
===========

5.1 Rules
---------

Utilization is counted as at floorplan initialization, with standard cells
and macros over the core area, from the scan-inserted netlist before the
clock tree and repair. Each bank starts at 52%. Outlines and macro origins
are snapped to the placement grid (0.054 um by 0.27 um). Every macro has a
placement keep-out of 1 um on each side that is not abutted. A plain channel
holds wires and repeaters only.

5.2 Bank
--------

A bank places its twelve APTs in one row along the edge away from the spine.
An APT has all its pins on one long side, on M4. The APTs therefore stand in
six facing pairs, the west macro of a pair in MY and the east one in R0, with
a channel between them, and the backs of neighbouring pairs abutted. In the
bank's frame the spine edge is at the south, so the read pins of each APT
lie at the south end of its channel (the mouth) and the address and control
pins at the north end. A channel holds the logic of its two sub-words that
belongs beside the pins. The default vectors, the default select and the pair
AND sit beside the read pins, the branches of the write data beside the write
pins, and the address drivers beside the address pins.

The logic strip runs along the south edge. It holds the ports, grouped at the
middle of the edge, the ingress registers, the twelve BPTs, the rank logic,
the AND chain, the encoder, the readback multiplexer and the egress
registers. Each BPT stands in the strip below the back of its APT, in the
same orientation, so that two BPTs stand side by side under the abutted
backs of two pairs and each faces its own channel. The mouth therefore opens
into the strip with no macro beside it. A gutter of 3 um under the APT row
holds no cell rows, so that the wires leaving a mouth can turn along the
strip, and the BPT row stands below it. Cells keep 3 um further from a
BPT's pin side, where its 100 pins leave on M2 and M4. The side and north
margins hold no logic.

The macro positions in the bank's frame are given in the following table,
for pair ``k`` from 0 (west) to 5 (east). Positions are lower-left corners in
um.

=============================== =========== ================== ========
Macro                           Orientation x                  y
=============================== =========== ================== ========
APT of sub-word ``2k``          MY          4.68 + 48.44 k     41.32
APT of sub-word ``2k + 1``      R0          36.40 + 48.44 k    41.32
BPT of sub-word ``2k``          MY          4.68 + 48.44 k     27.12
BPT of sub-word ``2k + 1``      R0          47.04 + 48.44 k    27.12
=============================== =========== ================== ========

The bank outline is derived in the following table.

=================== ============================================= =========
Dimension           Derivation                                    um
=================== ============================================= =========
APT row             12 x 16.72                                    200.64
Channels            6 x 15                                        90.00
Side margins        2 x 4.68, the outer keep-outs and strap ends  9.36
**Width**                                                         **300.00**
North margin        as the side margins                           4.68
APT row             fakeram_256x128 height                        84.00
Logic strip         gutter (3.00), BPT row with its keep-out      41.32
                    (12.20) and cell rows (26.12)
**Height**                                                        **130.00**
=================== ============================================= =========

The utilization of the outline is given in the following table.

=============================== ========== ==========
Item                            um2        Of outline
=============================== ========== ==========
Outline, 300 x 130              39,000.0   100.0%
12 APTs, 16.72 x 84.00 each     16,853.8   43.2%
12 BPTs, 6.08 x 11.20 each      817.2      2.1%
All macros                      17,670.9   45.3%
Macros and cells at 52%         20,280.0   52.0%
Standard cells at 52%           2,609.1    6.7%
=============================== ========== ==========

The 52% start leaves 2,609 um2 for standard cells, 0.119 um2 a cell for the
planned 22,000, which is a fair mean for this logic in the kit (a scan flop
SDFHx1 is 0.365 um2, a two-input NAND 0.087 um2). The cells fill only 12% of
the area that the macros leave, because the bank is sized by its wires. The
width is set by the macro row. Only the strip height follows the cell area,
at 156 um2 of cells per micron of height (0.52 x 300 um), so the outline is
set from the first scan-inserted netlist and moves by a few microns at most.
The project's script measures the start utilization, because sign-off takes
its figure from the final layout.

5.3 Channel width
-----------------

The bank routes no layer above M5, and the macros block M1 to M4. M5 runs
north-south like the channel, so a wire over a macro cannot turn into the
channel, and every wire between a channel and the strip crosses the mouth on
a vertical layer, M3 or M5. M1 is kept for cell pins, and M2 and M4 run along
the mouth and carry the pin escapes inside the channel. The wires that cross
one mouth are counted in the following table.

==================================================== =========
Wires                                                Count
==================================================== =========
APT write data, one branch to each macro, 2 x 128    256
Pair-AND vector to the strip                         128
Readback word                                        32
APT addresses, 2 x 8                                 16
Controls of the two macros and the channel           13
Scan: two chain segments in and out, ``scan_en``     5
Clock and reset                                      2
**Total**                                            **452**
==================================================== =========

The 13 controls are the enable and the write of each macro, the two present
bits, the two default-vector loads, the readback word and source selects
(two bits each) and the slot enable of the pair-AND register.

The track pitches are taken from the kit's technology LEF
(asap7_tech_1x_201209.lef): M2 ``PITCH 0.045 0.036`` (36 nm between tracks),
M3 ``PITCH 0.036``, M4 ``PITCH 0.048`` and M5 ``PITCH 0.048``. One VDD/VSS
pair of M5 straps runs down each channel to feed its rows and takes 8 M5
tracks. Routing is planned at 70% of the tracks, which leaves room for the
vias of the pin escapes and for detours in detailed routing. The supply over
a mouth of each candidate width is given in the following table.

=========== =========== ================= ============== ===============
Mouth width M3 tracks   M5 tracks, less   Usable at 70%  452 wires take
                        straps
=========== =========== ================= ============== ===============
14 um       388         283               469            96%
15 um       416         304               504            90%
16 um       444         325               538            84%
=========== =========== ================= ============== ===============

The mouth needs 13.5 um at 70%. The channel is planned at 15 um, and a trial
global route of the bank with its congestion map sets it between 14 and 16 um
before RTL freeze. If the write data reaches both macros of a pair on one
trunk, the count falls to 324 wires, but the width does not rely on that. The
channel's cells (256 default-vector flops, the 128-bit pair-AND register, the
readback word and their selects) take about a fifth of its placeable area,
so the channel is sized by its wires.

Along the strip, the cut beside the encoder carries one 128-bit product, the
128-bit write-data trunk, six sub-words of the key (60 bits), the 32-bit
readback chain and about 50 control, scan and clock wires, about 400 in all.
Under a pair of BPTs the strip keeps 26.12 um below them and the gutter
above, about 990 usable M2 and M4 tracks at 70%. The placed bank shows more
than this estimate, because the branches of the key and write data leave the
ports in the middle of the edge. About 800 nets cross the middle of the
strip and about 600 the cut between pairs 1 and 2.

5.4 Top
-------

The top places the banks in two rows of two. The upper row is in R0 and the
lower row in MX, so each bank's port edge faces the horizontal spine between
the rows, and all four slots see the same port positions. The gap between the
two columns is a plain channel of 10 um. The spine holds the key station at
its west end, the broadcast station and the merge at the centre of the
column gap, and the tag line. It is a region of the top's logic, not a plain
channel, so the 10 um limit applies to the column gaps only. The action SRAMs,
the action register, the SEC-DED logic and the result registers are in a
column at the east end. The APB completer, its synchronizers and the reset
synchronizers sit at the west end of the south band beside their pins. The
header-vector stations take a few rows along the north and south edges.

The slots are given in the following table. Positions are lower-left corners
in um from the south-west corner of the outline.

============================= ========== =========== ====================
Instance                      Slot       Orientation Position
============================= ========== =========== ====================
``u_bank0``                   north-west R0          (5.184, 152.550)
``u_bank1``                   north-east R0          (314.928, 152.550)
``u_bank2``                   south-west MX          (5.184, 8.100)
``u_bank3``                   south-east MX          (314.928, 8.100)
Action SRAM, rows 0 to 255    east       R0          (620.928, 93.504)
Action SRAM, rows 256 to 511  east       MX          (620.928, 152.616)
============================= ========== =========== ====================

The planned slots were (5, 155), (315, 155), (5, 8) and (315, 8) for the
banks and (621, 94) and (621, 157) for the SRAMs. Bank origins move in steps
of 0.432 um, a whole number of sites (0.054 um) and of M5 tracks (0.048 um),
so that the rows and pins of every bank stay on the top's grids. The east
column takes the largest step that keeps the column gap within 10 um, which
leaves a gap of 9.72 um. The bank rows start at 8.100 um and 152.550 um,
because the bands and the spine are whole cell rows (8.100, 17.010 and
5.130 um) and the bank is 127.440 um tall. The action SRAMs stand on the
0.048 um grid, 2.306 um from the east edge after a snap west from the
planned 2.28 um margin. The upper one sits on the spine's north edge and
was moved 0.024 um further north, so that its mirrored pins meet the M4
tracks.

Both action SRAMs have their pins to the west and their address pins within
6 um of the spine. The outline is derived in the following table.

=================== ===================================================== ======
Dimension           Contents                                              um
=================== ===================================================== ======
West margin         key port register beside the key pins                 5
Two banks           2 x 300                                               600
Column gap          plain channel                                         10
East column         action logic (6), action SRAM (16.72), margin (2.28)  25
**Width**                                                                 **640**
South band          ``hv_out`` station, APB completer at the west end     8
Two banks           2 x 130                                               260
Spine               key station, broadcast, merge, tag line               17
North band          ``hv_in`` station                                     5
**Height**                                                                **290**
=================== ===================================================== ======

The width follows from the banks. The spine height follows from its wires.
West of the centre, the spine carries the key (137 wires), the request bus of
the two west banks (148, with a ``req_op`` for each), their responses (2 x
40), the tag line (17), the table command (150) and its read word (32), 564
wires in all. M2, M4 and M6 offer 64.2 tracks per micron (pitches 0.036, 0.048
and 0.064 um), so at 70% the spine needs at least 12.5 um. It is set at 17 um,
which also holds the spine's cells at a low density, and gives an outline of
640 x 290 um with an aspect of 2.21. The range of 2.0 to 2.3 allows heights
from 278 to 320 um, so the spine may take any height from 12.5 um to 47 um.
The outline is fixed at RTL freeze from the placed banks and then joins the
sign-off limits. It was fixed at 639.954 x 285.120 um (aspect 2.245), with
banks of 300.024 x 127.440 um. The width is the east bank column and the
25 um east column rounded up to a whole site, 0.046 um short of the planned
640 um.

5.5 Pins
--------

The pins of the top are given in the following table. Positions are in um
from the south-west corner, and each group runs in the order listed, west to
east or south to north, with bit 0 of each bus first.

====== ================================================== ===== ===== ================ ======================
Edge   Ports, in order                                    Pins  Layer Pitch            Position
====== ================================================== ===== ===== ================ ======================
North  ``hv_in[639:0]``                                   640   M7    0.896 (14        x = 59.984 to 632.528
                                                                      tracks)
South  ``hv_out[639:0]``                                  640   M7    0.896            below each ``hv_in``
South  ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``, 112   M5    0.48 (10         x = 2.988 to 56.268
       APB inputs, APB outputs, ``scan_en``,                          tracks)
       ``scan_mode``, ``scan_in``, ``scan_out``
West   ``key_valid``, ``key_data``, ``key_tag``           137   M6    0.256 (4         y = 126.608 to 161.424
                                                                      tracks)
East   ``res_valid``, ``res_hit``, ``res_error``,         84    M6    0.256            y = 133.392 to 154.640
       ``res_rule``, ``res_action``, ``res_tag``
====== ================================================== ===== ===== ================ ======================

The APB ports run in the order of the Haleakala-TCAM interface datasheet,
section 2.1. At a full 1 um the header-vector pins would need 639 um of the
640 um edge, and the south edge must also hold the 112 pins of the south-west
group. At 0.896 um (14 M7 tracks) the bus takes 572.5 um and leaves the west
57 um of the south edge to that group. The key and result pins are centred on
the spine (y = 144.045 um).

Positions are pin centres, each on the nearest track of its layer, so the
north and south groups start at 59.984 um and 2.988 um in place of the
planned 60.00 um and 3.00 um. The pin placer moved five pins of the
south-west group by 0.096 um (two M5 tracks), so single steps there range
from 0.384 to 0.576 um. The spine centre lies 2.455 um south of the planned
146.5 um because of the built outline (section 5.4), and on the M6 tracks
both side groups are centred at y = 144.016 um.

The 206 pins of a bank are on its spine edge, on M5 at 0.24 um (5 tracks),
within a span of 60 um at the middle of the edge (x = 120.012 to 179.772 um
in the bank's frame). Each slot therefore sees its ports 155 um from the
broadcast station and the merge. The pin placer chooses the order of the
pins. Where a VDD/VSS pair of M5 straps crosses the span, the step is
0.72 um, 22 times in all. The plan gave a group of 49.2 um (x = 125.40 to
174.60 um), but the straps take some of its slots, so the span was widened
to 60 um.

5.6 Header-vector bus
---------------------

``hv_in`` is registered by the north station. Each bit then runs straight
south on M7 over the upper bank, the spine and the lower bank to the south
station, which drives ``hv_out`` at the same x. The banks route nothing above
M5, so the bus takes no track of theirs, and at 0.896 um it uses one M7 track
in 14, which leaves room for the power vias to the banks. Repeaters can stand
only in the spine and the bands. With the platform's M7 values (12.5 ohm/um,
0.147 fF/um) the whole 280 um run has a distributed delay of about 72 ps, an
estimate that leaves the station-to-station cycle with a wide margin. Each
station is 640 scan flops (SDFHx1, 1.35 um wide) in two rows, with no reset
and no enable, and the 375 ps budgets on both sides hold the stations at the
edges.

5.7 Layers
----------

Banks route signals on M1 to M5. The top routes signals on M1 to M7. M8 and
M9 carry power only.

6 Power
=======

6.1 Grid
--------

Cell rows have M1 rails with M2 follow rails. In a bank, 111 VDD/VSS pairs
of M5 straps run north-south at a pitch of 2.7 um. Of these, 56 run the full
height, and the 55 between them stop at y = 35.74 um, the foot of the
gutter. The strip therefore has a strap pair every 2.7 um, and the APT row
and the channels one every 5.4 um. Over the APTs the straps land on the
macros' M4 power stripes. The plan had one pair over each APT column and one
down each channel. At a pitch of 5.4 um the clock buffers in the strip
dropped 1% of the supply through the thin rails, against the bank's share
of 0.8%, and the channels keep the wider pitch to leave their vertical
tracks free. The bank's M5 straps are its supply pins. Its abstract gives
each strap as the 1.6 um pieces that lie under the top's M8 straps, because
the top's drop analysis draws each pin shape's current at the shape's
centre, and a full-height shape would carry the strap's whole current along
its thin M5 to one point. The rest of each strap lies in the abstract's M5
obstruction. The top has M5 straps in the spine, the bands and
the east column, and M8 and M9 meshes over the whole outline. Via stacks
join the M8 mesh through M7 and M6 to the banks' M5 straps, between the
wires of the header-vector bus.

The mesh dimensions are given in the following table.

===== ======== ========= ======= ====================================
Layer Width    Spacing   Pitch   Reason
===== ======== ========= ======= ====================================
M8    1.6 um   2.4 um    8 um    each strap takes a via stack down to
                                 every M5 strap that it crosses, and a
                                 6 um pitch left the spine's M6 too
                                 few tracks; the straps stand
                                 symmetric about the spine's centre
                                 line, so they cross both bank rows at
                                 the same heights from the spine
M9    3.0 um   1.0 um    8 um    the widest straps that the spacing
                                 rule allows at the pitch
===== ======== ========= ======= ====================================

6.2 Drop budget
---------------

Static IR drop is limited to 2% per rail. The drops of the two levels add, so
the limit is shared as 1.2% in the top and 0.8% in each bank (8.4 mV and
5.6 mV at the 0.7 V of the typical corner, where the drop is analysed).
Each level is checked against its share, and the top's drop at each bank's
supply node plus the bank's own drop is checked against the 2%.

6.3 SRAM power
--------------

The read power of each macro at 1.3 GHz is the specification's estimate at
1.2 GHz times 1.3/1.2, the same energy per read, rounded up.
A lookup reads all 24 macros of each bank, so the figures apply in each
cycle of the workload. The totals are given in the following table, and all
of them are estimates.

================= ========= =============== ============== ==========
Macro             Per read  Per bank        Four banks     Top
================= ========= =============== ============== ==========
fakeram_256x128   2.17 mW   12, 26.04 mW    104.16 mW
fakeram_32x46     0.542 mW  12, 6.50 mW     26.02 mW
fakeram_256x64    1.3 mW                                   2, 2.6 mW
**Total**                   **32.54 mW**    **130.18 mW**  **2.6 mW**
================= ========= =============== ============== ==========

The banks' SRAMs draw 4 x (12 x 2.17 + 12 x 0.542) = 130.2 mW, fifty times
the 2.6 mW of the top's SRAMs. At 0.63 V that is 51.7 mA for each bank. Both
action SRAMs are counted, although a hit reads only one.

6.4 Drop analysis of the top
----------------------------

The top's drop analysis must load each bank instance with that bank's whole
power (SRAMs, cells and clock tree), taken from the bank's sign-off run and
applied at the bank's supply pins. A top analysis without that load sees
about 2% of the SRAM current and is not valid. The sources are a bump pattern
over the block, not the end of each strap, because a source on each strap
hides the drop along the mesh. Until the chip's bump map is known, the
analysis assumes micro-bumps with 16 um pads on a regular array at 30 um,
VDD and VSS alternating as a checkerboard, and feeds each bump's rail at
every M9 strap of that rail under its pad. Micro-bumps on a silicon
interposer or bridge stand 36 to 55 um apart, and the finest die-to-die
pitch in use is 25 um (SoC Integration and Chiplets, section Die-to-Die
Interconnect Technology). A flip-chip array at 100 to 150 um cannot hold
the 1.2% share. The slice draws about 500 mW over 0.18 mm2, and with M9 at
0.4 ohm a square one bump of each rail in every 150 um square drops some
10%.

6.5 Threshold voltages
----------------------

LVT is the main flavour. RVT is used where slack allows, and SLVT only where
a path needs it, for at most 25% of the cells of each level. The project's
script measures the mix on the final netlist of each level.

7 Timing budgets
================

The top's port budgets are the specification's. They count from the mean
clock arrival at the port registers, and each port register sits within a
few microns of its pin. They are given in the following table, for the
functional mode.

============ ============ ============= ====================================
Ports        Input delay  Output delay  Left inside the block, before setup
============ ============ ============= ====================================
``key_*``    333 ps                     475 ps to the key port register
``res_*``                 417 ps        391 ps from the result registers
``hv_in``    375 ps                     433 ps to the north station
``hv_out``                375 ps        433 ps from the south station
``apb_*``    4 ns         4 ns          5.975 ns
============ ============ ============= ====================================

Drivers, loads and the budgets of the scan ports are given in the
Haleakala-TCAM timing budgets, section 2, and those of the shift mode in its
section 4.

The budgets of the bank ports are derived from the placed top and rebalanced
against flat timing, and one set holds in all four slots. Their derivation is
given in the Haleakala-TCAM timing budgets, section 3. The bank's insertion
delay is counted into the top's tree (section 4.6). Flat timing with
extracted parasitics across both levels, with the same bank abstract in every
slot, in both modes and at both corners, is the measure of the hierarchy.
Budgets that pass at each level while flat timing fails are rebalanced.

8 Measures
==========

8.1 Testbench figures
---------------------

The testbench prints the lines of the following table in each run that
carries traffic.

================================= ============================================================
Line                              Value
================================= ============================================================
``FIGURE latency_min_cycles``     smallest key-to-result latency seen
``FIGURE latency_max_cycles``     largest key-to-result latency seen
``FIGURE hv_latency_min_cycles``  smallest ``hv_in`` to ``hv_out`` latency seen
``FIGURE hv_latency_max_cycles``  largest ``hv_in`` to ``hv_out`` latency seen
``FIGURE lookup_rate``            results received divided by (last result cycle minus first
                                  result cycle plus one), over a burst of at least 4,096 keys
                                  offered in consecutive cycles
================================= ============================================================

The bench fails if any key of the burst has no result. The sign-off limits
hold the largest latency over all runs to at most 15 cycles and its spread to
zero, the header-vector latency to 2 cycles in every run, and the lookup rate
of the workload run to at least 1.0. The design gives 14 and 2 cycles by
construction, and the figures come from the runs.

8.2 Project checks
------------------

The sign-off command does not measure the targets in the following table.
The project's scripts do, and CI runs the floorplan and scan checks on
the placed design.

============================== ============================================= =================================
Target                         Bar                                           Taken from
============================== ============================================= =================================
Start utilization              52% for each bank, macros counted             floorplan initialization of the
                                                                             scan-inserted netlist
Vt mix                         SLVT at most 25% of the cells of each level   final netlist of each level
Pin sides and order            section 5.5                                   placed top and bank
Macro orientation, keep-outs   sections 5.1, 5.2 and 5.4                     placed top and bank
Plain-channel widths           column gaps at most 10 um                     placed top
Routing layers                 banks M1 to M5, top M1 to M7, M8 and M9       routed top and bank
                               power only
Scan chains                    8 in each bank and 9 at the top, each shifts  shift simulation of the
                               a pattern through end to end                  scan-inserted netlist
Four-state simulation          ``res_valid``, ``res_hit``, ``res_error``,    short simulation of the netlist
                               ``apb_pready`` and ``apb_pslverr`` known      from an unknown start
                               after reset
Flat timing                    setup and hold met in both modes at both      top with the same bank abstract
                               corners                                       in every slot, extracted
Skew and insertion delay       reported for each level, mode and corner,     clock tree of each level
                               bank insertion delay fed to the budgets
============================== ============================================= =================================

9 Known risks
=============

The specification names three risks. They and the answers of the design are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Answer
   * - The 96 bank macros leave narrow logic regions. The key must reach
       twelve macros in each of four banks, while the 640-bit bus and its
       stations take tracks in the same channels and over the banks.
     - The APTs stand in facing pairs whose channels are sized from the
       wires of the mouth (section 5.3), and the BPTs stand in the strip
       under the backs of their APTs. The key enters each bank once, at the middle of the
       spine edge. The bus runs on M7, which the banks do not use, its
       stations are in the top's north and south bands, and the column gaps
       hold no logic.
   * - Two SRAM reads sit in series with the rank adder between them, the
       twelve-way AND gathers 1,536 bits from twelve macros into one
       encoder, and at the top the bank merge feeds the action read.
     - Each SRAM read has an address stage and a register after it
       (stages 4 and 5, 7 and 8), and the rank has a whole stage in LVT.
       Each channel reduces its two vectors to one, and the six are ANDed as
       a chain, so no strip cut carries more than one vector. The merge is
       registered at the spine centre, and the action read has a stage for
       the transport to the east column.
   * - The 15-cycle bound and the neighbour's two-cycle bus are fixed.
     - The pipeline takes 14 cycles and keeps one spare, spent only on a
       placed path's evidence. The header vector passes two rows of plain
       registers at the edges. The testbench figures hold both latencies in
       all runs.

10 Release 3.0, the 1.3 GHz grade
=================================

Release 3.0 runs the slice at 1.3 GHz, for a port group whose packets
arrive faster than 1.2 G per second. It is a new base layout of both levels
with the function of release 2.1 in its RTL, and it replaces release 2.1 as
a drop-in part. The figures that change with the grade are given in the
following table.

=============================== =================== ==================
Figure                          Releases 1.0 to 2.1 Release 3.0
=============================== =================== ==================
Core clock ``clk``, functional  833.33 ps (1.2 GHz) 769.23 ps (1.3 GHz)
Port registers off the mean     41.7 ps             38.5 ps
Read power, 256x128 SRAM        2.0 mW              2.17 mW
Read power, 256x64 SRAM         1.2 mW              1.30 mW
Read power, 32x46 SRAM          0.5 mW              0.542 mW
=============================== =================== ==================

Everything else stands: the outline, pins and pin order, the 14-cycle
latency with its spare cycle unspent, the header vector's two cycles, the
register map and REVISION, the corners, uncertainty and OCV, the SLVT share,
the drop shares, and every port budget of the top in picoseconds, so the
whole 64.1 ps of the shorter period comes out of the slice's side of each
port stage. The bank's port budgets were derived again (Haleakala-TCAM
timing budgets, section 3). A part signed off at 1.3 GHz meets every target
at 1.2 GHz as well. The measured figures of the grade, its insertion
delays, current and drop, stage slack, hop cost and the share of the design
that metal alone can still fix are given in the Haleakala-TCAM integration
datasheet, section 12.

11 Release 3.1, power recovery
==============================

Release 3.1 draws a tenth less power than release 3.0 at the same workload,
with release 3.0's function, grade and interface, as a new base layout of
both levels that replaces release 3.0 as a drop-in part. The power goals
are given in the following table.

=========================== ================ ================
Figure                      Release 3.0      Release 3.1 goal
=========================== ================ ================
Power, ``tcam_bank``        128.0 mW         at most 115.2 mW
Power, ``tcam_slice``       542.8 mW         at most 488.5 mW
=========================== ================ ================

The power is the sign-off command's figure at its default settings: the
typical corner, the functional mode and the whole workload run of the held
testbench. Each SRAM counts its kit view's power, whose clock pin costs
1.345 pJ an edge whatever its chip enable is, and its locked read power on
top. Of release 3.0's bank, 87.1 mW was the SRAMs' clock pins and leakage,
32.5 mW their read power and 8.4 mW the standard cells, so the recovery is
in the SRAMs' clocks: the gates of section 4.5, the only RTL change of the
release. In the workload an address-position SRAM is enabled in 6.5% of
cycles on average (six of twelve never) and the action SRAMs in 13% and
49%.

Everything else stands: the outline, pins and pin order, the bank's pins,
the latency of 14 cycles, the header vector's two cycles, the register map
and REVISION, every timing target and port budget, the SLVT share, the drop
shares, the spare-cell rules, full scan and the chains, and the mean
``clk`` arrival at the top's registers, within 5 ps of release 3.0's at the
slow and fast corners, since the parent balances its tree against it. The
saving rests on the workload's presence rate, so traffic that hits present
bits more often draws more. The power with every SRAM read in every cycle
is given in the Haleakala-TCAM integration datasheet, section 13.

12 Release 3.2, hand-off closure
================================

Release 3.2 is a new base layout of the top, and of the bank at its drop,
with release 3.1's function, grade and power, so that the chip can take the
slice as a drop-in part for release 3.0. Its RTL differs from release 3.1's
only in the APB completer, the command handshake and the reset copies, which
mend three reset faults (section 4.3). Its aims beyond release 3.1's targets
are given in the following table.

=============================================== ================== ==========================
Figure                                          Release 3.1        Release 3.2 aim
=============================================== ================== ==========================
Top setup at sign-off, flat setup (SS)          +2.8 ps, +0.7 ps   at least +15 ps each
Hold at sign-off and flat, both modes (FF)      +8.8 ps, +9.0 ps   at least +5 ps each
View arcs within 5 ps of release 3.0's          103 of 192         all 192
Top clock skew (SS)                             64.2 ps            at most 60 ps
Top hold padding                                8,950 cells        at most 4,722 cells
Flow against sign-off, same database            8 to 17 ps low     within 3 ps
Bank drop, VDD                                  0.796%             at most 0.75%
Power, bank and top                             88.46, 382.77 mW   at most 89.3 and 386.6 mW
=============================================== ================== ==========================

The flow reads its routed wires on sign-off's extraction basis, so the
views' arcs of release 3.0 were written again on that basis from release
3.0 rebuilt at its record commit, and the routed mean that the top holds is
sign-off's 663.0 ps (SS) and 401.5 ps (FF). The bank's RTL, the register map,
REVISION, the latency, the pins, the bank's abstract, every port budget and
the locked limits stand.

