Placement after the scheduler fix
=================================

The RTL was changed after the first placement: the lane groups now register their operand selects
(``operand_pick``) a cycle ahead, and the partial-sum unit was rewritten. Two runs followed.

The first took rtl/ with SCAN_CHAINS still at 16. Stitching stopped as before ("chain 1 has 448 flops, over
400"), and stitching and repair were run once more with the limit raised to 450 to reach placed timing. The limit
was set back to 400 afterwards.

The second is a clean ``make place`` from synthesis after SCAN_CHAINS became 20, followed by
``make check-floorplan constraints early``. Every stage passed, and so did the checks:

.. code-block:: text

   scan_stitch: chain 0 has 52 flops
   scan_stitch: chain 1 has 354 flops
   tns max 0.0
   wns max 0.0
   worst slack max 48.9
   worst slack min -9.0
   Design area 10162 um^2 53% utilization.
   check_floorplan: PASS
   SIGNOFF PARTIAL pdec (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - rtl/ of 23:57, S = 16
     - Clean run, S = 20
   * - Cells after synthesis
     - 65,633
     - 57,357
     - 57,308
   * - WNS, clk (ps)
     - -311.5
     - +38.5
     - +48.9
   * - TNS (ns)
     - -518.2
     - 0
     - 0
   * - Worst hold, ideal clocks (ps)
     - -9.0
     - -9.1
     - -9.0
   * - Area (um2)
     - 11,093
     - 10,180
     - 10,162
   * - Placed utilization
     - 54.2%
     - 52.8%
     - 52.7%
   * - SLVT share after repair
     - n/a
     - 8.1%
     - 5.1%

In the clean run the nearest paths are the survivor valid bit of the sorter into the partial sums (+48.9 ps, 873
endpoints), the frozen bit of the scheduler into the partial sums (+53.6 ps) and the operand selects into the lane
results (+70 ps). The clock tree, its skew and routing are still to come out of this margin.

Stage times of the clean run on 8 threads: synthesis 3 minutes 53 seconds in Yosys (5 minutes with the flow's
own steps), floorplan 18 s, macros 2 s, pins 2 s, power grid 70 s, taps 1 s, scan swap 3 s, register sites 4 s,
global placement 761 s, scan stitching 19 s, repair and legalization 123 s. ``make place`` took 21 minutes 10
seconds and the early sign-off run 1 minute 45 seconds. Global placement estimated a routing congestion of 1.17,
which routing has not yet confirmed.
