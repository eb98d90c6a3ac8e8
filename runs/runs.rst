====
Runs
====

Every flow run that reached a stage is listed here, newest last. Slack is at the
SS corner with 5% derates and 35 ps setup uncertainty. Until clock trees exist the
clocks are ideal, so hold figures before routing say little.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area
   * - trial-1
     - before d4f8881
     - rce_bank
     - placement
     - +0.027
     - 0
     - n/a
     - GPL 0.10
     - not routed
     - 9,736 synthesized
     - not recorded
   * - trial-2
     - d4f8881
     - rce_bank
     - placement
     - +0.028
     - 0
     - +0.009 (ideal clocks)
     - GPL 0.10
     - not routed
     - 9,736 synthesized, 10,377 placed
     - core 14,391 um2, 53.7% placed
   * - trial-2
     - d4f8881
     - rce_top
     - placement
     - +0.009
     - 0
     - +0.012 (ideal clocks)
     - GPL 0.10
     - not routed
     - 30,538 synthesized, 30,551 placed
     - die 254.7 x 321.3 um
   * - route-1 B1
     - 2313c6e
     - rce_bank
     - clock tree (failed)
     - -0.091
     - -2.97
     - -0.126 SS / -0.162 FF
     - n/a
     - not routed
     - 2,733 um2 cells
     - 59.0%
   * - route-1 B2
     - 2313c6e
     - rce_bank
     - clock tree
     - -0.059
     - -1.31
     - -0.126 SS / -0.091 FF
     - n/a
     - not routed
     - 2,449 um2 cells
     - 57.0%
   * - route-1 B3
     - 2313c6e
     - rce_bank
     - global route
     - -0.062
     - -0.145
     - -0.128 SS / -0.094 FF
     - 0
     - not routed
     - 2,462 um2 cells
     - 57.1%
   * - route-1 B4
     - 2313c6e
     - rce_bank
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 4,664 -> 0 in 4 passes
     - 15,631 cells
     - 57.1%
   * - route-1 B5
     - 2313c6e
     - rce_bank
     - final, extracted
     - -0.030
     - -0.060
     - -0.164 SS / -0.110 FF
     - 0
     - 0 (router's checker)
     - 15,631 cells, 4,377 hold buffers
     - 57.1%
   * - route-1 T0
     - 2313c6e
     - rce_top
     - global route of the placed top
     - n/a
     - n/a
     - n/a
     - 0 after 12 extra iterations
     - not routed
     - 30,551 cells
     - die 254.7 x 321.3 um
   * - route-1 T1
     - 2313c6e
     - rce_top
     - placement, north pins in the channel, global route
     - -0.031
     - -0.887
     - +0.014 (ideal clocks)
     - 0, no extra iterations
     - not routed
     - 5,420 um2 own cells
     - 84.8% with banks
   * - route-1 T2
     - 2313c6e
     - rce_top
     - clock tree (failed, RSZ-0060)
     - -0.373
     - n/a
     - -0.090 left
     - n/a
     - not routed
     - 5,813 um2 own cells
     - 85.2% with banks
   * - route-2 S1
     - 17bd116
     - rce_bank
     - placement
     - +0.028
     - 0
     - +0.010 (ideal clocks)
     - GPL
     - not routed
     - 9,526 synthesized
     - 54% placed
   * - route-2 C5
     - 17bd116
     - rce_bank
     - clock tree, skew trim
     - +0.011
     - 0
     - +0.020 SS / +0.010 FF
     - n/a
     - not routed
     - 2,316 um2 cells, 2,734 hold buffers
     - 56.1%
   * - route-2 G1
     - 17bd116
     - rce_bank
     - global route
     - 0.000
     - 0
     - +0.015 SS / +0.010 FF
     - 0
     - not routed
     - 2,339 um2 cells
     - 56.3%
   * - route-2 R1
     - 17bd116
     - rce_bank
     - detailed route (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - 4,748 -> 9, stopped at 66 min
     - n/a
     - n/a
   * - route-3 C
     - a82bccf
     - rce_bank
     - clock tree, skew trim, repair
     - +0.010
     - 0
     - +0.011 SS / +0.010 FF
     - n/a
     - not routed
     - 2,318 um2 cells, 2,763 hold buffers
     - 56.1%
   * - route-3 G
     - a82bccf
     - rce_bank
     - global route
     - -0.002
     - -0.003
     - +0.011 SS / +0.010 FF
     - 0
     - not routed
     - 2,341 um2 cells, 260 more hold buffers
     - 56.3%
   * - route-3 F
     - be1720b
     - rce_bank
     - routed, extracted, final
     - +0.007 SS, +0.097 FF
     - 0
     - +0.019 SS / +0.002 FF
     - 0
     - 0 router markers, 4 iterations (4,529 -> 634 -> 536 -> 22 -> 0)
     - 2,341 um2 cells
     - 56.3%
   * - T3 to T5
     - 2a6046a to 6e9e949
     - rce_top
     - clock tree trials on the bank's clock-tree views
     - -0.501 to -0.065
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - route-3 TC
     - 15a826b
     - rce_top
     - clock tree and repair
     - +0.024 (TNS -2.434 with gating checks)
     - -2.434
     - +0.010 SS / +0.002 FF
     - n/a
     - not routed
     - 6,368 um2 own cells, 8,079 hold buffers
     - 85.9% with banks
   * - route-3 TG1
     - 15a826b
     - rce_top
     - global route, stopped in repair
     - +0.029 before repair
     - -90.082 before repair
     - -0.493 SS before repair
     - 0 after 33 extra iterations
     - not routed
     - DPL-0036 on 6 long-wire buffers over banks
     - n/a
   * - route-3 TG2
     - 4bd3cdb
     - rce_top
     - global route with a wider legalizer reach, stopped in its incremental reroute
     - -0.591 after setup repair
     - -7.634 (ending paths)
     - n/a
     - 0 after 33 extra iterations
     - not routed
     - n/a
     - n/a
   * - T6
     - acd7853 with 0a0b21f
     - rce_top
     - clock tree and repair (4 threads, trial build)
     - +0.020
     - 0
     - +0.007 SS / +0.003 FF
     - n/a
     - not routed
     - 6,264 um2 own cells, 4,488 hold buffers
     - 85.8% with banks
   * - T6 G
     - f03b587 (trial build)
     - rce_top
     - global route and repair
     - +0.012 (+0.004 after setup repair, -0.001 before)
     - -0.230
     - -0.009 SS / -0.021 FF (-0.038 before repair)
     - 0 after 14 extra iterations
     - not routed
     - 6,381 um2 own cells, 13 slew violations
     - 85.9% with banks
   * - ir-grid-1
     - working tree of 2a6046a (trial build)
     - rce_top
     - grid-only IR on the placed top, 1.6 um M8 and M9 pairs every 25 um
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.80% VDD, 2.86% VSS drop (fails 2.0%)
     - n/a
     - n/a
   * - ir-grid-2
     - e0bd58d grid on trial T5 of 6e9e949
     - rce_top
     - grid-only IR, 2.0 um M8 and 3.2 um M9 pairs every 12.5 um
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.70% VDD, 1.44% VSS drop (passes 2.0%)
     - n/a
     - n/a
   * - route-4
     - ee7f4cc
     - rce_top
     - detailed route (make, 8 threads, route-3 bank)
     - -0.038 extracted (-0.002 at global route)
     - -1.892
     - -0.003 SS / -0.014 FF
     - 0 after 13 extra iterations
     - 0 router violations after 22 iterations
     - 6,500 um2 own cells, 4,951 hold buffers at the tree, 72 slew violations
     - 86.1% with banks
   * - route-4 E0
     - working tree of d2359c7
     - rce_top
     - post-route repair, stopped at RSZ-0089 in setup repair (no wire RC set)
     - -0.038 (extracted)
     - -1.892
     - -0.003 SS / -0.014 FF
     - n/a
     - not rerouted
     - 13 slew buffers before the stop
     - n/a
   * - bank IR trial
     - ee7f4cc with the PLRU macro grid (trial build, 6 threads)
     - rce_bank
     - grid to GDS; sign-off ir, drc, lvs, routing, timing and electrical
     - +0.038 (sign-off)
     - 0
     - +0.018 SS / +0.005 FF (sign-off)
     - 0
     - 0 router violations; electrical fails, 2 pins at 322 ps against 320 ps
     - 2,339 um2 cells, IR 0.308% / 0.322%
     - 56.28%
   * - route-4 E
     - d2359c7 post-route stage on route-4
     - rce_top
     - post-route repair; reroute stopped at half its first pass
     - +0.010 (estimate before the reroute)
     - 0 (estimate)
     - +0.004 (estimate)
     - n/a
     - not rerouted
     - 13 slew buffers, 303 hold buffers, 47 resized
     - n/a
   * - trial R
     - route-4 database (ee7f4cc), trial build, 4 threads
     - rce_top
     - fill, GDS, views and whole sign-off, without the post-route stage
     - -0.038
     - -1.892
     - -0.003 SS / -0.014 FF
     - n/a
     - sign-off DRC and routing pass
     - 72 slew, 140 clock slew violations
     - 86.1% with banks
   * - bank route-4
     - d2359c7 grid and post-route stage, route-3 RTL, trial build, 6 threads
     - rce_bank
     - grid to GDS, whole sign-off: SIGNOFF PASS
     - +0.038
     - 0
     - +0.020 SS / +0.003 FF
     - 0
     - 0 router violations; sign-off DRC passes
     - 2,339 um2 cells, IR 0.308% / 0.322%
     - 56.28%
   * - eco trial on route-4, first
     - post-route stage of 5ecc470 before the clock split, route-4's routed top, scratch build, 4 threads
     - rce_top
     - post-route repair and the router's first pass; stopped at 60% of it for the trial below
     - -0.039 before
     - -1.892 before
     - -0.014 FF before
     - n/a
     - 1,195 at 30% of the first pass (route-4's first route: 3,445)
     - 360 changed cells, 805 nets torn up
     - n/a
   * - eco trial on route-4
     - 5ecc470 post-route stage on route-4's routed top, scratch build, 6 threads
     - rce_top
     - post-route repair and the router's first pass over changed nets; stopped in its second pass
     - -0.039 before
     - -1.892 before
     - -0.014 FF before
     - n/a
     - 4,645 after the first pass (route-4: 14,796)
     - 780 changed cells, 1,592 nets torn up, 36 clock buffers
     - n/a
   * - bank power draws
     - bank route-4 database, bench models of e55a9ba and 9e9ec2a
     - rce_bank
     - ``signoff run --only power`` with each SRAM model changed alone and both as before
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24.63 / 24.67 / 19.465 mW at peak
     - n/a
   * - bank sign-off
     - 986ca16, the project's build (bank route-4 layout, same netlist)
     - rce_bank
     - whole sign-off with --record: SIGNOFF PASS, 27 checks
     - +0.038
     - 0
     - +0.020 SS / +0.003 FF
     - 0
     - sign-off DRC passes
     - IR 0.308% / 0.322%, 19.47 mW
     - 56.28%
   * - route-5
     - RTL of 05e82b7, flow of a4137f0, make, 8 threads on the bank above; TOP_ECO=skip
     - rce_top
     - synthesis to GDS and views; whole sign-off with --record: SIGNOFF FAIL, 22 pass; again at 7145ef4 with the pending list brought up to date: SIGNOFF OPEN, 24 pass
     - -0.087
     - -3.259
     - +0.001 SS / -0.005 FF
     - 0 after 19 extra iterations
     - 2 router violations after 57 iterations (one M6 short)
     - 6,745 hold buffers at the tree; 10 slew, 198 clock slew violations
     - 85.9% with banks
   * - route-5 E
     - a4137f0 post-route stage on route-5's routed top, scratch build, 6 threads
     - rce_top
     - post-route repair; stopped at 10% of the router's first pass
     - -0.088 before
     - -3.304 before
     - -0.005 FF before, +0.004 estimated after
     - n/a
     - not finished
     - 71 clock buffers on 28 nets, 357 hold buffers, 75 resized; 1,011 nets torn up
     - n/a
   * - short trial
     - route-5's routed top, only net13623 torn up, scratch build, 5 threads
     - rce_top
     - detailed route of the one net; stopped at 10% of its first pass (0 violations there), no result
     - n/a
     - n/a
     - n/a
     - n/a
     - not known
     - 1 net
     - n/a
   * - route-5 E2 (first try)
     - 693ae39, make, 8 threads, on route-5's routed top
     - rce_top
     - post-route stage with unchanged wires kept; stopped by the router in its first pass (DRT-1231, no access point on an unchanged scan-enable pin)
     - -0.088 before
     - -3.304 before
     - -0.005 FF before
     - n/a
     - not finished
     - 71 clock buffers, 357 hold buffers, 75 resized
     - n/a
   * - route-5 E2
     - 6d44a01, make, 8 threads, on route-5's routed top; sign-off at eb09d17
     - rce_top
     - post-route stage with every signal net routed again, fill, GDS, views; whole sign-off with --record: 22 pass, routing and LVS failing only on their stale pending rows; again at ced468f: SIGNOFF OPEN, 25 pass
     - -0.045
     - -3.117
     - -0.003 SS / -0.008 FF
     - n/a
     - 0 after 25 iterations (1 h 42 min)
     - 71 clock buffers, 313 hold buffers, 97 resized, 93 buffers on long nets; 12 slew, 7 clock slew violations
     - 86.0% with banks
   * - queue-gate trials
     - RTL of the queue gates (two versions) on 6d44a01's flow, scratch builds, 4 threads
     - rce_top
     - synthesis to clock tree, power check's method at the tree stage
     - -0.059 (first version, on new gate enables), -0.029 (second)
     - -0.150, -0.687
     - +0.003 FF
     - n/a
     - not routed
     - 166 clock gates (145 before); quarter load 42.1% and 42.7% (estimates)
     - n/a
   * - tree trials
     - flow/cts.tcl of the next commit on route-5's placed top, scratch, 4 threads; bank tree and global route byte for byte unchanged
     - rce_top
     - clock tree only, five variants
     - met
     - 0
     - +0.005 SS / +0.004 FF
     - n/a
     - not routed
     - trunk under the root gate 0.928 mW (1.348 before), 74 delay buffers (114), 5,976 hold buffers (6,745)
     - n/a
   * - route-6 trial
     - RTL, tree, bank views with wires and transition limit of the next commit, scratch, 4 threads
     - rce_top
     - synthesis to global route; the global-route repair stopped once at RSZ-0074 (fixed by routing the repaired nets again), then stopped by hand in setup repair
     - -0.054 before repair (first path group)
     - -40.6 before repair
     - -0.666 SS before repair
     - 0
     - not routed
     - quarter load 40.3%, idle 9.5% at the tree stage (estimates); 44 clock buffers over 100 um from a sink
     - n/a
   * - route-6 trial B
     - route-6 trial with clock buffers moved to the centre of their loads before legalizing (not kept)
     - rce_top
     - clock tree and global route, stopped before repair
     - -0.056 before repair (first path group)
     - -56.9 before repair
     - -0.923 SS before repair
     - 0 after 42 extra iterations
     - not routed
     - 126 buffers moved, 35 over 100 um from a sink
     - n/a
   * - bank at the freeze
     - f6d98be's flow, make, 6 threads (and again for the scripts of ea69bd8 and 1c20589)
     - rce_bank
     - synthesis, clock tree, global route, views; the same netlist and the same clock-tree and global-route databases byte for byte, so routing and the final database stand
     - +0.001 at global route (first path group)
     - 0
     - +0.011 SS / +0.010 FF at global route
     - 0
     - unchanged (route-4)
     - register latency 376.2 ps SS, 272.8 TT, 214.4 FF in the views
     - 56.28% (route-4)
   * - route-6 A
     - ea69bd8, make, 8 threads
     - rce_top
     - synthesis to global route; global route ended with 4 gcells one track over after 50 extra iterations (GRT-0116)
     - +0.056 at the tree (first path group)
     - 0 at the tree
     - +0.010 SS / +0.004 FF at the tree
     - 4 (M2 1, M6 3)
     - not routed
     - channels: 0 cells south, 249 north (2,480 on route-5); 6 clock drivers over 100 um from a load; 2,948 hold buffers at the tree; quarter load 40.1%, idle 10.0% at the tree (estimates)
     - 85.6% with banks
   * - route-6
     - 1c20589 for global and detailed route, make, 8 threads; post-route stage of e844d3e
     - rce_top
     - global route (0 overflow after 16 extra iterations), detailed route (0 violations after 32 iterations, 1 h 50 min, 15.5 GB); the post-route stage of b928812 stopped on a net driven by an input port (fixed in e844d3e)
     - -0.068 after global-route repair; -0.1015 after detailed route (extracted)
     - -4.557; -18.942 after detailed route
     - +0.012 SS / +0.004 FF; -0.0072 FF after detailed route
     - 0
     - 0 after 32 iterations
     - 1,324 hold buffers at global route; 71 pins over 320 ps after detailed route (worst 1,150 ps, ``u_bank3/scan_in[3]``)
     - 85.7% with banks
   * - route-6 post-route
     - e844d3e, make, 8 threads, on route-6's routed top; own checks at 890e88e
     - rce_top
     - post-route stage with every signal net routed again, fill, GDS, views; own checks (flat timing and power fail, the rest pass); sign-off not run
     - -0.0697 (stage report on its extraction)
     - -4.413
     - +0.005 SS / -0.019 FF (stage report); -0.032 FF flat, on hclk
     - n/a
     - 0 after 25 iterations (1 h 30 min, 17.6 GB)
     - 100 clock buffers, 4,406 hold buffers, 72 resized, 37 loads or drivers buffered; 65 pins over 320 ps (worst 482.7 ps); quarter load 42.9%, idle 11.2%; flat skew 122.2 ps SS on clk
     - 86.1% with banks
   * - bank rebuild
     - cd16bd7 synthesis, a2cb4f7 clock tree and global route, make, 6 threads, on an empty build after the machine was replaced
     - rce_bank
     - synthesis to GDS and views; clock-tree and global-route databases byte for byte as route-6's bank (5_1_grt SHA-256 e2d9dfcdfdb00cfb); detailed route 0 violations after 5 iterations (1 h 36 min); post-route stage one buffer, every net routed again, 0 after 5 iterations (2 h 24 min for the stage); latency 376.2 / 272.8 / 214.4 ps SS / TT / FF
     - +0.001 at global route (worst group); +0.008 after the post-route stage (extracted)
     - 0
     - +0.011 SS / +0.010 FF at global route; +0.020 SS / +0.003 FF after the post-route stage
     - 0
     - 0 after detailed route and after the post-route stage
     - 2,339 um2 cells
     - 56.3%; whole sign-off at f29eccd with --record: SIGNOFF PASS, 27 checks, figures as the 986ca16 record
   * - eco trial on the bank, kept wires
     - first form of f29eccd's stage, only changed nets torn up, scratch build, 4 threads, on the rebuilt bank's routed database
     - rce_bank
     - post-route round 1: 4 loads buffered, 220 hold buffers, 441 changed nets routed around the kept wires; stopped by the router in its third iteration after 1 h 47 min (DRT-1231 on ``u_pft.entry_sectors[228]_reg/SE``)
     - +0.0086 before repair (extracted)
     - 0
     - +0.018 SS / +0.005 FF before repair
     - n/a
     - 1,070 and 731 after the first two iterations (262 M1 and 442 M2 spacing markers beside the new cells in both)
     - 224 new cells
     - n/a
   * - route-7
     - a2cb4f7 flow to detailed route, post-route stage of c1f3a19, make, 12 threads, on the rebuilt bank's views; sign-off at 8671a14
     - rce_top
     - GDS and views; detailed route 0 violations after 36 iterations (2 h 19 min); post-route stage: round 1 routed clean after 26 iterations (2 h 29 min), round 2 after 25 (2 h 33 min); whole sign-off recorded (SIGNOFF FAIL, 25 passed, failing only on crossings, slack, clocks and electrical)
     - 0.000 at the tree (worst group); -0.068 after global-route repair; -0.101 after detailed route (extracted); -0.048 after post-route round 1; -0.094 after round 2; -0.0995 at sign-off
     - 0; -4.557 after global-route repair; -18.942 after detailed route; -3.989 after round 1; -3.214 after round 2; -3.469 at sign-off (120 endpoints)
     - +0.010 SS / +0.004 FF at the tree; +0.012 SS / +0.004 FF after global-route repair; +0.002 SS / -0.007 FF after detailed route; +0.006 SS / -0.031 FF after round 1; +0.025 SS / +0.009 FF after round 2; +0.0095 at sign-off
     - not recorded
     - 0 after detailed route and after each round; sign-off DRC and LVS pass
     - 2,948 hold buffers at the tree, 3 slew violations; 71 pins over 320 ps after detailed route; post-route round 1: 100 clock buffers, 4,406 hold buffers, 93 resized, then 1 pin over 320 ps; round 2: 4 clock and 721 hold buffers, 18 resized, then no slew or capacitance miss; cell area 6,589.5 um2
     - 86.2% with banks
   * - bank route-9
     - f25a385, make, 6 threads, on an empty build after the machine was replaced; finer M5 grid of 563167c
     - rce_bank
     - detailed route, 0 violations (1 h 00 min); the post-route, final, views and sign-off stages were not run, and the database was lost with the machine
     - -0.144 before global-route repair, +0.001 after (worst group)
     - -3.302 before global-route repair, 0 after
     - +0.011 SS / +0.010 FF at global route
     - not recorded
     - 0 after detailed route
     - 2,763 hold buffers at the tree, 229 at global route, as the bank rebuild
     - 56.3% at global route
   * - scan-order B0
     - 3f814a3, make, 3 threads
     - rce_bank
     - global route (before the stitch by clock gate)
     - +0.010 at the tree; -0.144 before global-route repair, +0.001 after
     - 0 at the tree; -3.302 before global-route repair, 0 after
     - +0.011 SS / +0.010 FF at the tree and at global route
     - 0 (162,788 um)
     - not routed
     - 2,763 hold buffers at the tree (1,920 on scan hops), 229 at global route; 15,644 instances at the tree
     - 56.1% at the tree, 56.3% at global route
   * - scan-order B1
     - 2dc1e63 (stitch by clock gate), make, 3 threads
     - rce_bank
     - global route
     - +0.010 at the tree; -0.227 before global-route repair, +0.006 after
     - 0 at the tree; -8.767 before global-route repair, 0 after
     - +0.029 SS / +0.010 FF at the tree, +0.027 SS / +0.010 FF at global route
     - 0 (172,476 um)
     - not routed
     - 932 hold buffers at the tree (59 on scan hops), 164 at global route; 13,813 instances at the tree
     - 55.2% at the tree, 55.3% at global route
   * - scan-order T0
     - 3f814a3, make, 3 threads, on the views of scan-order B0's placed bank
     - rce_top
     - global route (before the stitch by clock gate)
     - +0.001 at the tree; -0.226 before global-route repair, -0.064 after
     - 0 at the tree; -111.410 before global-route repair, -17.391 after
     - +0.005 SS / +0.004 FF at the tree; +0.006 SS / -0.010 FF at global route
     - 0 (466,881 um)
     - not routed
     - 6,367 hold buffers at the tree (3,540 on scan hops), 33 at global route; 43,000 instances at the tree; 23 slew violations at global route
     - 85.8% with banks at the tree, 86.0% at global route
   * - scan-order T1
     - 2dc1e63, make, 3 threads, on the same views
     - rce_top
     - global route
     - +0.000 at the tree; -0.243 before global-route repair, -0.081 after
     - 0 at the tree; -67.028 before global-route repair, -13.828 after
     - +0.005 SS / +0.004 FF at the tree; +0.014 SS / -0.030 FF at global route
     - 0 (478,519 um)
     - not routed
     - 3,106 hold buffers at the tree (154 on scan hops), 3 at global route; 39,738 instances at the tree; 27 slew violations at global route
     - 85.5% with banks at the tree, 85.6% at global route
   * - bank route-9 again
     - 3f814a3, make, 6 threads, empty build
     - rce_bank
     - post-route stage, stopped in its route (one slew buffer)
     - -0.144 before global-route repair, +0.001 after; +0.008 after detailed route
     - -3.302 before global-route repair, 0 after
     - +0.011 SS / +0.010 FF at global route; +0.018 / +0.004 after detailed route
     - 0
     - 0 after detailed route (1 h 10 min)
     - 2,763 hold buffers at the tree, 229 at global route
     - 56.3% at global route
   * - bank route-10
     - 4731046 (scan stitch of e6060fc), make, 6 threads
     - rce_bank
     - sign-off (SIGNOFF FAIL, slack only)
     - -0.300 before global-route repair, +0.002 after; -0.004 at sign-off
     - -14.957 before global-route repair; -0.004 at sign-off
     - +0.022 SS / +0.009 FF at sign-off
     - 0 (175.2 mm)
     - 0 after the post-route route (1 h 48 min)
     - 938 hold buffers at the tree, 171 at global route
     - 2,209.9 um2, 55.38%
   * - top judge J0
     - 3f814a3, 6 threads, route-9's global-route bank views
     - rce_top
     - global route
     - -0.079 after repair (bank 3 into dispatch 3)
     - -0.892
     - -0.013 SS / -0.016 FF
     - 0
     - not routed
     - 4,723 hold buffers at the tree, 14 at global route
     - 6,258 um2, 85.8%
   * - top judge J1
     - f109e15, as J0
     - rce_top
     - global route
     - -0.149 after repair (scan_in[19] alone)
     - -0.149
     - +0.010 SS / +0.003 FF
     - 0
     - not routed
     - 2,073 hold buffers at the tree, 539 at global route
     - 6,136 um2, 85.6%
   * - top judge J2
     - 4731046, as J0
     - rce_top
     - global route
     - 0 after repair
     - 0
     - +0.012 SS / +0.004 FF
     - 0
     - not routed
     - 2,073 hold buffers at the tree, 478 at global route
     - 6,020 um2, 85.5%
   * - top on route-10
     - 9ce243c, make, 10 threads, route-10's final views
     - rce_top
     - global route, stopped on GRT-0116 after repair
     - 0 at the tree; -0.401 before global-route repair
     - -20.732 before repair
     - +0.013 SS / -0.001 FF at the tree
     - 0 before repair after 28 extra iterations; congestion after repair
     - not routed
     - 2,528 hold buffers at the tree, 228 at global route
     - 6,006 um2, 85.5% at the tree
   * - bank eco trials
     - post-route stage of b720b45 (and its earlier forms), 4 threads, scratch build, on the bank routed by make from 3f814a3 at 6 threads; ECO_HOLD_MARGIN=15
     - rce_bank
     - post-route stage with kept wires: 628 hold and 1 drive buffer, 2,788 of 15,123 nets routed around 12,335 held as special wiring, clean in one try (15.0 min of routing, 18.6 min for the stage); every net routed again for comparison 134 min; the router's incremental mode 82 min with one DRT-1231 retry; sign-off not run
     - +0.008 before the stage, +0.007 after (+0.009 with every net routed again)
     - 0
     - +0.018 SS / +0.004 FF before; +0.031 SS / +0.011 FF after (+0.034 / +0.012 with every net routed again)
     - n/a
     - 0 router markers in every form; the router's checker 209 (routed bank 189, every net routed again 236)
     - 629 new cells; 0 slew or capacitance violations after
     - 56.6%
   * - clock tree M
     - bdaa9f0, make, 3 threads, views of the placed bank (ABSTRACT_SOURCE=4_place)
     - rce_top
     - clock tree
     - -0.190 before repair, +0.003 after
     - -16.914 before repair, 0 after
     - +0.005 SS / +0.004 FF after repair
     - n/a
     - not routed
     - 2,333 hold buffers at the tree; port skew on clk 27.4 ps at SS and 21.5 ps at FF, hclk spread 121.0 ps at SS
     - 6,031 um2, 85.5% at the tree
   * - clock tree N
     - e0491df, as clock tree M
     - rce_top
     - clock tree
     - -0.245 before repair, -0.001 after
     - -32.753 before repair, -0.001 after
     - +0.009 SS / +0.004 FF after repair
     - n/a
     - not routed
     - 2,010 hold buffers at the tree; port skew on clk 23.6 ps at SS and 16.4 ps at FF, hclk spread 20.4 ps at SS
     - 6,001 um2, 85.5% at the tree

   * - bank route-11
     - bdaa9f0 (scan stitch of 2dc1e63), make, 8 threads; post-route stage of ef2d09e; sign-off at dac242e, recorded at 8675871
     - rce_bank
     - sign-off (SIGNOFF PASS, 29 checks)
     - -0.227 before global-route repair, +0.006 after; +0.0065 after detailed route; +0.0117 at sign-off
     - -8.767 before global-route repair; 0 at sign-off
     - +0.031 SS / +0.010 FF after the post-route stage; +0.0098 at sign-off
     - 0 (13 extra iterations)
     - 0 after detailed route (5 iterations, 1 h 05 min); post-route stage 15 hold buffers, 175 nets routed around 12,486 kept, clean in one try (4 min)
     - 932 hold buffers at the tree, 164 at global route, 15 after routing
     - 2,208.4 um2, 55.36%; die 14,911 um2
   * - top route-11, first run
     - 0f16433, make, 10 threads, views of route-11's bank after detailed route
     - rce_top
     - global route, stopped in its hold repair
     - 0 at the tree (+0.003); -0.223 before global-route repair
     - -14.474 before repair
     - +0.009 SS / +0.002 FF at the tree; -0.135 / -0.137 before global-route repair
     - 0 after 27 extra iterations
     - not routed
     - 2,153 hold buffers at the tree; 146 slew pins before repair
     - 5,962 um2, 85.4% at the tree
   * - top route-11, second run
     - 970046f, make, 10 threads, route-11's final bank views
     - rce_top
     - sign-off on post-route round 1 (SIGNOFF FAIL: slack, electrical, clocks)
     - +0.007 at the tree; -0.054 before global-route repair, 0 after
     - -0.241 before global-route repair, 0 after
     - +0.006 SS / +0.004 FF at the tree; +0.005 / 0 after global-route repair
     - 0 after 11 extra iterations
     - 0 after detailed route (25 iterations, 1 h 08 min); post-route round 1: 3,551 nets routed around 33,285 kept, clean in one try (19.0 min); round 2 stopped on GRT-0232
     - 1,431 hold buffers at the tree, 25 at global route; 5 slew pins after repair
     - 6,018 um2, 85.5% after global route
   * - top region trial
     - 37481d6 (970046f with an inclusive region for the stream's cells between the macros, not merged), scratch, 5 threads
     - rce_top
     - global placement, stopped on GPL-0307 (divergence)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - 1,100 stream cells in the region
     - n/a
   * - top post-route stage test
     - flow/eco.sh at 8675871 with LEVEL=rce_bank on route-11's routed bank, scratch, 2 threads
     - rce_bank
     - post-route stage, two rounds
     - +0.0065 before, +0.010 after each round
     - 0
     - +0.009 FF after round 1, +0.012 after round 2
     - n/a
     - round 1: 389 nets routed clean in one try (19.2 min); round 2: 19 nets (5.6 min)
     - 71 cells changed in round 1, 4 in round 2
     - 2,212 um2, 55.4%
   * - bank clock tree B0
     - 7020238, flow/cts.tcl and flow/global_route.tcl, 3 threads, CORNERS="SS FF", route-11's scanned placement
     - rce_bank
     - global route
     - +0.010 at the tree; -0.227 before global-route repair, +0.006 after
     - 0 at the tree; -8.767 before global-route repair, 0 after
     - +0.029 SS / +0.010 FF at the tree, +0.027 / +0.010 at global route
     - 0 (172,476 um, 13 extra iterations)
     - not routed
     - 932 hold buffers at the tree, 164 at global route; 38 delay buffers (16 on the free branch); register latency 364.4 / 407.4 / 424.0 ps at SS; clock cells above the gates 0.120 mW at TT
     - 2,206 um2, 55.3% at global route
   * - bank clock tree B1
     - 0ef5a16 (free registers on a BUFx4 line), as B0
     - rce_bank
     - global route
     - +0.009 at the tree; -0.069 before global-route repair, +0.003 after
     - 0 at the tree; -1.034 before global-route repair, 0 after
     - +0.029 SS / +0.010 FF at the tree and at global route
     - 0 (172,478 um, 11 extra iterations)
     - not routed
     - 927 hold buffers at the tree, 21 at global route; register latency median 405.2 ps at SS
     - 2,203 um2, 55.3% at global route
   * - bank clock tree B2
     - a8daa54 (and the root gate on the port), as B0
     - rce_bank
     - global route
     - +0.013 at the tree; -0.136 before global-route repair, +0.003 after
     - 0 at the tree; -3.078 before global-route repair, 0 after
     - +0.029 SS / +0.010 FF at the tree and at global route
     - 0 (172,317 um, 14 extra iterations)
     - not routed
     - 918 hold buffers at the tree, 156 at global route; register latency median 358.7 ps at SS
     - 2,201 um2, 55.3% at global route
   * - bank clock tree B3
     - 51d36f7 (and the line trim), as B0
     - rce_bank
     - global route
     - +0.014 at the tree; -0.304 before global-route repair, +0.002 after
     - 0 at the tree; -14.454 before global-route repair, 0 after
     - +0.029 SS / +0.010 FF at the tree and at global route
     - 0 (173,171 um, 16 extra iterations)
     - not routed
     - 916 hold buffers at the tree, 161 at global route; 22 delay buffers, all below the gates; register latency 315.8 / 358.7 / 375.4 ps at SS; clock cells above the gates 0.035 mW at TT
     - 2,201 um2, 55.3% at global route
   * - bank clock tree trials
     - 0ef5a16 with a BUFx2 line; a8daa54 with BUFx4 inside the builder's chains below the gates; not merged
     - rce_bank
     - clock tree (BUFx2 line); global route (BUFx4 chains)
     - BUFx2 line +0.010 at the tree; BUFx4 chains +0.004 at the tree, -0.267 before global-route repair, +0.003 after
     - 0 after repair
     - BUFx2 line +0.025 SS / +0.010 FF; BUFx4 chains +0.025 / +0.010 at the tree, +0.026 / +0.010 at global route
     - BUFx4 chains 0 (173,956 um, 16 extra iterations)
     - not routed
     - BUFx2 line 925 hold buffers, 35 line buffers; BUFx4 chains 871 hold buffers at the tree, 139 at global route, 167 slew pins before global-route repair
     - 2,183 um2 and 2,178 um2 at the tree, 55.2%
   * - route-12 bank
     - f299eb2 (sign-off d3165b2)
     - rce_bank
     - sign-off
     - -0.006
     - -0.006
     - +0.009 (FF)
     - 0
     - 0
     - 9,521 synthesized
     - die 14,911 um2
   * - route-12 top
     - 978c09e
     - rce_top
     - sign-off
     - -0.059
     - -6.511
     - -0.001 (FF)
     - 0
     - 0
     - n/a
     - die 81,824 um2
   * - route-13 bank
     - 88a5f89 (sign-off 40bae0f, 58463c0)
     - rce_bank
     - sign-off (SIGNOFF PASS)
     - +0.006
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 9,521 synthesized
     - die 14,911 um2
   * - route-13 top
     - 40bae0f (post-route 9d7bba5)
     - rce_top
     - sign-off (SIGNOFF OPEN)
     - -0.007
     - -0.007
     - +0.008 (FF)
     - 0
     - 0
     - n/a
     - die 81,824 um2
   * - route-14 bank
     - 0733656, RTL of 8416692 (sign-off 91448b9)
     - rce_bank
     - sign-off (SIGNOFF PASS)
     - +0.006
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 9,521 synthesized
     - die 14,911 um2
   * - route-14 top
     - 91448b9
     - rce_top
     - sign-off (SIGNOFF FAIL: slew on 2 pins, and route-13's setup row)
     - +0.004
     - 0
     - +0.007 (FF)
     - 0
     - 0
     - n/a
     - die 81,824 um2
   * - route-15 bank
     - route-14's build (sign-off by make signoff at ead8678)
     - rce_bank
     - sign-off (SIGNOFF PASS)
     - +0.006
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 9,521 synthesized
     - die 14,911 um2
   * - route-15 top
     - route-14's build, post-route rounds 4 and 5 at 0122736 and b65348a (make signoff at ead8678)
     - rce_top
     - sign-off (SIGNOFF PASS)
     - +0.009
     - 0
     - +0.010 (FF)
     - 0
     - 0
     - n/a
     - die 81,824 um2
   * - route-16 bank
     - make top-route at 2651e50, make signoff at 042481b
     - rce_bank
     - sign-off (SIGNOFF PASS)
     - +0.006
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 9,521 synthesized
     - die 14,911 um2
   * - route-16 top
     - make top-route at 2651e50, post-route stage by make signoff at 042481b (round 2 stopped, GRT-0232)
     - rce_top
     - sign-off (SIGNOFF FAIL: setup on 8 endpoints, slew on 2 pins)
     - -0.035
     - -0.100
     - +0.003 (FF)
     - 0
     - 0
     - 30,473 synthesized
     - die 81,824 um2
   * - route-17 bank
     - make top-scan at 8a08461; sign-off by hand beside the top's route (--out build/signoff/pre_rce_bank)
     - rce_bank
     - sign-off (SIGNOFF PASS)
     - +0.006
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 9,521 synthesized
     - die 14,911 um2
   * - route-17 top
     - make top-route at f915785; make signoff at 5b9b698 started, not ended when recorded
     - rce_top
     - detailed route; post-route round 1 repaired (its route not ended)
     - -0.231 (routed, before the post-route stage)
     - -17.177
     - -0.113 (FF, routed)
     - 0
     - 0
     - not recorded
     - die 81,824 um2

Bench and CI runs that decided something, with no flow stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - fault-bench
     - bench and RTL of 8f54a56
     - the bench (ahb, mbist and resets runs) on the unchanged RTL and on
       scratch copies with the pending-TAKE fault and the done-flag fault
     - unchanged RTL passes; each fault fails its run (record: mutants)
   * - ci-8f54a56
     - 8f54a56
     - ``.ci/run`` (``make ci``) from a clean clone with an empty HOME
     - pass in 50 min 40 s; mutants bank 27 of 30 and 17 of 20, top 26 of 30
       and 18 of 20 (record: mutants)
   * - ci-f915785
     - f915785
     - ``.ci/run`` (``make ci``) from a clean clone with an empty HOME, beside
       the bank's detailed route
     - pass in 25 min 46 s

Records:

* trial-placement: the first placement of both levels, with the bank's core
  sized from its synthesis.
* first-routing: the spine's global route, the routed bank and the top's first
  clock tree.
* second-routing: the bank's second pass with flop-driven root gates, the skew
  trim and the post-route hold stage.
* third-routing: the top's clock tree trials and gate enables, and route-3.
* ir-grid: the grid-only IR runs of the top.
* fourth-routing: the top routed in detail, its first whole sign-off run,
  flat timing and power ratios, and the bank's PLRU macro grid.
* mutants: the mutant survivors at both levels, and the two one-line faults
  that the bench catches since 8f54a56 (fault-bench, ci-8f54a56).
* fifth-routing: both levels from one commit (route-5), the MBIST step,
  the top's post-route stage trials and the sign-off runs of both levels.
* sixth-routing: the top's post-route stage run to its end (route-5 E2), the
  quarter-load power, the queue gates and the top's tree.
* seventh-routing: the bank's views at the freeze and the top built again at
  the freeze (route-6), with the channels kept free of logic, the bank feed
  split and the top's global-route and post-route changes.
* eighth-routing: the rebuild from the committed files after the machine was
  replaced, the post-route stage in rounds with the trial of routing only the
  changed nets, route-7's sign-off and own checks, where the quarter-load
  power sits, and unit gates tried in the RTL.
* workload-power: sign-off's power and IR of the idle, quarter-load and peak
  runs at both levels on route-7 and the rebuilt bank, and the full-block drop.
* views-check: the hand-off views of route-7 and the rebuilt bank, the Liberty
  check that fails on them and its causes, and the top's LEF.
* scan-order: the scan chains stitched by clock gate, with both levels at
  the tree and at global route, before and after.
* ninth-routing: route-9 again, the bank with its chains by clock gate
  (route-10) to sign-off, and the top judged at global route.
* bank-eco: the bank's post-route stage routing only the changed nets around
  the kept wires, held as special wiring, against the router's incremental
  mode and a route of every net.
* top-clock-tree: the top's free registers and port gates on one delay line,
  ``hclk`` built again as a line of its own and the bank feed's rounds, judged
  at the tree on views of the placed bank.
* unit-gates: the top's unit clock gates in the RTL, with the flops they take
  off the root gate, their open cycles in the bench's workloads and the checks
  run on them.
* tenth-routing: bank route-11 to sign-off with the post-route stage on kept
  wires, the top on the routed bank's views, the congestion around the east
  stream macro and the top's second run.
* bank-clock-tree: the bank's free registers on a BUFx4 delay line and its
  root gate on the clock port, judged at the tree and at global route.
* eleventh-routing: route-12, both levels from an empty build folder, the
  tree stage's clock-net mending and its trials, the post-route stage's
  port-budget error, both sign-offs.
* twelfth-routing: route-13, both levels from an empty build folder; the
  bank signs off, the top's tree with the bank feed repeaters and port gates
  of their own, the timing-model fix, the top's post-route rounds and
  sign-off.
* thirteenth-routing: route-14, both levels from an empty build folder with
  the register slave's reset mends and the ``hclk`` chain's port timing; the
  bank signs off again unchanged, the top's post-route rounds and sign-off.
* mbist-fault: MBIST and the tag parity check with a stuck macro bit, in RTL
  and gate-level simulation.
* fourteenth-routing: route-15, route-14's build with the top's post-route
  stage carried on by rounds after its full route; both levels sign off by
  one ``make signoff``, with the own checks of the same run.
* fifteenth-routing: route-16, both levels from an empty build folder by
  make alone, with the post-route clock slew repair judged at TT; the bank
  signs off again, the top's second post-route round stops in global route;
  where the quarter-load power lies.
* sixteenth-routing: route-17, both levels from an empty build folder with
  the tree stage's repeaters sized for their load and the post-route stage's
  clock nets mended without a level more; the stages reached, where the
  stream's stage-2 registers stand on the tree, and the post-route stage's
  first round.
