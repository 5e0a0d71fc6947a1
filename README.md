# Kirk-PDEC

Kirk-PDEC is the adaptive successive-cancellation list polar decoder of a 5G handset modem's downlink control
channel. It decodes each candidate by plain SC, checks the NR downlink CRC (CRC24C with the RNTI on its last 16
bits and the input interleaver applied), and reruns the candidate at list sizes 2 and 4 while the check fails
and the rerun ladder allows. Candidates arrive on a 128-bit AXI4-Stream, results leave on a 64-bit AXI4-Stream,
and an AHB-Lite slave on the 400 MHz fabric clock sets the ladder and reads the counters. The block is one flat
ASAP7 level (top module `pdec`) with ten SRAM macros, built for a 1.0 GHz decoder clock.

![Final layout of the locked outline](runs/final_layout.png)

The picture shows the final layout of the 247.05 x 82.35 um strip (clean build of commit 6a9d2da files with the
post-route threshold-voltage swap of commit c7c4a4f, drawn by `make picture`): the ten macros in one row (dark
grey), the scripted register columns (black; the four partial-sum stacks and the operand and stage registers
beside the bank pins), the lane groups' other registers (blue), path control (red), the scheduler (violet),
ingress (orange), egress (brown) and the fabric interface (pink). Pale cells are logic gates and buffers, and
the signal routing on M2 to M7 is drawn faintly beneath them. runs/global_route_layout.png and
runs/routed_layout.png show earlier builds.

## Status

The block is **not signed off**. The first whole sign-off run on the locked outline (`signoff run --record`
on a clean build of commit 6a9d2da files, finished with the threshold-voltage swap of commit c7c4a4f, `make
THREADS=8 ECO_ROUNDS=swap signoff`; runs/clean_build.rst) ends in SIGNOFF FAIL with 23 groups passed, setup met
at every corner, and these misses (the gate-level one since fixed in the testbench):

- Hold: -1.1 ps at FF in func and shift, one endpoint (a lane-group 3 stage register into the scan input of
  operand_a_reg[0], with 58.5 ps of clock skew against it). The ECO's hold repair needs a buffer, and any
  added cell needs a routing pass of every net (about 2.7 hours), which this build did not run.
- Slew: 43 pins over the 0.32 ns Liberty limit at SS (worst 0.3368 ns), 8 at TT, 56 at FF.
- Clock slew: 2 clock pins over 60 ps in sign-off's check at TT (80.9 ps at a lane-group 3 select register);
  the project's own measurement at SS reads 89.0 ps there and 3 pins over. Port skew passes (clk 21.3 ps over
  the 492 port registers against 50 ps).
- Gate-level simulation failed in that run (20 of 24 items) on the testbench's channel-buffer read count, which
  included one read at the first clock edge after power-up, before the synchronous reset of the read enable
  acts, in runs seeded with a read enable of 1. The bench now counts from the end of the power-up reset
  (commit 85cfa63), and `signoff run --only gatesim` on the same two netlists then passed all 24 items
  (commit 401af63); the RTL bench passes as before.
- Build time: the stages from an empty folder to the GDS took 4 hours 51 minutes at eight threads, 3 hours
  41 minutes of them in detailed route, against about four hours.

