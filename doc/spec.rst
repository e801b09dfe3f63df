.. ============================================================================
.. spec.rst: FAE block specification
.. ============================================================================

==============================================================
FAE: Four-Site NAND Compare and Fail-Analysis Engine
==============================================================

1 Design
========

The engine compares the read data of four NAND sites with one expected stream
and keeps the fail analysis of each site. Each site is x8 NAND at 3.0 GT/s,
which the adjacent PHY deserializes to 16 bits, so the core runs at 1.5 GHz
and takes one 16-bit beat per site in every cycle. A tester channel ASIC holds
eight engines. A 1.6 GHz grade for sites at 3.2 GT/s is given in Section 11,
and a two-lane derivative for engines that serve two sites in Section 13.

The block is one flat ASAP7 layout named ``fae``. Every register runs on
``core_clk`` except the APB bridge (``apb_clk``) and the TAP (``tck``). Each
site is served by one lane. The number of lanes is ``LANES`` in ``fae_pkg``,
set to 4 by the first synthesis (Section 7.1).

For each lane the engine produces:

- rise and fall fail masks of every beat, sent east 4 cycles after the beat;
- a verdict for each codeword (error count against the ECC correction limit),
  sent east 6 cycles after the codeword's last beat, which for a page's
  partial last codeword needs the page length;
- 32-bit flip tallies per bit position and edge, in flops;
- a column tally with two 16-bit counts per 16-byte column group, SEC-DED
  protected, for pages up to 32 KB;
- a read-retry histogram in two ping-ponged banks, with flip counts per
  offset step and codeword;
- an error-count histogram;
- a fail log of failing codewords, drained east as a 64-bit record stream.

Ports, registers, record formats and the exact behaviour at the ports are
given in the FAE Interface Specification, which is the reference for
verification.

2 Clocks and Modes
==================

The clocks are listed in the table below. All three are mutually asynchronous
in the functional, capture and MBIST modes. The 1.6 GHz grade differs only in
the ``core_clk`` period.

========== ========== ========= ==========================================
Clock      Port       Period    Domain
========== ========== ========= ==========================================
core_clk   core_clk   0.666 ns  lanes, MBIST, registers, record stream
core_clk   core_clk   0.625 ns  the same in the 1.6 GHz grade (Section 11)
apb_clk    apb_clk    5.0 ns    APB bridge
tck        tck        20.0 ns   TAP controller and its data registers
========== ========== ========= ==========================================

The four timing modes are listed below.

========= ========= ========== ============================================
Mode      test_mode scan_en    Clocks
========= ========= ========== ============================================
func      0         0          functional periods
shift     1         1          every clock port at 10 ns from the tester
capture   1         0          functional periods (at-speed capture)
mbist     0         0          functional periods, MBIST owns the macros
========= ========= ========== ============================================

Setup uncertainty is 20 ps and hold uncertainty 8 ps for every clock in every
mode. Setup and hold are signed off at SS (0.63 V, 100 C), hold also at FF,
and power at TT. Cells and nets carry 5% OCV, and the typical-only SRAM views
10%. The TAP port budgets bind in func, capture and mbist only, because the
tester does not strobe TDO during scan shift.

Crossings between the clocks are toggle handshakes through two-stage
synchronizers, with the data held stable and qualified by the synchronized
toggle. Every crossing path carries a maximum-delay bound instead of a clock
group, so the layout keeps it short.

3 Resets
========

The resets ``core_rst_n``, ``apb_rst_n`` and ``tap_rst_n`` are active low.
``core_rst_n`` and ``apb_rst_n`` are asserted and released through a
two-stage synchronizer in their own domain, and the registers behind them use
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. In
``test_mode`` the synchronizer outputs are taken from the reset ports
directly, so that scan controls every reset. The TAP follows 1149.1: its
state, instruction and update registers are cleared asynchronously by
``tap_rst_n``, without ``tck``, and are held in reset in ``test_mode``. The
instruction register and the MBIST start toggle update on the falling edge of
``tck`` in Update-IR and Update-DR, so an MBIST start needs no further
``tck`` edge.

Each handshake between two domains is reset from both sides. Each end takes
the other domain's reset through its own synchronizer, and a receiver loads
its edge detector from its synchronizer during reset, so that no release
shows a false edge. The TAP's MBIST start toggle reaches the core through two
more flops than the synchronized TAP reset, so that a toggle cleared by
``tap_rst_n`` is always masked. The TAP's view of the MBIST status is hidden
asynchronously by ``core_rst_n``, and its view of busy is set asynchronously
by the core's busy, each released through a synchronizer on ``tck``. The
results change only while MBIST is busy and two core cycles after a core
reset, so either view rises before they change, whether ``tck`` runs or not.
A capture takes each view in one flop, and the next ``tck`` edge clears done
and the results from those settled flops, so MBIST_STATUS captures either
the word from before a start or core reset or the one after it.

The minimum length of every reset is 40 ns. It is derived from the slowest
chain that a reset must clear, the APB bridge's view of a core reset:

============================================================== ==========
Step                                                           Time
============================================================== ==========
core reset seen by the bridge (two apb_clk stages plus phase)  15 ns
bridge request toggle cleared and resynchronized to core_clk   5 ns
margin for the release through both synchronizers              20 ns
minimum core_rst_n                                             40 ns
============================================================== ==========

The same 40 ns (eight apb_clk cycles, 60 core_clk cycles) covers
``apb_rst_n`` and the core's view of ``tap_rst_n``. A reset of one domain
alone has the effects given in the FAE Interface Specification, Section 6.1.

4 Pipeline
==========

Latency is counted from the edge that captures a beat at the west ports to
the edge at which an outside register captures its result at the east ports.
The latency-bound paths are pipelined as below.

===== ========================================== =================================
Edge  Fail masks                                 Verdict (last beat)
===== ========================================== =================================
0     input registers at the west edge           same
1     rise and fall masks and popcount per lane  same
2     transit register (mid-width)               codeword error count final
3     output register at the east edge           verdict registered
4     captured outside: latency 4, limit 5       transit register
5                                                output register at the east edge
6                                                captured outside: latency 6, limit 7
===== ========================================== =================================

