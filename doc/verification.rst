.. ============================================================================
.. verification.rst: FAE testbench, reference model and runs
.. ============================================================================

=====================================
FAE Verification Plan
=====================================

1 Testbench
===========

The testbench ``fae_tb`` drives the top module ``fae`` at its ports only and
checks every output against a reference model written from the document "FAE
Interface Specification". The design stands once, as instance ``dut``, with
its parameters untouched. The one way the bench acts inside the design is the
fault table of the SRAM models (``fae_sram_fault_pkg``), which loads
stuck-at, stuck-open and bridging faults and one-time bit flips into chosen
macros by instance-name part, such as ``g_lane[1].u_lane.u_column_tally.``.

The bench files are listed in compile order in ``tb/files.f``, starting with
the fault package ``model/sram/fae_sram_fault_pkg.sv``, which must also be
compiled ahead of the macro models that import it. The bench uses a 1 ns time unit with 1 ps
precision. It builds in Verilator (``--binary --timing``) and runs in the
simulator, both from the repository root. Each run is selected by its
plusargs, and ``+period_ns=N`` is appended to every run.

The clocks are listed in the table below. They start at unrelated phases, so
that no two of them keep a fixed relation.

========= ======================= =====================================================
Clock     Period                  Source
========= ======================= =====================================================
core_clk  ``+period_ns`` (0.666)  free-running from 0.117 ns
apb_clk   5.0 ns                  free-running from 1.371 ns
tck       20.0 ns                 driven only during a TAP access, low otherwise
========= ======================= =====================================================

Every run starts with the three resets falling 1 ns after time 0, so that
asynchronous resets see an edge in a two-state simulation as well. Port checks
start 50 ns later, after every reset has acted. ``test_mode`` and ``scan_en``
stay 0 and ``scan_in`` stays 0. The last line of a run is ``BENCH PASS``, or
``BENCH FAIL`` after a ``$error``. Each mismatch is printed on a line that
starts with ``MISMATCH``, and a run stops after 40 of them. A watchdog of
60 µs to 250 µs, set for each run, ends a run that hangs with a failure. The bench writes no files and uses no DPI.

All procedures of the bench are methods of one class, ``fae_bench``, declared
inside the bench module. Verilator copies a module task into each of its call
sites but keeps class methods whole, and the copies made a C++ file of 17 MB
that took more than 30 minutes to compile. Verilator 5.046 also loses the
local variables of a task when ``break`` or ``continue`` leaves a loop that
waits, so the bench ends such loops through their condition. It also reads a
function's local variable as 0 after the loop that last set it, so the March
model keeps its last read in a class member at every read.

2 Reference Model
=================

The package ``fae_model_pkg`` (file ``model/fae_model_pkg.sv``) holds the
model. Its classes are listed in the table below.

================== ===========================================================================
Class              Content
================== ===========================================================================
fae_randomizer     the 32-bit Fibonacci LFSR, loaded from the seed (1 for a zero seed),
                   16 steps a beat, word = ``s[31:16]``
fae_secded         the extended Hamming code of the column tally: encode, and decode with
                   the corrected and uncorrectable flags
fae_march_model    March C- over one macro with its loaded faults, using the fault rules of
                   the macro model, giving the first failing read's address and lowest bit,
                   and the march's last read, which open cells return at the next read
fae_lane_model     one lane: flip tallies, codeword counters, SEC-DED counters, images of
                   the five macros, fail-log occupancy and the windows described below
fae_model          registers, arming, page shadows, beats, codeword and group ends, the
                   expected fail masks, verdicts and records, clears, holds and MBIST results
================== ===========================================================================

A beat is given to the model when the bench drives it. The model returns the
expected word, so that the bench can choose the site data for a wanted fail
rate, and queues the expected fail masks, verdicts and records with the cycle
of their beat. Memory entries and lane flops are updated at once, in beat
order.

Some requests land at a point of the stream that the ports do not show: a
commanded clear, a register write to an entry, an MBIST start, a core reset
and the group 5 clear of the flops. For these the model opens a window from
40 cycles before the request until 40 cycles after it is known to have
acted. Every update inside the window is kept, and a read-back passes when the
value equals the model less any leading run of those updates (a clear or a
register write) or any trailing run (a hold). Items that may be dropped by a
hold are marked optional: the port checks take them if they come, in order,
and do not miss them if they never come.

3 Checks in Every Run
=====================

The checks below run in every cycle of every run.

==================== ==========================================================================
Port                 Check
==================== ==========================================================================
fail masks           each armed beat's masks leave exactly 4 cycles after its beat (figure:
                     worst latency), masks are 0 while ``fail_valid`` is 0
verdicts             each codeword end gives one verdict 6 cycles after its last beat, or after
                     the page start that ends it (Section 5), with every lane's flag and error
                     count, outputs are 0 while ``verdict_valid`` is 0
records              each record is taken once, in codeword order within its lane, with the
                     expected fields; ``rec_data`` holds while not taken and is 0 while
                     ``rec_valid`` is 0
valids in reset      ``fail_valid``, ``verdict_valid`` and ``rec_valid`` are 0 from the fifth
                     core cycle of a core reset
APB                  ``apb_prdata`` is 0 without ``apb_pready``, every transfer ends within
                     400 cycles, outputs are 0 from the fourth cycle of the bridge reset
TAP                  ``tap_tdo`` is 0 outside Shift-IR and Shift-DR, holds across the rising
                     edge of ``tck``, and is never unknown
unknowns             no valid output, ``apb_pready`` or ``apb_pslverr`` is unknown (four-state
                     simulation)
==================== ==========================================================================

At the end of a run every expected fail mask and verdict must have been seen,
and every record must have left once ``rec_ready`` is held high.

4 Runs
======

The runs are summarized in the table below. Cycles are core cycles of one run,
and times are those of the Verilator build on the RTL.

============================ ========= ======= ========================= =========================
Run                          Cycles    Time    Figures                   Covers
============================ ========= ======= ========================= =========================
``+test=workload``           25,631    0.4 s   codeword_cycles,          throughput, latencies,
                                               fail_latency_cycles,      power activity
                                               verdict_latency_cycles
``+test=mbist``              156,893   2.2 s   mbist_cycles              R7, R3, R4, open cells,
                                                                         cut-short run
``+test=resets``             76,104    0.9 s                             R1
``+test=tap_resets``         96,802    1.6 s                             R1, R2, Pause-DR,
                                                                         TRST after a start
``+test=memory_clear``       68,679    0.7 s                             R3, full fail logs
``+test=mbist_fence``        58,206    0.9 s                             R4
``+test=secded``             35,203    0.7 s                             R5, saturation
``+test=records +seed=7``    24,745    0.4 s                             R6, log drain
``+test=pages``              50,300    0.7 s                             page shadows, bank swap,
                                                                         entry writes, one-beat
                                                                         pages
``+test=limits``             52,808    0.8 s                             8 and 4,095 beats,
                                                                         overflow, saturation
``+test=clear``              97,718    1.4 s                             clear in flight, dense
                                                                         clear, repeated request,
                                                                         MBIST race
``+test=registers``          30,248    0.3 s                             map, strobes, errors
============================ ========= ======= ========================= =========================

All twelve runs take about 11 s together in Verilator.

4.1 workload
------------

Two pages run back to back at full rate on all four lanes, three codewords of
2,304 beats and then two, with about half the bits failing. The ECC limit is
raised to 18,432 during the first page, so that about half of the second
page's codewords pass while every codeword of the first fails. ``rec_ready``
is high in 80% of the cycles. Every mask, verdict and record is checked, and
then the flip tallies, the codeword counters, the log count and a sample of
retry, error-histogram, column-tally and fail-log entries of every lane are
read back over APB. The run measures the cycles between verdicts at full rate
and the worst port-to-port latencies, and is the activity for power.

4.2 mbist
---------

A clean MBIST is started from APB and timed from the start of the transfer
to the first STATUS read that shows done, which gives ``mbist_cycles``. While
it runs, STATUS and the TAP show busy and MBIST_STATUS captures zero results.
A page then checks that the tallies start from zero. Next, sixteen macros
each get one fault (stuck-at 0 and 1, stuck-open, AND and OR bridges between
bits and between words) and MBIST is started from the TAP. A second start from
APB and one from the TAP, 14,000 cycles in, must be ignored; a restart would
end past 30,000 cycles. An APB start is then cut short by a core reset 7,000
cycles in, which leaves the sequencers in mid-march. Next, faults in eight
macros run with an APB and a TAP start close together, and only one run may
follow. Two of the faults sit in one macro where the later address fails first
in march order, and each column tally has two open cells in one word, on an
even and an odd bit. After each run the macro, address and bit of every
failing macro are compared with the March model over APB (MBIST_FAIL,
MBIST_RESULT) and over the TAP (MBIST_STATUS).

After the last run, the first register read of each column tally's faulty
word must return, in its open cells, the bits of the march's last read. That
read is of the last word when the final element runs up and of word 0 when it
runs down, and the two give opposite bits on the even and the odd cell, so
either passes while a further read of the cleared macro after the march would
not. A core reset at the end must clear the results.

4.3 resets
----------

Each reset is applied alone for the minimum 40 ns in mid-traffic, then all
three together. A core reset must drop the valids, refuse an APB transfer
that starts during it within two wait states, and refuse SRAM accesses while
the memory clear runs. A write in the first APB cycle after the release either
lands or ends with an error, and the register must show which. A page start
in the first core cycle after the release must be ignored. The APB reset
abandons a transfer, and the first transfer after it must complete. The TAP
reset comes in the middle of a scan, with ``tck`` stopped, while the lanes
are checked without any window. Then a core reset is asserted in each of 12 APB cycles
of an MBIST_CTRL write, and an APB reset in each of 10 cycles of an ECC_LIMIT
write. MBIST must never run after the release, the written register holds
its old or new value, and no other register changes.

4.4 tap_resets
--------------

TRST is held from power-up through the core reset with ``tck`` stopped, and
MBIST must not start. The first ``tck`` edge after the release must already
count: IDCODE is read right away. BYPASS, the capture of the instruction
register and every unlisted code are checked. TRST is then asserted before
each of the 16 ``tck`` periods of an MBIST start (instruction and data scan),
with ``tck`` stopped during and after it; MBIST must not start when TRST comes
before Update-DR and must start when it comes a full period later. Next, a
core reset is asserted in each ``tck`` period of the data scan. A start well
after the release must run, and a start that came before the reset must not
run again after it.

Scans that wait in Pause-IR and Pause-DR then read IDCODE and BYPASS, and an
MBIST start reaches Update-DR from Exit2-DR. This start leaves the start
toggle set, which TRST clears. TRST is then asserted alone with traffic
running: MBIST must not start, and the lanes are checked without any window.

4.5 memory_clear
----------------

A page of 256 failing codewords of 8 beats first fills every fail-log entry
with a record. Entries of every kind are then written with all-ones values
over APB and bits of the fail logs are flipped through the fault table. After
a core reset every one of them reads zero, fail-log entries 0, 1, 3 and 255
included, and a page over the same entries counts from zero. The run
then writes the entries again and clears every group at once with CLEAR.

