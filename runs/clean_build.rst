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

The thread count changes the result. At six threads global route ended at -27.0 ps of setup and +5.5 ps of
hold, where the eight-thread build of the same files ended at +8.5 ps and +9.2 ps:

.. code-block:: text

   six threads:   worst slack max -27.0   worst slack min 5.5    Design area 10968 um^2 57% utilization.
   eight threads: worst slack max 8.5     worst slack min 9.2    Design area 10986 um^2 57% utilization.

The Makefile pins THREADS at 8, and the stage signatures include it, so a run at another count rebuilds every
stage. Whole ``make signoff`` from a clean checkout, with the time of the detailed route, fill, GDS, views
and sign-off stages, is still to be run.