Every tally and histogram update is a read-modify-write on a single-port
macro: read, macro output register, decode (column tally only), accumulate,
encode and write. An update that meets an address still in flight takes the
newest value from the accumulate register and the write-stage registers, so
the loop through the accumulate register is one cycle. Accumulation within a
codeword or column group is kept in flops, so a macro sees at most one update
per 8 beats (column tally) or per codeword (histograms and log). Register
accesses and commanded clears are operations of the same pipeline.

The codeword length, page length, ECC limit, retry step, bank select and
seed are shadowed at each page start. With a page length given, the codeword
in progress ends at the page's last beat, and the beats after it are not
accepted until the next page start. The codeword-end event carries the ECC
limit, step, codeword index, bank and page number down the pipeline, so that
a codeword ended by the next page start is judged and filed with its own
page's values.

5 Units
=======

The RTL has one module per file. The units are listed below.

===================== =========== ====================================================
Unit                  Instances   Function
===================== =========== ====================================================
fae_column_tally      1 per lane  2048x39 column tally update pipeline with SEC-DED
fae_retry_hist        1 per lane  two 256x64 retry banks, ping-ponged at page starts
fae_error_hist        1 per lane  256x32 error-count histogram
fae_fail_log          1 per lane  256x64 fail record FIFO
fae_flip_tally        1 per lane  32 flip tallies of 32 bits in flops
fae_compare           1 per lane  masks, popcount, page and codeword ends, verdict
fae_mem_clear         1 per lane  zeroes the lane's macros after a core reset
fae_lane              1 per lane  one site's lane
fae_randomizer        1           LFSR reloaded at page start, expected word
fae_record_arbiter    1           round-robin merge of the fail logs
fae_mbist             1           March C- on all macros, results per macro
fae_regs              1           control and status registers, memory access
fae_apb_bridge        1           APB slave and toggle handshake into core_clk
fae_tap               1           1149.1 TAP, IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS
fae_sram_*            20          macro wrappers with MBIST input registers and mux
fae_clock_gate        many        ICG wrapper, test enable on scan_en
fae_sync              many        synchronizer wrapper
fae_reset_sync        2           reset synchronizer with test bypass
===================== =========== ====================================================

6 Memories
==========

The 20 macros are the kit's fakeram views. Their Liberty is typical only, so
every SRAM timing and power figure is an estimate. The Liberty gives 218 ps
clock to output and 50 ps setup and hold on every input. The kit's Verilog
model ORs each write into the old word, so the project keeps its own
behavioural model of each macro, which the testbench can also load with
stuck-at, stuck-open and bridging faults. The macros power up with unknown
contents and are cleared after every core reset.

============================ ============== ======== ===== ========== ===========
Macro                        Size (um)      Per lane Total Area (um2) IR power
============================ ============== ======== ===== ========== ===========
fakeram7_2048x39             20.33 x 166.60 1        4     13,548     3.5 mW each
fakeram_256x64               16.72 x 42.00  3        12    8,427      1.8 mW each
fakeram7_256x32              8.36 x 42.00   1        4     1,404      1.2 mW each
============================ ============== ======== ===== ========== ===========

6.1 Test-Mode Bypass
--------------------

Release 1.2 adds a bypass of the macros' read data for stuck-at test. Each
SRAM wrapper registers its macro's read data in a read-data register as wide
as the macro word (``rdata``). With ``test_mode`` at 1 that register captures,
in place of the read data, a word formed from the macro's inputs as the macro
sees them, after the MBIST multiplexers. With ``test_mode`` at 0 (func and
mbist modes) it captures the read data as in release 1.1. The macro is written
and read as before in either mode, and the block gains no port, flop or clock.

The bypass word is the write data with the chip enable, the write enable and
the address folded into its low bits, as the table below gives. A is the
number of address bits.

========== ============================ =====================================
Bits       Bypass word                  Wrappers
========== ============================ =====================================
0          ``wd_in[0] ^ ce_in``         all
1          ``wd_in[1] ^ we_in``         all
2 to A+1   ``wd_in[k] ^ addr_in[k-2]``  A = 11 (2048x39), A = 8 (256x64, 256x32)
A+2 and up ``wd_in[k]``                 all
========== ============================ =====================================

Every input of a macro thus reaches exactly one bit of its read-data
register, where the scan chains observe it. In the layout the bypass takes
each input ahead of the hold buffers that layout places before the macro
pins, so those buffers are observed at the macro pins alone. The reason is the coverage of
release 1.1: 13,948 detectable stuck-at faults (4.5 points of test coverage)
lay in logic whose only observation was a macro input, or in the read-data
registers, which capture the macros' unknown read data (FAE Production Test
Notes, Section 2.6.4).

7 Floorplan
===========

7.1 Size
--------

The planned size is about 78,000 cells. ``LANES`` is set from the first
synthesis to come nearest to it without passing what sign-off can take in one
level (about 110,000 cells). The first synthesis gave 72,724 cells with
``LANES`` = 4 (run 01).

The outline is derived from the cell area of the scan netlist at 62%
utilization, counting the macros and the tap cells as sign-off does:

================================================== ===========
Item                                               um2
================================================== ===========
cells after synthesis (run 01)                     10,282
scan flops in place of plain ones (18,876 x 0.073) 1,376
clock tree, repair and hold buffers (15%)          1,749
tap and end cells                                  236
SRAM macros                                        23,379
total placed area                                  37,022
core at 62%                                        59,713
================================================== ===========

The core is 340 x 176 um (1.93:1), 176 um high for the four lane bands of
Section 7.2. The RTL was frozen at commit 588734a, and the outline with it.
A later RTL change needs a reason from a report, a review or a failing test.

7.2 Macro columns
-----------------

