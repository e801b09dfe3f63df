.. ============================================================================
.. views.rst: hold optimism of the timing views, margins, shift
.. ============================================================================

=========================================
Hand-Off View Margins and Shift Timing
=========================================

The chip times the block through one Liberty view per corner and the LEF
abstract. The run 07 views read hold at the scan and west inputs up to
7.6 ps better than the flat layout, and their check let that pass against a
bar of 8 ps. This record gives the cause, the margins that the views now
carry on their port arcs, the new bar of the check, and how the views serve
the chip's scan shift. Every figure comes from the release 1.0 layout
rebuilt at commit d2342d7, with sign-off's parasitics of each corner, in
func mode unless shift mode is named.

1 Cause
=======

1.1 Hold at the scan inputs
---------------------------

The view check times the flat layout with a driving cell on every port
(``BUFx2_ASAP7_75t_R`` on data inputs, ``BUFx4_ASAP7_75t_R`` on clocks), and
the wrapper drives the view's pins with the same cells. The difference lies
in the wire between each pin and its first cell. With a driving cell on the
port, sign-off's timer counts that wire into the driver's delay and degrades
the slew along it only a little. The layout tool writes the view's arcs from
an ideal edge at the pin, so they hold the wire's own delay, and the slew at
the first cell is the pin's slew plus the slew that the wire gives an ideal
edge. The wrapper's driver sees the pin's capacitance as one lump. The
worst case is ``scan_in[22]`` at SS, whose pin net carries 13.1 fF.

The flat layout reads the pin and the first cell as below.

::

      Cap    Slew   Delay    Time   Description
    13.10   83.04   41.18  366.44 v scan_in[22] (in)
            95.53    0.00  366.44 v input128/A (HB1xp67_ASAP7_75t_R)
     1.54   33.17   57.50  423.94 v input128/Y (HB1xp67_ASAP7_75t_R)
    11.39   53.41   27.00   27.00 ^ core_clk (in)
            55.60    0.00   27.00 ^ clkbuf_0_core_clk/A (BUFx24_ASAP7_75t_R)
    26.37   33.91   52.69   79.69 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_R)

The view session, given the same slews at the pins, reads them as below.

::

    13.10   83.04    0.00  310.31 v scan_in[22] (in)
           123.19   12.03  322.34 v input128/A (HB1xp67_ASAP7_75t_R)
     1.54   34.11   62.02  384.37 v input128/Y (HB1xp67_ASAP7_75t_R)
    11.39   53.41    0.00    0.00 ^ core_clk (in)
            66.51    4.34    4.34 ^ clkbuf_0_core_clk/A (BUFx24_ASAP7_75t_R)
    26.37   34.36   56.44   60.78 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_R)

In the wrapper the drivers give 35.52 ps of delay and 70.96 ps of slew at
``scan_in[22]``, and 21.94 ps and 50.08 ps at ``core_clk``, against delays
of 41.18 ps and 27.00 ps in the flat layout. The flat layout was timed a second time
with ideal edges at the wrapper's slews on these two ports and the
wrapper's driver delays added to their arrivals. It then read the hold
slack of ``scan_in[22]`` as 118.86 ps, against 119.32 ps in the wrapper and
111.74 ps with the driving cells. The 7.6 ps therefore split as follows:

- 7.1 ps from the pin's wire, through which the data reaches the first
  flop 9.1 ps later and the clock reaches it 2.0 ps later than in the flat
  layout.
- 0.5 ps from the points of the view's tables, between which the wrapper's
  slews are interpolated.

The clock pins' own wires delay the clock in the view's arcs in the same
way, by about 2 to 3 ps on ``core_clk`` and ``apb_clk``. The outputs
therefore read their minimum clock to output better than the flat layout
and their maximum worse. At the inputs the later clock offsets part of the
data side, which leaves setup up to 3.7 ps optimistic (``site_data[52]`` at
SS).

