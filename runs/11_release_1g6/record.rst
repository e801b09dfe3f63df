.. ============================================================================
.. record.rst: run 11, the 1.6 GHz layout of release 1.3
.. ============================================================================

=============================================
Run 11: 1.6 GHz Layout of Release 1.3
=============================================

Run 11 is the layout that release 1.3 hands off: release 1.2's function
with the 1.6 GHz RTL patch, at core_clk 0.625 ns, in release 1.2's outline
and pins. It is built by ``make g16`` at 8 threads from commit 9bcfdf7's
flow and came out identical to run 10h (same netlist and DEF). The layout is
shown below, each lane in its own colour, and ``congestion.png`` shows the
global routes.

.. image:: placement.png
   :width: 640

1 Sign-Off
==========

The whole sign-off run (``signoff run signoff/fae_1g6.toml --record``)
passed 28 checks and failed one. The crossing check failed its entry for
the TAP flops into ``scan_out``, which the 1.5 GHz layouts need and which
matched nothing here, because every chain of this layout ends on a core_clk
flop. The entry was moved from the shared settings into the two 1.5 GHz
configurations, after which the crossing check passed alone (15 of 15
items, ``signoff_record.txt``), and release 1.1's passed with the entry in
its own configuration (16 of 16). The run recorded the 17 main
figures of the block in ``runs/signoff.csv``. Antenna, rebuilt, levels and
faults had nothing to judge. The release run (Section 8) repeats the whole
sign-off with the release bars.

The figures below come from that run. Power and drop of the workload come
from ``--only power,ir -D workload=test=workload`` on run 10h, the same
layout.

=================================== ==============================================
Figure                              Run 11
=================================== ==============================================
Setup, func, capture and mbist, SS  +21.5 ps
Setup, shift, SS                    +1,749.4 ps
Setup at TT and FF                  +95.0 ps, +129.3 ps
Hold, every mode                    +12.6 ps SS, +11.1 ps TT, +6.3 ps FF
Port skew                           29.7 ps
Power, parallel MBIST (signed off)  181.45 mW, leakage 2.94 mW
Power, workload                     181.35 mW
Static drop, MBIST                  1.7459% VDD, 1.6190% VSS
Static drop, workload               1.7349% VDD, 1.6067% VSS
Placed cells, cell area             88,302, 14,160.3 um2
Utilization                         63.08% (release 1.2: 63.12%)
Wire length, vias                   1,124,920 um, 975,032
Router and DRC violations           0 and 0
Frozen boundary                     ports, pins, pin order, outline: 0 changes
=================================== ==============================================

The two loads differ by 0.1 mW, since the macros' power for IR is fixed per
instance and MBIST and the workload toggle the flops alike. Parallel MBIST
is the heavier and is signed off, as in release 1.2.

2 Worst Paths by Class
======================

The worst path of each class in every mode and corner, the SRAM input pins
and the SRAM derate estimate are in ``path_classes.rst`` (``make g16
G16_STAGE=path-classes``, 27 of 27 items passed, every mode within 1 ps of
sign-off). The setup figures at SS in func mode are listed below beside run
10a, where the same classes were measured at the clock tree.

============================== ============ ============ =====================================
Class                          Run 10a (ps) Run 11 (ps)  Worst path of run 11
============================== ============ ============ =====================================
Macro read and update loop     -38.9        +28.1        error histogram ``w_valid_q`` to
                                                         macro address, 10 cells
Compare and popcount           -52.2        +47.4        flip tally increment, 14 cells
West input registers           +41.2        +85.5        ``site_data[50]``, 48 um wire
East output registers          +19.7        +66.8        ``rec_data[17]``, 105 um wire
Crossings under their bound    -47.5        +233.7       APB request address
Chain hops and lockups         +67.7        +74.0        ``scan_in[1]``
Clock-gate enables             +7.3         +37.8        reset synchronizer to a flip-tally
                                                         gate