4.6 mbist_fence
---------------

Records are queued with ``rec_ready`` low while traffic runs, and MBIST is
started from APB with traffic still running and ``rec_ready`` still low. No
old record, mask or verdict may leave after the start. During MBIST, SRAM
accesses and CLEAR end with an error, other registers stay accessible, and a
second start is ignored. Traffic keeps running through MBIST and the pages
after it must count from page 0 and from zeroed memories.

4.7 secded
----------

Single flips in data, check and parity bits and double flips are loaded into
the column tallies of three lanes, and one lane stays clean. A register read
before any update reports each flip. Updates must correct the single flips,
count them in CORR_COUNT and write clean words, and must leave double flips
unwritten, counted in UNCORR_COUNT, with the first group in UNCORR_ADDR. A
second pass counts the double flips again and keeps the first address. The
run ends with the 16-bit counts saturating.

4.8 records
-----------

Codewords of 8 beats fail about half of the time on all lanes, in pages of
random length with gaps, while ``rec_ready`` mixes single-cycle pulses, long
stalls of up to 700 cycles, bursts, alternating and random cycles. A page in
which one lane alone fails is drained while its codewords fail. About 3,000
records must each arrive once and in order.

4.9 pages
---------

Pages run back to back with different lengths, ECC limits, steps and banks.
The settings of the next page are written during a page, and the page's last
partial codeword, ended by the next page start, must still use its own page's
limit, step and bank. CW_LEN below 8 is stored as 8, a zero seed loads 1,
page starts without ``exp_valid`` are ignored and codewords past the fourth
skip the retry histogram. Retry bank 1 is cleared while bank 0 is in use and
then taken back into use from zero. Register writes then go to an error-bin
entry and a retry entry while updates hit them.

Last, 30 one-beat pages back to back end a codeword in every cycle, and
their masks and verdicts must be exact. Pages this short may lose
column-tally and histogram updates (FAE Interface Specification, Section
3.1), so the run ends after them without reading the lane state back.

4.10 limits
-----------

A page of four codewords of 4,095 beats and a partial fifth codeword runs
past the column tally's 16,384 beats. Its first codeword fails on every bit,
giving an error count of 65,520. Memory counts are written close to their
largest values and must saturate. Then 300 failing codewords in one lane meet
``rec_ready`` held low: the log holds 256 records, LOG_DROP counts the rest
with its overflow bit, the codeword index in the records saturates at 255,
and every record kept leaves once ``rec_ready`` rises.

4.11 clear
----------

Each of the groups 0 to 3 and then group 5 is cleared under full-rate traffic.
Every read-back entry must hold exactly the updates that entered after its
own clear write, so that an update in flight cannot undo the clear.

Retry bank 0 is then filled in every entry by pages of four codewords of 8
beats over all 64 steps, and cleared under pages of 20 to 32 beats, whose
retry updates take the macro port from the clear about once in eight cycles.
Sixteen consecutive entries of each lane must hold exactly the updates that
followed their own clear write. For each of the groups 0 to 3, a clear with
the lanes idle is timed, and then one that is requested again a third of that
time in. The second must end within 80 cycles of the first, because the
repeated request is ignored. The fail logs are cleared with
records waiting, and at most the two records of the output stage may still
leave. Last, an SRAM write is started in eight timings around an MBIST start
from the TAP: each transfer must end, with or without an error, and never
hang. CLEAR and SRAM reads during MBIST must end with an error.

4.12 registers
--------------

Every register is read at its reset value. Read-write fields are written
with each byte strobe. Unmapped addresses, writes of read-only registers,
reads of write-only registers and commands without ``apb_pstrb[0]`` are
checked. Memory accesses are checked for every kind, along with the refused
ones: a missing kind or entry, a write of the fail log, and a command with
both bits or none.

5 Figures
=========

The workload and the MBIST run print the figures below on lines that start
with ``FIGURE``.

======================== ============================================ ======== ========
Figure                   Definition                                   RTL      Limit
======================== ============================================ ======== ========
codeword_cycles          most cycles between two verdicts at full     2,304    2,304
                         rate
fail_latency_cycles      worst cycles from a beat to its masks        4        5
verdict_latency_cycles   worst cycles from a codeword's end to its    6        7
                         verdict, where a page's partial last
                         codeword ends at the next page-start beat
mbist_cycles             cycles from the start of the MBIST_CTRL      22,621   29,999
                         write to the STATUS read that shows done
======================== ============================================ ======== ========

Latency is counted from the edge that captures the beat to the edge at which
an outside register captures the result, as the specification defines it.
``mbist_cycles`` includes the APB transfer and the polling interval.

The locked testbench never writes PAGE_LEN, so every page ends at the next
page start, and the model takes that page-start beat as the end of a page's
partial last codeword. ``verdict_latency_cycles`` therefore does not count
the wait for the next page start. Counted from the last beat, as the
requirement "verdict out at most 7 cycles after a codeword's last beat"
counts it, the verdict latency is as listed below.

================= ================================= ==========================================
PAGE_LEN          Cycles from the last beat          Source
================= ================================= ==========================================
page length given 6 for every codeword, the partial  directed test ``page_end``, every release
                  last codeword included             (``make check-directed-all``, Section 15)
0                 unbounded for a partial last       FAE Interface Specification, Section 3.4
                  codeword, which waits for the
                  next page start
================= ================================= ==========================================

With PAGE_LEN at 0 the 7-cycle requirement is not met for a page whose last
codeword is partial, so a user must give the page length. The verdict
latency in the rest of this plan is the figure defined here.

6 Readings of the Specification
===============================

Where the specification leaves a point open, the bench takes the reading
below, which a user of the block would expect.

- Latencies must equal the specified 4 and 6 cycles, not merely stay within
  the limits of 5 and 7.
- Reserved bits of every register read 0. A write to a read-write register
  with no byte strobe set has no effect and no error.
- ``apb_prdata`` is checked to be 0 for reads that end with an error. For
  writes its value is not checked.
- SRAM_CMD with both command bits or neither set ends with an error.
- A transfer that starts during a core reset ends within two wait states.
- Fail-log entries are numbered as the FAE Interface Specification, Section
  4.3, gives them. The bench checks their positions after a core reset and
  after MBIST, and leaves them unchecked after a CLEAR of the fail logs.
- LOG_COUNT counts records not yet in the output stage, so with ``rec_ready``
  low it may be up to two below the records waiting, and a full log holds 256
  plus up to two in the output stage.
- STATUS.ready and STATUS.done around MBIST follow the FAE Interface
  Specification, Sections 4.2 and 6.3.
- A passing macro reports address 0 and bit 0.
- The TAP updates the instruction on the falling edge of ``tck`` in
  Update-IR, and the MBIST_CTRL start takes effect at the falling edge in
  Update-DR, after which ``tck`` may stop (FAE Interface Specification,
  Sections 5 and 6.3). The bench accepts either outcome when TRST comes in
  the period right after Update-DR.
- A TAP start during a core reset may be lost (FAE Interface Specification,
  Section 6.3). The bench also accepts either outcome for a start within
  four ``tck`` periods after the release.
- From the assertion of ``core_rst_n`` until the next MBIST start, a
  capture of MBIST_STATUS shows either the results from before the reset or
  busy 0, done 0 and every result field 0, and never a mix of the two (FAE
  Interface Specification, Section 5). The directed testbench captures it
  across the reset and at the second ``tck`` edge after the release, and
  across an MBIST start with ``tck`` stopped (Section 15), which the bench
  does not.
- PAGE_LEN stays at its reset value 0, so a page ends at the next page
  start, and a partial last codeword ends at that page-start beat (FAE
  Interface Specification, Sections 3.1 and 3.4). Pages of a given length
  are tested by the directed testbench (Section 15).
- The group 5 clear zeroes CW_COUNT and FAIL_COUNT. Whether it also zeroes
  CORR_COUNT, UNCORR_COUNT, UNCORR_ADDR, LOG_COUNT and LOG_DROP is left
  unchecked, as is whether group 4 clears LOG_DROP.
- A register read of a column-tally word neither corrects it nor counts it.
- A clear that is requested again while it runs ends when a single one would.
  The bench allows 80 cycles for the polling of STATUS.
- An open cell returns the bit of its macro's previous read, as the macro
  model makes it. MBIST reads nothing after the march's last read, so the
  first register read after MBIST returns that read's bits in open cells.

7 Limits of the Testbench
=========================

Pages shorter than 8 beats appear only at the end of the pages run, where
their masks and verdicts are checked and their tally, histogram and counter
updates are not.

The 32-bit flip tallies and lane counters are not driven to saturation, which
would take 2\ :sup:`32` beats. Misaligned APB addresses are not used.
``test_mode`` and scan are left to the scan shift simulation, and random and
all-ones start states to the sign-off gate-level runs. Records that a hold
may drop are taken if they come and are not missed if they do not, so a
design that drops them too early is not caught in those few cycles.

8 Mutants
=========

The sign-off mutant check catches 27 of the 30 mutants drawn over all
modules and 16 of the 20 drawn in control logic (Section 13.10). The
survivors are listed below, with the reason why the twelve runs do not show
them at the ports.

=========================== ================================== ==============================================
Place                       Change                             Reason
=========================== ================================== ==============================================
``fae_pkg``, saturating     CORR_COUNT wraps instead of        takes 2\ :sup:`32` corrected words, far more
increment                   saturating                         than a run can make
``fae_column_tally``,       column-tally update queue drops    the queue never fills with pages of 8 beats or
queue push                  an update when full, even while    more, and shorter pages may lose updates
                            one issues
``fae_column_tally``,       the group's fall sum goes on       no group is open past 16,384 beats, so the
group_fall_q                counting past 16,384 beats         next page start issues no update and reloads
                                                               the sum
``fae_mbist``, deep         the address keeps its value        every start loads address 0, and the address
sequencer address           through a core reset               is used only while an element runs
``fae_compare``,            beat_accepted ignores the core     its one user, the lane's column tally, is in
beat_accepted               reset                              reset too, and the lane stops accepting beats
                                                               from the second cycle of a reset
``fae_retry_hist``,         the write data register loads      the write data cannot change while an access
access_wdata_q              in every cycle without a request   waits, because the bridge takes no transfer
                                                               until the access ends, and a core reset or
                                                               MBIST cancels the access
``fae_async_reset_sync``,   first stage stuck at 1, so the     no run captures MBIST_STATUS at the second
``u_tap.u_core_reset_sync`` TAP's status copies are shown      ``tck`` edge after a core reset, the one
stage_q[0]                  again one ``tck`` edge after the   capture that the first stage decides; the
                            release of ``core_rst_n``          directed test ``release_capture`` kills it
                                                               (Section 15.5)
=========================== ================================== ==============================================


9 Checks of the Project's Own
=============================

