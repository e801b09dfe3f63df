.. ============================================================================
.. design_review.rst: review findings on the FAE plan
.. ============================================================================

====================================
FAE Design Review Findings
====================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through it
later. Each finding below gives the failing case, its severity, the fix taken
into the specification and the test or run that covers it. Bench runs are
named by their plusargs and described in the FAE Verification Plan.

1.1 First review
----------------

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``core_rst_n`` alone after an odd number of APB accesses reruns the last access; a waiting access is falsely ended, and ``apb_rst_n`` alone creates a phantom access
     - Serious
     - each end takes the other reset through its own synchronizer, edge detectors load during reset, PSLVERR while the core is in reset, no PREADY in the bridge's reset, 40 ns minimum reset
     - bench ``+test=resets``: each reset in each cycle of an APB transfer and of a TAP MBIST start, access in the first cycle after release; formal proof of the APB request crossing
   * - R2
     - TAP with a synchronous reset keeps a start bit that powers up set while tck is parked; a TRST synchronizer lags a host that drives TMS at once
     - Serious
     - TAP state, instruction and update registers reset asynchronously by ``tap_rst_n``, out of the chains, held in ``test_mode``
     - bench ``+test=tap_resets`` (TRST with tck stopped), four-state simulation of the final netlist
   * - R3
     - nothing cleared the tally macros, which power up unknown or all ones
     - Serious
     - ``fae_mem_clear`` zeroes every macro after reset, MBIST ends with a zero pass, clear on command
     - bench ``+test=memory_clear``; gate-level runs from random and all-ones starts
   * - R4
     - MBIST rewrote the fail log while its pointers still counted records, and traffic during MBIST forwarded March data
     - Serious
     - an MBIST start holds the lanes, empties the logs, drops updates in flight and the record stream; lanes rearm at a page start
     - bench ``+test=mbist_fence``
   * - R5
     - a SEC-DED double error was re-encoded with fresh check bits and vanished
     - Serious
     - an uncorrectable word is left unwritten, counted, and its first address kept
     - bench ``+test=secded``
   * - R6
     - ``rec_ready`` registered at the port repeated or dropped records
     - Serious
     - ``rec_ready`` drives the output register's load enable, with one prefetched record
     - bench ``+test=records +seed=7``
   * - R7
     - March C- with a constant background missed stuck-open cells and bridges
     - Serious
     - background alternates with neighbouring bits and with address bit 0
     - bench ``+test=mbist`` with stuck-at, stuck-open and bridging faults
   * - R8
     - the lane rule and floorplan worked only at 4 lanes
     - Serious
     - LANES nearest 78,000 cells within sign-off's capacity; fold the rows at 3 or 2 lanes
     - first synthesis count in the run record, outline check at RTL freeze; at two lanes, the derivative's own outline and floorplan (specification, Section 13), signed off in run 15
   * - R9
     - TDO could not meet 8 ns in scan shift
     - Serious
     - TAP budgets bind in func, capture and mbist only; the shift SDC excepts ``tap_tdo``
     - sign-off timing in every mode
   * - R10
     - the histogram macros of lanes 1 and 2 stacked into an IR hot spot (3.2% drop)
     - Serious
     - first lanes 2 and 3 mirrored; in the macro columns (D3) the histogram macros spread over four columns with a channel between the pairs, several source points under each bump pad, the bump grid at its worst offset over the densest pair
     - sign-off IR check with the bump sources: 1.62% against 2.4% (run 03)

