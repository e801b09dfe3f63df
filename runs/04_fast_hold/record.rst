.. ============================================================================
.. record.rst: fast-corner hold at the west inputs, and the ECO stage
.. ============================================================================

===========================================
Run 04: Fast-Corner Hold, Whole Sign-Off
===========================================

Run 03's sign-off missed hold by 5.6 ps at the fast corner in every mode, at
9 input registers of the west edge (``exp_data[8]`` into
``u_randomizer.data_q[8]``), while the flow's own report showed +6.1 ps.

The port budgets count from the mean clock arrival, and ``at_mean_arrival``
picks its reference register from the clock arrivals that exist when the
constraints are read. The clock-tree and routing stages read them before any
wire estimate, so the flow took ``u_randomizer.beat_valid`` as reference,
which with wires arrives 11 ps after the fast-corner mean (185.8 ps against
174.6 ps). Sign-off reads the parasitics first and picks a register near the
mean. The flow's input budgets therefore started 11 ps late, and hold into
the port registers looked 11 ps better than it was.

The clock-tree stage now estimates parasitics before it reads the modes, and
the routing stage reads them after global routing. A scripted ECO stage
(``flow/eco.tcl``) follows routing: it extracts the layout, times hold at the
fast corner in every mode, repairs what misses its 5 ps margin with all other
cells locked, and routes the touched nets again. On the original run 03
database it added 21 delay buffers and resized one cell (hold -4.6 to
+5.7 ps, setup unchanged at +25.1 ps, no router violation). With the mode
order fixed, routing meets hold itself, and the ECO adds nothing.

The flow's figures of this run (commit 21e2bd3) at SS in func mode are listed
below.

============ ========== ======== ========= ============
Stage        WNS (ps)   TNS (ps) Hold (ps) Area (um2)
============ ========== ======== ========= ============
placed       -23.4      -52.3    -6.9      36,405
clock tree   -13.0      -116.8   +5.5      36,796
routed       +9.1       0        +7.0      36,961
ECO          +22.8      0        +7.1      36,961
final        +21.4      0        +8.0      36,961
============ ========== ======== ========= ============

Global routing reports edges over their adjusted capacity, most in the die
margin along the north edge between x = 121 and 135 um, where the APB, TAP
and scan-enable nets run to their pins (capacity 43, usage up to 50), and
over the pair of the error histogram and retry bank 0. The layout tool
writes this as a text report only, so no congestion picture was made.
Detailed routing leaves no violation.

Parallel MBIST was measured on the run 03 layout against the workload, with the bench's ``mbist``
run as the activity (MBIST for most of its 104 us). It gives 166.4 mW and
1.63% drop, against 166.5 mW and 1.62% for the full-rate workload. The
macros' 124 mW, which their Liberty and the per-instance figures of the
specification set, barely depend on activity, so the two loads are equal
within 0.2 mW, and the workload stays the reference.

The whole sign-off run on this layout (``signoff.txt``, commit 6fc55c8,
34 minutes) gave SIGNOFF PASS, with 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record not applicable:

::

    PASS  slack        78 of 78 items passed, 819 s
    PASS  ir           2 of 2 items passed, 1083 s
    PASS  drc          3 of 3 items passed, 1869 s
    SIGNOFF PASS fae: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Its main figures against run 03 are listed below.

============================== ====================== ======================
Figure                         Run 03                 Run 04
============================== ====================== ======================
setup slack, func (SS)         +29.7 ps               +27.1 ps
hold slack (SS / TT / FF)      +13.5 / +3.5 / -5.6 ps +14.3 / +11.4 / +7.5 ps
clock skew, latency            47.6 ps, 314 ps        53.1 ps, 313 ps
clock-pin slew (TT)            52.3 ps                55.4 ps (limit 60)
port skew                      30.7 ps                34.0 ps
utilization                    61.75%                 61.72%
power (workload, TT)           166.5 mW               166.4 mW
static IR drop                 1.62%                  1.62% (11.3 mV)
router violations, DRC         0, 0                   0, 0
============================== ====================== ======================

The project's own checks passed on the same layout: flow results, scan
chains (32 of 589 and 590 flops), targets (utilization 61.7%, SLVT 11.8%,
hold buffers 2.21%), scan shift (32 of 32 chains), the four-state reset
simulation (13 of 13), the MBIST readout simulation (23 of 23) and both
formal proofs.
