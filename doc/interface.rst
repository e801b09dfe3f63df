.. ============================================================================
.. interface.rst: FAE ports, streams, registers and TAP
.. ============================================================================

=====================================
FAE Interface Specification
=====================================

1 Conventions
=============

All figures are given for ``LANES`` = 4, the value set in ``fae_pkg``. The
two-lane derivative (``LANES`` = 2) differs only as Section 7 lists. Lane
``l`` owns bits ``[16*l+15:16*l]`` of every per-lane bus and bit ``l`` of
``verdict_fail``. Every port except the three clocks, the three resets,
``test_mode``, ``scan_en`` and the TAP pins is sampled or driven on the rising
edge of its clock. A bit that is "set" is 1.

Latency is counted in core_clk edges. A beat is captured at edge 0 (the rising
edge at which ``exp_valid`` is 1 at the port). A result with latency *N* is
first at the output port after edge *N*-1, so that an outside register
captures it at edge *N*.

2 Ports
=======

The ports are listed in the table below, grouped by edge of the block.

=================== ===== ======= ========= =============================================
Port                Dir   Width   Clock     Function
=================== ===== ======= ========= =============================================
site_data           in    64      core_clk  read data of each site, 16 bits a lane
exp_valid           in    1       core_clk  qualifies the expected beat and every site
exp_data            in    16      core_clk  pattern word, before the randomizer
exp_page_start      in    1       core_clk  first beat of a page (with exp_valid)
exp_seed            in    32      core_clk  randomizer seed, read at a page start
exp_retry_step      in    6       core_clk  read-retry offset step, read at a page start
fail_valid          out   1       core_clk  qualifies fail_rise and fail_fall
fail_rise           out   64      core_clk  expected 0 read as 1, per bit
fail_fall           out   64      core_clk  expected 1 read as 0, per bit
verdict_valid       out   1       core_clk  one cycle at each codeword's verdict
verdict_fail        out   4       core_clk  codeword error count above the ECC limit
verdict_errors      out   64      core_clk  codeword error count, 16 bits a lane
rec_valid           out   1       core_clk  fail record on rec_data
rec_data            out   64      core_clk  fail record
rec_ready           in    1       core_clk  the receiver takes rec_data
apb_psel            in    1       apb_clk   APB select
apb_penable         in    1       apb_clk   APB access phase
apb_pwrite          in    1       apb_clk   APB write
apb_paddr           in    16      apb_clk   APB byte address
apb_pwdata          in    32      apb_clk   APB write data
apb_pstrb           in    4       apb_clk   APB byte strobes
apb_prdata          out   32      apb_clk   APB read data
apb_pready          out   1       apb_clk   APB transfer done
apb_pslverr         out   1       apb_clk   APB error
tap_tms             in    1       tck       test mode select
tap_tdi             in    1       tck       test data in
tap_tdo             out   1       tck       test data out, changes on the falling edge
core_clk            in    1                 1.5 GHz
apb_clk             in    1                 200 MHz
tck                 in    1                 50 MHz
core_rst_n          in    1                 core reset, active low
apb_rst_n           in    1                 APB bridge reset, active low
tap_rst_n           in    1                 TAP reset (TRST), active low, asynchronous
test_mode           in    1                 scan, reset and SRAM read bypass, 0 in function
scan_en             in    1                 scan shift enable
scan_in             in    32                scan chain inputs
scan_out            out   32                scan chain outputs
=================== ===== ======= ========= =============================================

The input delays, output delays, drivers and loads that the ports are timed
with are listed below. Input delays count from the mean clock arrival at the
registers.

============================== ======================= ========================
Ports                          Budget                  Driver or load
============================== ======================= ========================
site_data, exp_*               input 240 ps            BUFx2_ASAP7_75t_R
rec_ready                      input 300 ps            BUFx2_ASAP7_75t_R
fail_*, verdict_*, rec_valid,  output 330 ps           3 fF
rec_data
apb_p*                         input and output 2.0 ns BUFx2_ASAP7_75t_R, 3 fF
tap_tms, tap_tdi, tap_tdo      input and output 8.0 ns BUFx2_ASAP7_75t_R, 3 fF
core_clk, apb_clk, tck                                 BUFx4_ASAP7_75t_R
============================== ======================= ========================

