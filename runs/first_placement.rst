First placement
===============

The netlist of 65,633 cells (LANES = 32, LVT and SLVT) went through every stage to the placed database. The core
came out at 247.86 x 82.62 um for 49.9% starting utilization, with five columns of 32.83 um between the macros.

Scan stitching stopped, as it should, because 16 chains cannot hold the flops within the limit:

.. code-block:: text

   scan_stitch: 6687 clk flops, 52 hclk flops, 16 chains
   scan_stitch: chain 0 has 52 flops
   Error: scan_stitch.tcl, 134 scan_stitch: chain 1 has 445 flops, over 400

To reach placed timing, the stitching and repair stages were run once more with the limit raised to 450 in
flow/settings.tcl, and the limit was then set back to 400. SCAN_CHAINS in rtl/pdec.sv must become 18 (17 decoder
chains of about 393 flops and the fabric chain), or 20 for margin.

Timing at placement
-------------------

.. code-block:: text

   tns max -518247.0
   wns max -311.5
   worst slack min -9.0
   Design area 11093 um^2 54% utilization.

All 2,232 violating endpoints start at three execute-stage registers of the scheduler (``log_width``, ``e_kind``,
``e_beat``) and end at the lane-group registers (``output_reg``, ``stage*_reg``, ``leaf_reg``). On the worst path,
from ``u_core.u_scheduler.log_width[0]`` to ``u_core.g_group[3].u_group.output_reg[17]``, the control decode and
four buffers across the macro row take 355 ps, operand selection 358 ps and the lane's f/g 534 ps. The lane
operation fits the period and the decode in front of it does not, so the fix is in the RTL: the selects and
write chunks are to be registered in each lane group one cycle earlier. The only other path is the SC leaf
decision into the partial sums at -8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, clk
     - -311.5 ps
   * - TNS, clk
     - -518.2 ns
   * - Worst hold (ideal clocks)
     - -9.0 ps
   * - Placement congestion (global placement estimate)
     - 1.16
   * - Placed utilization
     - 54.2%
   * - Area
     - 11,093 um2

Global placement took 17.5 minutes, most of it in the timing-driven repair. The early sign-off run on this
database passed lock, placement (taps), exceptions, constrained and sdc in 2 minutes 15 seconds. Routing, the
clock tree and the real overflow were not run.
