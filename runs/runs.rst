Runs
====

Each row is a run that decided something, with its record beside this file. Slack is the functional mode at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates, 30 ps setup and 8 ps hold uncertainty and
placement parasitics. Overflow is global placement's estimate of routing congestion, since no run has been routed.
No run has reached DRC. Area is the standard cells and macros of the netlist or the placed database.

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

The damaged databases that show the flow's stops and check_floorplan failing are described in flow_checks.
The four-state reset check, and its run on a damaged copy of the RTL, are in reset_x_check.