The kit's macros have their pins on the west edge of their own outline, on
M4, each a 24 nm square, and an obstruction on M1 to M4 over the whole
outline. A pin can therefore be reached only along its M4 track from the side
it faces. Turned by 90 degrees, the pin edge would face north or south, where
the M4 track runs along the edge and a via from M5 lands on the obstruction
(one short at each of the 2,336 macro signal pins, seen in layout). Every
macro therefore keeps its own orientation, R0 with the pins facing west or
MY with the pins facing east, and stands north to south.

The lanes lie in four bands of 44 um from north (lane 0) to south (lane 3).
The 42 um macros of the four lanes stack in four columns, one macro of each
lane in its own band, so that a lane's logic meets its own retry banks, error
histogram and fail log at its own height. The 2048x39 macros (166.6 um) span
all four bands, two at the west and two at the east. Columns stand in pairs
back to back, so that each pair shows its pins on both outer sides and every
pin faces a logic channel. The columns from west to east are listed below.

======= ======================== ======== ============== =========================
Channel Column                   Width    Orientation    Pins face
======= ======================== ======== ============== =========================
west    lane 0 2048x39           20.33    R0             west channel
        lane 1 2048x39           20.33    MY             channel 1
1       error histogram          8.36     R0             channel 1
        retry bank 0             16.72    MY             channel 2
2       retry bank 1             16.72    R0             channel 2
        fail log                 16.72    MY             channel 3
3       lane 2 2048x39           20.33    R0             channel 3
        lane 3 2048x39           20.33    MY             east channel
east
======= ======================== ======== ============== =========================

Both retry banks face channel 2, so that the bank select and the accumulate
register of the retry histogram's one-cycle loop reach either bank without
crossing a column.

The macros take 139.8 um of the width. The core is 176 um high (four bands
of 44 um, which hold a 42 um macro each with its halo) and 340 um wide
(Section 7.1), and the five logic channels share the other 200 um. Wires
cross the columns west to east on M6 and north to south on M5 and M7, since
the macros block M1 to M4.

The core is 340.20 x 176.04 um (6,300 sites by 652 rows, four bands of 163
rows), inside a die of 342.36 x 178.20 um. The five channels take equal
shares of about 40 um, with a 2.16 um keep-out in front of every pin edge.
The two macros of a pair stand 72 nm apart, because the router treats their
M4 obstructions as wide metal. Each 2048x39 sits on the south core edge, and
each 42 um macro is centred in its band. A placement blockage covers each
pair over the whole core height, which also takes the 9.4 um strip above
each 2048x39 and the gaps between stacked macros. Rows are cut only there, so
that the channel rows run from edge to edge and the rows span the whole core.

West pins (site data) and east pins (fail masks and verdicts) lie along the
whole edge, each lane's bits at its own band, and the shared pins
(``exp_*``, the valids and the record stream) take the middle 20 um of their
edge. The TAP and the APB write inputs (``apb_paddr``, ``apb_pwdata``,
``apb_pstrb``) lie over channel 1, west of the error histogram pair, where
their first registers are placed. The APB handshake and read data, clocks,
resets and test controls lie over the centre channel. A north pin placed
over the other channel would send its wire along the die edge over the
pair, where the rows end. Each scan port lies over
the outer channel nearest its chain. Macros carry a routing halo on their
pin side. The strip left above each 2048x39 and between stacked macros gets a
placement blockage.

8 Power and Routing
===================

Signals use M1 to M7, and M8 and M9 are chip power. The grid has M1 and M2
rails, M5 and M6 straps, and M7, M8 and M9 straps up to the bumps. The bumps
form one array at a 50 um pitch that serves both rails in a checkerboard, so
each rail has every other bump and its nearest bumps stand about 70 um
apart. M8 and M9 straps are therefore packed at the wide-metal spacing
(1.6 um wide, 1.0 um apart, a 5.2 um pitch per pair) to carry the current
between them. The chip sets the offset of the array, so the drop is judged
with the bump map at its worst offset. The array is placed with the densest
macro pair (error histogram and retry bank 0, 12 mW in a 25 um stripe)
midway between two bump columns, and four offsets are judged: through
(159.5, 76.6) um and 25 um north of it, each with either rail at the origin.
The worst, with VSS at (159.5, 76.6) um, is the sign-off's bump map
(``signoff/fae_bumps.toml``, generated by ``make bump-sources``). 14 bumps
of each rail then lie over the core. Each bump feeds the M9 straps under its
16 um pad at points 4 um apart. The macros' M4 supply stripes run west to
east and join the grid through M5 straps laid across every column at a
3.84 um pitch per rail, which the core M6 straps cross.

The heaviest load is all lanes at full rate with half the bits failing,
unless parallel MBIST draws more; both are measured. The limit of 3% static
drop per rail at 1.25 times that load is 2.4% at the load itself, because
static drop is linear in current. Macros and logic together come to roughly
2 W/mm2, so the grid above M6 is sized for the drop.

9 Test
======

Full scan uses the ASAP7 scan flop in 32 chains, balanced within one flop and
stitched in placement order after global placement. The TAP's asynchronously
reset flops are the only registers left out, because their reset must act
without a clock and the TAP is tested by its own instruction patterns. A
lockup latch is placed wherever a chain changes clock or edge. Clock gates
are ICG cells with their test enable on ``scan_en``. Scan shift runs at
100 MHz.

Stuck-at patterns are generated for the final netlist with the macros as
black boxes. Every capture pulses the three clocks from one tester clock, so
the flops that capture from another clock are masked rather than timed. In
release 1.1 the macros limited the stuck-at coverage, because their read
data fed registers directly and their inputs were observed nowhere else.
Release 1.2 adds the test-mode bypass of Section 6.1, by which every macro
input reaches a scan flop in capture. The FAE Production Test Notes,
Section 2.6, give the patterns and their coverage.

MBIST runs March C- on all 20 macros in parallel, at core speed. The
background alternates between neighbouring bits and with address bit 0, so
that every read follows a read of the opposite value. This catches stuck-open
cells and bridges between neighbouring bits and words, as well as stuck-at
faults, the fault classes of "Built-In Self-Test and Recovery Procedures for
Molecular Electronics-Based Nanofabrics", Section I.B. The per-macro result
(pass or fail, first failing address and bit) follows the defect map of its
Section V. The march takes 20,480 cycles on the 2048-word macros and the
closing clear 2,048 more, about 22,600 in all (limit 30,000). Results are read
from the TAP (MBIST_STATUS) and from APB.

