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

==== ============================================ ======== ============================================ =========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ =========================================
R1   ``core_rst_n`` alone after an odd number of  Serious  each end takes the other reset through its   bench ``+test=resets``: each reset in
     APB accesses reruns the last access; a               own synchronizer, edge detectors load        each cycle of an APB transfer and of a
     waiting access is falsely ended, and                  during reset, PSLVERR while the core is in   TAP MBIST start, access in the first
     ``apb_rst_n`` alone creates a phantom access          reset, no PREADY in the bridge's reset,      cycle after release
                                                           40 ns minimum reset
R2   TAP with a synchronous reset keeps a start   Serious  TAP state, instruction and update registers  bench ``+test=tap_resets`` (TRST with tck
     bit that powers up set while tck is parked;           reset asynchronously by ``tap_rst_n``, out   stopped), four-state simulation of the
     a TRST synchronizer lags a host that drives           of the chains, held in ``test_mode``         final netlist
     TMS at once
R3   nothing cleared the tally macros, which      Serious  ``fae_mem_clear`` zeroes every macro after   bench ``+test=memory_clear``; gate-level runs
     power up unknown or all ones                          reset, MBIST ends with a zero pass, clear     from random and all-ones starts
                                                           on command
R4   MBIST rewrote the fail log while its         Serious  an MBIST start holds the lanes, empties the   bench ``+test=mbist_fence``
     pointers still counted records, and traffic           logs, drops updates in flight and the
     during MBIST forwarded March data                     record stream; lanes rearm at a page start
R5   a SEC-DED double error was re-encoded with   Serious  an uncorrectable word is left unwritten,     bench ``+test=secded``
     fresh check bits and vanished                         counted, and its first address kept
R6   ``rec_ready`` registered at the port         Serious  ``rec_ready`` drives the output register's   bench ``+test=records +seed=7``
     repeated or dropped records                           load enable, with one prefetched record
R7   March C- with a constant background missed   Serious  background alternates with neighbouring      bench ``+test=mbist`` with stuck-at,
     stuck-open cells and bridges                          bits and with address bit 0                  stuck-open and bridging faults
R8   the lane rule and floorplan worked only at   Serious  LANES nearest 78,000 cells within sign-off's  first synthesis count in the run record,
     4 lanes                                               capacity; fold the rows at 3 or 2 lanes      outline check at RTL freeze
R9   TDO could not meet 8 ns in scan shift        Serious  TAP budgets bind in func, capture and mbist  sign-off timing in every mode
                                                           only; the shift SDC excepts ``tap_tdo``
R10  the histogram macros of lanes 1 and 2        Serious  lanes 2 and 3 mirrored, several source       sign-off IR check with the bump map
     stacked into an IR hot spot (3.2% drop)               points under each bump pad, bumps over the
                                                           middle macro rows
==== ============================================ ======== ============================================ =========================================

The minor findings are listed below.

============================================ ======== ============================================ =========================================
Failing case                                 Severity Fix                                          Covered by
============================================ ======== ============================================ =========================================
per-lane copies of equal registers merged    Minor    registers kept apart per lane                placed timing of the mask path to lanes 2
by flat synthesis                                                                                  and 3
step, index and bank must travel with the    Minor    shadowed at page start, carried with the     bench ``+test=pages``
codeword-end event                                    event; swap only at a page start
register write overwritten by an update in   Minor    register writes go through the update        bench ``+test=pages``
flight                                                pipeline
16-bit error count wraps past 4,095 beats    Minor    codeword length 8 to 4,095, counts saturate  bench ``+test=limits``
log write and drain meet on one port         Minor    write, then drain, then register access      bench ``+test=records +seed=7``
latency counted port to port                 Minor    4 cycles for masks, 6 for verdicts           bench figures ``fail_latency_cycles`` and
                                                                                                   ``verdict_latency_cycles``
SEC-DED decode and add in one RVT cycle      Minor    decode has a stage of its own                placed timing
turned macros' M4 stripes parallel to M5     Minor    M6 straps across them under 4 um pitch       sign-off grid and macros checks
macro input hold needs buffers               Minor    macro clock pins on the register tree        hold-buffer area measure (under 7%)
pockets behind the short macros              Minor    placement blockages                          floorplan check in CI
asynchronous reset assertion untimed         Minor    core and APB resets assert and release       sign-off crossings check
                                                      through their synchronizers
============================================ ======== ============================================ =========================================

1.2 Second review
-----------------

The cases of the second review are listed below.

==== ============================================ ======== ============================================ =========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ =========================================
S1   back-to-back pages with limits 100 then 40:  Serious  the ECC limit travels with the codeword-end  bench ``+test=pages``
     the last codeword of the first page (60               event, like step, index and bank
     errors) was judged against 40
S2   a commanded clear of entry 100 during an     Serious  clear writes are operations of the update    bench ``+test=clear``
     update in flight left the old count plus              pipeline, ordered with updates
     the update
S3   a TAP MBIST start discarded a pending APB    Serious  an SRAM access pending at an MBIST start or  bench ``+test=clear``
     SRAM write, so PREADY never came                      arriving during MBIST ends with PSLVERR
S4   a 15 ns core reset ended as the bridge       Serious  minimum reset 40 ns, covering both           bench ``+test=resets``
     toggle cleared, so a phantom access ran;              synchronizers; the TAP keeps no
     the TAP could wait forever for an ack                 acknowledge state
S5   ``tap_rst_n`` clears the start toggle, and   Serious  start toggle delayed two core flops more     bench ``+test=tap_resets``, formal proof
     the core could see the edge before the                than the synchronized TAP reset, edge
     reset, starting MBIST                                 detector held during it
==== ============================================ ======== ============================================ =========================================

1.3 Found during design
-----------------------

The cases below were found while the units were written and tested, and are
listed with the same columns.

==== ============================================ ======== ============================================ =========================================
No.  Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ =========================================
D1   nine one-beat pages back to back overflow    Minor    the specification requires pages of 8 beats  bench ``+test=pages`` (30 one-beat pages,
     the four-entry update queues and lose                 or more, which send at most two updates in   masks and verdicts checked)
     tally and histogram updates                           8 beats; shorter pages keep masks and
                                                           verdicts
D2   an APB transfer whose setup phase falls in   Minor    the bridge starts a transfer on            bench ``+test=resets``
     the bridge's reset would never complete               ``apb_psel``, so ``apb_penable`` is unread
                                                           and listed as such for sign-off
==== ============================================ ======== ============================================ =========================================
