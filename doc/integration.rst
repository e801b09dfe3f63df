.. ============================================================================
.. integration.rst: FAE integration notes for the channel ASIC
.. ============================================================================

============================
FAE Integration Notes
============================

1 Block
=======

The engine is delivered as one hardened block, ``fae``, which the
flash-tester channel ASIC places eight times. The block is flat, has one
supply pair and no power domain of its own. Signals are routed on M2 to M7,
and M8 and M9 carry the supply down from the bumps. Its outline is fixed and
is given below. Release 1.2 holds 89,199 placed cells and 20 SRAM macros at
62.5% utilization. It is release 1.1's function with the test-mode bypass,
laid out from its own synthesis in release 1.1's outline and with its pins
(release 1.1 holds 87,482 cells at 61.7%), and it has a placement and a
clock tree of its own (Section 10). The figures of every release in these
notes are those of its final layout, which the release run (run 18) rebuilt
equal to the run 17 layout, unless a run is named. Release 1.3
is the 1.6 GHz grade, a new layout in the same outline with the same pins
(Section 11), and release 1.4 the low-power block in that slot (Section
12). Release 1.5, the two-lane derivative, is another block in an outline
of its own (Section 13).

=============== ===================================================
Item            Value
=============== ===================================================
die             342.36 x 178.20 um, the outline of the abstract
core            340.20 x 176.04 um, 1.08 um inside the die
rows            652 of 6,300 sites (asap7sc7p5t, 0.054 x 0.27 um)
lane bands      4 of 163 rows (44.01 um), lane 0 at the north
macro columns   8, in back-to-back pairs
logic channels  5, between and outside the pairs
=============== ===================================================

2 Floorplan
===========

Each lane lies in a band of its own, so that its site data enters and its
results leave at its own height. The bands are listed below, in um from the
south edge of the die.

====== =========== ========
Lane   From        To
====== =========== ========
0      133.11      177.12
1      89.10       133.11
2      45.09       89.10
3      1.08        45.09
====== =========== ========

Every macro keeps its own orientation, R0 with its pins facing west or MY
with its pins facing east, because the kit's macros can be reached only along
their M4 pin tracks. The columns stand north to south in pairs placed back to
back, so that every pin edge faces a logic channel. A 42 um macro of a short
column sits in the middle of its lane's band, and each 2048x39 spans all four
bands from the south edge of the core. The columns are listed below from west
to east, in um from the west edge of the die. They are the same in every
four-lane release.

====== ================ ================ ====== =========== ======= ======= =========
Column Memory           Macro            Lanes  Orientation From    To      Pins face
====== ================ ================ ====== =========== ======= ======= =========
1      column tally     fakeram7_2048x39 0      R0          41.09   61.42   channel 0
2      column tally     fakeram7_2048x39 1      MY          61.53   81.86   channel 1
3      error histogram  fakeram7_256x32  0 to 3 R0          121.87  130.23  channel 1
4      retry bank 0     fakeram_256x64   0 to 3 MY          130.33  147.05  channel 2
5      retry bank 1     fakeram_256x64   0 to 3 R0          187.06  203.78  channel 2
6      fail log         fakeram_256x64   0 to 3 MY          203.86  220.58  channel 3
7      column tally     fakeram7_2048x39 2      R0          260.59  280.92  channel 3
8      column tally     fakeram7_2048x39 3      MY          281.04  301.37  channel 4
====== ================ ================ ====== =========== ======= ======= =========

The logic is placed in five channels, which run through the whole core height.
Each pair of columns is covered by a placement blockage that includes a 2.16
um keep-out in front of its pins. The channels left between the blockages
are listed below.

=========== ======= ======= ======================================
Channel     From    To      Macro pins facing it
=========== ======= ======= ======================================
0 (west)    1.08    38.93   lane 0 column tally
1           84.02   119.71  lane 1 column tally, error histograms
2 (centre)  149.21  184.90  retry banks 0 and 1
3           222.74  258.43  fail logs, lane 2 column tally
4 (east)    303.53  341.28  lane 3 column tally
=========== ======= ======= ======================================

Wires cross the macro columns only on M5 to M7, because each macro obstructs
M1 to M4 over its whole outline.

3 Pins
======

The west pins of each lane (``site_data``) stand in that lane's band, and the
expected stream that all lanes share (``exp_*``) enters in the middle of the
west edge. The east pins of each lane (``fail_*``, ``verdict_errors``,
``verdict_fail``) stand in its band, and the valid flags and the record
stream (``rec_*``) leave in the middle of the east edge. APB, TAP, clocks,
resets and test controls stand on the north edge. The TAP pins, ``tck`` and
``tap_rst_n`` included, and the APB write inputs stand over channel 1. The
APB handshake and read data, ``core_clk``, ``apb_clk``, ``core_rst_n``,
``apb_rst_n`` and the test controls stand over the centre channel. Each scan
port stands over the channel nearest its chain other than the centre
(channel 0, 1, 3 or 4). The south edge has no pins. Every signal pin
is 24 nm wide and reaches 84 nm into the outline.

