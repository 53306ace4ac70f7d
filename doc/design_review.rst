.. ===========================================================================
.. design_review.rst : review findings and the tests that cover them
.. ===========================================================================

===================================
Haleakala-TCAM design review record
===================================

1 Plan review
=============

The implementation plan was reviewed against the requirements in three
parts: ordinary operation, limits and error cases, and budgets. Each finding
below gives the failing case that was shown, its severity, the fix now in the
design and the test or run that covers it. Bench runs are named by their
plusargs in the top-level testbench (``tb/tcam_tb.sv``), and flow runs by
their make target.

The findings on ordinary operation are listed in the following table.

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
O1    serious  Staging words rewritten while a command waits    Accepting a command copies the fields and the   ``+test=apb``: staging writes while a
               for a free slot give a row of mixed old and new  staging words into a command register, which    command waits at line rate, then the row
               words, or a torn word                            alone crosses and is held until acknowledged    is read back
O2    minor    After a hit, an idle slot shows the old rule,    ``res_*`` registers are never gated and load    Every run: the scoreboard checks every
               action and tag, as the result registers          zero in idle slots                              result port in every cycle
               are gated
O3    minor    A miss reads action row 0, which may be          A miss returns the miss-action register and     ``+test=ecc``: misses with row 0 unwritten
               unwritten, and raises ``res_error``              never uses SRAM data; ``res_error`` only on a   and with row 0 corrupted
                                                                hit
O4    minor    The kit's SRAM models OR a write into the old    The project's own behavioural models write      ``+test=tables``: rows rewritten from all
               row                                              whole rows and are used in every simulation     ones to all zeros and read back
                                                                and as the sign-off macro model
O5    minor    A figure of the largest latency alone passes a   Minimum and maximum latency are both printed    Locked goals on the FIGURE lines; the
               design that returns some results early, and a    and held to one value; the rate is results      ``+test=workload`` scoreboard fails on a
               rate of last minus first hides a lost result     over last minus first plus one, and a missing   missing result
                                                                result fails the bench
===== ======== ================================================ =============================================== ==========================================

The findings on limits, errors and mode changes are listed in the following
table.

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
E1    serious  A key in the first cycle after the core reset    The key port and the top's controls are         ``+test=core_reset`` and
               releases reaches banks still in reset; an APB    released from the last stage of the reset       ``+test=apb_reset``: an access in the first
               write right after ``apb_presetn`` rises is lost  pipeline; ``apb_pready`` is low until the APB   cycle after each reset ends
                                                                reset synchronizer releases
E2    serious  Undefined SRAM contents after power-up give      A bank enable bit per bank, cleared by reset    ``+test=tables``: lookups before and after
               random hits with ``res_valid`` at 1              and set by a table command; a disabled bank     enabling; ``make reset-state``: four-state
                                                                never hits                                      simulation of the routed top, the bank and
                                                                                                                the RTL from an unknown start
E3    serious  A reset register behind a clock gate that is     Every reset register behind a gate has the      ``+test=reset_random``: reset from a random
               closed in reset is never cleared                 gate forced open while its reset is asserted;   start state, then outputs and tables are
                                                                operation and valid fields are never gated      checked
E4    serious  A one-sided reset replays an old command or      Either reset, own or synchronized from the      ``+test=core_reset``, ``+test=apb_reset``,
               sends one made of reset values                   other domain, clears that side's toggles and    ``+test=both_reset``: each reset at its
                                                                synchronizers; minimum reset lengths; an        minimum length, swept over a command's
                                                                overlapped command reports outcome unknown      handshake, and both together
E5    serious  A shift-mode SDC with ``scan_en`` held at 1      One flow SDC with ``scan_en`` and ``scan_mode`` Sign-off in ``shift`` at the fast corner
               passes no edge through the kit's clock gate, so  free; per-mode SDCs only for sign-off and flat  at both levels (runs S04, S06) and flat
               shift hold is never repaired                     timing                                          timing in ``shift`` (runs F01 to F03)
E6    minor    With check bits always computed on write, no     An action write with RAW set stores all 64      ``+test=ecc``: single and double errors in
               port can plant an error                          bits as given                                   data and check bits
===== ======== ================================================ =============================================== ==========================================

