First routed run
================

The fifth clock-tree build (commit 3ff1c7f flow, eight threads) went through global route with no overflow and
positive slack, and detailed route then started from ``13_groute.odb``.

.. code-block:: text

   Total          2623092        995090           37.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 693900 um
   worst slack max 8.5
   worst slack min 9.2
   13_groute: 1456.04 s, 3392920 kB

Global route used 38% of the routing resources, with M2 the fullest at 52.9%. Detailed routing nevertheless
ended its first pass with 29,254 violations after 42 minutes, its second with 6,313 after another 58 minutes
and its third with 5,142 after 48 more, and was still running when this record was written:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 7305 violations.
       Completing 60% with 14188 violations.
       Completing 100% with 24324 violations.
   [INFO DRT-0199]   Number of violations = 29254.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 22892 violations.
   [INFO DRT-0199]   Number of violations = 6313.
   [INFO DRT-0199]   Number of violations = 5142.

Cause
-----

The violations appear in bursts as the router reaches particular parts of the die, not evenly, which points to
local crowding rather than a shortage of tracks. A count of cell area in 5 x 5 um bins of the global-route
database finds the fullest bins beside the SRAMs' pin edges, where the register sites stack the operand and
output registers:

.. list-table::
   :header-rows: 1

   * - Bin (um)
     - Placed
     - After global route
   * - x 75 to 80, y 35 to 40
     - 0.97
     - 1.18
   * - x 220 to 225, y 35 to 40
     - 0.90
     - 1.05
   * - x 170 to 175, y 35 to 40
     - 0.84
     - 1.02
   * - bins at 0.9 or more
     - 2
     - 16

The fullest bin holds 53 register-site flops, which the site script fixes in bit-sliced stacks before
placement, and 78 hold buffers:

.. code-block:: text

   site                   53  19.32 um2
   hold                   78   5.69 um2
   clk                     6   1.55 um2

The stacks alone fill 77% of the bin. Between placement and global route the bins then took the hold buffers
of the scan chains and of the SRAM inputs (6,035 in all) and the tie cells of the SRAM mask pins, which are
split to one tie cell per pin (up to 49 in one bin). Cells at that density leave the router no room to reach
the M1 pins of the cells and the M4 pins of the SRAMs.

A trial kept a partial placement blockage of 60% over a 6 um strip beside each SRAM's pin edge during global
placement (removed before legalization, since the detailed placer treats it as a hard blockage and then
failed with DPL-0004 on 1,911 cells). The fullest bin stayed at 1.00, because the stacks lie just outside the
strip, and placed setup fell from +86.7 ps to -21.5 ps. The trial ran on six threads, which by itself changes
the placement (runs/clean_build.rst), so the slack is no fair comparison, but the density is. The blockage is
not kept.

Next steps
----------

- Spread the register-site stacks so that each bin of a stack keeps room for its hold buffers, or set the
  sites apart by a gap column, and judge the change by the fullest bins after global route.
- Review the 10 ps hold margin of the repair steps against the extracted fast-corner hold, since most of the
  6,035 hold buffers sit on the scan chains' SI pins.
- Tie each SRAM's mask pins from one tie cell beside the macro instead of one cell per pin.
