Closure before detailed route
=============================

The clean build's sign-off run left hold, slew and clock slew open, and each of them could only be repaired
after routing by adding cells, which routes every net again (post_route_eco). The changes below move those
repairs into the clock tree and global route stages, from the causes that estimate_gap found. Each build
started from the clean build's scan-stitched database (commit 6a9d2da files) with make THREADS=8
ECO_ROUNDS=swap, and every stage after it ran again. Figures are at SS for setup and at both corners for hold,
in the functional mode with the shift-mode reset checks added, on the stage's own parasitics.

Builds
------

- Clean build (commit 6a9d2da files): layer adjustment 0.25 on every layer, 10% slew margin, 30 um leaves.
- Commit e2954e1 files: layer adjustments 0.45, 0.35, 0.25 and 0.15 on M2, M3, M4 and M5 to M7, 30% slew margin
  at global route, a last slew repair after the timing repairs, 20 um leaves.
- Commit 9ee092b files: leaf sinks that a macro cuts off from their buffer move to the nearest leaf on their own
  side, clock cells locked through the global route's repairs, and hold repaired after the last slew repair.
- Commit e1a5893 files: one more slew repair after the hold repair. Same clock tree database as the build of
  commit 9ee092b files.

.. list-table::
   :header-rows: 1

   * - Build
     - Clock tree setup, hold (ps)
     - Global route setup, hold (ps)
     - Worst register clock pin slew at global route (ps)
     - Slew violations at global route
     - Area (um2)
     - Clock tree, global route (s)
   * - Clean build
     - +30.9, +7.8
     - +10.1, +5.9
     - 90.6 (a global route of the final layout)
     - 0 (85 pins over in extraction)
     - 11,069
     - 1,315, 1,099
   * - Commit e2954e1 files
     - +27.8, +7.3
     - -10.1, -26.3
     - 63.2
     - 0
     - 11,159
     - 1,096, 1,901
   * - Commit 9ee092b files
     - +28.9, +9.7
     - -8.6, +9.2
     - 53.3
     - 14
     - 11,092
     - 1,164, 1,492
   * - Commit e1a5893 files
     - +28.9, +9.7
     - +18.0, +6.7
     - 53.3
     - 0
     - 11,097
     - 1,164, 1,801

Clock tree
----------

The 20 um leaves alone did not separate the leaf that crossed the history macro. On the build of commit e2954e1
files the same leaf, clknet_leaf_69_clk_root_regs, still had its BUFx8 at (137.2, 47.5) west of the macro
(x from 139.2 to 147.5 um, y from 20.2 to 62.2 um) and three of its registers east of it, and they read 63.2 and
62.1 ps at global route. The clock tree stage now moves such sinks. On the build of commit 9ee092b files it moved
16 sinks, among them those three:

.. code-block:: text

   cts: u_core.g_group\[3\].u_group.operand_pick\[2\] moved from clknet_leaf_69_clk_root_regs to clknet_leaf_75_clk_root_regs, 27.1 um away
   cts: u_core.u_scheduler.bank_write_enable\[5\] moved from clknet_leaf_69_clk_root_regs to clknet_leaf_67_clk_root_regs, 20.5 um away
   cts: 16 leaf sinks moved to the side of their macro
   groute: worst register clock pin slew 53.3 ps

Global route
------------

On the build of commit e2954e1 files the stage ended with hold at -26.3 ps at FF on a scan hop from lane group
1 to lane group 3 (leaf_reg[6] into the scan input of a g_stage[5] write_enable register) with 70 ps of clock
skew against it, after a hold repair to +10 ps, a slew repair and a legalization behind it. The clock cells are
now locked once the stage starts, so that legalization moves only new cells and the tree's routes stay, and the
hold repair runs after the last slew repair. The build of commit 9ee092b files ended at +9.2 ps of hold.

That order left 14 pins over the slew limit (363 ps at worst) behind the hold repair and its legalization,
where none had been before it, so the stage now repairs slew once more after the hold repair. That repair
found 22 pins and buffered 18 nets, and the stage ended with setup +18.0 ps, hold +6.7 ps and no slew
violation on the global routes, 0 overflow. The detailed route of this database was not run, because a
detailed route needs about 24 GB and the build of commit e2954e1 files was being routed to measure the layer
adjustments' effect on routing time.

Extraction of the build of commit e2954e1 files
-----------------------------------------------

That build was detailed-routed (201 minutes, 0 markers, detailed_route_time) and extracted with flow/extract.tcl,
and its timing was read at both corners in the functional mode with the shift-mode reset checks, as the
post-route ECO reads it.

.. code-block:: text

   worst slack max -48.8
   worst slack min -16.2
   tns max -342.8
   worst register clock pin slew 56.356525, 0 over 60 ps

