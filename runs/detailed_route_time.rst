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
