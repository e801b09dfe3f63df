.. ============================================================================
.. record.rst: run 17, MBIST_STATUS capture across a start
.. ============================================================================

======================================================================
Run 17: MBIST_STATUS Capture Across a Start, Every Release Laid Out
======================================================================

Run 17 lays out and signs off releases 1.1 to 1.5 after one more TAP mend.
Every release was laid out from its own synthesis with the RTL, patches,
flow and settings of commit e7f3a4d, and each whole sign-off ran with
``--record``, one at a time.

1 TAP Mend
==========

A capture of MBIST_STATUS with ``tck`` stopped across an MBIST start from
APB read busy 0, done 1, failed 0 and every field 0 in releases 1.1 to 1.5,
a completed, passing run that never held. The TAP took the results whenever
its two-stage ``tck`` copies of busy and done said done and not busy. Those
copies change only on ``tck`` edges, so with ``tck`` stopped they kept the
status from before the start, while the MBIST controller cleared the
results 256 core cycles after it.

The core's busy now clears a synchronizer in ``tck`` at once and releases
it over two ``tck`` edges (``u_busy_hold_sync``), and the TAP's done comes
from a copy of "a run has started since the core reset" (``ran_q``), which
the end of a run leaves alone. Capture-DR takes the busy view and
``core_up`` in one flop each and the results selected by the two-stage
copies only. The next ``tck`` edge, in Shift-DR or Exit1-DR, clears done
and the results when busy or a core reset was seen, so a start or a core
reset that meets the capture edge gives the word from before or after it.
The crossing entries (``signoff/fae_block.toml``) list the busy synchronizer
as a reset scheme and ``ran_q`` as a synchronized level.

The directed test ``start_capture`` drives the failing input: a failing
MBIST run, tck stopped in Capture-DR or Select-DR, a start over APB, 100 to
3,000 core cycles, then the capture. On the RTL of commit 67ce679 it fails
in every release:

.. code-block:: text

   FAIL capture 300 cycles after the start (tck stopped in Capture-DR): busy 0 done 1 failed 0, 0 macro fields set
   FAIL capture 600 cycles after the start (tck stopped in Capture-DR): busy 0 done 1 failed 1, 1 macro fields set
   FAIL capture 200 cycles after the start (tck stopped in Select-DR): busy 0 done 1 failed 0, 0 macro fields set

On the mended RTL it passes 276 checks in each release, and ``make
check-directed-mutants`` kills 16 planted mutants of the new TAP logic
besides the 11 earlier ones (FAE Verification Plan, Section 15). Taking
done from the earlier two-stage copy of done instead of ``ran_q`` changes
no port behaviour that a simulation can show, so it is not planted.

2 Flow Changes
==============

============================================ ===========================================================
Change                                       Cause
============================================ ===========================================================
ECO stage moves a port register more than    run 16's releases 1.1 and 1.4 failed the port-skew item by
26.3 ps off core_clk's mean (24.3 ps at      3.5 and 1.9 ps (one register each)
1.6 GHz) to a clock net of its branch
ECO stage moves a port register that         release 1.3's ``fail_fall[8]`` register launched its output
launches an output late, or captures an      8.9 ps after the mean and missed by 3.6 ps at the ECO stage
input early, by over 8 ps with that path
under the 5 ps margin nearer the mean
release 1.3 repairs the scan-enable slew in  run 16's release 1.3 failed the electrical check at 19 SE
its ECO stage (``fae(eco_repair_design)``)   pins (340.5 ps against 320 ps)
release 1.2 places its pins before the       lane 0's compare placed 470 um from its fail-mask pins,
first placement (``fae(place_pins_first)``)  -23.5 ps at the final stage (Section 3)
ECO stage checks slew again on the routed    release 1.3's first whole sign-off failed the electrical
wires and gives an over-limit net's buffer   check at 9 pins, up to 503 ps at SS (Section 4)
a BUFx12f (levels that repair slew there)
============================================ ===========================================================