3 Data Stream
=============

3.1 Beats and pages
-------------------

A beat is a core_clk cycle with ``exp_valid`` set. There is no back-pressure,
and every lane takes one beat in every cycle. A page starts with a beat that
has ``exp_page_start`` set. ``exp_page_start`` without ``exp_valid`` is
ignored. On the page-start beat the engine copies ``exp_seed``,
``exp_retry_step`` and the registers CW_LEN, PAGE_LEN, ECC_LIMIT and
RETRY_BANK into shadow registers, which hold for the whole page. Beats are
numbered *n* = 0, 1, 2, ... from the page start. Gaps (cycles without
``exp_valid``) may occur anywhere.

With PAGE_LEN (shadowed) at *L*, beat *L* - 1 is the page's last beat. The
beats after it are ignored until the next page start, as beats before arming
are, and give no masks, verdicts or updates. A page start before beat *L* - 1
ends the page there. With PAGE_LEN at 0 the page has no length of its own and
ends at the next page start.

A page holds at least 8 beats, the shortest codeword. Each unit's macro
serves one update every two cycles behind a queue of four, and a page of 8
beats or more sends it at most two updates in any 8 beats. The masks and
verdicts of shorter pages are still correct, but their column-tally and
histogram updates can be lost. Their flip tallies, lane counters and fail
records stay exact.

The lanes are armed by the first page start after the memory clear has ended
(Section 6). Until then every beat is ignored, and ``fail_valid``,
``verdict_valid`` and ``rec_valid`` stay 0.

3.2 Randomizer
--------------

The expected word of beat *n* is ``exp_data`` XOR *W(n)*. *W* comes from a
32-bit Fibonacci LFSR with the polynomial x^32 + x^22 + x^2 + x + 1. One step
is

::

    feedback = s[31] ^ s[21] ^ s[1] ^ s[0]
    s        = {s[30:0], feedback}

At the page start the state is loaded with ``exp_seed``, or with
32'h0000_0001 when the seed is zero. *W(n)* is ``s[31:16]`` of the state for
beat *n*, and the state for beat *n*\ +1 is the state for beat *n* advanced by
16 steps.

3.3 Fail masks
--------------

For each lane and bit, with *e* the expected bit and *d* the site bit, a rise
fail is *e* = 0 and *d* = 1, and a fall fail is *e* = 1 and *d* = 0. The masks
of every armed beat leave on ``fail_rise`` and ``fail_fall`` with
``fail_valid`` set, at a latency of 4 (limit 5). In a cycle with
``fail_valid`` at 0 both masks are 0.

3.4 Codewords and verdicts
--------------------------

Beats of a page are grouped into codewords of CW_LEN beats (shadowed). A
codeword ends at its last beat, which is its CW_LEN-th beat or the page's
last beat, whichever comes first. With PAGE_LEN at 0, or when a page start
comes before the page's last beat, a partial codeword (one beat or more) ends
at the next page start. Its rise count *R* and fall count *F* are the rise
and fall fail bits over its beats, and its error count is *E* = *R* + *F*,
which never exceeds 65,520 and so does not wrap. The codeword fails when *E*
is greater than the ECC limit shadowed at the start of its own page.

Each codeword end gives one cycle of ``verdict_valid`` with ``verdict_fail``
and ``verdict_errors`` of every lane, 6 cycles after the beat that ends the
codeword. The latency of a verdict is counted from the codeword's last beat,
and its limit is 7. In a cycle with ``verdict_valid`` at 0, ``verdict_fail``
and ``verdict_errors`` are 0.

