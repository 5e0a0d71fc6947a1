Build from a clean checkout
===========================

``make THREADS=6 signoff`` was started in a fresh clone of commit 3ff1c7f (the flow files of the later commits
up to 1a2bb9f were pulled in before the stages that use them ran) with an empty build folder, beside the
working build. It was stopped during detailed routing, so that the working build's detailed route could
have the machine, and it never reached the GDS, the sign-off command or the own checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - synthesis (ORFS, Yosys and ABC)
     - 281
     - 528
   * - 2_floorplan
     - 18.1
     - 586
   * - 3_macros, 4_pins
     - 2.7
     - 184
   * - 5_pdn
     - 63.4
     - 868
   * - 6_taps, 7_scan_swap, 8_sites
     - 7.2
     - 213
   * - 9_global_place
     - 744.5
     - 1,230
   * - 10_scan_stitch
     - 19.5
     - 650
   * - 11_repair
     - 119.8
     - 1,507
   * - 12_cts
     - 672.3
     - 2,393
   * - 13_groute
     - 1,366.6
     - 3,376

Up to global route the stages took 54 minutes on six threads. The working build, on eight threads, took
617 s for the clock tree and 1,456 s for global route.

At the time this was read as an effect of the thread count. A second clean build shows that it was not (next
section).

Second clean build, eight threads
---------------------------------

``make`` of the stages up to detailed route was started at eight threads in a fresh clone of commit 870dc9e
(commit 399f82e, which only narrows the layout stages' signatures to the functional constraints that they read,
was pulled in before the floorplan ran), with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - synthesis (ORFS, Yosys and ABC)
     - 279
     - n/a
   * - 2_floorplan to 8_sites
     - 103.2
     - 868
   * - 9_global_place
     - 762.5
     - 1,230
   * - 10_scan_stitch
     - 23.1
     - 650
   * - 11_repair
     - 133.3
     - 1,507
   * - 12_cts
     - 688.8
     - 2,400
   * - 13_groute
     - 1,294.8
     - 3,383
   * - 14_droute
     - 12,610.1
     - 23,603

Global route ended exactly where the six-thread clean build had ended:

.. code-block:: text

   worst slack max -27.0
   worst slack min 5.5
   Design area 10968 um^2 57% utilization.

A third clone, in another folder, synthesized a netlist identical byte for byte to this build's, so synthesis
repeats from the committed files. The working build's own synthesis netlist (1_synth.v, written before the RTL
of commit 7608814 was committed) differs from it in 503,328 diff lines, although every stage signature matched,
because signature files of that build had been refreshed by hand after edits that were taken to leave the
stages' results alone. So the +8.5 ps global route and the routed layout of the commit 3ff1c7f flow
(runs/first_route.rst) came from databases that the committed files do not rebuild, and the thread count was
not the cause of the difference.

Detailed route then took seven passes and 3.5 hours, on eight threads with the working build's ECO trials
beside it for part of the time:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29227.
   [INFO DRT-0199]   Number of violations = 6246.
   [INFO DRT-0199]   Number of violations = 5235.
   [INFO DRT-0199]   Number of violations = 162.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Extracted as sign-off extracts, the routed database read -46.5 ps of setup at SS (TNS -6.56 ns) and -80.9 ps
of hold, the latter the shift-mode check of the reset inputs (flow/eco.tcl, first round's start).

From this build on, the figures of record come from the clean clone's build: its detailed route, the
post-route ECO and the sign-off run follow in runs/post_route_eco.rst. The working build serves only for trials
of scripts.

make signoff on the same clone
------------------------------

The clone then ran the rest of ``make -j4 signoff`` (section Test command of the README), each stage once by
make, in three parts as fixes landed: the post-route ECO's first round with the files of commit f320ece (after
the crash of the first attempt, runs/post_route_eco.rst), and the final stage, GDS and checks with those of
commit ea55eff (after the port-name fix). No stage before the ECO reran: every earlier signature matched the
committed files. The times (build/flow/logs/times.txt of the clone):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - synthesis to 14_droute
     - 15,895 (table above)
     - 23,603
   * - 15_extract
     - 72.8
     - 988
   * - 15_eco (repair and global route of the changed nets)
     - 463.4
     - 4,126
   * - 15_eco_route (detailed route)
     - 9,768.8
     - 24,325
   * - 17_final (fill, port names, netlist)
     - 130.0 (125.2 before the port-name fix)
     - 1,910
   * - 18_gds
     - 25.4
     - 888
   * - make -j4 signoff from 15_eco.odb: 17_final, 18_gds, then the checks side by side (sign-off,
       views, reset, scan flush, clocks, sites, cells)
     - 1,548
     - n/a

