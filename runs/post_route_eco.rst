Post-route ECO
==============

The first routed layout missed, in sign-off's whole run (commit 6209b6b): setup -51.3 ps at SS in func (352
endpoints), 138 pins over the 0.32 ns Liberty slew, 127 ports meeting logic directly, port skew 63.9 ps
against 50 ps, and in shift mode rst_n's path through the test-mode reset bypass (setup -2.9 ns, hold
-92 ps). Global-route parasitics had shown +8.5 ps and no slew miss, so the misses come from the difference
between estimated and extracted wires, and repair has to see the extraction. flow/eco.tcl does that on the
routed database (specification, section Post-route ECO).

Trials on the working database
------------------------------

The trials ran on the working build's routed database (14_droute.odb of the commit 3ff1c7f flow), which the
committed files do not rebuild (runs/clean_build.rst); they judged the script, not the design's figures.

Extraction. With the platform's rules and via resistances, the round's own extraction read exactly what
sign-off had read on the same layout:

.. code-block:: text

   eco: eco_round1_start setup -51.3 ps (TNS -4474.2 ps), hold -92.7 ps, 178 slew or capacitance misses
   sign-off:  setup/func/SS -0.051277 ns, 352 of 14420 endpoints miss, by 4.474 ns in all
              hold/shift/SS -0.092415 ns, rst_n to u_reset_sync.u_sync.stage_1/D

The hold figure is the shift-mode check of the reset inputs, which the round sets on top of the functional
constraints.

Repair against the extraction. The resizer closed setup by sizing alone:

.. code-block:: text

   [INFO RSZ-0094] Found 572 endpoints with setup violations.
       final |  0 |  195 |  0 |  0 |  0 | +0.0% |  10.286 | ... | u_core.g_group\[2\].u_group.leaf_reg\[1\]/D
   [INFO RSZ-0051] Resized 195 instances: 35 up, 0 up match, 0 down, 160 VT
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   eco: 419 new or resized cells to legalize
   eco: 952 nets changed, 709 routed ones cleared

Clock slew. Four clock pins were over 60 ps at SS: two lane-group gates 39 um from their leaf buffer
(105.5 ps), the ingress descriptor gate (70.0 ps) and an SRAM clock buffer's input (69.5 ps). A halfway buffer
was added for each group of far loads (three buffers). A first trial with 5 ps of margin below the limit also
picked a first-level tree buffer at 56.2 ps, which would have delayed half of the tree, so the margin is 0.

Port registers. A first trial moved every port register clocked more than 40 ps (derated) before the mean
arrival. It put 18 ingress registers, which sign-off had passed, behind a shared chain whose last BUFx2 drove
16 registers at 82 ps of slew, and global-route parasitics of the trial's result showed their input-port
hold at -18.8 ps, since a later capture clock eats the port's hold budget. The threshold is now 45 ps, and the last buffer of a chain
has the leaf driver's size. At 45 ps two registers move to a leaf near the mean (u_egress.read_pointer,
u_kept_index.pick_group[7]) and three are delayed by chains (queue[108], queue[109], syndrome_reg[14]).

Detailed route in the ECO loaded the whole routed design: 30 GB, beside the clean build's detailed route
(16 to 21 GB) on a 48 GB machine. That trial was stopped before it ran out of memory, so the ECO's routing was
not tried on the working database. A second round, run in its own session on the first round's result before
routing, started at +13.8 ps of setup and -6.5 ps of hold and added 89 hold buffers, which showed its path
through the script. Another trial failed with a garbled Tcl command because its script was
edited while OpenROAD was reading it; trials now run from a copy.

Clean build, first round
------------------------

The first round ran as stage 15_eco of the clean clone's build (commit 200e2e0 files, eight threads) on its
detailed route (runs/clean_build.rst). Its start extraction and repair:

.. code-block:: text

   eco: eco_round1_start setup -46.5 ps (TNS -6560.7 ps), hold -80.9 ps, 99 slew or capacitance misses
   eco: 4 clock buffers added for slew
   eco: clk: 0 port registers moved to leaves near the mean arrival, 0 buffer chains added
   eco: 151 ports buffered
   [INFO RSZ-0038] Inserted 7 buffers in 9 nets.
   [INFO RSZ-0094] Found 889 endpoints with setup violations.
       final |  0 |  144 |  0 |  2 |  0 | +0.0% |  10.010 | ... | u_core.g_group\[2\].u_group.operand_b_reg\[4\]/D
   [INFO RSZ-0051] Resized 144 instances: 62 up, 0 up match, 0 down, 82 VT
   [INFO RSZ-0046] Found 125 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 136 hold buffers.
   eco: 403 new or resized cells to legalize
   eco: 840 nets changed, 538 routed ones cleared

Against the extraction, setup reached +10.0 ps and hold +10.0 ps (the shift-mode reset hold included), with no
port register far enough from the mean arrival to move. The round then crashed in its detailed route:

.. code-block:: text

   15_eco: 4573.45 s, 31426580 kB
   Command terminated by signal 11

The crash's lines did reach make's own output (the stage's log file ends at a 4 kB block boundary, since
OpenROAD writes it in blocks). The router had read the whole design, assigned tracks to every net (308,738
vertical and 216,416 horizontal wires, as in a first routing), and after its first pass reported nearly every
net as broken before the crash:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   Error: _023924_ 2 pin not visited #guides = 7
   Error: checkConnectivity break, net _000001_
   Objs not visited:
   frPathSeg: begin (124209 7677 ) end ( 124209 7875 ) layerNum 6
   ...                                            (11,875 nets so reported, 3.0 million lines in all)
   make: *** [Makefile:115: build/flow/15_eco.odb] Error 139

Net _000001_ was not among the 840 nets that the round changed. A test session read the clean build's
14_droute.odb, listed each net's wire, ran extract_parasitics as the round does and listed them again: all
63,632 routed nets' wires changed their encoding (_000001_: 116 entries before, 112 after). Extraction
orders each net's wire for its resistance network, and the router read the reordered wires as broken. The
round extracted in the session that then routed, so every net it had not cleared looked broken to the router.

The ECO was therefore split (commit f320ece): each round extracts in a session of its own that writes only the
SPEF (flow/extract.tcl), repairs and routes globally in a second session that reads that SPEF (flow/eco.tcl),
and routes in detail in a third (flow/eco_route.tcl). No session that extracts writes a database.

Clean build, first round routed
-------------------------------

The split round (commit f320ece files) reran on the clean clone's detailed route. Extraction alone took 73 s;
the repair read exactly the figures of the crashed attempt and made the same changes in 463 s:

.. code-block:: text

   eco: eco_round1_start setup -46.5 ps (TNS -6560.7 ps), hold -80.9 ps, 99 slew or capacitance misses
   eco: 403 new or resized cells to legalize
   eco: 840 nets changed, 538 routed ones cleared
   eco: wrote build/flow/15_eco_groute.odb

The detailed route in its own session did not keep the uncleared wires as they were. It assigned tracks to
every net (308,738 vertical wires, as many as the first detailed route) and its first pass took 39 minutes, but
starting from the remaining wires it ended that pass with 4,792 violations instead of 29,227:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4792.
   [INFO DRT-0199]   Number of violations = 863.
   [INFO DRT-0199]   Number of violations = 754.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 4.
   ...
   eco_route: 0 routing violations remain
   15_eco_route: 9768.80 s, 24324628 kB

A trial beside it ran the router step by step (detailed_route -single_step_dr, then drt::step_dr with ripup
mode 3 for the first pass) on the same database at four threads. It reached the same memory at the same pace
as a full pass (8.9 GB at 10%, 15.9 GB at 20%), brought the machine to 41 of 47 GB, and was stopped, so no
cheaper routing of an ECO was found. Because each round's routing costs about as much as detailed route, the
build runs one round (make ECO_ROUNDS=2 adds the second).

Whole sign-off of the clean build
---------------------------------

``make -j4 signoff`` on 15_eco.odb (commit cb8518c files) failed structure, equiv, gatesim, power, ir and the
own scan flush:

.. code-block:: text

   fail drivers: 151 nets with drivers that can fight ...: ahb_haddr[0], ahb_haddr[1], ...
   fail undriven: 93 undriven nets and pins ...: eco_port_buffer_0.A, eco_port_buffer_1.A, ...
   fail outputs: 58 of 101 outputs differ from the synthesised netlist: ahb_hreadyout, ahb_hresp, ...
   error run: the workload test=workload fails on the final netlist: BENCH FAIL

The ECO's port buffers put each port on a new net (eco_port_net_N) and left the port's name on the inner net,
so the written Verilog joined each port to its inner net as well: a short in the netlist, not in the layout,
whose LVS passed. flow/final.tcl now gives each port's net the port's name and stops if any port is left on a
net of another name; on 15_eco.odb that condition holds for all 151 buffered ports ("final: port ahb_haddr[0]
is on net eco_port_net_0"). With it (commit ea55eff), the rerun of the final stage renamed 151 nets and the
whole run gave:

.. code-block:: text

   PASS  structure    7 of 7      PASS  equiv      6 of 6      PASS  gatesim    24 of 24
   PASS  routing      6 of 6      PASS  drc        3 of 3      PASS  lvs        7 of 7
   PASS  power        4 of 4      PASS  ir         2 of 2      PASS  mutants    2 of 2
   OPEN  slack        33 of 36    OPEN  clocks     15 of 16    OPEN  electrical 7 of 13
   fail setup/func/SS: -0.032961 ns ... surv_valid_reg/QN to u_core.u_psum.g_column[2].psum_reg[33]/D;
        272 of 14554 endpoints miss, by 1.983 ns in all
   fail hold/func/FF: -0.004854 ns ... g_group[1].u_group.output_reg[61]/QN to ...stage_reg[58]/SI;
        6 of 14546 endpoints miss
   fail port_skew/func/SS/clk: 0.054759 ns (at most 0.05), u_core.u_path_ctrl.metric_reg[45]/CLK
   fail slew/func/SS: 68 pins over; worst _058537_/B 0.3375 ns (at most 0.32)
   drop/VSS 2.187 % (at most 3), 15.3 mV
   SIGNOFF FAIL pdec (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

The record check failed only because the pending list still held a row for it; it wrote runs/signoff.csv.
The own checks: reset (four-state) PASS, scan flush of the final netlist PASS (20 chains), register sites
PASS (2,860 of 2,860 at 0.000 um, none out of order), cells PASS (63,513 logic cells, SLVT 22.8% of cells),
clock measurement FAIL (3 clock pins over 60 ps at SS, worst 64.1 ps; clk insertion 328.0 / 372.6 / 502.8 ps,
skew 174.8 ps, 97.4 ps over the port registers).

What the misses show (read from the reports, not yet acted on):

- The worst setup path starts at the sorter's surv_valid_reg, which the round's clock slew fix had put behind
  its own buffer (eco_clock_slew_1_3, 35 ps later launch), and fans out through a 64-load buffer
  (place6815, 149 ps) into the partial-sum column logic. The repair saw the new clock buffer without extracted
  parasitics.
- The slew misses are inputs 10 to 17 ps over at SS, mostly B and A2 pins. One of them, _059949_/A2
  (0.332 ns), is the load of place6815 on that worst path; the nets of the others were not traced.
- The detailed route of the round re-routed every net, so wires that the repair had seen moved; a second round
  extracts the routed result and repairs it, at the cost of another routing pass (about 2.7 hours).

Second round, repair only
-------------------------

After the whole run, the second round's extraction and repair ran on 15_eco.odb (``make ECO_ROUNDS=2
build/flow/16_eco_groute.odb``, commit ea55eff files; 16_extract and 16_eco). Its own extraction read
exactly what sign-off had read on the same layout:

.. code-block:: text

   eco: eco_round2_start setup -33.0 ps (TNS -1983.3 ps), hold -4.9 ps, 89 slew or capacitance misses
   eco: 2 clock buffers added for slew
   [INFO RSZ-0094] Found 533 endpoints with setup violations.
       final |  0 |  88 |  0 |  8 |  0 | +0.0% |  9.118 | ... | u_core.u_psum.g_column\[1\].psum_reg\[264\]/D
   [INFO RSZ-0051] Resized 88 instances: 47 up, 0 up match, 0 down, 41 VT
   [INFO RSZ-0032] Inserted 46 hold buffers.
   eco: 125 new or resized cells to legalize
   eco: 274 nets changed, 215 routed ones cleared

So the round repairs setup to +9.1 ps against the extraction (10 ps asked) with 88 resizes and 8 clones, and
hold with 46 buffers. Its detailed route (about 2.7 hours) did not run in this session, so these are the
repair's own figures, not a routed result.

Threshold-voltage swap without routing
--------------------------------------

Every round so far routed every net again because its repair resized and added cells. A swap between LVT and
SLVT cells of one function and size needs no routing at all: the platform's LEF views of the two differ only in
the implant layers (LVTN and LVTP against SLVTN and SLVTP), and the pins and routing obstructions are the same.
Each round therefore swaps first (flow/eco_swap.tcl), and its repair then starts from the swapped layout with
the same extraction.

Two trials on the previous outline's clean detailed route (14_droute.odb and its extraction, commit ea55eff
files) found how the swap must be made. The resizer's swap inside the repair session crashed when the global
router had not been started (``grt::GlobalRouter::addDirtyNet`` in ``odb::dbInst::swapMaster``, signal 11);
with the router started, the swap reached the right figures but left 171 nets without wires:

.. code-block:: text

   eco_swap: eco_round1_swap_start setup -46.5 ps (TNS -6560.7 ps), hold -80.9 ps
   [INFO RSZ-0051] Resized 81 instances: 0 up, 0 up match, 0 down, 81 VT
   eco_swap: eco_round1_swapped setup -30.8 ps (TNS -1718.1 ps), hold -80.9 ps
   [WARNING ODB-0232] Net _000023_ is not routed.
   ...                                   (171 nets)

A session that swapped three cells with the database's own ``swapMaster`` and no resizer kept every wire, so
the global router's dirty-net handling drops them. The swap is now listed in one session and applied with
``swapMaster`` in a second, which reads the same setup figure back with every net routed:

.. code-block:: text

   eco_swap: 81 swaps listed in build/flow/reports/15_swap.txt
   eco_swap: 81 cells swapped to another threshold voltage
   eco_swap: eco_round1_swapped setup -30.8 ps (TNS -1718.1 ps), hold -80.9 ps
   eco_swap: wrote build/flow/15_swap.odb

The two sessions took 328 s and 161 s at four threads. On that layout the swaps alone do not close setup (the
worst paths already run on SLVT cells), and hold, slew and the clock pins still need cells, so its round would
still route. The repair after the swap ran on the swapped layout through its resizing (37 up, 29 VT, 3 clones)
and 136 hold buffers, and then stopped in legalization on the old layout's missing cell padding
(``DPL-0011 Padding check failed``), which the padded new outline has. The repair now locks swapped cells with
their wires, and it repairs hold with its 10 ps margin only once it has changed a wire; a round with no other
change repairs only a hold miss, so that a round which the swaps close runs no router.

.. list-table::
   :header-rows: 1

   * - Previous outline, routed, extracted
     - Setup at SS (ps)
     - TNS (ps)
     - Nets left unrouted
   * - Detailed route
     - -46.5
     - -6,560.7
     - 0
   * - After 81 swaps in the repair session
     - -30.8
     - -1,718.1
     - 171
   * - After the same 81 swaps applied with swapMaster
     - -30.8
     - -1,718.1
     - 0

Clean build of the locked outline
---------------------------------

The swap ran on the clean build's detailed route of the locked outline (commit 6a9d2da files, swap of commit
c7c4a4f; runs/clean_build.rst). The extraction read what sign-off's own extraction of the unswapped layout read,
and the swap closed setup with every wire kept:

.. code-block:: text

   eco_swap: eco_round1_swap_start setup -34.5 ps (TNS -1760.1 ps), hold -1.1 ps
   [INFO RSZ-0051] Resized 118 instances: 0 up, 0 up match, 0 down, 118 VT
   eco_swap: 118 swaps listed in build/flow/reports/15_swap.txt
   eco_swap: 118 cells swapped to another threshold voltage
   eco_swap: eco_round1_swapped setup 10.1 ps (TNS 0.0 ps), hold -1.1 ps

The whole run of the swapped layout (``make ECO_ROUNDS=swap signoff``) read setup +10.087 ps at SS, hold
-1.1 ps at FF on one endpoint, and 43 slew misses at SS. The round's repair then ran on the swapped layout for
its figures only. It would cut three far clock loads, buffer seven nets for slew and insert 182 hold buffers
against its 10 ps hold margin, which clears 188 routed nets, so its detailed route would route every net again
(about 2.7 hours). That route was not started in this session:

.. code-block:: text

   eco: eco_round1_start setup 10.1 ps (TNS 0.0 ps), hold -1.1 ps, 86 slew or capacitance misses
   eco: 3 clock buffers added for slew
   eco: 0 ports buffered
   [INFO RSZ-0038] Inserted 6 buffers in 7 nets.
   [INFO RSZ-0032] Inserted 182 hold buffers.
   eco: 381 nets changed, 188 routed ones cleared

.. list-table::
   :header-rows: 1

   * - Locked outline, clean build, extracted
     - Setup at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Slew misses at SS
     - Wires changed
   * - Detailed route
     - -34.5
     - -1.76
     - -1.1
     - not read (sign-off run stopped)
     - none
   * - After 118 swaps (whole run)
     - +10.1
     - 0
     - -1.1
     - 43
     - none

Routing only the changed nets, a probe on the signed-off layout
-----------------------------------------------------------------

The detailed route's own schedule (flow/droute.tcl) has passes that rip up only the nets at markers. A probe
asked whether such passes, run from the start, would route an ECO round's cleared nets and leave every other
wire alone. It ran at four threads on the swapped layout of commit 0d4bb91's run (15_swap.odb with its
extraction 15_eco.spef), outside make, and is not part of the flow.

The round's repair (flow/eco.tcl, ECO_ROUND=1) first ran as committed. It found nothing to do, as the layout
passes sign-off:

.. code-block:: text

   eco: eco_round1_start setup 10.0 ps (TNS 0.0 ps), hold 2.5 ps, 0 slew or capacitance misses
   eco: no wire changed and hold is met, no hold repair
   eco: 0 nets changed, 0 routed ones cleared

A copy with its hold-repair condition set true (one line changed, not committed) then repaired hold against the
round's 10 ps margin, which gives the router a realistic set of changed nets:

.. code-block:: text

   [INFO RSZ-0046] Found 154 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 151 hold buffers.
   eco: 151 new or resized cells to legalize
   eco: 302 nets changed, 0 routed ones cleared

The resizer had already dropped the changed nets' wires, so the round cleared none itself; the database held
354 nets without a wire. scripts/eco_route_probe.tcl then set the router up step by step and ran the schedule's
marker-only passes (ripup mode 0) from the start:

.. code-block:: text

   inc: 65106 nets, 354 without a wire
   inc: set-up 74 s
   inc: pass 0 (7 0 8 8 32 8 0.95 0 0): 0 markers, 0 s
   inc: routed 0, total 78 s
   inc: of nets with a wire before: 0 unchanged, 64752 changed; 354 routed anew

A marker-only pass finds no marker (an open net is not one) and routes nothing: the 354 nets stayed unrouted
(``routed 0``; the probe's last line counts them as routed anew only because they had no wire before). Its
comparison of each net's wire length and entry count read every other net as changed although no pass routed
anything, so the router writes every wire back in its own encoding at the end; whether any geometry moved was
not read. A second run with ripup mode 3 in its first pass was stopped after 25 minutes in that pass, at 20.7
GB (the first detailed route's first pass peaks at 20.7 GB too), to leave the machine to the clean build; its
result was not read. The installed
router has no pass mode here that routes only open nets, so the flow keeps the swap, which changes no wire.
