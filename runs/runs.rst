Runs
====

Each row is a run that decided something, with its record beside this file. Slack is the functional mode with
5% derates, 30 ps setup and 8 ps hold uncertainty: setup at the slow corner (SS, 0.63 V, 100 C), and hold at the
slow corner with ideal clocks before the clock tree and at both corners after it. Placement rows use ideal clocks
and placement parasitics, clock-tree rows propagated clocks and placement parasitics, and global-route rows the
global routes' parasitics, each after the stage's own repair with 10 ps of margin. Overflow is global placement's
estimate before the clock tree and global route's own total after it. Rows after detailed route give the
extracted timing (platform extraction rules and via resistances, as sign-off reads them). Area is the
standard cells and macros of the netlist or the database.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - LANES = 32, three thresholds
     - first_synthesis
     - synthesis (81,400 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,560
   * - LANES = 16, three thresholds
     - first_synthesis
     - synthesis (72,859 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,708
   * - LANES = 32, LVT and SLVT
     - first_placement
     - placement, chains stopped at 445 flops
     - -311.5
     - -518.2
     - -9.0
     - 1.16
     - n/a
     - 11,093
   * - LANES = 16, LVT and SLVT
     - first_synthesis
     - synthesis (53,007 cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,104
   * - LANES = 32, rtl/ of 23:57, S = 16
     - placement_after_rtl_fix
     - placement, chains stopped at 448 flops
     - +38.5
     - 0
     - -9.1
     - 1.15
     - n/a
     - 10,180
   * - LANES = 32, S = 20
     - placement_after_rtl_fix
     - placement, checks and early sign-off passed
     - +48.9
     - 0
     - -9.0
     - 1.17
     - n/a
     - 10,162
   * - LANES = 32, S = 20, commit 7608814, build/integ
     - placement_after_rtl_fix
     - placement (make place)
     - +86.7 (clk +106.5)
     - 0
     - -9.7
     - 1.17
     - n/a
     - 10,165
   * - LANES = 16 against 32, bench only
     - lanes_choice
     - testbench (latency 1,404 cycles at 16 lanes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Clock tree, build 1, commit 0cab31c flow
     - clock_tree
     - clock tree, stopped in hold repair (SRAMs 365 ps late)
     - -76.0 before repair
     - n/a
     - -307.3 before repair
     - n/a
     - n/a
     - n/a
   * - Clock tree, build 2, then global route
     - clock_tree
     - global route, no overflow
     - +7.8
     - 0
     - +9.2
     - 0
     - n/a
     - 10,897
   * - Clock tree, build 4 (ICGx4, long clock wires rebuffered)
     - clock_tree
     - clock tree, 27 clock pins over 60 ps at SS
     - +6.1
     - 0
     - +10.0
     - n/a
     - n/a
     - 10,908
   * - Clock tree, build 5, global route, commit 3ff1c7f flow (working build; a clean checkout does not rebuild it)
     - clock_tree, first_route
     - global route, no overflow; clock slew met at SS (53.4 ps)
     - +8.5
     - 0
     - +9.2
     - 0
     - n/a
     - 10,986
   * - Clean checkout, six threads
     - clean_build
     - global route, no overflow
     - -27.0
     - n/a
     - +5.5
     - 0
     - n/a
     - 10,968
   * - Clean checkout, eight threads, commit 399f82e files
     - clean_build
     - global route, no overflow
     - -27.0
     - -1.04
     - +5.5
     - 0
     - n/a
     - 10,968
   * - Same build, detailed route
     - clean_build, post_route_eco
     - detailed route, 0 violations after seven passes (12,610 s); extracted timing
     - -46.5
     - -6.56
     - -80.9 (shift-mode reset hold)
     - 0
     - n/a
     - 10,968
   * - Same build, post-route ECO first round
     - post_route_eco
     - repaired against the extraction, then detailed route crashed (signal 11 after 4,573 s)
     - +10.0 (repair's own figure)
     - 0
     - +10.0 (repair's own figure)
     - n/a
     - n/a
     - n/a
   * - Same build, ECO first round in three sessions (commit f320ece files), final with port names
       (commit ea55eff files), whole sign-off
     - post_route_eco, clean_build
     - ECO detailed route 0 violations (9,769 s), fill, GDS, signoff run --record: 25 groups pass; slack,
       clocks, electrical open
     - -33.0
     - -1.98
     - -4.9 (FF, 6 endpoints)
     - 0
     - 0 (drc, routing pass)
     - 8,413 (cells)
   * - LANES = 32, register-site mapping of the committed, area and flat netlists
     - register_site_mapping
     - register sites (mapping only), 2,860 of 2,860 found and placed in each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,658, 9,391 and 9,640
   * - Mutants, testbench of commit 29dec54, bench and mutants only
     - mutant_survivors
     - mutants: 30 of 30 and 17 of 20 caught (29 and 15 before), survivors 91, 99 and 104; 104 proved
       equivalent by make prove-drain
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - New outline 247.05 x 82.35 um, ports buffered at placement, clock tree balanced on placement
       parasitics, 25 ps setup and 15 ps hold margins (commit 48626e2 files)
     - global_route_timing, clock_tree
     - global route
     - -38.5
     - -2.65
     - +12.6
     - 0
     - n/a
     - 11,155
   * - Same, one free site beside every cell, 10 ps hold margin (commit 144c816 files)
     - global_route_timing, detailed_route_time
     - global route; detailed route 27,533 and 5,367 markers after passes 0 and 1 (39 and 58 min), then
       stopped
     - +15.6
     - 0
     - +8.2
     - 0
     - 5,367 (pass 1)
     - 10,987
   * - Same, with registers of different modules kept apart in synthesis (commit 6abaf55 files)
     - global_route_timing
     - global route
     - +10.1
     - 0
     - +5.9
     - 0
     - n/a
     - 11,069
   * - Same, clean build to the end of detailed route (commit 6a9d2da files), extracted
     - clean_build, detailed_route_time
     - detailed route, 221 min in seven passes (28,470 markers after pass 0); its sign-off run was stopped by
       the out-of-memory killer
     - -34.5
     - -1.76
     - -1.1
     - 0
     - 0
     - 11,069
   * - Same, post-route threshold-voltage swap (make ECO_ROUNDS=swap, commit c7c4a4f), whole run
     - post_route_eco, clean_build
     - sign-off (SIGNOFF FAIL: gatesim, goals; open: slack, clocks, electrical); 118 cells swapped, no wire
       changed
     - +10.1
     - 0
     - -1.1
     - 0
     - 0
     - 11,069
   * - Global route with layer adjustments 0.45, 0.35, 0.25 and 0.15 on M2, M3, M4 and M5 to M7 (trial on
       the clock-tree database of commit 6abaf55 files)
     - detailed_route_time
     - global route
     - +5.2
     - 0
     - +8.0
     - 0
     - n/a
     - n/a
   * - Placement repair with a fanout limit of 32 (trial on the scan-stitched database of commit 6a9d2da files)
     - estimate_gap
     - placement
     - -124.4
     - -19.49
     - +16.7
     - n/a
     - n/a
     - 10,282
   * - Layer adjustments by layer, 30% global-route slew margin, 20 um leaves (commit e2954e1 files)
     - pre_route_closure, estimate_gap
     - detailed route, 201 min in nine passes (23,821 markers after pass 0), extracted; global route read
       -10.1 ps setup and -26.3 ps hold
     - -48.8
     - -0.34
     - -16.2
     - 0
     - 0
     - 11,159
   * - Leaf sinks kept on their side of the macros, clock cells locked, hold after slew (commit 9ee092b files)
     - pre_route_closure
     - global route
     - -8.6
     - n/a
     - +9.2
     - 0
     - n/a
     - 11,092
   * - Slew repaired again after hold (commit e1a5893 files)
     - pre_route_closure
     - global route
     - +18.0
     - 0
     - +6.7
     - 0
     - n/a
     - 11,097
   * - Clean build of commit 2bf5bc8 (flow files of commit e1a5893), swapped, whole sign-off run
     - clean_build, pre_route_closure
     - signed off except hold: -0.6 ps at FF on scan_in[15] (the port budget's reference register);
       setup +10.3 ps after 120 swaps, no slew miss, clock slew 34.0 ps at TT; detailed route 206 min
     - +10.3
     - 0
     - -0.6
     - 0
     - 0
     - 11,017
   * - Hold session of the swap stage on that build's swapped database (commit bead292 script)
     - pre_route_closure
     - extracted; final stage and GDS again, signoff --only slack: every timing item passed (1 buffer to RVT)
     - +10.3
     - 0
     - +2.0
     - 0
     - 0
     - 11,017
   * - Clean build of commit a602e4a, checks at commit 732db49 (release 1.0), swapped with the hold session,
       whole sign-off run
     - clean_build
     - SIGNOFF PASS: 29 groups passed; setup +10.3 ps after 120 swaps, hold +2.0 ps at FF after 1 swap, no slew
       miss, clock slew 34.0 ps at TT, IR 2.18%; detailed route 194 min; GDS in 4 h 24 min, whole run 2,200 s
     - +10.3
     - 0
     - +2.0
     - 0
     - 0
     - 11,017
   * - Detailed route of commit 913adf6 (third pass on the nets at markers) on the release 1.0 build's global
       route, then make gds and the whole sign-off run at commit 0d4bb91
     - detailed_route_time, clean_build
     - SIGNOFF PASS: 29 groups passed; setup +10.0 ps after 70 swaps, hold +1.9 ps at FF after 1 swap, no slew
       miss, clock slew 33.2 ps at TT, IR 2.18%; detailed route 159 min (194 before); checks 1,520 s with the
       views built
     - +10.0
     - 0
     - +1.9
     - 0
     - 0
     - 11,017
   * - Clean build of commit 4552d62 from an empty folder at eight threads, make gds and make -j4 signoff
     - clean_build, detailed_route_time
     - SIGNOFF PASS: 29 groups passed, every own check passed; the layout of commit 0d4bb91's run (same final
       DEF), detailed route 151 min, 14,151 s to the GDS and 15,658 s (4 h 21 min) to the end of the checks
     - +10.0
     - 0
     - +1.9
     - 0
     - 0
     - 11,017
   * - Detailed route of commit a8a1da9 (passes from the second on the nets at markers) on the global route of the
       clean build of commit 4552d62, then make gds and the whole sign-off run at commit 17f0060
     - detailed_route_time, clean_build
     - SIGNOFF PASS: 29 groups passed, every own check passed; detailed route 113 min (151 before), 361 markers
       after the second pass (3,729 before); setup +10.3 ps after 56 swaps, hold +2.3 ps at FF after 1 swap;
       a first run with the previous views failed only rebuilt
     - +10.3
     - 0
     - +2.3
     - 0
     - 0
     - 11,017
   * - Clean build of commit 9f8f19f from an empty folder at eight threads, make gds and make -j4 signoff
     - clean_build
     - SIGNOFF PASS: 29 groups passed, every own check passed; the layout of commit 17f0060's run (same final
       DEF, parasitics and netlist), detailed route 114 min, 11,910 s to the GDS and 13,486 s (3 h 45 min) to
       the end of the checks
     - +10.3
     - 0
     - +2.3
     - 0
     - 0
     - 11,017

The damaged databases that show the flow's stops, the register-site script's stops and check_floorplan failing
are described in flow_checks. The four-state reset check, and its run on a damaged copy of the RTL, are in
reset_x_check. The drain proofs for mutant 104, and their runs on damaged copies, are in mutant_survivors.
