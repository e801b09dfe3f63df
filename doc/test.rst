.. ============================================================================
.. test.rst: FAE production test notes
.. ============================================================================

=====================================
FAE Production Test Notes
=====================================

1 Test Structures
=================

The engine is tested by full scan and by memory BIST. Every register is a scan
flop on one of 32 chains, except the TAP's asynchronously reset state,
instruction and update registers, which the TAP's own instruction patterns
test. The 20 SRAM macros are tested by a March C- BIST at core speed, started
and read back over the 1149.1 TAP or over APB (block specification "FAE:
Four-Site NAND Compare and Fail-Analysis Engine", Section 9).

Release 1.3 is the 1.6 GHz speed grade of release 1.2 (``core_clk`` at
0.625 ns), with release 1.2's function, outline and pins. Release 1.4 is
the low-power 1.5 GHz block, with clock gates at the units that idle
(Section 5), and release 1.5 the two-lane derivative (Section 6). Unless a
figure names an earlier run, it comes from the final netlist and layout of
the release run (run 18), whose layouts are those of run 17.

The test ports are listed below (FAE Interface Specification, Section 2).

=========== ===== ===== =====================================================
Port        Dir   Width Function
=========== ===== ===== =====================================================
test_mode   in    1     scan and reset bypass, 0 in function and MBIST
scan_en     in    1     scan shift enable
scan_in     in    32    scan chain inputs, ``scan_in[i]`` feeds chain *i*
scan_out    out   32    scan chain outputs, ``scan_out[i]`` ends chain *i*
tck         in    1     TAP clock, 50 MHz outside shift
tap_tms     in    1     test mode select
tap_tdi     in    1     test data in
tap_tdo     out   1     test data out, changes on the falling edge of ``tck``
tap_rst_n   in    1     TAP reset (TRST), active low, asynchronous
=========== ===== ===== =====================================================

The test modes are set by ``test_mode`` and ``scan_en`` as listed below
(block specification, Section 2). Each was signed off at the slow and fast
corners. The setup slack at SS is that of the release run's sign-off.

========= ========= ======= ========================== ========== ========== ==========
Mode      test_mode scan_en Clocks                     Setup 1.1  Setup 1.2  Setup 1.3
                                                       (ps)       (ps)       (ps)
========= ========= ======= ========================== ========== ========== ==========
shift     1         1       every clock port at 10 ns  +1,559.6   +1,707.1   +1,352.8
capture   1         0       functional periods         +19.5      +39.1      +6.4
mbist     0         0       functional periods         +19.5      +39.1      +6.4
========= ========= ======= ========================== ========== ========== ==========

The worst hold slack is at FF in every mode: +7.0 ps in release 1.1, +5.7
ps in release 1.2 and +6.4 ps in release 1.3.

2 Scan
======

2.1 Chains
----------

The chains were stitched in placement order and balanced within one flop.
Each is traced in the final layout from its ``scan_in`` port through the SI
pins to its ``scan_out`` port by ``make handoff``, which writes the chain
table of the hand-off views with every flop and lockup latch in chain order.
The chains of release 1.3 are summarized below.

=============== ====== ================================= ========= ===========
Chains          Flops  Segments (clock, edge, flops)     Lockups   Polarity
=============== ====== ================================= ========= ===========
0 to 5, 7 to 30 609    core_clk rise 609                 none      inverted
6               609    core_clk rise 70,                 3         inverted
                       apb_clk rise 96, tck rise 373,
                       core_clk rise 70
31              608    core_clk rise 608                 none      true
=============== ====== ================================= ========= ===========

The chains hold 19,487 scan flops, which is every scan flop of the layout.
The chains of release 1.2 are listed below. Release 1.1's are the same but
for the chain that carries the other clocks (chain 18 there).

=============== ====== ================================= ========= ===========
Chains          Flops  Segments (clock, edge, flops)     Lockups   Polarity
=============== ====== ================================= ========= ===========
0 to 11         593    core_clk rise 593                 none      inverted
12 to 16        592    core_clk rise 592                 none      true
17              592    core_clk rise 123,                2         true
                       apb_clk rise 96, tck rise 373
18 to 31        592    core_clk rise 592                 none      true
=============== ====== ================================= ========= ===========

Those chains hold 18,956 scan flops. In releases 1.1 and 1.2 the chain that
carries the other clocks ends on its ``tck`` flops, and the path from the
last TAP flop to ``scan_out`` is a crossing bounded by one ``core_clk``
period. At 0.625 ns it missed that bound by 47.5 ps in the first layout of
the speed grade (run 10a). In release 1.3 a chain that holds flops of other
clocks therefore carries them between two groups of its ``core_clk`` flops,
so every chain starts and ends on a ``core_clk`` flop. Chain 6 changes clock
three times and carries a lockup latch at each change, as listed below.

================ ============ ========================== =========== =============
Latch            After flop   Between                    Clock       Transparent
================ ============ ========================== =========== =============
scan_lockup_6_0  70           core_clk and apb_clk       core_clk    while low
scan_lockup_6_1  166          apb_clk and tck            apb_clk     while low
scan_lockup_6_2  539          tck and core_clk           tck         while low
================ ============ ========================== =========== =============

In release 1.2 the two latches follow flops 123 (``core_clk`` to
``apb_clk``) and 219 (``apb_clk`` to ``tck``) of chain 17. Each latch is
clocked by the launching segment's clock and is closed while that clock is
high, so it holds the bit for half a period after the launching edge. The
hop into the next segment then does not depend on the skew between the two
clock trees.

The kit's scan flop (SDFH) has only a QN output, and each flop's QN drives the
next SI. A bit is therefore inverted once for every flop that it passes. A
chain of even length (608 flops in release 1.3, 592 in release 1.2) returns
the bit at ``scan_out`` with the polarity that it entered at ``scan_in``, and
a chain of odd length (609 and 593 flops) returns it inverted. A test pattern
tool must take the inversion of each flop into account when it maps a
load value to a flop.

2.2 Shift
---------

During shift ``test_mode`` and ``scan_en`` must be held at 1, and every clock
port (``core_clk``, ``apb_clk`` and ``tck``) is driven by the tester at
100 MHz (block specification, Sections 2 and 9). The three clock ports must be
driven in phase from one tester clock, because the hops between clocks in
chain 6 (chain 17 in release 1.2) were timed that way. The clock gates take their test enable from
``scan_en``, so every gated clock runs during shift.

The chains shift on the rising edge. The shift mode's constraints, with which
it was signed off, let ``scan_in`` and the resets arrive up to 3 ns after the
rising edge of the tester clock and require ``scan_out`` 3 ns before the next
rising edge. A full load takes 609 shift cycles in release 1.3 (6.09 us at
100 MHz) and 593 in release 1.2, and each unload overlaps the next load.

``tap_tdo`` is not strobed during shift. The TAP is held in Test-Logic-Reset
while ``test_mode`` is 1, so ``tap_tdo`` stays 0 and ``tap_tms`` and
``tap_tdi`` have no effect (FAE Interface Specification, Sections 5 and 6.1).

2.3 Resets in Shift and Capture
-------------------------------

The core and APB registers use synchronous resets, because no ASAP7 scan flop
has an asynchronous reset. In ``test_mode`` the reset synchronizers are
bypassed, so ``core_rst_n`` and ``apb_rst_n`` act on the registers directly
and are controlled by the pattern (block specification, Section 3). The
resets enter through the functional D inputs, which ``scan_en`` deselects, so
a reset does not disturb a shift. The pattern simulation shows it: the
inputs keep each capture's values through the next load, and ``core_rst_n``
is low in 18% and ``apb_rst_n`` in 87% of the patterns of the release 1.2
set (Section 2.6.6).

In capture, ``core_rst_n`` and ``apb_rst_n`` act as ordinary inputs of the
registers that they reset. They are timed as asynchronous inputs in this
mode, so a pattern must set them during the load and keep them steady
through the capture pulses. ``tap_rst_n`` has no effect while ``test_mode``
is 1.

2.4 Capture
-----------

In capture ``test_mode`` is 1 and ``scan_en`` is 0. The capture mode was
signed off at the functional periods (core_clk 625 ps in release 1.3 and
666 ps in release 1.2, apb_clk 5 ns, tck 20 ns), so at-speed capture pulses
may be one functional period apart. In release 1.3 capture closes at
0.625 ns without a timing exception (+6.4 ps at SS).
``scan_en`` is held at 0 in this mode's timing and is not timed at speed, so
it must settle before the first capture pulse, which makes at-speed patterns
launch-off-capture.

The three clocks are mutually asynchronous in capture (block specification,
Section 2). Their crossings are bounded in delay but have no synchronous
timing, so a pattern should pulse one clock in its capture cycles, or mask
the flops that capture from another clock. The stuck-at patterns of Section
2.6 pulse all three clocks and mask those flops, and a few single-clock
patterns observe them. The macros are not on the chains. From release 1.2
their read-data registers capture the test-mode bypass word in capture
(block specification, Section 6.1), so no register captures a macro's read
data in test mode, and the macros' inputs are observed at those registers.

2.5 Shift Simulation
--------------------

The scan shift simulation runs the final netlist at zero delay with
``test_mode`` and ``scan_en`` at 1, one 100 MHz tester clock on all three
clock ports and the resets held high. It shifts random data into every chain
for the longest chain's length and 64 more cycles and checks that every bit
leaves each chain after exactly its length, with the chain's polarity. On the
final netlist of release 1.3 all 32 chains pass in 673 cycles:

::

    scan_shift: 673 cycles, 608 to 609 flops a chain
    scan_shift: 32 passed, 0 failed

All 32 chains of releases 1.1 and 1.2 pass in 657 cycles (592 to 593
flops a chain).

2.6 Stuck-At Patterns
---------------------

2.6.1 Protocol
~~~~~~~~~~~~~~

``make handoff`` writes the stuck-at patterns of the final netlist as STIL
(``fae_stuck_at.stil``) beside the chain table, with their coverage table
(``fae_stuck_at.rst``). Every vector lasts one 10 ns tester period, and the
three clock ports are driven from the one tester clock, as listed below.

================ ============================================================
Time in period   Event
================ ============================================================
0 ns             inputs change (``scan_in``, ``scan_en`` and the capture
                 values of every other input)
4 ns             outputs are strobed (``scan_out`` in shift, every output in
                 capture)
5 ns             the clocks that the vector pulses rise (all three in shift)
8 ns             those clocks fall
================ ============================================================

``test_mode`` is 1 throughout. A pattern is one ``load_unload`` and one
capture. The ``load_unload`` procedure holds ``scan_en`` at 1 for one period
without a clock pulse and then shifts with all three clocks as many times as
the longest chain has flops (609 in release 1.3, 593 in release 1.2). The
shorter chains (608 and 592 flops) take one pad bit first. The unload of each
pattern's capture overlaps the next pattern's load. The load and unload
strings are the values at ``scan_in`` and ``scan_out`` in shift order, so the
inversion of each flop's QN is already taken into account.

A capture procedure sets ``scan_en`` to 0, forces every input other than the
clocks, ``test_mode`` and ``scan_en`` to the pattern's values, strobes every
output and pulses its clocks once. The forced values stay on the inputs
through the next load. The four capture procedures are listed below with
their patterns in the release 1.2 and release 1.3 sets. The single-clock patterns follow the others in the file
(Section 2.6.3).

==================== ============================= ============ ============
Procedure            Clocks pulsed                 Release 1.2  Release 1.3
==================== ============================= ============ ============
``capture``          ``core_clk``, ``apb_clk``,    13,446       14,977
                     ``tck``
``capture_core_clk`` ``core_clk``                  14           16
``capture_apb_clk``  ``apb_clk``                   22           19
``capture_tck``      ``tck``                       2            2
==================== ============================= ============ ============

A clock that a capture does not pulse stays low, so its flops keep their
loaded values, and the unload compares those values as well.

The set opens with a chain test. It loads 0011 repeated into every chain and
unloads it with the chain's polarity (Section 2.1), which tests the
scan-enable tree and the buffers between chain flops.

2.6.2 Capture Model
~~~~~~~~~~~~~~~~~~~

The patterns are generated by quaigh 0.0.6 (crates.io), an open ATPG tool
that targets the stuck-at faults of every gate input and output of a
combinational network and proves with a SAT solver that a fault it cannot
detect has no detecting pattern. ``make handoff`` builds it from crates.io
into the build folder. The crate's SAT binding (version 0.1) clones its
solver from a source host while it builds, which the build machine cannot
reach, so the build raises the binding to 0.7.5, which carries the solver's
source and needs no change to the tool.

``scripts/atpg_model.py`` derives the tool's input from the final netlist
with the rules listed below.

* Each scan flop is cut into a pseudo input (its state, in chain order) and a
  pseudo output (its D pin). Its QN output is an inverter of the state, so
  the load values take each flop's inversion into account.
* Every logic cell becomes the tool's gates in the form of its name (an AO32
  is an OR of two ANDs, an FA cell a majority gate and an XNOR), checked
  against the function of every output in the kit's Liberty.