The findings on budgets and the floorplan are listed in the following table.

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
B1    serious  Banks of 260 x 100 um make a top of 2.5 to 1     Banks are sized by the 52% start; the top is    ``make check-floorplan`` reports the
                                                                about 640 x 290 um, 2.0 to 2.3 to 1             aspect of the placed top (2.245, run P05)
B2    serious  At 52% of the area left free by macros the       Utilization is counted with macros, at          Synthesis cell counts and
               channels are too narrow to route                 floorplan initialization, from the              ``make check-floorplan``
                                                                scan-inserted netlist
B3    serious  A 10 um channel mouth and the strip cut beside   Channels of 14 to 16 um sized from the mouth's  ``make bank-grt``: trial global route
               the encoder carry more wires than tracks         wire count; the AND runs from channel to        with its congestion map (runs P01 to P04)
                                                                channel, so no strip cut carries more than one
                                                                vector
B4    minor    Two BPTs do not fit beyond the APT write pins    BPTs sit in the strip beside each channel's     ``make check-floorplan``: macro keep-outs
                                                                mouth                                           and positions
===== ======== ================================================ =============================================== ==========================================

2 Second review
===============

A second reading of the plan found the cases in the following table. Each
held for the plan as it then stood.

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
R1    serious  An APB reset clears the command register while   The command register has no reset and is        ``+test=apb_reset``: APB reset swept over
               the core side is about to launch its write, so   loaded only when a command is accepted, so the  the life of a waiting command, then every
               a row is written with cleared fields             core writes the row whole or drops it           row is read back
R2    serious  A core reset of one APB period plus three clock  Both reset copies are two-flop synchronized for ``+test=core_reset``: core reset at
               cycles ends before the APB side has cleared its  assertion and release; ``rst_n`` lasts at       exactly its minimum length after a
               request toggle, and the last command replays     least four ``apb_pclk`` periods and four        completed command; no command may replay
                                                                ``clk`` periods
R3    serious  The top's drop analysis carries no load for the  Each bank instance is loaded in the top's       The top's sign-off drop analysis loads
               four banks, so each level meets its share while  analysis with the bank's whole power from its   each bank with the 117.5 mW of its own
               the sum can exceed 2%                            own sign-off run, at its supply pins; a top     run (runs S04, S06); ``make slice-power``
                                                                analysis without it is not valid                estimates it the same way in the flow
===== ======== ================================================ =============================================== ==========================================

3 Closure findings
==================

The closure of the top's static drop and a reading of the bank's
constraint order found the cases in the following table.

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
C1    serious  The drop analysis draws each bank supply pin     The bank's abstract gives each M5 strap as the  Current files of runs I01 and I02
               shape's current at its centre, so a full-height  pieces under the top's M8 straps, where the     (``runs/slice_drop.rst``); drop at the
               strap carries it along 0.12 um of M5 to one      stacks land; the M8 straps stand symmetric      banks' nodes 2.17% to 0.32% on VDD
               point and the top's drop reads 2.17%             about the spine so that one abstract fits all
                                                                four slots
C2    serious  Each level meets its own share while a bank's    The top's drop at each bank's supply node and   ``make drop-sum`` in ``make signoff``,
               cells see the top's drop and the bank's summed   the bank's own are added for each rail and      with its bad case in
                                                                held to 2%                                      ``tests/cases/drop_sum_bad``; 0.75% VDD
                                                                                                                and 0.80% VSS on runs I02 and S10
C3    serious  Moving the bump pattern would close the drop on  One pattern, a 30 um checkerboard of 16 um      Every run from S07 on uses the one
               paper without a change that the chip can hold    pads (specification, section 6.4), is fixed as  pattern; the bump sources were not
                                                                the chip's assumption and is not a knob         rewritten by runs I01 and I02
C4    minor    The bank's stages took the mean clock arrival    Every bank stage reads its constraints again    Bank sign-off S10: port register skew
               for the port budgets on wires without            after its parasitics, as the top's do           15.4 to 14.9 ps, hold +2.1 to +2.9 ps;
               parasitics, so repair aimed at a reference                                                       flat timing F05
               that sign-off does not use
===== ======== ================================================ =============================================== ==========================================

4 Release 1.1 findings
======================