The whole run's figures are in runs/signoff.csv, and the run table in runs/runs.rst.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Decoder clock at SS, 0.63 V, 100 C | 1.0 GHz | +10.1 ps worst setup slack (extracted, after 118 threshold-voltage swaps); -34.5 ps before the swap | signoff run --record (clean build) | c7c4a4f |
| Hold, both corners and modes | met | -1.1 ps at FF in func and shift, 1 endpoint; met at SS and TT | signoff run --record (clean build) | c7c4a4f |
| Liberty slew | at most 0.32 ns | 43 pins over at SS (worst 0.3368 ns), 8 at TT, 56 at FF | signoff run --record (clean build) | c7c4a4f |
| Port skew | at most 50 ps | clk 21.3 ps (0 of 492 port registers over), hclk 3.8 ps at SS in func; the own measurement reads 37.1 ps and 6.8 ps | signoff run --record; scripts/measure_clocks.tcl | c7c4a4f |
| Clock slew (SDC, every clock-tree pin) | at most 60 ps | 89.0 ps worst at SS (3 pins over); sign-off's check: 80.9 ps at TT (2 pins) | scripts/measure_clocks.tcl on final.odb; signoff run (clean build) | c7c4a4f |
| Clock insertion and skew, clk at SS | no target | 424.7 / 449.1 / 503.8 ps (min, mean, max), skew 79.1 ps | scripts/measure_clocks.tcl on final.odb (clean build) | c7c4a4f |
| First-pass latency, N = 512, 32 lanes | at most 1,300 cycles | 1,052 cycles | signoff run --record (bench, goals) | c7c4a4f |
| Sustained mix | at most 2,000 cycles per candidate | 1,371.2 cycles | signoff run --record (bench, goals) | c7c4a4f |
| Cells | about 50,000 (estimate) | 57,079 at synthesis; 64,447 logic cells in the final layout (6,126 hold buffers, 1,311 clock buffers, 4,296 other repair buffers) | signoff size; scripts/measure_cells.py on final.odb | c7c4a4f |
| SLVT share | at most 25% of cells | 4.3% of logic cells (2,766 cells, 3.5% of their area) | scripts/measure_cells.py on final.odb | c7c4a4f |
| Die outline | 247.04 to 247.06 x 82.34 to 82.36 um, at most 20,345 um2 | 247.050 x 82.350 um, 20,344.6 um2 | signoff run --record (goals) | c7c4a4f |
| Starting utilization | 50% | 49.9% (57.0% of the core for logic cells and macros in the final layout) | make floorplan; scripts/measure_cells.py | 3ff1c7f, c7c4a4f |
| Register sites | within 2 um and in slice order, all mapped | 2,860 of 2,860 on their sites, worst 0.000 um, none out of order, none unplaced | scripts/check_register_sites.py on final.odb | c7c4a4f |
| Register-site mapping of new netlists | every scripted register mapped, none unplaced | 2,860 of 2,860 found and placed, none left over, in each of three netlists (committed, ABC area script, flattened with opt -full) | make check-sites-map (runs/register_site_mapping.rst) | b3091c2 |
| Scan chains | at most about 400 flops, all flushed | 20 chains, flush PASS on the final netlist | scripts/check_scan_flush.sh on final.v | c7c4a4f |
| Static IR drop | at most 3% per rail | 2.18% (15.3 mV) on VSS, 2.14% on VDD | signoff run --record | c7c4a4f |
| Power | no target | 75.4 mW (sign-off's workload activity) | signoff run --record | c7c4a4f |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 17 of 20 caught; 104, 99 and 91 proved equivalent at the ports | signoff --only mutants, make prove-drain, make prove-queue, make prove-clear (runs/mutant_survivors.rst) | 2538cab, e29c2f0, 0952c8c |
| Coverage | 90% of lines and branches | 100% of lines and 100% of branches | signoff run --record | c7c4a4f |

Passed in that run: lock, size, placement, structure, design, grid, crossings, equiv, bench, coverage, macros,
parasitics, corners, lvs, drc, rtl, power, mutants, routing, ir, sdc, constrained and exceptions; goals passed
every figure and failed only on the pending row of the die that it no longer needed. Not applicable: frozen,
antenna (the kit has none), rebuilt, levels (one flat level), faults and record (figures written). The own
checks on that layout: four-state reset PASS, scan flush of all 20 chains PASS, register sites PASS (2,860 of 2,860 at 0.000 um), cell count PASS (64,447 logic cells, SLVT 4.3%), and clock measurement FAIL (clk slew 89.0 ps at SS, 3 pins over 60 ps).

The same build without the swap (`make ECO_ROUNDS=0`) read setup -34.5 ps (200 endpoints, TNS -1.76 ns) and the
same hold; its sign-off run was stopped by the machine's out-of-memory killer while a second run shared the
machine, so it has no record. The first ECO round's repair, run on the swapped layout for its figures, would
add 3 clock buffers for slew, 6 slew buffers and 182 hold buffers and clear 188 routed nets
(runs/post_route_eco.rst).

Closure work since the previous outline, each judged where it acts:

| Change | Stage | Effect measured | Commit |
|---|---|---|---|
| Ports buffered at placement repair (230 ports), dont_touch pin nets | placement | the ECO's port buffering is a guard (0 ports buffered in the round) | 48626e2 |
| 10% slew and capacitance margins, shift-mode reset hold checks in every hold repair, 25 ps setup margin | placement, clock tree, global route | no slew or hold miss at global route; hold -1.1 ps extracted | 48626e2, 144c816 |
| Clock latency balancing after the tree (flow/clock_balance.tcl), clk pin at the middle of the south edge | clock tree | clk skew 155.4 to 32.9 ps on placement parasitics; 79.1 ps extracted, port skew 21.3 ps | 48626e2 |
| One free site beside every cell and between scripted registers | placement | detailed route 28,470 markers after pass 0 (29,227 before), 221 minutes in all (210 before) | 144c816 |
| Registers of different modules kept apart in synthesis | synthesis | worst global-route path -38.5 ps (operand_pick across the strip) gone; +10.1 ps | 6abaf55 |
| Post-route threshold-voltage swap in sessions of its own, no wire changed | ECO | setup -34.5 to +10.1 ps with 118 swaps and every net routed | 7eefed5 |
| Global-route capacity reduction by layer (0.45, 0.35, 0.25, 0.15 on M2, M3, M4, M5 to M7) | global route, detailed route | M2 demand down a fifth, no overflow; detailed route 23,821 markers after pass 0 in 39 minutes (28,470 in 44 before), 0 after 201 minutes (221 before) | d9984aa |
| 30% slew margin at global route, slew repaired again after the timing repairs | global route | no slew violation on the global routes, and none in the extraction of the routed build of commit e2954e1 files, where the 10% margin had let 85 pins reach 320 to 337 ps (runs/estimate_gap.rst, runs/pre_route_closure.rst) | e2954e1, e1a5893 |
| Leaf sinks that a macro cuts off from their buffer move to a leaf on their side; 20 um leaves | clock tree | worst register clock pin at global route 90.6 to 53.3 ps (16 sinks moved) | 9ee092b |
| Clock cells locked through the global route's repairs, hold repaired after slew | global route | hold at global route -26.3 to +6.7 ps, setup +18.0 ps (runs/pre_route_closure.rst) | 9ee092b, e1a5893 |

Open, besides the misses above:

- Detailed route time. The first pass leaves about 24,000 markers, mostly M2 end-of-line keep-outs over the
  whole core, and passes 1 and 2 take about an hour each (runs/detailed_route_time.rst). The layer-wise
  capacity reduction cut the first pass by a sixth and the route to 201 minutes, against 221 before.
- The closure changes of commits 9ee092b and e1a5893 (clock leaves kept on their side of the macros, clock
  cells locked, slew and hold repaired last) were judged at global route only; their layout has not been
  detailed-routed, extracted or signed off, and the misses listed above still stand in signoff/pending
  from the recorded run. The routed and extracted build of commit e2954e1 files, which has the slew margin
  and the 20 um leaves but not these, read no slew miss, 56.4 ps at the worst register clock pin, setup
  -48.8 ps before and +10.4 ps after the swap of 87 cells, and hold -16.2 ps on the scan hop that commit
  9ee092b repairs at global route; it was not signed off.
- The post-route ECO's routing re-routes every net (runs/post_route_eco.rst), so only the swap is used.
- The mutant tool still counts 91, 99 and 104 as survivors, because its own prover gives up on them. The
  project's proofs of these three assume what the ingress ensures (n from 6 to 9, and for 99 at most K
  information leaves a pass), which the bench monitors check (runs/mutant_survivors.rst).