* ``test_mode`` is 1 and ``scan_en`` 0, and the constants that follow are
  folded into the gates. The TAP's state, instruction and update registers
  are held in reset by ``test_mode``, so their outputs are constants. The
  reset bypass thus gives ``core_rst_n`` and ``apb_rst_n`` to the registers
  as ordinary inputs. From release 1.2 on the same folding selects the
  bypass word at every read-data register of the SRAM wrappers (block
  specification, Section 6.1).
* A flop behind a clock gate captures its D pin when the gate's enable is 1
  and keeps its state otherwise. The gates' test enable is ``scan_en``.
* The macros' read data is unknown in capture. A flop whose D cone reaches a
  macro output is not observed, and its unload bits are X.
* A flop whose D cone reaches a flop of another clock is not observed in a
  capture of all three clocks (Section 2.6.3).
* Logic that reaches no observed pin is left out of the patterns' network,
  and its faults are counted by cause (Section 2.6.4).

The ECO of release 1.2 needed no change to these rules. Its bypass cells are
ordinary cells of the kit (AO32 multiplexers in front of the read-data
registers, copies of the wrappers' input multiplexers in OA332 and OA331
cells, XOR2 and XNOR2 gates and tap buffers), and with ``test_mode`` folded
to 1 the macros' read data reaches no observed pin, so it is left unobserved
instead of masking the read-data registers. Release 1.3 carries the same
bypass in the wrappers' RTL, which synthesis maps to ordinary cells of the
kit, and its netlist needed no change to the rules either. The scan flops
are observed as listed below.

