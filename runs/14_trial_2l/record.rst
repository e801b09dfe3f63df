.. ============================================================================
.. record.rst: run 14, trial netlist and placement of the two-lane derivative
.. ============================================================================

==========================================================
Run 14: Trial Netlist and Placement of the Two-Lane Block
==========================================================

Run 14 is the first synthesis and the trial placement of the two-lane
derivative (``make tl TL_STAGE=place``, build ``build/fae_2l``, layout at
commit f0e4c2c), followed by a trial global routing of the placed layout
(``make groute`` in the derivative's build). The RTL is release 1.4's with
the lanes patch. No clock tree, detailed routing or whole sign-off was run.

1 Trial Synthesis
=================

The counts of the synthesis report are listed below beside release 1.4's.
Sign-off's size check counts cells without the macros.

=================================== ================ ================
Item                                Two lanes        Release 1.4
=================================== ================ ================
cells without macros                36,813           72,550
registers                           10,199           19,406
clock gates                         74               146
SRAM macros                         10               20
SLVT cells                          2,095 (5.7%)     6,209 (8.6%)
cell area without macros            5,599 um2        10,796 um2
=================================== ================ ================

The plan estimated 46,800 cells, 40% under the four-lane block. The netlist
has 36,813, 49% under release 1.4, because the shared units (randomizer,
registers, APB bridge, TAP, MBIST controller, record arbiter) take only
about 400 um2 of the 10,796 um2, by the difference of the two netlists.
The rest scales with the lanes. The
planned size is corrected to the measured one in the specification
(Section 13.1), which is 39% of the locked ceiling of 93,600. Synthesis
estimated the 666 ps clock met with 8 ps to spare.

2 Outline
=========

The first outline (3,272 sites, 176.69 um) came from the synthesized cell
area grown by release 1.4's growth from synthesis to the final layout. The
trial placement then gave the cell and tap area from which the outline is
derived in the specification (Section 13.2): 3,250 sites by 652 rows, a
core of 175.50 x 176.04 um and a die of 177.66 x 178.20 um (31,659 um2
against the goal of 34,000 um2). Runs 14a to 14e used the first outline,
and run 14 the derived one.

3 Trial Placements
==================

Each trial was placed and globally routed with ideal clocks. The slack is
the flow's own figure at SS in func mode, after placement and on the global
routes, and the overflow is the count of gcell edges over the adjusted
capacity, each by one track with free tracks beside it.

===== ======================================== ========= ========= ======== =========
Run   Change                                   Placed    Routes    Overflow Kept
===== ======================================== ========= ========= ======== =========
14a   first floorplan, equal channel shares    -22.5 ps  -114.2 ps 73       no
14b   scan outputs by their driver, channel    +31.5 ps  +29.2 ps  6        yes
      shares from 14a's cell area
14c   gaps between stacked macros closed to    +31.3 ps  +28.8 ps  11       no
      routing on M1 to M4
14d   channel shares from 14b's cell area      +15.9 ps  +13.0 ps  36       no
14e   placement density 0.45                   +22.4 ps  +9.1 ps   27       no
14    14b in the derived outline               +32.5 ps  +23.2 ps  2        yes
14f   14 with each lane's retry histogram      -31.3 ps  -226.1 ps 10,407   no
      fenced in front of its banks
14g   14 with the short pair's columns swapped +23.6 ps  +13.8 ps  7        no
      (banks facing the east channel)
14h   14 with each chain turning at the macro  +30.2 ps  +22.4 ps  2        no
      pair it spans
===== ======================================== ========= ========= ======== =========

In run 14a all 73 overflowing edges lay in the 1.1 um strip between the
die edge and the 2048x39 pair. Six scan outputs whose chains end in the
west channel had been placed over channel 1, because the pin placement took
the mean of all cells on the net, and the last flop's functional loads lie
east of the pair. Their wires ran back along the die edge under the
macros. A south scan port now goes by its driver alone. The worst path of
run 14a on the global routes was a 26 fF net from the west channel to a
compare register of lane 1 in channel 1, along the same strip:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_compare.shadow_last_q[2]$_DFFE_PP_
   Endpoint: g_lane[1].u_lane.u_compare.end_rise_q[2]$_DFFE_PP_
        10   25.0   98.6   67.8  437.7 ^ rebuffer3604/Y (BUFx3_ASAP7_75t_SL)
         1   26.0  340.4  187.3  625.0 ^ _59881_/Y (AO332x1_ASAP7_75t_L)
                                       -114.2   slack (VIOLATED)

Run 14a's channels held 28%, 40% and 32% of the cell area at equal widths,
so run 14b gave them those shares. In run 14b the remaining edges lay in
the 1.1 um gap between lane 1's error histogram and fail log. Closing such
gaps to routing (run 14c) moved the overflow onto M6 over the same pair,
where 5 to 7 tracks pass a gcell edge. Shares from 14b's own areas (run 14d)
and a lower placement density (run 14e) drew more logic into channel 1,
which then held 59% of the cells in run 14d, and both raised the overflow.
Both were taken back.

In run 14 most of lane 0's retry histogram lies in the east channel, one
macro pair away from the banks that it reads and writes, because channel 1
is full. Run 14f fenced each lane's retry-histogram registers in a 6.7 um
strip of channel 1 in front of their banks, as wide as they need at the
placement density. The placer keeps every other cell out of a fence, and
the placement turned over: lane 1's logic moved into the north of the west
channel, and the global routing overflowed on 10,407 edges. It was taken
back. Run 14g turned the short pair around, so that the retry banks face
the east channel, where run 14 had put lane 0's retry histogram. Both
retry histograms then lay in the east channel with their banks, but lane
0's column-tally pipeline moved into channel 1 and lane 1's flip tallies
into the west channel, and the overflow rose to 7 edges. It was taken back
as well.

Both remaining edges of run 14 lie in a gcell row that holds a pair of the
grid's M6 straps, where 6 tracks pass over the macro, at the pin edge of
lane 1's error histogram. Among the wires there are scan hops: the chains
of run 14 cross a macro pair 79 times, one of them 28 times, because a
chain's strip of flops can span a pair and its way home zigzags across it.
Run 14h turned each such chain at the pair, which brought the crossings to
57 after the final placement had moved the flops, but the same two edges
stayed over capacity and the slack fell by 2 ps, so it was taken back. The
grid is the released block's and was not changed.

4 Run 14
========

The figures of run 14 are listed below.

=================================== ==============================================
Figure                              Run 14
=================================== ==============================================
Core and die                        175.50 x 176.04 um, 177.66 x 178.20 um
                                    (31,659 um2)
Utilization after placement         59.86% with macros and taps (target 62% after
                                    the tree and repair)
Placed cells                        40,529 standard cells, 4,893 tap and end
                                    cells, 10 macros
SLVT                                3,078 cells, 7.6% (limit 35%)
Scan                                32 chains of 318 to 319 flops, 3 lockup
                                    latches, every chain starts and ends on a
                                    core_clk flop; scan_en tree of 368 buffers in
                                    3 levels
Placed timing, SS (ideal clocks)    func, capture and MBIST +32.5 ps, shift
                                    +1,593.0 ps
Hold before repair                  +14.9 ps SS, -5.2 ps FF (a fail-log macro pin)
Timing on the global routes (SS)    +23.2 ps func, TNS 0
Global routing                      2 gcell edges over the adjusted capacity by
                                    one track each, with free tracks
Early sign-off                      SIGNOFF PARTIAL, lock, placement (taps),
                                    exceptions, constrained and sdc passed
=================================== ==============================================

The worst path of every class in every mode, with ideal clocks and wires
estimated from placement, is in ``path_classes.rst`` (generated by
``make path-classes PATHS_DEF=build/fae_2l/place/fae.def
PATHS_SPEF_DIR=placement PATHS_SIGNOFF=none PATHS_IDEAL_CLOCKS=1`` in the
derivative's build). The setup classes at SS in func mode are listed below.

============================= ========== =================================================
Class                         Slack (ps) Worst path
============================= ========== =================================================
macro read and update loop    +37.5      lane 0 error histogram, read to write data
compare and popcount          +32.5      lane 1 flip tally, 18 cells
west input registers          +126.8     exp_retry_step to the randomizer
east output registers         +51.9      lane 0 fail mask to its port
crossings under their bound   +317.2     APB request fields into core_clk
chain hops and lockups        +202.9     lane 1 read data
clock-gate enables            +86.3      core reset synchronizer to a gate
other (memory clear)          +43.9      MBIST busy to the clear
============================= ========== =================================================

No path runs from a TAP flop to ``scan_out``: the crossing class holds only
the synchronized APB and MBIST signals, where release 1.4 had its worst
path (+2.8 ps after sign-off) on the TAP data register's bound to
``scan_out[12]``. ``make check-scan SCAN_ENDS="core_clk rise"`` passes on
run 14 and fails on release 1.4's placed layout:

.. code-block:: text

   FAIL chain 12 last flop u_tap.data_shift_q\[340\]$_DFFE_PP_ is on tck rise, not core_clk rise
   FAIL 31.5 of 32 chains start and end on core_clk rise
   check_scan: 2 failed

The cell area of each channel (``channel_areas.tsv``, generated by
``scripts/channel_areas.py``) is listed below. Lane 0's column-tally
pipeline and flip tallies fill the north of the west channel. Lane 1's,
both retry histograms and most shared logic fill channel 1, and the error
histograms and fail logs the east channel.

======= ========== ========== ======= ===========
Channel Width (um) Area (um2) Share   Density
======= ========== ========== ======= ===========
west    27.36      1,502      22.5%   30.8%
1       35.69      3,136      47.1%   49.3%
east    31.67      2,023      30.4%   35.9%
======= ========== ========== ======= ===========

The placement by lane (``placement.png``) and the trial global routing's
congestion map (``congestion.png``) are committed beside this record. The
map reads full over the macros, where M1 to M4 are blocked and only M5 to
M7 count.

5 Not Met or Not Run
====================

- Global routing leaves 2 gcell edges one track over the adjusted
  capacity, beside the east pin edge of lane 1's error histogram, after
  the eight other trials of Section 3. It stands as a pending row. Detailed
  routing was not run.
- Hold at FF before repair is -5.2 ps on a fail-log macro pin. Hold repair
  comes after the clock tree, which was not built.
- The static drop at the worst bump offset (``signoff/fae_2l_bumps.toml``,
  generated from the grid) is judged only by the whole sign-off, which was
  not run. The early sign-off judges taps, constraints and exceptions only.
- The successor testbench and its runs at two lanes are recorded in the
  verification plan, Section 13. The excerpt of the derivative's function
  sign-off with it (all twelve runs, coverage and mutants, after the SRAM
  fault table was enlarged) is in ``function_2l.txt``.
