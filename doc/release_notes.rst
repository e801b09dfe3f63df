.. ============================================================================
.. release_notes.rst: FAE release history and notes
.. ============================================================================

=====================================
FAE Release Notes
=====================================

1 Releases
==========

FAE is one flat ASAP7 block with 20 SRAM macros, full scan, MBIST and an
1149.1 TAP, which the flash-tester channel ASIC places eight times. It comes
in two speed grades, core_clk at 1.5 GHz (releases 1.1 and 1.2) and at
1.6 GHz (release 1.3), and as a low-power 1.5 GHz block (release 1.4).
Releases 1.3 and 1.4 drop into release 1.2's slot. Release 1.5 is a two-lane
derivative with 10 macros for engines that serve two sites, in an outline
of its own.

The releases are listed below. Tags may not land, so these notes name each
release by its commit. Every release still builds from the committed files
with its own make target. The release runs of releases 1.1 to 1.4 gave
SIGNOFF PASS with the release bars. The release run of release 1.5 signed
off all five configurations with the release bars and stopped before its
last parts (Section 2.3).

======= ============== ============= ============================================ ==========
Release Commit         Configuration Content                                      Runs
======= ============== ============= ============================================ ==========
1.1     9bb8630 (v1.1) ``fae``       release 1.0's layout (65dd1c4, run 07) with  07, 08
                                     stuck-at patterns and margined views
1.2     355a015 (v1.2) ``fae_eco``   test-mode bypass of the SRAM read data as a  09
                                     functional ECO on release 1.1's layout
1.3     d2cae0a (v1.3) ``fae_1g6``   1.6 GHz grade of release 1.2                 10, 11
1.4     4575308 (v1.4) ``fae_lp``    low-power 1.5 GHz block                      12, 13
1.5     56153d1        ``fae_2l``    two-lane derivative of release 1.4 in its    14, 15
                                     own outline
======= ============== ============= ============================================ ==========

1.1 Testbench
-------------

Releases 1.1 to 1.4 were judged by the four-lane testbench that was locked
at their commits, and their figures in these notes come from their own
release runs. Since commit e064118 the locked testbench ``tb/fae_tb.sv`` is
the any-lane testbench, which stood beside it as ``tb/next/fae_tb.sv`` and
was called the successor up to commit 59c3777 (verification plan, Section
13). At four lanes it drives the earlier testbench's stimulus cycle for
cycle and makes every one of its checks. The comparison of the two benches
gave 12 of 12 equal runs on release 1.4's RTL at commit 5ba2fc6 and caught a
copy with one stimulus cycle moved. It retired from CI with the change, and
its figures and the commit to rerun it stay in the verification plan,
Section 13.3. On release 1.4's RTL the any-lane testbench gave the same bench
figures, coverage and mutant ratios as the earlier one (verification plan,
Section 13.5). Release 1.5 was judged by the any-lane testbench alone.

1.2 Run 16 Revision
-------------------

Every release was laid out and signed off again in run 16, at commit
c797c63, after the mends listed below. The release commits of the table
above build the earlier layouts.

- The TAP updates its instruction and the MBIST start on the falling edge of
  ``tck`` in Update-IR and Update-DR, as IEEE 1149.1 asks, so an MBIST
  start takes effect with ``tck`` stopped after Update-DR (FAE Interface
  Specification, Sections 5 and 6.3).
- The page length register PAGE_LEN (0x078) lets the last beat of a page
  end its partial codeword, whose verdict then leaves 6 cycles after that
  beat. With PAGE_LEN at 0, its reset value, the codeword waits for the next
  page start, which misses the verdict requirement (Sections 3.1 and 3.4).
- A core reset clears the TAP's copies of MBIST busy and done at once, so a
  capture of MBIST_STATUS never shows a word that did not hold (Section 5).
- The 1.6 GHz column tally declares every register before its first use,
  and ``make check-strict`` elaborates every release's RTL with the slang
  front end.
- The static drop is judged with one 50 um bump array shared by both rails,
  at the worst of four offsets, and the M8 and M9 straps are packed at the
  wide-metal spacing for it (FAE Specification, Sections 8 and 13.4).
- Release 1.2 is laid out from its own synthesis in release 1.1's outline
  with the released pins, instead of as a functional ECO on release 1.1's
  layout, which missed setup by 67.9 ps on the new placement. Its ECO stage
  clocks the compare counts that miss the setup margin one clock buffer
  later.
- Release 1.4 places its pins before its first placement and ends its scan
  chains on core_clk flops, as release 1.3 does.