======================================== ============ ============ ============
Scan flops                               Release 1.1  Release 1.2  Release 1.3
======================================== ============ ============ ============
observed in a capture of all clocks      17,814       18,866       19,397
masked by the macros' read data          1,052        0            0
masked across clocks                     90           90           90
observed by a single-clock capture       90           90           90
all scan flops                           18,956       18,956       19,487
======================================== ============ ============ ============

All 330 outputs are observed. The network is split into 32 partitions, one
per chain (the outputs go with chain 0), each the fan-in cone of its
observation points, and the tool runs on each. A pattern found in a
partition detects its faults in the whole block, because the partition holds
the whole cone of the pins where it observes them. The patterns of all
partitions are merged (Section 2.6.5) and graded together by the tool's
fault simulation of the whole capture network, and the tool computes the
expected responses on that network.

2.6.3 Capture Between Clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``capture`` procedure pulses ``core_clk``, ``apb_clk`` and ``tck``
together from the tester clock. The capture mode's constraints time hold
within each clock only, so a flop that captures from a flop of another clock
may take either the value from before the pulse or the one after it. Such
flops are masked in these patterns: their D cones are traced through the
gates, with the test-mode constants applied, and a flop whose cone holds a
flop of another clock is not observed. Its unload bit is X. The 90 masked
flops are the first stages of four synchronizers (the APB request and
acknowledge, and MBIST busy and done toward the TAP) and the APB bridge's
request and read-data registers, which the handshake holds steady in
function. A flop whose cone holds only flops of its own clock captures a
value that the capture mode's hold timing guarantees, and the outputs are
strobed before the pulse, so no compared bit depends on the skew between the
clocks.

A capture that pulses one clock alone observes the masked flops of that
clock, because every flop of the other clocks keeps its state through it.
The model writes a network for each clock that observes that clock's masked
flops (54 on ``core_clk``, 34 on ``apb_clk`` and 2 on ``tck``), and the tool
generates the single-clock patterns on it. Their expected responses come
from a second network for each clock, in which the flops of that clock
capture and all others keep their state. A flop whose cone held a flop on
the other edge of its own clock would stay masked, but every scan flop of
the block captures on the rising edge. No timing beyond the capture mode's
is needed, since the flops of the clocks that are not pulsed do not change.

The choice was measured on the final netlist of release 1.1 (the run 08
build) before it was made. The 43 single-clock patterns (18 of ``core_clk``,
23 of ``apb_clk`` and 2 of ``tck``), graded together with the merged capture
set on a capture network that also observes the 90 flops, detected 288,971
faults against 288,107 for the capture set alone. They recover exactly the
864 faults that release 1.1 lists as masked across clocks, for 0.4% more
patterns (0.25 ms of tester time), so every later set carries them. On the
release run's netlists the single-clock patterns recover 815 faults in
release 1.1 (45 patterns), 839 in release 1.2 (38) and 915 in release 1.3
(37).

2.6.4 Coverage
~~~~~~~~~~~~~~

