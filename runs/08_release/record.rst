.. ============================================================================
.. record.rst: run 08, release 1.1 of the hand-off
.. ============================================================================

==========================================
Run 08: Release 1.1 of the Hand-Off
==========================================

Run 08 keeps the layout of release 1.0 and adds to its hand-off: stuck-at
patterns with their coverage and a simulation of them on the final netlist,
timing views margined to the flat layout, a check of the views in shift
mode, and the MBIST run's power and drop on the released layout. The RTL,
the constraints and the layout flow are those of release 1.0 (commit
65dd1c4).

1 Rebuild of the Release 1.0 Layout
===================================

The layout was rebuilt from the committed files with ``make gds`` in 3 min
48 s, and the whole sign-off run on it gave SIGNOFF PASS with 29 checks
passed (``signoff_rebuild.txt``). The record check compares every recorded
figure with ``runs/signoff.csv`` of run 07 and passed 19 of 19, so the
rebuilt layout is release 1.0's. The flow's own figures match those of run
07, as listed below.

====================== ======================== ========================
Figure                 Run 07                   Run 08 rebuild
====================== ======================== ========================
setup slack, SS        +24.7 ps                 +24.7 ps
hold slack, SS/TT/FF   +11.0 / +11.6 / +5.9 ps  +11.0 / +11.6 / +5.9 ps
utilization            62.40%                   62.40%
cell area              13,752 um2               13,752 um2
wire length            979,342 um               979,342 um
power (workload, TT)   167.9 mW                 167.9 mW
router violations      0                        0
ECO stage              1 cell added             1 cell added
====================== ======================== ========================

The sign-off run also gave the figures that the integration notes now cite
and that no earlier record held: line and branch coverage of 99.81% and
98.58%, 89,537 placed cells, and port-register skew of core_clk of 21.4 ps
in func mode (SS) and 24.1 ps in shift mode (FF), against limits of 33.3 ps
and 500 ps.

2 Power and Static Drop of the Two Loads
========================================

The block specification takes the static drop at the heavier of two loads:
all lanes at full rate with half the bits failing, and parallel MBIST. Both
ran on the rebuilt layout, each in its own sign-off run of the power and ir
checks (``power_ir.txt``), with the results listed below.

=========== =========== ============ ============ =========================
Load        Power (TT)  Macros       VDD drop     VSS drop
=========== =========== ============ ============ =========================
workload    167.91 mW   123.79 mW    1.6249%      1.5123%
MBIST       167.81 mW   124.01 mW    1.6317%      1.5220%
=========== =========== ============ ============ =========================

The workload draws 0.1 mW more and stays the sign-off load, as the
specification defines the heavier load by its draw. MBIST puts more of its
current into the macros, so its drop is 0.007 points higher on VDD and 0.010
on VSS. Both lie 0.77 points inside the 2.4% limit. The integration notes
give the chip's share of the drop from the MBIST figures, which are the
larger. The MBIST figure of 1.63% that the release 1.0 documents quoted came
from the run 03 layout and is replaced by these.

3 Stuck-At Patterns
===================

``make handoff`` now writes stuck-at patterns for the final netlist in STIL,
with their coverage table. The capture model, the protocol and the coverage
are described in the FAE Production Test Notes, Section 2.6. The figures of
this build are listed below.