.. include:: pin_table.rst

Every west input drives a register placed at the edge, and every east output
leaves a register placed at the edge, so that the chip sees one register and
a port buffer on either side. ``rec_ready`` is the one input that is not
registered first. It reaches the record output register's load enable
through one gate and its fanout buffers (9 cells and 241 ps from pin to
register at SS on the run 07 layout) and has a 300 ps budget. The budgets,
drivers and loads of every port are given in the FAE Interface
Specification, Section 2.

4 Clocks
========

The block has the three clock ports listed below. They are mutually
asynchronous and may come from unrelated sources, because every crossing
inside the block is a handshake through two-stage synchronizers.

========== ========= ========== =============================================
Port       Frequency Period     Domain
========== ========= ========== =============================================
core_clk   1.5 GHz   666 ps     lanes, MBIST, registers, record stream, macros
apb_clk    200 MHz   5 ns       APB bridge
tck        50 MHz    20 ns      TAP controller and its data registers
========== ========= ========== =============================================

In scan shift the tester drives every clock port at 100 MHz. The macros'
clock pins hang on the core_clk register tree, so that they arrive with the
registers.

The port budgets count from the mean clock arrival at the block's
registers. The chip therefore balances the clock of its own registers that
talk to the block to the arrival at the block's clock port plus the mean
insertion delay. The delays from each clock port to the register clock pins
of release 1.2 are listed below in ps (sign-off parasitics). They are the
same in every mode. Release 1.1 has a clock tree of its own, with a core_clk
mean of 365.6 ps at SS, apb_clk 142.3 ps and tck 184.8 ps, so a chip
balanced to one of the two releases is balanced again for the other.

========== ====== ========= ========= ========= =========
Clock      Corner Least     Mean      Most      Skew
========== ====== ========= ========= ========= =========
core_clk   SS     338.3     356.0     379.8     41.5
core_clk   TT     245.3     257.3     279.4     34.1
core_clk   FF     191.0     200.8     221.4     30.4
apb_clk    SS     114.2     116.4     120.6     6.4
apb_clk    TT     80.0      82.5      87.0      6.9
apb_clk    FF     60.8      63.5      67.8      7.1
tck        SS     223.2     232.3     248.9     25.6
tck        TT     166.7     173.9     186.1     19.4
tck        FF     132.8     139.2     149.6     16.8
========== ====== ========= ========= ========= =========

Only core_clk reaches the macros. Its delays to the macro clock pins of
release 1.2 are listed below, in ps.

====== ========= ========= =========
Corner Least     Mean      Most
====== ========= ========= =========
SS     362.5     374.5     381.6
TT     262.9     269.9     275.2
FF     203.8     210.2     215.7
====== ========= ========= =========

The figures come from the project's clock-tree record
(``make clock-report``), which counts the mean of the early and late
arrival of each pin's active edge with the block's 5% derates, as sign-off
does. The port registers of core_clk lie within 19.4 ps of the mean in the
functional mode and within 23.7 ps in shift (sign-off of release 1.2, worst
corner), and within 28.2 ps and 29.8 ps in release 1.1. The macros' views
are typical only, so the macro figures at SS and FF are estimates.

5 Resets
========

The three resets are active low and may be asserted and released without
regard to any clock. ``core_rst_n`` and ``apb_rst_n`` pass through a
two-stage synchronizer in their own domain, and ``tap_rst_n`` clears the TAP
asynchronously. Each reset must be held for at least 40 ns, which the
specification derives in Section 3 from the slowest chain that a reset must
clear. The clocks needed during each reset are listed below.

============ ============ ============ ===================================
Reset        Domain       Minimum      Clocks during the reset
============ ============ ============ ===================================
core_rst_n   core_clk     40 ns        core_clk and apb_clk running
apb_rst_n    apb_clk      40 ns        core_clk and apb_clk running
tap_rst_n    tck          40 ns        none, tck may be stopped
============ ============ ============ ===================================

A reset of one domain alone has the effects given in the FAE Interface
Specification, Section 6.1, with the memory clear that follows a core reset.
In ``test_mode`` the
resets act on the registers directly, so in scan shift and capture the
tester drives them as data.

6 Power
=======

The block takes one supply pair, ``VDD`` and ``VSS``, both as straps on M9
(Section 3). The grid runs from M1 and M2 rails through M5 and M6 straps to
the straps listed below, which carry the supply from the bumps across the
block. Each rail has one strap in every pitch.

===== =============== ============ ============ ============
Layer Direction       Width (um)   Spacing (um) Pitch (um)
===== =============== ============ ============ ============
M7    north to south  0.544        0.544        10.8
M8    west to east    1.600        1.000        5.2
M9    north to south  1.600        1.000        5.2
===== =============== ============ ============ ============

