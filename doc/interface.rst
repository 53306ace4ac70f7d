.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ===========================================================================

=====================================
Haleakala-TCAM interface datasheet
=====================================

1 Overview
==========

``tcam_slice`` takes one 120-bit key and a 16-bit tag in any cycle of ``clk``
and returns, exactly 14 cycles later, whether a rule matched, the 9-bit index
of the best rule, its 56-bit action, an uncorrectable-error flag and the tag.
There is no back-pressure. Tables are loaded through an APB4 completer on
``apb_pclk``, which is asynchronous to ``clk``. A 640-bit header-vector bus
passes through the slice with a fixed delay of two ``clk`` cycles.

The slice holds four rule banks of 128 rules each (``RULES`` = 128). Bank 0
has the highest priority, and within a bank the lowest rule index wins. The
rule index returned is ``bank * 128 + rule``.

This datasheet specifies release 3.2. Release 1.1 added an action-row error
log (see 3.5), which counts the errors that lookups meet in the action table
and which software reads and clears through the table commands as table 6.
Release 1.0 has no error log and refuses a command with TABLE 6 (see 4.2).
Release 2.0 has the error log and the interface of release 1.1. Release 2.1
adds the CONTROL register, whose LOCK bit protects the tables against writes
(see 4.5), and two STATUS bits that show the error log's flags (see 4.1).
Earlier releases refuse every transfer to CONTROL and read those STATUS bits
as 0. Releases 3.0 and 3.1 have the interface of release 2.1 with ``clk`` at
1.3 GHz. Release 3.2 refuses a CONTROL write while CORE_RESET is 1 (see
4.2), sets LOCK with a CONTROL write in the first cycle after an APB reset,
and runs no command again after an APB reset (see 5.2). Releases 2.1 to 3.1
complete such a CONTROL write without setting LOCK, and an APB reset can run
their last command again. In every other respect the releases behave alike.

2 Ports
=======

2.1 Top level
-------------

The ports of ``tcam_slice`` are listed in the following table. All inputs
except the clocks, the resets and the APB bus are sampled on the rising edge
of ``clk``. All outputs are driven from registers. ``apb_pready`` falls as
soon as ``apb_presetn`` falls. Every other output changes only at a rising
edge of its clock.

============== ===== ====== ========== ==================================================
Port           Dir   Width  Clock      Description
============== ===== ====== ========== ==================================================
clk            in    1      --         Core clock, 1.3 GHz
rst_n          in    1      async      Core reset, active low
key_valid      in    1      clk        A key is offered in this cycle
key_data       in    120    clk        Key, sub-word ``i`` is ``key_data[10i+9:10i]``
key_tag        in    16     clk        Tag, returned with the result
res_valid      out   1      clk        A result is returned in this cycle
res_hit        out   1      clk        A rule matched
res_rule       out   9      clk        Index of the best rule, ``bank * 128 + rule``
res_action     out   56     clk        Corrected action of the best rule, or the miss action
res_tag        out   16     clk        Tag of the key
res_error      out   1      clk        Uncorrectable error in the action row of a hit
hv_in          in    640    clk        Header vector from the ingress pipeline
hv_out         out   640    clk        Header vector, two cycles later
apb_pclk       in    1      --         APB clock, 100 MHz
apb_presetn    in    1      async      APB reset, active low
apb_psel       in    1      apb_pclk   APB select
apb_penable    in    1      apb_pclk   APB enable
apb_pwrite     in    1      apb_pclk   APB write
apb_paddr      in    12     apb_pclk   APB byte address
apb_pwdata     in    32     apb_pclk   APB write data
apb_pstrb      in    4      apb_pclk   APB byte strobes
apb_pprot      in    3      apb_pclk   APB protection, ignored
apb_prdata     out   32     apb_pclk   APB read data
apb_pready     out   1      apb_pclk   APB ready
apb_pslverr    out   1      apb_pclk   APB error response
scan_en        in    1      --         Scan shift enable, 0 in functional mode
scan_mode      in    1      --         Scan mode, 0 in functional mode
scan_in        in    9      --         Scan chain inputs
scan_out       out   9      --         Scan chain outputs, 0 in RTL
============== ===== ====== ========== ==================================================