In all about 7.8 hours of wall time from an empty build folder to the end of the checks at eight threads, of
which the two detailed routes took 6.2. The target ended with exit status 2, as it should while checks fail:

.. code-block:: text

   signoff-run 1
   signoff-views 0
   signoff-reset-x 0
   signoff-scan-flush 0
   measure-clocks 1
   check-register-sites 0
   measure-cells 0

New outline, stages to the first detailed-route pass
----------------------------------------------------

The padded build of the 247.05 x 82.35 um strip (commit 144c816 files) ran at eight threads from a copied
synthesis of the same RTL and synthesis script, beside other builds on the same machine, so its times are upper
bounds. The build with registers kept apart (commit 6abaf55 files) ran its own synthesis: 4 min 8 s in Yosys
and ABC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - 2_floorplan to 8_sites
     - 71.6
     - 868
   * - 9_global_place
     - 713.0
     - 1,232
   * - 10_scan_stitch
     - 19.6
     - 651
   * - 11_repair
     - 117.0
     - 1,512
   * - 12_cts (with eight passes of latency balancing)
     - 1,152.2
     - 2,412
   * - 13_groute
     - 791.6
     - 3,590
   * - 14_droute, first pass only (pin access, track assignment and pass 0)
     - about 2,400
     - 20,548

Up to global route the stages took 48 minutes. The clock tree stage is 8 minutes longer than before because of
the balancing passes. Detailed route was stopped after its second pass (58 minutes), so the time of a whole build on the new
outline is not known; the previous outline's detailed route and ECO route took 6.2 of its 7.8 hours.

Clean build of the new outline to the whole run
-----------------------------------------------

``make THREADS=8 ECO_ROUNDS=0 signoff`` ran in a fresh clone of commit 6a9d2da with an empty build folder
(commit 7eefed5, which adds only the post-route threshold-voltage swap and the layout picture, was pulled in
before the stages that use them). Other work shared the machine, with a load of 11 to 17 on 15 cores during
detailed route. When detailed route had finished, the build folder was copied and the same commands continued
there as ``make THREADS=8 ECO_ROUNDS=swap signoff`` (commit c7c4a4f): extraction, the swap, then the final stage,
GDS and the whole run on the swapped layout. The first ECO round's repair also ran there (15_eco, for its
figures), and its detailed route was not started.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - synthesis
     - 254
     - n/a
   * - 2_floorplan to 8_sites
     - 86.5
     - 867
   * - 9_global_place
     - 567.8
     - 1,225
   * - 10_scan_stitch
     - 16.0
     - 651
   * - 11_repair
     - 118.7
     - 1,511
   * - 12_cts
     - 1,315.1
     - 2,517
   * - 13_groute
     - 1,099.1
     - 3,502
   * - 14_droute (seven passes)
     - 13,268.0
     - 23,871
   * - 15_extract
     - 70.3
     - 999
   * - 15_swap (list and apply)
     - 514.4
     - 2,780
   * - 15_eco (repair only, for its figures; not in the swap build)
     - 389.1
     - 4,249
   * - 17_final
     - 121.4
     - 1,907
   * - 18_gds
     - 21.9
     - 891

The stages from the empty folder to the GDS of the swapped layout took 4 hours 51 minutes, 3 hours 41 of them in detailed
route; the whole sign-off run and the own checks come on top. The four hours aimed at are missed by the
detailed route alone.

Clean build of commit 2bf5bc8
-----------------------------