The derates and clock reconvergence are not the cause. The view's capture
clock carries the late derate as the flat layout's does
(``clkbuf_leaf_529`` reads 57.73 ps in the view session and 57.76 ps flat),
and neither side takes a reconvergence credit on a port path (0.00 ps in
both reports).

1.2 Worst hold of the view sessions
-----------------------------------

The run 07 view sessions read worst hold slacks of +1.2, +1.8 and -1.2 ps
at SS, TT and FF, where sign-off reads +11.0, +11.6 and +5.9 ps. The view
constraints had lost every driving cell, so the sessions timed the data
inputs from ideal edges without a driver delay, and the worst hold paths
were input paths (``site_data[43]`` to ``g_lane[2].u_lane.u_compare.site_q[11]``
at +1.2 ps at SS). The earlier record took the first path of the hold
report, which is sorted by path group, for the worst one.

The view constraints now remove the clock ports' driving cell only. The
data inputs keep theirs, which leaves the view unchanged, because the model
indexes the input arcs by the slew at the pin and leaves the driver out
(the SS view was identical, byte for byte, with and without them). The
sessions then read as listed below.

====== =============== =============== =============== ===============
Corner Setup, session  Setup, sign-off Hold, session   Hold, sign-off
====== =============== =============== =============== ===============
SS     +24.7 ps        +24.7 ps        +11.0 ps        +11.0 ps
TT     +123.8 ps       +121.4 ps       +12.1 ps        +11.6 ps
FF     +164.5 ps       +169.6 ps       +6.2 ps         +5.9 ps
====== =============== =============== =============== ===============

Sign-off's worst hold path at TT and FF is ``apb_pwdata[1]`` into the APB
bridge, which the view session reads 1.8 ps (TT) and 1.1 ps (FF) better.
The session's clocks have no driving cell, and the difference lies in the
clock arrivals at the budget's reference register and at the capturing
flop (55.7 and 64.8 ps in the session at TT, 71.6 and 82.9 ps in
sign-off). The model's arcs do not depend on the input delays, so this does
not reach the views.

2 Fix
=====

No setting of the layout tool writes the pin's wire as sign-off's timer
reads it behind a driver. A driving cell in the view's constraints changes
nothing on a data input and is counted into every arc on a clock port. The
views are therefore margined by the measured difference:

#. The layout tool writes the timing model of each corner as before
   (``build/fae/views/models``).
#. The flat layout is timed in func mode with the drivers and loads of the
   FAE Interface Specification, Section 2, and the model is timed in a
   wrapper with the same ones (``scripts/compare_views.tcl``).
#. Each port check that the model reads better than the flat layout gets
   the difference, rounded up to 0.01 ps, added to its arcs
   (``scripts/margin_view.py``). Setup and hold constraints take it as it
   is. Clock to output takes it over the derate that the chip applies to
   the view (0.95 early, 1.05 late).
#. The margined model is the Liberty view that is handed off.

Pessimistic arcs keep their values. The margins counted per corner are
listed below.

====== ============= ============= ============= ===================
Corner Setup         Hold          Minimum out   Largest
====== ============= ============= ============= ===================
SS     206 ports     58 ports      329 ports     7.59 ps, scan_in[22]
TT     196 ports     56 ports      329 ports     6.49 ps, scan_in[22]
FF     185 ports     50 ports      329 ports     5.02 ps, scan_in[22]
====== ============= ============= ============= ===================

No maximum clock to output needed a margin.

3 Port Timing Against the Flat Layout
=====================================

The optimism of each port group, before and after the margins, is listed
below in ps. It is the largest difference at one port (view minus flat),
where the view reads the port better than the flat layout.