10 Timing Budget
================

The core_clk period is 666 ps. The budget of one register-to-register cycle
at the slow corner is derived below.

============================================ =========
Item                                         ps
============================================ =========
period                                       666
setup uncertainty                            -20
5% late derate on a full path (approx.)      -33
available for clock to output, logic, setup  613
macro read (218 ps with 10% derate)          240
============================================ =========

A macro read leaves too little for logic, so every macro output is registered
before any logic. Input ports drive a register directly (the 240 ps input
budget leaves about 370 ps for the port buffer and wire), and every east
output leaves a register placed at the edge (330 ps). The SEC-DED decode has a
stage of its own ahead of the saturating add. The macros' clock pins hang on
the register tree rather than on a separate macro tree, because their 50 ps
input hold would otherwise call for thousands of hold buffers. core_clk
enters on the north edge, and its tree starts from a root buffer in the
middle of the core, so that the tree reaches every band in the same number
of levels.

11 Speed Grade 1.6 GHz
======================

The 1.6 GHz grade serves sites of x8 NAND at 3.2 GT/s, so ``core_clk`` runs at
0.625 ns. It is a drop-in for the 1.5 GHz block of release 1.2, with the same
function, ports, pin positions and pin order, and the same outline (die
342.36 x 178.20 um). Its figures are listed in the table below. All but the
``core_clk`` period, the reset length counted in its cycles and the SRAM
power for IR are those of the 1.5 GHz block.

======================== ===================================================
Item                     1.6 GHz grade
======================== ===================================================
core_clk                 0.625 ns
apb_clk, tck             5.0 ns, 20.0 ns, asynchronous to ``core_clk``
port budgets             240 ps west, 330 ps east, 2.0 ns APB, 8 ns TAP
modes                    func, shift, capture and mbist, as in Section 2
corners, uncertainty     as in Section 2 (20 ps setup, 8 ps hold)
fail mask latency        4 cycles (limit 5)
verdict latency          6 cycles (limit 7)
throughput               one codeword of 2,304 beats every 2,304 cycles
MBIST                    at core speed, under 30,000 cycles
minimum reset            40 ns (64 ``core_clk`` cycles)
SRAM power for IR        3.74, 1.92 and 1.28 mW per 2048x39, 256x64, 256x32
======================== ===================================================

The port budgets are kept in absolute time. The SRAM powers are the 1.5 GHz
figures scaled by the clock ratio, because a macro's power is mostly per
access.

11.1 RTL Changes
----------------

The grade's RTL is release 1.2's RTL, test-mode bypass included, with a
second patch (``rtl/1g6/speed.patch``) applied to a copy of it by the build.
The changes are kept in a patch so that ``rtl/`` and the 1.5 GHz synthesis
stay unchanged, and the synthesized netlists of releases 1.1 and 1.2 rebuild
byte-identical. No change moves a cycle at the ports. The latencies, the
register map and the behaviour of every port are those of release 1.2, and no
define tells the grades apart, in the RTL or in the reference model. Each
added register is a copy of a release 1.2 register, or takes a decode or a
compare of release 1.2's registers one cycle early, so it holds the value
that release 1.2 forms in every cycle.

A path keeps its delay and its derate at the shorter period, so every setup
slack and every crossing bound tied to the period is 41 ps lower than at
0.666 ns. Release 1.2's RTL placed at 0.625 ns (run 10a) reached the clock
tree with a worst setup slack of -51.4 ps and about 110 failing endpoints.
The changes are listed below with the path group that called for each, its
worst slack in run 10a and its worst slack at the clock tree with the final
patch (run 10r3, worst setup +3.5 ps). Slacks are in ps and are the flow's
own figures at SS.

.. list-table::
   :header-rows: 1

   * - Units
     - Change
     - Path group at 0.625 ns
     - Run 10a
     - Run 10r3
   * - ``fae_compare``, ``fae_lane``, ``fae``
     - each lane registers its own copy of the expected stream (valid, page
       start, data, ``exp_seed[31:16]``) and of the randomizer's next word
       (``state_high_next``), and forms the expected word beside its compare
     - ``page_start_q`` and ``beat_valid`` to the beat rise, fall and error
       counts
     - -52.2
     - +19.8
   * - ``fae_randomizer``, ``fae_pkg``
     - LFSR step written as one balanced parity per state bit, with the page
       select after the step and the zero seed ORed in after it, in place of a
       chain of 10 XORs, and ``data_q`` and the broadcast expected word are
       removed
     - ``beat_valid``, ``seed_q`` to ``state_q``
     - -44.1, -17.4
     - +38.6
   * - ``fae_column_tally``
     - the SEC-DED encoder takes its own copy of the write data
       (``w_code_data_q``)
     - ``w_data_q`` to ``wd_in``
     - -38.9
     - +13.4
   * - ``fae_column_tally``, ``fae_retry_hist``
     - a register copy of the write-due state (``write_due_q``) drives the
       issue logic and the macro pins
     - ``w_writes_q``, ``w_valid_q`` to ``addr_in``
     - -25.0, -27.5
     - +37.5
   * - ``fae_retry_hist``
     - the empty flag of the update queue is a register (``queue_empty_q``)
       set from the next count
     - ``queue_count_q`` to ``ce_in``, ``queue_head`` to ``addr_in``
     - -14.5, -6.1
     - +0.6, +17.1
   * - ``fae_retry_hist``, ``fae_error_hist``, ``fae_column_tally``,
       ``fae_pkg``
     - an update adds a narrow count, so the accumulate stage takes a narrow
       saturating add whose top half only increments (``a_reads_q`` selects
       it), and the error histogram a saturating increment
     - retry and error histogram ``w_data_q``
     - -29.5, -18.0
     - +5.7, +30.9
   * - ``fae_column_tally``
     - the forwarding address compares are made one stage earlier into
       registers (``d_match_a_q``, ``d_match_w_q``, ``d_match_p1_q``)
     - ``d_addr_q`` to ``a_select_read_q``
     - -8.5
     - +141.6
   * - ``fae_record_arbiter``
     - ``rec_ready`` is the last select of the next ``rec_valid``,
       ``rec_data``, prefetch valid and prefetch record
     - ``rec_ready`` to ``rec_data``, ``rec_valid``
     - -20.0, -6.1
     - +6.6, +17.2
   * - ``fae_fail_log``
     - a flag of its own for a non-empty log (``stored_any_q``) enables the
       drain, and a copy of the full flag (``write_full_q``) drives the 64
       write-data gates
     - ``stored_q`` to ``addr_in``, to ``rdata`` through the bypass (capture)
     - -0.5, -8.3
     - +6.2, met
   * - ``fae_regs``
     - one-hot read selects of the global words, decoded from the request
       beside ``word_q``
     - ``word_q``, ``sram_rdata_q`` to ``global_data_q``
     - -25.4, -10.8
     - +22.4, +30.1
   * - ``fae_lane``, ``fae_flip_tally``
     - one-hot flip-tally select (``flip_select_q``) in place of the 5-bit
       index, which drove a mux of 512 bits
     - ``read_index_q`` to ``read_data``
     - -20.5
     - +23.9
   * - ``fae_mbist``, ``fae_lane``, ``fae_retry_hist``, ``fae``
     - one copy of ``mbist_active_q`` per macro (``macro_active[19:0]``) and
       one copy of the March polarity per 16-bit compare group
     - ``mbist_active_q`` to ``wd_in``, ``addr_in``, ``invert_q`` to
       ``index_q``
     - -1.6, -3.7, -2.9
     - +10.1, +6.2, +26.0

