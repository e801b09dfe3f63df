.. ============================================================================
.. record.rst: run 15, the release layout of the two-lane derivative
.. ============================================================================

=====================================================
Run 15: Release Layout of the Two-Lane Derivative
=====================================================

Run 15 takes the two-lane derivative (``fae_2l``) from run 14's trial
placement to a signed-off layout with hand-off views (``make tl``, build
``build/fae_2l``). The release layout is commit 7c3e072. Its whole sign-off
with ``--record`` gave SIGNOFF PASS with 28 checks, and ``signoff run
signoff/fae_2l.toml --release`` at 868fbce gave SIGNOFF PASS with 29 checks,
the record check 19 of 19 equal (``signoff_release.txt``).

1 First Layout
==============

The first layout ran run 14's placement through the clock tree, routing,
the ECO stage and the GDS merge unchanged (commit d78ff76). It closed
timing in the flow (+40.3 ps setup, +6.5 ps hold) and routed with 0
violations, but its whole sign-off failed two checks (``signoff_first.txt``):

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 937 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tap_rst_n
   FAIL  clocks       40 of 44 items passed, 1562 s
           fail slew/func/TT: 85.706 ps (at most 60), g_lane[0].u_lane.u_retry_hist.u_sram_bank0.rdata[41]$_DFF_P_/CLK; 26 of 10202 pins over

The high-effort setup repair at placement removed 417 buffers, and
``tap_rst_n``'s port buffer among them, so the port met an AND gate
directly. The port buffers are now held (``set_dont_touch``) through that
repair when a level sets ``keep_port_buffers``.

The clock slew came from the leaf that the tree script chose for the clock
pins of both lane 0 retry banks, the one nearest to them, 60 and 17 um from
its driver. Each ``clk`` pin is 25 fF, and the leaf's 25 registers then saw
86 ps of slew at TT. A macro clock pin farther than ``macro_clock_reach``
(20 um) from its leaf's driver now gets a clock buffer of its own beside
that driver, which gave four of the ten macros a buffer. Both settings
stand only in ``flow/settings_2l.tcl``, and the four-lane builds are
unchanged. After both repairs (commit cf61730) slack, electrical, clocks and
routing passed, with +49.7 ps of setup and +6.9 ps of hold at sign-off.

2 Global Routing and Outline
============================

The global routes after the clock tree overflowed by one track on 16 gcell
edges in the first layout and on 6 in the repaired one, and a fresh global
routing of the repaired layout's ECO stage (``make check-overflow``, new in
this run) still left one. Detailed routing ended with 0 violations in both.
The overflowing edges lay at the pin edges of the short macro pair and in
the 1.08 um gaps of its stacks. Each lane's logic lies on both sides of the
short pair (channel 1 holds 47% of the cells, and lane 0's retry histogram
lies in the east channel, as in run 14), so its nets cross the pair on M6
over the macros and on M2 and M4 through the gaps.

The trials are listed in the run table (runs 15a to 15i). Wider gaps in the
old height (15a) moved the overflow into the narrower gap between the bands.
The shared pins over the west channel (15b, 15d) and other channel shares
(15c) changed neither the cell distribution nor the crossings, and the
counts they gave (0 to 13 edges) were not repeatable from one flow to the
next. A core 16 rows taller with 3.24 um gaps (15e) had no overflow but
60.7% fell to 59.8% utilization, below the 62 +/- 2% target of ``make
check-targets``, and narrower or less tall variants overflowed again (15f to
15i).

The release layout keeps the trial's width and grows the core by 8 rows
(2.16 um, core 175.50 x 178.20 um, die 177.66 x 180.36 um = 32,043 um2
against the goal of at most 34,000). The stacks now stand 0.27 um from the
core's north and south edges (``stack_margin``), so that all the spare
height lies between the bands: 3.24 um between the two macros of a stack and
3.2 um between the bands. Its global routes have no edge over capacity at
the tree and at the ECO stage, and the overflow row of the pending list was
dropped:

.. code-block:: text

   route_overflow: cts stage, 0 gcell edges over the adjusted capacity
   route_overflow: eco stage, 0 gcell edges over the adjusted capacity

