# Kirk-PDEC

Kirk-PDEC is the adaptive successive-cancellation list polar decoder of a 5G handset modem's downlink control
channel. It decodes each candidate by plain SC, checks the NR downlink CRC (CRC24C with the RNTI on its last 16
bits and the input interleaver applied), and reruns the candidate at list sizes 2 and 4 while the check fails
and the rerun ladder allows. Candidates arrive on a 128-bit AXI4-Stream, results leave on a 64-bit AXI4-Stream,
and an AHB-Lite slave on the 400 MHz fabric clock sets the ladder and reads the counters. The block is one flat
ASAP7 level (top module `pdec`) with ten SRAM macros, built for a 1.0 GHz decoder clock.

![Placed layout of the new outline](runs/global_route_layout.png)

The picture shows the 247.05 x 82.35 um strip at global route (build with registers kept apart, commit 6abaf55
files), drawn by scripts/layout_picture.py from its database: the ten macros in one row (dark grey), the
partial-sum slices stacked in four columns (green), the lane groups' operand, output and stage registers beside
the bank pins (blue), path control (red), the scheduler (violet), ingress (orange), egress (brown) and the fabric
interface (pink). Grey cells are logic gates and buffers. No layout of the new outline has been routed yet.

![Routed layout of the previous outline](runs/routed_layout.png)

The second picture shows the signal metals M2 to M7 of the routed strip of the previous outline: final.gds of
the clean build after the post-route ECO (commit ea55eff files), drawn by scripts/gds_picture.py. runs/placed_layout.png shows the placed strip of the previous
outline (commit 7608814) in the colours above.

## Status

The block is **not signed off**, and no whole sign-off run exists yet on its locked outline. The limits now fix
the die at the 3:1 strip of 247.05 x 82.35 um: the 240.570 x 80.190 um core of RTL freeze (commit 7608814) with
margins of 1.08 um north and south and 3.24 um east and west (commit 42e1411). The last whole run, recorded in
runs/signoff.csv, is of the previous die (242.73 x 82.35 um, core with a 1.08 um margin on every side) and of a
clean build of commit ea55eff files. Its routed figures stand in the table below as the latest routed figures;
against the new limits its die would fail the width goal.

The flow runs through clock tree, global route, detailed route, a post-route ECO on extracted parasitics (one
round in the build, a second with `make ECO_ROUNDS=2`, none with `make ECO_ROUNDS=0`), fill, GDS and hand-off
views. On the new outline three builds were taken to global route in this round of closure work
(runs/global_route_timing.rst, runs/clock_tree.rst, runs/detailed_route_time.rst):

| Change | Stage | Effect measured | Commit |
|---|---|---|---|
| Ports buffered at placement repair (230 ports), dont_touch pin nets | placement | the ECO's port buffering is a guard | 48626e2 |
| 10% slew and capacitance margins, shift-mode reset hold checks in every hold repair, 25 ps setup margin | placement, clock tree, global route | no slew or hold miss at global route | 48626e2, 144c816 |
| Clock latency balancing after the tree (flow/clock_balance.tcl), clk pin at the middle of the south edge | clock tree | clk skew 134.4 to 31.2 ps on placement parasitics (385 delay cells); 74 ps again on global routes | 48626e2 |
| One free site beside every cell and between scripted registers | placement | detailed route's first pass 27,533 markers in 39 min (29,227 in 46 min before), second 5,367 in 58 min (6,246 in 67 min) | 144c816 |
| Registers of different modules kept apart in synthesis | synthesis | worst global-route path -38.5 ps (operand_pick across the strip) gone; +10.1 ps | 6abaf55 |

The padded build's detailed route was stopped after its second pass, so the new outline has no routed layout,
no extraction and no sign-off run yet.

Figures of record come from a build of a clean clone only (runs/clean_build.rst). The clean clone of the
previous outline ran `make -j4 signoff` once, stage by stage, from an empty build folder to the whole sign-off
run; the stages after detailed route used the files of commits f320ece (ECO) and ea55eff (final stage and
checks), and every earlier stage's signature matched them.