The static drop was judged with one bump array at a 50 um pitch that serves
both rails in a checkerboard, so that each rail has every other bump. Each
bump feeds the M9 straps under its 16 um pad at points 4 um apart. The chip
sets the offset of the array, so the drop was judged at the worst of four
offsets: the array through (159.5, 76.6) um, which puts the macro pair of
highest power density (error histogram and retry bank 0, 121.9 to 147.0 um)
midway between two bump columns, and 25 um north of it, each with either
rail at the origin. The worst has a VSS bump at (159.5, 76.6) um, and 14
bumps of each rail then lie over the core. The chip's bump map must give
each rail at least this much, or the drop is judged again.

The specification allows a static drop of 3% per rail at 1.25 times the
heaviest load, from the chip's supply to the cells. The drop of the chip's
grid, bumps and package adds to the block's own, so the 3% is shared
between them. The block's share is its drop from the bump pads to the cells,
scaled to 1.25 times the load, and the chip keeps the rest. Both are listed
below for the two candidate loads on release 1.2's final layout, at 0.70 V:
all lanes at full rate with half the bits failing (168.1 mW at TT, from a
run of the power and drop checks alone on the run 17 layout), and parallel
MBIST (168.3 mW at TT, from the sign-off of the release run).

======== ====== ================== ================= ================= ===============
Load     Rail   Block at the load  Block at 1.25 x   Left to the chip  Worst point
======== ====== ================== ================= ================= ===============
workload VDD    1.68% (11.7 mV)    2.10% (14.7 mV)   0.90% (6.3 mV)    lane 1 error
                                                                       histogram
workload VSS    1.54% (10.8 mV)    1.92% (13.5 mV)   1.08% (7.5 mV)    lane 2 error
                                                                       histogram
MBIST    VDD    1.69% (11.8 mV)    2.11% (14.8 mV)   0.89% (6.2 mV)    lane 1 error
                                                                       histogram
MBIST    VSS    1.55% (10.8 mV)    1.93% (13.5 mV)   1.07% (7.5 mV)    lane 2 error
                                                                       histogram
======== ====== ================== ================= ================= ===============

Parallel MBIST draws 0.1 mW more than the workload in release 1.2, since the
bypass logic follows every macro input, and MBIST drives all 20 macros in
every cycle. It is the sign-off load of release 1.2 (in release 1.1 the
workload drew 0.1 mW more), and the chip should keep the MBIST shares above.
The block is signed off against 2.4% at the load, which is the whole 3% at
1.25 times the load, so the chip's share holds for the measured layout only
and is refreshed with every layout.

7 Test
======

In scan shift, ``test_mode`` and ``scan_en`` are 1 and the tester drives
every clock port at 100 MHz. The 32 chains run from ``scan_in[i]`` to
``scan_out[i]`` and hold 592 or 593 flops each in releases 1.1 and 1.2.
The TAP of each engine is a separate 1149.1 port. The chip may chain the eight TAPs,
because each follows the standard state machine and BYPASS is the all-ones
code. MBIST is started and read back from the TAP or from APB. The
hand-off carries stuck-at patterns in STIL for the block's chains, with a
test coverage of 98.35% and 80.2 ms of tester time at 100 MHz shift
(release 1.2; 95.40% and 73.7 ms in release 1.1). The patterns
hold ``test_mode`` at 1, in which each SRAM read-data register captures the
test-mode bypass word of the block specification, Section 6.1, in place of
the macro's read data, so that no compared bit depends on the macros. Three
of the four capture procedures pulse one clock alone. The FAE Production
Test Notes give the chains, the shift and capture protocol, the patterns'
coverage and the MBIST procedure.

8 Hand-off Views
================