- The ECO stage gives a buffer back to an input port whose loads are all
  logic (release 1.1's ``tap_rst_n``).

1.3 Run 17 Revision
-------------------

Every release was laid out and signed off again in run 17, with the RTL,
patches and flow of commit e7f3a4d, after the changes listed below. The
figures of each release in the README and in
``runs/17_status_capture/record.rst`` are those of run 17, and replace the
figures of the earlier runs given in the sections below for the function
and the layout.

- The TAP sees an MBIST start at once, without a ``tck`` edge, and forms
  each MBIST_STATUS capture from flops that settled before it, so a capture
  across a start shows the results from before it or a busy run with every
  result field 0, with ``tck`` running or stopped (FAE Interface
  Specification, Section 5).
- The ECO stage moves a port register that lies more than 26.3 ps from the
  mean arrival of core_clk to a clock net of its own branch nearer the mean.
- The ECO stage also moves a port register that launches an output path
  late, or captures an input path early, under the ECO setup margin nearer
  the mean, and where it repairs slew it checks slew again on the routed
  wires and gives the buffer of a net still over the limit a BUFx12f.
- Release 1.2 places its pins before its first placement, as release 1.4
  does, and release 1.3 repairs the slew of the scan-enable tree in its ECO
  stage, as releases 1.1 and 1.4 do.

Which releases are signed off, with their figures, and what did not run is
given in the run 17 record and in the README.

2 Release 1.5, the Two-Lane Derivative
======================================

Release 1.5 is the engine for channel ASICs whose engines each serve two
DUT sites: release 1.4's function and RTL with ``LANES`` = 2 and the IDCODE
part number 0xFAE2, at 1.5 GHz, in an outline of its own (specification,
Section 13). It is a new level, not a drop-in for the four-lane block, and
its hand-off views carry the same module name ``fae``. Its sign-off
configuration is ``signoff/fae_2l.toml`` (build ``build/fae_2l``), with the
1.5 GHz limits of release 1.4, a cell ceiling of 93,600 and a die of at
most 34,000 um2. ``rtl/``, the constraints as read and the builds of
releases 1.1 to 1.4 are unchanged.

The final layout (run 15) is shown below, each lane's cells in their own
colour. The 2048x39 column tallies of both lanes stand at the west, and the
short macros in two stacked columns between channel 1 and the east channel,
lane 0's stacks at the north edge and lane 1's at the south edge.

.. image:: ../runs/15_release_2l/placement.png
   :width: 480

2.1 Changes
-----------

Release 1.5 changes, with the reason for each:

- One lanes patch (``rtl/2l/lanes.patch``) on build copies of release 1.4's
  RTL and the model sets ``LANES`` = 2, gives the TAP the part number
  0xFAE2 so that a chip's boundary scan tells the two blocks apart, and
  derives the model's ID and IDCODE from ``LANES`` as the RTL does. The ID
  register reads 0xFAE0_0201 and the IDCODE 0x1FAE_2001.
- The four-lane testbench did not elaborate at two lanes, so the locked
  testbench is the any-lane testbench since commit e064118 (Section 1.1),
  and it judges every configuration.
- The width of the outline was derived from the trial placement of run 14
  at 62% utilization. In that outline, global routing after the clock tree
  overflowed by one track on 16 gcell edges at the short pair's pin edges,
  because each lane's nets cross the pair over the macros and through the
  1.08 um gaps between its stacked macros. The stacks now stand 0.27 um
  from the core's north and south edges with 3.24 um gaps, and the core is
  eight rows taller (7c3e072). The die is 177.66 x 180.36 um and global
  routing has no edge over capacity, so the pending row
  ``fae_2l-global-route-overflow`` was dropped. Ten layouts were tried
  (specification, Section 13.2).
- The setup repair at placement removed the port buffer of ``tap_rst_n``,
  so the derivative holds port buffers through that repair. One clock leaf
  that drove both of lane 0's retry banks gave 85.7 ps of clock slew at TT
  against 60 ps, so a macro clock pin more than 20 um from its leaf's
  driver gets a clock buffer of its own (cf61730, 4 macros). Both settings
  are the derivative's alone.
- The stuck-at model counts a macro's clock pin as a clock net, so those
  clock buffers stay out of the logic (5d71407). Release 1.4's model is
  unchanged.
- ``make check-overflow`` routes a laid-out stage's final placement
  globally again and fails on any gcell edge over capacity. It failed on
  the first layout (7 edges at the clock tree, 1 at the ECO stage).
- The hand-off SDC takes each clock's reference register from sign-off's
  effective constraints (394047f), since its own session had named another
  of the tied registers (Section 2.6).
- ``make signoff`` builds and signs off releases 1.1 to 1.5 as parts in
  three lanes, and the release manifest holds release 1.5's netlist, final
  DEF and GDS (56153d1).

2.2 Layout and Sign-Off
-----------------------

The final layout is run 15 at commit 7c3e072. ``signoff run
signoff/fae_2l.toml --record`` on it gave SIGNOFF PASS with 28 checks, and
``--release`` at commit 868fbce gave SIGNOFF PASS with 29 checks passed and
the record 19 of 19 equal. The frozen, antenna, rebuilt, levels and faults
checks do not apply to the derivative. Later commits change no layout input
of the derivative. The targets and the figures of run 15 are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5, run 15
   * - core_clk setup, every mode
     - 0.666 ns, SS
     - +32.7 ps (func, capture, mbist), +1,749.3 ps (shift)
   * - hold, every mode
     - SS and FF, 8 ps uncertainty
     - +20.7 ps at SS, +13.1 ps at TT, +7.0 ps at FF
   * - port budgets
     - 240 ps west, 330 ps east, 2.0 ns APB, 8 ns TAP
     - met, port skew 27.4 ps
   * - fail mask and verdict latency
     - 5 and 7 cycles
     - 4 and 6 cycles (bench, workload run)
   * - throughput
     - one codeword per 2,304 cycles
     - 2,304 cycles (bench, workload run)
   * - MBIST
     - under 30,000 cycles
     - 22,621 cycles (RTL at 0.666 ns), 22,590 (final netlist, APB start)
   * - power on the workload (TT)
     - none
     - 44.04 mW, 33.8 nJ per codeword and lane (release 1.4: 32.9 nJ)
   * - power in parallel MBIST (TT)
     - none
     - 69.37 mW, the heavier load
   * - power by class, workload
     - none
     - macros 10.29 mW Liberty and 20.20 mW SRAM powers of the limits,
       registers 7.26, clock tree and gates 5.12, combinational 1.18
   * - utilization
     - 62%
     - 60.7% (own check, 62 +/- 2%)
   * - outline
     - die at most 34,000 um2
     - 177.66 x 180.36 um (32,043 um2)
   * - static IR drop
     - 2.4% (3% at 1.25 x load)
     - 0.90% (VDD), 1.42% (VSS) at parallel MBIST; 0.78% and 0.98% at the
       workload
   * - SLVT share
     - 35% of cells
     - 12.5%
   * - hold buffers
     - 7% of cell area
     - 3.13%, 3,309 cells
   * - scan chains
     - 32, within one flop
     - 32 of 318 to 319 flops, 3 lockups, every end on core_clk
   * - stuck-at test coverage
     - 98%
     - 98.66% test coverage (run 15)
   * - routing layers
     - M1 to M7
     - M2 to M7, 0 router violations, 0 DRC, no gcell edge over capacity
   * - size
     - at most 93,600 cells
     - 36,813 synthesized, 44,337 placed

The SRAM timing and power figures rest on the typical-only views and are
estimates. The clock trees and the power by class are given in the
specification, Sections 13.6 and 13.7.

2.3 Release Run
---------------

The release run is ``make signoff`` in a clean clone of 56153d1 with an
empty build folder. It builds and signs off the five configurations as
parts in three lanes (sign-off at 8 threads, build at 4, tests at 3), with
the whole sign-offs one at a time under a lock and the memory sampled, and
then runs ``make check-manifest`` for releases 1.1 to 1.5. It ran from
04:25 UTC in a clean clone of 56153d1 with an empty build folder. In 211
minutes it built all five configurations, made their stuck-at patterns,
graded those of releases 1.1 to 1.3, passed the own checks of releases 1.1
and 1.2 and built release 1.1's views, and every whole sign-off gave
SIGNOFF PASS with the release bars, each record 19 of 19 equal to runs 07,
09, 11, 13 and 15. ``make compare-manifest`` in the clone found all 15
files equal. The machine used at most 33.4 GiB. The whole sign-offs took 18
to 45 minutes each beside the other lanes, twice the estimate, and the run
was stopped when the session had to land, with 21 of its 37 parts ended.
The hand-off of releases 1.2 to 1.5, the own checks of releases 1.3 to 1.5,
the grading of releases 1.4 and 1.5 and the final ``make check-manifest``
did not run in it; the derivative's own checks and hand-off ran in the
project's build at the same content, and those of releases 1.1 to 1.3 in
run 15's hand-off record. The wall time of a whole run is about 5 hours
from the parts done, not measured (run 15 record, Section 8).

2.4 Hand-off
------------

``make handoff-2l`` builds the views of release 1.5 in
``build/fae_2l/handoff`` after ``make signoff-2l``, and ``make
check-handoff-2l`` checks them. The views are those of release 1.4 (Section
3.3) and the DEF, for the two-lane pins. Every view passed in func and
shift mode at SS, TT and FF, with no port group or clock insertion more
than 0.5 ps better than the flat layout, and the abstract passed. The
hand-off SDC matched sign-off in 12 of 12 comparisons (func setup +32.74 ps
and hold +7.01 ps at the worst corners, shift setup +1,749.33 ps). The
stuck-at patterns reach 98.66% test coverage (run 15). The FAE
Integration Notes, Section 13, give the outline, pins, clocks, power, drop
at the assumed bump offset, chains and MBIST for the chip.

2.5 Tests
---------

At commit e064118 the function checks of the sign-off command passed on
all five configurations on the locked any-lane testbench, each with the
mutant ratios of the earlier testbench (verification plan, Section 13.10).
The figures are listed below.

=============== ============ =================
Configuration   Bench runs   Mutants, all and
                             control
=============== ============ =================
fae (1.1)       12 of 12     93.3% and 80%
fae_eco (1.2)   12 of 12     93.3% and 80%
fae_1g6 (1.3)   12 of 12     90% and 80%
fae_lp (1.4)    12 of 12     90% and 85%
fae_2l (1.5)    12 of 12     100% and 90%
=============== ============ =================

The final two-lane netlist passed the checks below (``LANES=2``).

- Scan shift through 32 of 32 chains, and ``make check-scan
  SCAN_ENDS="core_clk rise"``: 32 chains of 318 to 319 flops, 3 lockups,
  every chain starting and ending on a core_clk rising-edge flop. The
  check fails on release 1.4's layout at chain 12.
- Reset 13 of 13 (ID 0xFAE0_0201, IDCODE 0x1FAE_2001).
- MBIST done 22,590 cycles after a start over APB and 23,071 after a start
  over the TAP, with fault loads on both lanes and the results of all 10
  macros read from the TAP and APB. TAP-only MBIST was done at 22,612
  core cycles (752 tck periods, 93 polls), with MBIST_STATUS 183 bits
  long. The bad-address runs fail 4 and 1 readout checks and nothing else.
- The formal proofs of the TAP start and the APB request pass on the
  two-lane RTL.

2.6 Releases 1.1 to 1.3 Hand-off Rebuilt
----------------------------------------

The hand-off views and SDC of releases 1.1 to 1.3 were built again on the
manifest's layouts with the shift-mode margins and the reference register
(``runs/15_handoff_releases/record.rst``). Views and abstracts pass in all
three, and release 1.3's LEF pins equal release 1.2's. The hand-off SDC
failed at SS in release 1.1 (endpoints +2.19 ps) and in release 1.3 (worst
setup -1.57 ps, hold -1.53 ps), because its timing session named another of
core_clk's tied reference registers than sign-off. Since 394047f the SDC
takes sign-off's reference pin from its effective constraints, and releases
1.1 and 1.3 pass 12 of 12 (func at SS: setup +24.73 ps and hold +10.97 ps in
release 1.1, +21.49 ps and +12.58 ps in release 1.3). Release 1.2 passed
before the change.

2.7 Open and Not Checked
------------------------

``signoff/pending`` is empty. Open for release 1.5 are the parts of the
release run that it did not reach before the session landed, and with them
the measured wall time of a whole run (Section 2.3). Closed are:

- Trial synthesis, outline, floorplan, bump source points and trial
  placement of run 14, with its early sign-off, and the final layout,
  sign-off, netlist checks and hand-off views of run 15.
- The lanes patch, with the builds of releases 1.1 to 1.4 unchanged
  (``make check-manifest`` in a clean clone of 9760bf9 found all 12 files
  of the manifest equal).
- The any-lane testbench at two lanes under the function sign-off and at
  four lanes against the earlier testbench, with its bad input. The SRAM
  models' fault table, which dropped four of the memory-clear run's 20
  flips without a message, holds 32 faults and fails a run that overflows
  it (verification plan, Section 13.8).

Not checked or weak:

- The comparison with the earlier testbench at four lanes ran in the
  simulator, and in Verilator only the end cycle of each run was compared.
  No three-lane RTL or netlist was built.
- One mutant (``group_fall_q`` past 16,384 beats) changes no output and has
  an analysis but no test (verification plan, Section 13).
- Channel 1 holds 47% of the placed cells, and most of lane 0's retry
  histogram lies in the east channel, one macro pair from its banks (runs
  14 and 15). Its nets cross the short pair through the 3.24 um gaps of the
  final floorplan, which cost 2.16 um of core height; it limits no path.
- No fresh clone has run ``.ci/run`` since the testbench change and the
  derivative's new CI parts. ``make ci-next ci-2l`` ran on a built folder
  (4 min 57 s at 4 threads), and the release run built the four-lane
  layouts of the CI byte for byte as before.
- Every SRAM timing and power figure rests on the kit's typical-only
  views.

3 Release 1.4, the Low-Power Block
==================================

Release 1.4 is the low-power 1.5 GHz block: release 1.2's function, test-mode
bypass included, at 85.68 mW on the functional workload against release
1.2's 168.13 mW (target 151.3 mW), as a drop-in for release 1.2 with its top
module, ports, pins and pin order, outline, port budgets, clocks, modes,
corners, uncertainties and cycle latencies, and a new placement and clock
tree (specification, Section 12). Its RTL is the 1.6 GHz grade's with
``rtl/lp/power.patch``, which puts one clock gate ahead of each retry
histogram, error histogram and fail log, their SRAM wrappers and macros
included, and one ahead of the MBIST controller's sequencers, compares and
results. Its constraints are the 1.5 GHz ones, and its sign-off
configuration ``signoff/fae_lp.toml`` includes the locked 1.5 GHz limits.
``rtl/``, the constraints as read and the builds of releases 1.1 to 1.3 are
unchanged. ``runs/release_manifest.tsv`` holds the checksums of their
synthesized netlists, final DEFs and GDS, and ``make check-manifest``
rebuilds and compares them.

The layout of release 1.4 (run 13) is shown below, each lane's cells in
their own colour. The macros stand in eight columns: the 2048x39 column
tallies of lanes 0 and 1 at the west, of lanes 2 and 3 at the east, and
between them the pairs of error histograms and retry bank 0, and of retry
bank 1 and fail logs. In the inner channels the lanes lie in four bands from
lane 0 at the north.

.. image:: ../runs/13_release_lp/placement.png
   :width: 640

3.1 Changes
-----------

Release 1.4 changes, with the reason for each:

- Power was measured first (run 12). The power check adds the limits' SRAM
  powers (40.4 mW) to what Liberty gives the macros, whose views charge
  1.345 pJ at every clock edge, enabled or not: 83.39 mW for the twenty.
  Standard cells and clock drew 44.35 mW. Sixteen macros belong to units
  that take a few operations per codeword, and their clock energy was
  66.7 mW (``runs/12_power_lp/power_by_class.rst``).
- Each of those units, with its wrappers and macros, hangs on one clock gate
  that opens for any event, request or clear and stays open while any stage
  holds an operation, through reset, hold and MBIST, so a macro and the
  registers that launch into it share one gated branch. The MBIST
  controller is gated outside MBIST. 8,478 of 19,406 registers and 16 of 20
  macros are behind the 13 new gates.
- The patch sits on the 1.6 GHz RTL. Release 1.2's RTL with the gates missed
  setup by 44.3 ps after routing on the compare counts (run 12a), and the
  1.6 GHz register copies cost 0.39 mW ungated (run 12c).
- The layout takes high-effort setup repair and an ECO-stage setup repair,
  and the ECO stage repairs slew on the extracted wires, which split two
  scan_en leaves that were 0.2 and 11.5 ps over the 320 ps limit.
- The router's power recovery by slack changed no cell on the routed layout
  (run 12e), so the release has no sizing or threshold stage.
- ``make signoff`` now signs off every released configuration, one at a
  time, and compares the rebuilt releases with the manifest. The GDS merge
  writes no dates, so the GDS rebuilds byte for byte.
- Gate checkers bound into the 13 gated units run with the locked testbench
  (``make check-gates``), and unit testbenches catch the two mutants that
  survive the locked testbench (``make check-units``).
- ``make handoff`` and ``make check-handoff`` now serve release 1.4, and
  release 1.3's are the -1g6 targets. The Liberty views take margins from
  shift mode at the scan ports as well as from func mode (a792d38), since a
  scan output's minimum read 0.7 ps better than the flat layout at SS. The
  hand-off SDC counts each clock's port budgets from the reference register
  of the block's own constraints, as sign-off does, not from the registers'
  mean, which lay 2.0 ps off it on apb_clk (66675a5).

3.2 Release Run
---------------

Release 1.4 is commit 4575308 (tag ``v1.4``). Its release run used a clean
clone of the project with an empty build folder. It built releases 1.1 to
1.3 and the low-power block at 33c8675, signed them off at 9b25264 and ran
the hand-off check at 66675a5. Against 4575308 these commits differ in CI
targets, hand-off view and SDC generation, a comment in the reference model,
documents and records, and 66675a5 also in one pending row for the hand-off
SDC check, which 4575308 removed. The builds read none of these, and the
sign-offs only the model's comment.

At 9b25264 the netlists, final DEFs and GDS of releases 1.1 to 1.3 equal
``runs/release_manifest.tsv`` (9 of 9 files), and the low-power netlist and
DEF equal run 13's. ``signoff run signoff/fae_lp.toml --release`` gave
SIGNOFF PASS with the release bars, 30 checks with the lock, the frozen
check and the record check (19 of 19 figures equal to run 13). Releases 1.2
and 1.3 gave SIGNOFF PASS with ``--release``, 30 checks each, records 19 of
19 equal to runs 09 and 11, and release 1.1 gave SIGNOFF PASS with
``--release``, 29 checks, record 19 of 19 equal to run 07. ``make
own-checks-lp`` passed, and so did the stuck-at patterns (test coverage
98.58%), every pattern simulated once (331,164,770 bits, 0 mismatches), the
three bad inputs of the pattern simulation and ``make handoff``.

The hand-off check first failed on one Liberty view in shift mode (a scan
output read 0.7 ps better than the flat layout at SS). The views now take
margins from shift mode too (a792d38), and at a792d38 every view passed
within 0.5 ps at SS, TT and FF in func and shift, the abstract passed, and
the LEF pins equal release 1.2's (550 pins, 0 differences). The hand-off SDC
check then failed 4 of 12 comparisons on ``apb_prdata``, which the SDC gave
2.025 ps more slack than sign-off at SS, because it counted apb_clk's budgets
from the registers' mean and sign-off from a reference register 2.0 ps
before it. The SDC now counts from the same reference register (66675a5),
and at 66675a5 the hand-off check passed whole: views, abstract, hand-off SDC
12 of 12 (worst endpoint difference 0.73 ps) and LEF pins.

The own checks of releases 1.1 to 1.3, which take about 50 minutes of
pattern generation each, were not run again (``runs/13_release_lp/record.rst``,
Section 8). The hand-off views and SDC of releases 1.1 to 1.3 now take the
same margins and reference arrivals when rebuilt, and they were not built
again for this release. The CI of release 1.4's landing passed in 24 min
56 s. Later commits of the release change documents and records only.

3.3 Hand-off
------------

``make handoff`` builds the views of release 1.4 below in
``build/fae_lp/handoff`` after ``make signoff-lp``, whose parasitics they
use, and ``make check-handoff`` checks them against the flat layout and its
LEF pins against release 1.2's. ``make handoff-1g6`` and ``make
check-handoff-1g6`` do the same for release 1.3, the -eco targets for
release 1.2 and the -fae targets for release 1.1. The FAE Integration Notes
describe the views and what the chip sees change (Sections 8, 11 and 12).

==================== ===================================== ==============================
View                 File                                  Make target
==================== ===================================== ==============================
GDS                  ``fae.gds``                           ``make handoff``
LEF abstract         ``fae.lef``                           ``make handoff``
Liberty              ``fae.SS.lib``, ``fae.TT.lib``,       ``make handoff``
                     ``fae.FF.lib``
netlist              ``fae.v``                             ``make handoff``
SPEF                 ``fae.SS.spef``, ``fae.TT.spef``,     ``make signoff-lp``, copied by
                     ``fae.FF.spef``                       ``make handoff``
SDC, one per mode    ``sdc/fae_MODE.sdc``                  ``make handoff``
scan chain table     ``fae_scan_chains.rst``, CSV tables   ``make handoff``
stuck-at patterns    ``fae_stuck_at.stil``, coverage       ``make handoff``
                     table ``fae_stuck_at.rst``
TAP instructions     FAE Interface Specification, Sec. 5   ``doc/interface.rst``
MBIST procedure      FAE Production Test Notes, Sec. 3     ``doc/test.rst``
shift, pattern and   final-netlist simulations             ``make own-checks-lp``
MBIST simulations
==================== ===================================== ==============================

4 Release 1.3, the 1.6 GHz Grade
================================

Release 1.3 is the 1.6 GHz grade (core_clk 0.625 ns) of release 1.2's
function, the test-mode bypass included. It has release 1.2's top module,
ports, pins and pin order, outline, port budgets in absolute time, modes,
corners, uncertainties and cycle latencies, and a new placement and clock
tree (specification, Section 11). Its RTL is release 1.2's with
``rtl/1g6/speed.patch``, which holds every change that the faster clock
needed: per-lane copies of the expected stream, the randomizer's LFSR
written as parities, copies of high-fanout selects at the macro pins,
one-hot read selects and shorter record, fail-log and histogram logic. No
cycle latency, register or port behaviour changes, so the locked testbench
and one reference model serve both grades. Its constraints are the mode
files in ``constraints/1g6``, which set the period and read the shared
constraints. ``rtl/``, the 1.5 GHz constraints as read and the 1.5 GHz
synthesis are unchanged, and releases 1.1 and 1.2 synthesize to
byte-identical netlists.

4.1 Changes
-----------

Release 1.3 changes, with the reason for each:

- The RTL patch closes the paths that lost the full 41 ps of the shorter
  period (run 10a: -51.4 ps at the clock tree, the randomizer's page start
  into the compare counts at -52.2 ps, the LFSR at -44.1 ps, the
  column-tally write data at -38.9 ps). The macro address and enable loops
  are closed in logic, not by a later macro clock, so the macros keep their
  hold margin (``runs/10_speed_1g6/record.rst``).
- The layout copies release 1.2's signal pins (``flow/pins_1g6.tsv``,
  generated from release 1.2's final DEF by ``scripts/pin_file.py``), and
  sign-off's frozen check holds ports, pins, pin order and outline to
  release 1.2's with no exception.
- A scan chain that holds TAP and APB flops carries them between two halves
  of its core_clk flops, so every chain starts and ends on a core_clk flop.
  A TAP flop at a chain's end missed the 625 ps crossing bound to
  ``scan_out`` by 47.5 ps.
- Setup repair spends more area on the period (``flow/settings_1g6.tcl``),
  and the ECO stage repairs setup on extracted wires before hold.
- The stuck-at patterns are made for the 1.6 GHz netlist with the bypass in
  the capture model. Test coverage is 98.31%, since a layout built with the
  bypass taps in its netlist leaves fewer cells between the taps and the
  macro pins (1,824, against 2,480 in release 1.2's ECO).
- ``make handoff`` and ``make check-handoff`` served the 1.6 GHz block in
  this release. Release 1.2's are ``handoff-eco`` and ``check-handoff-eco``,
  and release 1.1's ``handoff-fae`` and ``check-handoff-fae``.

4.2 Release Run
---------------

Release 1.3 is commit d2cae0a (tag ``v1.3``). Its release run started from a
clean clone of 9bcfdf7, which rebuilt releases 1.1 and 1.2 and the 1.6 GHz
layout, and moved to d2cae0a before the 1.6 GHz sign-off. The two commits
differ in the own-check target of the 1.6 GHz block, a path-class script and
documents, none of which the builds or the 1.1 sign-off read. In that clone
the synthesized netlists and final DEFs of releases 1.1 and 1.2 came out
byte-identical to those of release 1.2's own release run, and the 1.6 GHz
netlist and DEF to run 11's.

``signoff run signoff/fae_1g6.toml --release`` gave SIGNOFF PASS with the
release bars, 30 checks passed with the lock, the frozen check and the
record check (19 of 19 figures equal to run 11). Release 1.1's whole
sign-off gave SIGNOFF PASS, 29 checks, record 19 of 19 equal to run 07, and
release 1.2's gave SIGNOFF PASS, 30 checks, record 19 of 19 equal to run 09.
``make own-checks-1g6``, ``make handoff-1g6`` and ``make check-handoff-1g6``
passed: views within 0.5 ps of the flat layout at SS, TT and FF in func and
shift mode, abstract, hand-off SDC 12 of 12, and LEF pins equal to release
1.2's (550 pins, 0 differences) (``runs/11_release_1g6/record.rst``, Section
8). Later commits of that release changed documents only.

5 Releases 1.1 and 1.2
======================

Release 1.2 is commit 355a015 (tag ``v1.2``). It adds the test-mode bypass
of the SRAM read data to release 1.1's routed database as a functional ECO
(``runs/09_eco_bypass/record.rst``). Release 1.1 is commit 9bb8630 (tag
``v1.1``), and its layout is that of release 1.0 (commit 65dd1c4, run 07).
Both still build from the committed files (``make eco`` and ``make``).

6 Targets and Results
=====================

The targets of the three latest four-lane releases are listed below, and
those of release 1.5 in Section 2.2. Figures of release 1.4 come from the whole sign-off of the run 13 layout and its own
checks (``runs/13_release_lp/record.rst``), those of release 1.3 from run
11's and those of release 1.2 from run 09's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4, low power
     - Release 1.3, 1.6 GHz
     - Release 1.2, 1.5 GHz
   * - core_clk setup, every mode
     - 0.666 ns and 0.625 ns, SS
     - +2.8 ps (func, capture, mbist), +1,645.9 ps (shift)
     - +21.5 ps (func, capture, mbist), +1,749.4 ps (shift)
     - +14.4 ps (capture, a bypass path), +20.7 ps (func, mbist), +1,575 ps (shift)
   * - hold, every mode
     - SS and FF, 8 ps uncertainty
     - +12.8 ps at SS, +9.3 ps at TT, +3.3 ps at FF
     - +12.6 ps at SS, +11.1 ps at TT, +6.3 ps at FF
     - +11.0 ps at SS, +11.6 ps at TT, +5.9 ps at FF
   * - apb_clk, tck
     - 200 MHz, 50 MHz
     - met
     - met
     - met
   * - port budgets
     - 240 ps west, 330 ps east, 2.0 ns APB, 8 ns TAP
     - met, port skew 27.5 ps
     - met, port skew 29.7 ps
     - met, port skew 24.7 ps
   * - fail mask and verdict latency
     - 5 and 7 cycles
     - 4 and 6 cycles (bench, workload run)
     - the same
     - the same
   * - throughput
     - one codeword per 2,304 cycles
     - 2,304 cycles (bench, workload run)
     - the same
     - the same
   * - MBIST
     - under 30,000 cycles
     - 22,621 cycles (RTL at 0.666 ns)
     - 22,596 cycles (RTL at 0.625 ns), 22,588 (final netlist, APB start)
     - 22,621 cycles (RTL at 0.666 ns), 22,590 (final netlist)
   * - power on the workload (TT)
     - 151.3 mW (release 1.4)
     - 85.68 mW, 32.9 nJ per codeword and lane
     - 181.35 mW
     - 168.13 mW, 64.5 nJ per codeword and lane
   * - power in parallel MBIST (TT)
     - none
     - 127.29 mW, 48.8 nJ per codeword time and lane
     - 181.45 mW
     - 168.62 mW
   * - power by class, workload
     - none
     - macros 60.56 mW (20.16 Liberty, 40.40 limits), registers 13.75, clock tree and gates 8.62, combinational 2.75
     - not measured
     - macros 123.79 mW (83.39 Liberty, 40.40 limits), registers 27.21, clock tree and gates 14.78, combinational 2.36
   * - utilization
     - 62%
     - 63.46% (outline fixed)
     - 63.08%
     - 63.12%
   * - outline
     - die at most 61,100 um2
     - 342.36 x 178.20 um, equal to release 1.2's
     - the same
     - 342.36 x 178.20 um
   * - static IR drop
     - 2.4% (3% at 1.25 x load)
     - 1.02% (VDD), 0.94% (VSS) at parallel MBIST, the heavier load;
       0.61% and 0.63% at the workload
     - 1.75% (VDD), 1.62% (VSS) at parallel MBIST
     - 1.63% and 1.52% at parallel MBIST
   * - SLVT share
     - 35% of cells
     - 18.2% (own check)
     - 22.2% (own check)
     - 18.0%
   * - hold buffers
     - 7% of cell area
     - 3.41% (own check), 7,618 cells
     - 1.66% (own check)
     - 2.48%
   * - scan chains
     - 32, within one flop
     - 32 of 606 to 607 flops, 2 lockups (chain table)
     - 32 of 606 to 607 flops, 3 lockups
     - 32 of 589 to 590 flops, 2 lockups
   * - stuck-at test coverage
     - 98%
     - 98.58% (fault coverage 88.35%), 16,864 patterns, 102.7 ms at 100 MHz
       shift
     - 98.31% (fault coverage 87.80%), 15,537 patterns, 94.6 ms
     - 97.95%, 12,674 patterns, 75.0 ms
   * - routing layers
     - M1 to M7
     - M2 to M7, 0 router violations, 0 DRC
     - the same
     - the same
   * - size
     - about 78,000 cells
     - 72,550 synthesized, 92,145 placed
     - 72,043 synthesized, 88,302 placed
     - 73,688 synthesized, 94,110 placed

Release 1.2 falls 0.05 points (170 faults) short of the 98% test coverage,
and release 1.1 reached 95.18%. In both the macros limit it, because faults
in logic that is observed only at the macro input pins cannot be detected,
and in release 1.1 the read-data registers also captured the macros' unknown
read data. Release 1.2's test-mode bypass was made for that (FAE Design
Review Findings, Section 1.6, and FAE Production Test Notes, Section 2.6).