| Target | Specification | Measured (previous outline unless said) | Run | Commit |
|---|---|---|---|---|
| Decoder clock at SS, 0.63 V, 100 C | 1.0 GHz | -33.0 ps, 272 of 14,554 endpoints, TNS -1.98 ns (extracted, after one ECO round) | signoff run --record (clean build) | ea55eff |
| Hold, both corners and modes | met | -4.9 ps at FF in func and shift, 6 endpoints; met at SS and TT | signoff run --record (clean build) | ea55eff |
| Liberty slew | at most 0.32 ns | 68 pins over at SS (worst 0.3375 ns), 66 at TT, 75 at FF | signoff run --record (clean build) | ea55eff |
| Port skew | at most 50 ps | 54.8 ps at SS in func (1 of 492 port registers) | signoff run --record (clean build) | ea55eff |
| Clock slew (SDC, every clock-tree pin) | at most 60 ps | 64.1 ps worst at SS, 3 pins over (2 at TT and FF) | scripts/measure_clocks.tcl on final.odb (clean build) | ea55eff |
| Clock insertion and skew, clk at SS | no target | 328.0 / 372.6 / 502.8 ps (min, mean, max), skew 174.8 ps, 97.4 ps over the 492 registers on port paths | scripts/measure_clocks.tcl on final.odb (clean build) | ea55eff |
| First-pass latency, N = 512, 32 lanes | at most 1,300 cycles | 1,052 cycles | signoff run --record (bench, goals), clean build | ea55eff |
| Sustained mix | at most 2,000 cycles per candidate | 1,371.2 cycles | signoff run --record (bench, goals), clean build | ea55eff |
| Cells | about 50,000 (estimate) | 57,376 at synthesis; 63,513 logic cells in the final layout (5,864 hold buffers, 833 clock buffers, 3,865 other repair buffers) | signoff size; scripts/measure_cells.py on final.odb (clean build) | ea55eff |
| SLVT share | at most 25% of cells | 22.8% of logic cells (20.2% of their area) | scripts/measure_cells.py on final.odb (clean build) | ea55eff |
| Die outline | 247.04 to 247.06 x 82.34 to 82.36 um, at most 20,345 um2 | 247.050 x 82.350 um, 20,344.6 um2 (new outline) | scripts/check_floorplan.py on placed.odb (padded build) | 144c816 |
| Starting utilization | 50% | 49.9% (56.6% of the core for logic cells and macros in the final layout) | make floorplan; scripts/measure_cells.py | 3ff1c7f, ea55eff |
| Register sites | within 2 um and in slice order, all mapped | 2,860 of 2,860 on their sites, worst 0.000 um, none out of order, none unplaced | scripts/check_register_sites.py on final.odb (clean build) | ea55eff |
| Register-site mapping of new netlists | every scripted register mapped, none unplaced | 2,860 of 2,860 found and placed, none left over, in each of three netlists (committed, ABC area script, flattened with opt -full) | make check-sites-map (runs/register_site_mapping.rst) | b3091c2 |
| Scan chains | at most about 400 flops, all flushed | 20 chains (52 hclk flops, 357 to 360 clk flops), flush PASS on the final netlist | scripts/check_scan_flush.sh on final.v (clean build) | ea55eff |
| Static IR drop | at most 3% per rail | 2.19% (15.3 mV) on VSS, 2.14% on VDD | signoff run --record (clean build) | ea55eff |
| Power | no target | 75.1 mW (sign-off's workload activity) | signoff run --record (clean build) | ea55eff |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 17 of 20 caught; survivor 104 proved equivalent, 91 and 99 open | signoff --only mutants, make prove-drain (runs/mutant_survivors.rst) | 29dec54, 2538cab |
| Coverage | 90% of lines and branches | 100% of lines and 100% of branches | signoff --only coverage | 56ec6a1 |

Closed on the previous outline: in the clean build's whole run (`signoff run --record`, commit ea55eff files)
25 groups pass: lock (of the limits then locked), design, bench, coverage, mutants, gatesim of the final netlist,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions and goals. The own checks pass on that layout: four-state reset, scan
flush of all 20 chains, register sites and the cell count with its SLVT share. On the new outline,
check_floorplan passes on the placed database of each build, die width, height and area included.

Open, each in signoff/pending with its figure from the previous outline: setup (-33.0 ps) and hold (-4.9 ps at
FF) in the slack group, 68 slew misses in electrical, port skew 54.8 ps in clocks, and 3 clock pins over 60 ps
in the own clock measurement. Open on the new outline:

- Detailed route time. The first pass still leaves 27,533 markers, a third of them M2 end-of-line keep-outs,
  and the second 5,367; the later passes were not reached (runs/detailed_route_time.rst).
- Clock skew on routed wires. The tree is balanced on placement parasitics only; balancing again at global
  route stopped twice in trials, on EST-0104 and on GRT-0116 (runs/clock_tree.rst).
- Setup from the sorter's surv_valid_reg, +10.1 ps at global route, which loses 74 ps to that skew
  (runs/global_route_timing.rst).
- The post-route ECO still re-routes every net (runs/post_route_eco.rst), and a clean build from an empty
  folder to the whole sign-off run has not been timed on the new outline (7.8 hours on the previous one).
- Mutants 91 and 99 survive without a test or proof (runs/mutant_survivors.rst).

Not applicable in the previous outline's run: frozen, antenna (the kit has none), rebuilt, levels (one flat
level, so nothing is timed flat across levels) and faults.