``make handoff-eco`` builds the views of release 1.2 below in
``build/fae_eco/handoff`` from its final layout (``make handoff-fae`` builds
release 1.1's in ``build/fae/handoff``). Each file is also a make target of
its own in its build, for example ``make build/fae/handoff/fae.TT.lib``.

================ ================================== =========================================
View             File                               Content
================ ================================== =========================================
GDS              ``fae.gds``                        the block merged with the kit's cells
LEF              ``fae.lef``                        abstract with the pins of Section 3 and
                                                    obstructions on M1 to M9 over the whole
                                                    outline, written with the SS view
Liberty          ``fae.SS.lib``, ``fae.TT.lib``,    timing model of each corner in the
                 ``fae.FF.lib``                     functional mode, one session a corner,
                                                    with its port arcs margined to the
                                                    flat layout (Section 8.1)
netlist          ``fae.v``                          final Verilog netlist with scan
SPEF             ``fae.SS.spef``, ``fae.TT.spef``,  sign-off's extraction of each corner,
                 ``fae.FF.spef``                    from which the Liberty view was written
SDC              ``sdc/fae_func.sdc``,              one stand-alone file per mode, with the
                 ``sdc/fae_shift.sdc``,             port budgets as numbers against the
                 ``sdc/fae_capture.sdc``,           clock ports for the corner named by
                 ``sdc/fae_mbist.sdc``              ``fae_corner`` (SS, TT or FF)
scan chains      ``fae_scan_chains.rst`` and        every chain traced in the final layout,
                 ``fae_scan_*.csv``                 its segments by clock and edge, the
                                                    lockup latches and the flops in order
stuck-at         ``fae_stuck_at.stil`` and          chain test and 13,484 capture patterns in
patterns         ``fae_stuck_at.rst``               the protocol of the FAE Production Test
                                                    Notes, Section 2.6, and their coverage
                                                    by fault class
MBIST procedure  FAE Production Test Notes,         start, polling and readout over the TAP
                 Section 3                          and over APB, result format, run time
TAP instructions FAE Interface Specification,       codes and data registers
                 Section 5
================ ================================== =========================================

The views are built after the sign-off run, whose parasitics they use, and
each is checked against the flat layout by ``make check-handoff``:

- Each mode's SDC, read alone in a fresh OpenSTA session on the netlist and
  the corner's SPEF, gives sign-off's worst setup and hold slack within
  1 ps, and every endpoint within 2 ps.
- A wrapper around each corner's Liberty view, with the abstract and the
  same budgets, reads no port group more than 0.5 ps better than the flat
  layout, in the functional mode and in shift mode at the scan ports.
- The clock insertion of each corner's Liberty view, as the timer reads its
  clock tree arcs behind the same driver, reads its earliest register no
  more than 0.5 ps later and its latest no more than 0.5 ps earlier than
  the flat layout, in the functional mode (Section 8.3).
- The abstract's pins, size and obstructions match the GDS and the final
  DEF.

8.1 Liberty Views
-----------------

The Liberty views hold the block's derates in their setup and hold arcs
only. The chip applies its own cell-delay derate to the views, which then
lands on clock to output, and on the clock tree arcs where the chip's timer
derates them (Section 8.3).

The layout tool writes each view's arcs from an ideal edge at the pin.
Sign-off's timer, with a driver on the port, counts the wire between the
pin and its first cell into the driver's delay instead, so the unmargined
views read hold at the scan inputs up to 7.6 ps better than the flat
layout, and other port checks up to 4.7 ps (release 1.0 layout). Every port
check that a view reads better than the flat layout therefore carries the
difference as a margin on its arcs, measured at each corner with the
drivers and loads of the FAE Interface Specification, Section 2. With those
drivers the chip needs no hold margin of its own at the block's inputs, and
a run at SS with stronger ones (``BUFx4_ASAP7_75t_R`` on the data inputs,
``BUFx8_ASAP7_75t_R`` on the clocks) found the views no better than the flat
layout either. At the TAP inputs the views read setup up to 15 ps worse
than the flat layout, which costs margin only.

8.2 Scan Shift
--------------

In scan shift the chip's chains pass through ``scan_in`` and ``scan_out``
at 100 MHz with the three clock ports on one tester clock. The chip times
these paths with the functional Liberty views, and no shift view is handed
off. The view check times the flat layout in shift mode and the functional
view with the shift clocks and budgets. At every corner the views read the
scan ports no better than the flat layout, within 0.1 ps (``scan_out[14]``
at SS, whose chain ends in the TCK domain). The capture and MBIST modes are
handed off as SDC only.

OpenSTA 3.1 times no rising clock edge through the kit's clock gates
(``ICGx*``) once their test enable is held at 1, as it is in shift mode,
because of a ``when`` condition on the gate's clock arc. A chip that times
shift mode in OpenSTA removes that condition from its copy of the gate's
Liberty view, as the block's own checks do. Without it the registers behind the 133
clock gates are left out of the shift-mode hold check.

8.3 Clock Insertion
-------------------

Each Liberty view gives the insertion delay from its three clock pins to the
block's registers as clock tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``). Each arc holds one table for each edge at the
registers, indexed by the slew at the pin. The minimum is the earliest
arrival at any register or macro clock pin of the clock, and the maximum the
latest. ``tck`` has inverted tables as well, for the TAP registers on its
falling edge. The chip balances its own registers that talk to the block
against these figures (Section 4).

An error in either direction of either figure is optimistic for some path
between the chip's registers and the block's, as listed below.

============== ========================================== ==========================================
Figure         View later than the flat layout            View earlier than the flat layout
============== ========================================== ==========================================
minimum        optimistic for setup into the block and    pessimistic
               for hold out of it
maximum        pessimistic                                optimistic for hold into the block and
                                                          for setup out of it
============== ========================================== ==========================================

Hold is therefore exposed in both directions, and the view check fails on
both. The check times the flat layout in the functional mode with
sign-off's Liberty files and parasitics, the block's 5% derates and the
driving cell of the FAE Interface Specification, Section 2, on each clock
port (``BUFx4_ASAP7_75t_R``). It takes the earliest early arrival and the
latest late arrival over every register and macro clock pin, from each edge
of the clock port. The wrapper drives the view's clock pin with the same
cell, and the view's figure is the arrival at the pin plus the view's table
at the pin's slew, as the timer adds them, without a derate (``report_clock_latency
-include_internal_latency`` gives the same values).