``make THREADS=8 gds`` ran in a fresh clone of commit 2bf5bc8 (flow files as at commit e1a5893) with an empty
build folder. The global route stage was started and stopped after three minutes: its inputs (the clock-tree
database and the stage's signature) were byte-identical to those of the build of commit e1a5893 files, whose
12_cts.odb has the same MD5 sum (b4223028...), so that build's 13_groute.odb was copied in and its time is
given below. Detailed route shared the machine with a CI run (about 26 minutes, during its first pass). When
the GDS was written, the checkout was moved to commit 6c2a9f1, which changes only the pending list, and ``make
THREADS=8 signoff`` ran the checks; it rebuilt no stage (the stage signatures were unchanged) and wrote the
views for the first time in this folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - synthesis
     - 279
     - n/a
   * - 2_floorplan to 8_sites
     - 106.3
     - 867
   * - 9_global_place
     - 725.8
     - 1,220
   * - 10_scan_stitch
     - 24.1
     - 650
   * - 11_repair
     - 144.3
     - 1,511
   * - 12_cts
     - 1,303.4
     - 2,505
   * - 13_groute (the identical build's)
     - 1,800.9
     - 3,555
   * - 14_droute (seven passes: 22,699, 3,729, 2,585, 74, 9, 9, 0 markers)
     - 12,337.3
     - 23,437
   * - 15_extract
     - 89.9
     - 997
   * - 15_swap (list 483.7, apply 173.3; 120 cells)
     - 657.0
     - 2,755
   * - 17_final
     - 134.7
     - 1,901
   * - 18_gds
     - 24.3
     - 887

The stages from the empty folder to the GDS took 17,627 s, 4 hours 54 minutes, 3 hours 26 of them in detailed
route, against about four hours. The swap's own extraction read setup -18.9 ps (TNS -0.63 ns) before and
+10.3 ps after 120 swaps, and hold +4.5 ps, with the shift-mode reset checks added:

.. code-block:: text

   eco_swap: eco_round1_swap_start setup -18.9 ps (TNS -626.2 ps), hold 4.5 ps
   eco_swap: eco_round1_swapped setup 10.3 ps (TNS 0.0 ps), hold 4.5 ps

``make THREADS=8 signoff`` then took 2,732 s: the views (about 8 minutes), the sign-off run (SIGNOFF FAIL on
one hold endpoint, rebuilt open) and the own checks one after another, all of which passed:

.. code-block:: text

   signoff-run 1
   signoff-views 0
   signoff-reset-x 0
   signoff-scan-flush 0
   measure-clocks 0
   check-register-sites 0
   measure-cells 0

Clean build of commit a602e4a (release 1.0)
-------------------------------------------

``make THREADS=8 gds`` ran in a fresh clone of commit a602e4a with an empty build folder, with the machine
otherwise idle but for the views of the previous layout (six single-corner sessions at four threads, the
first 20 minutes). Every stage ran; none was copied. The databases up to the clock tree have the MD5 sums
of the previous clean build (placed.odb and 12_cts.odb), the global-route and detailed-route databases differ
in their bytes, but the detailed route repaired the same marker counts in every pass, and the extracted
parasitics (15_eco.spef) and the final DEF equal the previous build's apart from their date lines. When the
GDS was written, the checkout was moved to commit 732db49, which adds the committed views, the pending list,
documents and a README line (no stage's inputs), and ``make -j4 THREADS=8 signoff`` ran the checks; it
rebuilt no stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - synthesis (with make's own work between stages)
     - 204
     - n/a
   * - 2_floorplan to 8_sites
     - 63.3
     - 867
   * - 9_global_place
     - 552.3
     - 1,221
   * - 10_scan_stitch
     - 14.4
     - 651
   * - 11_repair
     - 92.3
     - 1,511
   * - 12_cts
     - 894.0
     - 2,520
   * - 13_groute
     - 1,444.3
     - 3,560
   * - 14_droute (seven passes: 22,699, 3,729, 2,585, 74, 9, 9, 0 markers; 35, 53, 57, 29, 3, 7, 8 min)
     - 11,639.0
     - 23,534
   * - 15_extract
     - 73.5
     - 998
   * - 15_swap (list 396.9, apply 140.7, hold 169.9; 120 cells for setup, 1 for hold)
     - 707.5
     - 2,759
   * - 17_final
     - 113.1
     - 1,915
   * - 18_gds
     - 17.9
     - 887

The stages from the empty folder to the GDS took 15,816 s, 4 hours 24 minutes, 3 hours 14 of them in detailed
route. The swap stage's sessions read:

.. code-block:: text

   eco_swap: eco_round1_hold_swapped setup 10.3 ps (TNS 0.0 ps), hold 2.0 ps
   corners: clk port hold budgets also against u_core.g_group[3].u_group.g_stage[4].g_chunk[1].stage_reg[44]/CLK (nearest the mean at fast)

``make -j4 THREADS=8 signoff`` then took 2,200 s, 37 minutes: the views first, then the sign-off run beside
the own checks. Every check passed:

.. code-block:: text

   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-run 0
   signoff-views 0
   signoff-reset-x 0
   signoff-scan-flush 0
   measure-clocks 0
   check-register-sites 0
   measure-cells 0

From the empty folder to the end of the whole run: 18,016 s, 5 hours 1 minute, against about four hours.

Build of commit 913adf6's flow on the release build's global route
-------------------------------------------------------------------

Commit 913adf6 changes only the detailed route's pass schedule (flow/droute.tcl), and commit e7b35c2 only the
order in which make builds the views, so every stage up to global route has the inputs of release 1.0. The
databases from synthesis to 13_groute.odb, their signatures and logs were copied from the clean build of commit
a602e4a into an empty folder. The detailed route ran the commands of flow/droute.tcl of commit 913adf6 in a
session of its own on that 13_groute.odb, at eight threads (runs/detailed_route_time.rst, section Pass
schedule); its database was put in place with the stage's new signature, and ``make THREADS=8 gds`` in a
checkout of commit 913adf6 ran the stages after it. No stage before the detailed route ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - synthesis to 13_groute (the release 1.0 build's stages, not run again)
     - 3,264.6
     - 3,560
   * - 14_droute (seven passes: 22,699, 3,729, 102, 4, 2, 2, 0 markers; 43, 72, 34, 5, 1, 0, 3 min)
     - 9,527
     - 23,482
   * - 15_extract
     - 69.6
     - 997
   * - 15_swap (list 251.7, apply 165.2, hold 175.9; 70 cells for setup, 1 for hold)
     - 592.8
     - 2,755
   * - 17_final
     - 114.7
     - 1,913
   * - 18_gds
     - 16.1
     - 887

The swap stage read:

.. code-block:: text

   eco_swap: eco_round1_swap_start setup -21.0 ps (TNS -530.1 ps), hold 2.5 ps
   eco_swap: 70 cells swapped to another threshold voltage
   eco_swap: eco_round1_swapped setup 10.0 ps (TNS 0.0 ps), hold 2.5 ps
   eco_swap: eco_round1_hold_swapped setup 10.0 ps (TNS 0.0 ps), hold 1.9 ps

Composed, the stages to the GDS take 13,589 s, 3 hours 46 minutes (15,816 s in the release build).

``make -j4 THREADS=8 signoff`` then ran in that checkout, outside the folder where the project's lock is
compared, in 1,520 s: the views side by side in 3 minutes 31 seconds, then the sign-off run beside the own
checks. Every own check passed; the run ended ``SIGNOFF FAIL pdec (not signed off): 27 passed; failed:
rebuilt; not applicable: lock, ...``: the committed timing models, from release 1.0's layout, differed from the
new ones in 168 to 170 entries by more than 1% (up to 7.7 ps). ``make check-lef`` and the three corners of
``make check-liberty`` passed on the new views (918 figures each), which were committed with the integration
tables written again from them (commit 0d4bb91). A clone of commit 0d4bb91 beside the lock, with the same build
folder, then ran ``make -j4 THREADS=8 signoff`` again; the views' inputs were unchanged, so only the checks ran
(1,399 s):

.. code-block:: text

   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-run 0
   signoff-views 0
   signoff-reset-x 0
   signoff-scan-flush 0
   measure-clocks 0
   check-register-sites 0
   measure-cells 0

From an empty folder the current flow would take, composed from these runs, 13,589 s to the GDS and 1,520 s
of checks with the views built: 15,109 s, 4 hours 12 minutes, against about four hours. No single build from
an empty folder had run the current flow at that point; the next section is one.

Clean build of commit 4552d62
-----------------------------

``make THREADS=8 gds`` and then ``make -j4 THREADS=8 signoff`` ran in a fresh clone of commit 4552d62 with an
empty build folder and an empty HOME, from 15:37 to 19:59 UTC. Every stage ran; none was copied. Probes of the
post-route ECO ran beside it at four threads (runs/post_route_eco.rst, section Routing only the changed nets):
15:39 to 15:45 during synthesis, 15:51 to 16:00 over the end of global placement, the scan stitch and the
placement repair, and 16:03 to 16:32 over most of the clock tree stage and the first 14 minutes of global route
(20.7 GB). Nothing else ran beside the detailed route and the later stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - synthesis (with make's own work between stages)
     - 285
     - n/a
   * - 2_floorplan to 8_sites
     - 93.9
     - 867
   * - 9_global_place
     - 650.9
     - 1,224
   * - 10_scan_stitch
     - 19.9
     - 650
   * - 11_repair
     - 135.9
     - 1,511
   * - 12_cts
     - 1,252.5
     - 2,516
   * - 13_groute
     - 1,858.1
     - 3,563
   * - 14_droute (seven passes: 22,699, 3,729, 102, 4, 2, 2, 0 markers; 43.5, 59.2, 36.1, 5.5, 1.6, 0.3, 3.4 min)
     - 9,045.7
     - 23,568
   * - 15_extract
     - 82.4
     - 997
   * - 15_swap (list 270.5, apply 140.8, hold 169.2; 70 cells for setup, 1 for hold)
     - 580.5
     - 2,750
   * - 17_final
     - 121.1
     - 1,902
   * - 18_gds
     - 25.4
     - 887

The databases up to the clock tree (placed.odb, 12_cts.odb) have the MD5 sums of the release 1.0 build's. The
global-route database differs in its bytes, but the detailed route left the same marker counts after every pass
as the build of commit 913adf6's flow on the release build's global route, the swap stage read the same figures,
and the final DEF equals that build's, the layout of commit 0d4bb91's run, apart from its date line:

.. code-block:: text

   eco_swap: eco_round1_swap_start setup -21.0 ps (TNS -530.1 ps), hold 2.5 ps
   eco_swap: eco_round1_swapped setup 10.0 ps (TNS 0.0 ps), hold 2.5 ps
   eco_swap: eco_round1_hold_swapped setup 10.0 ps (TNS 0.0 ps), hold 1.9 ps

The stages from the empty folder to the GDS took 14,151 s, 3 hours 56 minutes, 2 hours 31 of them in detailed
route. The stages up to global route took 4,296 s against 3,265 s in the release 1.0 build: the clock tree stage
(1,253 s against 894) and global route (1,858 s against 1,444) ran with the probes beside them, and the machine's
pace was slower than in the early-morning release build (global placement 651 s against 552, mostly before
the probes). How much of the difference each cause made was not measured.

``make -j4 THREADS=8 signoff`` then took 1,507 s, 25 minutes: the views first, then the sign-off run with
--record beside the own checks. The run rebuilt no stage, its views equal the committed ones (rebuilt, 4 of 4
items), and runs/signoff.csv came out equal to the committed file. Every check passed:

.. code-block:: text

   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-run 0
   signoff-views 0
   signoff-reset-x 0
   signoff-scan-flush 0
   measure-clocks 0
   check-register-sites 0
   measure-cells 0

From the empty folder to the end of the whole run: 15,658 s, 4 hours 21 minutes, against about four hours (5
hours 1 minute for release 1.0).

Where the global route stage spends its time
--------------------------------------------

scripts/stage_profile.tcl runs a stage's script with a timer on each of its long commands. It ran
flow/groute.tcl at eight threads on the clock-tree database of the clean build of commit 4552d62, beside a CI
run of four jobs, and wrote the same repair lines as the build's own stage (every RSZ line and the last slack
lines equal). The stage took 1,493 s here (1,858 s in the build, with probes beside it):

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time (s)
   * - first global route (11 iterations to remove overflow; 0 overflow at the end)
     - 351.1
   * - repair_timing -hold (898 endpoints under the 10 ps margin, worst -29.8 ps at the start; 965 hold buffers
       inserted, RSZ-0064: not all within the margin)
     - 412.5
   * - repair_timing -setup (worst -134.0 ps on the first global routes)
     - 269.2
   * - repair_design, three times (30% slew margin)
     - 180.0
   * - estimate_parasitics -global_routing, five times
     - 71.3
   * - incremental global routes and detailed placements after each repair
     - 21.7
   * - reports and check_placement
     - 44.9
   * - pin_access
     - 13.3
   * - the rest (reading the database and libraries, locking the clock cells, the clock-pin slew table, writing)
     - 128.4

The hold repair is the largest item. Its last line, ``[INFO RSZ-0032] Inserted 4 hold buffers``, was first read
here as the whole repair; it counts only the repair's last pass. A second probe (below) counted the buffers.

The global route's hold repair, read in full
--------------------------------------------

The same stage ran again at four threads on the same clock-tree database (12_cts.odb of the clean build of commit
4552d62), beside the detailed-route probe of runs/detailed_route_time.rst (section Second pass on the nets at
markers), with the hold repair given ``-verbose`` and the database written just before it. Its repair lines and
last slack lines equal the build's. The repair's own table, every hundredth iteration:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -29.773 | -876.477 | u_core.u_path_ctrl.metric_reg[14]/SI
         100 |       0 |     177 |            0 |    +0.1% | -10.019 | -127.518 | u_core.u_path_ctrl.metric_reg[14]/SI
         200 |       0 |     328 |            0 |    +0.2% | -10.019 | -21.247 | u_core.u_path_ctrl.metric_reg[14]/SI
         800 |       0 |     838 |            0 |    +0.6% | -10.019 | -21.247 | u_core.u_path_ctrl.metric_reg[14]/SI
         900 |       0 |      61 |            0 |    +0.6% |  -3.587 | -11.228 | u_core.u_path_ctrl.metric_reg[16]/SI
       final |       0 |       4 |            0 |    +0.6% |   9.580 |   0.000 | u_ingress.cand_tag[4]/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4 hold buffers.

The buffer column starts again with each pass. Counted on the databases (instances named hold*): 4,978 before
the repair and 5,943 after it, so the repair inserts 965 buffers and takes the worst hold slack at FF from -29.8
ps to +9.6 ps on the global routes. It is real work, not a search that ends with four buffers, and the time it
takes (412.5 s at eight threads, 490.4 s at four) is the time of that work; it stays as it is. The final
layout's 5,943 hold buffers (README, cells row) are the clock tree stage's 4,978 and these 965.

Where the clock tree stage spends its time
------------------------------------------

scripts/stage_profile.tcl, with the clock-tree commands added to its list, ran flow/cts.tcl at four threads on
placed.odb of the clean build of commit 4552d62, beside the detailed-route probe (runs/detailed_route_time.rst,
section Second pass on the nets at markers), from 23:05 to 23:27 UTC. It wrote a 12_cts.odb with the build's MD5
sum (b4223028...). The stage took 1,324.8 s here (1,252.5 s in that build, 894 s in the release 1.0 build):

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time (s)
   * - repair_timing -hold (3,225 endpoints under the 10 ps margin; 4,978 hold buffers, worst +10.0 ps at the end)
     - 647.7
   * - repair_timing -setup (no setup violation)
     - 21.5
   * - estimate_parasitics -placement, nine times (four of them in the latency balancing)
     - 104.4
   * - report_clock_skew, three times
     - 86.4
   * - repair_design, twice
     - 79.6
   * - clock_tree_synthesis
     - 64.1
   * - detailed_placement (4), report_worst_slack (2), repair_clock_nets, check_placement, report_checks,
       read_db, write_db
     - 25.5
   * - the rest (libraries of both corners, the clock-pin and macro-side scripts of the stage, locking cells)
     - 295.6

Half the stage is the hold repair, which inserts nearly all of the layout's hold buffers; the tree itself is 64 s.
No change was made to the stage.

A clean build stopped at global route
-------------------------------------

A clean build of commit 1b32c27 from an empty folder (make THREADS=8 gds, empty HOME, fresh clone) ran from
21:21 UTC on 26 December with nothing beside it, to measure the build time again with the machine alone. Its stages took:

.. code-block:: text

   synthesis (with make's own work) 286 s
   2_floorplan to 8_sites           105.7 s
   9_global_place                   712.7 s
   10_scan_stitch                    22.1 s
   11_repair                        123.4 s
   12_cts                         1,305.3 s

placed.odb and 12_cts.odb had the MD5 sums of the clean build of commit 4552d62, so global placement and the
clock tree, 8% and 4% slower than in that build (650.9 s, 1,252.5 s with probes beside it), ran slower on the
same work. A log of the machine's processor ticks once a minute (user, system, idle and steal; the arithmetic of
scripts/cpu_time_log.sh, from a first uncommitted copy of it) was started at 21:53 UTC, after global placement. Over each half hour, the host's steal ticks against the busy ticks
(user and steal):

.. code-block:: text

   21:53 to 22:22 UTC   7.0%   clock tree stage and global route of this build
   22:23 to 22:52 UTC   1.3%   detailed-route probe and two stage profiles
   22:53 to 23:22 UTC   0.7%
   23:23 to 23:52 UTC   0.2%
   23:53 to 00:22 UTC   0.1%

The build was stopped at 22:23 UTC in its global route, when the stages so far showed that it would take longer
than the build of commit 4552d62, and the machine went to the trial of the detailed route's second pass instead.

The layout of the current detailed-route schedule
-------------------------------------------------

The detailed route of commit a8a1da9's schedule (runs/detailed_route_time.rst, section Second pass on the nets at
markers) ran on the global route of the clean build of commit 4552d62. Its routed database went into a copy of
that build's folder in a fresh clone of commit a8a1da9, with the stage's signature written for the new
flow/droute.tcl, and ``make THREADS=8 gds`` then ran only the later stages, from 00:21 UTC, with nothing beside
them (the layout picture later ran beside the first two minutes of the second run of the checks):

.. code-block:: text

   15_extract: 85.10 s, 996280 kB
   15_swap_list: 218.84 s, 2760524 kB
   15_swap_apply: 151.02 s, 2193388 kB
   15_swap_hold: 153.25 s, 2195128 kB
   17_final: 102.83 s, 1913192 kB
   18_gds: 19.25 s, 889192 kB
   to-gds: 731.60 s

   eco_swap: eco_round1_swap_start setup -15.6 ps (TNS -589.4 ps), hold 3.2 ps
   eco_swap: eco_round1_swapped setup 10.3 ps (TNS 0.0 ps), hold 3.2 ps
   eco_swap: eco_round1_hold_swapped setup 10.3 ps (TNS 0.0 ps), hold 2.3 ps

``make -j4 THREADS=8 signoff`` took 1,569 s and ended in SIGNOFF FAIL on rebuilt alone: the committed timing
models, from the previous layout, differed from this layout's in 332 (SS), 342 (TT) and 343 (FF) entries. ``make
THREADS=8 install-views`` ran ``make check-lef`` and the three corners of ``make check-liberty`` (918 figures
each, all passed) and copied the views; the pin and timing tables of the integration notes were written again
from them. With those views committed (commit 17f0060, which changes no stage input), ``make -j4 THREADS=8
signoff`` in the same folder rebuilt no stage and took 1,503 s:

.. code-block:: text

   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-run 0
   signoff-views 0
   signoff-reset-x 0
   signoff-scan-flush 0
   measure-clocks 0
   check-register-sites 0
   measure-cells 0

Added to the clean build of commit 4552d62's stages up to global route (4,296 s), these stages make 13,319 s, 3
hours 42 minutes (4,296 + 6,788 + 732 + 1,503). That is a sum of stages measured in three runs, not one build from
an empty folder; the build time stays pending until one is run.

Clean build of commit 9f8f19f
-----------------------------

``make THREADS=8 gds`` and then ``make -j4 THREADS=8 signoff`` ran in a fresh clone of commit 9f8f19f with an
empty build folder and an empty HOME (the commands of the section Clean build of commit 4552d62), from 03:01:29
to 06:46:15 UTC on 27 December. Every stage ran; none was copied, and nothing else ran on the machine until the
whole run had ended. scripts/cpu_time_log.sh logged the processor ticks for the whole build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - synthesis (with make's own work between stages)
     - 289
     - 528
   * - 2_floorplan to 8_sites
     - 89.3
     - 867
   * - 9_global_place
     - 793.0
     - 1,220
   * - 10_scan_stitch
     - 22.4
     - 650
   * - 11_repair
     - 136.6
     - 1,511
   * - 12_cts
     - 1,178.6
     - 2,504
   * - 13_groute
     - 1,783.7
     - 3,556
   * - 14_droute (six passes: 22,699, 361, 16, 12, 12, 0 markers; 2,765, 3,112, 484, 84, 58, 261 s)
     - 6,831.3
     - 23,512
   * - 15_extract
     - 88.3
     - 996
   * - 15_swap (list 228.6, apply 153.1, hold 177.3; 56 cells for setup, 1 for hold)
     - 559.0
     - 2,763
   * - 17_final
     - 117.8
     - 1,912
   * - 18_gds
     - 19.8
     - 889

``/usr/bin/time`` read 11,910.47 s for ``make THREADS=8 gds``, 3 hours 18 minutes to the GDS, 1 hour 54 minutes
of it in detailed route. placed.odb and 12_cts.odb have the MD5 sums of the two builds before
(1a91c2c3..., b4223028...). The detailed route left the same marker counts after every pass as the route of
record on the global route of the clean build of commit 4552d62, the swap stage read the same figures, and the
extracted parasitics (15_eco.spef), the final DEF and the final netlist equal those of the run at commit 17f0060
apart from their date lines:

.. code-block:: text

   eco_swap: 56 cells swapped to another threshold voltage
   eco_swap: eco_round1_swapped setup 10.3 ps (TNS 0.0 ps), hold 3.2 ps
   eco_swap: 1 cells swapped to a slower threshold voltage for hold (list in build/flow/reports/eco_round1_hold_swaps.txt)
   eco_swap: eco_round1_hold_swapped setup 10.3 ps (TNS 0.0 ps), hold 2.3 ps

Global placement took 793 s against 651 s in the build of commit 4552d62 on byte-identical work; the host took
15.4% of the busy ticks as steal from 03:08 to 03:21 UTC, while it ran. Over each half hour, steal ticks against
busy ticks (user and steal):

.. code-block:: text

   03:00 to 03:29 UTC   9.0%   synthesis, floorplan, global placement, placement repair
   03:30 to 03:59 UTC   3.1%   clock tree stage
   04:00 to 04:29 UTC   1.7%   global route, start of detailed route
   04:30 to 06:46 UTC   0.2% to 0.5%

``make -j4 THREADS=8 signoff`` then took 1,575.29 s, 26 minutes: the views first, then the sign-off run with
--record beside the own checks. It rebuilt no stage; the views it built equal the committed ones apart from
date lines (rebuilt, 4 of 4 items), the report's 94 figures equal those of the run at commit 17f0060 except the
RTL simulation's time (34.2 s against 30.4 s), runs/signoff.csv came out equal to the committed file, and
``make picture`` drew runs/final_layout.png byte for byte. Every check passed:

.. code-block:: text

   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-run 0
   signoff-views 0
   signoff-reset-x 0
   signoff-scan-flush 0
   measure-clocks 0
   check-register-sites 0
   measure-cells 0

From the empty folder to the end of the whole run: 13,485.76 s, 3 hours 45 minutes, inside the four hours
aimed at (4 hours 21 minutes for the clean build of commit 4552d62, 5 hours 1 minute for release 1.0). The
estimate of the section above, 13,319 s, was 167 s short: global placement ran 142 s longer under steal, the
detailed route 43 s, the post-route stages 53 s and the checks 72 s longer, the clock tree stage and global route
74 s shorter each (they had run with probes beside them in the build of commit 4552d62), and the other stages
within 5 s each.

The checkout was then moved to commit 67e43b7 (release 1.1, tag v1.1), which changes only the README, the run
records and the pending list, and ``make -j4 THREADS=8 signoff`` ran again in the same build folder, beside a CI
trial of the same commit in a clean clone (four jobs). It rebuilt no stage (no signature reported changed inputs)
and took 1,741.52 s:

.. code-block:: text

   SIGNOFF PASS pdec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff-run 0
   signoff-views 0
   signoff-reset-x 0
   signoff-scan-flush 0
   measure-clocks 0
   check-register-sites 0
   measure-cells 0

Its report's figures equal the previous run's but for the RTL simulation's time. The CI trial, ``.ci/run`` with
an empty HOME and an environment of PATH, HOME, PYTHON_EXE, FLOW_HOME and LANG only, passed in 1,826 s.