LANES is 32. Sixteen lanes come nearer the cell estimate but miss the 1,300-cycle latency limit
(runs/lanes_choice.rst).

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module
($PYTHON_EXE) for the GDS and the pictures, Python 3.11 with pytest, and GNU make. The drain proofs outside CI
(`make prove-drain`, `make prove-drain-miter`) need SymbiYosys with yosys-abc, yosys-smtbmc and Yices.

## Test command

    make -j4 ci

It runs, four jobs at a time, the model's tests, `signoff run signoff/pdec.toml --only lock,design,bench`, the mutants, coverage, the
four-state reset check, the flow through global placement with its own checks, the scan flush of the placed
netlist, `signoff run --early` on the placed database, the floorplan and scan check, and the register-site
mapping of the synthesized netlist (`make check-sites-map`, about half a minute). The mapping stops on any scripted
register that it doesn't find or can't place, and the specification's Register sites section shows how to run it
on another netlist (runs/register_site_mapping.rst). `.ci/run` installs
pytest if missing and calls it. Run one job at a time, the command took 42 minutes in CI (commit 55c3f73):
timing-driven global placement took 12 of them and the mutants 11. With four jobs the sign-off items run
beside the flow; a clean clone of commit 7cf94c0 with an empty HOME passed in 24 minutes (1,435 s) while a
detailed route ran on eight of the machine's fifteen cores (30 minutes for commit 6a4b2ec). That is still over
the 20 minutes aimed at: the flow's chain (synthesis, placement, its checks) is the critical path.

`make -j4 signoff` builds the layout from a clean checkout to the routed, ECO-repaired and filled database
and its GDS, and then runs side by side: `signoff run signoff/pdec.toml --record`, the hand-off views (LEF,
Liberty and SPEF for SS, TT and FF, the resolved SDC of both modes, and the netlist in build/flow/views), the
four-state reset check, the scan flush of the final netlist, the clock measurement, the register sites and the
cell count. Each writes its exit status to build/flow/status, and the target fails at the end if any of them
failed. From an empty build folder it takes about 7.8 hours at eight threads, 6.2 of them in the two detailed
routes (runs/clean_build.rst).

`make check-lef` and `make check-liberty` hold the hand-off views to the final layout: the abstract's size,
pins and obstructions, and each corner's Liberty setup, hold and clock-to-output against the extracted
layout, with the resolved SDC of both modes standing alone (runs/flow_checks.rst). `make pin-table` writes
the abstract's pin table into doc/integration.rst.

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