The fault list is the tool's collapsed list of stuck-at faults on the inputs
and outputs of every gate of the whole network, before any constant is
folded or any logic left out. It holds every cell pin of the final netlist
outside the clock trees, the D and QN pins of every scan flop and the enable
of every clock gate, with the inner nodes of the AO, OA and full-adder cells.
The faults of releases 1.1, 1.2 and 1.3 on the final netlists of the release
run (run 18, whose layouts are run 17's) are listed below by class.

====================================== ================== ================== ==================
Class                                  Release 1.1        Release 1.2        Release 1.3
====================================== ================== ================== ==================
Detected by the capture patterns       284,692 (84.56%)   296,204 (85.82%)   299,640 (85.69%)
Detected by the single-clock patterns  815 (0.24%)        839 (0.24%)        915 (0.26%)
Detected by the chain test (scan path) 6,852 (2.04%)      5,948 (1.72%)      8,238 (2.36%)
Blocked by the macros                  13,921 (4.13%)     4,900 (1.42%)      4,886 (1.40%)
Masked across clocks                   0                  0                  0
Redundant                              25,534 (7.58%)     24,626 (7.13%)     23,350 (6.68%)
Held by test mode                      4,699 (1.40%)      12,463 (3.61%)     12,473 (3.57%)
Not observed by scan (TAP registers)   171 (0.05%)        175 (0.05%)        173 (0.05%)
Aborted                                0                  0                  0
Not run                                0                  0                  0
All faults                             336,684            345,155            349,675
Fault coverage                         86.83%             87.78%             88.31%
Test coverage                          95.40%             98.35%             98.39%
====================================== ================== ================== ==================

The classes are counted as follows.

* Detected by the capture patterns: the tool's grading of the merged capture
  set against the whole capture network.
* Detected by the single-clock patterns: the grading of the capture and
  single-clock patterns together on the capture network that also observes
  the flops masked across clocks, less the capture patterns' own count.
* Blocked by the macros and masked across clocks: the tool also generated
  and graded patterns for two wider networks, one in which the macros' read
  data is controlled and their address, data and enable pins are observed,
  and one in which every flop is observed as well. The faults that those
  sets detect beyond the capture patterns fall in these classes. The class
  masked across clocks leaves out those that the single-clock patterns
  detect.
* Redundant: the faults that no pattern detects in the widest network. The
  tool proved for each of them that no detecting pattern exists in any
  partition that observes it.
* Held by test mode, not observed by scan and the scan path: faults of the
  logic left out of the widest network, counted as the differences between
  the tool's fault counts of networks without the test-mode constants, with
  the TAP registers' inputs observed, and of the whole network. Each
  difference is exact up to the tool's collapsing of a few faults at the
  edges of the left-out logic.

The coverages follow the usual definitions, with the faults of the scan path
counted as detected:

* fault coverage = detected / all faults
* test coverage = detected / (all faults - redundant - held by test mode)

With the bypass the class blocked by the macros shrinks from 13,921 faults in
release 1.1 to 4,900 in release 1.2 and 4,886 in release 1.3. The class held
by test mode grows by 7,764 faults in release 1.2, because the macro side of
the bypass multiplexers in front of the 1,052 read-data registers and the
``test_mode`` tree that selects the bypass are constant with ``test_mode``
at 1. MBIST reads through that side with ``test_mode`` at 0.

Most redundant faults lie on cell inputs that share a net with another input
of the same cell. Synthesis left 10,313 cells with two pins on one net
(5,362 AO32, 2,416 OA332 and 1,341 OA331 among them), and a stuck-at at the
non-controlling value on one of the two changes nothing. The bypass
multiplexers of releases 1.2 and 1.3 are such AO32 cells. The tool's
equivalence check confirmed this on a sample of release 1.1: of 80 output
faults and 90 input faults drawn at random from the widest network, the four
redundant ones were inputs of AND and OR groups inside such AO and OA cells.

The scan path class holds the faults of the scan-enable tree and of the
buffers between chain flops. The chain test detects all of them but the
stuck-at-1 faults of the scan-enable tree, which a capture detects because
the flops behind them shift instead of capturing. That effect is not in the
tool's model, so those faults are counted as detected by this reasoning. The
pattern simulation shows it for one net of the tree (Section 2.6.6). The
flops' own SI and SE pins are not in the list, since the tool's network
models a flop by its D and QN pins.

The test coverage of releases 1.2 and 1.3 is 98.35% and 98.39%, above the
98% that a chip team expects. In both releases the macros limit it, since
the faults blocked by the macros (4,900 in release 1.2 and 4,886 in release
1.3) are observed only at the macros' input pins. They lie in the cells
between the points where the bypass word is taken and the macro pins. These
cells are listed below by kind, counted on each release's final netlist of
the release run by ``scripts/macro_pin_cells.py`` as the cells whose whole
fanout ends at the 1,264 SRAM input pins.

========================== ======== ========
Cells after the bypass     1.2      1.3
========================== ======== ========
hold buffers (HB1 to HB4)  1,330    1,286
buffers and inverters      470      390
logic cells                11       1
all                        1,811    1,677
========================== ======== ========

Both releases take the bypass taps in the wrappers' RTL and are laid out
with the taps in the netlist, so the cells after the taps are mostly the
hold buffers and rebuffering in front of the macro pins. A stuck-at on
these cells changes what the macro sees, so MBIST's March test exercises
them, but no simulation has shown that, and they are not counted as
detected.

Taking the bypass word at the macro pins themselves would observe these
cells and lift the test coverage of either release to about 99.9%. This is
an estimate, since the bypass word folds the address and enables into the
write data bits.

2.6.5 Pattern Count and Tester Time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tool compacts the patterns of each partition by its own fault simulation,
but not across partitions, and every pattern that it writes fixes every
input. A partition's observation points depend only on the inputs that its
gates read, so a pattern of one partition detects its faults whatever the
other inputs hold. ``make atpg`` therefore merges the partitions' patterns:
patterns of different partitions that agree on every input that both
partitions read become one pattern, taken first fit in partition order, and
an input that none of the merged partitions reads is set to 0. The merge is
checked by the tool's fault simulation twice. The merged set is graded on
every partition network and must detect every fault that the partition's
own patterns detect, and it is graded on the whole network for the coverage
table. The same merge is applied to the sets of the two wider networks.

The merge was first run on the partitions of release 1.1 (run 08 build).
The 11,879 merged patterns detect 288,107 faults of the whole capture
network, exactly as the 25,816 unmerged patterns do. In partition 9 (and in
release 1.2 also in partition 29) the merged set detects one fault more than
the partition's own patterns, a fault that the tool had counted as proved
undetectable there. The tool's SAT result and its fault simulation disagree
on that fault, and the coverage takes it as detected, since the grading
found a pattern for it.

The pattern counts and tester times of the release run's netlists are
listed below at 100 MHz shift. Each pattern takes 611 tester cycles in
release 1.3 (609 shifts, one period with ``scan_en`` set and the capture)
and 595 in releases 1.1 and 1.2 (593 shifts), and the chain test and the
last unload add about 1,220 and 1,190 cycles.

================================= ========== ================ ===========
Set                               Patterns   Tester cycles    Time
================================= ========== ================ ===========
release 1.1 before merging        25,185     14,986,264       149.9 ms
release 1.1 after merging         12,392     7,374,429        73.7 ms
release 1.2 before merging        26,106     15,534,259       155.3 ms
release 1.2 after merging         13,484     8,024,169        80.2 ms
release 1.3 before merging        28,698     17,535,699       175.4 ms
release 1.3 after merging         15,014     9,174,775        91.7 ms
================================= ========== ================ ===========

The release 1.3 set is 14,977 merged capture patterns and 37 single-clock
patterns, the release 1.2 set 13,446 and 38, and the release 1.1 set 12,347
and 45. The single-clock patterns are not merged, since they pulse other
clocks. MBIST takes 22,588 core cycles in release 1.3 (14.1 us at 1.6 GHz)
and 22,590 in release 1.2 (15.1 us at 1.5 GHz), so scan test still dominates
the block's test time. In the release run the patterns of one release took
32 to 47 minutes at three threads and their grading 54 to 60 minutes with two
gradings at a time, about 5 GB each.

Merging stops where partitions read common inputs. In release 1.2 nineteen
partitions (0 to 5, 10 to 15, 18 to 21 and 27 to 29) share between 20 and
539 inputs pairwise (121 in the median pair), and their patterns clash on
those inputs in 99% or more of the pairs compared (the first 60 patterns of
each). Those partitions hold 12,449 patterns, a count that no merge of these
patterns can go below, and the merged set has 12,631. The partitions of
release 1.3 were not analysed in this way. A shorter set needs patterns that
leave the inputs that a fault does not need open, which the tool does not
write, or a generator that packs several faults into one pattern. The tool
reports a grading as totals only, so patterns cannot be dropped one by one by
a grading in reverse order either.

2.6.6 Pattern Simulation
~~~~~~~~~~~~~~~~~~~~~~~~

``make pattern-sim`` applies the STIL file to the final netlist at zero delay
(``scripts/pattern_sim.py`` with ``tests/scan/fae_pattern_tb.sv``), written
from the protocol of Section 2.6.1 alone. It reads the whole file, fails on
any construct outside that protocol, drives every port by it, pulses in each
capture the clocks that its procedure names, and compares every bit that the
file expects, at ``scan_out`` in every shift and at every output in every
capture. The macros are black boxes whose outputs are unknown, so a compared
bit that depended on the macros' read data would read X and fail. Each
pattern is loaded through ``scan_in``, captured and unloaded through
``scan_out``. In a selection the unload of each pattern overlaps the load of
the next one selected, since a load does not depend on the chains' earlier
content. The inputs keep their capture values through the next load, so many
shifts run with a reset asserted and with the TAP pins at pattern values.

The whole set of release 1.2 takes about 12 minutes, so the own checks
simulate 2,000 patterns spread evenly over the set (``make own-checks``,
``own-checks-eco`` and ``own-checks-1g6``). In the release 1.3 set that is
every 7th or 8th pattern, with some single-clock patterns among them. The
runs of the release run's netlists are listed below, with the one
simulation of a whole set, which was made on release 1.2's run 09 netlist.

========================================= ======= ============ ================= ==========
Run                                       Release Patterns     Bits compared     Mismatches
========================================= ======= ============ ================= ==========
own checks, spread selection (437 s)      1.1     2,000        36,312,936        0
own checks, spread selection (161 s)      1.2     2,000        38,411,496        0
own checks, spread selection (150 s)      1.3     2,000        39,473,937        0
every pattern, run 09 netlist (677 s)     1.2     12,674       242,172,180       0
========================================= ======= ============ ================= ==========

The whole sets of the release run's netlists were not simulated.

The comparison was seen to fail on three bad inputs, all on the spread
selection of earlier netlists. The release 1.3 runs are listed below (run 11
build).

================================ ============ ======== =================================
Bad input                        Mismatches   Time     Check
================================ ============ ======== =================================
net ``_072468_`` held at 0       18           103 s    the same 18 bits that the tool's
                                                       simulation predicts, in 18
                                                       patterns
expected bit 300 of chain 14 in  1            121 s    that bit and no other
the unload of pattern 7,772
turned from H to L
net ``scan_en_0_0`` held at 1    63,474       134 s    at the 32 unload bits of the
                                                       flops behind the net, so in at
                                                       least 1,984 of the 2,000 patterns
================================ ============ ======== =================================

The same checks on the release 1.2 set (run 09 build) are listed below.

================================ ============ =================================
Bad input                        Mismatches   Check
================================ ============ =================================
net ``eco_bypass_net245`` held   39           the same 39 bits that the tool's
at 0                                          simulation predicts
expected bit 300 of chain 7 in   1            that bit and no other
the unload of pattern 6,340
turned from H to L
net ``scan_en_0_0`` held at 1    61,564       in 1,996 of the 2,000 patterns
================================ ============ =================================

The forced net is a gate output inside the bypass word, which reaches a
read-data register's D pin through the test-mode multiplexer. In release 1.2
net ``eco_bypass_net245`` is the XNOR2 output that forms bit 5 of the bypass
word in lane 0's fail-log wrapper. In release 1.3 the same bit is formed by
the XOR2 cell ``_124935_`` (write data bit 5 with address bit 3), whose
output ``_072468_`` enters the AO32 multiplexer in front of
``g_lane[0].u_lane.u_fail_log.u_sram.rdata[5]``. That register is flop 53 of
chain 9, and every mismatch of the forced run lies at its unload bit (bit
553). The value 0 is the one forced in release 1.2, and 18 of the selected
patterns detect it, each by a 1 expected at that bit.
``make pattern-sim-fault-check`` simulates the capture network with the net
stuck in the tool, on the same selection, and compares the two lists of
mismatches bit for bit. The flipped bit of release 1.3 is the unload bit of
the TAP data register flop ``u_tap.data_shift_q[55]`` (flop 306 of chain 14,
on ``tck``).

Net ``scan_en_0_0`` is driven by ``scan_en_buffer_0_0`` of the scan-enable
tree and reaches the SE pins of 32 scan flops of chain 31, the most of any
net of the tree, in both releases (``make pattern-sim-scan-enable`` picks it
from the netlist, 702 nets in the tree of release 1.3). Held at 1, it makes
those flops shift in every capture, and every mismatch lies at one of their
32 unload bits. This shows by simulation the stuck-at-1 detection on the
scan-enable tree that Section 2.6.4 credits to the scan path.

On the 1.6 GHz build these targets run through ``make g16 G16_STAGE=TARGET``
(for example ``make g16 G16_STAGE=pattern-sim-scan-enable``), with the forced
net and the flipped bit given as ``PATTERN_FORCE='_072468_=0'`` and
``PATTERN_FLIP='7772:chain14:300'``.

3 Memory BIST
=============

3.1 Algorithm and Macros
------------------------

MBIST runs March C- on all 20 macros in parallel, each over its own depth
(FAE Interface Specification, Section 6.3):

::

    up-or-down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
    up-or-down (r0)

The "0" data of address *a* has bit *b* equal to *a*\ [0] XOR *b*\ [0], and
"1" is its complement, so every read follows a read of the opposite value.
This covers stuck-at, stuck-open and bridging faults between neighbouring
bits and words (block specification, Section 9). The march ends with a pass
that writes zero to every entry, so the macros are clear after MBIST.

The macros are numbered *m* = 5 * lane + kind, as listed below (FAE Interface
Specification, Section 4.2). Lane *l* is instance ``g_lane[l].u_lane``.

===== ================ ======================================= ================ ============
Kind  Content          Instance in the lane                    Macro            Words x bits
===== ================ ======================================= ================ ============
0     column tally     ``u_column_tally.u_sram.u_macro``       fakeram7_2048x39 2048 x 39
1     retry bank 0     ``u_retry_hist.u_sram_bank0.u_macro``   fakeram_256x64   256 x 64
2     retry bank 1     ``u_retry_hist.u_sram_bank1.u_macro``   fakeram_256x64   256 x 64
3     error histogram  ``u_error_hist.u_sram.u_macro``         fakeram7_256x32  256 x 32
4     fail log         ``u_fail_log.u_sram.u_macro``           fakeram_256x64   256 x 64
===== ================ ======================================= ================ ============

MBIST runs in the mbist mode: ``test_mode`` and ``scan_en`` at 0 and
``core_clk`` at 1.6 GHz in release 1.3 (1.5 GHz in releases 1.1 and 1.2).
While it runs, the lanes are held, SRAM accesses and CLEAR writes over APB
end with an error, and every other register stays readable (FAE Interface
Specification, Sections 6.2 and 6.3). A request to start while MBIST is
busy is ignored, and requests from APB and the TAP together start one run
(FAE Interface Specification, Section 6.4).

3.2 TAP Instructions
--------------------

The TAP follows the 1149.1 state machine. Its instruction register is 4 bits
long and captures 0001, and Test-Logic-Reset selects IDCODE. Data registers
shift least significant bit first. ``tap_tdo`` changes on the falling edge of
``tck`` and is taken by the tester on the rising edge. The instructions are
listed below (FAE Interface Specification, Section 5). Every code not listed
acts as BYPASS.

============= ====== ======== ==========================================================
Instruction   Code   DR bits  Data register
============= ====== ======== ==========================================================
IDCODE        0001   32       0x1FAE_0001: version 1, part 0xFAE0, manufacturer field 0
MBIST_CTRL    1000   1        captures MBIST busy, Update-DR with bit 0 set starts MBIST
MBIST_STATUS  1001   363      captures the MBIST results
BYPASS        1111   1        captures 0
============= ====== ======== ==========================================================

The MBIST_STATUS register is laid out as below. Macro *m* takes the 18 bits
from bit 3 + 18 * *m*, and each field is shifted least significant bit first.
While MBIST is busy the result fields capture as 0. What a capture shows
after a core reset is given in the FAE Interface Specification, Section 5.

=============================== ============================================
Bits                            Field
=============================== ============================================
0                               busy
1                               done
2                               failed (any macro)
3 + 18 * *m*                    fail flag of macro *m*
4 + 18 * *m* to 14 + 18 * *m*   first failing address of macro *m*
15 + 18 * *m* to 20 + 18 * *m*  first failing bit of macro *m*
=============================== ============================================

3.3 APB Registers
-----------------

The MBIST registers on APB are listed below (FAE Interface Specification,
Section 4.2). A write of MBIST_CTRL without ``apb_pstrb[0]`` does nothing and
ends without an error (FAE Interface Specification, Section 4.1).

======= ================ ==== ============================================================
Offset  Name             Type Fields
======= ================ ==== ============================================================
0x014   STATUS           RO   [0] ready, [1] a clear is running, [2] MBIST busy,
                              [3] MBIST done, [4] MBIST failed
0x018   MBIST_CTRL       WO   [0] start
0x01C   MBIST_FAIL       RO   [19:0] fail flag of macro *m*
0x020   MBIST_RESULT[m]  RO   at 0x020 + 4 * *m*: [31] fail, [21:16] first failing bit,
                              [10:0] first failing address
======= ================ ==== ============================================================

3.4 Procedure over the TAP
--------------------------

MBIST is started and read over the TAP alone with the steps below. Every step
begins and ends in Run-Test/Idle. An instruction load is TMS 1, 1, 0, 0, then
four bits on TDI with TMS 1 on the last, then TMS 1, 0 (10 ``tck`` periods).
A data scan of *n* bits is TMS 1, 0, 0, then *n* bits on TDI with TMS 1 on the
last, then TMS 1, 0 (*n* + 5 periods).

===== ======================================== ==================================================
Step  TAP sequence                             Result
===== ======================================== ==================================================
1     ``tap_rst_n`` low for 40 ns or more, or  Test-Logic-Reset, then Run-Test/Idle
      TMS 1 for five periods, then TMS 0
2     load instruction 1000 (TDI 0, 0, 0, 1)   MBIST_CTRL selected, TDO shows 1, 0, 0, 0
3     scan 1 bit, TDI 1                        TDO shows busy (0), MBIST starts at the
                                               falling edge of ``tck`` in Update-DR
4     load instruction 1001 (TDI 1, 0, 0, 1)   MBIST_STATUS selected
5     scan 3 bits, TDI 0, until TDO shows      poll: done is 1 and busy is 0
      busy 0 and done 1
6     scan 363 bits, TDI 0                     busy, done, failed and the 20 result fields
===== ======================================== ==================================================

A poll may stop after the first three bits, because MBIST_STATUS has no
update action. Busy and done reach the TAP through two ``tck`` flops, so a
capture less than three periods after Update-DR can show the state before the
start. The instruction load of step 4 already takes longer than that.

Instead of polling, the tester can wait in Run-Test/Idle for 1,000 ``tck``
periods (20 us, which covers the 30,000-cycle limit with ``core_clk`` at
1.5 GHz or 1.6 GHz) and then read once with steps 4 and 6.

3.5 Procedure over APB
----------------------

The APB steps are listed below. ``core_clk`` and ``apb_clk`` must run.

===== ======================================== ==================================================
Step  Access                                   Result
===== ======================================== ==================================================
1     ``core_rst_n`` low for 40 ns or more     transfers may end with an error for up to 3
                                               apb_clk cycles after release
2     read STATUS until bit 0 (ready) is 1     the memory clear after reset has ended
3     write MBIST_CTRL = 0x0000_0001           ends without an error, MBIST starts
4     read STATUS until bit 3 (done) is 1      bit 2 (busy) is 1 until then
5     read STATUS bit 4, MBIST_FAIL, and       per-macro results
      MBIST_RESULT[m] for each failing macro
===== ======================================== ==================================================

Step 2 can be left out, because a start during the memory clear ends that
clear and MBIST's own zero pass stands in for it (FAE Interface
Specification, Section 6.3). A passing run leaves STATUS at 0x0000_0009
(ready and done), MBIST_FAIL at 0 and every MBIST_RESULT at 0.

