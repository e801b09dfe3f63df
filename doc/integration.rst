.. ============================================================================
.. integration.rst: FAE integration notes for the channel ASIC
.. ============================================================================

============================
FAE Integration Notes
============================

1 Block
=======

The engine is delivered as one hardened block, ``fae``, placed eight times in
the flash-tester channel ASIC. It has no hierarchy of its own to harden and
needs no power domain. Every signal is routed on M1 to M7. M8 and M9 belong to
the chip, which carries the supply down to the block's own M7, M8 and M9
straps.

2 Hand-off Views
================

``make handoff`` builds the views listed below from a clean checkout.

===================== ============================================== ========================
View                  Content                                        Built from
===================== ============================================== ========================
GDS                   the block with the kit's cells merged, SRAM    final layout
                      macros as abstracts
LEF                   abstract with pins on their edges and          final layout
                      obstructions on M1 to M7
Liberty               one timing view per corner (SS, TT, FF)        final layout, SPEF
Verilog               final netlist with scan                        final layout
SPEF                  extracted parasitics per corner                final layout
SDC                   one file per mode: func, shift, capture,       constraints/
                      mbist
TAP table             instruction codes and data registers           FAE Interface
                                                                     Specification, Section 5
===================== ============================================== ========================

The SRAM macros have typical-only timing views, so every timing figure that
passes through them is an estimate.

3 Pins
======

Pins are placed by edge, following the data flow.

======= ============================================================================
Edge    Pins
======= ============================================================================
West    ``site_data``, ``exp_*``, along the two logic rows
East    ``fail_*``, ``verdict_*``, ``rec_*``, along the two logic rows
North   APB, TAP, clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``,
        ``scan_out``, crossing the lane 0 macro row on M5 to M7
======= ============================================================================

The west inputs are registered right at the edge and the east outputs leave
registers placed at the edge, so the top level sees one register and a port
buffer on either side. ``rec_ready`` is the one input that is not registered
first: it drives the record output register's load enable through one gate,
and its budget is 300 ps.

4 Clocks and Resets
===================

``core_clk`` (1.5 GHz), ``apb_clk`` (200 MHz) and ``tck`` (50 MHz) are
mutually asynchronous and may come from unrelated sources. The block's port
budgets count from the mean clock arrival at its registers, so the top-level
clock tree balances to that latency, which the timing views give.

Each reset must be held low for at least 40 ns. ``core_clk`` and ``apb_clk``
must run during ``core_rst_n`` and ``apb_rst_n``. ``tap_rst_n`` acts without
``tck``. The effect of each reset alone is given in the FAE Interface
Specification, Section 6.1.

5 Test
======

In scan shift, ``test_mode`` and ``scan_en`` are 1 and every clock port is
driven by the tester at 100 MHz. The 32 chains run from ``scan_in[i]`` to
``scan_out[i]``. The TAP of each engine is a separate 1149.1 port. The chip
may chain the eight TAPs, because each follows the standard state machine and
BYPASS is the all-ones code. MBIST is started and read back from the TAP or
from APB.

6 Power
=======

The block takes one supply pair (VDD, VSS). Its drop budget assumes bumps of
each rail at a 50 um pitch over the block. The sign-off limit of 2.4% static
drop at the heaviest load covers the block's grid from the bump pads down;
the drop in the chip's own grid above the bumps comes on top and is the
chip's to budget.