Utilization is 60.7% (``make check-targets``), SLVT 12.5% of the cells
(bound 35%) and hold buffers 3.13% of the cell area (bound 7%; release 1.4
3.41%). The placement and congestion pictures are ``placement.png`` and
``congestion.png`` (global routing of the final placement, peak 100%).

3 Clock Trees
=============

The clock trees measured by ``make clock-report`` on sign-off's parasitics
(``clock_trees.txt``) are listed below. core_clk has seven levels against
the four-lane block's eight, with its root buffer in the middle of the core
as there. The tree builder placed 635 buffers on core_clk, 7 on apb_clk and
12 on tck, and the macro clock buffers of Section 1 add four.

========== ====== ==================== ========== ========== =====
Clock      Corner Insertion (ps)       Skew (ps)  Registers  Depth
========== ====== ==================== ========== ========== =====
core_clk   SS     283.1 to 329.9       46.8       9,903      7
core_clk   TT     205.2 to 241.8       36.6       9,903      7
core_clk   FF     157.7 to 193.2       35.5       9,903      7
apb_clk    SS     98.6 to 101.7        3.1        97         2
apb_clk    TT     69.6 to 71.2         1.6        97         2
apb_clk    FF     52.3 to 55.0         2.7        97         2
tck        SS     141.3 to 146.3       5.0        202        3
tck        TT     98.4 to 105.2        6.7        202        3
tck        FF     75.2 to 82.0         6.8        202        3
========== ====== ==================== ========== ========== =====

Sign-off measured a port skew of 27.4 ps on core_clk (limit 33.3 ps) and
57.1 ps of clock slew (limit 60 ps at TT).

4 Timing
========

The sign-off figures of the release run are listed below. The worst paths
of every class in every mode and corner are in ``path_classes.rst``
(``make path-classes`` on sign-off's parasitics, 27 of 27 comparisons with
sign-off passed).

================================= ===================================================
Figure                            Run 15
================================= ===================================================
Setup, func, capture, mbist       +32.7 ps SS, +157.1 ps TT, +193.7 ps FF
Setup, shift (10 ns)              +1,749.3 ps SS
Hold, every mode                  +20.7 ps SS, +13.1 ps TT, +7.0 ps FF
Hold at the SRAM input pins       +82.8 ps SS, +16.7 ps FF (lane 1 column tally
                                  ``wd_in[23]``)
Worst setup path                  lane 0's column-tally write data into its macro
                                  (``wd_in[36]``), class 1, 7 cells
Worst hold path                   ``apb_paddr[9]`` to the APB bridge's address
                                  register, at FF
Cycle targets (bench)             codeword every 2,304 cycles, fail mask 4 and
                                  verdict 6 cycles, MBIST 22,621 cycles
================================= ===================================================

The port classes meet their budgets (west 240 ps, east 330 ps, APB 2 ns,
TAP 8 ns) with +95.3 ps on the west inputs and +120.5 ps on the east
outputs at SS in func mode, and the crossings stay under their bounds with
+157.9 ps or more (``path_classes.rst``). The placed hold miss of run 14 at
lane 1's fail-log pin (-5.2 ps at FF before repair) was repaired, and the
SRAM input pins keep +16.7 ps at FF. Neither the split retry histogram nor
channel 1's share limits timing: the worst path lies in lane 0's column
tally at the west pair, every retry-histogram path has at least its slack, and
the compare and popcount class has +50.6 ps.

5 Power and Drop
================

Power by class and by unit of the workload and of parallel MBIST is in
``power_by_class.rst`` (``scripts/power_table.py``). The workload draws
44.04 mW at TT (``signoff run signoff/fae_2l.toml -j 3 --only power,ir -D
workload=test=workload``), 33.8 nJ per codeword and lane against release
1.4's 32.9 nJ. The clock root and the shared units now serve two lanes
instead of four, which gives the 2.7% more. Parallel MBIST draws 69.37 mW
and is the load signed off for IR.