The minor findings are listed below.

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - per-lane copies of equal registers merged
     - Minor
     - registers kept apart per lane
     - placed timing of the mask path to lanes 2
   * - by flat synthesis
     - 
     - 
     - and 3
   * - step, index and bank must travel with the
     - Minor
     - shadowed at page start, carried with the
     - bench ``+test=pages``
   * - codeword-end event
     - 
     - event; swap only at a page start
     - 
   * - register write overwritten by an update in
     - Minor
     - register writes go through the update
     - bench ``+test=pages``
   * - flight
     - 
     - pipeline
     - 
   * - 16-bit error count wraps past 4,095 beats
     - Minor
     - codeword length 8 to 4,095, counts saturate
     - bench ``+test=limits``
   * - log write and drain meet on one port
     - Minor
     - write, then drain, then register access
     - bench ``+test=records +seed=7``
   * - latency counted port to port
     - Minor
     - 4 cycles for masks, 6 for verdicts
     - bench figures ``fail_latency_cycles`` and ``verdict_latency_cycles``
   * - SEC-DED decode and add in one RVT cycle
     - Minor
     - decode has a stage of its own
     - placed timing
   * - turned macros' M4 stripes parallel to M5
     - Minor
     - no longer arises: the macros keep their own orientation (D3), and M5 straps at a 3.84 um pitch cross their M4 stripes
     - sign-off grid and macros checks (run 03)
   * - macro input hold needs buffers
     - Minor
     - macro clock pins on the register tree
     - hold-buffer area measure (under 7%)
   * - pockets behind the short macros
     - Minor
     - placement blockages over each macro pair, which take the strips beside the shorter macros
     - floorplan check in CI
   * - asynchronous reset assertion untimed
     - Minor
     - core and APB resets assert and release through their synchronizers
     - sign-off crossings check

1.2 Second review
-----------------

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - back-to-back pages with limits 100 then 40: the last codeword of the first page (60 errors) was judged against 40
     - Serious
     - the ECC limit travels with the codeword-end event, like step, index and bank
     - bench ``+test=pages``
   * - S2
     - a commanded clear of entry 100 during an update in flight left the old count plus the update
     - Serious
     - clear writes are operations of the update pipeline, ordered with updates
     - bench ``+test=clear``
   * - S3
     - a TAP MBIST start discarded a pending APB SRAM write, so PREADY never came
     - Serious
     - an SRAM access pending at an MBIST start or arriving during MBIST ends with PSLVERR
     - bench ``+test=clear``
   * - S4
     - a 15 ns core reset ended as the bridge toggle cleared, so a phantom access ran; the TAP could wait forever for an ack
     - Serious
     - minimum reset 40 ns, covering both synchronizers; the TAP keeps no acknowledge state
     - bench ``+test=resets``
   * - S5
     - ``tap_rst_n`` clears the start toggle, and the core could see the edge before the reset, starting MBIST
     - Serious
     - start toggle delayed two core flops more than the synchronized TAP reset, edge detector held during it
     - bench ``+test=tap_resets``, formal proof

1.3 Found during design
-----------------------

The cases below were found while the units were written and tested, and are
listed with the same columns.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - nine one-beat pages back to back overflow the four-entry update queues and lose tally and histogram updates
     - Minor
     - the specification requires pages of 8 beats or more, which send at most two updates in 8 beats; shorter pages keep masks and verdicts
     - bench ``+test=pages`` (30 one-beat pages, masks and verdicts checked)
   * - D2
     - an APB transfer whose setup phase falls in the bridge's reset would never complete
     - Minor
     - the bridge starts a transfer on ``apb_psel``, so ``apb_penable`` is unread and listed as such for sign-off
     - bench ``+test=resets``
   * - D3
     - the turned macros' M4 pins cannot be reached: a 24 nm pin on the north or south edge with an M1 to M4 obstruction behind it gave 2,336 shorts, one per macro signal pin
     - Serious
     - every macro keeps its own orientation (R0 or MY) and stands north to south in the macro columns of the specification, Section 7.2, reviewed again
     - run 02 (5,160 router violations), the router violation count of every later run
   * - D4
     - with every north pin over the centre channel, the TAP and the APB write registers are placed west of the error histogram pair, and their nets run along the 1.08 um die margin over the pair (usage 49 against an adjusted capacity of 43)
     - Minor
     - the TAP and APB write pins stand over channel 1, the rest of the north pins over the centre channel (specification, Section 7.2)
     - run 05 congestion figures (3 pin nets left in the margin, edges over capacity 11,283 to 8,669), floorplan check of pin sides in CI
   * - D5
     - left to itself, the tree builder puts core_clk's root at the north port, and the tree takes six to eight levels to the south rows (371 ps at SS against 313 ps)
     - Minor
     - a root buffer is placed in the middle of the core before the tree is built (specification, Section 10)
     - run 06 clock-tree record and sign-off clock figures