The loops of the column tally, the retry histogram and the error histogram
into their macro input pins are closed in logic, by local copies of
high-fanout selects such as ``mbist_active_q`` and the write-due state, and
not by a later macro clock. A later macro clock would add as much to the
macros' 50 ps input hold, and the hold buffers would sit between the bypass
taps and the macro pins, where stuck-at faults are not observed. The macro
clock pins stay on the register tree (Section 10).

Two internal interfaces change. The randomizer sends the top half of its
next state (``state_high_next``) in place of ``beat_valid``,
``beat_page_start`` and ``beat_expected``, and keeps its own port registers
for the LFSR alone. The MBIST controller's ``mbist_active`` output becomes
``macro_active[19:0]``, one bit per macro, of which each lane takes its five.

11.2 Layout
-----------

The grade is placed and routed anew in release 1.2's outline, with release
1.2's pins. The TAP data register's path to ``scan_out`` (-47.5 ps in run 10a,
against the crossing bound of one ``core_clk`` period) is closed in the
layout and not in the RTL. Every scan chain starts and ends on ``core_clk``
flops, and the TAP and APB flops of a chain lie between its two halves.

The flip tallies get no placement region. Inclusive regions for them broke
global placement (worst setup -408 ps at placement in runs 10c and 10e), and
with the one-hot select each lane's flip tallies are placed in the lane's own
band without one (run 10h).

12 Low-Power Block at 1.5 GHz
=============================

The low-power block is the 1.5 GHz block of release 1.2 with clock gates at
the units that idle, laid out anew. It is a drop-in for release 1.2, with the
same function, ports, pin positions and pin order, outline, port budgets,
clocks, modes, corners, uncertainties and cycle targets, test-mode bypass
included. Every figure of Sections 1 to 10 holds for it. Its sign-off
configuration is ``fae_lp``, with the 1.5 GHz limits. Its power target is
151.3 mW on the functional workload, 10% under release 1.2's 168.13 mW, by
the sign-off power check: the final netlist with extracted parasitics, the
workload run of the testbench at 0.666 ns, the functional mode at the typical
corner, and the SRAM powers of the limits.

12.1 Where Release 1.2's Power Goes
-----------------------------------

The power check's figures for release 1.2's final layout are listed below
(run 12, in mW). The check adds the SRAM powers of the limits (3.5, 1.8 and
1.2 mW per 2048x39, 256x64 and 256x32, 40.4 mW in all) to what Liberty gives
each macro. The macros' Liberty views charge 1.345 pJ at each edge of their
clock pin, whether the macro is enabled or not, which is 4.04 mW a macro at
1.5 GHz and 83.4 mW for the twenty. Standard cells and the clock tree draw
the other 44.4 mW.

============================== ========== ==============
Class                          Workload   Parallel MBIST
============================== ========== ==============
Macros, Liberty clock energy   83.39      83.63
Macros, SRAM power of limits   40.40      40.40
Registers                      27.21      26.94
Clock tree and clock gates     14.78      14.03
Combinational logic            2.36       3.62
Total                          168.13     168.62
============================== ========== ==============

In the workload each lane's column tally reads and writes its 2048x39 on most
beats, while the retry histogram, the error histogram and the fail log take
a few operations per codeword of 2,304 beats. Sixteen of the twenty macros
therefore clock 66.7 mW of energy while idle, and the registers of the same
units and of the MBIST controller (8,406 of the 18,878) load nothing in
most cycles.
The per-unit table of run 12 is generated by ``scripts/power_table.py``.

12.2 Clock Gates
----------------

Each unit that idles in the workload is clocked through one
``fae_clock_gate``, whose enable is listed below. The thirteen gates clock
8,478 of the 19,406 registers of the synthesized netlist and 16 of the 20
macros. A histogram's or the fail
log's gate also clocks its SRAM wrappers and macros, so a macro's clock pin
and every register that launches into it hang on one gated clock. The
unshared clock path at a macro pin is then the branch below that gate, as in
release 1.2, and the macro pins keep their hold margin without new repair
cells. The column tally, whose macro is read and written on most beats, the
compare, the flip tallies and the control units are not gated beyond
release 1.2.

