Detailed route time
===================

The detailed route of the clean build (commit ea55eff files, previous outline) took 12,611 s at eight threads and
peaked at 23.6 GB. Its passes left these marker counts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29227.     pass 0, 46 min
   [INFO DRT-0199]   Number of violations = 6246.      pass 1, 67 min
   [INFO DRT-0199]   Number of violations = 5235.      pass 2, 46 min
   [INFO DRT-0199]   Number of violations = 162.       pass 3, 31 min

Passes 1 and 2 take most of the time, because several thousand markers survive the first repair. The router
was run again on that build's global-routed database with ``-drc_report_iter_step 1``, which writes the markers
of every pass after the first, and stopped after pass 1. It reproduced the count (6,246). The pass-1 markers were
binned by region and layer with scripts/drc_map.py:

.. code-block:: text

   region          markers  area_um2  per_100_um2  M1   M2    M3    M4   V3
   psum column 0   273      542       50.4         3    139   103   20   6
   psum column 1   326      430       75.8         1    151   124   39   5
   psum column 2   304      430       70.7         0    109   117   62   7
   psum column 3   291      430       67.7         0    123   116   35   9
   operand stacks  86       280       30.7         0    19    30    19   5
   bank pin edges  32       599       5.3          0    5     14    1    11
   centre          734      2516      29.2         11   379   229   85   11
   power straps    283      9045      3.1          0    0     0     236  0
   elsewhere       3917     14064     27.9         39   2212  1179  304  98
   type  Lef58EolKeepOut 2914  Metal Spacing 1360  Short 752  Lef58SpacingEndOfLine 707  Recheck 281

The map shows three things. The partial-sum stacks hold 2.5 times as many markers per area as the rest of the
core, on M2 and M3. The bank pin edges and the power straps are not where the router struggles (5.3 and 3.1 per
100 um2). Elsewhere the markers follow the densest bins of the lane-group columns inside the macro band, where
5 x 5 um bins of the placed cells reach 0.9 to 1.06 of their area against a median of 0.54. Nearly half of all
markers are M2 end-of-line keep-outs, which is the router failing to reach M1 pins between abutted cells.

The flow placed every cell abutted: the scripted registers were packed side by side, and neither global
placement nor legalization kept any space between cells. The placement now keeps one free site beside every
cell (``place_padding`` in flow/settings.tcl): global placement pads each cell by a site on each side, every
legalization keeps that padding, and the register-site script leaves a site between the registers that it packs.

First pass with the padding
---------------------------

The padded build (new outline, commit 144c816 files: port buffers at placement, 10% slew margins, balanced
clock tree on placement parasitics, merged lane-group registers not yet kept apart) reached global route at
+15.6 ps setup and +8.2 ps hold with no overflow (746,709 um of global routes, against 698,638 um unpadded).
Its detailed route, at eight threads beside other jobs, gave:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27533.
   eolKeepOut   M2 9015   M3 1167   M4 972
   Recheck      M2 2715   M3 1790
   Short        M2 2544   M3 695    M4 540
   [INFO DRT-0267] cpu time = 05:00:10, elapsed time = 00:38:47, memory = 18862.10 (MB), peak = 20547.91 (MB)

.. list-table::
   :header-rows: 1

   * - Build
     - First-pass markers
     - First pass (min)
     - M2 end-of-line keep-outs
     - Peak memory (GB)
   * - Clean build, previous outline, no padding
     - 29,227
     - 46
     - 9,768
     - 20.2
   * - New outline, one free site on each side of every cell
     - 27,533
     - 39
     - 9,015
     - 20.5

The padding cut the first pass by 6% in markers and 16% in time, far from the 10,000 aimed at, and the mix of
markers is unchanged: the M2 end-of-line keep-outs are still a third of them. So the first pass's markers are
not mainly a matter of cell spacing. The second pass did better:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5367.
   [INFO DRT-0267] cpu time = 07:31:37, elapsed time = 00:58:16, memory = 19377.63 (MB), peak = 22580.95 (MB)

   region          markers  area_um2  per_100_um2  M2    M3   M4
   psum column 0   211      551       38.3         100   75   25
   psum column 1   191      456       41.9         104   59   24
   psum column 2   263      456       57.7         134   95   28
   psum column 3   162      456       35.5         86    59   13
   operand stacks  97       280       34.7         25    47   14
   bank pin edges  28       599       4.7          1     13   0
   centre          643      2516      25.6         426   140  54
   power straps    235      9045      2.6          0     0    207
   elsewhere       3537     13978     25.3         2192  954  218