The layout tool writes the tables without the block's derates and from an
ideal edge at the pin. On release 1.1's layout the unmargined views read the
insertion range narrower than the flat layout on both sides, by 4.3 to
19.2 ps on the minimum and 1.5 to 17.1 ps on the maximum. Most of it is the
derate. With the derates applied to the tables, the minimum still read 2.4
to 3.2 ps late on ``core_clk``, 1.8 to 2.5 ps on ``apb_clk`` and 0.3 ps on
``tck``, which is the clock pin's wire of Section 8.1, and the maximum up to
2.5 ps late, which is pessimistic.

Every table that the timer reads optimistic therefore carries the
difference as a margin, rounded up to 0.01 ps, as the port arcs do. Minimum
tables are lowered and maximum tables raised. The margins of release 1.2's
views are listed below (release run, sign-off parasitics). The edges are
those of the clock port and of the registers.

====== ========= ========= ========== ==========
Corner Clock     Edges     Min (ps)   Max (ps)
====== ========= ========= ========== ==========
SS     core_clk  rise-rise -16.71     +19.37
SS     core_clk  fall-fall -17.96     +20.48
SS     apb_clk   rise-rise -7.82      +3.63
SS     apb_clk   fall-fall -8.02      +4.02
SS     tck       rise-rise -11.24     +12.34
SS     tck       fall-fall -12.12     +13.18
SS     tck       rise-fall -11.47     +11.22
SS     tck       fall-rise -12.53     +12.27
TT     core_clk  rise-rise -12.15     +14.08
TT     core_clk  fall-fall -12.79     +14.85
TT     apb_clk   rise-rise -5.99      +2.13
TT     apb_clk   fall-fall -6.37      +2.07
TT     tck       rise-rise -8.44      +9.19
TT     tck       fall-fall -8.97      +9.72
TT     tck       rise-fall -8.65      +8.41
TT     tck       fall-rise -9.27      +9.02
FF     core_clk  rise-rise -9.54      +11.16
FF     core_clk  fall-fall -9.92      +11.64
FF     apb_clk   rise-rise -5.04      +1.06
FF     apb_clk   fall-fall -5.39      +0.98
FF     tck       rise-rise -6.72      +7.41
FF     tck       fall-fall -7.07      +7.76
FF     tck       rise-fall -6.95      +6.76
FF     tck       fall-rise -7.35      +7.16
====== ========= ========= ========== ==========

With the margins every view reads each minimum at most 0.01 ps earlier and
each maximum at most 0.01 ps later than the flat layout. A timer that applies
its cell derate to the clock tree tables reads the margined range wider than
the flat layout instead, by up to 15 ps on the minimum and 20 ps on the
maximum (``core_clk`` at SS, release 1.1), which costs margin only. OpenSTA
reports the upright tables alone, so a chip timed in OpenSTA gets no
inverted insertion for ``tck``. The check reads the inverted tables from the
view at the same slews as the upright ones. The insertion is checked in the
functional mode only, in which the views are written, and the mean insertion
of Section 4 is not in the views.

Each corner's view is written in a session of its own, with that corner's
libraries alone. On release 1.1's layout the FF view gives ``rec_valid`` a
minimum clock to output of 281.4 ps (50 ps clock slew, 6.9 fF on the pin),
against 360.3 ps in the TT view and 494.6 ps in the SS view, so the fast
view holds the fast corner's delays.

9 Known Limits
==============

The views carry the limits below.

- The SRAM macros have typical-only timing views, which the constraints
  derate by 10% at every corner. Every timing figure through a macro, and
  the macros' share of power and drop, is therefore an estimate.
- The macro views are abstracts without layout, so their GDS cells are
  empty, and DRC and LVS treat the macros as black boxes.
- The scan shift simulation of the final netlist runs at zero delay. Shift
  timing rests on static timing in the shift mode.
- The Liberty views are written in the functional mode. They are checked
  for shift timing at the scan ports only, and not for the capture or MBIST
  modes.

10 Changes in Release 1.2
=========================

Release 1.2 adds the test-mode bypass of the SRAM read data (block
specification, Section 6.1) to release 1.1's function. It is laid out from
its own synthesis in release 1.1's outline, and its frozen check holds its
ports, pins, pin order and outline to release 1.1's final layout. The chip
sees the changes listed below. The pins, their order and shapes, the outline
and the abstract's obstructions stay as in release 1.1.