The sign-off command judges most of the design. The scripts listed below
cover what it does not measure, and ``make own-checks`` runs them. Each was
seen to fail once on a bad input, as the last column says.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Seen to fail on
   * - ``scripts/check_flow.py``
     - the flow's setup and hold slack and router violations, against the pending list
     - a build folder without reports, and the turned-macro layout of run 02 (5,160 violations)
   * - ``scripts/check_floorplan.tcl``
     - utilization, macro orientation, bands and columns, keep-outs, pin sides, routing layers, scan chain count and balance
     - a DEF with one macro turned R270 and one moved out of its band (six checks failed)
   * - ``scripts/check_scan.tcl``
     - 32 chains from scan_in to scan_out, every flop but the TAP's on a chain, a lockup at every clock change
     - a DEF with the lockup removed and one chain skipping a flop
   * - ``scripts/check_targets.tcl``
     - utilization 62 +/- 2%, SLVT at most 35% of cells, hold buffers under 7% of cell area, chains within one flop
     - the turned-macro DEF (79.1% utilization), a chain file short of ten flops, all cells renamed to SLVT, all repair buffers renamed as hold buffers
   * - ``scripts/scan_shift_sim.py``
     - a shift through all 32 chains of the final netlist
     - a netlist with one scan input wired around a flop (chain 7: 36 of 66 bits wrong)
   * - ``scripts/gate_sim.py reset``
     - four-state start, every reset at 40 ns, no control output unknown and data outputs 0 while their valids are 0
     - a netlist with the fail_valid flop's D tied to its own output
   * - ``scripts/gate_sim.py mbist``
     - MBIST started from APB and from the TAP on the final netlist with a loaded stuck-at fault, results read over APB and the TAP
     - a netlist with two read-data bits of one macro swapped
   * - ``scripts/gate_sim.py tap``
     - MBIST started, polled and read over the TAP alone on the final netlist, with two loaded faults and without
     - a netlist with two read-data bits of lane 3's fail log macro swapped (macro 19 reported bit 62)
   * - ``tests/formal``
     - the TAP start and APB request crossings with metastable synchronizers. The TAP start proof's reference controller updates on the falling edge of ``tck``, and its environment requires at least one core cycle in each ``tck`` phase
     - the toggle delayed no more than the TAP reset (case S5), the abort on core reset removed (case S4), a TAP that updates on the rising edge of ``tck`` (TAP start proof)
   * - ``make check-strict``
     - every release's RTL elaborates in Yosys' slang front end, which refuses what the simulator and synthesis accept, such as a variable read before its declaration
     - release 1.3's speed patch with the column tally's accumulate registers declared after their use (``identifier 'a_addr_q' used before its declaration`` in releases 1.3 to 1.5)
   * - ``make check-directed-all``
     - the directed testbench's five tests on the RTL of every release (Section 15)
     - the RTL of commits d751d7e and 67ce679 (Section 15.4) and 27 planted mutants (Section 15.5)
   * - ``scripts/check_floorplan.tcl`` (outline)
     - the core is 6,300 sites by 652 rows, as frozen with the RTL
     - settings that give 6,301 sites against the built 6,300
   * - ``scripts/clock_tree_report.tcl``
     - every clock tree at SS, TT and FF: insertion at registers and macros, skew, slew at every tree pin against the constraints' clock-path limits, depth, buffers
     - a trial limit of 40 ps (1,402 pins over), a clock added on ``rec_ready`` (no register on its tree), a missing SPEF
   * - ``scripts/scan_table.py``
     - the scan chain table of the hand-off, traced from each scan_in to its scan_out in the final DEF
     - a DEF with one SI net cut, a lockup bypassed, two flops cut out of chain 0, and a lockup of the wrong phase
   * - ``scripts/compare_handoff_sdc.py``
     - the stand-alone SDC of each mode reads without a warning and gives sign-off's worst setup and hold within 1 ps and every endpoint within 2 ps
     - a west input budget of 245 ps (120 endpoints), an APB hold budget of 5 ps (58 endpoints), a misspelt port name
   * - ``scripts/compare_views.tcl``
     - port timing of a wrapper around each corner's Liberty view against the flat layout, in func mode and in shift mode at the scan ports, with no port group read more than 0.5 ps better than the flat layout
     - the FF view read in place of the TT view (16 of 18 groups off by up to 85 ps), the timing models without their margins in place of the views (11 of 18 groups in func and 3 of 4 in shift failed at every corner)
   * - ``scripts/check_abstract.py``
     - pin names, layers, edges and positions, size and obstructions of the abstract against the GDS and the final DEF
     - a LEF with ``site_data[0]`` moved by 48 nm
   * - ``scripts/path_classes.py``
     - the worst path of each class in each mode equals sign-off's worst within 1 ps, and no class rule is empty where it must not be
     - a sign-off figure moved by 1.2 ps, a session file cut short, a renamed unit in the DEF
   * - ``scripts/pin_table.py``
     - every pin of the abstract or DEF in one port group of the integration notes' pin table
     - an extra pin in the DEF, a renamed TAP pin, a pin moved off the edge, a truncated DEF
   * - ``scripts/atpg_model.py``
     - the gates of every logic cell against each output's Liberty function, the chains traced from each scan_out to its scan_in against the chain table of the hand-off, every scan flop's SE held at 0 in capture
     - a Liberty copy with the function of ``AO21x1_ASAP7_75t_R`` changed to an OA21, a chain table with two flops of chain 3 swapped
   * - ``scripts/atpg_patterns.py``
     - every ATPG run finished, each set graded with as many patterns as were generated and against as many faults as its network holds, the classes add up to the fault list
     - a partition log cut short, a grading log that counts one pattern fewer
   * - ``scripts/pattern_sim.py``
     - the hand-off STIL applied to the final netlist by its protocol, with every expected bit at scan_out and the outputs compared and the macros' outputs unknown (2,000 patterns spread over the set; all 25,816 once)
     - net ``_062874_`` forced to 0 (38 mismatches, in the 38 patterns that the ATPG tool says detect it), one expected bit flipped in a copy of the file (one mismatch)

   * - ``scripts/eco_cones.py``
     - every read-data register named by the ECO is found in the new synthesis, every cell of its cone has a LEF view and every cone input a driver, no cone holds a constant or an assign
     - a register pattern that matches nothing (``eco_cones: FAIL, no register matches``, and the eco stage stops)
   * - ``make equiv-eco``
     - release 1.2's final netlist equals release 1.1's register by register, with ``test_mode`` held at 0 and ``scan_en`` free, so the ECO leaves functional, MBIST and scan logic unchanged (19,011 registers, 330 outputs and 1,284 macro pins in 2 to 4 s)
     - ``test_mode`` held at 1 (all 1,052 read-data registers differ), one AND2 of the MBIST sequencer changed to an OR2 in a copy of the ECO'd netlist (four registers of ``u_mbist`` differ)
   * - ``scripts/compare_views.tcl`` (clock insertion)
     - each view's minimum and maximum clock insertion of ``core_clk``, ``apb_clk`` and ``tck`` at every corner and edge pair against the flat layout's earliest and latest clock pin, no table more than 0.5 ps optimistic
     - a view with the earliest ``core_clk`` rise table raised by 1.5 ps, one with the latest lowered by 1.5 ps, one without ``tck``'s inverted tables, and the unmargined SS model (8 clock rows failed)

``make ci`` runs ``make check-strict`` ahead of the function checks, and the
directed testbench with its planted mutants (Section 15.2).
``make own-checks`` runs the checks up to the formal proofs, the clock-tree
record and the pattern simulation, which builds the stuck-at patterns first
when they are missing. The hand-off checks run with ``make check-handoff`` after
``make handoff``, and the worst paths with ``make path-classes``, since
both need the sign-off run's parasitics. For release 1.2, ``make
own-checks-eco`` runs ``make equiv-eco`` and the same checks on the ECO
build, with the eco stage's flow results and DEF in place of the route
stage's, and adds the bypass testbench of Section 10. ``make handoff-eco``
and ``make check-handoff-eco`` do the same for the hand-off.

The scan shift simulation runs at zero delay, so it cannot show a missing
lockup latch: the chain check and the shift-mode hold check cover that. No
constraint limits slew on clock paths (``set_max_transition -clock_path``),
so the clock-tree record reports the slew at every pin of the tree and
fails only on a limit given for a trial. Sign-off holds the register clock
pins to 60 ps at TT.

10 Test-Mode Bypass of the SRAM Wrappers
========================================

The test-mode bypass of the specification, Section 6.1, is checked on the
patched RTL of the three wrapper kinds, each wrapper alone with the project's
macro models. One checker module, ``fae_sram_bypass_check``, drives a wrapper
at its ports and holds the reference model: the macro's words and read
register, the MBIST input registers, and the bypass word as the table of that
section gives it. Inputs change at the falling edge of ``clk``. At the next
falling edge ``rdata`` is compared with the model in every cycle in which the
model knows the value, which leaves out only words never written.

The testbench ``fae_sram_bypass_tb`` checks the three kinds one after the
other in one four-state run of the simulator, so an unknown ``rdata`` where a
value is expected fails. ``make check-bypass`` builds the patched copy of the
RTL when it is missing and runs the testbench. Its last line is ``BENCH
PASS`` or ``BENCH FAIL``, and a watchdog fails a run still going after
100 µs (seen with ``+period_ns=10``). For the sign-off command each kind has
its own testbench (``fae_sram_2048x39_tb``, ``fae_sram_256x64_tb``,
``fae_sram_256x32_tb``) with the wrapper as ``dut`` and the same checker, in
three runs (``+test=bypass``, ``+test=memory``, ``+test=mixed``).
``signoff/fae_sram_bypass.toml`` takes the kind as ``-D kind=KIND``, and
``make bypass-mutants`` runs its design, bench, coverage and mutant checks
for the three kinds.

The checks are listed in the table below with the bad input that each was
seen to fail on. ``BYPASS_BAD=KIND:K`` makes ``make check-bypass`` run on a
copy of that wrapper in which address bit K is not folded into the bypass
word. Mutant numbers are those of the sign-off runs named below, and a
mutant is named under the check of the run that caught it first.