The clock trees that the chip balances to are given in the FAE Integration
Notes, Sections 4, 11 and 12. In release 1.4 core_clk reaches its registers
after 364.3 ps at SS on average, with 57.0 ps of skew, and its macros 20.4
ps after the registers' mean, with no planned skew.

7 Closed, Open and Not Checked
==============================

What is closed in release 1.4, where it deviates from the plan, what was
not checked and what is weak in releases 1.1 to 1.4 are listed below.
Nothing of releases 1.1 to 1.4 is open, and ``signoff/pending`` is empty.
Release 1.5's are listed in Section 2.7.

- Closed: release 1.4's power patch under the locked testbench (12 runs,
  coverage 99.82% lines and 98.18% branches, mutants 90% and 85%), the gate
  checkers in all twelve runs and the unit testbenches with their mutants;
  its layout in release 1.2's outline and pins, with sign-off's frozen
  check; gate-level simulation, equivalence and RTL comparison of the final
  netlist; crossings; placement, macros, grid, routing, DRC and LVS; power
  and IR at both loads; setup and hold in every mode and corner; clock tree,
  electrical and constraint checks; the power target, 85.68 mW against
  151.3 mW; its own checks in the release run: flow, scan (32 chains of 606
  to 607 flops, 2 lockups), targets, scan shift 32 of 32 chains, reset 13 of
  13, MBIST over APB and TAP 23 of 23 (done 22,590 cycles after the APB
  start), TAP-only MBIST 10 of 10, formal proofs, clock tree, 2,000 patterns
  (39,291,936 bits, 0 mismatches), bypass testbench (23,884 checks), gate
  checks 12 of 12 with the bad gate caught, unit testbenches 4 of 4 with
  both mutants caught; stuck-at test coverage 98.58%. Releases 1.1 to 1.3
  rebuild byte for byte (manifest), and release 1.2's and 1.3's as before.
  The hand-off views and SDC of releases 1.1 to 1.3 were built again with
  the shift-mode margins. Views and abstracts pass, and the hand-off SDC
  passes in releases 1.1 and 1.3 since 394047f and passed in release 1.2
  before it (Section 2.6).
