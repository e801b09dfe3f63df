.. ============================================================================
.. record.rst: run 15, hand-off views of releases 1.1 to 1.3 rebuilt
.. ============================================================================

=====================================================
Run 15: Hand-Off Views of Releases 1.1 to 1.3 Rebuilt
=====================================================

Run 15 builds the hand-off views and SDC of releases 1.1, 1.2 and 1.3 again
with the scripts that release 1.4 was handed off with. The Liberty views
take margins from shift mode as well as from func mode (a792d38), and the
hand-off SDC counts each clock's port budgets from the reference register of
the block's constraints (66675a5). The layouts are those of the release
manifest, and every view reads its release's sign-off parasitics. The views
and checks ran at commit d78ff76 with 4 threads.

1 Layouts as Built
==================

``make -n handoff-fae``, with the stage stamps worked out by hand, showed
that make would synthesize release 1.1 again and rerun every layout stage of
the three builds. Each stamp holds the checksums of the flow files with
which its stage ran, and later commits changed those files, as listed below.

============== =================== ============================================ ==========================
Build          Stamps that differ  Files changed since the stage ran            Commits
============== =================== ============================================ ==========================
``fae``        synth, floorplan to constraints/fae.sdc, tools/synth.tcl,        d8cc3db, f0c0724,
               final               tools/pnr_hooks.tcl, flow/lib.tcl,           1e136b7, 65183aa,
                                   flow/settings.tcl, flow/floorplan.tcl,       c0a09bf, 33c8675,
                                   flow/scan_stitch.tcl, flow/eco.tcl           3c29065
``fae_eco``    eco, final          flow/lib.tcl, flow/settings.tcl              3c29065
``fae_1g6``    floorplan to final  flow/lib.tcl, flow/settings.tcl,             33c8675, 3c29065
                                   flow/floorplan.tcl, flow/scan_stitch.tcl,
                                   flow/eco.tcl
============== =================== ============================================ ==========================

A new work tree also gives every script a newer time than the build, so the
GDS merge (``scripts/gds_clear_dates.py``) and the stuck-at patterns would
have run again too. The changes serve the speed grade, the low-power block
and the two-lane derivative, and they leave releases 1.1 to 1.3 as they
were. A clean clone of 9760bf9, which holds all of them, rebuilt the three
releases byte for byte (README, Status). The build folders still equal the
manifest (``make compare-manifest`` at d78ff76, 12 of 12 files), and the
final DEF that each sign-off run read has the manifest's checksum.

The layouts were therefore kept. Each build's views were made with its own
make command and ``-o`` on the final database, the GDS and the stuck-at
STIL and table, so that no stage, merge or pattern run started. With these
options ``make -n`` lists view and check commands only. For release 1.1 the
commands were as below. Releases 1.2 and 1.3 took the make variables of the
Makefile's ``-eco`` and ``-1g6`` targets, and release 1.3's ``make
check-lef-pins`` took the same options in both of its make commands.

.. code-block:: text

   O="-o build/fae/final/fae.odb -o build/fae/final/fae.gds \
      -o build/fae/handoff/fae_stuck_at.stil -o build/fae/handoff/fae_stuck_at.rst"
   make -j4 THREADS=1 $O handoff-views
   make -j4 THREADS=1 $O check-views
   make THREADS=1 $O check-handoff-sdc

2 Results
=========

Views and abstracts pass in every release, and release 1.3's LEF pins equal
release 1.2's. The hand-off SDC passes in release 1.2 and fails at SS in
releases 1.1 and 1.3. The figures are listed below. A view's figure is the
most that any port group or clock insertion reads better than the flat
layout (bar 0.5 ps). The SDC comparison holds each mode's worst setup and
hold to 1.0 ps of sign-off's and every endpoint's slack to 2.0 ps.

=========================== ===================== ===================== =====================
Check                       Release 1.1           Release 1.2           Release 1.3
=========================== ===================== ===================== =====================
views, func, SS TT FF       3 of 3, +0.00 ps      3 of 3, +0.00 ps      3 of 3, +0.00 ps
views, shift, SS TT FF      3 of 3, +0.00 ps      3 of 3, +0.00 ps      3 of 3, +0.00 ps
abstract                    550 pins, pass        550 pins, pass        550 pins, pass
hand-off SDC, modes and     8 of 12, FAIL at SS:  12 of 12, endpoints   8 of 12, FAIL at SS:
corners                     endpoints +2.19 ps    within 0.97 ps        worst setup -1.57 ps,
                                                                        hold -1.53 ps
LEF pins against 1.2        not a drop-in         reference             550 pins, 0 differences
building the views          622 s                 674 s                 716 s
checking them               184 s                 217 s                 204 s
=========================== ===================== ===================== =====================

