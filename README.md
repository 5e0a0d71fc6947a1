# Kirk-PDEC

Kirk-PDEC is the adaptive successive-cancellation list polar decoder of a 5G handset modem's downlink control
channel. It decodes each candidate by plain SC, checks the NR downlink CRC (CRC24C with the RNTI on its last 16
bits and the input interleaver applied), and reruns the candidate at list sizes 2 and 4 while the check fails
and the rerun ladder allows. Candidates arrive on a 128-bit AXI4-Stream, results leave on a 64-bit AXI4-Stream,
and an AHB-Lite slave on the 400 MHz fabric clock sets the ladder and reads the counters. The block is one flat
ASAP7 level (top module `pdec`) with ten SRAM macros, built for a 1.0 GHz decoder clock.

![Placed layout](runs/placed_layout.png)

The picture shows the placed strip (240.6 x 80.2 um core, north up): the ten macros in one row, the partial-sum
slices stacked in four columns (green), the lane groups' operand, output and stage registers beside the bank
pins (blue), path control (red), the scheduler (violet), ingress on the south edge (orange), egress (brown) and
the fabric interface (pink) on the north edge. Grey cells are logic gates, whose names the flat netlist does not
keep. It is drawn by scripts/layout_picture.py from the placed database of commit 7608814.

## Status

The block is **not signed off**. The RTL, the testbench and the flow through global placement are complete at
full size and pass their checks. Clock tree, routing, GDS and the whole sign-off run have not been run yet, so
only the bench figures below come from sign-off's own checks.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Decoder clock at SS, 0.63 V, 100 C | 1.0 GHz | worst setup slack +86.7 ps (+106.5 ps register to register), placement parasitics, ideal clocks | make place (runs/placement_after_rtl_fix.rst) | 7608814 |
| Hold at FF | met | not judged yet; -9.7 ps at SS with ideal clocks before the clock tree | make place | 7608814 |
| First-pass latency, N = 512, 32 lanes | at most 1,300 cycles | 1,052 cycles | signoff --only bench (test=latency, test=workload) | 7608814 |
| Sustained mix | at most 2,000 cycles per candidate | 1,371.2 cycles | signoff --only bench (test=workload) | 7608814 |
| Cells | about 50,000 (estimate) | 57,308 at synthesis, LANES = 32 (runs/lanes_choice.rst) | make synth | 7608814 |
| SLVT share | at most 25% of cells | 10.9% at synthesis, 5.1% after placement repair | make synth, make place | 7608814 |
| Starting utilization | 50% | 49.9% (52.7% placed) | make place | 7608814 |
| Static IR drop | at most 3% per rail | not run | | |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 15 of 20 caught | signoff --only mutants | 7608814 |
| Coverage | 90% of lines and branches | 100% of lines and 100% of branches | signoff --only coverage | be15d82 |

Closed: the function against the reference model (twelve bench runs, bit-exact), the bench figures above, the
mutant bars, the four-state reset check, the constraints of both modes (early sign-off), the floorplan, macro row,
pins, power grid, scan swap, register sites, global placement and scan stitching with their own checks.
Open: the clock tree, routing, GDS and every sign-off check that needs them, as listed in signoff/pending with
their figures.

LANES is 32. Sixteen lanes come nearer the cell estimate but miss the 1,300-cycle latency limit
(runs/lanes_choice.rst).

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3.11 with pytest, and
GNU make.

## Test command

    make ci

It runs the model's tests, `signoff run signoff/pdec.toml --only lock,design,bench`, the mutants, the
four-state reset check, the flow through global placement with its own checks, `signoff run --early` on the placed database and
the floorplan and scan check. `.ci/run` installs pytest if missing and calls it. On a clean clone of commit e656689 the whole command took 37.5 minutes on 8 threads, over the 20 minutes
aimed at: timing-driven global placement took 12 of them and the mutants 11. That run placed the design with the
same slack as the figures below (+86.7 ps).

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
| scripts/ | own checks |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and a record of each run that decided something |
