.. ============================================================================
.. record.rst: first layout with turned macro rows
.. ============================================================================

=========================================
Run 02: Turned Macro Rows, Routing Fails
=========================================

The first layout followed the plan's floorplan: each lane's five macros in one
row, turned by 90 degrees (R90 and R270) so that their long sides ran west to
east, with the pins facing the lane's logic row. The flow ran from RTL to GDS
in about 3.5 minutes on 8 threads (commit c605d7c, build ``dev-flow``), and
the picture ``placed.png`` shows the placed design.

Timing was met at every step. Sign-off timing on the routed layout (extracted
parasitics, 5% OCV, every mode and corner) passed after one constraint fix.

============================= ========= ======== =========
Point                         WNS (ps)  TNS (ps) Hold (ps)
============================= ========= ======== =========
placed, ideal clocks          +18.6     0
after clock tree              +8.0      0        +6.4
routed, flow estimate         +2.2      0        +8.5
routed, sign-off, all modes   +16.0     0        +1.8
============================= ========= ======== =========

The first sign-off timing run failed hold in shift mode by 140 ps at 55 D
pins of flops fed from another clock (``u_apb_bridge.request_q`` into
``u_request_sync``). In shift ``scan_en`` selects SI, so no flop captures its
D pin. The shift constraints now leave out hold into D pins from another
clock, while the chain hops between clocks stay timed.

Detailed routing did not converge. The router left 5,160 violations:

::

    2345 violation type: Short
    1942 violation type: Metal Spacing
     470 violation type: Corner Spacing
     308 violation type: Lef58SpacingEndOfLine
      83 violation type: Lef58EolKeepOut
      12 violation type: Cut Spacing

All but about 40 lie at the macro pin edges, and the shorts are one per macro
signal pin (2,336). The kit's fakeram abstracts have 24 nm square pins on M4
at the west edge of their own outline and an obstruction on M1 to M4 over the
whole outline. Turned by 90 degrees, a pin faces north or south, where the M4
track runs along the edge and a via from M5 lands on the obstruction.
OpenROAD's own router stops on the same pins (DRT-0073).

The plan's floorplan cannot route with these macros. Every macro now keeps
its own orientation (R0 or MY) and stands north to south, in the macro columns
of the specification, Section 7.2, which went through the design review again
(finding D3).

The run also showed that a DEF stores no core outline: OpenROAD takes the box
around the rows, which stopped at the logic rows, so a utilization read from
the DEF came out at 79% against 60.7% on the intended core. The new floorplan
lays rows over the whole core.