The SDC comparisons of releases 1.1 and 1.3 ended as below, in func mode.
Shift, capture and mbist mode gave the same at SS.

.. code-block:: text

   release 1.1
   func    SS     +24.73       +24.73       +0.00 +10.97        +10.97        +0.00 78944     +2.19      fail
   func    TT     +121.35      +121.06      -0.29 +11.60        +11.60        -0.00 78944     -0.29      pass
   func    FF     +169.65      +169.55      -0.09 +5.89         +5.89         +0.00 78944     -0.09      pass
   compare: func SS: 1138 endpoints differ by more than 2.0 ps, first: fail_fall[0] (max) +2.189 ps, ...
   compare: 8 passed, 4 failed

   release 1.3
   func    SS     +21.49       +19.92       -1.57 +12.58        +11.05        -1.53 81066     +1.57      fail
   func    TT     +95.00       +94.82       -0.18 +11.06        +10.91        -0.15 81066     -0.18      pass
   func    FF     +129.31      +129.94      +0.63 +6.26         +6.26         +0.00 81066     -0.65      pass
   compare: func SS: worst setup differs by -1.570 ps
   compare: func SS: worst hold differs by -1.529 ps
   compare: 8 passed, 4 failed

3 Cause of the SDC Failures
===========================

The block's constraints take each clock's reference register from
``at_mean_arrival``, which names one register near the mean arrival of the
clock's registers. Sign-off times the port budgets from the register that
it names in its own session, and since 66675a5 the hand-off SDC measures
the arrival at the register that it names in the hand-off SDC's session.
The two sessions named different core_clk registers in all nine builds and
corners, while the flat timing of the view check, which reads the final
DEF as sign-off does, named sign-off's register in all nine. The registers
at SS are listed below, with their arrivals in ps from the clock port.

======= ======================== ================================================ ======== ========
Release Session                  core_clk register at SS                          Early    Late
======= ======================== ================================================ ======== ========
1.1     sign-off, view check     ``g_lane[0].u_lane.u_column_tally.m_addr_q[5]``  325.26   376.45
1.1     hand-off SDC             ``g_lane[0].u_lane.u_flip_tally.g_tally[28]``    323.105  378.640
                                 ``.tally_q[24]``
1.2     sign-off, view check     ``g_lane[2]...g_tally[23].tally_q[8]``           326.10   379.98
1.2     hand-off SDC             ``g_lane[0]...u_sram_bank1.mbist_wdata_q[47]``   327.063  379.051
1.3     sign-off, view check     ``g_lane[0].u_lane.u_error_hist.access_wdata_q   332.94   384.63
                                 [22]``
1.3     hand-off SDC             ``g_lane[0]...g_tally[10].tally_q[8]``           331.408  386.204
======= ======================== ================================================ ======== ========

In the hand-off SDC's session, sign-off's register of release 1.1 has the
same arrival as at sign-off (325.256 and 376.451 ps, ``report_arrival`` in a
copy of the measuring script), so the sessions differ in which register
the helper names, not in the timing. Release 1.1's registers lie 2.19 ps
apart in late arrival, so every core_clk output reads that much more slack
under the hand-off SDC. Release 1.3's lie 1.53 ps apart in early and 1.57
ps in late arrival, so the worst setup and hold, both at core_clk ports,
move by more than 1.0 ps. Release 1.2's lie within 0.97 ps and pass. apb_clk
and tck, with 97 and 381 registers, got the same register in both sessions
of release 1.1.

The hand-off SDC is therefore not tied to sign-off's reference register on
core_clk, which has many registers near its mean. Measuring the arrivals in
a session that reads the final DEF, as the view check's flat timing does,
would name sign-off's register. At commit 394047f the hand-off SDC takes each clock's reference register
from sign-off's effective constraints of the mode and corner
(``$(BUILD)/signoff/timing/MODE/CORNER/effective.sdc``) in place of its own
session's choice, and the bars of the comparison were left as they are.
``make check-handoff-sdc`` with the same ``-o`` options then passed 12 of
12 in both releases, with no endpoint more than 0.01 ps apart:

.. code-block:: text

   release 1.1  func SS  +24.73 +24.73 +0.00  +10.97 +10.97 +0.00  78944  +0.00  pass
                compare: 12 passed, 0 failed
   release 1.3  func SS  +21.49 +21.49 -0.00  +12.58 +12.58 -0.00  81066  +0.00  pass
                compare: 12 passed, 0 failed

4 Against the Views as Handed Off
=================================

Against the views that releases 1.2 and 1.3 were handed off with, only the
scan ports and the SDC's reference arrivals changed. The func margins are
equal arc for arc and the LEF abstracts byte for byte. The differences and
their causes are listed below.