On run 16's release 1.1 route database the port-register step found 478
port registers, the worst 35.9 ps after the mean (sign-off had 36.8 ps),
and moved it onto its clock gate's net (about 4 ps off). On run 17's
layouts the worst port registers lay 19.7 to 22.0 ps off the mean by its
measure, so the first rule moved none. In release 1.3 the second rule moved
``fail_fall[8]`` from 8.9 to about 4.3 ps after the mean, and the ECO stage
ended at +2.0 ps instead of -3.6 ps. The other releases start their ECO
stage with 15 ps or more of setup, so the rule moves nothing there.

The step's list of port registers leaves out the chains' first registers,
which sign-off counts (509 against 479 in release 1.1).
The worst of those in release 1.1 lay 28.2 ps off at SS, inside the 33.3 ps
limit.

3 Layouts
=========

Releases 1.1, 1.3, 1.4 and 1.5 closed with the settings above. Release 1.2
first missed setup by 23.5 ps (TNS -212.0 ps) on lane 0's fail-mask
outputs: its first placement, which runs without pins and orders the scan
chains, put lane 0's compare in the south-west corner, and its registers
stayed there, nine inverter pairs from their pins at the north-east.
Placing the pins first, as release 1.4 does, closed it at +33.4 ps.

The flow's figures at the final stage are listed below.

======= ============ ============ =========== ============
Release Setup (ps)   Hold (ps)    Area (um2)  Utilization
======= ============ ============ =========== ============
1.1     +15.1        +7.4         36,927      62%
1.2     +33.4        +5.8         37,447      63%
1.3     +4.8         +6.8         37,892      63%
1.4     +23.8        +5.7         38,099      64%
1.5     +30.8        +5.0         19,087      61%
======= ============ ============ =========== ============

Before the second port-register rule release 1.3 ended at -0.6 ps at the
final stage, on lane 0's ``fail_fall[8]`` output.

4 Sign-Off
==========

Each whole sign-off below ran with ``--record`` on the final layout of
run 17, one at a time, and wrote its figures to ``runs/signoff.csv``. Setup
and hold are the worst of every mode and corner. The drop of the sign-off
load is that of the whole run, and the other load's comes from a run of the
power and IR checks alone with the other load named by ``-D workload=...``.

======= ====== ============================ ============== ====================== ======================
Release Layout Verdict                      Setup / hold   Power at TT            Drop, VDD / VSS
======= ====== ============================ ============== ====================== ======================
1.1     17a    SIGNOFF PASS, 28 checks      +19.5 /        166.99 mW workload,    1.64% / 1.51% workload,
                                            +7.0 ps        166.85 mW MBIST        1.64% / 1.51% MBIST
1.2     17c    SIGNOFF PASS, 29 checks      +39.1 /        168.3 mW MBIST,        1.69% / 1.55% MBIST,
                                            +5.7 ps        168.14 mW workload     1.68% / 1.54% workload
1.3     17h    SIGNOFF PASS, 29 checks      +6.4 /         180.90 mW workload,    1.71% / 1.59% workload,
                                            +6.4 ps        179.97 mW MBIST        1.70% / 1.61% MBIST
1.4     17f    SIGNOFF PASS, 29 checks      +27.3 /        127.7 mW MBIST,        1.13% / 1.03% MBIST,
                                            +6.4 ps        85.77 mW workload      0.74% / 0.68% workload
1.5     17g    SIGNOFF PASS, 28 checks      +34.2 /        68.84 mW MBIST,        0.93% / 1.24% MBIST,
                                            +5.4 ps        43.44 mW workload      0.63% / 0.82% workload
======= ====== ============================ ============== ====================== ======================

The first whole run of release 1.3 (layout 17e) failed one check:

.. code-block:: text

   FAIL  electrical   13 of 25 items passed, 599 s
           fail slew/func/SS: 9 pins over; worst load_slew130765/A 0.5031 ns (at most 0.32), g_lane[2].u_lane.u_compare.codeword_rise[7]$_DFFE_PP_/SE 0.4216 ns (at most 0.32)