LANES is 32. Sixteen lanes come nearer the cell estimate but miss the 1,300-cycle latency limit
(runs/lanes_choice.rst).

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module
($PYTHON_EXE) for the GDS and the pictures, Python 3.11 with pytest, GNU make, and SymbiYosys with yosys-abc,
yosys-smtbmc and Yices for the proofs (`make prove-queue` in CI; `make prove-drain`, `make prove-drain-miter`
and `make prove-clear` outside it).

## Test command

    make -j4 ci

It runs, four jobs at a time, the model's tests, `signoff run signoff/pdec.toml --only lock,design,bench`, the mutants,
the kept-index queue proofs of mutant 99 (`make prove-queue`, about 20 s), coverage, the four-state reset check,
the flow through global placement with its own checks, the scan flush of the placed netlist, `signoff run
--early` on the placed database, the floorplan and scan check, and the register-site mapping of the synthesized
netlist (`make check-sites-map`, about half a minute). The mapping stops on any scripted register that it
doesn't find or can't place, and the specification's Register sites section shows how to run it on another
netlist (runs/register_site_mapping.rst). `.ci/run` checks that the tools are on the path, installs pytest if
missing and calls the command. A clean clone of commit 6ceda06 with an empty HOME passed `.ci/run` in 26 minutes
(1,554 s) while a detailed route and two trials shared the machine, one of commit 14b2103 in 21 minutes
(1,274 s) with the machine otherwise idle, and one of commit b62d028 in 26 minutes (1,560 s) beside a
detailed route at eight threads. The
flow's chain (synthesis, placement, its checks) is the critical path: in a clean clone of commit e0a3933 with an
empty HOME, beside a detailed route at eight threads, `.ci/run` passed in 26 minutes (1,585 s), of which
synthesis took 8 minutes, the placement stages 16 (global placement 12) and the scan flush and `--early` run
on the placed database the last 2; the other jobs (mutants 577 s, coverage, bench) finished inside that chain.
Naming the chain first in `make ci` (commit e0a3933) therefore gained nothing measurable, and the aim of 20
minutes is not met on a shared machine; shortening the chain means a faster global placement, which would
change the layout that CI checks.