3.6 Results
-----------

For each failing macro, MBIST reports the address of its first failing read
in march order and the lowest failing bit of that read. The results hold
until the next start or a core reset, and the lanes arm at the next page
start after MBIST is done (FAE Interface Specification, Section 6.3).

Two results of the final-netlist simulation are listed below, each for one
stuck-at cell loaded into the SRAM model. The final netlists of every
release gave the same results.

======================= ================ ============== ======================================
Fault                   Macro            MBIST_FAIL     MBIST_RESULT[m]
======================= ================ ============== ======================================
stuck-at 1, address 90, 13 (lane 2       0x0000_2000    0x800D_005A: fail, bit 13, address 90
bit 13                  error histogram)
stuck-at 0, address     5 (lane 1        0x0000_0020    0x8025_04D2: fail, bit 37,
1234, bit 37            column tally)                   address 1234
======================= ================ ============== ======================================

3.7 Run Time
------------

The march takes 10 operations per word, 20,480 cycles on the 2048-word
macros, and the closing zero pass 2,048 more, about 22,600 core cycles in
all against a limit of 30,000 (block specification, Section 9). The measured
figures are listed below in core cycles, at 1.5 GHz for release 1.2 and at
1.6 GHz (``core_clk`` at 0.625 ns) for release 1.3, on the final netlists.