.. list-table::
   :header-rows: 1

   * - Check (run)
     - What it holds
     - Seen to fail on
   * - reach (bypass)
     - with ``test_mode`` 1, each chip-enable, write-enable, address and
       write-data bit of the macro's inputs, flipped alone in a random word,
       changes ``rdata`` in exactly the bit that the specification gives,
       from the ``func_*`` inputs with ``mbist_active`` 0 and from the
       ``mbist_*`` inputs one cycle later with ``mbist_active`` 1
     - ``BYPASS_BAD=2048x39:5`` (``addr_in[5] flipped: rdata changed in
       0000000000, expected bit 7 alone`` at both ``mbist_active`` values,
       848 mismatches in all), ``256x32:0`` and ``256x64:7``
   * - unselected side (bypass)
     - flipping any input bit of the side that ``mbist_active`` does not
       select, before or after the MBIST input registers, leaves ``rdata``
       unchanged
     - a 256x64 copy whose chip enable takes ``func_ce`` into the MBIST side
       (``mbist_active 1, unselected ce_in flipped``)
   * - random words (bypass)
     - 200 random input words for each ``mbist_active`` value give the bypass
       word in ``rdata``
     - ``BYPASS_BAD=2048x39:5`` (``rdata 58a9b967ce, expected 58a9b9674e``)
   * - write and read (memory, mixed)
     - with ``test_mode`` 0, every word written through the selected side
       reads back, for each ``mbist_active`` value, and words written in
       test mode read back after ``test_mode`` falls, with a read made in
       test mode shown in the first cycle after
     - mutants 6, 12 and 18 of the 256x32 draw (chip enable stuck at 1 and
       inverted at the macro pin, ``test_mode`` stuck at 1 as the select)
   * - address bits (memory)
     - for each address bit, two words whose addresses differ in that bit
       alone are written and read back, with a stuck cell loaded into one of
       them through the fault table, which an address bit inverted at the
       macro pins moves to the other word
     - a 2048x39 copy with address bit 6 inverted at the macro pin (27
       mismatches, all in the memory run), which is mutant 17 of the 2048x39
       draw
   * - mixed (mixed)
     - after every word is written, 2,000 cycles with random ``test_mode``,
       ``mbist_active``, enables, addresses and data
     - ``BYPASS_BAD=2048x39:5`` with ``+test=mixed`` (``mixed modes: test_mode
       1, mbist_active 0: rdata 2810722963, expected 28107229e3``), and
       mutant 29 of the 256x64 draw (write-data bit 56 stuck at 0 at the
       macro pin)

``make check-bypass`` made 13,813, 5,147 and 4,924
checks on the 2048x39, 256x64 and 256x32 wrappers (23,884 in all) with no
mismatch, in 17.0 µs of simulated time and 0.6 s. Each kind was run by
``signoff run signoff/fae_sram_bypass.toml -j 4 -D kind=KIND --only
design,bench,coverage,mutants --out DIR``, in about
23 s. Every kind gave the same figures: three bench runs passed, 11 of 11
lines and 10 of 10 branches covered, 30 of 30 drawn mutants caught and 18 of
18 in control logic, where the draw gave only 18 mutants that are not
equivalent. ``make bypass-mutants`` takes about 65 s at 4 threads.

No mutant survives. Before the address-bit check was added, mutant 17 of the
2048x39 draw (``macro_addr[6]`` inverted at the macro pin) was not caught by
any run and was set aside by the command's rule for RAM address bits, since
writes and reads through the inverted bit still pair up. The gate-level
simulation of the wrappers (the command's gatesim check) was not run on
these configurations, and the bypass at the block's ports is left to the
block's own checks.

11 Speed Grade 1.6 GHz
======================

The 1.6 GHz grade (specification, Section 11) is verified with the same
testbench, reference model and figures as the 1.5 GHz block. Its RTL is
release 1.2's RTL with the speed patch, copied into the grade's build folder
(``make g16-rtl``), and neither the bench nor the model knows the grade. The
sign-off command's bench check of the ``fae_1g6`` configuration runs the
twelve runs of Section 4 on that RTL with a core period of 0.625 ns, and its
coverage and mutant checks run on the same RTL. The results are listed
below.

============================== ============ ===================================
Figure or check                1.6 GHz RTL  Limit or 1.5 GHz value
============================== ============ ===================================
bench runs passed              12 of 12
bench_codeword_cycles          2,304        limit 2,304
bench_fail_latency_cycles      4            limit 5
bench_verdict_latency_cycles   6            limit 7 (figure of Section 5)
bench_mbist_cycles             22,596       limit 29,999
line coverage                  98.87%       98.79%
branch coverage                96.81%       97.05%
mutants caught, all drawn      86.7%        90.0% (27 of 30, Section 8)
mutants caught, control logic  80.0%        80.0% (16 of 20, Section 8)
============================== ============ ===================================

The figures are those of the function sign-off of Section 13.10. The mutant
check on the 1.6 GHz RTL leaves four of the 30 mutants drawn over all
modules and four of the 20 in control logic. Six are the kinds of Section 8:
the saturating increment of ``fae_pkg``, the column-tally queue push and
``group_fall_q``, the deep sequencer address through a core reset,
``beat_accepted`` through a core reset and the first stage of the TAP's
``core_rst_n`` synchronizer, which the directed testbench kills (Section
15.5). The other two are listed below. The testbench is locked for the
grade, so no run is added to it. Both are caught by unit testbenches of
their own (Section 12.3).

=========================== ================================== ==============================================
Place                       Change                             Reason
=========================== ================================== ==============================================
``fae_error_hist``,         lane 1's update takes the issue    not analysed; the update's increment depends
issue_data                  data of an APB access              on bit 0 of the issue data, and the bench
                                                               checks bins 0 and 255 of each lane
``fae_fail_log``,           bit 13 of the 16-bit drop count    the bit toggles from reset on, and no read of
drop_count_q                inverted on its hold path, so it   LOG_DROP in the twelve runs sees it set; the
                            toggles in every cycle without a   phase of the reads against the toggle was not
                            drop                               traced cycle by cycle
=========================== ================================== ==============================================

The MBIST figure depends on the bench period, because the APB transfer and
the polling of STATUS are counted in core cycles. Release 1.2's RTL gives the
same 22,596 cycles at 0.625 ns, and the 1.6 GHz RTL gives the 22,621 cycles of
Section 5 at 0.666 ns.

The netlist checks of Section 9 run on the 1.6 GHz build as well. The reset,
MBIST and TAP-only MBIST simulations take the ``core_clk`` period from the
design file's clock and pass it to the netlist testbench as
``+core_period_ns``, so the 1.6 GHz netlist is clocked at 0.625 ns. The scan
shift simulation and the pattern simulation run on the grade's final netlist,
and the bypass testbench of Section 10 on the grade's own RTL copy. The
checks are listed below. No figure of these runs on the 1.6 GHz netlist is
given in this plan.

============================== ============================= ====================================
Check                          Make target                   1.6 GHz build
============================== ============================= ====================================
``scripts/gate_sim.py reset``  ``check-reset-sim``           final netlist, ``core_clk`` 0.625 ns
``scripts/gate_sim.py mbist``  ``check-mbist-sim``           final netlist, ``core_clk`` 0.625 ns
``scripts/gate_sim.py tap``    ``check-tap-sim``             final netlist, ``core_clk`` 0.625 ns
``scripts/scan_shift_sim.py``  ``scan-sim``                  final netlist, all 32 chains
``scripts/pattern_sim.py``     ``pattern-sim``               final netlist, the grade's patterns
bypass testbench               ``check-bypass``              ``build/fae_1g6/rtl``
============================== ============================= ====================================

``make own-checks-1g6`` runs these with the flow, scan, target, formal and
clock-tree checks of Section 9 on ``build/fae_1g6``. ``make signoff-1g6``
builds the grade to GDS, runs the sign-off command on the ``fae_1g6``
configuration and then ``make own-checks-1g6``. The hand-off checks of the
grade run with ``make check-handoff-1g6`` after ``make handoff-1g6``.

12 Low-Power Block
==================

The low-power block (specification, Section 12) is verified with the same
testbench, reference model and figures as release 1.2. Its RTL is the
1.6 GHz grade's RTL with the power patch, copied into ``build/fae_lp/rtl``
(``make lp-rtl``). The clock gates move no cycle at the ports, so the bench
and the model do not know the block. The sign-off command's bench, coverage
and mutant checks of the ``fae_lp`` configuration run on that RTL at
0.666 ns. In the function sign-off of Section 13.10 the bench passes 12 of
12 runs with the figures of release 1.2 (latencies 4 and 6 as defined in
Section 5, 2,304 cycles a codeword, MBIST 22,621 cycles), coverage reaches
98.87% of lines and 96.81% of branches, and the mutant check catches 86.7%
(26 of 30) of the mutants drawn over all modules and 85% (17 of 20) of those
in control logic. The seven survivors are the kinds of Sections 8 and 11:
the saturating increment, the column-tally queue push and
``group_fall_q``, the sequencer address through a core reset, the first
stage of the TAP's ``core_rst_n`` synchronizer, and the two that the unit
testbenches of Section 12.3 catch. One of the 50 mutants
drawn fell in a gate's enable (the fail log's clear request held at 0 in
its busy term), and the memory_clear run caught it.

12.1 Gate Occupancy
-------------------

Each gated unit kind has a checker in ``tests/power/``, bound into every
instance of it, that fails when its gate is closed at a rising edge of
``core_clk`` with ``scan_en`` low while the unit still has work. Work is
taken from the unit's function, not from the gate's enable. It is a reset,
a hold or MBIST, an event, request, clear, flush or counter clear at the
inputs, a queued event, a valid stage, a pending or returning register
access, a drain read, a record in the lane, or a macro read or write, and
for the MBIST controller a start, busy, a running march or a read still in
its compare pipeline. The checker reads whether the gate is closed from the
gated clock itself, and an unknown gate or work bit counts as a failure.

``make check-gates`` runs all twelve testbench runs with the checkers in
the simulator (about 18 s) and passes only when every run ends with the
bench's pass line and no checker fires. It reports the closed edges judged
per unit kind, so that a checker that never sees its gate closed is
noticed. The figures over the twelve runs are listed below.

================ ===== ============= ==============
Unit kind        Units Closed edges  Share of edges
================ ===== ============= ==============
retry histogram  4     2,527,858     82%
error histogram  4     2,542,688     82%
fail log         4     2,522,320     82%
MBIST controller 1     666,705       86%
================ ===== ============= ==============

``make check-gates-bad`` applies ``tests/power/bad_gate.patch``, which drops
the write-stage valid from the error histogram's gate, and passes only when
the checker fires. It fired in 12 of 12 runs, first at 261.5 ns in the
memory clear after reset (``gate closed ... with a valid write stage``). In
4 of these runs the testbench itself still passed.

12.2 Resets
-----------

Every gate is open while its domain's synchronized reset is asserted. The
four-state reset simulation and the reset, MBIST and TAP-only MBIST
simulations of Section 9 run on the low-power block's final netlist in
``make own-checks-lp``, and MBIST_STATUS reads clean after reset there.

12.3 Unit Testbenches
---------------------

The two mutants that survive the locked testbench on the 1.6 GHz RTL
(Section 11) are caught by unit testbenches of the error histogram and the
fail log (``tests/units/``), written from the units' ports with a small model
of each. ``make check-units`` runs both on the 1.6 GHz and the low-power RTL
copies (about 2 s), and ``make unit-mutants`` applies each mutant as a patch
and passes only when its testbench fails on it.

