Irtysh-SLB runs
===============

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, the specification's uncertainties and the
scan flops in, at 888.889 ps. A dash means the stage was not reached or the
figure was not measured in that run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - R01
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slb_port 21,363 cells, 2,830 um2; slb_top 62,214 cells
     - r01_first_synthesis
   * - R02
     - slb_port
     - detailed placement
     - -98.0
     - -4,575
     - 
     - 
     - 
     - 20,905 cells, 3,244 um2, 59.7% of rows
     - r02_port_placement
   * - R03
     - slb_top
     - global placement
     - -1,219
     - -3,225,531
     - 
     - 
     - 
     - die 340.16 x 221.94 um, 52.2% of rows at floorplan
     - r03_top_global_placement
   * - R04
     - slb_top
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - r04_bench_review_frames
   * - R05
     - slb_top
     - RTL coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - r05_coverage_mutants
   * - R06
     - slb_port
     - detailed placement
     - -35.7
     - -174
     - 
     - 
     - 
     - 20,940 cells, 3,250 um2, 59.9% of rows
     - r06_port_placement_flush_register
   * - R07
     - both
     - detailed placement with setup repair
     - -35.7 / -519.6
     - -174 / -1,924,000
     - 
     - 
     - 
     - slb_port 20,940 cells; slb_top 80,369 cells, 10,836 um2, 64.0% of rows
     - r07_top_placement
   * - R08
     - slb_port
     - detailed placement with setup repair
     - +0.8
     - 0
     - 
     - 
     - 
     - 23,427 cells and 1,007 taps, 3,692 um2, 59.7% of rows
     - r08_port_depth8_and_ci
   * - R09
     - both
     - RTL bench, coverage, mutants, CI
     - 
     - 
     - 
     - 
     - 
     - 
     - r09_final_rtl_ci
   * - R10
     - slb_top
     - detailed placement with setup repair
     - -225.5
     - -481,990
     - 
     - 
     - 
     - 88,400 cells and 7,800 taps, 12,405 um2, 59.2% of rows
     - r10_top_placement_final_rtl
   * - R11
     - slb_port
     - GDS and sign-off run
     - +12.5
     - 0
     - +7.5 (FF)
     - 
     - 0
     - 24,049 placed cells, 3,746 um2, 61.1%
     - r11_port_routed_signoff
   * - R12
     - slb_top
     - clock trunk and trees, setup and hold repair
     - -349.2
     - -669,682
     - -1.1 (FF)
     - 
     - 
     - 88,174 placed cells before the tree, 17,693 hold buffers after it
     - r12_top_trunk_and_trees
   * - R13
     - slb_top
     - global route, stopped with overflow
     - 
     - 
     - 
     - overflow after 9 of 10 extra iterations
     - 
     - 106,326 cells, 65.9% of rows after the tree
     - r13_top_global_route_congestion
   * - R14
     - slb_top
     - detailed placement with setup repair, reworked RTL
     - -26.8
     - -1,285
     - 
     - 
     - 
     - 97,505 cells and 8,106 taps, 14,012 um2, 57.8% of rows
     - r14_top_rtl_timing
   * - R15
     - slb_port
     - GDS and sign-off run, slew margin at global route
     - +9.7
     - 0
     - +7.2 (FF)
     - 
     - 0
     - 24,044 placed cells, 3,746 um2, 61.0%
     - r15_port_slew_margin
   * - R16
     - slb_port
     - GDS and sign-off run with --record, fanout limit at global route
     - +19.8
     - 0
     - +7.3 (FF)
     - 
     - 0
     - 24,393 placed cells, 3,772 um2, 61.5%; SIGNOFF PASS
     - r16_port_fanout_signoff
   * - R17
     - slb_top
     - clock trees with region balance and hold repair; global route stopped with overflow
     - -38.3 placed, -210.1 after the tree
     - -266 placed, -41,676 after the tree
     - -94.7 after 16,756 hold buffers
     - overflow after 9 of 10 extra iterations
     - 
     - 97,015 placed cells, 57.1% of rows; 114,430 and 62.8% after the tree
     - r17_top_region_balance
   * - R18
     - slb_top
     - clock stage by region, band 36 um taller, global route
     - -15.7 placed, -55.2 after the tree
     - -150 placed, -1,136 after the tree
     - +2.0 after 7,584 delay cells
     - 3 after 15 iterations (scratch run of the tree)
     - 
     - 93,419 placed cells, 37.4% of rows; 101,613 and 40.0% after the tree
     - r18_top_tree_and_band
   * - R19
     - slb_top
     - global route with repair against its own parasitics and a second full route; detailed route stopped at 100 violations
     - -1,089.1 ahead of repair, -200.7 after repair, -718.9 after the second route
     - -785,307 after the second route
     - +10.0 after 1,582 delay cells, -94.6 after the second route (FF)
     - 0 after both routes
     - 48,343 after the detailed route's first pass, 100 after its tenth (stopped)
     - 105,918 cells after repair
     - r19_top_route_repair
   * - R20
     - slb_top
     - detailed route of R19's global route (R18's floorplan) to the end, final, GDS, first sign-off run
     - -878.6 routed (flat, SPEF)
     - -1,217,047 routed (flat)
     - -24.0 at SS, -77.2 at FF routed (flat)
     - 
     - 94 left by the router after 18 passes, 71 of them on M5 at the north edge
     - 105,927 cells, 41.8% of rows
     - r20_top_routed_signoff
   * - R21
     - slb_top
     - crossbar write buffer head as a register; synthesis, placement and tree on the corridor floorplan
     - 0.00 placed, -324.1 at a global route of the placement, -16.0 after the tree
     - -218,331 at a global route of the placement, -476 after the tree
     - -13.7 after 126 delay cells (placement parasitics)
     - 0 at a global route of the placement
     - 
     - 88,917 cells at synthesis
     - r21_top_head_register
   * - R22
     - slb_port, slb_top
     - banks' read data register; both levels rebuilt from a clean build; partition signed off again; top placed, tree built; a shorter band tried and rejected
     - 0.00 placed, -197.8 at a global route of the placement, -218.5 after the tree (shorter band: -1,129.3)
     - -47,445 at a global route of the placement, -34,211 after the tree
     - +40.3 at a global route of the placement, -7.24 after the tree
     - 0 at a global route of the placement (shorter band: 5)
     - 
     - 91,495 cells at synthesis, 101,299 after the tree
     - r22_top_read_register
   * - R23
     - slb_port, slb_top
     - egress ring; both levels rebuilt from a clean build; top through the global route stage (no detailed route)
     - 0.00 placed, -262.7 at a global route of the placement, -13.6 after the tree, -206.6 at the second global route
     - -378 after the tree, -252,742 at the second global route
     - +3.80 after the tree, -32.4 at the second global route
     - 0 at both global routes
     - 
     - 90,720 cells at synthesis, 101,047 after the tree, 106,364 after the global route stage
     - r23_top_egress_ring
   * - R24
     - slb_top
     - lane copies of two selects, RTL freeze; top through the global route stage with layers by resistance, no fanout limit and a repair on the second route; detailed route, GDS and a sign-off subset
     - 0.00 placed, -5.2 after the tree, -42.8 at the first route, -27.2 at the second, met at the end of the stage, -73.0 routed at sign-off
     - -10.3 after the tree, -1,076 at the second route, 0 at the end of the stage, -6,041 routed
     - +1.05 after the tree, +8.0 at the end of the stage, -12.7 at FF routed
     - 0 at every route
     - 71 router violations, 70 at the north edge; one LVS short
     - 90,951 cells at synthesis, 101,475 after the tree, 102,610 after the global route stage
     - r24_top_resistance_aware_route
   * - R25
     - slb_top
     - grid halo at the partitions, pins two tracks apart, rx_ready buffers kept, pilot route and repair on its extraction; top rebuilt from its floorplan, routed, GDS, a whole sign-off run (23 checks pass; setup -60.0 with the partition views short) and the own scripts (flat setup -110.9)
     - 0.00 placed, -48.6 at the first route, met at the end of the stage, -84.4 at the pilot route, met after the repair on it
     - -3,011 at the first route, 0 at the end of the stage, -8,366 at the pilot route, 0 after the repair
     - +5.9 at the end of the stage, +10.0 after the repair on the pilot route
     - 0 at every route
     - 0 router violations; LVS passes
     - 102,821 cells after the global route stage
     - r25_top_grid_halo_pilot_route
   * - R26
     - slb_top
     - partition views written with their extracted wires (flat timing had found them about 116 ps short); ECO on R25's routed top crashed in its detailed route; top rebuilt from its floorplan on the corrected views, routed, GDS, sign-off subsets and own scripts; ECO on it with a whole detailed route (0 violations)
     - -37.3 at the first route, met at the end of the stage, -51.6 at the pilot route, met after the repair; -61.6 routed at sign-off and flat; -10.5 after the ECO
     - -1,986 at the first route, -6,810 at the pilot route, -2,157 routed at sign-off, -151 after the ECO
     - +9.7 at the end of the stage, +10.0 after the repair on the pilot route; -9.9 routed at FF on one scan-in pin; met at every corner after the ECO
     - 0 at every route
     - 0 router violations; LVS passes
     - 40.16% of the top's rows routed
     - r26_top_wired_views
   * - R27
     - both
     - partition whole sign-off run under the corrected limits (SIGNOFF PASS); top redesigned around a centre column, placed, clock stage, global route stage started
     - -168.7 placed with the north strip open, -95.5 placed with it blocked, -97.8 after the tree
     - -64,137 and -4,623 placed, -73,304 after the tree
     - 6,823 hold buffers at the tree
     - 70,476 at a three-round route of the first placement, 6,091 of the second, 107 after thirty rounds (WNS -2,377.9 on that route)
     - -
     - 386.64 x 228.69 um, 1.69:1, 88,420 um2; 52.0% of the rows at the floorplan
     - r27_top_centre_column
   * - R28
     - both
     - four function mends; partition routed with a whole sign-off run (SIGNOFF OPEN on line_rate); top on the band floorplan again, placed and its clock tree built (the stage's repair not finished)
     - partition +16.1 routed; top -22.5 placed, -212.9 after the tree before the stage's repair
     - partition 0; top -2,941 placed, -54,368 after the tree
     - partition +7.3 at FF
     - -
     - partition 0 router violations, DRC and LVS pass
     - partition 6,418.4 um2 die; top 340.16 x 310.50 um, 1.10:1, 37.2% of the rows at the floorplan; 23,120 and 111,596 cells at synthesis
     - r28_function_mends
   * - R29
     - both
     - backup take for the crossbar's allocation tried (four-port one-beat rx_ready met, partition's whole sign-off run passed with it), withdrawn after it let a free cell cache overflow; top placed, clock stage, first global route
     - partition +16.1 routed; top -3.22 placed, -157.5 after the tree, -72.16 at the end of the clock stage, -98.33 at the first global route
     - partition 0; top -17 placed, -69,928 at the clock stage, -74,200 at the first route
     - partition +7.3 at FF; top -27.59 at the clock stage
     - -
     - partition 0 router violations, DRC and LVS pass
     - top 340.16 x 309.69 um, 36.9% of the rows at the floorplan; 109,073 cells at synthesis (110,571 with the backup take)
     - r29_backup_take
   * - R30
     - both
     - drain's head fetch (a second read a cycle) mends the four-port egress gaps behind a full buffer; one-beat rx_ready figure measured against eg_ready; top placed and through its clock stage twice, the second with the frame banks clocked with their flops; partition's sign-off run at the new bench
     - partition +16.1 routed; top -5.37 placed, -185.8 after the tree, -106.76 at the end of the clock stage, -86.64 with the frame banks' lead removed
     - partition 0; top -18 placed, -93,036 and -69,429 at the clock stage
     - partition +7.3 at FF; top +2.99 at the clock stage (6,260 and 4,619 hold buffers)
     - -
     - partition 0 router violations, DRC and LVS pass
     - top 340.16 x 319.68 um, 38.1% of the rows at the floorplan; 120,668 cells at synthesis
     - r30_drain_fetch
   * - R31
     - both
     - equal frames from one to four ports in the bench; the walk's stays, handed round between ports, mend two and three ports at 48 to 216-byte flushed snippets, one port bounded by the list; R30's clock stage through its first global route; top at the new RTL placed, through its clock stage and its first global route
     - partition +16.1 routed; top -94.85 at R30's first global route (repair stopped); -16.97 placed, -266.9 after the tree, -99.66 after the clock stage's setup repair, -95.88 at its end and -101.99 at the first global route at the new RTL
     - partition 0; top -75,574 at R30's first route; -306 placed, -94,901 after the clock stage's setup repair, -85,246 at its end, -110,200 at the first global route
     - partition +7.3 at FF; top -22.44 at R30's first route; +5.07 at the new RTL's clock stage, -31.74 at its first global route
     - top 0 at the first global route of R30's and of the new RTL
     - partition 0 router violations, DRC and LVS pass
     - top 340.16 x 318.60 um, 37.9% of the rows at the floorplan; 117,929 cells at synthesis
     - r31_drain_stays
   * - R32
     - both
     - both levels rebuilt from the committed files on a new machine; the top routed at the mended RTL with setup repaired only at the clock stage (pilot route and ECO out of the build); equal-frame phases with 40 and 72-byte snippets in the bench; top sign-off run
     - partition +16.1 routed (unchanged); top -95.88 at the clock stage, -105.54 at the global route stage, -131.6 routed at sign-off (4,584 of 43,534 endpoints)
     - partition 0; top -85,247 at the clock stage, -116,351 at the global route stage, -160,200 routed at sign-off
     - partition +7.3 at FF; top +1.43 at the global route stage, met at every corner at sign-off
     - top 0 at both global routes
     - partition 0 router violations, DRC and LVS pass; top 0 router violations, LVS pass, slew missed on 57 pins at SS
     - top 340.16 x 318.60 um, 37.9% of the rows at the floorplan; 117,929 cells at synthesis
     - r32_top_routed_mends