The plan of the error-log ECO (table 6) was reviewed against the
requirements, the interface datasheet, the specification and the released
top's RTL. The cases in the following table were found, and each has its
test or run on release 1.1.

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
L1    serious  A log that forwards the lookup of slot ``s-1``   The log updates at the stage-14 edge that loads ECO bench run ``error_log``: an erroring
               into a read in slot ``s`` counts that error      ``res_*`` and is read and cleared at the edge   lookup in slot ``s`` and a read, a read
               twice, because the read word already holds it    that loads the read word, with no forwarding    with RAW or a clear in each slot from
                                                                                                                ``s+1`` to ``s+16``, then an erroring
                                                                                                                lookup in the next slot (80 cases)
L2    serious  TABLE 6 with BANK 0 and SUBWORD 0 reaches bank   Table 6 is a top table: the broadcast decode,   ECO bench run ``error_log``: table 6
               0 as a default-vector write, because code 6      the command core's top-table select and its     writes and reads with every BANK and
               maps onto the bank's table 2                     read-word select change                         SUBWORD, then all 192 default-vector
                                                                                                                words and lookups against the model
L3    serious  52 log flops in one core chain make it longer    The new flops are spread over the eight core    ``make eco-check-layout`` (chains within
               than its siblings by more than one flop          chains, six or seven each                       one flop: 266 and 265) and
                                                                                                                ``make eco-scan-shift`` (9 of 9 chains)
L4    serious  On a gated leaf near the result stage an error   The log has its own clock gate on an ungated    ECO bench run ``error_log``: erroring hits
               followed by an idle slot is lost and the core    leaf of ``clk``, enabled by an erroring hit, a  followed by idle slots, a core reset with
               reset cannot clear the log; on the ``res_*``     log command or the core reset, with its own     a full log; sign-off of the ECO top:
               port registers' leaf 50 more sinks eat the       leaf buffer                                     port register skew and result output
               port-register skew                                                                               slack against release 1.0's
                                                                                                                (S16, S17): skew 36.6 to 37.6 ps; touched
                                                                                                                paths: ``res_*`` setup +86.4 to +97.8 ps
L5    serious  A read followed by a clear loses an error that   A read with RAW at 1 clears the word it         ECO bench run ``error_log``: 24 placed and
               arrives between the two commands                 returns in the same slot                        20 random read-and-clear commands with
                                                                                                                errors around them, counts read equal
                                                                                                                to the errors injected per class
===== ======== ================================================ =============================================== ==========================================

The same run also takes both counts to saturation (65,535 errors and more)
and checks the first-error fields after a clear.

5 Release 2.0 findings
======================

The plan of release 2.0 (the error log folded into the RTL, spare cells,
margins and views with OCV) was reviewed against the requirements, the rest
of the plan, the released design's descriptions and records, and the
sign-off command's help. The cases in the following table were found, and
each has its test or run on release 2.0 (``runs/release_2_0.rst``).

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
N1    serious  The ECO's RTL patch edits only the top's design  The fold adds the log's module and its bench    ``signoff run --only lock,design,bench``
               description, so the bank's bench, which          run to the bank's design description and        at both levels on the fold commit
               elaborates the whole top, fails once the top     ``command_raw*`` to the top's qualified         (daef3f2: 3 passed each, 12 runs, then
               holds the log, and the top's crossing check      crossing in the same commit; the log keeps its  coverage and mutants); crossings of the
               fails once the ECO's configuration goes          RTL clock gate with the core reset in its       whole sign-off runs S18 to S23
                                                                enable
N2    serious  Spare flops all on ``clk`` and in core chains    Spare flops of the APB area are clocked from    ``make check-spares``: the clock and chain
               leave a fix in the APB completer without an      ``apb_pclk`` and sit in the APB chain, the      of every spare flop, and its bad case (an
               ``apb_pclk`` register that only data pins reach  rest on ungated ``clk`` leaves in the core      APB-area spare flop on ``clk``); scan
                                                                chains, each clock's chains within one flop     shift through every chain (release run)
N3    serious  One group of 10 gates and 2 flops within reach   The sizing case per logic cell: the groups of   ``make check-spares`` on both routed
               cannot hold a 20-gate fix                        its own region within 45 um hold at least 20    levels (every logic cell), and its bad
                                                                gates and 4 flops of its clock domain           case with a group removed