The error-histogram mutant changes only the data that an update carries. An
update takes the data of the last register access to the unit in place of
one: the write data after a write, and zero after a read. In the 1.6 GHz
RTL, and so in the low-power block's, the accumulate stage then adds one
after a write of an odd value and nothing otherwise, and in release 1.2's
RTL it would add the written value. The access registers have no reset, and the
sign-off command starts its mutant runs from all ones, so lane 1's unit
holds a write of ``0xFFFF_FFFF`` and adds one, as the design does, until its
first register access. In the runs that read the histogram, lane 1 sees no
access before the updates whose bins are read back, or its later updates
land in bins that are not read. From a start of zeros the same mutant fails
the workload, mbist, mbist_fence, limits and clear runs. The unit testbench
writes an even value and an odd value other than one, reads a bin, and
sends updates whose bins are read back.

The fail-log mutant inverts bit 13 of the drop count on the register's hold
path, so the bit toggles in every cycle without a drop. The unit testbench
compares LOG_COUNT and LOG_DROP after every record, pop and counter clear and
in the quiet cycles between, and also drives 65,835 drops, past 8,192 and up
to the count's saturation at 65,535 with the overflow flag set.

============================= ============== ========== ======================================
Test                          RTL copy       Result     Mutant run
============================= ============== ========== ======================================
``fae_error_hist_tb``         1.6 GHz, lp    1,121      756 mismatches on each copy (first:
                                             checks, 0  bin 10 reads 0x100, model 0x105)
                                             mismatches
``fae_fail_log_tb``           1.6 GHz, lp    240,041    192,140 and 192,146 mismatches (first:
                                             checks, 0  log_drop 00002000, model 00000000)
                                             mismatches
============================= ============== ========== ======================================

13 Any-Lane Testbench
=====================

The any-lane testbench runs at any lane count from 2 to 4 and judges the
two-lane derivative (specification, Section 13), whose sign-off
configuration is ``fae_2l``, as well as the four-lane releases. Up to
commit 59c3777 it stood beside the earlier four-lane testbench as
``tb/next/fae_tb.sv`` and was called the successor; since then it is the
locked testbench ``tb/fae_tb.sv``, read through the unchanged
``tb/files.f`` by every configuration. It is the earlier testbench of
Sections 1 to 8 with the changes of this section. It reads the same
packages and takes ``LANES`` from the reference model, and its twelve runs
are those of Section 4. At four lanes it drives the stimulus of the
earlier testbench cycle for cycle and makes every one of its checks, which
Section 13.3 showed on release 1.4's RTL. In this section "locked
testbench" names the earlier one, as it stood up to 59c3777, and
"successor" the any-lane one. Up to 59c3777 the configuration
``fae_lp_next`` judged release 1.4's RTL with the successor; it was removed
with the change, since ``fae_lp`` now does the same.

13.1 Lane Numbers and Patterns
------------------------------

The locked testbench names lanes 2 and 3 in its MBIST, memory-clear,
SEC-DED, limits and register tests, assigns four-element patterns and writes
a 64-bit flip word, so it does not elaborate at two lanes. The successor
changes these places as listed below. Every change is the identity at four
lanes.

.. list-table::
   :header-rows: 1

   * - Place in the locked testbench
     - Successor
     - At two lanes
   * - lanes 2 and 3 in fault loads, entry reads and writes, SEC-DED flips
       and register addresses
     - ``fold_lane()`` of the model package (the lane modulo ``LANES``)
     - lanes 0 and 1
   * - ``fail_permille`` patterns ``'{500, 0, 1000, 500}`` and
       ``'{1000, 0, 0, 0}`` of the limits run
     - set in a loop over ``LANES``
     - 500 and 0, and 1000 and 0
   * - ``flips[63:48]``, LOG_COUNT and LOG_DROP of lane 3 in the limits run
     - the last lane
     - lane 1
   * - random site data and flip words ``{$urandom(), $urandom()}``
     - one function that draws the same two words at every lane count and
       keeps ``LANES`` x 16 bits
     - the low 32 bits
   * - MBIST_RESULT[19] in the read-only list of the registers run
     - the last macro
     - MBIST_RESULT[9]
   * - first register read of a column-tally entry after MBIST
     - ``check_read_after_mbist()`` of the model, which follows the reads of
       one macro in order
     - lanes 0 and 1 are each read twice

The limits run takes the last lane in place of a folded lane 3, because at
three lanes lane 3 folds onto lane 0, which the same test fills to overflow.
In the mbist run a folded lane carries the faults of two lanes, so lane 0's
macros hold those of lanes 0 and 2, and each of the ten macros of the
two-lane block (index 5 x lane + kind) reports its own first failing read
over the TAP and APB. After MBIST an open cell returns the bit of its macro's
previous read, which for the second read of one macro is the first read,
and the model keeps that read for each direction of the march's last
element.

13.2 Checks of Its Own
----------------------

The checks added by the successor are listed below, with the two-lane
figures of the document "FAE Interface Specification", Section 7. All but
the record lane check run only where ``LANES`` is below 4, so the four-lane stimulus stays
that of the locked testbench. The record lane check changes no stimulus and
runs at every lane count.

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - What it holds
   * - record lane
     - every run
     - ``rec_data[63:62]`` is below ``LANES`` whenever ``rec_valid`` is 1,
       so its upper bit is 0 at two lanes
   * - ID and IDCODE
     - registers, tap_resets
     - ID reads 0xFAE0_0201 and IDCODE 0x1FAE_2001 at two lanes
   * - MBIST_STATUS length
     - mbist
     - a marker shifted in behind the results leaves after 3 + 18 x
       ``MACROS`` bits (183 at two lanes)
   * - absent register blocks
     - registers
     - a read and a write of all ones at each of 16 words of every absent
       lane block (0x300 and 0x400 at two lanes), at the words of CLEAR,
       MBIST_CTRL and SRAM_CMD among them, and of MBIST_RESULT[10] to [19]
       end in pslverr and read 0, and afterwards STATUS, CW_LEN, ECC_LIMIT,
       RETRY_BANK, MBIST_FAIL and every counter of the lanes that exist read
       unchanged
   * - absent SRAM lanes
     - registers
     - a write and a read of each kind in lanes 2 and 3 end in pslverr,
       SRAM_RDATA_LO and SRAM_RDATA_HI keep the word of the read before, and
       the entry of the lane that the low lane bit names reads unchanged
   * - column-tally write under updates
     - pages
     - a register write of column-tally entry 0 during pages of 8 beats, in
       16 trials whose stream starts 0 to 15 cycles after the write, so
       that the write meets each stage that forwards to a later update
   * - error count through bit 31
     - limits
     - an error-histogram bin written as 0x7FFF_FFFE counts on to
       0x8000_0001
   * - counts in use
     - registers
     - the error bin that the last page filled after register reads of the
       histogram, and LOG_DROP read four times while records wait in every
       lane, since the fail log's clock stops once a lane is idle

The last three answer mutants that survived the first sign-off run of the
derivative (Section 13.6).

13.3 Comparison at Four Lanes
-----------------------------

The comparison retired from CI when the successor became the locked
testbench: its figures below were taken at commit 5ba2fc6 and the bad-input
run of Section 13.4 at the same commit. To rerun both, check out commit
59c3777, the last that holds both testbenches, and run ``make lp-rtl
compare-benches compare-benches-bad``.

``make compare-benches`` runs ``scripts/compare_benches.py`` on release
1.4's RTL (``build/fae_lp/rtl``). The script writes an instrumented copy of
each testbench into the build folder. In both copies every ``if`` whose
branches call ``mismatch`` counts its condition each time it is evaluated,
the count is printed when the run ends, and a monitor prints every value
change of each port of ``dut`` with its time at the end of its time step.
The locked testbench holds 132 such conditions and the successor 144, and
all 37 ports are traced. Both copies run the twelve runs of
``design_lp.json`` in the simulator (four states, ``+period_ns=0.666``),
four at a time. A run is equal when both testbenches pass, their port
traces are equal change for change (within a time step the last value of
each port that changed, in port order), the successor's check count is at
least the locked testbench's and their FIGURE lines are equal. A missing
run, trace, count or port list, an unparsed line, a crash or a time-out
fails the comparison.

The results of ``make compare-benches`` are listed below. Every run is
equal, and the whole comparison takes about 15 s.

================== ============ ============= ============= ============================================
Run                Port changes Checks,       Checks,       FIGURE lines (equal in both)
                                locked        successor
================== ============ ============= ============= ============================================
workload           133,931      270,851       296,406       codeword_cycles 2304,
                                                            fail_latency_cycles 4,
                                                            verdict_latency_cycles 6
mbist              381,765      1,528,218     1,685,039     mbist_cycles 22621
resets             304,718      773,654       849,682
tap_resets         249,660      945,124       1,041,851
memory_clear       186,143      679,148       747,736
mbist_fence        377,132      615,465       673,595
secded             90,766       346,182       381,309
records, seed 7    146,368      287,596       312,010
pages              151,810      501,586       551,795
limits             242,907      556,588       609,320
clear              345,632      990,700       1,088,252
registers          77,388       297,250       327,437
================== ============ ============= ============= ============================================

The successor's surplus is the record lane check, evaluated in every core
cycle, and the checks of the model after MBIST. The sign-off command runs
the testbenches in Verilator, where the end of each of the twelve runs fell
on the same core cycle for both: the bench logs of ``signoff run
signoff/fae_lp.toml -j 4 --only bench --out build/so-lp-bench`` and of the
``fae_lp_next`` run of Section 13.5 give the same ``test NAME done at
cycle N`` line in every run (workload at cycle 25,631, mbist at 156,893).

13.4 Bad Input
--------------

``make compare-benches-bad`` applies ``tests/next/moved_cycle.patch`` to a
copy of the successor, in which the workload's first page starts one core
cycle later, and runs the comparison on the workload run. The target passes
only when the comparison fails with exactly one problem, on the port
traces of that run. It printed:

::

    compare_benches: test=workload          133931    270851    296402  FAIL
    compare_benches: problem test=workload trace: port traces differ from 1498.950 ns, exp_data: locked 346b, next 0
    compare-benches-bad: the moved cycle was caught on the port traces alone

The moved copy still passed its own run with equal figures, so only the
traces tell it from the locked testbench.

13.5 Sign-Off Function Checks
-----------------------------

The function checks of the sign-off command were run on three
configurations, each with its own output folder:

- ``signoff run signoff/fae_2l.toml -j 4 --only lock,design,bench,coverage,mutants --out build/so-2l-function``
- ``signoff run signoff/fae_lp_next.toml -j 4 --only lock,design,bench,coverage,mutants --out build/so-lpnext-function``
- ``signoff run signoff/fae_lp.toml -j 4 --only mutants --out build/so-lp-mutants``

The figures are listed below. The locked testbench's figures on release
1.4's RTL are those of its own mutant run, and its bench figures those of
Section 12.

============================== ===================== ================ ================
Figure                         fae_2l (two lanes)    fae_lp_next      fae_lp, locked
                                                     (release 1.4)    testbench
