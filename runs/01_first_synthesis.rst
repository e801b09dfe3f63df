.. ============================================================================
.. 01_first_synthesis.rst: first full-size synthesis and the lane count
.. ============================================================================

=====================================
Run 01: First Synthesis, LANES = 4
=====================================

The whole RTL was synthesized at the SS corner with the three threshold
flavours and the macros' Liberty, registers kept as written and clock gates
kept as instantiated (``make synth``, commit c605d7c). The counts are given
below.

====================== ==========
Item                   Count
====================== ==========
cells                  72,724
registers              18,876
clock gates            133
SRAM macros            20
SLVT cells             4,788
cell area with macros  33,661 um2
====================== ==========

The plan asks for ``LANES`` set within 2 to 4 to come nearest to 78,000 cells,
within the 110,000 that sign-off takes in one level. Four lanes give 72,724
cells, 7% under the estimate, and fewer lanes would go further from it, so
``LANES`` stays at 4. The count stands off the estimate because the lanes came
out smaller than planned, and the design is neither padded nor cut to meet
it.

The cell area without macros is 10,282 um2, close to the plan's 10,800 um2
with its 15% allowance. The outline derived from it is in the specification,
Section 7.1.

Synthesis estimated the 666 ps clock met with 2 ps to spare. The latest path
runs from the retry histogram's bank select to its accumulate register
(``g_lane[0].u_lane.u_retry_hist``), which is the one-cycle forwarding loop of
the read-modify-write.
