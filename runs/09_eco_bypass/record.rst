.. ============================================================================
.. record.rst: run 09, the test-mode bypass ECO of release 1.2
.. ============================================================================

===========================================
Run 09: Test-Mode Bypass ECO, Release 1.2
===========================================

Run 09 carries the test-mode bypass of the SRAM wrappers (specification,
Section 6.1) into release 1.1's routed database as a functional ECO. The
outline, pins, placement and clock tree of release 1.1 stay, and the new
logic is added beside them. The layout below marks the 4,573 new cells in
white.

.. image:: placement.png
   :width: 640

1 Method
========

The changed RTL is a patch on a copy of ``rtl/`` (``rtl/eco/test_bypass.patch``),
so release 1.1 still builds from its own files. The copy is synthesized with
release 1.1's script, and ``flow/eco_bypass.tcl`` makes the eco stage of the
ECO build from release 1.1's final database. Its steps are listed below.

1. ``scripts/eco_cones.py`` traces the D input of each of the 1,052
   read-data registers back through the new synthesis. A trace stops at a
   port, a register or macro output, a macro input, or a net whose logic
   release 1.1's final netlist already builds from the same registers and
   ports by the same gates. The last is found by structure, since two
   syntheses name their gates and nets differently: buffers pass their
   input, inverter pairs cancel, gates count by function whatever their
   drive and threshold, and the inputs of a symmetric group are sorted.
   4,420 cone inputs stopped at such nets.
2. The 1,672 cells in between are created, the registers' D pins are moved
   onto the new cones, and each new cell is placed at the mean place of the
   registers that it feeds.
3. A net of the release that now also feeds new cells gets one buffer beside
   its driver, which carries all the new loads (2,008 nets). Without it the
   new loads slowed the update loops into the macro address pins, which had
   the least margin in func mode (Section 3).
4. Every cell of the release is locked and kept from repair. Detailed
   placement legalizes the new cells, and repair of design rules, setup and
   hold works on new cells and added buffers only, timed in every mode with
   its test controls held, as sign-off times them.
5. The nets of new cells are routed by incremental global and detailed
   routing at 8 threads, and the extracted layout is repaired a second time
   in the same way, since the global routes misjudged the long wires from
   the tap buffers.

The ECO build, from synthesis to GDS, takes about 3 minutes. It gave the
same netlist and DEF at 6 and at 8 threads.

2 Runs
======

The layout was judged at each step by the flow's timing, and by sign-off's
slack check where the two differed. The runs are listed below.

=== ====================================================== ============= ===============
Run Change                                                 Flow WNS (ps) Sign-off WNS
=== ====================================================== ============= ===============
a   cones tapped at the macro pins, test controls free     -52.8         not run
b   taps ahead of the hold buffers, modes as sign-off      +4.3          not run
c   one buffer at the driver of each tapped net            +2.3          +9.4 ps
d   cones matched by structure (1,672 cells, not 1,862)    -1.4          +11.4 ps
e   second round of repair on the extracted wires          +5.1          +14.4 ps
=== ====================================================== ============= ===============

In run a the new loads on the macro pin nets slowed their last hold
buffers, which are weak cells sized for the macro pin alone (171 ps of slew
on one), and the flow's free ``test_mode`` put the port's whole fanout on
every register path. Run b took the taps ahead of the hold buffers and timed
each mode as sign-off does. It then lost 46 ps on the update loops, whose
drivers now carried the new loads (a column tally's queue flop drove 8.2 fF
with 136 ps of slew), which the buffers of run c removed. Run d copies 190
fewer cells, because the cones stop at logic that release 1.1 builds
already. In run d the flow read -1.4 ps where sign-off read +11.4 ps, both
on bypass paths whose long tap wires the first repair had underestimated:
the incremental global route routes new nets only when it ends, so the
repair saw 3,574 new nets without a route and timed them by placement. The
second round of run e repaired them on extracted wires. The incremental
global route of the first round left 2,941 tracks over the adjusted
capacity, 1,180 after its own rerouting, with no edge short of a free
track, and detailed routing ended with 0 violations in both rounds. A first version
of that round repaired before locking the release's cells and moved 18 of
them by one site, which the frozen check would have failed. They are now
locked through both rounds.

3 Timing
========

Sign-off's whole run on the run e layout (``signoff_record.txt``) gave the
figures below. The worst path of the block is a bypass path in capture
mode at +14.4 ps. It starts at lane 3's memory-clear flop ``bank0_run_q``,
runs through the retry bank 0 chip-enable logic (17 cells, 497 ps, 70 um of
wire across a macro column) and ends at ``u_sram_bank0.rdata[9]``. The
bypass adds 74 ps to the macro's own chip-enable path: the tap buffer
(23 ps), the XOR (27 ps) and the multiplexer (24 ps). Since the register's
setup (31 ps) is shorter than the macro's (50 ps), the path keeps most of
the chip-enable path's margin.

In func and mbist mode the worst setup path is +20.7 ps, from the MBIST
select ``mbist_active_q`` into lane 3's fail-log address (16 cells). The TAP
crossing to ``scan_out[14]``, the block's worst path in release 1.1 at
+24.7 ps, keeps +22.8 ps. The read of each macro
into its wrapper register passes the bypass multiplexer and keeps +229.2 ps,
against +276.0 ps in release 1.1, so the multiplexer costs 46.8 ps there.
With the SRAM late derate at 20% no class fails, and the macro reads keep
+207.4 ps. Hold is unchanged at every corner. The worst path of each class
in each mode is listed in ``path_classes.rst`` (``make path-classes`` on the
ECO build, 27 of 27 items passed, every mode within 0.01 ps of sign-off).