A codeword that ends at its last beat has a latency of 6. A partial codeword
ended by a page start has its verdict 6 cycles after that page-start beat, so
it meets the limit only when the page start comes in the cycle after its last
beat. A page whose last codeword is partial must therefore have its length in
PAGE_LEN for that verdict to meet the limit.

The codeword index *c* counts codewords within the page from 0. A codeword
whose lane is held before its end (by MBIST or a reset) is dropped without a
verdict.

3.5 Tallies, histograms and the fail log
----------------------------------------

Each lane keeps the results below. Every count saturates at its largest value.

=================== ===================================================================
Result              Update
=================== ===================================================================
Flip tallies        for each beat and bit *i*, RISE[i] += rise fail, FALL[i] += fall
                    fail (32 bits each, in flops)
Column tally        beats *n* < 16,384 form column groups *g* = *n* / 8. At the end of
                    a group (its 8th beat, the page's last beat or a page start)
                    entry *g* gets rise += rise fails of the group, fall += fall
                    fails (16 bits each)
Retry histogram     at a codeword end with *c* < 4: bank RETRY_BANK (shadowed), entry
                    4 * step + *c*, rise += *R*, fall += *F* (32 bits each)
Error histogram     at every codeword end: entry min(*E*, 255) += 1 (32 bits)
Fail log            at a failing codeword end: one record (Section 3.6), or a drop
Lane counters       CW_COUNT += 1 at every codeword end, FAIL_COUNT += 1 at a failure
=================== ===================================================================

A column-tally word holds ``{fall[15:0], rise[15:0]}`` in bits [31:0] and
seven check bits in [38:32]. The code is an extended Hamming code: the 38-bit
Hamming word places check bit *k* (*k* = 0 to 5) at position 2^\ *k* and the
data bits, bit 0 first, at the other positions from 1 to 38; check bit *k* is
stored in bit 32 + *k*, and bit 38 holds the parity of all 38 bits. Zero is a
valid word. An update that reads a word with one flipped bit corrects it,
adds, and writes back a clean word; CORR_COUNT counts it. An update that reads
an uncorrectable word leaves it unwritten, so that it stays detectable;
UNCORR_COUNT counts it and UNCORR_ADDR keeps the first such group. Every
group end is an update, also one with no fails, so a corrected word is
written back at the first group end that reaches it.

A lane's fail log holds 256 records, and up to two more can wait in the
record stream's output stage; LOG_COUNT does not count those two. A failing codeword that finds the log
full is dropped, LOG_DROP counts it and its overflow bit is set.

3.6 Record stream
-----------------

Fail records leave on ``rec_data`` with ``rec_valid``. A record is taken at a
rising edge at which ``rec_valid`` and ``rec_ready`` are both 1. While
``rec_valid`` is 1 and the record is not taken, ``rec_data`` holds. When
``rec_valid`` is 0, ``rec_data`` is 0. Every record leaves exactly once, and
the records of one lane leave in the order of their codewords. Lanes with
records waiting are served round-robin, so the order between lanes is free.
``rec_ready`` may change in any cycle, also while ``rec_valid`` is 0.

The record format is given in the table below.

========= ======================================================
Bits      Field
========= ======================================================
[63:62]   lane
[61:56]   retry step of the page
[55:48]   codeword index *c* in the page, saturating at 255
[47:32]   page number: armed page starts since core reset or
          MBIST, from 0, wrapping at 16 bits
[31:16]   codeword error count *E*
[15:0]    codeword rise count *R* (*F* = *E* - *R*)
========= ======================================================

4 Registers
===========

4.1 Access
----------

Registers are reached over APB (APB4 with byte strobes). A transfer ends with
``apb_pready`` after some wait states, which cover the crossing into the core
clock and back. ``apb_prdata`` is valid in the cycle with ``apb_pready`` set
and is 0 otherwise. A transfer ends with ``apb_pslverr`` and no effect when it
addresses no register, writes a read-only register, or is refused as stated
below. An address whose two low bits are not 0 addresses no register. A read
of an unmapped address returns 0, and ``apb_prdata`` is 0 for every write.
Writes honour ``apb_pstrb`` for read-write registers, so a write with no
strobe set has no effect. A command register written without
``apb_pstrb[0]`` does nothing and ends without an error, except a CLEAR while
MBIST is busy, which ends with an error. Reserved bits read 0 and ignore
writes. Reads of write-only registers return 0. A transfer refused because the core is in
reset ends with at most two wait states.

4.2 Map
-------

The engine registers are listed in the table below. Offsets are byte
addresses.

======= ================ ==== ============ =============================================
Offset  Name             Type Reset        Fields
======= ================ ==== ============ =============================================
0x000   ID               RO   0xFAE0_0401  [31:16] 0xFAE0, [15:8] LANES, [7:0] revision 1
0x004   CW_LEN           RW   2304         [11:0] codeword length in beats; a value
                                           below 8 is stored as 8
0x008   ECC_LIMIT        RW   72           [15:0] ECC correction limit
0x00C   RETRY_BANK       RW   0            [0] retry histogram bank for new pages
0x010   CLEAR            WO                [0] column tally, [1] retry bank 0,
                                           [2] retry bank 1, [3] error histogram,
                                           [4] fail logs, [5] flip tallies and lane
                                           counters
0x014   STATUS           RO   0            [0] ready, 0 from a core reset or an MBIST
                                           start until the memory clear that follows
                                           has ended, [1] a clear is running (OR of
                                           [11:8]), [2] MBIST busy, [3] MBIST done,
                                           [4] MBIST failed, [11:8] clear of group 0 to 3
                                           running, also in the clear after a core
                                           reset until that macro's sweep ends (not in
                                           MBIST's zero pass)
0x018   MBIST_CTRL       WO                [0] start
0x01C   MBIST_FAIL       RO   0            [19:0] fail flag of macro *m*
0x020   MBIST_RESULT[m]  RO   0            at 0x020 + 4 * *m*, *m* = 0 to 19:
                                           [31] fail, [21:16] first failing bit,
                                           [10:0] first failing address
0x078   PAGE_LEN         RW   0            [14:0] page length in beats, or 0 for
                                           none. A value from 1 to 7 is stored as 8
                                           and one above 16,384 as 16,384
0x080   SRAM_ADDR        RW   0            [10:0] entry, [18:16] kind, [25:24] lane
0x084   SRAM_WDATA_LO    RW   0            write data [31:0]
0x088   SRAM_WDATA_HI    RW   0            write data [63:32]
0x08C   SRAM_CMD         WO                [0] read, [1] write
0x090   SRAM_RDATA_LO    RO   0            read data [31:0]
0x094   SRAM_RDATA_HI    RO   0            read data [63:32]
======= ================ ==== ============ =============================================

Macro *m* is 5 * lane + kind, with the kinds 0 column tally, 1 retry bank 0,
2 retry bank 1, 3 error histogram and 4 fail log.

Each lane has a block of registers at 0x100 * (lane + 1), listed below. All
are read-only and reset to 0.

========= ============== =================================================
Offset    Name           Fields
========= ============== =================================================
+0x00     CW_COUNT       codewords judged
+0x04     FAIL_COUNT     failing codewords
+0x08     CORR_COUNT     column-tally words corrected by updates
+0x0C     UNCORR_COUNT   uncorrectable column-tally words met by updates
+0x10     UNCORR_ADDR    [31] valid, [10:0] first uncorrectable group
+0x14     LOG_COUNT      [8:0] records in the fail log
+0x18     LOG_DROP       [31] overflow, [15:0] dropped records
+0x80     FLIP_TALLY[i]  at +0x80 + 4 * *i*: *i* = 0 to 15 RISE[i],
                         *i* = 16 to 31 FALL[i - 16]
========= ============== =================================================

4.3 Memory access
-----------------

A write of SRAM_CMD starts one access to the entry that SRAM_ADDR names, and
its APB transfer ends when the access has completed. Exactly one of the two
command bits must be set, or the transfer ends with an error and no effect.
It also ends so when
the lane, kind or entry does not exist, when it writes the fail log, or while
the lanes are held by the clear after a reset or by MBIST (Section 6).

The data words are listed below.

================= ========================================= ===============================
Kind              Read                                      Write
================= ========================================= ===============================
column tally      LO = corrected ``{fall, rise}``,          stores the code word of LO
                  HI[6:0] stored check bits, HI[16] one
                  bit corrected, HI[17] uncorrectable
                  (LO then holds the stored data bits)
retry bank        LO = rise, HI = fall                      ``{HI, LO}``
error histogram   LO = count, HI = 0                        LO
fail log          ``{HI, LO}`` = stored record              refused
================= ========================================= ===============================

Entry *i* of a fail log is the record written *i*-th (modulo 256) since the
last core reset, MBIST or CLEAR of the fail logs. A register read neither
corrects nor counts a column-tally word.

Register accesses to a macro take the lane's update pipeline, so each is
ordered with the updates of the same entry: an update that enters after a
register write adds to the written value. Which update a transfer falls
between is free, because APB is asynchronous to the stream.

5 Test Access Port
==================

The TAP follows the 1149.1 state machine on ``tck``, ``tap_tms``, ``tap_tdi``
and ``tap_tdo``. ``tap_tdo`` changes on the falling edge of ``tck`` and is 0
outside the Shift-IR and Shift-DR states. ``tap_rst_n`` puts the TAP into
Test-Logic-Reset at once, without ``tck``. In Test-Logic-Reset the instruction
is IDCODE. The instruction register is 4 bits long and captures 4'b0001.
The instruction and the MBIST start are updated on the falling edge of
``tck`` in Update-IR and Update-DR.

The instructions are listed in the table below. Every code not listed acts as
BYPASS.

============= ====== ======== =========================================================
Instruction   Code   DR bits  Data register
============= ====== ======== =========================================================
IDCODE        0001   32       0x1FAE_0001: version 1, part 0xFAE0, manufacturer field 0
MBIST_CTRL    1000   1        captures MBIST busy; Update-DR with bit 0 set starts MBIST
MBIST_STATUS  1001   363      captures the MBIST results (layout below)
BYPASS        1111   1        captures 0
============= ====== ======== =========================================================

Data registers shift least significant bit first. The MBIST_STATUS register
holds bit 0 busy, bit 1 done and bit 2 failed, then for each macro *m* from 0
to 19 eighteen bits from bit 3 + 18 * *m*: the fail flag, the first failing
address (11 bits) and the first failing bit (6 bits), each field least
significant bit first. While MBIST is busy the result fields capture as 0.
From the assertion of ``core_rst_n`` until the next MBIST start, a capture
shows either the results from before the reset or busy 0, done 0 and every
result field 0. From an MBIST start, over APB or from the TAP, until that run
ends, a capture shows either the results from before the start or busy 1,
done 0 and every result field 0, whether ``tck`` ran or was stopped in
between. The TAP sees the end of a run two ``tck`` edges after it, so a
capture within those edges, or at the first edge after ``tck`` was stopped
across the end, still shows busy 1.

6 Resets, Clear and MBIST
=========================

6.1 Resets
----------

The three resets are active low. Each must be held for at least 40 ns, which
covers eight apb_clk cycles and the synchronizers of every domain that it
reaches. ``core_clk`` and ``apb_clk`` must run during ``core_rst_n`` and
``apb_rst_n``. ``tck`` may be stopped at any time.

The effect of each reset alone is given in the table below.

============ ==============================================================================
Reset        Effect
============ ==============================================================================
core_rst_n   Clears every core_clk register, the MBIST results included. The stream is
             ignored. Every valid output is 0 from the third core_clk edge after
             assertion, or the fourth when the assertion meets a sampling edge (from the
             first in ``test_mode``). From at most 3 apb_clk cycles after assertion until
             at most 3 apb_clk cycles after release, APB transfers end at once with an
             error and no effect. A transfer in progress at assertion ends so too,
             unless its response is already crossing back. It then completes normally,
             without an error, within those 3 cycles, and the reset clears what it
             wrote. After release the memory clear runs (Section 6.2).
apb_rst_n    Clears the APB bridge. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
             0. A transfer in progress is abandoned, and a write abandoned so takes
             effect wholly or not at all (which is free). The lanes and the TAP are not
             affected, and the first transfer after release completes normally.
tap_rst_n    Puts the TAP into Test-Logic-Reset. MBIST does not start, and the lanes and
             APB are not affected.
============ ==============================================================================

In ``test_mode`` the resets act on the core and APB registers directly
(scan controls them), and the TAP is held in Test-Logic-Reset.

From release 1.2, each SRAM wrapper's read-data register takes the
test-mode bypass word of the specification (Section 6.1) in place of the
macro's read data while ``test_mode`` is 1. The memories are written as
before, but every read in test mode (the update loops, the fail log drain and
``SRAM_RDATA_LO`` and ``SRAM_RDATA_HI``) returns that word, so tallies,
histograms and records are not valid in test mode. With ``test_mode`` at 0
nothing differs from release 1.1.

6.2 Memory clear
----------------

After a core reset and at the end of MBIST, every entry of every macro is
written with zero while the lanes are held. This takes 2,048 cycles.
STATUS.ready is then set, and the lanes arm at the next page start. After a
core reset, the first page start that can arm the lanes is one captured at
the 2,051st core_clk edge after ``core_rst_n`` rises, or at the 2,052nd when
the release meets the synchronizer's sampling edge. A CLEAR of groups 0 to 3
written before STATUS.ready is set extends this clear until its own clears
have ended.

A write of CLEAR clears the groups whose bits are set. For groups 0 to 3 the
clear writes zero to every entry of that macro in every lane, through the
lanes' update pipelines, while the stream goes on. It writes one entry in
each cycle in which no update waits for the unit's macro, 2,048 entries for
the column tally and 256 for each other group. The two retry banks share one
pipeline, and bank 0 takes it while both are being cleared. Each entry ends
with the updates that entered the pipeline after its own clear write. Group 4 empties
every fail log at once: records that have reached the record stream's output
stage (the record on ``rec_data`` and one behind it) still leave, and the rest
are discarded. Group 5 zeroes the flip tallies and every lane counter
(CW_COUNT, FAIL_COUNT, CORR_COUNT, UNCORR_COUNT, UNCORR_ADDR and LOG_DROP) at
once.
A request for a group that is already being cleared is ignored. Writes of
CLEAR while MBIST is busy end with an error and no effect.

The macro ports have a fixed priority: an update or a log write first, then a
log drain read, then a clear write, then a register access.

6.3 MBIST
---------

MBIST starts on a write of MBIST_CTRL bit 0 or on the TAP's Update-DR of
MBIST_CTRL with bit 0 set, unless MBIST is busy, in which case the request is
ignored. A start holds the lanes: beats are ignored, ``fail_valid``,
``verdict_valid`` and ``rec_valid`` drop to 0 (the record on ``rec_data`` is
dropped), the fail logs are emptied, updates in flight are discarded, and an
SRAM register access in progress ends with an error and no effect. A start
from APB holds the lanes before its MBIST_CTRL transfer ends. SRAM
accesses during MBIST are refused. Every other register stays accessible.

MBIST runs March C- on all 20 macros in parallel, each over its own depth:

::

    up-or-down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
    up-or-down (r0)

The "0" data of address *a* has bit *b* equal to *a*\ [0] XOR *b*\ [0], and
"1" is its complement, so every read follows a read of the opposite value.
The march takes 10 operations per word (20,480 cycles for 2,048 words); the
memory clear follows, and MBIST is done after about 22,600 cycles in all
(limit 30,000). STATUS and the TAP then show done, the fail flags and, for
each failing macro, the address and lowest failing bit of its first failing
read. The results hold until the next start or a core reset. The lanes arm at
the next page start after MBIST is done. STATUS.done is 0 while MBIST is busy,
and the result fields of a passing macro are 0. An MBIST start during the
memory clear after a reset ends that clear, and MBIST's own zero pass stands
in for it. The TAP's start takes effect
at the falling edge of ``tck`` in Update-DR, and ``tck`` may be stopped after
that edge. A TAP start during a core reset may be lost.

6.4 Order of requests on one resource
-------------------------------------

Where two requests meet, the outcome is given in the table below.

======================================== =================================================
Requests                                 Outcome
======================================== =================================================
update and register write, one entry     ordered by entry into the update pipeline,
                                         neither lost (which comes first is free)
update and clear write, one entry        ordered likewise; updates after the clear write
                                         count from zero
register write of RETRY_BANK, CW_LEN,    used from the next page start; the last codeword
PAGE_LEN or ECC_LIMIT during a page      of a page (also one ended by the next page
                                         start) uses its own page's values
log write and drain read, one lane       write first; records leave in log order
MBIST start from APB and TAP together    one MBIST runs, the other request is ignored
MBIST start and SRAM register access     the access ends with an error and no effect
clear request and MBIST                  the clear request ends with an error
======================================== =================================================

7 Two-Lane Derivative
=====================

The two-lane derivative (release 1.5) is the same engine with ``LANES`` = 2
and its own IDCODE part number. Every rule of Sections 1 to 6 holds for it
with the figures below, and every figure not listed is the four-lane one.
Lane 0 owns the low half of each per-lane bus, as in the four-lane block.
The layout figures are those of the final layouts of run 17, release 1.4
for four lanes and release 1.5 for two.

================================= ====================== ======================
Item                              Four lanes             Two lanes
================================= ====================== ======================
site_data, fail_rise, fail_fall,  64 bits                32 bits
verdict_errors
verdict_fail                      4 bits                 2 bits
ID (0x000)                        0xFAE0_0401            0xFAE0_0201
IDCODE                            0x1FAE_0001, part      0x1FAE_2001, part
                                  0xFAE0                 0xFAE2
macros, *m* = 5 * lane + kind     20, *m* = 0 to 19      10, *m* = 0 to 9
MBIST_FAIL (0x01C)                [19:0]                 [9:0]
MBIST_RESULT[m]                   0x020 to 0x06C         0x020 to 0x044
lane register blocks              0x100, 0x200, 0x300,   0x100, 0x200
                                  0x400
SRAM_ADDR lane field [25:24]      0 to 3                 0 and 1
MBIST_STATUS length               363 bits               183 bits
record lane field [63:62]         0 to 3                 0 and 1 ([63] is 0)
MBIST run (bench, core cycles)    22,621                 22,621
signal pins                       548                    418
outline (die)                     342.36 x 178.20 um     177.66 x 180.36 um
power on the workload (TT)        85.77 mW, 32.9 nJ per  43.44 mW, 33.3 nJ per
                                  codeword and lane      codeword and lane
power per lane on the workload    about 21 mW            about 22 mW
================================= ====================== ======================

The power figures rest on the typical-only SRAM views and are estimates.
The MBIST run is the locked testbench's figure at 0.666 ns.

An APB transfer to a register that the two-lane block lacks (MBIST_RESULT of
macro 10 to 19, the lane blocks at 0x300 and 0x400) addresses no register,
so it ends with ``apb_pslverr`` and no effect. A memory access with lane 2 or
3 in SRAM_ADDR is refused likewise (Section 4.3), and nothing is written.
The fields of SRAM_ADDR keep their width, so a read of SRAM_ADDR returns the
lane field as written. STATUS keeps its four clear-group bits, which stand
for the macro groups of every lane together.
