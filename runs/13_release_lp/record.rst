.. ============================================================================
.. record.rst: run 13, the release layout of the low-power block
.. ============================================================================

===================================================
Run 13: Release Layout of the Low-Power Block
===================================================

Run 13 is the layout of release 1.4: run 12d's netlist and layout with the
ECO stage's slew repair (``make lp``, build ``build/fae_lp``, commit
33c8675 for the layout). Its whole sign-off (``signoff run
signoff/fae_lp.toml --record``) gave SIGNOFF PASS with 29 checks, and its
figures are in ``runs/signoff.csv``.

1 Sign-off
==========

The first whole sign-off of run 12d's layout failed one check, on the slew
of two scan-enable pins:

.. code-block:: text

   FAIL  electrical   13 of 25 items passed, 800 s
        fail slew/func/SS: 2 pins over; worst u_regs.rsp_rdata[5]$_SDFF_PP0_/SE 0.3315 ns (at most 0.32),
        g_lane[1].u_lane.u_compare.site_q[7]$_DFF_P_/SE 0.3202 ns (at most 0.32)

Both pins hang on leaves of the scan_en tree that the scan script builds at
placement, 32 pins to a BUFx24, and the tree's nets are kept from repair in
the layout stages. The ECO stage now opens them to a slew repair on the
extracted wires, which split the two leaves with 5 buffers (``fae: eco 5
cells added, 1 resized, 7 nets routed again``). Setup and hold stayed at
+5.8 and +6.2 ps in the flow, and the second whole sign-off passed:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 658 s
   PASS  slack        78 of 78 items passed, 663 s
   PASS  ir           2 of 2 items passed, 906 s
   PASS  mutants      2 of 2 items passed, 1684 s
   SIGNOFF PASS fae_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are listed below.

=================================== ==============================================
Figure                              Run 13
=================================== ==============================================
Setup, func, capture, mbist (SS)    +2.8 ps (TT +108.5, FF +166.0)
Setup, shift (SS)                   +1,645.9 ps
Hold, every mode                    +12.8 ps SS, +9.3 ps TT, +3.3 ps FF
Power, workload (TT)                85.68 mW, 32.9 nJ per codeword and lane
Power, parallel MBIST (TT)          127.29 mW, signed off for IR
Static drop, parallel MBIST         1.018% VDD, 0.940% VSS (limit 2.4%)
Static drop, workload               0.605% VDD, 0.630% VSS
core_clk insertion and skew (SS)    364.3 ps, 57.0 ps; port skew 27.5 ps
Cells                               72,550 synthesized, 92,145 placed
Utilization                         63.46% (release 1.2: 63.12%)
Wire length, vias                   1,018,137 um, 961,681
Router and DRC violations           0 and 0
Frozen boundary                     ports, pins, pin order, outline: 0 changes
Coverage and mutants (RTL)          99.82% lines, 98.18% branches; mutants 90% and
                                    85% in control logic
=================================== ==============================================

The workload figures come from ``signoff run signoff/fae_lp.toml --only
power,ir -D workload=test=workload`` on the same layout. Parallel MBIST now
draws 41.6 mW more than the workload, since it clocks every macro and every
gated unit, and it is the load signed off for IR.

2 Power Against Release 1.2
===========================

Power by class and by unit of run 13 and release 1.2 is in
``runs/12_power_lp/power_by_class.rst``. On the workload the block draws
85.68 mW against 168.13 mW, 49% less. The macros' Liberty clock energy fell
from 83.39 to 20.16 mW, registers from 27.21 to 13.75 mW and the clock tree
and gates from 14.78 to 8.62 mW. The SRAM powers of the limits (40.40 mW)
stay, as the check adds them whatever the activity. The four column-tally
macros (16.70 mW) and the compare, column-tally and flip-tally registers
(11.9 mW) are now most of what moves.

3 Worst Paths by Class
======================

The worst path of each class in every mode and corner, the SRAM input pins
and the SRAM derate estimate are in ``path_classes.rst`` (path-classes on
the run 13 build, 27 of 27 items passed). The setup figures at SS in func
and capture mode are listed below.