========== ====== ===== ========= ======== ========= ======== ========= ========
Group      Check  Ports SS before SS after TT before TT after FF before FF after
========== ====== ===== ========= ======== ========= ======== ========= ========
west       setup  120   +3.7      0.0      +2.8      0.0      +2.6      0.0
west       hold   120   +4.5      0.0      +4.7      0.0      +3.7      0.0
rec_ready  setup  1     +3.7      0.0      +2.6      0.0      +2.4      0.0
rec_ready  hold   1     -2.5      -2.5     -2.1      -2.1     -4.4      -4.4
east       max    263   -1.1      -1.1     -1.5      -1.5     -1.9      -1.9
east       min    263   +3.0      0.0      +2.6      0.0      +2.5      0.0
APB in     setup  55    +2.6      0.0      +2.1      0.0      +1.8      0.0
APB in     hold   55    +2.5      0.0      +2.3      0.0      +2.1      0.0
APB out    max    34    -1.4      -1.4     -1.5      -1.5     -1.5      -1.5
APB out    min    34    +2.4      0.0      +2.1      0.0      +1.8      0.0
TAP in     setup  2     -5.0      -5.0     -3.5      -3.5     -2.6      -2.6
TAP in     hold   2     +3.8      0.0      +3.7      0.0      +3.6      0.0
tap_tdo    max    1     -0.6      -0.6     -0.2      -0.2     -0.2      -0.2
tap_tdo    min    1     +0.3      0.0      +0.3      0.0      +0.1      0.0
scan in    setup  32    +3.6      0.0      +2.6      0.0      +2.4      0.0
scan in    hold   32    +7.6      0.0      +6.5      0.0      +5.0      0.0
scan out   max    32    -1.4      -1.4     -1.5      -1.5     -1.9      -1.9
scan out   min    32    +3.1      0.0      +2.7      0.0      +2.5      0.0
========== ====== ===== ========= ======== ========= ======== ========= ========

The pessimism of each group, the most negative difference, is unchanged by
the margins and is listed below in ps.

========== ====== ====== ====== ======
Group      Check  SS     TT     FF
========== ====== ====== ====== ======
west       setup  0.0    -1.0   -1.7
west       hold   -1.5   -1.6   -1.9
rec_ready  hold   -2.5   -2.1   -4.4
east       max    -2.3   -2.1   -2.4
APB in     setup  0.0    -0.1   -1.3
APB in     hold   -2.2   -2.0   -1.8
APB out    max    -1.6   -1.7   -1.6
TAP in     setup  -15.2  -10.4  -7.8
tap_tdo    max    -0.6   -0.2   -0.2
scan in    setup  -1.7   -3.0   -3.4
scan in    hold   -1.4   -1.6   -1.9
scan out   max    -2.3   -2.0   -2.4
========== ====== ====== ====== ======

The groups not listed read 0.0 ps at their least optimistic port after the
margins. ``tap_tdi`` setup stays 15.2 ps pessimistic at SS, which costs the
chip margin against its 8 ns budget only.

The margins were also tried against drivers that they were not measured
with. With ``BUFx4_ASAP7_75t_R`` on every data input and
``BUFx8_ASAP7_75t_R`` on the clocks, in the flat layout and the wrapper
alike, the margined SS view read no port group better than the flat layout
(the closest, ``tap_tdo`` min, read 0.2 ps worse), while the unmargined
model read ``scan_in`` hold 5.7 ps better and failed 11 groups.
This run was made by hand at SS only.

4 Shift Timing at the Scan Ports
================================

In scan shift the chip's own chains pass through ``scan_in`` and
``scan_out`` at 100 MHz, with the three clock ports on one tester clock. No
separate shift view is handed off. Instead the check times the flat layout
in shift mode (``constraints/fae_shift.sdc``, with sign-off's Liberty files
in which the clock gates pass the clock under test enable), and the
functional view in a wrapper with the shift clocks and budgets. At the scan
ports a path may start or end on any of the three clocks, so that
``scan_out[14]``, whose chain ends in the TCK domain, is timed from ``tck``.
The optimism of each scan port group is listed below in ps, before and
after the margins, with the worst slack of the flat layout at SS and the
largest pessimism at any corner.