Bypass into read data          -8.3         +45.0        MBIST select copy to retry bank 0
(capture)                                                read data, 8 cells
Other                          -44.1        +21.5        ``rec_ready`` to the prefetch record
============================== ============ ============ =====================================

The block's worst setup path starts at the ``rec_ready`` port, whose 300 ps
budget leaves 325 ps for the input buffer, 70 um of wire and the record
multiplexers. With the SRAM late derate raised from 10% to 20% no class
fails, and the closest is that path at +21.5 ps.

3 Clock Trees
=============

The core_clk tree is built balanced (``-max_skew 0``) and has no planned
skew. Its figures at each corner, on sign-off's parasitics in func mode
(``make g16 G16_STAGE=clock-report``), are listed below in ps.

====== ======= ======= ======= ====== ============ ============
Corner Least   Mean    Most    Skew   Macros, mean Macros after
                                                   the mean
====== ======= ======= ======= ====== ============ ============
SS     337.0   358.7   388.4   51.4   377.6        +18.9
TT     245.4   263.1   289.7   44.2   276.0        +12.9
FF     192.2   207.7   233.4   41.1   217.5        +9.8
====== ======= ======= ======= ====== ============ ============

The macros' clock pins end 9.8 to 18.9 ps after the registers' mean, as in
release 1.2 (8.6 to 17.9 ps), since the tree reaches them through the same
leaf buffers but with their larger pin load. This is not a planned skew.
The hold margin that it leaves at the 1,264 SRAM input pins is +78.4 ps at
SS and +15.2 ps at FF in every mode, after 1,390 hold buffers on those pins.
apb_clk has 21.0 ps of skew and tck 12.8 ps at SS.

4 Area, Thresholds and Hold Buffers
===================================

Utilization in the fixed outline rises from 61% after placement (36,766
um2 with the macros, flow report) to 62% after the clock tree (37,153 um2)
and 63% after routing and repair (37,777 um2). The own target check (``make
g16 G16_STAGE=check-targets``) gave a utilization of 63.1% of the core, SLVT cells at 22.2% of cells (limit 35%)
and 3,771 hold buffers at 1.66% of cell area (limit 7%). Release 1.2 had
18.0% SLVT and 2.48% hold buffers. The higher SLVT share is the setup
repair's threshold swaps at high effort, and the lower hold-buffer share
follows from a tree built once for the whole netlist, where release 1.2's
ECO kept release 1.1's tree and buffered the new taps.

5 Release 1.3 Against Release 1.2
=================================

The sign-off figures of both layouts are listed in ``compare.rst``
(``scripts/compare_releases.py`` on the two sign-off reports of the release
run, Section 8, whose figures equal runs 09 and 11). Setup at SS is about the same at the
shorter period (+21.5 ps against +20.7 ps in func mode), while TT and FF lose
25 and 40 ps, as the period and the paths' slower cells both take their
share. The 1.6 GHz layout has 5,808 fewer placed cells, because it carries
no ECO tap buffers, and 7 mm less wire.

6 Own Checks on the Final Netlist
=================================

The project's own checks of the run 11 build are listed below.

============================= ==============================================================
Check                         Result
============================= ==============================================================
flow (ECO stage)              setup +13.3 ps, hold +6.4 ps, 0 router violations
scan                          32 chains of 606 to 607 flops, 19,396 flops, 3 lockups
targets                       utilization, SLVT, hold buffers, chain spread: pass
scan shift simulation         32 of 32 chains, 671 cycles
reset simulation              13 of 13, core_clk at 0.625 ns
MBIST over APB and TAP        23 of 23, done 22,588 cycles after the APB start
TAP-only MBIST                10 of 10
formal proofs                 TAP start and APB request crossings, both proved; the units
                              are release 1.2's, which the 1.6 GHz patch leaves unchanged