============================== ========== ==============================================
Class                          Run 13     Worst path
============================== ========== ==============================================
Macro read and update loop     +37.3 ps   column-tally write data to its macro
Compare and popcount           +33.6 ps   lane 2's expected page to a beat count
West input registers           +31.1 ps   ``exp_seed[31]``
East output registers          +93.0 ps   ``fail_fall[20]``
Crossings under their bound    +2.8 ps    TAP data register to ``scan_out[12]``
Chain hops and lockups         +66.0 ps   ``scan_in[9]``
Clock-gate enables             +60.5 ps   MBIST select copy to a fail-log gate
Bypass into read data          +50.2 ps   capture mode, MBIST select copy to column
                                          tally read data (release 1.2: +14.4 ps)
Other                          +13.1 ps   MBIST select copy to a fail-log macro address
============================== ========== ==============================================

The block's worst setup path is the crossing bound from the TAP's data
register at the end of chain 12 to ``scan_out[12]``, at +2.8 ps. The 1.6 GHz
grade moved the TAP flops into the middle of their chains for this path;
the low-power block keeps release 1.2's chain ends, so its margin is thin.
The bypass class keeps +50.2 ps in capture mode, where the layout's repair
read it through the functional constraints with ``test_mode`` left free.

4 Clock Trees and the Macro Pins
================================

The core_clk tree has 1,467 buffers and 146 gates in 8 levels (release 1.2:
1,046, 133 and 6). Each unit gate has its own tree, and each gated macro
hangs on a leaf of its own unit's tree. The figures at each corner, on
sign-off's parasitics in func mode (clock-report on the run 13 build), are
listed below in ps.

====== ======= ======= ======= ====== ============ ============
Corner Least   Mean    Most    Skew   Macros, mean Macros after
                                                   the mean
====== ======= ======= ======= ====== ============ ============
SS     337.1   364.3   394.2   57.0   384.7        +20.4
TT     241.8   265.4   290.7   48.8   280.2        +14.8
FF     187.4   208.6   232.8   45.4   220.5        +11.9
====== ======= ======= ======= ====== ============ ============

The 1,264 SRAM input pins keep +79.3 ps of hold at SS and +3.3 ps at FF in
every mode, and +13.1 ps of setup at SS. The worst hold pin is a column-tally
address pin, a macro outside the gates, and release 1.2's worst was +5.9 ps
at FF. ``scripts/macro_pin_cells.py`` counts 1,890 cells between the bypass
taps and the SRAM pins (1,687 of them hold buffers), against 2,480 in release
1.2.

5 Area, Thresholds and Hold Buffers
===================================

Utilization in the fixed outline rose from 61% after placement to 63% after
the clock tree and routing (36,707, 37,843 and 38,004 um2 with the macros,
flow reports). The own target check gave 63.5% of the core, SLVT cells at
18.2% (limit 35%, release 1.2 18.0%), 7,618 hold buffers at 3.41% of cell
area (limit 7%, release 1.2 2.48%) and chains of 606 to 607 flops.

6 Release 1.4 Against Release 1.2
=================================

The sign-off figures of both layouts are listed in ``compare.rst``
(``scripts/compare_releases.py`` on the two sign-off reports). Setup at SS
falls from +14.4 to +2.8 ps, on the TAP crossing bound above, while every
functional class keeps more than +13 ps. The block has 1,965 fewer placed
cells and 114 mm less wire.

7 Own Checks and Test
=====================

The own checks of the release run's build (``make own-checks-lp``) are
listed below. The build's netlist and DEF equal run 13's byte for byte.

============================= ==============================================================
Check                         Result
============================= ==============================================================
flow (ECO stage)              setup +5.8 ps, hold +5.0 ps, 0 router violations
scan                          32 chains of 606 to 607 flops, 19,396 scan flops, 2 lockups
targets                       utilization 63.5%, SLVT 18.2%, hold buffers 3.41%, chains
scan shift simulation         32 of 32 chains, 671 cycles
reset simulation              13 of 13, every control output known after reset
MBIST simulation              23 of 23, done 22,590 cycles after the APB start
TAP-only MBIST simulation     10 of 10, MBIST_CTRL captures busy 0 after reset
formal proofs                 TAP start and APB request, pass
clock tree                    3 corners, pass
pattern simulation            2,000 spread patterns, 39,291,936 bits, 0 mismatches
bypass testbench              three wrappers, 23,884 checks, 0 mismatches
gate checks                   12 of 12 runs; the bad gate fires in 12 of 12
unit testbenches              4 of 4; both mutants caught on both RTL copies
============================= ==============================================================