========== ====== ===== ======== ========== ========== ========== ==========
Group      Check  Ports SS flat  SS         TT         FF         Pessimism
========== ====== ===== ======== ========== ========== ========== ==========
scan in    setup  32    6650.4   +3.6, 0.0  +2.6, 0.0  +2.4, 0.0  -3.4
scan in    hold   32    54.0     +7.6, 0.0  +6.5, 0.0  +5.0, 0.0  -1.9
scan out   max    32    6779.4   -0.6, -0.6 -0.1, -0.1 -0.1, -0.1 -2.4
scan out   min    32    92.6     +3.1, +0.1 +2.7, 0.0  +2.5, 0.0  0.0
========== ====== ===== ======== ========== ========== ========== ==========

The shift paths through the scan ports are the functional ones, so the
functional margins carry over. The one port whose shift path has no
functional counterpart is ``scan_out[14]``. Its path from ``tck`` is a
crossing in func mode and takes no margin, and it reads 0.1 ps better than
the flat layout at SS. The functional views therefore time the chip's shift
paths at the scan ports no better than the flat layout, within 0.1 ps, at
every corner.

5 Bar of the Check
==================

The check now fails on a port group that reads more than 0.5 ps better than
the flat layout in either mode, or that is timed on one side only. After
the margins, the func comparison leaves only their rounding, which is
upward, and the shift comparison leaves 0.1 ps at ``scan_out[14]``. The
bar lies above both, and well below the 1.8 to 7.6 ps that the margins took
out of every optimistic group but ``tap_tdo`` min, so a view without its
margins fails at every corner. A group more than 8 ps pessimistic is still named in
the report without failing.

Note that the func comparison checks the margins against the flat timing
that they were measured on, so it shows that the handed-off file carries
them, not that the method is sound. The independent evidence is the timing
of Section 1.1 with ideal edges on the flat layout, the run with stronger
drivers in Section 3 and the shift comparison, none of whose flat timing
the margins were taken from.

6 Runs of the Check on Bad Input
================================

With the unmargined models in place of the views, which is what the run 07
settings build, the check failed at every corner in both modes. In func
mode it failed 11 of 18 groups at each corner, and the SS run printed the
lines below, among others.

::

    west       setup     120      104.2      107.9     +3.7     +0.3  site_data[52]  FAIL
    west       hold      120       45.1       44.2     +4.5     -1.5  site_data[30]  FAIL
    scan_in    hold       32       54.0       53.0     +7.6     -1.4  scan_in[22]  FAIL
    compare_views: SS func FAIL, 11 port groups read more than 0.5 ps better than the flat layout or are untimed on one side

In shift mode the same models failed 3 of 4 groups at SS, TT and FF
(``scan_in`` setup and hold, ``scan_out`` min).

7 Commands and Run Time
=======================

The views and their check are built as below, after the sign-off run.

::

    make -j3 handoff check-views

On this machine, with three sessions side by side (``make -j3``), the
timing models, the flat timing in both modes, the margins and every
comparison took 8 minutes 53 seconds. Most of it is the flat timing, one
session a corner and mode, which takes about 4.7 minutes in func mode and
2.4 in shift mode. Added up, the sessions come to about 23 minutes in
sequence, against about 15 for the release 1.0 views and check.

8 Limits
========

- The margins are measured with the drivers and loads of the FAE
  Interface Specification, Section 2. They were tried with stronger
  drivers at SS, and not with weaker ones.
- The clock tree arcs of the views (``min_clock_tree_path``,
  ``max_clock_tree_path``) carry the same 2 to 3 ps of the ``core_clk`` pin
  wire and are not margined. The check does not read them.
- Pessimism is left in the views, up to 15.2 ps on ``tap_tdi`` setup.
- The margins are measured again with each layout. A layout whose
  ``scan_out[14]`` reads more than 0.5 ps better in shift mode fails the
  check until that port is margined too.
- The view's port figures through SRAM paths rest on the typical-only
  macro views and are estimates, as in the run 07 record.