========================================== ======= ======= ==============================
Measurement                                1.2     1.3     Note
========================================== ======= ======= ==============================
APB start to the STATUS read showing done  22,590  22,588  the locked testbench's
                                                           ``mbist`` run on the RTL gives
                                                           22,621
TAP Update-DR to the MBIST_STATUS capture  22,612  22,779  752 and 711 ``tck`` periods,
showing done                                               polled every 8 periods
TAP instruction load to the STATUS read    23,033  23,067  includes the 16 ``tck`` periods
showing done                                               of the start
========================================== ======= ======= ==============================

MBIST thus takes about 15.1 us with ``core_clk`` at 1.5 GHz and about
14.1 us at 1.6 GHz. The netlist figures are taken at the resolution of one
poll (one APB read, or 8 ``tck`` periods on the TAP). A start over the TAP
adds more core cycles at 1.6 GHz, because its 16 ``tck`` periods last 512
core cycles there against 480 at 1.5 GHz.

3.8 Final-Netlist Simulation
----------------------------

A reset simulation and two MBIST simulations run on the final netlist at
zero delay, with the project's own SRAM models loaded with faults. The reset
simulation checks the outputs and the first register reads after a 40 ns
reset. The first MBIST simulation starts MBIST over APB and then over the
TAP, polls STATUS over APB and reads the results over both APB and the TAP.
The second uses the TAP alone with the procedure of Section 3.4. In release
1.3 they run with ``core_clk`` at 0.625 ns. On the final netlists of
releases 1.1, 1.2 and 1.3 they pass 13 of 13, 23 of 23 and 10 of 10 checks.
Their main checks on the netlists of releases 1.2 and 1.3 are listed below.