N4    serious  A 50 um reach counts a group in the next APT     Reach is measured inside one region: each       ``make check-spares`` by region, and its
               channel, 130 um away through the mouths          channel, the strip, the spine, the east         bad case that moves a channel's groups
                                                                column, the bands, the west margin and the APB  into the next channel
                                                                area
N5    serious  A hop of 50 um costs 60 to 90 ps, more than the  Groups at most 30 um apart along each region    ``make check-spares`` (pitch per region);
               bank's setup margin and two hops more than the   (60 um in the bands); the integration           hop cost from ``flow/handoff/hop_cost.tcl``
               broadcast decode's                               datasheet gives the hop cost and each region's  and stage slack from
                                                                stage slack, with the 60 ps rule                ``flow/handoff/stage_slack.tcl`` in
                                                                                                                ``make handoff``
N6    minor    One clock-to-output arc per corner cannot carry  Each view's clock-to-output and combinational   View check against derated routed paths at
               both derates, and a parent that keeps the 1.05   arcs carry the constraints' derates, late in    both corners, and its bad case of a view
               and 0.95 instance derate derates the outputs     the arc for setup and early in the arc for      without the derate (``make handoff``)
               twice; exceptions on the resets and ``-to``      hold; the instance derate is withdrawn; the
               exceptions cannot live in a view                 exceptions go to the parent as constraint
                                                                lines (integration datasheet, section 9)
N7    minor    A checkout of release 2.0 cannot build release   Release 1.1's pin table is committed as a       ``make handoff`` pin-table comparison and
               1.1's pin table                                  reference table, naming the run that wrote it   its bad cases (``make handoff-pins-bad``)
===== ======== ================================================ =============================================== ==========================================

The plan's reading of N6 assumed one clock-to-output arc a view; the view
writer gives two, one for setup and one for hold, so every view carries
both derates, each in its own arc.

6 Release 2.1 findings
======================