===================== ======================= ===============================================
Gate                  Clocks                  Enable
===================== ======================= ===============================================
retry histogram       queue, access, stages,  an event, request or clear at the inputs, a
(per lane)            both wrappers and       queued event, a pending access, a valid macro,
                      256x64 macros           accumulate or write stage, a response
error histogram       the same, one wrapper   as the retry histogram
(per lane)            and 256x32 macro
fail log (per lane)   pointers, drain and     a record, flush or counter clear at the inputs,
                      access stages, drop     a record stored or in the head register, a
                      count, wrapper and      drain or access read in flight, a clear or
                      256x64 macro            access request, a response
MBIST controller      sequencers, compares,   start, busy, ``mbist_active``
                      results
===================== ======================= ===============================================

Every gate is also open while its domain's synchronized reset is asserted,
while ``mbist_busy`` holds the lanes and while ``mbist_active`` selects the
MBIST ports, so every gated flop is clocked through the minimum reset length
of Section 2 and through the hold of MBIST, and closes only one cycle after
the hold has been applied. A record waiting in the fail log's head register
keeps its gate open until the record stream takes it, so ``rec_ready`` has
no path to a gate enable. The MBIST controller's run control (``busy``,
``done``, ``failed`` and ``mbist_active``) stays on the free clock. The APB
and TAP toggle receivers are outside every gate. Each gate's test enable is
``scan_en``, so shift clocks every flop, and capture clocks a gated flop when
its enable is 1.

Registers behind a closed gate keep their values where release 1.2 loaded
values that no later cycle reads (the stage registers of an empty pipeline),
so nothing changes at the ports. The locked testbench is the judge of that.

12.3 RTL Base
-------------

The power patch (``rtl/lp/power.patch``) goes on a copy of the 1.6 GHz
grade's RTL, release 1.2's RTL with the speed patch of Section 11.1. Both
bases were laid out at 0.666 ns (run 12). Release 1.2's RTL with the gates
missed setup by 44.3 ps after routing, on the compare's beat counts, which
the randomizer launched 76 ps late. The grade's RTL forms those counts from
per-lane copies of the expected stream, and its register copies cost 0.4 mW
ungated (168.52 mW against 168.13 mW). The gates are the same in both.

12.4 Layout
-----------

The block is placed and routed anew in release 1.2's outline, with release
1.2's pins (``flow/pins_1g6.tsv``) and the 1.5 GHz constraints. Its settings
(``flow/settings_lp.tcl``) take high-effort setup repair, a setup repair on
the extracted wires in the ECO stage, and a slew repair there that may
split a leaf of the scan_en tree. The clock tree builder gives each gate its
own tree below it, and the layout hangs each gated macro's clock pin on a
leaf of its own unit's tree. The figures of the release layout (run 13) are
listed below with release 1.2's.

========================== =================== ===================
Figure                     Release 1.4         Release 1.2
========================== =================== ===================
power, workload (TT)       85.68 mW            168.13 mW
power, parallel MBIST      127.29 mW           168.62 mW
setup, worst mode (SS)     +2.8 ps             +14.4 ps
hold, SS / TT / FF         +12.8 / +9.3 / +3.3 +11.0 / +11.6 / +5.9
core_clk insertion (SS)    364.3 ps            353.0 ps
core_clk skew (SS)         57.0 ps             45.6 ps
clock tree buffers, gates  1,467 and 146       1,046 and 133
clock tree depth           8                   6
utilization                63.46%              63.12%
========================== =================== ===================

The gated branches add clock buffers and two levels, and skew grows by
11.4 ps, while the tree draws 8.62 mW on the workload against 14.78 mW,
because the branches below the gates are idle. No coarse gate was placed
ahead of a larger subtree, and the tree was not rebuilt with fewer levels.

13 Two-Lane Derivative
======================

A channel ASIC whose engines each serve two DUT sites takes the engine with
``LANES`` = 2. The derivative is release 1.4's function and RTL (release
1.2's function with the test-mode bypass, the 1.6 GHz grade's register
copies and the low-power clock gates) at 1.5 GHz, with every clock, mode,
corner, uncertainty, port budget and cycle target of Sections 2 to 10. It is
release 1.5, a new level in its own outline, not a drop-in for the four-lane
block, and one chip can hold only one of the two, since both carry the
module name ``fae``. Its sign-off configuration is ``fae_2l`` (build
``build/fae_2l``), with the limits of the two-lane block: a cell ceiling of
93,600 and a die of at most 34,000 um2. Releases 1.1 to 1.4 build from
their own files as before.

The only change is the lanes patch (``rtl/2l/lanes.patch``), applied to
build copies of the RTL and the model after release 1.4's patches. It sets
``LANES`` = 2 in ``fae_pkg`` and in the model, gives the TAP the IDCODE part
number 0xFAE2 (the four-lane block keeps 0xFAE0), so that a chip's boundary
scan tells the two apart, and derives the model's ID and IDCODE values from
``LANES`` and the part number as the RTL does. Every other figure follows
the parameter: 10 macros, per-lane buses of 32 bits, lane register blocks 1
and 2, and an MBIST result register of 183 bits. The FAE Interface
Specification, Section 7, lists the two-lane figures. The four-lane
testbench that was locked up to release 1.4 does not elaborate at two
lanes, so the locked testbench is now one that runs at any lane count from
2 to 4 and judges every configuration (verification plan, Section 13).

13.1 Size
---------

The synthesis of the patched RTL is compared with release 1.4 below. The
trial synthesis (run 14) and the final one (run 15) gave the same counts.

=================================== ================ ================
Item                                Two lanes        Release 1.4
=================================== ================ ================
cells without macros                36,813           72,550
registers                           10,199           19,406
clock gates                         74               146
SRAM macros                         10               20
SLVT cells                          2,095            6,209
cell area without macros            5,599 um2        10,796 um2
=================================== ================ ================

