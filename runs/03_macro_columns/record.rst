.. ============================================================================
.. record.rst: layout on macro columns in native orientation
.. ============================================================================

==========================================
Run 03: Macro Columns, Routing Clean
==========================================

The floorplan was rebuilt on the macro columns of the specification, Section
7.2, after run 02: every macro in its own orientation (R0 or MY), the 42 um
macros stacked one per lane band, the 2048x39 macros spanning all bands, and
a core of 340.20 x 176.04 um. The flow ran from RTL to GDS in ``build/fae``
(commit 4ed1f5b, 8 threads, about 4 minutes), and
``routed.png`` shows the routed design.

Three problems came up on the way and were fixed in the flow.

- Macros of a pair placed 20 to 40 nm apart left 6 M4 spacing violations,
  because the router treats their M4 obstructions as wide metal. The second
  macro of a pair now stands 72 nm from the first.
- A macro-level M6 grid left 468 V6 cut-spacing violations at the pair
  edges. The macro grid now has M5 straps only (3.84 um pitch per rail),
  which the core's M6 straps cross.
- Scan shift missed hold by up to 47 ps at the fast corner, from the reset
  ports into the first stages of the reset synchronizers. The flow's own
  constraints leave the test controls free and so never saw that path. The
  clock-tree and routing stages now also repair hold in the shift mode.

The flow's figures at SS in func mode (OCV and uncertainty in) are listed
below. The placed figure is within the 33 ps that the plan allows at that
stage.

============ ========== ======== ========= ============
Stage        WNS (ps)   TNS (ps) Hold (ps) Area (um2)
============ ========== ======== ========= ============
placed       -23.4      -52.3    -6.9      36,405
clock tree   -29.0      -74.3    +5.4      36,800
routed       +19.2      0        +6.1      36,983
final        +25.1      0        +6.4      36,983
============ ========== ======== ========= ============

The worst placed endpoints are the retry histogram's accumulate register
(``g_lane[2].u_lane.u_retry_hist.w_data_q[63]``, -23.4 ps), which closes the
one-cycle forwarding loop of the read-modify-write, and the compare stage's
popcount (``g_lane[2].u_lane.u_compare.beat_fall_count[3]``, -19.8 ps), which
takes the broadcast expected word at the start of the lane. Both are logic
depth in a one-cycle loop or stage, and both closed after repair at the
clock tree and routing stages.

The router left no violation. Global routing reported about 10,250 gcell
edges over their adjusted capacity, all with free tracks, most of them over
the pair of the error histogram and retry bank 0, where only M6 runs west to
east. Utilization reads 61.8% from the final DEF, which now spans the whole
core with its rows, against 62% planned.

The project's own checks passed on this layout: flow results (setup +19.2 ps,
hold +6.1 ps, 0 router violations), scan chains (32 chains of 589 and 590
flops), targets (utilization 61.8%, SLVT 11.5% of cells, hold buffers 2.21%
of cell area), the scan shift simulation (32 of 32 chains), the four-state
reset simulation (13 of 13) and the MBIST readout simulation (23 of 23).

The whole sign-off run on this layout (``signoff.txt``, commit 4ed1f5b, 34
minutes) passed 27 checks and failed one. Hold misses by 5.6 ps at the fast
corner in every mode, at 9 input registers of the west edge:

::

    fail hold/func/FF: -0.005573 ns (at least 0), exp_data[8] to
      u_randomizer.data_q[8]$_DFF_P_/D; 9 of 39129 endpoints miss

The main figures of that run are listed below.

============================== ====================
Figure                         Value
============================== ====================
setup slack, worst mode (SS)   +29.7 ps
hold slack (SS / TT / FF)      +13.5 / +3.5 / -5.6 ps
clock skew, latency            47.6 ps, 314 ps
clock-pin slew (TT)            52.3 ps (limit 60)
utilization                    61.75%
power (workload, TT)           166.5 mW
static IR drop                 1.62% (11.3 mV)
router violations, DRC         0, 0
============================== ====================