``scan_en`` and ``scan_mode`` must be 0 in functional operation. The RTL ties
``scan_out`` low, and the chains are stitched in the layout (see 8).

2.2 Rule bank
-------------

The ports of ``tcam_bank`` are listed in the following table. They are used
only by ``tcam_slice``, and every input is sampled on the rising edge of
``clk``. All outputs are driven from registers.

============== ===== ====== ========================================================
Port           Dir   Width  Description
============== ===== ====== ========================================================
clk            in    1      Core clock
rst_n          in    1      Synchronous reset, active low
req_op         in    2      Operation: 0 idle, 1 lookup, 2 table write, 3 table read
req_data       in    128    Key in bits 119:0 for a lookup, row data for a write
req_table      in    2      Table: 0 BPT, 1 APT, 2 default vector, 3 bank enable
req_subword    in    4      Sub-word 0 to 11 of a BPT, APT or default-vector operation
req_row        in    8      Row: BPT 0 to 31, APT 0 to 255
req_word       in    2      32-bit word of the row returned by a read
rsp_hit        out   1      The lookup matched an enabled bank
rsp_rule       out   7      Lowest matching rule of the lookup
rsp_rdata      out   32     Word returned by a table read
scan_en        in    1      Scan shift enable, also the clock gates' test enable
scan_mode      in    1      Scan mode
scan_in        in    8      Scan chain inputs
scan_out       out   8      Scan chain outputs, 0 in RTL
============== ===== ====== ========================================================

A request driven in cycle ``n`` gives its response in cycle ``n + 8``. The
response ports are 0 in every cycle that does not carry the response of a
lookup (``rsp_hit``, ``rsp_rule``) or of a table read (``rsp_rdata``), and
``rsp_rule`` is 0 whenever ``rsp_hit`` is 0. The fields that an operation does
not use are ignored. The slice never sends a field out of the ranges of 4.1,
so the bank decodes only the bits that those ranges need (a BPT read takes
bit 0 of ``req_word``, and a bank-enable read returns the enable whatever
``req_word`` holds).

3 Lookup
========

3.1 Tables
----------

Each bank has, for each sub-word ``i`` (0 to 11), the tables in the
following table. The bank enable is one bit for the whole bank.

================ ============ ========= =============================================
Table            Rows x bits  Storage   Row contents
================ ============ ========= =============================================
BPT              32 x 46      SRAM      map in 31:0, base in 39:32, 45:40 reserved
APT              256 x 128    SRAM      match vector, bit ``r`` for rule ``r``
Default vector   1 x 128      register  match vector when the bit is not present
Bank enable      1 x 1        register  the bank can hit
================ ============ ========= =============================================

The reserved BPT bits are stored and read back and have no other use. The
SRAM contents are undefined after power-up and are kept through both resets.
A core reset clears every default vector and every bank enable. From release
3.1 each APT and each half of the action table is clocked only in a cycle
that reads or writes it, which changes no result, readback or timing at the
ports, and lowers the slice's power by the share of lookups that find no
present bit.

3.2 Match rule
--------------

For key ``K`` and sub-word ``i``, let ``v = K[10i+9:10i]``, ``hi = v[9:5]``
and ``lo = v[4:0]``. Row ``hi`` of BPT ``i`` gives ``map`` and ``base``. The
sub-word's vector is:

* if ``map[lo]`` is 1: APT ``i`` row ``(base + popcount(map & ((1 << lo) - 1))) mod 256``;
* otherwise: default vector ``i``.

The bank's match vector is the AND of its twelve sub-word vectors. A bank hits
when its enable is 1 and its match vector is not zero, and its rule is the
index of the lowest set bit. A disabled bank never hits, whatever its tables
hold.

3.3 Result
----------

The result is formed from the four banks as given in the following table.
``b`` is the lowest-numbered bank that hits.

=========== ======================================== ======================
Port        Hit                                      Miss
=========== ======================================== ======================
res_valid   1                                        1
res_hit     1                                        0
res_rule    ``b * 128 + rule of bank b``             0
res_action  action row ``res_rule``, corrected       miss-action register
res_error   1 if the row has an uncorrectable error  0
res_tag     tag of the key                           tag of the key
=========== ======================================== ======================