The scan-enable repair of the ECO stage had put two buffers 105 um apart
in the south of the core, and detailed routing joined them around the macro
columns with about 300 um of wire, driven by a BUFx2. The ECO stage now
checks slew on its new extraction when the level repairs slew there, and
gives the buffer of each net over the limit a BUFx12f, with its nets routed
again: 0 pins over, and the same slack (layout 17h). That run was stopped
once the failure showed. The first whole run of 17h, with parallel MBIST
as its load as in the earlier releases, passed 29 checks with 179.97 mW. A
run of the power and IR checks alone then gave 180.90 mW on the workload at
1.6 GHz, the heavier load by 0.5%, so release 1.3's configuration now names
the workload, and its second whole run, listed in the table, passed 29
checks with it.

The port registers lay at most 28.2 ps (1.1), 19.4 ps (1.2), 20.6 ps (1.3),
21.7 ps (1.4) and 21.9 ps (1.5) from core_clk's mean at SS, against 33.3 ps
(31.25 ps at 1.6 GHz). The whole runs' verdict lines and the clock and
electrical items are in ``signoff_excerpts.txt``.

5 Own Checks
============

The project's own checks on run 17's final layouts are listed below. The
directed testbench (``make check-directed-all``) passes on the RTL of all
five releases and kills its 27 planted mutants (``make
check-directed-mutants``), and ``make check-strict`` elaborates all five.

======= =================================================================================
Release Own checks on the final layout
======= =================================================================================
1.1     flow, scan, targets (utilization 61.7%, SLVT 10.9%, hold buffers 2.12%, chains
        of 592 to 593 flops); netlist simulations: scan shift 32 of 32, reset 13 of 13,
        MBIST from APB and TAP 23 of 23, TAP alone 10 of 10; clock-tree record
1.2     flow, scan, targets (62.5%, SLVT 20.9%, hold buffers 1.85%, 592 to 593 flops);
        scan shift 32 of 32, reset 13 of 13, MBIST 23 of 23, TAP 10 of 10; clock-tree
        record
1.3     flow (ECO stage +2.0 ps), scan, targets (63.3%, SLVT 24.5%, hold buffers
        2.28%, 608 to 609 flops); scan shift 32 of 32, reset 13 of 13, MBIST 23 of 23,
        TAP 10 of 10; clock-tree record
1.4     flow, scan, targets (63.6%, SLVT 24.4%, hold buffers 2.94%, 608 to 609 flops);
        scan shift 32 of 32, reset 13 of 13, MBIST 23 of 23, TAP 10 of 10; clock-tree
        record
1.5     flow, scan with chains ending on core_clk, overflow at the ECO stage, targets
        (61.0%, SLVT 10.8%, hold buffers 3.59%, 320 to 321 flops); scan shift 32 of 32,
        reset 13 of 13, MBIST 25 of 25, TAP 11 of 11, and the two bad-address runs fail
        as they must (4 and 1 readout checks); clock-tree record
======= =================================================================================

Release 1.5's stuck-at patterns were made again for its run 17 netlist
(``make tl TL_STAGE=atpg``): 98.52% test coverage and 88.76% fault coverage
over 206,682 faults with 16,257 patterns, and 2,000 of them compared
20,782,874 bits on the netlist with 0 mismatches.

The SBY proofs of the TAP start and the APB request (``make formal``) pass
on every release. The clock-tree record stopped on the two-lane layout
with a Tcl error, where the worst slew of the tree lay at a clock gate's
output, which its driver table did not hold. It now names that pin as the
driver, and passes.

6 Not Run
=========

The release command (``make signoff``) and ``signoff run ... --release``
did not run on these builds. The stuck-at
patterns of releases 1.1 to 1.4 and the hand-off views of every release
were not made again for the run 17 netlists, and ``make equiv`` ran on release 1.2 alone (PASS; the
sign-off's equiv check passed on each). A fresh global routing of the two-lane layout after the
clock tree overflows 15 gcell edges by one track (13 in run 16).

The layouts of releases 1.1, 1.2, 1.4 and 1.5 were built before the last
two rules of the ECO stage. Their ECO stages were run again with the flow
of commit e7f3a4d, and each gave an ECO database equal to the earlier one,
so their final stages did not run again and their final DEF, GDS and
netlist are those that were signed off.

A clean clone of commit 34440b1 built all five releases from their make
targets, side by side at 2 threads each (66 minutes), and ``make
compare-manifest`` found the 15 files of ``runs/release_manifest.tsv``
equal. This is the comparison that ``make check-manifest`` makes, run in
parts.