============================== ===================== ================ ================
bench runs passed              12 of 12              12 of 12
bench_codeword_cycles          2,304                 2,304
bench_fail_latency_cycles      4 (limit 5)           4 (limit 5)
bench_verdict_latency_cycles   6 (limit 7)           6 (limit 7)
bench_mbist_cycles             22,621                22,621
line coverage                  100%                  99.82%
branch coverage                98.36%                98.18%
mutants caught, all drawn      100% (30 of 30)       90% (27 of 30)   90% (27 of 30)
mutants caught, control logic  90% (18 of 20)        85% (17 of 20)   85% (17 of 20)
============================== ===================== ================ ================

The verdict latency is the figure of Section 5. The coverage and mutant
figures of the current RTL are those of Section 13.10.

At four lanes the successor draws the same mutants as the locked testbench
and catches the same ones, so its ratios are not below the locked
testbench's. The first ``fae_2l`` run, before the last three checks of
Section 13.2, caught 93.3% (28 of 30) and 80% (16 of 20).

13.6 Surviving Mutants
----------------------

Every survivor of the three runs is listed below. Mutant numbers are those
of the run named. The six survivors at four lanes are the same in
``fae_lp_next`` and ``fae_lp``, and are the kinds of Sections 8 and 11. The
two mutants of the ``fae_2l`` draw that the command proved equivalent were
replaced and are not survivors.

.. list-table::
   :header-rows: 1

   * - Run and mutant
     - Place and change
     - Analysis
     - Test
   * - fae_lp_next 1, fae_lp 1
     - ``fae_error_hist``, lane 1: an update takes the issue data of the
       last register access in place of one
     - Section 12.3: from the all-ones start, lane 1 holds a write of
       ``0xFFFF_FFFF`` and adds one until its first access
     - ``fae_error_hist_tb`` with ``tests/units/mutant_error_hist.patch``
   * - fae_lp_next 8, fae_lp 8
     - ``fae_pkg``, ``increment_saturate32`` in lane 3's CORR_COUNT: bit 23
       stuck at 0 in the all-ones test, so the count wraps
     - the count saturates only after 2\ :sup:`32` corrected words
     - ``fae_pkg_sums_tb`` with ``mutant_saturate_all_ones.patch``
   * - fae_lp_next 23, fae_lp 23
     - ``fae_column_tally``, lane 3: a full event queue refuses a group end
       also in a cycle in which its head issues
     - only pages shorter than 8 beats fill the queue, and the interface
       lets such pages lose updates, so no bench run may fail on it
     - ``fae_column_tally_tb`` with ``mutant_column_queue_push.patch``
   * - fae_lp_next 93, fae_lp 93
     - ``fae_column_tally``, lane 2: ``group_fall_q`` goes on adding past
       16,384 beats
     - equivalent: past 16,384 beats no group is open, the sum leaves the
       unit only in an event of an open group, and the next page start
       reloads it, so no output of the unit changes
     - none; no test can show it
   * - fae_lp_next 101, fae_lp 101
     - ``fae_fail_log``, lane 1: bit 13 of the drop count toggles in every
       cycle without a drop
     - the bit toggles only while the fail log's clock runs, and no read of
       LOG_DROP in the four-lane runs finds it set
     - ``fae_fail_log_tb`` with ``tests/units/mutant_fail_log.patch``
   * - fae_lp_next 106, fae_lp 106, fae_2l 101
     - ``fae_mbist``: sequencer 0's address keeps its value through a core
       reset
     - the output register takes the stale address at the next start, so
       ``deep_addr`` carries it for one cycle with ``deep_ce`` at 0, which
       the wrappers register and the macros ignore
     - ``fae_mbist_tb`` with ``mutant_mbist_address_reset.patch``
   * - fae_2l 111
     - ``fae_mbist``: ``issuing`` inverted, so busy falls one cycle early,
       while the clear's last write is still in the output registers
     - the wrappers' select lasts one cycle longer than busy, so the write
       still lands, and STATUS shows done one core cycle sooner, which the
       interface leaves free
     - ``fae_mbist_tb`` with ``mutant_mbist_issuing.patch``
   * - fae_2l 0, 6, 92 and 100 of the first run
     - error-histogram issue data (lane 1), ``increment_saturate32`` bit 31
       stuck at 1 (lane 0's error histogram), the drop count's bit 13
       (lane 1), the column tally's forward from the write stage lost
       (lane 0)
     - reachable at the ports with stimulus that the four-lane runs lack
     - caught in the second run by the registers, limits, registers and
       pages runs, through the checks of Section 13.2

The unit testbenches are in ``tests/next/`` and follow those of Section
12.3. ``fae_pkg_sums_tb`` calls the saturating increment and sums of the
package with every count one bit short of all ones, the largest values and
random ones. ``fae_mbist_tb`` drives the MBIST controller with memory models
behind wrapper-like registers and checks in every cycle that an address
leaves only with its operation, that busy covers every operation and falls
only after a cycle without one, that done follows busy, that every output
rests from a reset to the next start, and that a start while busy leaves
the run's length unchanged. ``fae_column_tally_tb`` sends bursts of 1 to 12
group ends, one a cycle, to entry 0, and reads it back: a burst of 8 must
arrive whole, and a longer burst of *n* must keep at least 8 + (*n* - 8) / 2,
since a full queue still takes the group end of each cycle in which its head
issues.

``make check-next-units`` runs the three on release 1.4's RTL and on the
two-lane copy, and the error-histogram and fail-log testbenches on the
two-lane copy. ``make next-unit-mutants`` then applies each mutant patch to
a copy of each RTL copy and passes only when its testbench fails. The
results are listed below.

========================= ========== =========== ===============================================
Testbench                 RTL copies Checks, no  Mutant run (first mismatch)
                                     mismatch
========================= ========== =========== ===============================================
``fae_pkg_sums_tb``       lp, 2l     200,355     all-ones: 2 mismatches (``increment_saturate32``
                                                 of ``ffffffff`` gives 0); bit 31: 2 mismatches
                                                 (``7fffffff`` stays)
``fae_mbist_tb``          lp, 2l     434,282     address reset: 3 (``deep address 476 without
                                                 an operation``); issuing: 2 (``busy falls
                                                 right after a cycle with an operation``)
``fae_column_tally_tb``   lp, 2l     48          queue push: 1 (``a burst of 10 group ends
                                                 keeps 8, at least 9 expected``)
``fae_error_hist_tb``     2l         1,121       756 mismatches, as on the other copies
``fae_fail_log_tb``       2l         240,041     192,146 mismatches, as on the other copies
========================= ========== =========== ===============================================

13.7 Continuous Integration
---------------------------

``make ci-next`` builds the lanes copy and release 1.4's RTL, runs ``signoff
run signoff/fae_2l.toml --only lock,design,bench`` into
``$(CI_OUT)/function-2l``, then ``make next-unit-mutants``. Up to commit
59c3777 it also ran the successor on release 1.4's RTL (``fae_lp_next``) and
``make compare-benches`` and ``compare-benches-bad``, and took 50 s at four
threads with the RTL copies already built.

13.8 Fault Table of the SRAM Models
-----------------------------------

The memory-clear run of both testbenches loads 20 bit flips into the SRAM
models' fault table (four fail-log entries and one column-tally entry of
each of four lanes, folded onto the lanes that exist at two lanes). The
table held 16 entries and dropped the rest without a message, so four of
lane 3's flips were never loaded. It now holds 32, and a fault that finds
the table full fails the run with an error. With 16 entries the locked
testbench's memory-clear run on release 1.4's RTL now fails on the four
dropped flips (``fault table full: 16 faults, g_lane[3].u_lane.u_fail_log.
at entry 1 bit 10 dropped``). With 32 the sign-off bench check passes for
``fae``, ``fae_eco``, ``fae_1g6`` and ``fae_lp`` with the locked testbench
and for ``fae_2l`` with the successor, and ``make compare-benches`` gives 12
of 12 equal runs with the port changes and check counts of Section 13.3,
those of the memory-clear run included. The three sign-off runs of Section
13.5 were made again at commit 5ba2fc6, with the larger table, and gave the
same figures and survivors.

13.9 What Was Not Run
---------------------

Up to commit 59c3777 the gate-level simulations of the sign-off command
(gatesim) were not run for ``fae_2l``, whose netlist did not exist then;
run 15's sign-off ran them (Section 14). The comparison of Section 13.3 runs in the
four-state simulator, and in Verilator only the last cycle of each run was
compared. No three-lane RTL was built, so the successor has run at two and
at four lanes only. Mutant 93 of the four-lane draw has no test, since no
output of its unit changes. The unit testbenches run in the simulator
through make and are not given to the sign-off command as extra benches.

13.10 Every Configuration on the Locked Testbench
-------------------------------------------------

The function checks of the sign-off command run on all five configurations,
each into its own output folder (``signoff run signoff/NAME.toml -j 4
--only lock,design,bench,coverage,mutants --out DIR``). On the RTL of commit
e3a7ec1 all five ended PARTIAL with the five checks passed. The bench check
passed 17 of 17 items, the twelve runs among them, in every configuration.
The figures are listed below. The bars are 90% of lines and of branches,
85% of the 30 mutants drawn over all modules (26 of 30) and 70% of the 20
drawn in control logic (14 of 20).

=============== =========== =========== ================= ================= =========================
Configuration   Lines       Branches    Mutants, all      Mutants, control  Survivors
=============== =========== =========== ================= ================= =========================
fae (1.1)       98.79%      97.05%      90.0% (27 of 30)  80% (16 of 20)    7, 22, 23, 93, 104, 108,
                                                                            109
fae_eco (1.2)   98.80%      96.65%      90.0% (27 of 30)  80% (16 of 20)    7, 22, 23, 93, 104, 108,
                                                                            109
fae_1g6 (1.3)   98.87%      96.81%      86.7% (26 of 30)  80% (16 of 20)    1, 8, 22, 23, 93, 100,
                                                                            105, 110
fae_lp (1.4)    98.87%      96.81%      86.7% (26 of 30)  85% (17 of 20)    1, 8, 22, 24, 93, 101,
                                                                            106
fae_2l (1.5)    99.04%      96.99%      93.3% (28 of 30)  90% (18 of 20)    6, 22, 101, 102
=============== =========== =========== ================= ================= =========================

Releases 1.3 and 1.4 stand at the bar of 26 of 30. Every run gave a codeword
every 2,304 cycles, a fail mask after 4 cycles and ``bench_verdict_latency_cycles``
of 6, as defined in Section 5. MBIST took 22,621 cycles, and 22,596 at
1.6 GHz.