.. list-table::
   :header-rows: 1

   * - Extracted at SS
     - Clean build, before the swap
     - Commit e2954e1 files
   * - Data pins over the 320 ps Liberty slew
     - 85 (43 in sign-off's check after the swap)
     - 0
   * - Worst register clock pin slew (ps)
     - 89.0
     - 56.4
   * - Setup WNS (ps), TNS (ns)
     - -34.5, -1.76
     - -48.8, -0.34
   * - Hold WNS (ps)
     - -1.1
     - -16.2

The 30% margin at global route cleared every slew miss, and the 20 um leaves alone brought the worst clock pin
under the limit in extraction, 56.4 ps against 63.2 ps on the global routes. The hold miss is the scan hop of
the global route (leaf_reg[6] of lane group 1 into a write_enable scan input in lane group 3), which the
later commits repair at global route. Setup lost 38.7 ps from the global route's -10.1 ps. The post-route
threshold-voltage swap (make ECO_ROUNDS=swap, the flow's own stage) then swapped 87 cells with no wire changed:

.. code-block:: text

   eco_swap: eco_round1_swap_start setup -48.8 ps (TNS -342.8 ps), hold -16.2 ps
   eco_swap: 87 cells swapped to another threshold voltage
   eco_swap: eco_round1_swapped setup 10.4 ps (TNS 0.0 ps), hold -16.2 ps

The swapped layout was not finished to GDS or signed off.

Clean build of commit 2bf5bc8: the port hold budget's reference register
------------------------------------------------------------------------

The clean build of commit 2bf5bc8 (flow files of commit e1a5893; runs/clean_build.rst) was detailed-routed,
swapped and signed off in a whole run. The swap's own extraction, with the slow and the fast corner loaded,
read setup +10.3 ps and hold +4.5 ps. Sign-off passed setup (+10.3 ps at SS), slew (0 pins over, worst 0.29 ns)
and the clock checks (34.0 ps of clock slew at TT, clk port skew 23.3 ps), and failed hold on one endpoint:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 330 s
           fail hold/func/FF: -0.000637 ns (at least 0), scan_in[15] to u_core.g_group[2].u_group.g_stage[5].g_chunk[3].stage_reg[39]/SI; 1 of 14598 endpoints miss, by 0.000637 ns in all
           fail hold/shift/FF: -0.000637 ns (at least 0), scan_in[15] to u_core.g_group[2].u_group.g_stage[5].g_chunk[3].stage_reg[39]/SI; 1 of 14600 endpoints miss, by 0.000637 ns in all

The same path in the flow's own timing of the final database at FF (slow and fast loaded) reads +14.4 ps. The
data arrive at the same time in both; the difference is the input delay's reference. The SDC gives every port
a 0 ps hold budget against the register that at_mean_arrival picks as nearest the mean clock arrival. With two
corners loaded, it picks the register whose arrival is nearest at both (here lane group 3's operand_a_reg[10],
232.2 ps at FF); sign-off times one corner at a time and picks the nearest at that corner alone (lane group 3's
g_stage[4] g_chunk[1] stage_reg[44], 217.1 ps at FF in sign-off's report). A scratch script that computed the
register nearest the FF mean in the flow's own session picked the same register as sign-off, and with a second
0 ps hold budget against it (set_input_delay -min -add_delay) reproduced sign-off's figure exactly:

.. code-block:: text

   reference clk fast u_core.g_group[3].u_group.g_stage[4].g_chunk[1].stage_reg[44]/CLK mean 233.63484175225568 off 0.0005886943769236938
   u_core.g_group[2].u_group.g_stage[5].g_chunk[3].stage_reg[39]/SI (SDFHx1_ASAP7_75t_L)  283.0242  282.3868   -0.6374 (VIOLATED)

So the flow's hold repairs of every stage are optimistic for port paths by the distance between the two
reference registers, 15 ps for clk at FF in this build. flow/corners.tcl now has add_corner_port_hold_budgets,
which adds every port's 0 ps hold budget against the register nearest the mean at each loaded corner, on top of
the SDC's own, so that a repair sees the worse of the two references.

The swap stage (flow/eco_swap.tcl) calls it in a third session of its own, on the swapped database, and moves
a buffer or inverter on each path with less than 1 ps of hold slack to the next slower threshold voltage. A
first version of that step in the session that had applied the setup swaps stopped with a segmentation fault;
a probe found the crash at reading a path end's slack after its points, so the slack is now read first, and
the step runs in a session of its own. On the clean build of commit 2bf5bc8 (its 15_swap.odb, same
extraction), the committed script gave:

.. code-block:: text

   eco_swap: 1 cells swapped to a slower threshold voltage for hold (list in .../eco_round1_hold_swaps.txt)
   eco_swap: eco_round1_hold_swapped setup 10.3 ps (TNS 0.0 ps), hold 2.0 ps
   port_buffer_219 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R hold -0.6 ps setup 268.2 ps

The final stage and the GDS were made again from that database by their commands (flow/final.tcl and
scripts/stream_gds.sh), and ``signoff run --only slack`` on them read:

.. code-block:: text

   signoff 1.6d: pdec (block, asap7); logs in /var/cache/pdec-s10y/slack
   FAIL  slack        36 of 37 items passed, 211 s
           fail pending/*: nothing fails under the pending row pdec:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.010313 hold_slack_ns=0.002015

Every timing item passed (hold +2.0 ps, setup +10.3 ps at SS), and the group failed only on the pending row
of the hold miss, which has been removed since. No whole run has been made with the hold session; the clock-tree and global-route hold repairs, where the
cause lies, do not use the per-corner references yet.