=========================================== ===================
Figure                                      Run 08
=========================================== ===================
fault list (tool's collapsed list)          340,127
detected (capture patterns and chain test)  295,465
redundant                                   24,220
held by test mode                           5,475
blocked by the macros                       13,948
masked across clocks                        864
fault coverage                              86.87%
test coverage                               95.18%
capture patterns                            25,816
tester time at 100 MHz shift                152.8 ms
ATPG run (make atpg, 8 jobs)                28 min
=========================================== ===================

The tool runs with a fixed seed. A first run in another folder gave the
same pattern count and grading, and the three partition files compared
between the two were identical. The coverage table of the hand-off
(``fae_stuck_at.rst``) gives every class.

The tool could not take the whole block in one run. A first run on the
whole capture network reached 2.7 GB after two minutes with 79% of the
faults settled and grew by about 20 MB with each SAT-found pattern, which
would have passed the machine's memory, and was stopped. The network was
then split by chain, which settles each partition in 1 to 2 minutes.

4 Timing Views and Shift
========================

The views now carry margins on their port arcs, found from the pin wires
that the timing model counts into its arcs, and the view check's bar is
0.5 ps. The functional views were also checked in shift mode at the scan
ports. Cause, margins, figures and the failing run of the check are in
``views.rst``.

5 Pattern Simulation
====================

The patterns were simulated on the final netlist with the macros as black
boxes (FAE Production Test Notes, Section 2.6.6). Every pattern matched, as
listed below.

::

    pattern_sim: selection all 25816 patterns
    pattern_sim: 25816 patterns, 466,100,930 bits compared, 0 mismatches
    pattern_sim: 2779 s of simulation, 0.11 s a pattern

    pattern_sim: selection 2000 patterns spread evenly over 0 to 25815 (2000 of 25816)
    pattern_sim: 2000 patterns, 36,126,866 bits compared, 0 mismatches

The two bad inputs failed the comparison. With net ``_062874_`` forced to 0,
the simulation reported 38 mismatches, one in each of the 38 patterns of the
selection that the ATPG tool's own simulation of the faulty network says
detect it. With one expected bit flipped (pattern 12,907, chain 7, bit 300),
it reported that one mismatch.

::

    pattern_sim: net _062874_ stuck at 0
    pattern_sim: 2000 patterns, 36,126,866 bits compared, 38 mismatches
    mismatch: pattern_12907 chain 7 bit 300 expected L seen 1
    pattern_sim: 2001 patterns, 36,144,920 bits compared, 1 mismatches

6 Release Run
=============

The release was run from clean clones of the repository, each with an empty
build folder, in the commands below.

::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make -j3 handoff THREADS=4
    make -j3 check-handoff THREADS=4

The first run, at commit 77a84ae, gave SIGNOFF PASS with the release bars
and 29 checks passed, and the own checks passed with the pattern simulation
among them (2,000 patterns, 0 mismatches). ``make handoff`` then stopped at
once on a target named ``.stil``: the hand-off rule named the pattern files
through a variable that ``atpg.mk`` set only after the rule had been read.
``make check-handoff`` passed in the same folder. Commit 9bb8630 sets the
names beside the other hand-off paths, and ``make handoff`` then completed
in that folder with the coverage table unchanged. The release was run again
from a new clone at 9bb8630, which is release 1.1, with the results listed
below (``signoff_release.txt``).

========================================= ======================================
Step                                      Result
========================================= ======================================
whole sign-off with the release bars      SIGNOFF PASS, 29 checks passed, record
                                          19 of 19 equal to run 07, lock passed
setup / hold (sign-off)                   +24.7 ps / +5.9 ps at FF
own checks                                passed: flow, scan, targets, scan shift
                                          32 of 32, reset 13 of 13, MBIST 23 of
                                          23, TAP MBIST 10 of 10, formal, clock
                                          trees, pattern simulation (2,000
                                          patterns, 36,126,866 bits, 0
                                          mismatches)
stuck-at coverage (make atpg)             340,127 faults, test coverage 95.18%,
                                          25,816 patterns, equal to run 08
make handoff                              every view built, the stuck-at STIL
                                          and coverage table among them
make check-handoff                        passed: hand-off SDC 12 of 12, views
                                          in func and shift within 0.5 ps at
                                          SS, TT and FF, abstract
wall time                                 80 min (sign-off and own checks 68, hand-off 7, checks 5)
========================================= ======================================

7 Not Checked
=============

The following were not checked in this run.

- Timing of the patterns. The pattern simulation runs at zero delay, and
  the capture and shift modes of sign-off stand for its timing. No at-speed
  pattern exists.
- The macros. They are black boxes in the capture model and in the
  simulation, and every SRAM figure rests on typical-only views.
- Faults outside the tool's list: the flops' SI and SE pins, the clock
  trees, and stuck-at-1 on the scan-enable tree, which is counted as
  detected by reasoning.
- The redundant faults were sampled, not listed: the tool gives counts, not
  a fault list, so 170 faults drawn at random were checked with its
  equivalence check.
- The views' clock arcs, which carry 2 to 3 ps of the clock pin's wire and
  have no margin (``views.rst``).
