.. ============================================================================
.. runs.rst: table of the layout and sign-off runs
.. ============================================================================

==============
FAE Run Table
==============

Each run that decided something is listed below with the stage it reached,
its figures and its record. Slack is at the slow corner in func mode from the
flow's own report unless the row says sign-off. Overflow is the global
router's count of edges over the adjusted capacity and the tracks by which
they exceed it, at first routing and after repair. No run left an edge
without a free track. Area is the placed cell area with macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - 01
     - c605d7c
     - synthesis
     - +2 (estimate)
     - 0
     -
     -
     -
     - 33,661
     - ``01_first_synthesis.rst``
   * - 02
     - c605d7c
     - GDS, sign-off timing
     - +16.0 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 5,160
     - 36,410
     - ``02_turned_macros/record.rst``
   * - 03
     - 4ed1f5b
     - GDS, whole sign-off (FAIL on hold)
     - +29.7 (sign-off)
     - 0
     - -5.6 at FF (sign-off)
     - not kept
     - 0
     - 36,983
     - ``03_macro_columns/record.rst``
   * - 04
     - 6fc55c8
     - GDS, whole sign-off (PASS)
     - +27.1 (sign-off)
     - 0
     - +7.5 at FF (sign-off)
     - 11,250 (11,590), 11,283 (11,548)
     - 0
     - 36,961
     - ``04_fast_hold/record.rst``
   * - 05 trial
     - (settings only)
     - GDS, TAP pins over channel 1
     - +18.3
     - 0
     - +5.0
     - 12,930 (14,350), 12,912 (14,302)
     - 0
     - 37,128
     - ``05_closure/record.rst``
   * - 05
     - c1876d1
     - GDS, whole sign-off from a clean clone (PASS)
     - +20.4 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 8,151 (8,165), 8,669 (8,690)
     - 0
     - 37,076
     - ``05_closure/record.rst``
   * - 06
     - fbaee3c
     - GDS, whole sign-off from a clean clone (FAIL on clock-pin slew)
     - +29.2 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - 8,858 (8,901), 8,815 (8,890)
     - 0
     - 36,989
     - ``06_clock_root/record.rst``
   * - 07
     - 0dabcd6
     - GDS, whole sign-off from a clean clone (PASS), hand-off views
     - +24.7 (sign-off)
     - 0
     - +5.9 at FF (sign-off)
     - 8,306 (8,340), 8,298 (8,331)
     - 0
     - 37,369
     - ``07_release/record.rst``
   * - 07 release
     - 65dd1c4 (v1.0)
     - GDS, whole sign-off with the release bars from a clean clone (PASS), own checks, hand-off views and checks
     - +24.7 (sign-off)
     - 0
     - +5.9 at FF (sign-off)
     - 8,306 (8,340), 8,298 (8,331)
     - 0
     - 37,369
     - ``07_release/record.rst``
   * - 08
     - d2342d7
     - GDS rebuilt from the release 1.0 files, whole sign-off (PASS, record check equal to run 07), stuck-at patterns, margined views
     - +24.7 (sign-off)
     - 0
     - +5.9 at FF (sign-off)
     - as run 07 (same routing, 979,342 um of wire)
     - 0
     - 37,369
     - ``08_release/record.rst``
   * - 08 release
     - 9bb8630 (v1.1)
     - GDS, whole sign-off with the release bars from a clean clone (PASS), own checks with the pattern simulation, hand-off views and checks
     - +24.7 (sign-off)
     - 0
     - +5.9 at FF (sign-off)
     - as run 07
     - 0
     - 37,369
     - ``08_release/record.rst``
   * - 09
     - 0dfef25
     - ECO of the test-mode bypass on release 1.1's routed database, GDS, whole sign-off with --record (PASS), own checks, stuck-at patterns of the ECO'd netlist
     - +14.4 (sign-off)
     - 0
     - +5.9 at FF (sign-off)
     - incremental: 2,941, then 1,180 tracks over the adjusted capacity, 0 edges without a free track
     - 0
     - 37,803
     - ``09_eco_bypass/record.rst``
   * - 09 release
     - 355a015 (v1.2)
     - from a clean clone: release 1.1 rebuilt with its whole sign-off (PASS, record equal to run 07), the ECO, whole sign-off with the release bars (PASS), own checks, stuck-at patterns, hand-off views and checks
     - +14.4 (sign-off)
     - 0
     - +5.9 at FF (sign-off)
     - as run 09 (same netlist and DEF)
     - 0
     - 37,803
     - ``09_eco_bypass/record.rst``
   * - 10a
     - d8cc3db
     - 1.6 GHz grade: release 1.2's RTL at 0.625 ns, clock tree, worst paths by class at the tree
     - -51.4 (flow, tree)
     - -1,758.9
     - +5.1 (flow)
     - not routed
     -
     - 37,056
     - ``10_speed_1g6/record.rst``
   * - 10b to 10f
     - 65183aa
     - pins from release 1.2, chain order, placement guides (port registers, lane regions), RTL patch runs 10r1 to 10r3, each judged at the tree
     - -252.4 to +3.5 (flow, tree)
     - 
     - 
     - not routed
     -
     - 37,094 to 38,261
     - ``10_speed_1g6/record.rst``
   * - 10g
     - 65183aa
     - RTL patch, release 1.2 pins, chains ending on core_clk flops; routed at -36.5 ps at the tree, outside the 31 ps gate
     - -11.1 (flow, extracted)
     - -87.8
     - +5.8 (flow)
     - not kept
     - 0
     - 37,401
     - ``10_speed_1g6/record.rst``
   * - 10h
     - 65183aa
     - as 10g with setup repair at high effort and setup repair in the ECO stage; frozen, electrical and slack checks of sign-off (PASS)
     - +21.5 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - 11,854 edges, 15,962 tracks over the adjusted capacity after repair, 0 edges without a free track
     - 0
     - 37,777
     - ``10_speed_1g6/record.rst``
   * - 11
     - 9bcfdf7
     - 1.6 GHz layout of release 1.3 (identical to 10h), whole sign-off with --record (28 passed, crossings failed on an entry that matched nothing, then passed alone once the entry moved to the 1.5 GHz configurations), own checks, stuck-at patterns, hand-off views and checks
     - +21.5 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - as run 10h
     - 0
     - 37,777
     - ``11_release_1g6/record.rst``
   * - 12a
     - 38bf7e6
     - release 1.2's RTL with the clock gates, shared 1.5 GHz settings, to GDS; power check on the workload (83.08 mW)
     - -44.3 (flow)
     - -438.5
     - +5.7 (flow)
     - not kept
     - 0
     - 37,519
     - ``12_power_lp/record.rst``
   * - 12b
     - 38bf7e6
     - as 12a with setup repair at high effort and setup repair in the ECO stage
     - -44.9 (flow)
     - -651.1
     - +4.4 (flow)
     - not kept
     - 0
     - 37,874
     - ``12_power_lp/record.rst``
   * - 12c
     - 38bf7e6
     - 1.6 GHz RTL without gates at 1.5 GHz, shared settings, to GDS; power check on the workload (168.52 mW)
     - -30.7 (flow)
     - -978.0
     - +7.7 (flow)
     - not kept
     - 0
     - 37,331
     - ``12_power_lp/record.rst``
   * - 12d
     - 30cb0d6
     - 1.6 GHz RTL with the clock gates, settings of 12b, to GDS; whole sign-off FAIL on electrical (two scan-enable pins over the slew limit), 28 passed
     - +2.8 (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - 150 edges, 150 tracks over the adjusted capacity, 123 and 123 after repair, 0 edges without a free track
     - 0
     - 38,004
     - ``12_power_lp/record.rst``, ``13_release_lp/record.rst``
   * - 12e
     - 30cb0d6
     - ECO stage of 12d again with the router's power recovery by slack; no cell changed
     - +5.8 (flow)
     - 0
     - +5.0 (flow)
     - as 12d
     - 0
     - 38,004
     - ``12_power_lp/record.rst``
   * - 13
     - 33c8675
     - layout of release 1.4: 12d with the ECO stage's slew repair; whole sign-off with --record PASS (29), workload power and drop, own checks, stuck-at patterns, hand-off views and checks
     - +2.8 (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - as run 12d
     - 0
     - 38,004
     - ``13_release_lp/record.rst``
   * - 14a
     - working tree after 03c1cda
     - trial placement of the two-lane derivative, equal channel shares, outline 3,272 sites; trial global routing
     - -22.5 (placed), -114.2 (routes)
     - -22.5, -343.0
     - -4.8 at FF, before repair
     - 73 edges by 73 tracks
     - not run
     - 18,609
     - ``14_trial_2l/record.rst``
   * - 14b
     - 3c29065
     - scan outputs by their driver, channel shares from 14a
     - +31.5, +29.2
     - 0
     - -5.9 at FF, before repair
     - 6 edges by 6 tracks
     - not run
     - 18,493
     - ``14_trial_2l/record.rst``
   * - 14c
     - 3c29065 with the stack gaps closed
     - gaps between stacked macros closed to routing, taken back
     - +31.3, +28.8
     - 0
     - -5.7 at FF, before repair
     - 11 edges by 11 tracks
     - not run
     - 18,493
     - ``14_trial_2l/record.rst``
   * - 14d
     - 3c29065 with 14b's shares
     - channel shares from 14b's areas, taken back
     - +15.9, +13.0
     - 0
     - -5.5 at FF, before repair
     - 36 edges by 36 tracks
     - not run
     - 18,536
     - ``14_trial_2l/record.rst``
   * - 14e
     - 3c29065 with density 0.45
     - placement density 0.45, taken back
     - +22.4, +9.1
     - 0
     - -6.1 at FF, before repair
     - 27 edges by 27 tracks
     - not run
     - 18,557
     - ``14_trial_2l/record.rst``
   * - 14
     - f0e4c2c
     - 14b in the outline derived from its placement (3,250 sites); early sign-off PARTIAL, 5 passed
     - +32.5 (placed, every mode but shift), +23.2 (routes)
     - 0
     - -5.2 at FF, before repair
     - 2 edges by 2 tracks
     - not run
     - 18,494
     - ``14_trial_2l/record.rst``
   * - 14f
     - f14a8dd with retry-histogram fences
     - run 14 with each lane's retry histogram fenced in front of its banks, taken back
     - -31.3, -226.1
     - -31.5, -15287.7
     - -4.4 at FF, before repair
     - 10,407 edges
     - not run
     - 18,615
     - ``14_trial_2l/record.rst``
   * - 14g
     - f14a8dd with the short pair turned around
     - run 14 with the retry banks facing the east channel and the histograms and fail logs channel 1, taken back
     - +23.6, +13.8
     - 0
     - -5.3 at FF, before repair
     - 7 edges by 7 tracks
     - not run
     - 18,495
     - ``14_trial_2l/record.rst``
   * - 14h
     - c814b4b with chains turning at a macro pair
     - run 14 with each scan chain that spans a macro pair turning there, taken back
     - +30.2, +22.4
     - 0
     - -4.3 at FF, before repair
     - 2 edges by 2 tracks
     - not run
     - 18,541
     - ``14_trial_2l/record.rst``
   * - 15, first layout
     - d78ff76
     - run 14's placement through the clock tree, routing, ECO stage and GDS; whole sign-off FAIL (port buffer of tap_rst_n, clock slew at TT)
     - +40.3 (sign-off +46.2)
     - 0
     - +6.5 (sign-off)
     - 16 edges by 16 tracks, none after repair
     - 0
     - 19,038
     - ``15_release_2l/record.rst``
   * - 15, repaired
     - cf61730
     - port buffers held through placement repair, far macro clock pins buffered; sign-off slack, electrical, clocks and routing passed
     - +42.6 (sign-off +49.7)
     - 0
     - +6.9 (sign-off)
     - 6 edges, 1 after repair (1 in the ECO stage)
     - 0
     - 19,046
     - ``15_release_2l/record.rst``
   * - 15a
     - d78ff76 with 2.16 um stack gaps
     - first layout with the stacks' gaps doubled, to routing
     - not run to the end
     - 0
     - -
     - 15 edges by 15 tracks
     - not run
     - -
     - ``15_release_2l/record.rst``
   * - 15b
     - d78ff76 with the shared pins over the west channel
     - first layout with APB, TAP, clock, reset and test pins over the west channel, to routing
     - +41.9 (routes)
     - 0
     - +5.7
     - 0
     - not run
     - 18,911
     - ``15_release_2l/record.rst``
   * - 15c
     - d78ff76 with channel shares 0.24, 0.44, 0.32
     - first layout with channel 1 wider, to the final stage
     - -
     - 0
     - -
     - 13 edges, 3 after repair
     - 0
     - -
     - ``15_release_2l/record.rst``
   * - 15d
     - cf61730 with the shared pins over the west channel
     - 15b on the repaired flow
     - +33.9
     - 0
     - +5.0
     - 11 edges, none after repair
     - 0
     - -
     - ``15_release_2l/record.rst``
   * - 15e
     - cf61730 with 668 rows and 3.24 um gaps
     - core 16 rows taller, stacks centred in their bands
     - +48.9
     - 0
     - +7.2
     - 0 (clock-tree and ECO stages)
     - 0
     - 18,943
     - ``15_release_2l/record.rst``
   * - 15f
     - 15e with 3,150 sites
     - 15e 5.4 um narrower, for utilization
     - +44.9
     - 0
     - +8.4
     - 29 edges at the tree, 20 at the ECO stage
     - 0
     - -
     - ``15_release_2l/record.rst``
   * - 15g
     - cf61730 with 664 rows and 2.70 um gaps
     - core 12 rows taller, stacks centred
     - +61.4
     - 0
     - +6.6
     - 21 edges at the tree, 18 at the ECO stage
     - 0
     - -
     - ``15_release_2l/record.rst``
   * - 15h
     - 15e with 3,230 sites
     - 15e 1.1 um narrower
     - +43.6
     - 0
     - +5.4
     - 2 edges at the tree, 4 at the ECO stage
     - 0
     - -
     - ``15_release_2l/record.rst``
   * - 15i
     - cf61730 with 664 rows and 3.24 um gaps
     - core 12 rows taller, stacks centred, 2.4 um between the bands
     - +39.0
     - 0
     - +6.6
     - 86 edges at the tree, 115 at the ECO stage
     - 0
     - -
     - ``15_release_2l/record.rst``
   * - 15
     - 7c3e072
     - release 1.5: core 8 rows taller, stacks 0.27 um from the core's edges, 3.24 um gaps; sign-off PASS with --release at 868fbce
     - +34.6 (sign-off +32.7)
     - 0
     - +6.2 (sign-off +7.0 at FF)
     - 0 (clock-tree and ECO stages)
     - 0
     - 18,976
     - ``15_release_2l/record.rst``
   * - 16a
     - 02c6d12
     - release 1.1 with new RTL and grid, pins from the floorplan; sign-off FAIL on electrical (tap_rst_n port buffer)
     - +17.6
     - 0
     - +7.0
     - -
     - 0
     - 37,253
     - ``16_mends/record.rst``
   * - 16b
     - bd35137
     - 16a with the ECO stage's port buffer; sign-off PASS (28 checks), superseded by the released pins
     - +17.6 (sign-off +25.5)
     - 0
     - +7.0 (sign-off +5.2)
     - -
     - 0
     - 37,254
     - ``16_mends/record.rst``
   * - 16c
     - 02c6d12
     - release 1.2 as the functional ECO on 16a
     - -67.9
     - -358.1
     - +7.0
     - -
     - 0
     - 37,640
     - ``16_mends/record.rst``
   * - 16d
     - 27b94b9
     - release 1.2 from its own synthesis, shared settings
     - -41.2
     - -188.0
     - +6.9
     - -
     - 0
     - 37,235
     - ``16_mends/record.rst``
   * - 16e
     - 68dde52
     - 16d with high-effort setup repair and the ECO stage's setup repair
     - -6.7
     - -30.8
     - +5.1
     - -
     - 0
     - 37,607
     - ``16_mends/record.rst``
   * - 16f
     - a72dfc1
     - 16e with compare counts clocked one buffer later in the ECO stage
     - +14.1
     - 0
     - +5.1
     - 12,792 edges with free tracks
     - 0
     - 37,610
     - ``16_mends/record.rst``
   * - 16g
     - 02c6d12
     - release 1.4 with new RTL and grid
     - -50.5
     - -365.6
     - +5.4
     - -
     - 0
     - 38,163
     - ``16_mends/record.rst``
   * - 16h
     - 632ac3b
     - release 1.4 with pins placed before the first placement and chains ending on core_clk flops
     - +26.9
     - 0
     - +6.3
     - -
     - 0
     - 37,799
     - ``16_mends/record.rst``
   * - 16i
     - 4110e47
     - release 1.1 with the released pins, then the ECO stage's setup repair; sign-off FAIL on parasitics (two ECO port buffers unrouted) and scan-enable slew
     - -3.1, then +8.1
     - -3.1, then 0
     - +6.6
     - -
     - 0
     - 37,027
     - ``16_mends/record.rst``
   * - 16j
     - 166dd5f
     - 16i with port buffers held at placement and the scan enable opened to slew repair
     - +14.1
     - 0
     - +5.6 (ECO stage)
     - -
     - 0
     - 37,021
     - ``16_mends/record.rst``
   * - 16k
     - 4110e47
     - release 1.2 with the released pins
     - -6.9
     - -10.7
     - +5.9
     - -
     - 0
     - 37,483
     - ``16_mends/record.rst``
   * - 16l
     - f9cf878
     - 16k with the SRAM read registers clocked later and surplus hold buffers taken out in the ECO stage
     - +5.7
     - 0
     - +5.7
     - -
     - 0
     - 37,483
     - ``16_mends/record.rst``
   * - 16m
     - 02c6d12
     - release 1.5 with new RTL and grid; sign-off PASS (28 checks)
     - +51.4 (sign-off +54.4)
     - 0
     - +5.4 at the ECO stage (sign-off +3.2)
     - 13 edges at the tree, 0 at the ECO stage
     - 0
     - 18,967
     - ``16_mends/record.rst``
   * - 16n
     - 16m with the 2048x39 pair 16 rows up
     - trial, not in the release layout
     - +48.3
     - 0
     - +9.5
     - 0 at the tree and the ECO stage
     - 0
     - -
     - ``16_mends/record.rst``
   * - 16
     - 02c6d12
     - release 1.3 with new RTL and grid
     - +6.7
     - 0
     - +5.6
     - -
     - 0
     - 37,761
     - ``16_mends/record.rst``
   * - 17a
     - e7f3a4d
     - release 1.1 with the TAP mend; sign-off PASS (28 checks)
     - +15.1 (sign-off +19.5)
     - 0
     - +7.4 (sign-off +7.0)
     - -
     - 0
     - 36,927
     - ``17_status_capture/record.rst``
   * - 17b
     - 02f7645
     - release 1.2 with the TAP mend, first placement without pins
     - -23.5
     - -212.0
     - +5.9
     - -
     - 0
     - 37,415
     - ``17_status_capture/record.rst``
   * - 17c
     - e7f3a4d
     - 17b with pins placed before the first placement; sign-off PASS (29 checks)
     - +33.4 (sign-off +39.1)
     - 0
     - +5.8 (sign-off +5.7)
     - -
     - 0
     - 37,447
     - ``17_status_capture/record.rst``
   * - 17d
     - 02f7645
     - release 1.3 with the TAP mend and scan-enable slew repair
     - -0.6
     - -0.6
     - +6.8
     - -
     - 0
     - 37,891
     - ``17_status_capture/record.rst``
   * - 17e
     - 8f33d35
     - 17d with a late-launching port register moved nearer the mean; sign-off FAIL on slew at 9 pins (stopped)
     - +4.8
     - 0
     - +6.8
     - -
     - 0
     - 37,892
     - ``17_status_capture/record.rst``
   * - 17f
     - e7f3a4d
     - release 1.4 with the TAP mend; sign-off PASS (29 checks)
     - +23.8 (sign-off +27.3)
     - 0
     - +5.7 (sign-off +6.4)
     - -
     - 0
     - 38,099
     - ``17_status_capture/record.rst``
   * - 17g
     - e7f3a4d
     - release 1.5 with the TAP mend; sign-off PASS (28 checks)
     - +30.8 (sign-off +34.2)
     - 0
     - +5.0 (sign-off +5.4)
     - 15 edges at the tree, 0 at the ECO stage
     - 0
     - 19,087
     - ``17_status_capture/record.rst``
   * - 17h
     - e7f3a4d
     - 17e with the buffer of a detoured scan-enable net resized in the ECO stage; sign-off PASS (29 checks) with MBIST and with the workload as its load
     - +4.8 (sign-off +6.4)
     - 0
     - +6.8 (sign-off +6.4)
     - -
     - 0
     - 37,892
     - ``17_status_capture/record.rst``
   * - 18
     - c13556c
     - release run, make signoff --release from a clean clone: every release SIGNOFF PASS, own checks, patterns and hand-off passed, manifest equal
     - sign-off +19.5 to +39.1
     - 0
     - sign-off +5.4 to +7.0
     - 0 at the two-lane ECO stage
     - 0
     - as run 17
     - ``18_release/record.rst``