The static drop at the worst bump offset of finding D4 (a 50 um grid of
16 um pads through (152.1, 77.7) um, over the short pair; generated into
``signoff/fae_2l_bumps.toml`` from this run's grid) is listed below. The
drop maps of parallel MBIST are ``drop_VDD.png`` and ``drop_VSS.png``
(``scripts/drop_map.py``, worst drop of each 2 um tile).

================ ============== ============== =========
Load             VDD            VSS            Limit
================ ============== ============== =========
parallel MBIST   0.90%          1.42%          2.4%
workload         0.78%          0.98%          2.4%
================ ============== ============== =========

6 Test
======

The 32 chains hold 318 to 319 flops each, with 3 lockup latches where chain
11 passes the apb_clk and tck flops in its middle. Every chain starts and
ends on a core_clk flop (``make check-scan SCAN_ENDS="core_clk rise"``,
which fails on release 1.4's layout at chain 12).

The stuck-at patterns of the final netlist (``make atpg``, 46 min at four
jobs) reach 98.66% test coverage and 89.00% fault coverage over 203,398
faults, the clock gates' enables and test enables among them, with 16,918
patterns (``stuck_at.rst``). The whole set was simulated once on the
netlist (``make pattern-sim PATTERN_SELECT=all``, 7 min 19 s): 174,794,637
bits compared, 0 mismatches. The
2,000 patterns of the own checks compared 20,672,729 bits with 0
mismatches. On bad inputs the check failed as it must: net ``_25304_``
(the D input of lane 0's fail-log ``rdata[5]``) held at 0 gave 26
mismatches in 26 patterns, the same as the fault simulator predicts, one
flipped expected bit gave 1 mismatch, and ``scan_en_0_0`` held at 1 gave
55,067.

The netlist simulations at two lanes passed on the final netlist: scan shift
through all 32 chains, reset (ID 0xFAE0_0201, IDCODE 0x1FAE_2001), MBIST
started from the APB and from the TAP with the results of all ten macros
read over both (25 checks), and MBIST run from the TAP alone (11 checks).
Their bad-address runs failed 4 and 1 readout checks and nothing else
(verification plan, Section 14).

7 Hand-Off
==========

``make handoff-2l`` built the LEF, Liberty at SS, TT and FF, the SDC of
each mode, the netlist, SPEF, DEF, GDS and the stuck-at patterns, and
``make check-handoff-2l`` passed (``check_handoff.txt``). No port group or
clock insertion of a view reads more than 0.5 ps better than the flat
layout in func and shift mode at any corner. The abstract has 420 pins on 5
edges. The hand-off SDC gives sign-off's slack in every mode and corner
(12 of 12).

8 Release Run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran from 04:25 UTC in a clean clone
of 56153d1 with an empty build folder (``release_run.txt``). By 211 minutes
it had built all five configurations, made the stuck-at patterns of all
five and graded those of releases 1.1 to 1.3, and every whole sign-off had
passed with the release bars, each record equal to its run (07, 09, 11, 13
and 15, 19 of 19 figures):

.. code-block:: text

   SIGNOFF PASS fae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fae_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fae_1g6: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fae_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fae_2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of releases 1.1 and 1.2 and the hand-off views of release 1.1
had passed as well. ``make compare-manifest`` in the clone found all 15
files of releases 1.1 to 1.5 equal to the manifest. The machine used at most
33.4 GiB. The whole sign-offs took 18 to 45 minutes each under the load of
the other lanes, against about 20 in the estimate, so 21 of its 37 parts had
ended when the session had to land: the hand-off of releases
1.2 to 1.5, the own checks of releases 1.3 to 1.5, the grading of releases
1.4 and 1.5 and the final ``make check-manifest`` had not run in it. The
derivative's own checks and hand-off ran in the project's build at the
same content (Sections 6 and 7), and those of releases 1.1 to 1.3 in run
15's hand-off record, but not as parts of the release run. The wall time of
a whole run is therefore not measured; from the parts done the build lane's
remaining gradings and checks bring it to about 5 hours on this machine.

9 Not Run and Weaknesses
========================

- The macro views are typical only, the activity comes from runs without
  cell delays and the netlist simulations are zero-delay, so power, drop
  and the SRAM paths are estimates.
- No at-speed patterns were made.
- Lane logic still lies on both sides of the short pair. The wider gaps
  carry its crossings, and nothing of it limits timing, but the gaps cost
  2.16 um of core height.
- The shared pins over the west channel and other channel shares were
  judged on overflow counts that changed between flows with no cause, so
  they show what does not help more than what would.