================== ===========================================================
Item               Change
================== ===========================================================
function           none with ``test_mode`` at 0. With ``test_mode`` at 1 every
                   SRAM read returns the bypass word (FAE Interface
                   Specification, Section 6.1)
stuck-at patterns  13,484 patterns, 80.2 ms of tester time, test coverage
                   98.35% (release 1.1: 12,392, 73.7 ms, 95.40%)
Liberty views      new characterization of its own layout (Section 8)
clock insertion    new tree: core_clk mean 356.0 ps at SS, 9.6 ps earlier
                   than release 1.1, with 41.5 ps of skew, apb_clk 25.9 ps
                   earlier and tck 47.5 ps later (Section 4), so the chip
                   balances all three again
power and drop     parallel MBIST is the heavier load, 168.3 mW at TT, with
                   1.69% and 1.55% of static drop (Section 6)
GDS, netlist, SPEF its own layout: 89,199 placed cells at 62.5% utilization
                   (release 1.1: 87,482 at 61.7%)
================== ===========================================================

11 Release 1.3, the 1.6 GHz Grade
=================================

Release 1.3 runs core_clk at 1.6 GHz (625 ps) and drops into the 1.5 GHz
block's slot. It keeps release 1.2's function, ports, pins with their
order, layers and shapes, outline, port budgets in absolute time (240 ps
west, 330 ps east, 2.0 ns APB, 8 ns TAP), apb_clk and tck, modes and cycle
latencies. ``make check-handoff`` compares its LEF abstract with release
1.2's, size and every pin, and the sign-off frozen check holds its ports,
pins, pin order and outline to release 1.2's final layout. Its placement
and clock tree are new (93,122 placed cells at 63.3% utilization). The chip sees the changes listed below.

================== ===========================================================
Item               Change
================== ===========================================================
core_clk           625 ps; the hand-off SDC of every mode times it so, and
                   the crossing bounds and reset bounds follow the period
clock insertion    new tree, listed below; apb_clk and tck move most
                   (apb_clk 175.0 ps at SS against 111.3 ps, tck 151.5 ps
                   against 208.3 ps), so the chip balances all three again
Liberty views      new characterization at SS, TT and FF, with port arcs and
                   clock tree arcs margined to the flat layout
power and drop     the workload 180.90 mW at TT, 1.71% (VDD) and 1.59%
                   (VSS) of static drop with the SRAM powers scaled to
                   1.6 GHz, the heavier load; parallel MBIST 179.97 mW,
                   1.70% and 1.61% (run 17 layout)
stuck-at patterns  15,537 patterns, 94.6 ms of tester time, test coverage
                   98.31%; 32 chains of 608 to 609 flops
function           none; every cycle at the ports is release 1.2's
GDS, netlist, SPEF its final layout
================== ===========================================================

The delays from each clock port to the register clock pins of the run 11
layout are listed below in ps (sign-off parasitics, func mode, the same in
every mode).

========== ====== ========= ========= ========= =========
Clock      Corner Least     Mean      Most      Skew
========== ====== ========= ========= ========= =========
core_clk   SS     337.0     358.7     388.4     51.4
core_clk   TT     245.4     263.1     289.7     44.2
core_clk   FF     192.2     207.7     233.4     41.1
apb_clk    SS     168.2     175.0     189.2     21.0
apb_clk    TT     119.8     125.1     135.6     15.8
apb_clk    FF     92.3      96.7      105.0     12.7
tck        SS     149.9     151.5     162.8     12.8
tck        TT     110.5     112.5     116.3     5.8
tck        FF     87.6      89.8      91.1      3.5
========== ====== ========= ========= ========= =========

core_clk reaches the macro clock pins 377.6 ps after its port at SS on
average, 276.0 ps at TT and 217.5 ps at FF, 9.8 to 18.9 ps after its
registers' mean. The tree is balanced and has no planned skew, and the
SRAM input pins keep +73.9 ps of hold at SS and +11.5 ps at FF in every
mode. The port registers of core_clk lie within 20.6 ps of the mean at the
worst corner (sign-off).

The clock tree arcs of the 1.6 GHz views carry the margins listed below
(rise to rise, ps), taken as in Section 8.3. Every view reads each port
check and clock insertion within 0.5 ps of the flat layout or later, in
func mode at every corner and in shift mode at the scan ports (``make
check-handoff``).

====== ========= ========== ==========
Corner Clock     Min (ps)   Max (ps)
====== ========= ========== ==========
SS     core_clk  -16.47     +19.54
SS     apb_clk   -9.21      +8.55
SS     tck       -7.14      +7.63
TT     core_clk  -12.18     +14.46
TT     apb_clk   -6.84      +5.87
TT     tck       -5.36      +5.66
FF     core_clk  -9.56      +11.72
FF     apb_clk   -5.34      +4.48
FF     tck       -4.29      +4.49
====== ========= ========== ==========