=========================================================== ============ ========== ==========
Check                                                       Start        1.2        1.3
=========================================================== ============ ========== ==========
STATUS.ready after a 40 ns reset (core cycles)              none         2,112      2,119
MBIST_CTRL write ends without an error, busy seen           APB          pass       pass
STATUS 0x0000_0019, MBIST_FAIL, MBIST_RESULT[13] as loaded  APB          pass       pass
MBIST_STATUS over the TAP matches the APB results           APB, TAP     pass       pass
STATUS, MBIST_FAIL and MBIST_RESULT[5] as loaded            TAP          pass       pass
instruction register captures 0001, MBIST_CTRL captures 0   TAP          pass       pass
two faulty macros (1 at address 7 bit 0, 19 at address      TAP, during  pass       pass
255 bit 63) read over MBIST_STATUS alone                    the clear
second run without faults: done, not failed, results 0      TAP          pass       pass
control outputs known and data outputs 0 (cycles)           none         72,473     74,037
=========================================================== ============ ========== ==========

4 Not Simulated
===============

The following were not simulated on the final netlist:

- Timing in the simulations. The shift, pattern and MBIST simulations run
  at zero delay, so they cannot show a missing lockup latch or a hold
  failure. The chain table and the shift, capture and mbist modes of
  sign-off cover those.
- At-speed capture. The stuck-at patterns capture with one pulse at the
  tester's 100 MHz, and no transition-fault pattern exists.
- Stuck-open and bridging faults, faults in more than two macros, a second
  start while busy, simultaneous APB and TAP starts and a run cut short by a
  core reset. These are covered by the testbench on the RTL only.
- BYPASS and unlisted instruction codes, which the testbench covers on the
  RTL. IDCODE and the instruction register capture were read on the netlist.
- An MBIST start over the TAP with ``tck`` stopped after the falling edge in
  Update-DR, and MBIST_STATUS captured across a core reset, at the second
  ``tck`` edge after its release and across an MBIST start with ``tck``
  stopped. The directed testbench covers these on the RTL of every release
  (verification plan, Section 15).
- The whole stuck-at sets of the release run's netlists. A spread selection
  of 2,000 patterns of each release was simulated on its netlist, and the
  bad inputs on earlier netlists (Sections 2.6.6, 5 and 6).
- The macros themselves. The kit's SRAM views are abstracts with
  typical-only timing, so the simulations use the project's own behavioural
  models, and every SRAM timing figure is an estimate.

5 Release 1.4
=============

Release 1.4 adds 13 clock gates (FAE block specification, Section 12.2),
each with its test enable on ``scan_en``. In shift every flop is clocked. In
capture a gated flop captures when its gate's enable is 1 and holds its
shifted value otherwise, and the capture model gives every gated flop a
hold multiplexer on that enable, so the enable and test-enable nets of each
gate are in the fault list. The patterns were made for the final netlist of
the release run with the bypass in the capture model, merged, and with
single-clock captures, as in release 1.3. The coverage table is listed below.

