# Kirk-PDEC

Kirk-PDEC is the adaptive successive-cancellation list polar decoder of a 5G handset modem's downlink control
channel. It decodes each candidate by plain SC, checks the NR downlink CRC (CRC24C with the RNTI on its last 16
bits and the input interleaver applied), and reruns the candidate at list sizes 2 and 4 while the check fails
and the rerun ladder allows. Candidates arrive on a 128-bit AXI4-Stream, results leave on a 64-bit AXI4-Stream,
and an AHB-Lite slave on the 400 MHz fabric clock sets the ladder and reads the counters. The block is one flat
ASAP7 level (top module `pdec`) with ten SRAM macros, built for a 1.0 GHz decoder clock.

![Routed layout](runs/routed_layout.png)

The picture shows the signal metals M2 to M7 of the routed strip (final.gds of the commit 3ff1c7f flow, drawn by
scripts/gds_picture.py). runs/placed_layout.png shows the placed strip (240.6 x 80.2 um core, north up): the ten macros in one row, the partial-sum
slices stacked in four columns (green), the lane groups' operand, output and stage registers beside the bank
pins (blue), path control (red), the scheduler (violet), ingress on the south edge (orange), egress (brown) and
the fabric interface (pink) on the north edge. Grey cells are logic gates, whose names the flat netlist does not
keep. It is drawn by scripts/layout_picture.py from the placed database of commit 7608814.

## Status

The block is **not signed off**. RTL freeze is declared at commit 7608814, the last change to rtl/: from
commit 3ff1c7f on, the outline is fixed at 240.570 x 80.190 um (50% starting utilization at 3:1) and an RTL
change needs a reason from a report, a review or a failing test, recorded in its commit and in runs/. The flow
runs through clock tree, global route, detailed route, a post-route ECO in two rounds on extracted parasitics
(flow/eco.tcl), fill, GDS and hand-off views.

The routed layout that the first whole sign-off run judged (commit 6209b6b) came from a working build whose
synthesis netlist the committed files do not give: a clean checkout rebuilds synthesis byte for byte in any
folder, and its global route ends at -27.0 ps where the working build showed +8.5 ps (runs/clean_build.rst).
Figures of record now come from a build of a clean clone only. The table below still gives the working
build's figures where no clean figure exists yet, marked as such.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Decoder clock at SS, 0.63 V, 100 C | 1.0 GHz | clean build: -27.0 ps at global route (estimated wires), -46.5 ps (TNS -6.56 ns) extracted after detailed route, before the ECO; the ECO's first round repaired to +10.0 ps against that extraction (runs/post_route_eco.rst) | make route, make eco in a clean clone | 399f82e, 200e2e0 (ECO routing crashed) |
| Hold, both corners and modes | met | clean build: +5.5 ps at global route; -80.9 ps extracted after detailed route (the shift-mode hold of the reset inputs), +10.0 ps after the ECO's first repair | make route, make eco in a clean clone | 399f82e, 200e2e0 (ECO routing crashed) |
| Clock slew (SDC, every clock-tree pin) | at most 60 ps | 53.4 ps worst at SS, 0 pins over, placement parasitics | scripts/measure_clocks.tcl on 12_cts.odb | 3ff1c7f |
| Clock insertion and skew, clk at SS | no target | 297.5 / 355.6 / 428.1 ps (min, mean, max), skew 130.5 ps, 99.6 ps over the 492 registers on port paths | scripts/measure_clocks.tcl on 12_cts.odb | 3ff1c7f |
| First-pass latency, N = 512, 32 lanes | at most 1,300 cycles | 1,052 cycles | signoff --only bench (test=latency, test=workload) | 56ec6a1 |
| Sustained mix | at most 2,000 cycles per candidate | 1,371.2 cycles | signoff --only bench (test=workload) | 56ec6a1 |
| Cells | about 50,000 (estimate) | 57,308 at synthesis; 63,594 logic cells after global route (6,035 hold buffers, 811 clock buffers, 3,963 other repair buffers) | make synth; scripts/measure_cells.py on 13_groute.odb | 3ff1c7f |
| SLVT share | at most 25% of cells | 4.81% of logic cells after global route | scripts/measure_cells.py on 13_groute.odb | 3ff1c7f |
| Starting utilization | 50% | 49.9% (56.95% after global route) | make floorplan; scripts/measure_cells.py | 3ff1c7f |
| Register sites | within 2 um and in slice order, all mapped | 2,860 of 2,860 on their sites, worst 0.000 um, none out of order | scripts/check_register_sites.py on 13_groute.odb (before detailed route) | 3ff1c7f |
| Scan chains | at most about 400 flops, all flushed | 20 chains (52 hclk flops, 354 to 356 clk flops), flush PASS on the placed and clock-tree netlists | scripts/check_scan_flush.sh (runs/scan_flush.rst) | 0cab31c |
| Static IR drop | at most 3% per rail | 2.19% (15.3 mV) on the working build's routed layout | signoff run (whole) | 6209b6b |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 15 of 20 caught | signoff --only mutants (runs/mutant_survivors.rst) | 56ec6a1 |
| Coverage | 90% of lines and branches | 100% of lines and 100% of branches | signoff --only coverage | 56ec6a1 |