The hand-off of the 1.6 GHz block is ``make handoff`` in
``build/fae_1g6/handoff``; release 1.2's is ``make handoff-eco`` and release
1.1's ``make handoff-fae``. The known limits of Section 9 hold for release
1.3 as well.


12 Release 1.4, the Low-Power Block
===================================

Release 1.4 is the 1.5 GHz block with clock gates at the units that idle
(specification, Section 12). It keeps release 1.2's function, ports, pins
with their order, layers and shapes, outline, port budgets, clocks, modes
and cycle latencies, and drops into release 1.2's slot. ``make
check-handoff`` compares its LEF abstract with release 1.2's, and the
sign-off frozen check holds its ports, pins, pin order and outline to
release 1.2's final layout. Its placement and clock tree are new (90,342
placed cells at 63.6% utilization). The chip sees the
changes listed below.

================== ===========================================================
Item               Change
================== ===========================================================
power              127.69 mW at TT in parallel MBIST (release 1.2:
                   168.27 mW), and 85.77 mW on the functional workload
                   (168.14 mW) in a run on the run 17 layout
power by class     on the workload of the run 13 layout (85.68 mW in all):
                   macros 60.56 mW (Liberty 20.16, SRAM powers of the limits
                   40.40), registers 13.75, clock tree and gates 8.62,
                   combinational 2.75, leakage 2.86 (in the classes above)
static drop        1.13% (VDD) and 1.03% (VSS) at parallel MBIST, the heavier
                   load; 0.74% and 0.68% at the workload (run 17 layout)
clock insertion    new tree, listed below; at SS core_clk 11.3 ps later on
                   average, apb_clk 43.8 ps later and tck 39.1 ps earlier
                   than in release 1.2, so the chip balances all three again
Liberty views      new characterization at SS, TT and FF, with port and
                   clock tree arcs checked against the flat layout
stuck-at patterns  16,864 patterns, 102.7 ms of tester time, test coverage
                   98.58%; 32 chains of 608 to 609 flops, 3 lockups
function           none; every cycle at the ports is release 1.2's
GDS, netlist, SPEF its final layout
================== ===========================================================

The power of a mode follows its activity. In the functional mode the
histogram and fail-log units of a lane, with their four macros, clock only
while an event, a register access or a clear is in flight, so a workload
with more register traffic or more failing codewords draws more, up to the
MBIST figure with every macro clocked. The SRAM powers of the limits stay in
the IR analysis as constant loads.

The delays from each clock port to the register clock pins of the run 13
layout are listed below in ps (sign-off parasitics, func mode, the same in
every mode).

========== ====== ========= ========= ========= =========
Clock      Corner Least     Mean      Most      Skew
========== ====== ========= ========= ========= =========
core_clk   SS     337.1     364.3     394.2     57.0
core_clk   TT     241.8     265.4     290.7     48.8
core_clk   FF     187.4     208.6     232.8     45.4
apb_clk    SS     152.1     155.1     169.4     17.3
apb_clk    TT     114.6     117.6     125.7     11.1
apb_clk    FF     92.1      95.0      100.4     8.3
tck        SS     167.7     169.2     179.0     11.3
tck        TT     125.7     126.9     130.8     5.1
tck        FF     100.5     101.9     103.7     3.2
========== ====== ========= ========= ========= =========

core_clk reaches the macro clock pins 384.7 ps after its port at SS on
average, 280.2 ps at TT and 220.5 ps at FF, 20.4, 14.8 and 11.9 ps after
its registers' mean. Each gated macro hangs on a leaf of its own unit's
gated tree. The tree is balanced and has no planned skew. The port
registers of core_clk lie within 21.7 ps of the mean at the worst corner
(sign-off).

The Liberty views of the low-power block carry margins from the wrapper in
func mode and, at the scan ports, in shift mode, where a scan output's
minimum read 0.7 ps better than the flat layout at SS without them. Every
view then reads each port check and clock insertion within 0.5 ps of the
flat layout or later, in func and shift mode at SS, TT and FF. The hand-off
SDC counts each clock's port budgets from its arrival at the reference
register of the block's own constraints, as sign-off does. It used to count
from the registers' mean, which on apb_clk lies 2.0 ps after that register
in this layout and made ``apb_prdata`` 2.025 ps optimistic at SS. Every mode
and corner of the hand-off SDC now times each endpoint within 0.73 ps of
sign-off (``make check-handoff``).

The hand-off of the low-power block is ``make handoff`` in
``build/fae_lp/handoff``; release 1.3's is ``make handoff-1g6``, release
1.2's ``make handoff-eco`` and release 1.1's ``make handoff-fae``. The known
limits of Section 9 hold for release 1.4 as well.