======= ========================================= =========================================
Release Difference                                Cause
======= ========================================= =========================================
1.2     Liberty SS, TT and FF: 10, 42 and 27      shift-mode margins (a792d38), the largest
        value lines, at most 0.06 ps              at ``scan_out[14]``
1.2     SDC: core_clk counted from a register,    reference register (66675a5), worst
        SS late 379.051 ps, was the mean          endpoint 0.97 ps from sign-off, was 1.68
        379.345 ps                                ps (run 09)
1.3     Liberty SS and FF: 16 value lines each,   shift-mode margins, at ``scan_in[17]``
        at most 0.01 ps, TT unchanged             and ``scan_in[3]``
1.3     SDC: core_clk counted from a register,    reference register, 8 of 12, was 12 of
        SS late 386.204 ps, was the mean          12 with the worst endpoint 0.59 ps from
        385.130 ps                                sign-off
1.1     first views in this build folder, the     release 1.1's hand-off (run 07) passed
        shift margins raise one arc by 0.01 ps    the SDC 12 of 12 at 1.68 ps with the
                                                  mean, now 8 of 12 at 2.19 ps
======= ========================================= =========================================

5 Not Checked
=============

The stuck-at patterns were not made again. The STIL of release 1.1 in its
build folder predates the pattern scripts' later changes (a6bdb61, 8c90697),
and that of release 1.2 predates 8c90697, so their pattern files differ in
form from release 1.4's. Sign-off's parasitics of release 1.3 come from a
sign-off run that failed one crossing entry and was followed by the passing
release run, on the same final DEF. The build folders were not rebuilt, so
the stale stamps of Section 1 remain, and a make in them without ``-o``
reruns every stage.

6 Release Command
=================

``make signoff`` builds and signs off releases 1.1 to 1.5 from a clean
clone as parts in three lanes (``release.mk``), then runs ``make
check-manifest``. It was tested with ``make -n signoff``, on a part whose
make target is missing (it stopped the run with status 1 and printed the
end of the part's log), and with a sign-off part that waited 23 s for a
lock held by another process. No whole run was started.

Two parts ran for real in a clean clone of 0cd2d15 with an empty build
folder (``make signoff-all RELEASE_TARGETS=release-build-eco``), beside
other work on the machine. Their builds equal the manifest, 3 of 3 files
each. The run printed the table below.

.. code-block:: text

   memory_sampler: 158 samples over 792 s, every 5 s
   memory_sampler: machine used at most 28.84 of 47.19 GiB, at 557 s
   memory_sampler: command tree at most 13.84 GiB summed resident, at 752 s
   part       lane   threads  start_min  end_min  seconds  status
   build-fae  build  4        0          7        461      0
   build-eco  build  4        7          13       332      0

Release 1.2's ECO stage took 14.3 GB (its log), where every other stage of
releases 1.1 to 1.4 stays under 9.3 GB, so the first whole sign-off now
waits for release 1.2's build instead of running beside it.

The wall time was estimated from the earlier release runs. Each part's
time is listed below, taken from the records of runs 09, 11 and 13, the
logs of the 1.6 GHz build and this run, and scaled to its lane's threads.
Release 1.5 is taken at half the cells where its time follows the size.

========================== ============== ===================================================
Part                       Time           Source
========================== ============== ===================================================
build, 1.1 to 1.5          8, 6, 26, 24,  461 and 332 s (this run); ``g16`` 14 min at 8
                           15 min at 4    threads (run 11), ``check-manifest`` 34.7 min at 6
patterns (model, chains)   35 min at 3    partitions 16 min at 6 jobs (release 1.4's build)
grading                    30 min         release 1.4's grades 15 min at 3 jobs, STIL, tables
whole sign-off             30 min         29 to 31 min alone (sign-off folders of 1.1 to 1.4)
own checks                 7 min          runs 09 and 11
hand-off views             10 to 12 min   622, 674 and 716 s at 4 sessions (this run)
hand-off check             15 min         14 to 21 min (runs 09 and 11)
========================== ============== ===================================================

With the lanes as committed, the last part ends after about 3 h 57 min. The
sign-off lane runs its five whole runs from minute 13 to minute 166. The
build lane is the longest chain: the five layouts, then four stuck-at
gradings of 30 minutes at two jobs, held there because each needs about
10 GB. Other orders of the lanes came to 3 h 54 min at best. Memory was
planned at 36 GB for a whole run, 9.3 GB for a layout stage, about 5 GB a
grading job and 2 GB a view session. The estimate holds only on an
otherwise idle machine, and ``build/release/parts.tsv`` and
``memory.rpt`` of the release run give the measured figures.

The hand-off SDC has named sign-off's reference register since 394047f
(Section 3), and release 1.5's manifest rows were written at 56153d1, so
neither stops the release run any longer.