1.4 Review of the macro columns
-------------------------------

The macro columns of the specification, Section 7.2, were reviewed by a
reviewer who had only the requirements and the plan. The findings are listed
below.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 322 x 176 um gives 65.4%, not 62%: the scan flops add 1,376 um2 (18,876 x 0.073 um2) beyond the 15% allowance, the row grid snaps the core to 56,589 um2, and sign-off counts 236 um2 of taps
     - Serious
     - outline derived from the scan netlist with taps: 340 x 176 um
     - utilization check of the final layout (own script and sign-off's figure)
   * - C2
     - the two retry banks faced opposite channels, so the bank select and the 64-bit data of the one-cycle accumulate loop crossed a 33 um column pair on M6 (10 to 20 ps on a path with 2 ps to spare)
     - Minor
     - error histogram and retry bank 0 form one pair, retry bank 1 and the fail log the next, so both banks face channel 2
     - placed timing of the retry histogram
   * - C3
     - a bump of each rail over every column pair cannot be had at a 50 um pitch across nine stripes, and the chip sets the grid's offset
     - Minor
     - rule dropped; the drop is judged with the bump map at its worst offset
     - sign-off IR check with the bump sources

1.5 Review of release 1.0
-------------------------

The hand-off of release 1.0 was reviewed before it went to production test.
The findings are listed below with their fixes in release 1.1.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - no stuck-at patterns, pattern count or coverage exist, and no capture was simulated, so the chip team has nothing to take into production test
     - Serious
     - stuck-at patterns of the final netlist in STIL with their coverage table, made by an open ATPG tool from a capture model of the netlist (production test notes, Section 2.6)
     - coverage table of the hand-off, pattern simulation of the final netlist in the own checks, both bad-input runs of the simulation
   * - H2
     - a capture that pulses all three clocks can race where a register of one clock feeds one of another, since capture times no hold between them
     - Serious
     - every flop whose D cone holds a flop of another clock is masked in the patterns (90 flops)
     - capture model, pattern simulation (every compared bit matched)
   * - H3
     - the SS view reads hold at ``scan_in[22]`` 7.6 ps better than the flat layout, and the view check passed it against a bar of 8 ps
     - Serious
     - cause found in the pin wires that the timing model counts into its arcs; each port arc carries the measured difference as a margin, and the check's bar is 0.5 ps
     - view check at SS, TT and FF (``runs/08_release/views.rst``), run again in run 15 on the views of releases 1.1 to 1.3 (``runs/15_handoff_releases/record.rst``)
   * - H4
     - the views model the functional mode only, while the chip's chains pass through the block's scan ports at 100 MHz
     - Minor
     - the functional views were timed in shift mode against the flat layout at the scan ports and read them no better (within 0.1 ps)
     - view check in shift mode at every corner, with the shift-mode margins since release 1.4, and in run 15 on releases 1.1 to 1.3
   * - H5
     - the only MBIST drop on record (1.63%, run 03 layout) lies above the workload's 1.62%, which the sign-off names as the heavier load
     - Minor
     - both loads measured on the released layout: the workload draws 0.1 mW more and stays the sign-off load, MBIST's drop is 0.01 points higher and sets the chip's share
     - power and ir runs of run 08 (``runs/08_release/power_ir.txt``)
   * - H6
     - the hold-buffer row of the README's targets table (now in the FAE Release Notes, Section 6) gives the hold slacks instead of the share of cell area, and other figures of the README and the integration notes name the wrong run or mode
     - Minor
     - every figure of both documents checked against the sign-off figures and the run records, and corrected
     - run 08 record, Section 1

1.6 Release 1.2 change
----------------------

Release 1.1's coverage table showed that the macros held its stuck-at test
coverage to 95.18%. The change made for release 1.2, and the cases that it
raised, are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - 13,948 detectable stuck-at faults (4.5 points of test coverage) lie in logic observed only at macro inputs, or in the read-data registers, which capture the macros' unknown read data, so the patterns of release 1.1 cannot detect them
     - Serious
     - test-mode bypass of the read-data registers (specification, Section 6.1), carried into the released layout as a functional ECO
     - bypass testbench of each wrapper kind, with its mutants and coverage; equivalence of the ECO'd netlist with the changed RTL's synthesis; coverage table of release 1.2 (production test notes, Section 2.6)
   * - E2
     - the bypass must not change the functional or MBIST logic of the signed-off block
     - Serious
     - the bypass multiplexer selects the read data whenever ``test_mode`` is 0, and the ECO adds cells and wires only, every cell of release 1.1 keeping its master and place
     - own equivalence of the ECO'd netlist with ``test_mode`` held at 0 against release 1.1's final netlist; sign-off frozen check (placement, clock tree, ports, pins, outline)
   * - E3
     - taps on the release's nets add load to functional paths that met timing with little margin, such as the update loops into the macro address pins
     - Minor
     - each tapped net of the release gets one buffer beside its driver, which carries all the new loads
     - sign-off slack in every mode and corner on the ECO'd layout (run 09 record)
   * - E4
     - a second synthesis of the changed RTL names its gates and nets afresh, so the new cones cannot be joined to the database by name below the registers
     - Minor
     - the cones are traced to registers, ports, macro pins and to nets whose logic the release builds by the same gates (matched by structure), and copied from there
     - sign-off equivalence of the ECO'd netlist with the changed RTL's synthesis

1.7 Review of the 1.6 GHz grade
-------------------------------

The plan of the 1.6 GHz grade (specification, Section 11) was reviewed
before its design work. The review (FAE Architecture: Design Review
Findings, section Speed grade 1.6 GHz) numbers its findings S1 to S5. They
are listed below as G1 to G5, because S1 to S5 already name the cases of the
second review.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - the plan took 36 ps off every slack at 0.625 ns, but the derate scales path delays and not the period, so each setup slack and each crossing bound tied to the period loses the full 41 ps; the column-tally address loop (+38.0 ps at 0.666 ns) would have looked closed at +2 ps and is at -3.0 ps
     - Serious
     - every class and crossing bound is taken 41 ps lower at 0.625 ns, and the RTL changes of the specification, Section 11.1, were made against the failing paths of the first placed run at 0.625 ns (worst setup -51.4 ps at the clock tree, about 110 endpoints)
     - worst paths by class of run 10a, the first placed run at 0.625 ns (``runs/10_speed_1g6/record.rst``, Section 2)
   * - G2
     - a macro clock 40 ps later adds 40 ps of hold at SS and about 22 ps at FF on 1,284 macro inputs that already carry 2,482 repair cells; about 2,600 more cells would sit between the bypass taps and the macro pins, taking about 1.9 points of stuck-at coverage
     - Serious
     - no later macro clock; the loops into the macro pins are closed in logic, with a copy of ``mbist_active_q`` per macro, register copies of the write-due state and of the column tally's write data, and a registered empty flag of the retry queue, and the macro clock pins stay on the register tree
     - clock-tree record of run 11 with the skew at the macros and the hold margin at their pins at SS and FF, the hold-buffer share and the coverage table (``runs/11_release_1g6/record.rst``)
   * - G3
     - the capture bypass had no budget: the worst capture path (+14.4 ps at 0.666 ns) is the chip-enable path plus about 55 ps of bypass logic, so it is at -26.6 ps at 0.625 ns
     - Serious
     - the bypass into the read-data registers is a path class of its own; the fail log's chip enable takes a non-empty flag of its own (``stored_any_q``) and its write-data gates a copy of the full flag (``write_full_q``), which closes the bypass path in capture at the clock tree (run 10r3) with no timing exception
     - capture-mode worst paths by class of run 11 and the coverage table in the FAE Production Test Notes
   * - G4
     - an extra compare stage would change the latencies of 4 and 6 that the locked testbench takes from the model package, which every grade compiles, and the testbench cannot override parameters
     - Serious
     - no stage added and no define used; each lane keeps its own copies of the expected stream registers and of the randomizer's next word, so the compare path closes at the same latencies
     - no stage added; per-lane copies of the expected stream registers; the locked testbench on the 1.6 GHz RTL (bench, coverage and mutants) and the 1.5 GHz releases rebuilt with their records equal in the release run
   * - G5
     - the 1.5 GHz configurations' mode tables read SDC files that set the period and the crossing bounds, and included files cannot override one another, so the grade would be timed at 0.666 ns; editing those files would change the 1.5 GHz synthesis
     - Serious
     - the grade has its own mode files, which set the ``core_clk`` period to 625 ps and then read the shared constraints; the shared constraints take the period, and the crossing bounds with it, from that setting, which is 666 ps when no mode file gives it, so the 1.5 GHz constraints as read are unchanged and their synthesized netlists stay byte-identical
     - ``constraints/1g6`` mode files that set the ``core_clk`` period before the shared constraints; the sdc and slack checks of the ``fae_1g6`` sign-off at 0.625 ns; the 1.5 GHz record checks

1.8 Review of the low-power block
---------------------------------

The plan of the low-power block (specification, Section 12) was reviewed
before its design work. The review (FAE Architecture: Design Review
Findings, section Low-power block at 1.5 GHz) numbers its findings P1 to P5.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - a gate that follows ``mbist_active_q`` closes at the edge at which the lanes drop their valids, so the fail mask stays frozen through MBIST and a column-tally write lands after the clear; a record-arbiter gate that follows "no record waits" closes while the last drained word is between the fail-log read and the prefetch register
     - Serious
     - every gate is open while hold, ``mbist_active`` or reset is asserted and while any stage of its unit holds an operation, so it closes one cycle after the hold has been applied; the fail log's gate stays open while a record is stored, in a drain read or in the head register; the compare, column tally and record arbiter are not gated
     - the locked testbench on the low-power RTL (MBIST starts over APB and TAP during traffic, drain runs); ``make check-gates``: a gate-occupancy checker bound into each of the 13 gated units in all twelve testbench runs, seen to fire on a gate that closes a cycle early (``make check-gates-bad``)
   * - P2
     - the MBIST controller behind a gate gets no edge during ``core_rst_n``, so its results keep their power-up values and a start-toggle receiver behind the gate brings back a false start
     - Serious
     - each gate's enable is ORed with its domain's synchronized reset; the MBIST controller's run control and the APB and TAP toggle receivers stay on the free clock
     - the four-state reset simulation and the reset and MBIST simulations of the final netlist (``make own-checks-lp``); the gate checkers fail on a closed gate during reset
   * - P3
     - release 1.2 sits at 97.95% stuck-at test coverage, the gates add enable and test-enable faults, and the hold cells between the bypass taps and the macro pins decide the figure
     - Serious
     - the gates' faults are in the fault list, the hold cells at the macro pins are counted in every run, and the RTL base was chosen on measured power among layouts that close timing
     - the coverage table by class and the macro-pin cell count of run 13
   * - P4
     - a coarse MBIST gate near the root splits a macro's clock pin from its launching registers about 300 ps above the pins, costing about 25 ps of hold at SS on 1,284 macro inputs and about 1,600 repair cells
     - Serious
     - no mode gate ahead of a macro; a histogram's or the fail log's gate clocks its macros and every register of the unit that launches into them, so they share one gated branch, and the layout hangs each macro's clock pin on a leaf of its own unit's tree
     - clock-tree record of run 13 with the macros' arrival and the hold margin and repair cells at the macro pins at SS and FF
   * - P5
     - the capture bypass (+14.4 ps in release 1.2) is timed only with ``test_mode`` at 1, so a power recovery that reads the functional constraints alone downsizes it
     - Serious
     - the layout's repair and recovery read the functional constraints with ``test_mode`` and ``scan_en`` left free, which time the bypass, together with shift as a second mode
     - capture-mode worst paths by class of run 13, and the slack check of the sign-off in every mode

1.9 Review of the two-lane derivative
-------------------------------------

The plan of the two-lane derivative (specification, Section 13) was
reviewed before its design work. The review (FAE Architecture: Design
Review Findings, section Two-lane derivative) numbers its findings D1 to
D5.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - the locked testbench assigns four-element patterns, writes a 64-bit flip word into a 32-bit one and names lanes 2 and 3 in its MBIST, memory-clear, SEC-DED and limits tests, so it does not elaborate at two lanes and the MBIST run that gives the IR load and the MBIST figure gives nothing
     - Serious
     - a testbench for 2 to 4 lanes (``tb/next/fae_tb.sv`` up to commit 59c3777, the locked ``tb/fae_tb.sv`` since commit e064118) folds the lane numbers of its tests into the lanes that exist and builds per-lane patterns over ``LANES``; at four lanes it drives the earlier locked testbench's stimulus cycle for cycle and makes every one of its checks
     - the comparison with the earlier testbench on release 1.4's RTL at commit 5ba2fc6: 12 of 12 runs with equal port traces and FIGURE lines and at least the earlier check count, and a copy with one stimulus cycle moved caught (retired from CI with the change, rerun from commit 59c3777; verification plan, Section 13.3); the function checks of all five configurations on the locked any-lane testbench, with no mutant ratio below the earlier testbench's (Section 13.10); the twelve runs at two lanes in run 15's release sign-off of ``fae_2l``
   * - D2
     - the model's ID and IDCODE values are literals while the RTL derives the ID from ``LANES``, so a patch that changes ``LANES`` alone fails every ID and IDCODE check
     - Serious
     - the lanes patch derives both model values from ``LANES`` and the part number, as the RTL does, and gives the derivative the part number 0xFAE2; the interface lists both values for each lane count
     - the locked testbench's ID and IDCODE checks at two lanes (0xFAE0_0201, 0x1FAE_2001) in the registers and tap_resets runs of ``fae_2l``, and the same checks at four lanes in ``fae_lp``; the reset simulation of run 15's final netlist (13 of 13, the same values)
   * - D3
     - the plan's grid joins only turned macros through M6 straps, but the macros stand unturned with their M4 stripes west to east, so the straps cross none of them and the macro supplies stay open
     - Serious
     - the derivative uses the grid built for the released block (``flow/pdn.tcl`` unchanged): M5 straps across every macro column with M4-M5 and M5-M6 connections and no macro grid on M6
     - the grid and IR checks of run 15's release sign-off (SIGNOFF PASS at commit 868fbce), with the drop maps of both rails (``runs/15_release_2l/drop_VDD.png`` and ``drop_VSS.png``)
   * - D4
     - the channels are about 27 to 36 um wide and the bumps of each rail lie at a 50 um pitch in shared columns with an offset that the chip sets, so at some offsets a channel holds no bump of either rail
     - Minor
     - the rule of a bump over every channel is dropped; the drop is judged with the bump grid at its worst offset over the densest macro pair, as in the released block
     - ``signoff/fae_2l_bumps.toml``, generated from run 15's final grid with the bump grid through (152.1, 77.7) um over the short pair; the IR check of run 15's release sign-off at that offset, 1.42% (VSS, parallel MBIST) against 2.4%, and run 15's drop maps
   * - D5
     - with the scan ports on the south edge, a chain that ends on a TAP flop sends the TAP data register's crossing bound to ``scan_out`` across the core height, and that bound was release 1.4's worst path (+2.8 ps) with the ports beside the TAP
     - Serious
     - every chain runs out from its ports on the south edge and back, starts and ends on core_clk flops, and holds its TAP and APB flops in its middle
     - ``make check-scan SCAN_ENDS="core_clk rise"`` on the release run's final layout (run 18: 32 chains of 320 to 321 flops, 3 lockups, every end on a core_clk rising-edge flop), which fails on release 1.2's layout (chain 17 ends on a TAP flop); the crossing class of run 15's worst paths, where no TAP flop reaches ``scan_out`` and the worst crossing is +157.9 ps (capture, SS)