.. list-table::
   :header-rows: 1

   * - Build
     - Pass-1 markers
     - Pass 1 (min)
     - Partial-sum stacks (per 100 um2)
     - Elsewhere (per 100 um2)
   * - Clean build, previous outline, no padding
     - 6,246
     - 67
     - 50 to 76
     - 27.9
   * - New outline, padded
     - 5,367
     - 58
     - 36 to 58
     - 25.3

The partial-sum stacks lost a third of their marker density and are now 1.4 to 2.3 times the rest of the
core rather than 1.8 to 2.7 times. The route was stopped after pass 1, when the session's work was recorded,
so the later passes, the total time and the routed timing of the new outline are not known. What is left to
try, in order: wider gaps inside the partial-sum stacks (each slice still packs four registers in one row),
the router's pin-access settings for the M1 pins (``-min_access_points``, the via-in-pin layers), and a lower
density in the lane-group bands of the macro row, where the densest bins stay at 0.83 to 0.86 of their area
after padding (0.90 without).

Global-route layer adjustment
-----------------------------

The global route of the padded build (commit 6abaf55 files) loads the layers unevenly. M2, which also carries
the pin access of every M1 pin, is the fullest layer, and M7 is almost empty:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              453516        260943           57.54%             0 /  0 /  0
   M3              612270        294942           48.17%             0 /  0 /  0
   M4              474352        226582           47.77%             0 /  0 /  0
   M5              477723        131952           27.62%             0 /  0 /  0
   M6              332535        155733           46.83%             0 /  0 /  0
   M7              332616         17240            5.18%             0 /  0 /  0