clock-tree record             SS, TT and FF passed
pattern simulation            every pattern once: 15,537 patterns, 305,108,518 bits, 0
                              mismatches (984 s); spread selection: 2,000 patterns, 0
                              mismatches
bypass testbench              23,884 checks, 0 mismatches, on the grade's RTL copy
hand-off views                see Section 7
============================= ==============================================================

The stuck-at patterns, the three bad-input pattern runs and the coverage
table are given in the FAE Production Test Notes, Section 2.6.

7 Hand-Off
==========

``make handoff`` built the views in 25 minutes, and ``make check-handoff``
checked them in 21 minutes (``check_handoff.txt``). Each Liberty view reads
every port check and clock insertion within 0.5 ps of the flat layout or
later, in func mode at SS, TT and FF and in shift mode at the scan ports.
The abstract matches the GDS and the final DEF (550 pins, size and
obstructions). The hand-off SDC of each mode times the block within the
check's bar of sign-off at every corner (12 of 12). The LEF abstract has
release 1.2's size and 550 pins with the same layers, shapes, directions
and uses (``scripts/compare_lef_pins.py``, 0 differences). The margins of
the views are listed in the FAE Integration Notes, Section 11.

The view-writing session at FF, which reads the constraints without the
clock ports' driving cells, reported -0.4 ps of hold on ``scan_in[8]`` into
a flip-tally flop, where the capture clock arrives 30 ps after the mean
arrival that the port's zero minimum delay counts from. Sign-off, which
keeps the driver, reads +6.3 ps at FF for the block, and the FF view passes
its check against the flat layout. How much of the 6.7 ps comes from the
missing driver was not traced.

8 Release Run
=============

Release 1.3 was run from a clean clone beside the project folder, with an
empty build folder and 8 threads for every layout. The clone started at
commit 9bcfdf7 and moved to d2cae0a before the 1.6 GHz sign-off. The two
differ in ``make own-checks-1g6`` (its flow check now judges the ECO
stage), ``scripts/path_classes.tcl`` and documents, none of which the
builds or release 1.1's sign-off read. The steps are listed below.

=============================================== ========== ====================================
Step                                            Took       Result
=============================================== ========== ====================================
``make gds`` (release 1.1)                      4 min      final DEF equal to release 1.2's
                                                           release run's
``make eco`` (release 1.2)                      3 min      final DEF equal to run 09's
``make g16`` (release 1.3)                      14 min     final DEF and netlist equal to run 11's
synthesized netlists of 1.1 and 1.2             -          byte-identical to release 1.2's own
                                                           release build
``signoff run signoff/fae.toml``                43 min     SIGNOFF PASS, 29 checks, record 19
                                                           of 19 equal to run 07
``signoff run signoff/fae_1g6.toml --release``  32 min     SIGNOFF PASS, 30 checks, lock,
                                                           frozen and record 19 of 19
``make g16 G16_STAGE=atpg``                     46 min     test coverage 98.31%, STIL equal to
                                                           the run 11 build's
``make own-checks-1g6``                         7 min      every check passed (Section 6)
``signoff run signoff/fae_eco.toml``            37 min     SIGNOFF PASS, 30 checks, record 19
                                                           of 19 equal to run 09
``make handoff-1g6``                            23 min     views built; Liberty SS, TT and FF
                                                           and LEF equal to the run 11 build's
``make check-handoff-1g6``                      14 min     views 6 of 6, abstract, hand-off
                                                           SDC 12 of 12, LEF pins 0 differences
=============================================== ========== ====================================

The sign-off runs shared the machine with the other steps, so their times
are longer than alone. Excerpts of the sign-off reports are in
``signoff_release.txt``.

9 Not Checked
=============

The SRAM timing and power rest on the kit's typical-only views. The
pattern and netlist simulations run at zero delay, and no at-speed pattern
exists. The formal proofs read the 1.5 GHz RTL of the TAP and APB units,
which the 1.6 GHz patch does not change.