13 Release 1.5, the Two-Lane Derivative
=======================================

Release 1.5 serves two DUT sites an engine (specification, Section 13). It
is release 1.4's engine with ``LANES`` = 2, in its own outline and with its
own pins, so it does not drop into the four-lane block's slot.

13.1 Block
----------

The hand-off views carry the module name ``fae``, as the four-lane block's
do, so one chip can hold only one of the two unless it renames one of them
in its netlist and views. The ID register and the IDCODE tell them apart on
a chip. The interface differs as the FAE Interface Specification, Section 7,
lists: per-lane buses of 32 bits, two lane register blocks and ten macros.
The block's figures are listed below.

============================ =================================================
Item                         Release 1.5
============================ =================================================
die                          177.66 x 180.36 um (32,043 um2), the outline of
                             the abstract
core                         175.50 x 178.20 um, 3,250 sites by 660 rows
lane bands                   2 of 330 rows, lane 0 at the north
cells                        45,970 placed and 10 SRAM macros, 61.0%
                             utilization
ID (0x000) and IDCODE        0xFAE0_0201 and 0x1FAE_2001 (part 0xFAE2)
clocks, budgets, modes       those of the 1.5 GHz block (Section 4)
signal layers                M2 to M7, supply straps on M9
============================ =================================================

13.2 Pins
---------

Lane 0's site data and results stand in the north band and lane 1's in the
south band. The expected stream enters in the middle of the west edge, and
the valid flags and the record stream leave in the middle of the east edge.
APB, TAP, clocks, resets and test controls stand on the north edge over
channel 1, and the 64 scan ports on the south edge over the channels of
their chains.

.. include:: pin_table_2l.rst

13.3 Clocks, Power and Test
---------------------------

The chip balances its registers that talk to the block to the mean clock
insertion, as in Section 4. The core_clk mean is 312.1 ps at SS, and the
port registers of core_clk lie within 21.9 ps of it (run 17). The least and most
delay of each clock at each corner are given in the specification, Section
13.6. The trees are new, so the chip balances all three clocks again.

The block draws 68.84 mW in parallel MBIST at TT, which is the heavier
load, and 43.44 mW on the functional workload, about 22 mW a lane (a run on
the run 17 layout).
The static drop was judged with one 50 um bump array shared by both rails,
with 16 um pads, at the worst of four offsets, with a VSS bump at (152.1,
102.7) um and 8 bumps of each rail over the core (specification, Section
13.4). The block's drop from the bump pads to the cells is listed below, for
MBIST from the sign-off and for the workload from the run on the run 17
layout.

=============== ========== ==========
Load            VDD        VSS
=============== ========== ==========
parallel MBIST  0.93%      1.24%
workload        0.63%      0.82%
=============== ========== ==========

At 1.25 times the load the worst rail (VSS in MBIST) takes 1.55%,
which leaves 1.45% of the 3% to the chip's grid, bumps and package. The
macros' share rests on the typical-only SRAM views and is an estimate.

The 32 chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 320 or 321
flops each. Every chain starts and ends on a
rising-edge core_clk flop, and the apb_clk and tck flops stand in the middle
of their chains. MBIST takes 22,621 core cycles (limit 30,000), and on run
15's final netlist it was done 22,590 cycles after a start over APB, and a
start over the TAP alone after 22,612 core cycles (752 tck periods, 93
polls). MBIST_STATUS is 183 bits long. The stuck-at patterns of run 17's
final netlist reach 98.52% test coverage.

13.4 Hand-off Views
-------------------

``make handoff-2l`` builds the views below in ``build/fae_2l/handoff`` after
``make signoff-2l``, whose parasitics they use, and ``make
check-handoff-2l`` checks them against the flat layout. The files and their
content are those of Section 8, for the two-lane pins.

================ =============================================================
View             Content
================ =============================================================
GDS, DEF         the final layout
LEF              abstract with the 418 signal pins and the two supply pins
Liberty          SS, TT and FF, with margins on 450, 444 and 437 port checks
                 and on 16 clock tree tables each
netlist          final Verilog netlist with scan
SPEF             sign-off's extraction of each corner
SDC              one file per mode, with the port budgets against the clock
                 ports
================ =============================================================

The checks of the views passed as listed below.

================================= ============================================================
Check                             Result
================================= ============================================================
views, func and shift, SS TT FF   pass, no port group or clock insertion more than 0.5 ps
                                  better than the flat layout
abstract                          pass
hand-off SDC against sign-off     12 of 12: func, capture and mbist setup +34.17, +131.21 and
                                  +176.78 ps and hold +19.66, +10.75 and +5.41 ps at SS, TT
                                  and FF, shift setup +1,599.14 ps
================================= ============================================================

There is no LEF pin comparison, since the block is not a drop-in. The
known limits of Section 9 hold for release 1.5 as well.