The stage uses one adjustment of 0.25 on M2 to M7. Two trials of the global-route stage on the same clock-tree
database (four threads, beside the clean build's detailed route) raised it on the lower layers and lowered it
above. With 0.55 on M2, 0.40 on M3, 0.25 on M4 and 0.15 on M5 to M7 the first route had no overflow (M2 demand
171,816), but the incremental route after the slew repair stopped with ``[ERROR GRT-0116] Global routing
finished with congestion``. With 0.45 on M2, 0.35 on M3, 0.25 on M4 and 0.15 above, the stage finished:

.. code-block:: text

   M2              325084        209185           64.35%             0 /  0 /  0
   M3              510042        273202           53.56%             0 /  0 /  0
   M5              535596        155322           29.00%             0 /  0 /  0
   M7              381756         22819            5.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 764542 um

.. list-table::
   :header-rows: 1

   * - Adjustment (M2, M3, M4, M5 to M7)
     - M2 demand
     - Wire length (um)
     - Overflow
     - Setup, hold at global route (ps)
     - Stage (s)
   * - 0.25 on all (build)
     - 260,943
     - 750,556
     - 0
     - +10.1, +5.9
     - 1,099 (eight threads)
   * - 0.55, 0.40, 0.25, 0.15
     - 171,816
     - 773,617
     - stopped in the first incremental route
     - not reached
     - 869 (four threads)
   * - 0.45, 0.35, 0.25, 0.15
     - 209,185
     - 764,542
     - 0
     - +5.2, +8.0
     - 1,703 (four threads)

So a fifth of the M2 demand can move up for 2% more wire and 5 ps of setup. Whether it shortens the detailed
route is not known: no detailed route was run on that database, since two routes do not fit in memory together.

First complete detailed route of the new outline
------------------------------------------------

The clean build of commit 6a9d2da (runs/clean_build.rst) routed the padded layout to the end at eight
threads, beside other work on the machine (load 11 to 17 on 15 cores during its second and third passes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28470.
   [INFO DRT-0267] cpu time = 05:38:43, elapsed time = 00:44:14, memory = 18835.18 (MB), peak = 20673.89 (MB)
   ...
   droute: 0 violations remain
   14_droute: 13268.04 s, 23871080 kB

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it, new outline
     - Time (min)
     - Markers after it, previous outline
     - Time (min)
   * - 0
     - 28,470
     - 44
     - 29,227
     - 46
   * - 1
     - 5,148
     - 66
     - 6,246
     - 67
   * - 2
     - 4,028
     - 61
     - 5,235
     - 46
   * - 3
     - 127
     - 31
     - 162
     - 31
   * - 4 to 6
     - 4, 4, 0
     - 18
     - 4, 4, 0
     - 13
   * - In all
     - 0
     - 221
     - 0
     - 210

So the padding took a sixth of the markers off each early pass but none of the time: passes 1 and 2 cost an
hour each whatever their count, and the route took 3.7 hours against the hour aimed at. Pass 2's 61 minutes
against 46 may be partly the machine's load. Most of the markers of every pass before the third are M2
end-of-line keep-outs spread over the whole core, which points at the M2 load of the global route (previous
section) more than at the partial-sum stacks.

Layer-wise capacity reduction
-----------------------------

The build of commit e2954e1 files (runs/pre_route_closure.rst) reserved 0.45, 0.35, 0.25 and 0.15 of M2, M3,
M4 and M5 to M7 at global route, with 764,475 um of global routes against 750,556 um, and was detailed-routed at
eight threads while other jobs used up to seven more cores.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23821.
   [INFO DRT-0267] cpu time = 05:00:58, elapsed time = 00:38:55, memory = 18662.65 (MB), peak = 20806.64 (MB)
   [INFO DRT-0199]   Number of violations = 3810.
   [INFO DRT-0267] cpu time = 08:51:56, elapsed time = 01:09:30, memory = 20584.86 (MB), peak = 23260.93 (MB)
   [INFO DRT-0199]   Number of violations = 3050.
   [INFO DRT-0267] cpu time = 06:09:02, elapsed time = 00:48:40, memory = 20144.55 (MB), peak = 23260.93 (MB)
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0267] cpu time = 03:30:19, elapsed time = 00:27:54, memory = 19816.98 (MB), peak = 23260.93 (MB)
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 25:10:34, elapsed time = 03:20:52, memory = 19375.01 (MB), peak = 23260.93 (MB)
   14_droute: 12124.11 s, 23819192 kB

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers, layer-wise reduction
     - Minutes
     - Markers, clean build
     - Minutes
   * - 0
     - 23,821
     - 39
     - 28,470
     - 44
   * - 1
     - 3,810
     - 70
     - 5,148
     - 66
   * - 2
     - 3,050
     - 49
     - 4,028
     - 61
   * - 3
     - 71
     - 28
     - 127
     - 31
   * - 4 and after
     - 8, 7, 6, 6, 0
     - 16
     - 4, 4, 0
     - 18
   * - In all
     - 0
     - 201
     - 0
     - 221

Six markers stayed through passes 6 and 7, and pass 8, which took 11 minutes, cleared them.

The pass-1 markers, binned with scripts/drc_map.py on the global-routed database:

.. code-block:: text

   region          markers  area_um2  per_100_um2  M1   M2    M3    M4   M5
   psum column 0   129      551       23.4         0    54    30    38   2
   psum column 1   123      456       27.0         1    57    33    25   1
   psum column 2   159      456       34.9         1    67    55    22   6
   psum column 3   126      456       27.6         4    61    36    14   5
   operand stacks  92       280       32.9         5    19    49    11   3
   bank pin edges  14       599       2.3          0    4     1     5    0
   centre          423      2516      16.8         3    258   99    53   0
   power straps    179      9045      2.0          0    0     0     147  20
   elsewhere       2565     13978     18.4         44   1483  657   233  44
   type  Lef58EolKeepOut 1755  Metal Spacing 832  Lef58SpacingEndOfLine 407  Short 367  Recheck 295

The reduction took a sixth of the markers off pass 0, a quarter off passes 1 and 2, and halved the density in
the partial-sum stacks, and the whole route took 201 minutes against 221, but pass 1 still took 70 minutes. The markers are spread over the whole
core at 17 to 35 per 100 um2, most of them still M2 end-of-line keep-outs, so the time of each early pass
follows the core's cell density and the M1 pin access rather than any one region.

Pass schedule
-------------

The release 1.0 build (runs/clean_build.rst) spent its detailed route like this, at eight threads on an
otherwise idle machine:

.. code-block:: text

   pass 0   22,699 markers   35 min   every net routed
   pass 1    3,729 markers   53 min   every net routed again
   pass 2    2,585 markers   57 min   every net routed again
   pass 3       74 markers   29 min   only the nets at markers
   pass 4 to 6   9, 9, 0     18 min

The third pass routed every net again for a third of the markers, where the fourth, which routes only the
nets at markers with a higher marker cost, removed 97% of them in half the time. flow/droute.tcl now runs the
router step by step (``detailed_route -single_step_dr`` and ``drt::step_dr``): the first two passes with the
router's own settings, then passes that route only the nets at markers, from the third on. Run on the release
build's global-route database (13_groute.odb, commit a602e4a) at eight threads with nothing else on the
machine but six view sessions in its first five minutes, the stage printed:

.. code-block:: text

   droute: pass 0 (7  0 3 8  0 8 0.95 1 1): 22699 markers, 2588 s
   droute: pass 1 (7 -2 3 8  8 8 0.95 1 1): 3729 markers, 4303 s
   droute: pass 2 (7  0 8 8 32 8 0.95 0 0): 102 markers, 2042 s
   droute: pass 3 (7 -1 8 8 32 8 0.95 0 0): 4 markers, 281 s
   droute: pass 4 (7 -2 8 8 32 8 0.95 0 0): 2 markers, 70 s
   droute: pass 5 (7 -3 8 8 32 8 0.95 0 0): 2 markers, 15 s
   droute: pass 6 (7 -4 8 8 32 8 0.95 0 0): 0 markers, 161 s
   droute: 0 violations remain
   Total wire length = 632534 um.
   Total number of vias = 801515.
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:38:47
   Maximum resident set size (kbytes): 23481832

.. list-table::
   :header-rows: 1

   * - Schedule
     - Markers after passes 0, 1, 2, 3
     - Minutes of passes 0, 1, 2, 3 and after
     - Stage (s)
     - Wire (um), vias
   * - Router's own (release 1.0 build)
     - 22,699, 3,729, 2,585, 74
     - 35, 53, 57, 29, 18
     - 11,639
     - 632,230, 801,198
   * - Third pass on the nets at markers only
     - 22,699, 3,729, 102, 4
     - 43, 72, 34, 5, 4
     - 9,527
     - 632,534, 801,515
   * - Same schedule, clean build of commit 4552d62
     - 22,699, 3,729, 102, 4
     - 43, 59, 36, 6, 5
     - 9,046
     - 632,534, 801,515

The first two passes left exactly the release build's counts, so the step-by-step passes do what the router's own
do. They took longer than in the release build, though (43 against 35 minutes, 72 against 53), and the router's
own lines put it in the work, not the waiting: 5:30:40 and 9:10:08 of processor time for the two passes, against
4:29:07 and 6:50:28. A control run of the router's own schedule (``detailed_route`` without ``-single_step_dr``)
on the same database, started after the whole sign-off run (runs/clean_build.rst) with nothing else on the
machine but a picture in its first two minutes, printed for its first pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22699.
   [INFO DRT-0267] cpu time = 05:12:23, elapsed time = 00:40:11, memory = 18404.59 (MB), peak = 20137.88 (MB)

It was stopped in its second pass. Its progress lines tracked the step-by-step run's within a minute (40% at 9:21
against 9:12, 80% at 27:58 against 27:54, where the release build read 8:22 and 24:19). So most of the longer
passes is the machine's pace between 10:00 and 15:00 UTC, when these runs were made, against 04:51 to 08:05 UTC,
when the release build routed, and the step-by-step mode itself costs at most the remaining 7% of the first pass.
The stage took 35 minutes less than the router's own schedule in the release build (9,527 s against 11,639 s),
with the same wire length and vias to 0.05%. Scaled by the control's pass 0 (40:11 against 34:45), the schedule
would take about 137 minutes at the release build's pace; that is an estimate from these two runs, not a run.

