.. ============================================================================
.. record.rst: run 18, release run of every release
.. ============================================================================

==========================================
Run 18: Release Run of Releases 1.1 to 1.5
==========================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
c13556c with an empty build folder. It rebuilt releases 1.1 to 1.5 to GDS
with run 17's RTL, patches and flow, signed each off with the release bars,
one whole run at a time, made the stuck-at patterns, ran the own checks,
built the hand-off views and checked them, then compared the builds with the
release manifest. It took 355 minutes and ended with status 0. The parts,
verdicts, manifest and memory are in ``release_run.txt``, and the sign-off
items and figures in ``signoff_release.txt``.

1 Sign-Off
==========

Every whole run gave SIGNOFF PASS, each record 19 of 19 equal to
``runs/signoff.csv``, so the figures are those of run 17 (setup +19.5,
+39.1, +6.4, +27.3 and +34.2 ps, hold +7.0, +5.7, +6.4, +6.4 and +5.4 ps
for releases 1.1 to 1.5). The clone did not stand beside a copy of the
locked limits while releases 1.1 and 1.2 were signed off, so their lock
check was not applicable. Once the copy was reachable, the lock check run
alone passed on both, and the whole runs of releases 1.3 to 1.5 ran it and
passed.

2 Stuck-At Patterns
===================

The patterns of each final netlist are listed below. A spread selection of
2,000 patterns of each was simulated on its netlist with 0 mismatches. The
whole sets were not simulated.

======= ============= ============== ========= ============
Release Test coverage Fault coverage Patterns  Tester time
======= ============= ============== ========= ============
1.1     95.40%        86.83%         12,392    73.7 ms
1.2     98.35%        87.78%         13,484    80.2 ms
1.3     98.39%        88.31%         15,014    91.7 ms
1.4     98.60%        88.64%         14,919    91.2 ms
1.5     98.52%        88.76%         16,257    52.5 ms
======= ============= ============== ========= ============

3 Own Checks and Hand-Off
=========================

The own checks passed in every release: flow, scan (release 1.5 with every
chain ending on core_clk, and overflow 0 at the ECO stage), targets, scan
shift 32 of 32, reset 13 of 13, MBIST 23 of 23 (25 of 25 at two lanes), TAP
10 of 10 (11 of 11), the two-lane bad-address runs failing as they must,
SBY proofs and clock-tree records. The hand-off views of every release
passed their checks: views in func and shift mode at SS, TT and FF, the
abstract (550 pins, 420 at two lanes) and the hand-off SDC, 12 of 12.
``make check-manifest`` found the 15 files of the five releases equal to
the manifest.