Most survivors are analysed, with their tests, in other sections: the
saturating increment, the column-tally queue push and ``group_fall_q``, the
sequencer address and ``beat_accepted`` through a core reset and
``access_wdata_q`` (Section 8), and the error-histogram issue data and the
drop count's bit 13 (Sections 11 and 12.3). Each RTL has its own draw, so
the numbers differ between configurations. The survivors that the TAP's ``core_rst_n`` synchronizer
and the page length add are listed below. The sign-off's mutant check runs
only the locked testbench, so the directed tests that kill them are run by
``make check-directed-mutants`` (Section 15.5).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Analysis
     - Directed test
   * - 22 in every configuration
     - ``fae_async_reset_sync``, ``u_tap.u_core_reset_sync``: ``stage_q[0]``
       stuck at 1, so the status copies show again one ``tck`` edge after
       the release of ``core_rst_n``
     - the locked testbench never captures MBIST_STATUS at the second
       ``tck`` edge after a core reset, the one capture that differs
     - ``release_capture`` kills the planted ``core_reset_stage`` (the same
       edit) in every release
   * - fae_2l 6
     - ``fae_compare``, lane 1: the enable ``if (accept)`` of the page length
       counter stuck at 1 in the logic of ``page_bounded_q``
     - the locked testbench never writes PAGE_LEN, so no page has a length
       of its own
     - ``page_end`` kills the planted ``page_count_on``, ``page_count_off``
       and ``page_count_inverted``, which change the same enable for the
       whole counter
   * - fae_2l 102
     - ``fae_compare``, lane 0: ``page_last`` stuck at 0 in ``accept &&
       page_last``, so a page's last beat never ends its codeword
     - as for 6
     - ``page_end`` kills the planted ``page_last_low`` (the same edit),
       ``page_last_high`` and ``page_last_inverted``

The coverage check lists the lines and branches that the locked testbench
leaves uncovered. Those of the page length are the PAGE_LEN write in
``fae_regs``, its two clamp conditions and its entry in the read
multiplexer, and the branch in ``fae_compare`` that disarms a lane at a
page's last beat, since the locked testbench never writes PAGE_LEN. The
branch of ``fae_regs`` that ends an SRAM access aborted by MBIST is not
reached either. The TAP start takes effect at the falling edge of ``tck`` in
Update-DR, so all eight SRAM writes that the clear run races against a TAP
start (Section 4.11) are refused, and none is aborted.

14 Netlist Simulations of the Two-Lane Derivative
=================================================

The netlist simulations of Section 9 (scan shift, reset, MBIST, TAP-only
MBIST and scan patterns) run at any lane count. The scan shift simulation
takes its chains from the chain file and needs no lane count. The other
scripts count the lanes from the macros of the netlist, with ``site_data``
16 bits wide for each, and fail when make's ``LANES`` (4 unless set) names
another count. The two-lane
build passes ``LANES=2``. The testbenches size the per-lane buses, the
macro count (five a lane) and the MBIST_STATUS length (3 + 18 x ``MACROS``
bits, 183 at two lanes) from that count, and take the ID and IDCODE of the
document "FAE Interface Specification", Section 7. At four lanes every run
keeps its stimulus and checks (Section 14.4).

14.1 Fault Loads
----------------

The stuck-at cells of each MBIST run are listed below. At four lanes they
are those of the released block. At other lane counts every lane carries a
fault, in another macro kind in each lane, and the TAP-only run adds one at
the last address and bit of lane 0's column tally.

============== ===== ============================ ========== ======= ===
Run            Lanes Macro (index)                Fault      Address Bit
============== ===== ============================ ========== ======= ===
mbist, APB     4     lane 2 error histogram (13)  stuck-at 1 90      13
mbist, TAP     4     lane 1 column tally (5)      stuck-at 0 1,234   37
tap, run 1     4     lane 0 retry bank 0 (1)      stuck-at 0 7       0
tap, run 1     4     lane 3 fail log (19)         stuck-at 1 255     63
mbist, APB     2     lane 0 error histogram (3)   stuck-at 1 90      13
mbist, APB     2     lane 1 retry bank 1 (7)      stuck-at 0 200     50
mbist, TAP     2     lane 0 fail log (4)          stuck-at 1 17      40
mbist, TAP     2     lane 1 column tally (5)      stuck-at 0 1,234   37
tap, run 1     2     lane 0 retry bank 0 (1)      stuck-at 0 7       0
tap, run 1     2     lane 1 fail log (9)          stuck-at 1 255     63
tap, run 1     2     lane 0 column tally (0)      stuck-at 1 2,047   38
============== ===== ============================ ========== ======= ===

The second TAP-only run has no fault. Every MBIST_RESULT register and every
macro's field of MBIST_STATUS is compared, with 0 where the macro has no
fault. Below four lanes the TAP-only run also shifts a 16-bit marker in
behind MBIST_STATUS and expects it to leave after exactly that length.

14.2 Runs on the Two-Lane Netlist
---------------------------------

The runs were first made at commit 416448a on the final netlist of run
15's first layout (SHA-256 be1d7829fe3d3f19...) and the chain file of its
placement, both copied into a build folder of their own. ``-o`` keeps make
from rebuilding the final database, which the copy lacks. They were made
again at commit 868fbce on the release layout of run 15 in ``build/fae_2l``
(``make LANES=2 ...`` through the derivative's make variables, as ``make
own-checks-2l`` runs them) and gave the same results and figures, the bad
inputs included.

::

    make -o build/fae_2l/final/fae.odb BUILD=build/fae_2l DESIGN=design_2l.json LANES=2 \
        scan-sim check-reset-sim check-mbist-sim check-tap-sim check-mbist-sim-bad check-tap-sim-bad

The results are listed below. Each run took 1 to 5 s.

=================== ======== ==================================================
Run                 Passed   Figures
=================== ======== ==================================================
``scan-sim``        32 of 32 chains of 318 to 319 flops, 383 shift cycles
``check-reset-sim`` 13 of 13 ID 0xFAE0_0201, IDCODE 0x1FAE_2001, STATUS.ready
                             2,112 cycles after reset, outputs as specified
                             over 3,804 cycles
``check-mbist-sim`` 25 of 25 done 22,590 cycles after the APB start and 23,071
                             after the TAP start, MBIST_FAIL 0x088 and 0x030,
                             MBIST_RESULT[3] 0x800D_005A, [7] 0x8032_00C8, [4]
                             0x8028_0011 and [5] 0x8025_04D2 over APB and the
                             TAP, the other eight 0 in each run, outputs as
                             specified over 60,791 cycles
``check-tap-sim``   11 of 11 done at the Capture-DR 22,612 core cycles (752
                             tck periods, 93 polls) after Update-DR in both
                             runs, macros 0, 1 and 9 failing first at 2,047
                             bit 38, 7 bit 0 and 255 bit 63, MBIST_STATUS 183
                             bits long
=================== ======== ==================================================

A netlist written from the layout's clock-tree DEF, before the final netlist
existed, gave the same counts and figures.

14.3 Bad Inputs
---------------

Each run was seen to fail on the bad inputs listed below. The two make
targets pass only when their run fails on the readout alone.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Result
   * - first fault of each run expected one address higher (``make
       check-mbist-sim-bad``)
     - mbist
     - 4 checks failed, MBIST_RESULT[3] (``reads 800d005a, expected
       800d005b``) and [4] over APB, and MBIST_STATUS over the TAP in both
       runs
   * - the same (``make check-tap-sim-bad``)
     - tap
     - MBIST_STATUS of run 1 failed
   * - chain file with one flop of chain 7 left out
     - scan shift
     - ``chain 7 (318 flops): 28 of 66 bits wrong``
   * - testbench of commit d78ff76 (four lanes) on the two-lane netlist
     - reset
     - ``ID reads fae00201`` and ``IDCODE reads 1fae2001`` failed
   * - ``LANES=4`` on the two-lane netlist
     - every run
     - ``fae.v has 2 lanes, the build 4``
   * - two-lane lane count on release 1.4's netlist, run by hand
     - tap, reset
     - ``MBIST_STATUS is 183 bits long (marker 0000 after them)`` failed,
       and the ID and IDCODE checks

At four lanes the bad-address targets fail 4 and 1 checks in the same way,
on MBIST_RESULT[13] and [5] and MBIST_STATUS.

14.4 Four-Lane Runs
-------------------

Release 1.4's final netlist and chain file were copied from its build, and
the runs were made before the change (commit d78ff76) and at commit 416448a
with the command below. Release 1.4 has no stuck-at patterns, so the
pattern simulation ran on release 1.3's netlist and patterns, before the
change and at commit 52342b2 (``make pattern-sim``, 2,000 patterns).

::

    make -o build/fae_lp/final/fae.odb BUILD=build/fae_lp DESIGN=design_lp.json \
        scan-sim check-reset-sim check-mbist-sim check-tap-sim

The results are listed below. The simulator log of every run was equal byte
for byte before and after the change.

=================== ====================================== ==========
Run                 Before                                 After
=================== ====================================== ==========
``scan-sim``        32 of 32, 606 to 607 flops, 671 cycles the same
``check-reset-sim`` 13 of 13                               the same
``check-mbist-sim`` 23 of 23, done 22,590 and 23,078       the same
                    cycles after the start
``check-tap-sim``   10 of 10, done at 22,612 and 22,613    the same
                    core cycles
``pattern-sim``     39,292,026 bits compared, 0            the same
                    mismatches
=================== ====================================== ==========

14.5 What Was Not Run
---------------------

No stuck-at patterns exist for the two-lane netlist, so its pattern
simulation was not run. Its testbench elaborated at two lanes and applied
one load, with no bit compared. No three-lane netlist was built, and the
ID and IDCODE of a three-lane block are not specified, so its reset run
would fail. The runs judge the final netlist named in Section 14.2, and a
later layout needs them again.

15 Directed Testbench
=====================

The directed testbench ``fae_directed_tb`` (``tests/directed/fae_directed_tb.sv``)
checks four rules of the specification at the exact core cycles and ``tck``
edges that the twelve runs of Section 4 do not reach. It drives ``fae`` at
its ports only, as instance ``dut``, at the lane count of the release, and
acts inside the design only through the fault table of the SRAM models, as
in Section 1. ``core_clk`` runs at the period of the release's design file
and ``apb_clk`` at 5 ns. ``tck`` has a 20 ns period and runs only inside the
TAP tasks, so that a test can stop it in any state.

A monitor records every fail mask, verdict and record with the ``core_clk``
edge at which it leaves. Each phase of a test then compares them with the
expected events at their exact edges, and an event that is missing, extra or
at another edge fails. Masks, verdicts and ``rec_data`` must be 0 while
their valids are 0, and no valid may be unknown. The simulator runs the
testbench in four states (``tools/directed_sim.sh``), one run a test, and
``scripts/directed_test.py`` judges each run from its log. A run passes when
the simulator exits with 0 and the last line is ``BENCH PASS``. A time-out,
a missing file or a log without its summary line fails, and each test's
watchdog counts as a failed check.

15.1 Tests
----------

The tests are listed below with the rule that each checks.