The stuck-at patterns of the final netlist reach 98.58% test coverage
(fault coverage 88.35%) over 398,327 faults with every clock gate's enable
and test enable in the list: 16,864 patterns, 102.7 ms at 100 MHz shift
(coverage table in the FAE Production Test Notes, Section 5). Every pattern
was simulated once on the final netlist (331,164,770 bits, 0 mismatches,
998 s). Holding the enable of lane 0's error-histogram gate at 0 gave the
9,960 mismatches in 855 patterns that the tool's simulation predicts, one
flipped expected bit gave exactly one, and a scan-enable net held at 1 gave
29,022.

8 Release Run
=============

The release run used a clean clone of the repository beside the working one,
with an empty build folder, 6 threads for the builds and 8 for sign-off. Its steps are listed below.

=============================================== ========= ====================================
Step                                            Commit    Result
=============================================== ========= ====================================
``make gds``, ``eco``, ``g16``, ``lp``          33c8675   built
``make compare-manifest``                       9b25264   9 of 9 files equal
``signoff run signoff/fae_lp.toml --release``   9b25264   SIGNOFF PASS, 30 checks, record 19
                                                          of 19
``make lp LP_STAGE=atpg``                       9b25264   98.58%, 16,864 patterns
``make own-checks-lp``                          9b25264   passed
``signoff run signoff/fae_eco.toml --release``  9b25264   SIGNOFF PASS, 30 checks, record 19
                                                          of 19
``make handoff-lp``                             9b25264   built
``make check-handoff-lp``                       9b25264   FAIL: view at SS in shift mode,
                                                          ``scan_out`` minimum 0.7 ps better
                                                          than the flat layout
pattern simulation, three bad inputs            9b25264   as Section 7
``signoff run signoff/fae_1g6.toml --release``  9b25264   SIGNOFF PASS, 30 checks, record 19
                                                          of 19
``make check-handoff-lp``                       a792d38   views 6 of 6 and abstract pass;
                                                          hand-off SDC 8 of 12, FAIL
``make check-lef-pins`` for the low-power LEF   a792d38   550 pins, 0 differences
every pattern simulated once                    9b25264   0 mismatches
``signoff run signoff/fae.toml --release``      9b25264   SIGNOFF PASS, 29 checks, record 19
                                                          of 19
``make check-handoff-lp``                       66675a5   views, abstract, hand-off SDC 12 of
                                                          12, LEF pins: pass
=============================================== ========= ====================================

The hand-off SDC check failed on ``apb_prdata``, whose outputs read 2.025 ps
more setup slack under the hand-off SDC than at sign-off at SS in every
mode, against its 2.0 ps endpoint bound:

.. code-block:: text

   compare: func SS: 91 endpoints differ by more than 2.0 ps, first: apb_prdata[0] (max) +2.025 ps
   compare: 8 passed, 4 failed

The hand-off SDC counted apb_clk's port budgets from the mean arrival of its
97 registers (166.49 ps late at SS), and sign-off from the reference register
that the block's constraints name (``u_apb_bridge.prdata_q[6]``, 164.46 ps),
2.0 ps apart in a tree of 17.3 ps of skew. The bound of 2.0 ps was set for a
reference up to 1.5 ps off the mean. The hand-off SDC now measures each
clock at that same reference register (66675a5), and the hand-off check
passed whole at that commit: every mode and corner within 0.73 ps of
sign-off at every endpoint (``handoff_sdc_compare.rst``).

The own checks of releases 1.1 to 1.3 were not run again, since each needs
about 50 minutes of pattern generation; their builds equal the manifest.

9 Not Checked
=============

The power and drop figures rest on the kit's typical-only SRAM views and
on activity from simulation without cell delays. The clock tree was not
rebuilt with fewer levels, and no coarse gate was placed ahead of a larger
subtree. Power recovery by slack changed no cell (run 12e).