Closed: the function against the reference model (twelve bench runs, bit-exact, each result also held to the
schedule's cycle count), the bench figures, the mutant and coverage bars, the four-state reset check, the
constraints of both modes (early sign-off), the floorplan, macro row, pins, power grid, scan, register sites and
placement. On the working build's routed layout the whole sign-off run passed gatesim, equiv, structure,
crossings, drc, lvs, ir, power, routing, placement, grid, macros, bench, coverage, mutants and goals.

Clean build (commit 399f82e files, eight threads): synthesis, placement, clock tree, global route with no
overflow, and detailed route with 0 violations after seven passes in 3.5 hours (runs/clean_build.rst). The
post-route ECO's first round (commit 200e2e0 files) repaired the extracted misses against the extraction
(setup -46.5 ps to +10.0 ps, the shift-mode reset hold -80.9 ps to +10.0 ps, 99 slew and capacitance misses,
four clock pins over 60 ps, 151 unbuffered ports), and then crashed in its detailed route (signal 11 after
76 minutes; runs/post_route_eco.rst). So no routed layout of the clean build has passed the ECO yet.

Open, each in signoff/pending with its figure: setup, hold, slew, port buffers and port skew on a routed
layout after the ECO, which needs the ECO's routing pass to run through; the own clock measurement on that
layout; a complete `make signoff` from a clean checkout; and the recorded run (runs/signoff.csv).

LANES is 32. Sixteen lanes come nearer the cell estimate but miss the 1,300-cycle latency limit
(runs/lanes_choice.rst).

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module
($PYTHON_EXE) for the GDS and the pictures, Python 3.11 with pytest, and GNU make.

## Test command

    make -j4 ci

It runs, four jobs at a time, the model's tests, `signoff run signoff/pdec.toml --only lock,design,bench`, the mutants, coverage, the
four-state reset check, the flow through global placement with its own checks, the scan flush of the placed
netlist, `signoff run --early` on the placed database, and the floorplan and scan check. `.ci/run` installs
pytest if missing and calls it. Run one job at a time, the command took 42 minutes in CI (commit 55c3f73):
timing-driven global placement took 12 of them and the mutants 11. With four jobs the sign-off items run
beside the flow; a clean clone of commit 6a4b2ec with an empty HOME passed in 30 minutes (1,805 s) while a
detailed route ran on eight of the machine's fifteen cores. That is still over the 20 minutes aimed at: the
flow's chain (synthesis, placement, its checks) is the critical path.

`make -j4 signoff` builds the layout from a clean checkout to the routed, ECO-repaired and filled database
and its GDS, and then runs side by side: `signoff run signoff/pdec.toml --record`, the hand-off views (LEF,
Liberty and SPEF for SS, TT and FF, the resolved SDC of both modes, and the netlist in build/flow/views), the
four-state reset check, the scan flush of the final netlist, the clock measurement, the register sites and the
cell count. Each writes its exit status to build/flow/status, and the target fails at the end if any of them
failed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `pdec` |
| models/ | behavioural models of the three SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and TS 38.212 encoder |
| tests/ | case generator, generated cases (tests/cases), model tests, four-state reset check |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis script and the Tcl stages of the flow |
| scripts/ | own checks and measurements, GDS streaming, stage signatures and layout pictures |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and a record of each run that decided something |