The clean build of commit 4552d62 (runs/clean_build.rst) then ran the stage from an empty folder with nothing
beside it, from 16:49 to 19:20 UTC, and left the same markers after every pass and the same wire and vias:

.. code-block:: text

   droute: pass 0 (7  0  3  8  0  8 0.95 1 1): 22699 markers, 2609 s
   droute: pass 1 (7 -2  3  8  8  8 0.95 1 1): 3729 markers, 3554 s
   droute: pass 2 (7  0  8  8 32  8 0.95 0 0): 102 markers, 2166 s
   droute: pass 3 (7 -1  8  8 32  8 0.95 0 0): 4 markers, 332 s
   droute: pass 4 (7 -2  8  8 32  8 0.95 0 0): 2 markers, 94 s
   droute: pass 5 (7 -3  8  8 32  8 0.95 0 0): 2 markers, 20 s
   droute: pass 6 (7 -4  8  8 32  8 0.95 0 0): 0 markers, 202 s
   14_droute: 9045.65 s, 23568020 kB

The second pass took 59 minutes (7:37:44 of processor time) against 72 (9:10:08) in the earlier run of the
schedule, the first 43.5 against 43.

Second pass on the nets at markers
----------------------------------

In the third pass, routing only the nets at markers had removed 97% of them in a third of the time that routing
every net again took. The second pass had not been tried that way, because the first pass leaves 22,699 markers
spread over the whole core, so that nearly every worker holds some. But a worker in that mode routes only the
nets at its markers, not all of its nets, and the first pass's markers are on a minority of the nets. The second
pass now uses the later passes' settings (``{7 -2 8 8 32 8 0.95 0 0}``: offset -2 as before, eight maze
iterations, marker cost 32, ripup mode 0, guides not followed). flow/droute.tcl of commit a8a1da9 ran on the
global-route database of the clean build of commit 4552d62 (13_groute.odb, MD5 b38eff38...), at eight threads
from 22:23 to 00:21 UTC, with two stage profiles at four threads beside it in its first hour (runs/clean_build.rst,
sections The global route's hold repair, read in full and Where the clock tree stage spends its time). The file
that ran differs from the committed one only in its comment lines:

.. code-block:: text

   droute: pass 0 (7  0  3  8  0  8 0.95 1 1): 22699 markers, 2597 s
   droute: pass 1 (7 -2  8  8 32  8 0.95 0 0): 361 markers, 3103 s
   droute: pass 2 (7  0  8  8 32  8 0.95 0 0): 16 markers, 526 s
   droute: pass 3 (7 -1  8  8 32  8 0.95 0 0): 12 markers, 120 s
   droute: pass 4 (7 -2  8  8 32  8 0.95 0 0): 12 markers, 64 s
   droute: pass 5 (7 -3  8  8 32  8 0.95 0 0): 0 markers, 311 s
   droute: 0 violations remain
   Total wire length = 633854 um.
   Total number of vias = 808180.
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:53:08
   Maximum resident set size (kbytes): 23840700

.. list-table::
   :header-rows: 1

   * - Schedule, same global route
     - Markers after passes 0, 1, 2, 3
     - Minutes of passes 0, 1, 2, 3 and after
     - Stage (s)
     - Wire (um), vias
   * - From the third pass on, nets at markers only (clean build of commit 4552d62)
     - 22,699, 3,729, 102, 4
     - 43, 59, 36, 6, 5
     - 9,045.7
     - 632,534, 801,515
   * - From the second pass on, nets at markers only (commit a8a1da9)
     - 22,699, 361, 16, 12
     - 43, 52, 9, 2, 6
     - 6,788
     - 633,854, 808,180

The first pass took the same time as in the clean build (2,597 s against 2,609 s), so the machine's pace was the
same. The second pass took 52 minutes (6:37:47 of processor time) against 59 (7:37:44) and left a tenth of the
markers, and the third pass then had 16 left after 9 minutes where it had 102 after 36. The stage took 2,258 s,
38 minutes, less than in the clean build, for 0.2% more wire and 0.8% more vias. Twelve markers stayed through
passes 3 and 4; pass 5 cleared them. The first pass, 43 minutes, is now the largest part.
