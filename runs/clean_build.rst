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