The plan of release 2.1 (table lock, error summary and revision as a
metal-only ECO of release 2.0's routed top) was reviewed against the
requirements, the rest of the plan, release 2.0's RTL, benches, crossings
and datasheets, and the sign-off command's help on the frozen check,
equivalence and ECOs. The cases in the following table were found, and
each has its test or run on release 2.1 (``runs/eco_lock_status.rst``).

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
M1    serious  LOCK kept through a core reset leaves every      LOCK is cleared by an APB reset and by the core Bench, APB run on the patched copy: lock,
               write that would restore the bank enables,       reset as the completer sees it; software locks  core reset at its minimum length and
               default vectors and miss action refused, so      again after loading                             longer, reload and lock again; APB reset
               every key misses                                                                                 clears LOCK; a locked write is refused
M2    serious  The flag registers stand 300 um or more from the Each synchronizer is a pair of APB-area spine   ECO top sign-off (crossings, slack,
               completer; one x1 spare cannot drive that wire,  spare flops beside the log, neighbours in       electrical); the estimate against the
               and the crossings bound every ``clk`` to         chain 8; the synchronized bits travel west      stage's list (ECO record, section 1)
               ``apb_pclk`` path to 833 ps                      through spare buffers at most 87 um apart
M3    serious  Whole-net destroy and an incremental route move  The touched nets are routed in a scratch        Frozen check with ``layers`` V7, M8, V8,
               neighbours and clock trunks, so held masks       session with every other net held as special    M9 and nets_rerouted 103 of at most 206;
               change and the flat port-register margin can go  wiring, and spliced into the edited DEF         flat port registers of the ECO top
M4    serious  The spare check's sizing case and tie rule fail  On the ECO top the check reads the stage's list ``make check-spares-eco`` and its bad
               on the ECO top by design                         of used spares; unused spares keep every rule,  case (a used spare missing from the list);
                                                                and the sizing case is reported by region       ``make check-spares`` on release 2.0
M5    serious  The reset-state bench and the unmapped-address   The patch carries both benches; the ECO top's   ``make eco-reset-state`` on the ECO
               list refuse 0x01C, so they fail on a correct     reset-state bench reads CONTROL and STATUS and  netlist and the patched RTL; release
               ECO top                                          still refuses an unmapped address               2.0's reset state with its own bench
M6    serious  The synchronizer wrapper resets both stages and  The patched RTL's status synchronizers have no  Equivalence of the ECO top against the
               a spare pair has no reset, and the first stage   reset and the pair's stage polarity; the        patched copy (sign-off ``equiv``);
               takes the flag's QN, so equivalence fails        integration datasheet lists them as scan flops  crossings; scan shift through chain 8
                                                                in chain 8
M7    minor    REVISION at 0x020 would alias STAGE0 outside the REVISION is bits 31:16 of CONTROL at 0x01C,     Bench: every unmapped address refused,
               completer's decode                               index 7                                         staging words unchanged after writes to
                                                                                                                0x01C and its aliases
M8    minor    Patching only the error response refuses a       The lock joins the command check's input that   Bench: a locked write leaves the table and
               locked write but still launches it               feeds both the response and the launch          OUTCOME unchanged; a command accepted
                                                                                                                before LOCK completes
M9    minor    The risk list named the 4 ns output budgets,     The APB input budget is the one spent; slew and ECO top sign-off timing and electrical
               which the ECO leaves alone                       capacitance bind first                          checks; APB stage slack 4.6 ns or more
M10   minor    A long new net can break the antenna rule, and   Antennas are met by a layer change in routing   Antenna check of the ECO stage (0
               no diode can be added                                                                            violations) and the sign-off DRC
===== ======== ================================================ =============================================== ==========================================

The bank's one surviving mutant of release 2.0 (``stage4_bpt`` stuck at 1 in
a sub-word's BPT readback select) stays listed. It changes a read word only
when two table reads are in the bank three slots apart, and the design
specification (section 3.1, one operation at most in flight) and the
interface datasheet (section 4.4) rule that out at the bank's ports, so no
sequence of the slice shows it. A bank driven outside that rule returns
wrong words on the good RTL too, so a test there would check behaviour that
the specification does not define.

7 Release 3.0 findings
======================

The plan of release 3.0 (the 1.3 GHz grade, a new base of both levels with
release 2.1's function) was reviewed against the requirements, the rest of
the plan, the grade's limits, release 2.1's constraints, benches, patches,
run records and datasheets, and the sign-off command's help. The cases in
the following table were found, and each has its test or run on release
3.0 (``runs/release_3_0.rst``).

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
G1    serious  The closure list came from release 2.0's stage-  The first run times release 2.1's placed and    Baseline B01 (release record, section 1);
               slack table, which reads only register D pins,   routed levels at 769.23 ps with every endpoint  endpoint slack of the hand-off at both
               so SRAM pins, gate enables and output ports were class, and the closure is read from it          levels, by cycle and class
               missing, and its figures were release 2.0's
G2    serious  The key and north-station stages are register    Hold padding is trimmed after the last hold     Flat timing at both corners on the port
               loads beside their pins, slowed by hold padding  repair, and each port input's setup and hold    input stages; window table (release
               that SLVT and placement cannot shorten           window is read before routing                   record, section 3)
G3    serious  A rebuild of release 2.0 or 2.1 beside the       Both are rebuilt from release 2.1's commit in a The README's rebuild recipe; their record
               grade's lock fails the lock comparison           folder of their own, against their own limits   stays S24 to S26 and R06
G4    minor    A ``tcam_sync2`` reset on the APB reset clears   The status synchronizers are ``tcam_sync2``     Bench, APB run (STATUS right after an APB
               the status stages, which the bench reads right   with the reset tied inactive, in the scan       reset); crossings and scan shift at the
               after an APB reset                               exclusion; the crossing is in the top's         top (chain 8 of 449 flops)
                                                                configuration
G5    minor    0.54 mW is below the same energy per read        Locked as 0.542 mW                              Lock check of the bank; the bank's drop at
                                                                                                                sign-off
G6    minor    Typed 1.2 GHz figures stood outside the plan's   The period is typed once in the constraints,    Search of the checkout in the release
               list: reset pins' bound, gate-level bench        and every bound, bench period and budget is     record; sign-off runs at 769.23 ps
               periods, bench script, bank budgets and their    derived from it or from the placed top
               documents
===== ======== ================================================ =============================================== ==========================================

8 Release 3.1 findings
======================

The plan of release 3.1 (power recovery at the 1.3 GHz grade, a new base of
both levels with release 3.0's function) was reviewed against the
requirements, the rest of the plan, the locked limits with their power
goals, release 3.0's RTL, testbench, constraints, configurations, run
records and datasheets, the kit's SRAM views and the sign-off command's
power computation. The cases in the following table were found, and each
has its test or run on release 3.1 (``runs/release_3_1.rst``).

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
P1    serious  The goal table counted the SRAMs at their locked Each APT and action SRAM is clocked through a   Baseline record with power by group, kind,
               read power alone, but each SRAM's kit view costs gate enabled by its own chip enable; the split  unit and class and each SRAM's enabled
               1.345 pJ a clock edge whatever its enable, about of release 3.0's bank was measured at 32.5,     share (release record, section 1); sign-off
               87 mW a bank, so no cell lever meets the goal    87.1 and 8.4 mW                                 power of both levels against the goals
P2    serious  A shorter insertion delay breaks the parent's    The top's registers wait for release 3.0's      Sign-off mean arrival at SS and FF of the
               balance: a cut of 7 ps at FF fails the outputs'  mean, held on the routed tree by the wait and   release runs; insertion-delay arcs of the
               hold, of 17 ps at SS the key input               root buffers; long tree wires are split so that hand-off views against release 3.0's; flat
                                                                the fast corner follows                         timing
P3    serious  Release 3.0 rebuilt from 399ee9f, and 2.0 and    Rebuilt from their record commits 1ff3a0e and   README recipes, with lock, design and bench
               2.1 from db3012f, fail the record check, whose   e78e18b, each in a folder with no locked limits run in each recipe's folder and what was
               files predate their own runs                     beside it                                       not repeated stated
P4    serious  Downsizing every path with slack takes most      No sizing recovery was run: the gates met the   Stage-slack and hop-cost tables of the
               registers out of one 15 um hop to a spare        goals with room, so every stage keeps the       hand-off; the integration datasheet's
                                                                slack the flow gives it                         metal-only section, release 3.0 beside 3.1
P5    serious  A gated register that loads zero in idle slots   No register gate was added; ``rsp_*``, the      Held testbench (``tables``,
               holds its last word, which the top ORs into      merge's and the action stage's hit and rule     ``reset_random``); gate-level reset state of
               every readback and which survives reset          registers stay ungated                          both levels
P6    minor    A bench of the project's own cannot reach a      No own bench; each enable is the SRAM's own     Mutant reports of both levels with each
               power-only enable, and does not count at a       chip enable, and its mutants' verdicts were     drawn mutant of the gates and enables
               release                                          read at both levels with four draws each        (release record, section 2)
P7    minor    Register gates barely show on a workload that    Ranked last; each gate's enable-low share was   Baseline record of each gate's enable-low
               offers keys in 119 of 120 cycles                 counted, and the low ones are gated already     share
===== ======== ================================================ =============================================== ==========================================

9 Release 3.2 findings
======================

The plan of release 3.2 (hand-off closure of the top, a new base layout
with release 3.1's RTL) was reviewed against the requirements, the rest of
the plan, the locked limits, release 3.1's constraints, flow and hand-off
scripts, testbench, run record and datasheets, and the sign-off command's
help. The cases in the following table were found, and each has its test or
run on release 3.2 (``runs/release_3_2.rst``).

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
Q1    serious  The north station's stage was to keep 47.4 ps    The station's leaves are a branch of their own, Decomposition of the station's worst setup
               for a metal-only fix; at the mean its padding    held a little before the mean; its aim is       and hold paths at sign-off (release record,
               gives back about 32 ps, and release 3.0 reached  release 3.0's 30.7 ps, and it stays among the   section 1.4); stage-slack table of the
               30.7 ps there                                    stages fixed through a spare flop               hand-off
Q2    serious  The views are extracted on the flow's basis,     The flow extracts on sign-off's basis; release  Correlation runs C01 and C02; insertion-delay
               and release 3.0's arc reference was written      3.0 was rebuilt at 1ff3a0e and its arcs written comparison against the new reference, with
               13 ps below sign-off, so a corrected flow moves  again by the corrected view script; the routed- its bad case
               every arc                                        mean goal is sign-off's 663.0 ps
Q3    serious  Some survivors differ only under stimulus that   Classified first: five equivalent under the     Mutant draws of both levels (default and
               the specification rules out                      specification, each with an argument and a      seeds 1 to 3) with each former survivor's
                                                                proof that fails without its stimulus rule;     verdict (release record, section 3); lock
                                                                the other three explained, one a deviation of   check without the bench
                                                                the RTL from the datasheet
Q4    serious  An aim of 0.89 mW of padding conflicts with      The aim is a cell count; the top pads with RVT  Padding count and power by Vt in the power
               LVT-only hold cells                              delay cells, and chains are merged into larger  breakdown; sign-off setup and hold
                                                                ones where setup allows
Q5    serious  The top's grid cannot move the bank's drop,      The VDD strap beside each channel's west edge   Bank sign-off drop; the bank's floorplan,
               which the bank's own pins feed                   is put back after the bank's clock tree, with   placement and tree equal to release 3.1's
                                                                its vias, so cells and tree stay
===== ======== ================================================ =============================================== ==========================================

10 Release 3.2 reset handshake
==============================

Three faults of the APB completer and the command handshake were reported
against release 3.1's RTL, each with a failing case at the slice's ports
and legal input. The mended RTL of release 3.2 was then reviewed against
the specification (section 4.3) and the interface datasheet (sections 4.2
to 5.3) by working each reset alone and both together, at the minimum
lengths and at every phase of both clocks, with any synchronizer allowed
one extra edge, in a simulation of the whole slice outside the bench,
which is not kept in the repository. It found no fault in the mended RTL.
The cases are given in the following table.

===== ======== ================================================ =============================================== ==========================================
ID    Severity Failing case                                     Fix                                             Test or run
===== ======== ================================================ =============================================== ==========================================
H1    serious  ``apb_presetn`` falls after the last ``clk``     The request toggle is cleared one ``apb_pclk``  Bench, ``apb_reset`` run: the fall placed
               edge before an ``apb_pclk`` edge, with the       edge after the APB reset asserts, when the      200 ps before an ``apb_pclk`` edge with no
               request toggle at 1: the core sees the toggle's  core's copy has asserted; ``pending`` is gated  ``clk`` edge between, after a log clear and
               clear with its copy of the reset and runs the    by the core's handshake reset                   after a RAW read of word 1; word 1 must
               last command again (a log clear erases the                                                       read 5
               count)
H2    serious  The acknowledge toggle is cleared one ``clk``    The core clears it only once the APB side's     Review simulation (reset phases with an
               cycle after the core reset, as the APB side's    copy of the core reset returns through a third  extra synchronizer edge); bench runs
               copy asserts; an extra synchronizer edge would   synchronizer, and holds its side in reset until ``core_reset``, ``both_reset`` and
               let the completer take the clear for an          then                                            ``reset_random``
               acknowledge
H3    serious  A CONTROL write in the first cycle after an APB  LOCK is set at the edge that completes the      Bench, ``apb`` run: CONTROL written with
               reset completes but leaves LOCK at 0, since the  write without error                             its setup phase at the release and one and
               set was taken at the setup edge                                                                  two cycles later; LOCK must read 1
H4    serious  A CONTROL write while CORE_RESET is 1 completes  CONTROL writes are refused with                 Bench, ``core_reset`` run: two CONTROL
               without error and is lost                        ``apb_pslverr`` while CORE_RESET is 1, and the  writes refused in a core reset, LOCK 0
                                                                interface datasheet's error table lists them    after it, then set by a new write
H5    minor    A CONTROL write whose setup phase ends as        None in the RTL, since the core reset clears    Interface datasheet, section 4.2
               CORE_RESET rises ends without error and leaves   LOCK and software locks again after it; the
               LOCK at 0                                        datasheet states the case
H6    minor    The late clear rests on three ``clk`` periods    The specification states the bound              Specification, section 4.3
               being shorter than one ``apb_pclk`` period
===== ======== ================================================ =============================================== ==========================================

The guards of H1 and H2 overlap: the late toggle clear and the gate on
``pending`` each stop the replay in a simulation without metastability, so
a mutant that removes one of them alone, or ``core_rst_seen_n`` from the
handshake reset, is not caught by any test at the ports. They are kept
because each covers a synchronizer that takes an extra edge, which no
simulator of the bench models.
