diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-26 02:37:19.329910851 +0000
+++ b/doc/interface.rst	2026-12-26 03:01:06.583037956 +0000
@@ -20,11 +20,15 @@
 has the highest priority, and within a bank the lowest rule index wins. The
 rule index returned is ``bank * 128 + rule``.
 
-This datasheet specifies release 1.1, which adds an action-row error log
-(see 3.5). The log counts the errors that lookups meet in the action table,
-and software reads and clears it through the table commands as table 6.
+This datasheet specifies release 2.1. Release 1.1 added an action-row error
+log (see 3.5), which counts the errors that lookups meet in the action table
+and which software reads and clears through the table commands as table 6.
 Release 1.0 has no error log and refuses a command with TABLE 6 (see 4.2).
-In every other respect the two releases behave alike.
+Release 2.0 has the error log and the interface of release 1.1. Release 2.1
+adds the CONTROL register, whose LOCK bit protects the tables against writes
+(see 4.5), and two STATUS bits that show the error log's flags (see 4.1).
+Earlier releases refuse every transfer to CONTROL and read those STATUS bits
+as 0. In every other respect the releases behave alike.
 
 2 Ports
 =======
@@ -250,10 +254,12 @@
 0x010   CMD       WO     --      A write issues a table command; reads return 0
 0x014   STATUS    RO     see 4.1 Command state
 0x018   RDATA     RO     0       Word returned by the last completed read command
+0x01C   CONTROL   RW     see 4.1 Table lock and revision
 ======= ========= ====== ======= ====================================================
 
 The staging registers honour ``apb_pstrb``. A write to CMD must have all four
-strobes set. ``apb_pprot`` is ignored.
+strobes set. A write to CONTROL is accepted with any strobes. ``apb_pprot`` is
+ignored.
 
 The fields of CMD are listed in the following table.
 
@@ -309,19 +315,45 @@
 
 The fields of STATUS are listed in the following table.
 
-====== ========== ================================================================
-Bits   Field      Description
-====== ========== ================================================================
-0      BUSY       A command has been accepted and has not completed
-2:1    OUTCOME    Last command: 0 none since APB reset, 1 done, 2 unknown
-3      CORE_RESET The core domain is in reset
-31:4   --         0
-====== ========== ================================================================
+====== ================= ==========================================================
+Bits   Field             Description
+====== ================= ==========================================================
+0      BUSY              A command has been accepted and has not completed
+2:1    OUTCOME           Last command: 0 none since APB reset, 1 done, 2 unknown
+3      CORE_RESET        The core domain is in reset
+4      LOG_CORRECTED     CORRECTED of error-log word 0
+5      LOG_UNCORRECTABLE UNCORRECTABLE of error-log word 0
+31:6   --                0
+====== ================= ==========================================================
 
 OUTCOME keeps the outcome of the previous command while BUSY is 1. An APB
 reset clears BUSY and OUTCOME. CORE_RESET follows the core domain through an
 APB reset, so it can read 1 right after one.
 
+LOG_CORRECTED and LOG_UNCORRECTABLE let software watch the error log without a
+table command. Each flag of word 0 (see 3.5) enters the APB domain through a
+two-flop synchronizer of its own, and the STATUS bit follows a change of the
+flag within three ``apb_pclk`` cycles. The two bits may therefore show a
+change one cycle apart. They read 0 while the core domain is in reset,
+because the core reset clears the log, and an APB reset leaves them as they
+are. Because the synchronizers have no reset, the bits are undefined after
+power-up until the core reset has cleared the log and three ``apb_pclk``
+cycles have passed. The counts and the first error are still read as table 6.
+
+The fields of CONTROL are listed in the following table.
+
+====== ======== ======= ==================================================================
+Bits   Field    Reset   Description
+====== ======== ======= ==================================================================
+0      LOCK     0       0 tables open to writes, 1 every table write refused (see 4.5)
+15:1   --       0       0
+31:16  REVISION 0x0201  Release of the slice, the major number in 31:24 and the minor
+                        number in 23:16
+====== ======== ======= ==================================================================
+
+A write with ``apb_pstrb[0]`` at 1 and bit 0 at 1 sets LOCK. Any other write
+to CONTROL leaves LOCK unchanged, and bits 31:1 ignore writes.
+
 4.2 Transfers and errors
 ------------------------
 
@@ -339,10 +371,12 @@
 Write to CMD while BUSY is 1                                     write
 Write to CMD while CORE_RESET is 1                               write
 Write to CMD with TABLE 7, or a used field out of range          write
+Write to CMD with READ at 0 while LOCK is 1                      write
 ================================================================ =============
 
 An error-log read with WORD 2 or 3 is therefore refused as out of range.
-Release 1.0 also refuses every CMD write with TABLE 6.
+Release 1.0 also refuses every CMD write with TABLE 6, and releases before
+2.1 refuse every transfer to CONTROL (0x01C).
 
 ``apb_prdata`` is 0 in every transfer that is not a read without error.
 The response, error and read data alike, is decided from the state in the
@@ -402,6 +436,35 @@
 lost between the read and the clear. Because only one command is in flight,
 two commands never meet in the pipeline.
 
+4.5 Table lock
+--------------
+
+LOCK protects the tables against stray writes once software has loaded them.
+While LOCK is 1, a CMD write with READ at 0 is refused whatever its table, the
+error-log clear included. It ends with ``apb_pslverr`` at 1, launches no
+operation and changes nothing, and OUTCOME keeps its value. Reads, an
+error-log read with RAW at 1, which clears the word that it returns, and
+writes to the staging registers and to CONTROL proceed as when LOCK is 0. A
+command accepted before LOCK is set completes normally.
+
+Software cannot clear LOCK. An APB reset clears it, and so does a core reset
+once the completer sees it (CORE_RESET at 1). A core reset also clears the
+bank enables, the default vectors and the miss action (see 5.2), and LOCK is
+cleared with them so that software can load them again. Software uses the
+following sequence.
+
+1. Clear the error log with a write to table 6, and load the BPT, APT,
+   default-vector, action and miss-action tables.
+2. Enable the banks.
+3. Write 1 to CONTROL, and read CONTROL to see LOCK at 1.
+4. After a core reset, poll STATUS until CORE_RESET is 0, load the default
+   vectors, the miss action and the bank enables again, and write 1 to
+   CONTROL. The SRAM tables keep their contents through the reset.
+5. After an APB reset, write 1 to CONTROL. Every table is kept.
+
+While the tables are locked, the error log can still be read and cleared word
+by word with RAW at 1.
+
 5 Clocks and resets
 ===================
 
@@ -445,6 +508,8 @@
 Error log            cleared                                    kept
 SRAM contents        kept, undefined after power-up             kept
 Staging, STATUS      kept                                       cleared
+STATUS log bits      0, with the log                            follow the log, which is kept
+LOCK                 cleared once CORE_RESET is 1               cleared
 RDATA                kept                                       cleared
 Command register     kept                                       kept (no reset)
 Command in flight    dropped or completed, OUTCOME unknown      dropped or completed, not reported