The plan expected two lanes to take about 40% off the size, about 46,800
cells. They take 49%, because the shared units (randomizer, registers, APB
bridge, TAP, MBIST controller and record arbiter) are about 400 um2 of
release 1.4's 10,796 um2, and the rest scales with the lanes. The planned
size of the derivative is therefore about 36,800 cells. The design is
neither padded nor cut to the first estimate.

13.2 Outline
------------

The 2048x39 stands 166.6 um north to south and cannot be turned (Section
7.2), so the macro columns set the core height, and the width follows from
the area. The width is derived from the trial placement's cell and tap
area, grown by the share that the clock tree, hold repair and the ECO stage
added to release 1.4 after placement (9.7%), at 62% utilization with the
macros, as listed below.

================================================== ===========
Item                                               um2
================================================== ===========
cells after trial placement (run 14), scan flops,  6,661
port buffers, repair and scan_en tree
tap and end cells                                  143
clock tree, hold repair and ECO (9.7%)             662
SRAM macros                                        11,690
total placed area                                  19,156
core at 62%                                        30,897
================================================== ===========

The trial outline (run 14) took the four-lane block's height of 176.04 um
(652 rows), which gives a core of 175.50 x 176.04 um for that area. The
final core keeps the width and is eight rows taller: 175.50 x 178.20 um
(3,250 sites by 660 rows) inside a die of 177.66 x 180.36 um, 32,043 um2
against the limit of 34,000 um2. The final layout is at 60.7% utilization,
within the target of 62 +/- 2%. The outline is nearly square, not 2:1,
because the macros keep their orientation, and the data still flows west
to east.

The height changed because the wires that cross the short macro pair found
too few tracks. Each lane's logic lies on both sides of that pair, so its
nets cross it on M6 over the macros and on M2 and M4 through the 1.08 um
gaps between the stacked macros of the trial floorplan. In the trial
outline, global routing after the clock tree overflowed by one track on 16
gcell edges at the pin edges of the short pair, and on 7 after the first
fixes. The layouts tried in run 15 are listed below. Overflow counts the
gcell edges over capacity after the clock tree.

========= =================================================== ===========================
Run       Change from the trial floorplan                     Result
========= =================================================== ===========================
15a       stack gaps of 2.16 um in the trial height           15 edges, now in the gap
                                                              between the bands
15b, 15d  shared pins over the west channel                   11 edges, setup -9 ps
15c       other channel shares                                13, then 3 edges
15e       16 rows more, stack gaps of 3.24 um                 0 edges, utilization 59.8%
15f, 15h  narrower core                                       20 and 4 edges
15g       12 rows more, stack gaps of 2.7 um                  18 edges
15i       bands of 332 rows, stack gaps of 3.24 um, stacks    115 edges
          centred in their bands
15j       8 rows more, stacks at the core edges, stack gaps   0 edges, utilization 60.7%
          of 3.24 um (final)
========= =================================================== ===========================

Run 15e removed the overflow but fell below the utilization target. Run
15j, with the stacks moved to the core edges, needs half as many new rows
for the same gaps and is the final floorplan (Section 13.3).

13.3 Floorplan
--------------

The lanes lie in two bands of 330 rows (89.10 um), lane 0 at the north.
The macro columns stand in two back-to-back pairs, as in Section 7.2, and
are listed below from west to east.

======= ============================ ======== =========== ==================
Channel Column                       Width    Orientation Pins face
======= ============================ ======== =========== ==================
west    lane 0 2048x39               20.33    R0          west channel
        lane 1 2048x39               20.33    MY          channel 1
1       retry banks 0 and 1 of each  16.72    R0          channel 1
        lane, in the lane's band
        error histogram and fail log 16.72    MY          east channel
        of each lane, in its band
east
======= ============================ ======== =========== ==================

Both 2048x39 sit on the south core edge. In each short column the two
macros of a lane are stacked in the lane's band. Lane 0's stack stands
0.27 um (one row) below the core's north edge and lane 1's 0.27 um above
its south edge, set by ``fae(stack_margin)`` in the derivative's settings.
The two macros of a stack are 3.24 um apart (``fae(stack_gap)``), and the
two stacks of a column 3.2 um, so that the wires crossing the pair on M2
and M4 pass between them. Four 42 um macros, these gaps and the two margins
fill the core height. Both retry banks of a lane face channel 1 at the
lane's height, where the one-cycle loop of the retry histogram reaches
either bank. The error histogram (8.36 um wide) stands at the east side of
its column, with its pins beside the fail log's. The keep-outs (2.16 um in
front of every pin edge), the pair gap (72 nm), the blockage over each pair
for the whole core height and the cut rows are those of Section 7.2.

The channel widths follow the cell area that each channel held in a trial
placement with equal widths (run 14a: 28%, 40% and 32% of the cells), so
the west channel is 27.36 um, channel 1 35.69 um and the east channel
31.67 um. Lane 0's column-tally pipeline and flip tallies fill the west
channel's north half. Lane 1's, with lane 1's retry histogram and most
shared logic, fill channel 1. In the trial placement (run 14, 47% of the
cells in channel 1) lane 0's retry histogram found no room there and lay in
the east channel with the error histograms, fail logs and record arbiter,
one macro pair from its banks. Widening channel 1 further drew still more
cells into it and raised the routing overflow (run 14d), and so did a
fence for the retry histograms in front of their banks (run 14f) and banks
turned to face the east channel (run 14g).

Lane 0's west and east pins lie in the north band and lane 1's in the south
band. The expected stream takes the middle 20 um of the west edge, and the
valids and the record stream the middle of the east edge. APB, TAP, clocks,
resets, ``test_mode`` and ``scan_en`` lie on the north edge over channel 1.
The north edge is half as long as the four-lane block's, so the 64 scan
ports lie on the south edge, each over the channel of its chain's ends.
The pins of the final layout are listed in the FAE Integration Notes,
Section 13.2.

13.4 Power Grid
---------------