- Deviations from the plan: the clock tree was not rebuilt with fewer
  levels, and no coarse gate stands ahead of a larger subtree. The gated
  branches add 421 buffers and two levels to the tree, whose power still
  falls from 14.78 to 8.62 mW. There is no sizing or threshold stage, since
  the router's power recovery changed no cell (run 12e). The compare, column
  tally and record arbiter are not gated (the column tally's macro is busy on
  most beats, and a gate on the arbiter would close on a record in flight).
  The patch sits on the 1.6 GHz RTL, decided on run 12a's timing and run
  12c's power, not on two closed layouts.
- Not checked, or resting on estimates: every SRAM timing and power figure
  rests on the kit's typical-only fakeram views, and the power check's
  activity comes from a simulation without cell delays, so glitches are not
  counted. The macros' abstracts carry no layout, so DRC and LVS see them as
  black boxes. The scan shift and pattern simulations run at zero delay, and
  no at-speed pattern exists. The Liberty views model the functional mode,
  and capture and MBIST timing are handed off as SDC only.
- Known weaknesses: release 1.4's worst setup path is the TAP data
  register's crossing bound to ``scan_out[12]`` at +2.8 ps, because its
  chains keep release 1.2's TAP flops at a chain end, and its worst hold is
  +3.3 ps at FF on a column-tally address pin. Hold buffers rose to 3.41% of
  cell area (release 1.2: 2.48%). The mutant survivors in the saturating
  count, the column-tally queue push and ``group_fall_q``, and the MBIST
  address through a core reset have reasons and no test (verification plan,
  Section 8). The view margins are measured on the flat layout that the view
  check compares with. The hand-off SDC measurement, the worst-path record
  and the view checks read sign-off's copies of the sequential Liberty views.