====================================== ========= =======
Class                                  Faults    Share
====================================== ========= =======
Detected by the capture patterns         342,193  85.72%
Detected by the single-clock patterns        832   0.21%
Detected by the chain test (scan path)    10,806   2.71%
Blocked by the macros                      4,858   1.22%
Masked across clocks                           0   0.00%
Redundant                                 27,786   6.96%
Held by test mode                         12,550   3.14%
Not observed by scan (TAP registers)         173   0.04%
Aborted                                        0   0.00%
All faults                               399,198 100.00%
====================================== ========= =======

Test coverage is 98.60% and fault coverage 88.64% (release 1.3: 98.39% and
88.31%). The fault list has 49,523 more faults than release 1.3's. By count,
most of them are the faults of the model's hold multiplexers in front of
the gated flops, about seven each (not traced fault by fault). The set holds
14,919 patterns (14,882 of all clocks, 15 of core_clk alone, 20 of apb_clk
alone and 2 of tck alone), 91.2 ms of tester time at 100 MHz shift. Between
the bypass taps and the SRAM input pins stand 1,544 cells (release 1.2:
1,811; release 1.3: 1,677), whose faults no register observes.

The set was simulated on the final netlist by ``scripts/pattern_sim.py``
as in Section 2.6.6. The runs are listed below. The whole set was
simulated once on the run 13 netlist, and the release run's own checks
simulated the spread selection of its set.

========================================= ============ ================= ==========
Selection                                 Patterns     Bits compared     Mismatches
========================================= ============ ================= ==========
own checks, spread selection              2,000        39,473,937        0
every pattern, run 13 netlist (998 s)     16,864       331,164,770       0
========================================= ============ ================= ==========

The comparison was seen to fail on three bad inputs, all on the spread
selection of the run 13 netlist. The forced net is the enable of lane 0's error-histogram clock
gate (``_059393_`` at the gate's ENA pin), so the run also shows a gate's
enable fault detected by the patterns.

================================ ============ ======== =================================
Bad input                        Mismatches   Time     Check
================================ ============ ======== =================================
net ``_059393_`` held at 0       9,960        96 s     the same 9,960 bits that the
                                                       tool's simulation predicts, in
                                                       855 patterns
expected bit 300 of chain 14 in  1            131 s    that bit and no other
the unload of pattern 0 turned
from H to L
net ``scan_en_0_0`` held at 1    29,022       104 s    the scan-enable net with the most
                                                       loads, picked from the netlist
================================ ============ ======== =================================

On the low-power build these targets run through ``make lp
LP_STAGE=TARGET``, with ``PATTERN_FORCE='_059393_=0'`` and
``PATTERN_FLIP='0:chain14:300'``. The netlist simulations of Section 3.8
passed on the release run's final netlist at 0.666 ns: reset 13 of 13, MBIST
over APB and TAP 23 of 23 (done 22,590 cycles after the APB start, 23,033 after
the TAP start), and TAP-only MBIST 10 of 10, where MBIST_CTRL captures busy 0
after reset before the first start.


6 Release 1.5, Two Lanes
========================

The two-lane derivative keeps the test structures of release 1.4: 32 chains,
the same scan ports, the clock gates with their test enables on
``scan_en``, the bypass and MBIST over the APB and the TAP. Its chains hold
320 to 321 flops (10,244 scan flops) with 3 lockup latches, where chain 7
passes the apb_clk and tck flops in its middle. Every chain starts and ends
on a core_clk flop, so no chain ends on a TAP or APB flop (``make check-scan
SCAN_ENDS="core_clk rise"``, which fails on release 1.2's layout, whose
chain 17 ends on a TAP flop).

The patterns of the release run's final netlist, made as in Section 5,
are listed below by class.

====================================== ========= =======
Class                                  Faults    Share
====================================== ========= =======
Detected by the capture patterns         177,810  86.03%
Detected by the single-clock patterns        873   0.42%
Detected by the chain test (scan path)     4,776   2.31%
Blocked by the macros                      2,581   1.25%
Masked across clocks                           0   0.00%
Redundant                                 14,062   6.80%
Held by test mode                          6,397   3.10%
Not observed by scan (TAP registers)         183   0.09%
Aborted                                        0   0.00%
All faults                               206,682 100.00%
====================================== ========= =======

Test coverage is 98.52% and fault coverage 88.76%. The set holds 16,257
patterns (16,203 of all clocks, 23 of core_clk alone, 29 of apb_clk alone
and 2 of tck alone), 52.5 ms of tester time at 100 MHz shift. The
simulations of the set on the final netlist are listed below. The whole set
was simulated once on run 15's netlist.

========================================= ============ ================= ==========
Selection                                 Patterns     Bits compared     Mismatches
========================================= ============ ================= ==========
own checks, spread selection (46 s)       2,000        20,782,874        0
every pattern, run 15 netlist (439 s)     16,918       174,794,637       0
========================================= ============ ================= ==========

The comparison was seen to fail on three bad inputs, all on the spread
selection of run 15's netlist, as listed below.

================================ ============ =================================
Bad input                        Mismatches   Check
================================ ============ =================================
net ``_25304_`` held at 0        26           the same 26 bits that the tool's
(D input of lane 0's fail-log                 simulation predicts, in 26
``rdata[5]``)                                 patterns
expected bit 300 of chain 14 in  1            that bit and no other
the unload of pattern 0 turned
from L to H
net ``scan_en_0_0`` held at 1    55,067       the scan-enable net with the
                                              most loads (32 SE pins)
================================ ============ =================================

On the derivative these targets run through ``make tl TL_STAGE=TARGET
LANES=2``, with ``PATTERN_FORCE='_25304_=0'`` and
``PATTERN_FLIP='0:chain14:300'``. The netlist simulations of Section 3.8
passed on the release run's final netlist at two lanes: scan shift of all
32 chains, reset 13 of 13 (ID 0xFAE0_0201, IDCODE 0x1FAE_2001), MBIST over
APB and TAP 25 of 25 with the results of all ten macros (done 22,590 cycles
after the APB start, 23,071 after the TAP start), and TAP-only MBIST 11 of
11 with MBIST_STATUS 183 bits long (verification plan, Section 14).