.. list-table::
   :header-rows: 1

   * - Test
     - Rule
     - Stimulus and checks
   * - ``tap_start``
     - the instruction and the MBIST start are updated on the falling edge of
       ``tck`` in Update-IR and Update-DR, as IEEE 1149.1 gives it, and
       ``tck`` may stop after that edge (FAE Interface Specification,
       Sections 5 and 6.3)
     - an MBIST start from the TAP with ``tck`` stopped low after its falling
       edge in Update-DR, and again with one more ``tck`` period into
       Run-Test/Idle. STATUS must show busy 300 and 3,300 core cycles after
       ``tck`` stops, and the run must end passed within 30,000 cycles. Then
       MBIST_CTRL captures busy 1 during a run and 0 after it, a scan with
       bit 0 clear starts nothing, and IDCODE, BYPASS, MBIST_STATUS and
       IDCODE after Test-Logic-Reset are read
   * - ``page_end``
     - a verdict leaves at most 7 cycles after a codeword's last beat, and
       with a page length given, beat PAGE_LEN - 1 is the page's last beat
       and ends its partial codeword (FAE Interface Specification, Sections
       3.1, 3.4 and 4.2)
     - CW_LEN 8, ECC_LIMIT 0, PAGE_LEN 11 and a page of 11 beats with one
       flipped bit in beat 9 of the last lane. Both verdicts must leave
       exactly 6 cycles after their last beats (beats 7 and 10), with every
       lane's flag and count, and the masks, record, lane counters, flip
       tallies and error- and retry-histogram entries are checked. Beats
       after the last beat must give no masks. Further pages cover PAGE_LEN
       0 (the partial codeword ends at the next page start), a page start
       before the page's last beat, a page of 16 beats and two codewords
       with gaps, PAGE_LEN 3 stored as 8, the next page in the cycle after a
       page's last beat and stray beats after it. The register's reset
       value, clamps, byte strobes and unmapped neighbours are checked, and
       its value must survive an APB reset and be cleared by a core reset
   * - ``status_capture``
     - from the assertion of ``core_rst_n`` until the next MBIST start, a
       capture of MBIST_STATUS shows the results from before the reset or
       busy 0, done 0 and every field 0 (FAE Interface Specification,
       Section 5)
     - three stuck cells, whose failing word is read whole over APB and the
       TAP. Then, for each offset, a 50 ns core reset with the Capture-DR
       edge 1 to 65 ns after its fall, with ``tck`` running (4 ns steps) and
       with ``tck`` stopped in Capture-DR (16 ns steps). Each capture must be
       the failing word or all zeros
   * - ``release_capture``
     - the same rule at the second ``tck`` edge after the release, where the
       TAP's synchronizer of ``core_rst_n`` alone hides the status copies
     - a failing MBIST run, ``tck`` stopped in Select-DR, a 50 ns core reset,
       and ``tck`` restarted 10 ns and 500 ns after the release, so that the
       capture falls on the second ``tck`` edge after it. The capture must be
       the whole failing word or all zeros, never a mix
   * - ``start_capture``
     - the results hold until the next start or a core reset, and while
       MBIST is busy the result fields capture as 0. ``tck`` may stop in
       any state (FAE Interface Specification, Sections 5, 6.1 and 6.3)
     - three stuck cells and a failing run. ``tck`` stops low in Capture-DR
       or Select-DR, MBIST_CTRL is written 1 over APB, and ``tck`` restarts
       100, 200, 300, 600, 1,000 and 3,000 core cycles later, one start for
       each. The Capture-DR case is repeated with a shift through Pause-DR,
       and a start from the TAP with ``tck`` stopped in Update-DR is
       captured after 300 and 3,000 cycles. Each capture must be the failing
       word, or busy 1 with done, failed and every result field 0. STATUS
       must still show busy after the shift, and each run must end failed
       with the same MBIST_FAIL, MBIST_RESULT and MBIST_STATUS as the first

In ``page_end`` every codeword's verdict, the partial last codeword's
included, leaves 6 cycles after its last beat when the page length is given.
This is the figure of Section 5 counted from the last beat.

15.2 Make Targets
-----------------

The make targets are listed below. ``DIRECTED_TESTS`` selects tests (all five
unless set), ``DIRECTED_SEED`` sets the seed (1) and ``DIRECTED_SECONDS``
the time limit of each run (120 s).

=========================================== ===================================================
Target                                      Runs
=========================================== ===================================================
``check-directed``                          release 1.1 from ``rtl/``
``check-directed-eco``, ``-1g6``, ``-lp``,  releases 1.2 to 1.5 on their patched RTL copies,
``-2l``                                     each at its own ``core_clk`` period
``check-directed-all``                      all five releases, and fails when one fails
``check-directed-rev DIRECTED_REV=REV``     all five releases on the RTL and patches of the
                                            committed revision REV, exported into the build
                                            folder, with the testbench of the checkout
``check-directed-mutants``                  the planted mutants of Section 15.5
=========================================== ===================================================

``make ci`` runs ``check-directed-all`` and ``check-directed-mutants``.
``make own-checks`` does not run these targets, and the sign-off command's
bench, coverage and mutant checks do not run the directed testbench.

15.3 Results
------------

``make check-directed-all`` at commit e3a7ec1 passed every test on every
release in 71 s. The check counts are listed below.

======== ============= ============ ================== ===================
Release  ``tap_start`` ``page_end`` ``status_capture`` ``release_capture``
======== ============= ============ ================== ===================
1.1      512           751          124                13
1.2      512           751          124                13
1.3      488           751          124                13
1.4      512           751          124                13
1.5      512           591          124                13
======== ============= ============ ================== ===================

At commit ecfb0c4 the target passed every test on every release again, and
``start_capture`` passed 276 checks in each.

15.4 Bad Input
--------------

The bad input of the testbench is the RTL of commit d751d7e, whose TAP
updates on the rising edge of ``tck``, with no PAGE_LEN register and no
synchronizer of ``core_rst_n`` in the TAP. ``make check-directed-rev
DIRECTED_REV=d751d7e`` failed every test on every release, as listed below.

.. list-table::
   :header-rows: 1

   * - Test
     - Failed checks
     - First failures (release 1.1)
   * - ``tap_start``
     - 2 of 512 (2 of 488 in release 1.3)
     - ``STATUS 00000001 300 cycles after tck stopped, MBIST not busy``, and
       so at 3,300 cycles
   * - ``page_end``
     - 128 of 710 (84 of 550 in release 1.5)
     - ``PAGE_LEN (0x078) is not mapped``, ``no verdict_valid at edge 2528``
   * - ``status_capture``
     - 14 of 138
     - ``capture 5 ns after core_rst_n fell: busy 0 done 1 failed 0, 0 macro
       fields set``, and so at every offset to 41 ns, and at 17 to 65 ns
       with ``tck`` stopped in Capture-DR
   * - ``release_capture``
     - 2 of 15
     - ``capture at the second tck edge after the release, tck restarted 10
       ns after it: busy 0 done 1 failed 0, 0 macro fields set``, and so at
       500 ns

The bad input of ``start_capture`` is the RTL of commit 67ce679, whose TAP
saw busy and done only through two-stage ``tck`` copies. ``make
check-directed-rev DIRECTED_REV=67ce679 DIRECTED_TESTS=start_capture``
failed 13 of 289 checks in every release. With ``tck`` stopped in
Capture-DR the captures at 100 and 200 cycles read the failing word, the
one at 300 cycles read ``busy 0 done 1 failed 0, 0 macro fields set``, and
those from 600 cycles on read the new run's first results as a completed
run (``busy 0 done 1 failed 1, 1 macro fields set``). With ``tck`` stopped
in Select-DR the captures failed from 200 cycles on. The starts from the
TAP passed, because the instruction scan that follows them lets the
copies settle.

15.5 Planted Mutants
--------------------

``make check-directed-mutants`` plants 27 one-line mutants, each in a
copy of one release's RTL, and passes only when the named test fails on
every one of them. A kill counts only when checks fail, the watchdog
included, so that a copy that does not compile or a run cut off by the time
limit is not taken for a kill. The mutants take the places of the
survivors that the locked testbench leaves in the TAP's synchronizer and in
the two-lane compare (Section 13.10), and cover the TAP's view of MBIST busy
and its clean-up of MBIST_STATUS after the capture. The edits are listed
below.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Releases
     - Edit
     - Killed by
   * - ``core_reset_stage``
     - 1.1 to 1.5
     - ``fae_async_reset_sync``: the first stage of the TAP's ``core_rst_n``
       synchronizer stuck at 1 (``stage_q <= {1'b1, 1'b1}``)
     - ``release_capture``, 2 of 15 checks failed in each release
       (``capture at the second tck edge after the release, tck restarted 10
       ns after it: busy 0 done 1 failed 0, 0 macro fields set``)
   * - ``page_count_on``, ``page_count_off``, ``page_count_inverted``
     - 1.5
     - ``fae_compare``: the enable of the page length counter, ``if
       (accept)``, made ``if (1'b1)``, ``if (1'b0)`` and ``if (!accept)``
     - ``page_end``, 43 of 596, 206 of 637 and 206 of 637 checks failed
   * - ``page_last_low``, ``page_last_high``, ``page_last_inverted``
     - 1.5
     - ``fae_compare``: ``beat_page_last <= accept && page_last`` made
       ``accept && 1'b0``, ``accept && 1'b1`` and ``accept && !page_last``
     - ``page_end``, 8 of 588, 95 of 657 and 99 of 653 checks failed
   * - ``busy_hold_ignored``
     - 1.1 to 1.5
     - ``fae_tap``: the view of busy without the hold synchronizer
       (``busy_view = busy_sync``)
     - ``start_capture``, 13 of 289 checks failed in each release
       (``capture 300 cycles after the start (tck stopped in Capture-DR):
       busy 0 done 1 failed 0, 0 macro fields set``)
   * - ``busy_hold_input``
     - 1.1 and 1.5
     - ``fae_tap``: the hold synchronizer's reset input without busy
       (``.rst_in_n (!test_mode)``)
     - ``start_capture``, 13 of 289 checks failed
   * - ``status_clean_off``
     - 1.1 to 1.5
     - ``fae_tap``: no clean-up after the capture (``status_hidden = 1'b0``)
     - ``start_capture``, 20 of 296 checks failed in each release (``capture
       100 cycles after the start (tck stopped in Capture-DR): busy 1 done 1
       failed 1, 3 macro fields set``)
   * - ``results_kept``
     - 1.1 and 1.5
     - ``fae_tap``: the clean-up in Shift-DR clears done alone
       (``data_shifted[0] = 1'b0``)
     - ``start_capture``, 9 of 285 checks failed (``busy 1 done 0 failed 1, 3
       macro fields set`` at 100 cycles)
   * - ``exit_clean_off``
     - 1.1 and 1.5
     - ``fae_tap``: no clean-up on an edge outside Shift-DR (``end else if
       (1'b0)``)
     - ``start_capture``, 6 of 282 checks failed, in the captures shifted
       through Pause-DR

At commit e3a7ec1 the target kills every mutant, and at commit ecfb0c4
all 27. It was seen to fail on
three bad inputs: a mutant that survives, an
edit that matches no line, and ``DIRECTED_SECONDS=0``, which cuts off every
run before a check.

One edit of the TAP is not planted, because it cannot be seen at the ports:
``u_ran_sync`` fed with the core's done (``.d (mbist_status[1])``) in place
of ``ran_q``. Done and busy change at one core edge, and the clean-up clears
bit 1 whenever busy is seen, so every capture is the same. Every directed
test passed on it in releases 1.1 and 1.5.