`make -j4 signoff` builds the layout from a clean checkout to the routed, threshold-voltage-swapped and filled database
and its GDS, and then runs side by side: `signoff run signoff/pdec.toml --record`, the hand-off views (LEF,
Liberty and SPEF for SS, TT and FF, the resolved SDC of both modes, and the netlist in build/flow/views), the
four-state reset check, the scan flush of the final netlist, the clock measurement, the register sites and the
cell count. Each writes its exit status to build/flow/status, and the target fails at the end if any of them
failed. The build finishes from the ECO's threshold-voltage swap, which changes no wire (`ECO_ROUNDS=swap`, the
default). `make ECO_ROUNDS=0 signoff` finishes from the detailed route, `make ECO_ROUNDS=1 signoff` runs the
first ECO round in full, and `make ECO_ROUNDS=2 signoff` adds the second.
On the locked outline the stages to the swapped GDS took 4 hours 51 minutes at eight threads, 3 hours 41 of them
in detailed route, and the whole run with the own checks another 50 minutes (runs/clean_build.rst); each ECO
round that adds a cell routes every net again, about 2.7 hours more. `make picture` draws the final layout.

`make check-lef` and `make check-liberty` hold the hand-off views to the final layout: the abstract's size,
signal pins, supply pins on the M8 and M9 straps and obstructions, and each corner's Liberty setup, hold and
clock-to-output against the extracted layout, with the resolved SDC of both modes standing alone
(runs/flow_checks.rst). `make pin-table` and `make liberty-tables` write the abstract's pin table and the
measured clock insertion and clock-to-output tables into doc/integration.rst, and `LAYOUT="..."` names the
layout in the text. `make install-views` copies the checked abstract and timing models into views/, which
the sign-off run compares with each new build. They are not committed until the layout is closed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `pdec` |
| models/ | behavioural models of the three SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and TS 38.212 encoder |
| tests/ | case generator, generated cases (tests/cases), model tests, four-state reset check, drain proofs (tests/formal) |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis script and the Tcl stages of the flow |
| scripts/ | own checks and measurements, GDS streaming, stage signatures and layout pictures |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and a record of each run that decided something |