The grid is the one built for the released block (Section 8): M1 and M2
rails, M5 and M6 straps, M7 to M9 straps to the bumps, and M5 straps laid
across every macro column to join the macros' west-to-east M4 stripes, with
no macro grid of its own on M6. The bumps form the same 50 um array shared
by both rails, with an offset that the chip sets. Four offsets are judged,
through (152.1, 77.7) um and 25 um north of it, each with either rail at
the origin, with the bump columns straddling the pair of retry banks, error
histograms and fail logs (13.2 mW of macro power in 33.5 um). The worst,
with VSS at (152.1, 102.7) um, is the sign-off's bump map
(``signoff/fae_2l_bumps.toml``, generated by ``make bump-sources-2l``), with
8 bumps of each rail over the core. No bump is promised over each channel,
since at some offsets the 27 um west channel holds none. The drop of the
final layout is given in Section 13.7.

13.5 Scan
---------

The derivative has 32 chains of 318 or 319 flops, stitched after the first
global placement. Each chain's region is a strip of equal flop count from
west to east, run north along its west half and back south along its east
half, so that it starts and ends near its ports on the south edge. Each
chain starts and ends on core_clk rising-edge flops, and the few TAP and
APB flops stand in the middle of their chain between lockup latches. In the
final layout the apb_clk and tck flops stand in the middle of chain 11, and
the chains hold 3 lockup latches.
With the ports on the south edge, a TAP flop at a chain's end would send
its crossing bound to ``scan_out`` across the whole core height, and release
1.4's worst path (+2.8 ps) was that bound with the ports next to the TAP.

13.6 Clock Trees
----------------

The clock trees of the final layout (run 17) are listed below, from the
project's clock-tree record on sign-off parasitics in func mode.

========== ========== ====== ============= =====================
Clock      Registers  Levels Tree buffers  Four-lane levels
========== ========== ====== ============= =====================
core_clk   9,956      8      588           7 (release 1.1)
apb_clk    97         2      9
tck        208        5      26 and 1
                             inverter
========== ========== ====== ============= =====================

The delays from each clock port to the register clock pins are listed below
in ps. The core_clk mean at SS is 312.1 ps, and the port registers of
core_clk lie within 21.9 ps of it (sign-off).

========== ====== ========= ========= =========
Clock      Corner Least     Most      Skew
========== ====== ========= ========= =========
core_clk   SS     292.1     357.5     65.4
core_clk   TT     205.0     258.1     53.1
core_clk   FF     155.4     201.7     46.2
apb_clk    SS     99.1      105.6     6.4
apb_clk    TT     69.7      73.1      3.4
apb_clk    FF     53.3      55.7      2.4
tck        SS     193.6     221.5     27.9
tck        TT     141.8     159.5     17.7
tck        FF     110.2     129.7     19.5
========== ====== ========= ========= =========

A macro clock pin more than 20 um from the driver of its leaf gets a clock
buffer of its own beside that driver (``fae(macro_clock_reach)``), which
applies to 4 macros. The tree builder had put both of lane 0's retry banks
on one leaf, with clock pins of 25 fF each 60 and 17 um from its driver,
and the clock slew reached 85.7 ps at TT against the limit of 60 ps (run
15). The worst clock slew of the final layout is 54.2 ps at TT. The macro
clock pins otherwise stay on the register tree (Section 10). The macro
figures rest on the typical-only SRAM views and are estimates.

13.7 Layout and Sign-Off
------------------------

The final layout is run 17 (``make tl``, build ``build/fae_2l``) at commit
e7f3a4d. ``signoff run signoff/fae_2l.toml --record`` on that layout gave
SIGNOFF PASS with 28 checks. The figures are listed below. Setup and hold
include OCV and uncertainty, and power is at TT and 1.5 GHz.

=============================== ============================================ =====================
Figure                          Run 17                                       Limit
=============================== ============================================ =====================
setup, every mode and corner    +34.2 ps                                     0 ps
hold, every mode and corner     +5.4 ps                                      0 ps
die                             177.66 x 180.36 um, 32,043 um2               34,000 um2
utilization                     61.0%                                        62 +/- 2%
cells                           45,970 placed, 37,754 synthesized            93,600 synthesized
SLVT                            10.8% of cells                               35%
hold buffers                    3,980, 3.59% of cell area                    7%
routing                         M2 to M7, 392,236 um of wire, 0 router       M1 to M7
                                violations, 0 DRC violations
global routing overflow         15 gcell edges by one track in a fresh       none
                                global routing after the clock tree, none
                                in the ECO stage's
power, parallel MBIST           68.84 mW                                     none
power, workload                 43.44 mW, 33.3 nJ per codeword and lane      none
static drop, parallel MBIST     0.93% VDD, 1.24% VSS                         2.4%
static drop, workload           0.63% VDD, 0.82% VSS                         2.4%
=============================== ============================================ =====================

The overflowing edges lie along the south edge under the scan ports. The
ECO stage's global routing has none and detailed routing has no violations,
but ``make check-overflow OVERFLOW_STAGE=cts`` fails on them (run 17
record, Section 6). Parallel MBIST is the heavier
load and the one signed off, and the drop is judged at the worst offset of
Section 13.4. The power by class below is that of run 15's layout, in mW.
Leakage (1.38 mW in either load) is counted in the classes.

================================ ========== ==============
Class                            Workload   Parallel MBIST
================================ ========== ==============
clock tree and clock gates       5.12       7.48
registers                        7.26       11.57
combinational logic              1.18       1.53
macros, Liberty                  10.29      28.58
macros, SRAM power of limits     20.20      20.20
total                            44.04      69.37
================================ ========== ==============

On run 15's layout the energy per codeword and lane on the workload was
33.8 nJ, 2.7% more than release 1.4's 32.9 nJ, because the clock root and
the shared units serve two lanes instead of four. The macro figures rest on the typical-only SRAM
views and are estimates.

Two settings of the derivative alone came from its first sign-off. The
setup repair at placement had removed the port buffer of ``tap_rst_n``,
which failed the port-buffer check, so port buffers are held through that
repair (``fae(keep_port_buffers)``). The far macro clock pins of Section
13.6 got their own clock buffers. Release 1.1 holds its port buffers the
same way, and no other four-lane build reads either setting.