4 Release 1.2 Against Release 1.1
=================================

The sign-off figures of the two layouts are listed below (sign-off runs of
release 1.1's rebuild and of the run e layout).

.. include:: compare.rst

The outline is fixed, so utilization rises from 62.40% to 63.12%. The new
cells add 153 mm of wire, 33 um a net on average, because each tap runs from
a driver in the logic channels to registers beside the macro pins, beside
the release's own wire to the macro pin. The 3,838 nets of the release whose
pins changed were routed again in 108 mm, the same length as before.

The two loads of the block were measured again, each in its own sign-off run
of the power and ir checks (``power_ir.txt``), with the results below.

=========== ================= ================= ================= =================
Load        Power 1.1 (TT)    Power 1.2 (TT)    VDD drop 1.2      VSS drop 1.2
=========== ================= ================= ================= =================
workload    167.91 mW         168.13 mW         1.6254%           1.5129%
MBIST       167.81 mW         168.62 mW         1.6343%           1.5247%
=========== ================= ================= ================= =================

Parallel MBIST is now the heavier load, because the bypass logic follows
every macro input, and MBIST drives all 20 macros on every cycle. Its
switching power rose by 1.2 mW against 0.2 mW for the workload. The ECO's
sign-off configuration therefore signs off the MBIST load (``workload =
"test=mbist"``), and the chip's share of the drop is MBIST's, as in release
1.1.

5 Frozen Figures
================

The frozen check compares the final layout with release 1.1's final DEF and
passed 6 of 6 items (ports, pins, pin order, outline, placement, clock
tree). Its figures are listed below. No exception is listed.

================== ======
Figure             Value
================== ======
cells added        4,573
cells removed      0
cells resized      0
cells moved        0
nets rerouted      8,908
================== ======

The added cells are the 1,672 copied from the synthesis, 2,008 tap buffers,
and 893 buffers and gates of repair. Fill is not counted.

6 Own Checks on the ECO'd Netlist
=================================

The project's own checks were run on the ECO build (``make own-checks-eco``),
the pattern simulation on a build of the same netlist. Every one passed, as
listed below.

============================= ==============================================================
Check                         Result
============================= ==============================================================
equiv-eco                     equal to release 1.1 at test_mode 0: 19,011 registers, 330
                              outputs, 1,284 macro pins, 2 s
check-flow (eco stage)        setup +5.1 ps, hold +5.7 ps, 0 router violations
check-scan                    32 chains of 589 to 590 flops traced in the eco stage's DEF
check-targets                 utilization 63.1%, SLVT 18.0%, hold buffers 2.48%
scan-sim                      32 of 32 chains shift
check-reset-sim               13 of 13
check-mbist-sim               23 of 23, MBIST over APB
check-tap-sim                 10 of 10, MBIST over the TAP alone
formal                        both proofs pass
clock-report                  core_clk skew 45.6 ps at SS, 35.4 ps at TT, 36.5 ps at FF
check-bypass                  23,884 checks of the three wrapper kinds, 0 mismatches
pattern-sim                   2,000 of the 12,674 patterns, 38,231,496 bits, 0 mismatches;
                              all patterns once, 242,172,180 bits, 0 mismatches
============================= ==============================================================

7 Not Checked
=============

- The bypass is proved against the changed RTL's synthesis by sign-off's
  equivalence check, and the equivalence with release 1.1 holds only at
  ``test_mode`` 0.
- The tap buffers make the new wires longer than taps at the macro pins
  would. That choice keeps the release's paths fast, and was not weighed
  against resizing the release's hold buffers in place.
- The flow's own timing and sign-off differed by 13 ps on the bypass paths
  before the second round. The cause lies in the two extractions of the
  long new wires and was not traced further.

8 Release Run
=============

Release 1.2 is commit 355a015. A clean clone of it, beside the project's
folder so that the lock check compares the limits, ran the steps below on
an empty build folder (``signoff_release.txt``).

=============================================== ========== ====================================
Step                                            Time       Result
=============================================== ========== ====================================
``make eco`` (release 1.1 to GDS, then the ECO) 8 min      the ECO'd netlist and DEF equal to
                                                           run 09's, byte for byte
release 1.1: whole sign-off of ``fae.toml``     33 min     SIGNOFF PASS, 29 checks, record 19
                                                           of 19 equal to run 07
release 1.2: whole sign-off of ``fae_eco.toml`` 31 min     SIGNOFF PASS, 30 checks, lock and
with ``--release``                                         record 19 of 19 passed
stuck-at patterns of the ECO build              41 min     the run 09 set, byte for byte
``make own-checks-eco``                         6 min      every check passed, the pattern
                                                           simulation of 2,000 patterns among
                                                           them (38,231,496 bits, 0 mismatches)
``make handoff-eco``                            24 min     every view built
``make check-handoff-eco``                      14 min     views within 0.5 ps in func and
                                                           shift at every corner, clock
                                                           insertion too, abstract, SDC 12 of
                                                           12
=============================================== ========== ====================================

The stuck-at patterns ran beside the sign-off runs. Their first make was
stopped by hand 22 minutes in, by mistake, with a command meant for another
build. It was started again and went on from the finished partitions, and
its set equals the one made on the development build. The check of the
hand-off is excerpted in ``check_handoff.txt``, and its clock insertion
margins equal those that the integration notes list (Section 8.3).