The key and tag offered in cycle ``n`` with ``key_valid`` high give their
result in cycle ``n + 14``. In every cycle in which ``res_valid`` is 0, all
other ``res_*`` ports are 0. A miss never reads the action table, so an
unwritten or corrupted row cannot affect it.

3.4 Action table and SEC-DED code
---------------------------------

The action table has 512 rows of 64 bits, held in two SRAMs of 256 rows.
``res_rule[8]`` selects the SRAM and ``res_rule[7:0]`` the row. Row bits 55:0
are the action ``d`` and bits 63:56 are the check bits ``c``.

The code is a (64,56) odd-weight-column code. Data bit ``j`` (0 to 55) has the
column ``H[j]``, the ``j``-th 8-bit value, in ascending order, that has exactly
three bits set (``H[0]`` = 8'h07, ``H[1]`` = 8'h0B, ``H[2]`` = 8'h0D,
``H[3]`` = 8'h0E, ``H[4]`` = 8'h13, and so on up to ``H[55]`` = 8'hE0). Check
bit ``k`` is the XOR of every ``d[j]`` whose ``H[j]`` has bit ``k`` set.

On a hit the row is decoded with the syndrome ``s``, the stored check bits
XOR the check bits computed from the stored data, as follows.

======================== ================================== ===========
Syndrome                 Action returned                    res_error
======================== ================================== ===========
0                        stored data                        0
one bit set              stored data (a check bit failed)   0
equal to ``H[j]``        stored data with bit ``j`` flipped 0
any other value          stored data                        1
======================== ================================== ===========

Every single-bit error is therefore corrected, and every double-bit error sets
``res_error``.

3.5 Error log
-------------

The error log records the errors that lookups meet in the action table. A
lookup that hits with a non-zero syndrome is logged once. Its error is
corrected when the syndrome has one bit set or equals a data column ``H[j]``,
and uncorrectable for any other non-zero value. These are the decoder's
classes (see 3.4), so the log agrees with ``res_error``. A miss, an idle slot
and a table operation never change the log. A row that is looked up
repeatedly is logged at every hit.

The log holds two 32-bit words, read as table 6 through the table commands
(see 4.1). Their fields are given in the following table.

==== ====== =================== ==========================================================
Word Bits   Field               Description
==== ====== =================== ==========================================================
0    0      CORRECTED           A corrected error was logged since word 0 was cleared
0    1      UNCORRECTABLE       An uncorrectable error was logged since word 0 was cleared
0    10:2   FIRST_RULE          ``res_rule`` of the first error since word 0 was cleared
0    11     FIRST_UNCORRECTABLE 1 if that first error was uncorrectable
0    19:12  FIRST_SYNDROME      Syndrome ``s`` of that first error
0    31:20  --                  0
1    15:0   CORRECTED_COUNT     Corrected errors since word 1 was cleared
1    31:16  UNCORRECTABLE_COUNT Uncorrectable errors since word 1 was cleared
==== ====== =================== ==========================================================

Each count stops at 0xFFFF until its word is cleared. A word is cleared by a
read of that word with RAW at 1, by a write to table 6, which clears both
words, and by a core reset (see 5.2). A clear of word 0 sets all its fields
to 0, and the first error logged after it fills the first-error fields.
Later errors set the flags but leave those fields unchanged. The first-error
fields therefore hold an error only while CORRECTED or UNCORRECTABLE is 1. A
clear of word 1 sets both counts to 0 and leaves word 0 as it is.

4 Table access
==============

4.1 Register map
----------------

The APB registers are listed in the following table. Addresses are byte
addresses, and every register is 32 bits wide.

======= ========= ====== ======= ====================================================
Offset  Name      Access Reset   Description
======= ========= ====== ======= ====================================================
0x000   STAGE0    RW     0       Row data bits 31:0
0x004   STAGE1    RW     0       Row data bits 63:32
0x008   STAGE2    RW     0       Row data bits 95:64
0x00C   STAGE3    RW     0       Row data bits 127:96
0x010   CMD       WO     --      A write issues a table command; reads return 0
0x014   STATUS    RO     see 4.1 Command state
0x018   RDATA     RO     0       Word returned by the last completed read command
0x01C   CONTROL   RW     see 4.1 Table lock and revision
======= ========= ====== ======= ====================================================

The staging registers honour ``apb_pstrb``. A write to CMD must have all four
strobes set. A write to CONTROL is accepted with any strobes. ``apb_pprot`` is
ignored.

The fields of CMD are listed in the following table.

====== ======== ==========================================================================
Bits   Field    Description
====== ======== ==========================================================================
0      READ     0 write the row from the staging registers, 1 read one word
3:1    TABLE    0 BPT, 1 APT, 2 default vector, 3 action, 4 miss action, 5 bank enable,
                6 error log
5:4    BANK     Bank of a BPT, APT, default-vector or bank-enable command
9:6    SUBWORD  Sub-word of a BPT, APT or default-vector command
18:10  ROW      Row of a BPT, APT or action command
20:19  WORD     Word returned by a read
21     RAW      Action write: 1 stores STAGE1:STAGE0 as given, check bits included.
                Error-log read: 1 also clears the word returned
31:22  --       Ignored
====== ======== ==========================================================================

The row data of a write is taken from the staging registers, bit ``k`` of the
row being bit ``k`` of ``{STAGE3, STAGE2, STAGE1, STAGE0}``. A BPT row takes
bits 45:0, an APT row and a default vector bits 127:0, a miss action bits 55:0
and a bank enable bit 0. An action write with RAW at 0 takes the action from
bits 55:0 and computes the check bits (see 3.4). With RAW at 1 it stores
bits 63:0 as given, so that single and double errors can be planted.

A read returns word WORD of the row in RDATA, that is row bits
``32*WORD+31 : 32*WORD``, with 0 above the row's last bit. An action read
returns the stored 64 bits, check bits included and uncorrected. A bank-enable
read returns the enable in bit 0.

An error-log read returns word WORD of the log (see 3.5). With RAW at 1 it
also clears that word, in the slot that reads it. An error-log write clears
both words, for start-up, and ignores the staging registers and every other
field.

The fields that a table uses, and their ranges, are given in the following
table. A field that a table does not use is ignored.

============== ===== ======= ======== ========= =========
Table          BANK  SUBWORD ROW      WORD      RAW
============== ===== ======= ======== ========= =========
BPT            0-3   0-11    0-31     0-1       --
APT            0-3   0-11    0-255    0-3       --
Default vector 0-3   0-11    --       0-3       --
Action         --    --      0-511    0-1       write
Miss action    --    --      --       0-1       --
Bank enable    0-3   --      --       0         --
Error log      --    --      --       0-1       read
============== ===== ======= ======== ========= =========

WORD is checked only for a read, and RAW counts only on an action write and
an error-log read.

The fields of STATUS are listed in the following table.

====== ================= ==========================================================
Bits   Field             Description
====== ================= ==========================================================
0      BUSY              A command has been accepted and has not completed
2:1    OUTCOME           Last command: 0 none since APB reset, 1 done, 2 unknown
3      CORE_RESET        The core domain is in reset
4      LOG_CORRECTED     CORRECTED of error-log word 0
5      LOG_UNCORRECTABLE UNCORRECTABLE of error-log word 0
31:6   --                0
====== ================= ==========================================================

OUTCOME keeps the outcome of the previous command while BUSY is 1. An APB
reset clears BUSY and OUTCOME. CORE_RESET follows the core domain through an
APB reset, so it can read 1 right after one.

LOG_CORRECTED and LOG_UNCORRECTABLE let software watch the error log without a
table command. Each flag of word 0 (see 3.5) enters the APB domain through a
two-flop synchronizer of its own, and the STATUS bit follows a change of the
flag within three ``apb_pclk`` cycles. The two bits may therefore show a
change one cycle apart. They read 0 while the core domain is in reset,
because the core reset clears the log, and an APB reset leaves them as they
are. Because the synchronizers have no reset, the bits are undefined after
power-up until the core reset has cleared the log and three ``apb_pclk``
cycles have passed. The counts and the first error are still read as table 6.

The fields of CONTROL are listed in the following table.

====== ======== ======= ==================================================================
Bits   Field    Reset   Description
====== ======== ======= ==================================================================
0      LOCK     0       0 tables open to writes, 1 every table write refused (see 4.5)
15:1   --       0       0
31:16  REVISION 0x0201  Release of the slice, the major number in 31:24 and the minor
                        number in 23:16
====== ======== ======= ==================================================================

REVISION names the function and the register map that software programs
against. Release 3.0, the 1.3 GHz grade, keeps both and reads 0x0201 too; the
grade is told apart by the part's clock rating, not by this field. Release
3.1, which changes only the part's power, reads 0x0201 as well.

A write with ``apb_pstrb[0]`` at 1 and bit 0 at 1 sets LOCK. Any other write
to CONTROL leaves LOCK unchanged, and bits 31:1 ignore writes.

4.2 Transfers and errors
------------------------

The completer inserts no wait states: ``apb_pready`` is 1 in every access
phase once the APB domain is out of reset. A transfer ends with
``apb_pslverr`` at 1, and changes nothing, in each case of the following
table.

================================================================ =============
Case                                                             Transfer
================================================================ =============
Address not in the register map, or ``apb_paddr[1:0]`` not 0     read or write
Write to STATUS or RDATA                                         write
Write to CMD without all four strobes                            write
Write to CMD while BUSY is 1                                     write
Write to CMD while CORE_RESET is 1                               write
Write to CMD with TABLE 7, or a used field out of range          write
Write to CMD with READ at 0 while LOCK is 1                      write
Write to CONTROL while CORE_RESET is 1                           write
================================================================ =============

An error-log read with WORD 2 or 3 is therefore refused as out of range.
Release 1.0 also refuses every CMD write with TABLE 6, and releases before
2.1 refuse every transfer to CONTROL (0x01C).

``apb_prdata`` is 0 in the access phase of every transfer that is not a
read without error.
The response, error and read data alike, is decided from the state in the
setup phase of the transfer. A CMD write whose setup phase sees BUSY at 1 is
refused even if BUSY clears at the end of the access phase. A CMD accepted in
the cycle in which CORE_RESET rises ends without error, and the command is
dropped with OUTCOME unknown. A CONTROL write accepted in that cycle also ends
without error and leaves LOCK at 0.

4.3 Command sequence
--------------------

A command proceeds as follows.

1. Software writes the staging registers that the row needs, and then CMD.
2. The completer copies the command fields and the four staging words into a
   command register, sets BUSY and passes the command to the core domain. The
   command register has no reset and is loaded only when a command is
   accepted, so it stays stable until the command completes or is dropped.
3. The core domain waits for a cycle in which no key is offered, and puts the
   operation into that slot of the pipeline. Lookups are never delayed. It
   takes the first cycle in which no key is offered, counting from the second
   ``clk`` rising edge after the ``apb_pclk`` edge that completes the CMD
   write (the third, if the request's synchronizer takes an extra edge).
4. When the operation leaves the pipeline, the core domain returns the
   acknowledge, with the read word for a read. The completer then clears
   BUSY, sets OUTCOME to done and, for a read, loads RDATA.

Software polls STATUS until BUSY is 0 before it reads RDATA or issues the next
command. The staging registers may be rewritten at any time after CMD has been
written, because the command register holds its own copy. From CMD write to
BUSY clear takes about 15 ``clk`` cycles and three ``apb_pclk`` cycles when
keys leave a free slot, plus the wait for a free slot. BUSY clears at the
third ``apb_pclk`` rising edge after the operation leaves stage 14, or the
fourth if the acknowledge's synchronizer takes an extra edge.

4.4 Ordering against lookups
----------------------------

A table operation reads or writes each table at the same pipeline stage at
which a lookup reads it. A lookup therefore sees every table as it stood when
the lookup entered the pipeline. The error log is updated by a lookup, and
read or cleared by a command, at the result stage, so a read or clear in slot
``s`` sees the errors of every lookup in a slot before ``s`` and of none in a
slot after it, whatever the spacing of the slots. The outcomes in the
following table hold for any two slots of the pipeline.

=============================================== ===========================================
Slots                                           Outcome
=============================================== ===========================================
Lookup in slot ``s``, write in slot ``s+1``     The lookup sees the old row
Write in slot ``s``, lookup in slot ``s+1``     The lookup sees the new row
Write in slot ``s``, read in a later command    The read returns the new row
Lookup in slot ``s``, log read in a later slot  The read includes the lookup's error
Lookup in slot ``s``, log clear in a later slot The cleared word no longer holds the error
Log read in slot ``s``, lookup in a later slot  The read does not include the lookup's error
Log clear in slot ``s``, lookup in a later slot The lookup's error is logged after the clear
=============================================== ===========================================

A row is written whole in one slot. A bank-enable write reaches only its bank.
A log read with RAW at 1 returns and clears its word in the same slot, so an
error is either in the word returned or logged after the clear, and none is
lost between the read and the clear. Because only one command is in flight,
two commands never meet in the pipeline.

4.5 Table lock
--------------

LOCK protects the tables against stray writes once software has loaded them.
While LOCK is 1, a CMD write with READ at 0 is refused whatever its table, the
error-log clear included. It ends with ``apb_pslverr`` at 1, launches no
operation and changes nothing, and OUTCOME keeps its value. Reads, an
error-log read with RAW at 1, which clears the word that it returns, and
writes to the staging registers and to CONTROL proceed as when LOCK is 0. A
command accepted before LOCK is set completes normally. LOCK is set at the
``apb_pclk`` edge that completes the CONTROL write.

Software cannot clear LOCK. An APB reset clears it. A core reset holds it
clear from the ``apb_pclk`` edge at which CORE_RESET reads 1 until CORE_RESET
reads 0 again, and a CONTROL write in that time is refused (see 4.2). A core
reset also clears the bank enables, the default vectors and the miss action
(see 5.2), and LOCK is cleared with them so that software can load them
again. Software uses the following sequence.

1. Clear the error log with a write to table 6, and load the BPT, APT,
   default-vector, action and miss-action tables.
2. Enable the banks.
3. Write 1 to CONTROL, and read CONTROL to see LOCK at 1.
4. After a core reset, poll STATUS until CORE_RESET is 0, load the default
   vectors, the miss action and the bank enables again, and write 1 to
   CONTROL. The SRAM tables keep their contents through the reset.
5. After an APB reset, write 1 to CONTROL, and read CONTROL to see LOCK at
   1. Every table is kept.

While the tables are locked, the error log can still be read and cleared word
by word with RAW at 1.

5 Clocks and resets
===================

5.1 Clocks
----------

The clocks are listed in the following table.

=========== ========== ====================================================
Clock       Period     Use
=========== ========== ====================================================
clk         769.23 ps  Lookups, banks, action table, header-vector stations
apb_pclk    10 ns      APB completer, staging, command and status registers
=========== ========== ====================================================

The clocks are asynchronous to each other. Both must run while either reset
is asserted. Outside the resets either clock may stop. A command in flight
then completes once both clocks run. In scan shift both clocks run at
100 MHz.

5.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer. Behind it, all registers that
are reset use it synchronously. Each domain also receives a copy of the other
domain's reset through a two-flop synchronizer, for assertion and release
alike, so that no signal of one domain changes another domain's registers
asynchronously.

The effect of each reset is given in the following table.

==================== ========================================== ==========================================
Item                 ``rst_n`` alone                            ``apb_presetn`` alone
==================== ========================================== ==========================================
Lookups in flight    dropped, no result returned                continue
Key port             ignores ``key_valid``                      unaffected
Result ports         0                                          unaffected
Header vector        passes on, two cycles                      unaffected
Default vectors      cleared                                    kept
Bank enables         cleared (every bank disabled)              kept
Miss action          cleared                                    kept
Error log            cleared                                    kept
SRAM contents        kept, undefined after power-up             kept
Staging, STATUS      kept                                       cleared
STATUS log bits      0, with the log                            follow the log, which is kept
LOCK                 held clear while CORE_RESET is 1           cleared
RDATA                kept                                       cleared
Command register     kept                                       kept (no reset)
Command in flight    dropped or completed, OUTCOME done if its  dropped or completed, not reported; a
                     acknowledge reached the completer before   command still waiting for its slot
                     CORE_RESET read 1, unknown otherwise       takes one within four ``clk`` cycles
                                                                of the fall or is dropped
APB transfers        CMD and CONTROL writes refused             ``apb_pready`` held at 0
                     (CORE_RESET is 1)
==================== ========================================== ==========================================

A command caught by a core reset may already have written its row, so its
outcome is reported as unknown and software issues it again. A command caught
by an APB reset is either written whole or not at all, because the command
register is not reset. An error-log read with RAW at 1 that is caught by an
APB reset may have cleared its word without reporting it, so the errors in
that word are lost. No reset replays an earlier command or sends one made
of reset values.

The header-vector stations have no reset and pass data in every cycle.

5.3 Minimum reset length and release
------------------------------------

The minimum lengths are given in the following table. They let the other
domain's synchronizer see the reset and clear its side of the handshake
before either side is released.

=============== ===================================== =================
Reset           Minimum low time                      At nominal clocks
=============== ===================================== =================
``rst_n``       four ``apb_pclk`` periods and four    43.4 ns
                ``clk`` periods
``apb_presetn`` two ``apb_pclk`` periods and four     23.4 ns
                ``clk`` periods
=============== ===================================== =================

After ``rst_n`` rises, the key port is released by the reset synchronizer and
a two-stage reset pipeline. Counting as edge 1 the first rising edge of
``clk`` at which ``rst_n`` is sampled high, a key offered at edges 1 to 4 is
ignored, and a key offered from edge 5 on is accepted and gives its result 14
cycles later. Every bank and every pipeline stage is out of reset by then.
After a core reset every bank is disabled, so the first keys return misses
with the miss action 0 until software reloads the tables and enables the
banks.

When ``rst_n`` falls, the reset reaches the result registers through the
synchronizer and the reset pipeline, so results due in the first three
cycles after the fall may still be returned, and are then correct. From the
fourth cycle on, every result port is 0 until the result of the first key
accepted after the release.

After ``apb_presetn`` rises, ``apb_pready`` stays 0 until the APB reset
synchronizer has released, which takes two rising edges of ``apb_pclk``, or
three if the synchronizer takes an extra edge. A transfer whose setup phase
starts at the first rising edge after ``apb_presetn`` rises completes at the
third edge with no wait state, or at the fourth with one. A transfer that
starts earlier is held in its access phase until then. Each completes
normally, and a CONTROL write among them sets LOCK.

STATUS shows CORE_RESET at 1 at the latest six ``apb_pclk`` cycles after
``rst_n`` falls, and at 0 at the latest eight ``apb_pclk`` cycles and eight
``clk`` cycles after ``rst_n`` rises. In between, either value can be read,
because the reset crosses through a two-flop synchronizer.

6 Header vector
===============

``hv_in`` is registered along the north edge and again along the south edge,
so ``hv_out`` in cycle ``n + 2`` equals ``hv_in`` in cycle ``n``. The stations
have no reset and no enable. Their contents are undefined for two cycles after
power-up.

7 Throughput and latency
========================

The slice accepts a key in every cycle and returns every result exactly 14
cycles after its key. A table command takes one slot in which no key is
offered. At line rate about one slot in 120 is free, which limits table
commands to one for each free slot, about ten million per second. A read
command takes eight ``apb_pclk`` cycles of the APB port (12.5 million per
second), so at line rate commands can wait for a free slot.

8 Test
======

Every register is a scan flop except the synchronizer stages and the reset
synchronizers. Chains never mix clocks. The top has nine chains: chains 0 to
7 run through the top's own core-domain flops and then through banks 0 to 3,
and chain 8 holds the APB domain. Each bank has eight chains. In scan shift,
``scan_en`` and ``scan_mode`` are 1. ``scan_mode`` at 1 makes the outputs of
the reset synchronizers follow their reset ports directly, so that the resets
are controlled from the pins. The clock gates take ``scan_en`` as their test
enable.
