# Kirk-PDEC

Kirk-PDEC is the adaptive successive-cancellation list polar decoder of a 5G handset modem's downlink control
channel. It decodes each candidate by plain SC, checks the NR downlink CRC (CRC24C with the RNTI on its last 16
bits and the input interleaver applied), and reruns the candidate at list sizes 2 and 4 while the check fails
and the rerun ladder allows. Candidates arrive on a 128-bit AXI4-Stream, results leave on a 64-bit AXI4-Stream,
and an AHB-Lite slave on the 400 MHz fabric clock sets the ladder and reads the counters. The block is one flat
ASAP7 level (top module `pdec`) with ten SRAM macros, built for a 1.0 GHz decoder clock.

![Final layout of the locked outline](runs/final_layout.png)

The picture shows the final layout of the 247.05 x 82.35 um strip (drawn by scripts/layout_picture.py, with the
commands of `make picture`, from the layout of the whole run at commit 17f0060; the clean build of commit 9f8f19f drew it again byte for
byte): the ten macros in one row (dark grey), the
scripted register columns (black; the four partial-sum stacks and the operand and stage registers beside the bank
pins), the lane groups' other registers (blue), path control (red), the scheduler (violet), ingress (orange),
egress (brown) and the fabric interface (pink). Pale cells are logic gates and buffers, and the signal routing on
M2 to M7 is drawn faintly beneath them. runs/global_route_layout.png and runs/routed_layout.png show earlier
builds.

## Status

The block is **signed off**, and nothing is pending: SIGNOFF PASS for pdec in a clean build of commit 9f8f19f
from an empty build folder at eight threads, `make THREADS=8 gds` and then `make -j4 THREADS=8 signoff`, which
took 3 hours 45 minutes (13,486 s) from the empty folder to the end of the checks, inside the four hours aimed at
(runs/clean_build.rst, section Clean build of commit 9f8f19f). Every stage ran in that build, with no other
build or probe beside it. 29 groups passed, none failed, and frozen, antenna (the kit has none), levels (one flat
level), faults and record (figures written) do not apply. The own checks of the same target all passed: four-state
reset, scan flush of all 20 chains of the final netlist, clock measurement at every corner and mode, register
sites (2,860 of 2,860 at 0.000 um) and cell count (64,476 logic cells, SLVT 5.0%). The whole run's figures are in
runs/signoff.csv, and the run table in runs/runs.rst.

The build's layout is the one first signed off at commit 17f0060, whose databases up to global route had been
copied from an earlier build: the extracted parasitics, the final DEF and the final netlist of the two equal each
other apart from their date lines, the views equal the committed ones, and the sign-off report's figures are the
same but for the RTL simulation's time. Its stages took 289 s of synthesis, 4,004 s from the floorplan to global
route, 6,831 s of detailed route (22,699, 361, 16, 12, 12 and 0 markers after its six passes), 785 s of
extraction, swap, final stage and GDS, and 1,575 s of checks. Global placement ran 793 s where the earlier build
took 651 s on the same work, while the host took 15% of the busy time as steal.
Release 1.0 was signed off on a clean build from an empty folder as well (section Release 1.0).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Decoder clock at SS, 0.63 V, 100 C | 1.0 GHz | +10.3 ps worst setup slack (extracted, after 56 threshold-voltage swaps); -15.6 ps before the swap | signoff run --record | 9f8f19f |
| Hold, every corner and mode | met | +2.3 ps at FF, +10.0 ps at TT, +18.5 ps at SS, in func and shift (one port buffer moved to RVT by the swap stage's hold session) | signoff run --record | 9f8f19f |
| Liberty slew | at most 0.32 ns | 0 pins over at SS, TT and FF (worst 0.29 ns at FF and SS) | signoff run --record | 9f8f19f |
| Port skew | at most 50 ps | clk 23.4 ps (0 of 492 port registers over), hclk 3.7 ps at SS in func; the own measurement reads 42.5 ps and 6.7 ps | signoff run --record; scripts/measure_clocks.tcl | 9f8f19f |
| Clock slew (SDC, every clock-tree pin) | at most 60 ps | 55.9 ps worst at SS, 49.3 ps at TT, 47.1 ps at FF (own measurement, 0 pins over); sign-off's check: 35.3 ps at TT | scripts/measure_clocks.tcl on the final database; signoff run | 9f8f19f |
| Clock insertion and skew, clk at SS | no target | 399.7 / 423.0 / 486.6 ps (min, mean, max), skew 86.9 ps | scripts/measure_clocks.tcl on the final database | 9f8f19f |
| First-pass latency, N = 512, 32 lanes | at most 1,300 cycles | 1,052 cycles | signoff run --record (bench, goals) | 9f8f19f |
| Sustained mix | at most 2,000 cycles per candidate | 1,371.2 cycles | signoff run --record (bench, goals) | 9f8f19f |
| Cells | about 50,000 (estimate) | 57,079 at synthesis; 64,476 logic cells in the final layout (5,943 hold buffers, 1,224 clock buffers, 4,594 other repair buffers) | signoff size; scripts/measure_cells.py on final.odb | 9f8f19f |
| SLVT share | at most 25% of cells | 5.0% of logic cells (3,229 cells, 4.1% of their area) | scripts/measure_cells.py on final.odb | 9f8f19f |
| Die outline | 247.04 to 247.06 x 82.34 to 82.36 um, at most 20,345 um2 | 247.050 x 82.350 um, 20,344.6 um2 | signoff run --record (goals) | 9f8f19f |
| Starting utilization | 50% | 49.9% (57.1% of the core for logic cells and macros in the final layout) | make floorplan; scripts/measure_cells.py | 3ff1c7f, 9f8f19f |
| Register sites | within 2 um and in slice order, all mapped | 2,860 of 2,860 on their sites, worst 0.000 um, none out of order, none unplaced | scripts/check_register_sites.py on final.odb | 9f8f19f |
| Register-site mapping of new netlists | every scripted register mapped, none unplaced | 2,860 of 2,860 found and placed, none left over, in each of three netlists (committed, ABC area script, flattened with opt -full) | make check-sites-map (runs/register_site_mapping.rst) | b3091c2 |
| Scan chains | at most about 400 flops, all flushed | 20 chains, flush PASS on the final netlist | scripts/check_scan_flush.sh on final.v | 9f8f19f |
| Static IR drop | at most 3% per rail | 2.18% (15.3 mV) on VSS, 2.14% on VDD | signoff run --record | 9f8f19f |
| Power | no target | 75.5 mW (sign-off's workload activity) | signoff run --record | 9f8f19f |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 17 of 20 caught; 104, 99 and 91 proved equivalent at the ports | signoff --only mutants, make prove-drain, make prove-queue, make prove-clear (runs/mutant_survivors.rst) | 2538cab, e29c2f0, 0952c8c |
| Coverage | 90% of lines and branches | 100% of lines and 100% of branches | signoff run --record | 9f8f19f |

Passed in that run: lock, rebuilt, size, placement, structure, design, grid, crossings, equiv, bench, macros,
coverage, parasitics, electrical, corners, slack, lvs, exceptions, constrained, clocks, sdc, gatesim, drc, power,
rtl, mutants, routing, ir and goals. Setup +10.3 ps at SS after 56 threshold-voltage swaps (-15.6 ps before them,
in the flow's own extraction), hold +2.3 ps at FF, no slew or capacitance miss (worst 0.29 ns against 0.32 ns),
clock slew 35.3 ps at TT in sign-off's check (55.9 ps at SS in the own measurement), port skew 23.4 ps for clk and
3.7 ps for hclk at SS in func, static IR drop 2.18%. The run compared the committed abstract and timing models with
those that `make views` had built from this layout (rebuilt, 4 of 4 items). The abstract is release 1.0's byte for
byte; the timing models are within 14.5 ps of release 1.0's in any entry (scripts/liberty_diff.py).

The clean build of commit 4552d62 from an empty folder, on the previous schedule, passed with setup +10.0 ps and
hold +1.9 ps, and its final DEF equalled that of the run at commit 0d4bb91. The whole run of release 1.0 (clean build of commit a602e4a, checks at commit 732db49) passed with setup +10.3 ps
and hold +2.0 ps (section Release 1.0). The one before it (clean build of commit 2bf5bc8, checks at commit 6c2a9f1)
ended in SIGNOFF FAIL on one hold endpoint, -0.6 ps at FF on scan_in[15]: the port budgets' reference register
differs by 15 ps at FF between the flow's two-corner sessions and sign-off's one-corner timing. flow/corners.tcl
adds each corner's own reference to the hold budgets, and the swap stage's hold session mends such a path by moving
a buffer to a slower threshold voltage (runs/pre_route_closure.rst).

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
| Port hold budgets also against each corner's own reference register; a hold session in the swap stage moves a buffer on a failing path to a slower threshold voltage | post-route swap | on the clean build of commit 2bf5bc8: 1 cell (port_buffer_219, LVT to RVT), hold at FF -0.6 to +2.0 ps, every timing item passing in `signoff run --only slack`, setup unchanged (runs/pre_route_closure.rst); the clean build of commit a602e4a moved the same cell and its whole run passed | bead292 |
| Hand-off views of the three corners side by side | checks | views 11 min 47 s to 4 min 32 s on the release layout, same abstract and models byte for byte | e7b35c2 |
| Detailed-route passes from the third on route only the nets at markers (flow/droute.tcl) | detailed route | on the release build's global route: 194 to 159 minutes, 0 markers (102 after the third pass against 2,585), wire 632,534 um against 632,230, setup before the swap -21.0 ps against -18.9, +10.0 ps after 70 swaps (runs/detailed_route_time.rst) | 913adf6 |
| Detailed-route passes from the second on route only the nets at markers | detailed route | on the global route of the clean build of commit 4552d62: 151 to 113 minutes (9,046 to 6,788 s), 361 markers after the second pass against 3,729, 0 at the end, wire 633,854 um against 632,534; setup before the swap -15.6 ps against -21.0, +10.3 ps after 56 swaps, hold +2.3 ps at FF (runs/detailed_route_time.rst) | a8a1da9 |

Open, or known weak:

- Detailed route time. The build time is met (Status), but the detailed route is still half of it: 114 minutes
  at eight threads in the clean build of commit 9f8f19f. Its first pass leaves about 23,000 markers, mostly M2
  end-of-line keep-outs over the whole core, and routes every net (46 minutes in that build); the passes after it
  route only the nets at markers (22,699, 361, 16, 12, 12 and 0 markers after the six passes). The margin to four
  hours is 15 minutes, and global placement alone varied by 142 s with the host's steal, so a slower machine may
  miss it.
- Hold buffers. The clock-tree and global-route hold repairs insert 4,978 and 965 buffers (half of the clock tree
  stage's time and a quarter of the global route's, runs/clean_build.rst); they are real work and were left as
  they are.
- Port hold at each corner's own reference register. The clock-tree and global-route hold repairs read the
  port budgets with the slow and the fast corner loaded, so their reference register differs from sign-off's,
  one corner at a time, by up to 15 ps at FF. Only the swap stage's hold session, on the routed database,
  uses each corner's own reference (add_corner_port_hold_budgets in flow/corners.tcl); the margin at FF that
  it leaves is 2.3 ps (1.9 ps in the clean build of commit 4552d62, 2.0 ps in release 1.0).
- The post-route ECO's routing re-routes every net (runs/post_route_eco.rst), so only the swap is used. A probe
  on the signed-off layout ran the detailed route's marker-only passes on an ECO round's 354 cleared nets, and they
  routed none of them, since an open net is no marker; a pass in ripup mode 3 was still running after 25 minutes
  at 20.7 GB, and was stopped unread.
- The mutant tool still counts 91, 99 and 104 as survivors, because its own prover gives up on them. The
  project's proofs of these three assume what the ingress ensures (n from 6 to 9, and for 99 at most K
  information leaves a pass), which the bench monitors check (runs/mutant_survivors.rst).
- Every timing figure on a path through an SRAM macro, and the power and IR drop, rest on the macros'
  typical-only views with a 10% derate each way, and are estimates.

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
Naming the chain first in `make ci` (commit e0a3933) therefore gained nothing measurable in that trial. CI's
own run of commit a602e4a, on its own machine, passed in 19 minutes (1,150 s), inside the aim of 20 minutes.
A clean clone of commit f69df7f with an empty HOME passed `.ci/run` here in 27 minutes (1,625 s) with the machine
otherwise idle, one of commit e13d335 in 24 minutes (1,425 s), and one of commit 76385be in 22 minutes (1,293
s) beside a profile run of the global route stage at eight threads, and one of commit 0f1f7a7 in 28 minutes
(1,677 s) with an environment holding only PATH, HOME, PYTHON_EXE, FLOW_HOME and LANG and the machine otherwise
idle, and one of commit 67e43b7 in the same way in 30 minutes (1,826 s) beside a whole sign-off run, so the aim is
not met on every machine;
shortening the chain further means a faster global placement, which would change the layout that CI checks.

`make -j4 signoff` builds the layout from a clean checkout to the routed, threshold-voltage-swapped and filled database
and its GDS, and then runs side by side: `signoff run signoff/pdec.toml --record`, the hand-off views (LEF,
Liberty and SPEF for SS, TT and FF, the resolved SDC of both modes, and the netlist in build/flow/views), the
four-state reset check, the scan flush of the final netlist, the clock measurement, the register sites and the
cell count. Each writes its exit status to build/flow/status, and the target fails at the end if any of them
failed. The build finishes from the ECO's threshold-voltage swap, which changes no wire (`ECO_ROUNDS=swap`, the
default). `make ECO_ROUNDS=0 signoff` finishes from the detailed route, `make ECO_ROUNDS=1 signoff` runs the
first ECO round in full, and `make ECO_ROUNDS=2 signoff` adds the second.
In the clean build of commit 9f8f19f from an empty folder at eight threads, the stages to the swapped GDS took 3
hours 18 minutes (11,910 s), 1 hour 54 of them in detailed route, and `make -j4 THREADS=8 signoff` another 26
minutes (1,575 s) for the views, the whole run and the own checks side by side: 3 hours 45 minutes in all
(runs/clean_build.rst). The clean build of commit 4552d62, on the previous detailed-route schedule, took 4 hours
21 minutes, and the clean build of release 1.0
took 4 hours 24 minutes to the GDS and 37 minutes (2,200 s) for the checks. Each ECO round that adds a cell routes
every net again, about 2.7 hours more. `make picture` draws the final layout.

`make check-lef` and `make check-liberty` hold the hand-off views to the final layout: the abstract's size, signal
pins, supply pins on the M8 and M9 straps and obstructions, and each corner's Liberty setup, hold and
clock-to-output against the extracted layout, with the resolved SDC of both modes standing alone
(runs/flow_checks.rst). `make pin-table` and `make liberty-tables` write the abstract's pin table and the measured
clock insertion and clock-to-output tables into doc/integration.rst, and `LAYOUT="..."` names the layout in the
text. `make install-views` copies the checked abstract and timing models into views/, which the sign-off run
compares with each new build ([[rebuilt]]). The committed copies come from the final layout of the build of commit
a8a1da9's flow (global route of the clean build of commit 4552d62, runs/detailed_route_time.rst), on which `make
check-lef` and the three corners of `make check-liberty` passed (918 figures each), and the whole runs at commit
17f0060 and of the clean build of commit 9f8f19f found them equal to the views of their own builds.
Release 1.0's copies are those of commit 732db49, from the clean build of commit 2bf5bc8 after the swap stage's
hold session.

## Release 1.1

Release 1.1 is the tag v1.1, on the commit that adds this section. Its flow, RTL, constraints, scripts and views
are those of commit 9f8f19f, whose clean build from an empty folder gave SIGNOFF PASS with every own check
passing in 3 hours 45 minutes at eight threads (Status; runs/clean_build.rst, section Clean build of commit
9f8f19f); the commit of the tag changes only this README, the run records and the pending list, which it
empties. In the same build folder, moved to the tag's commit, `make -j4 THREADS=8 signoff` rebuilt no stage and gave
SIGNOFF PASS again with every own check passing (1,742 s, beside a CI trial; runs/clean_build.rst). The hand-off
items are those of the table in section Release 1.0, where `make` puts them in the same places.

Changes since release 1.0: the hand-off views of the three corners are built side by side (commit e7b35c2); the
detailed route routes only the nets at markers in every pass after the first (commits 913adf6 and a8a1da9),
which took it from 194 to 114 minutes and the whole build from 5 hours 1 minute to 3 hours 45 minutes; the
committed views come from the layout of that route (commit 17f0060; the abstract is release 1.0's byte for
byte, the timing models within 14.5 ps of release 1.0's in any entry).

Signed-off figures (SS 0.63 V 100 C for setup, every corner and mode for the rest): setup +10.3 ps at 1.0 GHz
after 56 threshold-voltage swaps, hold +2.3 ps (FF), worst slew 0.29 ns against 0.32 ns, clock slew 35.3 ps at
TT in sign-off's check and 55.9 ps at SS in the own measurement against 60 ps, port skew 23.4 ps (clk) and 3.7
ps (hclk) against 50 ps, static IR drop 2.18% against 3%, 75.5 mW at the workload, die 247.050 x 82.350 um, DRC
and LVS clean, 1,052 cycles of first-pass latency and 1,371.2 cycles per candidate, 64,476 logic cells with 5.0%
SLVT. The estimates of section Release 1.0 (the SRAM macros' typical-only views) hold unchanged.

Pending rows at release: none.

## Release 1.0

Release 1.0 is commit 732db49 (tag v1.0): its layout is signed off (SIGNOFF PASS in `make -j4 THREADS=8
signoff` on a clean build, runs/clean_build.rst), and the figures of this section come from that run. The
hand-off items and where `make` puts them:

| Item | Target | Where |
|---|---|---|
| Layout (GDS, with the cells' layouts merged) | `make gds` | build/flow/final.gds |
| Final database and DEF | `make final` | build/flow/final.odb, build/flow/final.def |
| Abstract (LEF) | `make views` | build/flow/views/pdec.lef; committed copy in views/pdec.lef |
| Timing models (Liberty, SS, TT, FF) | `make views` | build/flow/views/pdec_SS.lib, pdec_TT.lib, pdec_FF.lib; committed copies in views/ |
| Parasitics (SPEF, SS, TT, FF) | `make views` | build/flow/views/pdec_SS.spef, pdec_TT.spef, pdec_FF.spef |
| Constraints, both modes at each corner, standing alone | `make views` | build/flow/views/pdec_func_*.sdc, pdec_shift_*.sdc |
| Netlist (the one that sign-off's equivalence and gate-level runs read) | `make views` | build/flow/views/pdec.v (physical-only cells named in doc/integration.rst) |
| Checks of the views against the layout | `make check-lef`, `make check-liberty` | build/flow/reports/liberty_SS.tsv, liberty_TT.tsv, liberty_FF.tsv |
| Register-site script and its mapping of a new netlist | `make check-sites-map` | flow/sites.tcl; runs/register_site_mapping.rst |
| Sign-off report | `make signoff` | build/flow/signoff/report.json, build/flow/signoff_checks.txt |
| Integration notes | | doc/integration.rst |
| Run records | | runs/signoff.csv, runs/runs.rst, runs/clean_build.rst |

Signed-off figures (SS 0.63 V 100 C for setup, every corner and mode for the rest): setup +10.3 ps at 1.0
GHz, hold +2.0 ps (FF), worst slew 0.29 ns against 0.32 ns, clock slew 34.0 ps at TT against 60 ps, port skew
23.3 ps (clk) and 3.9 ps (hclk) against 50 ps, static IR drop 2.18% against 3%, 75.4 mW at the workload, die
247.050 x 82.350 um, DRC and LVS clean, 1,052 cycles of first-pass latency and 1,371.2 cycles per candidate.

Estimates: the three SRAM macros have typical-only timing views, which every corner uses with a 10% derate
each way, so every internal path through a macro, the power and the IR drop are estimates. No port figure of
the timing models passes through a macro (`make check-liberty`), so the models' port timing does not rest on
the SRAM views.

Pending rows at release: build_time, 4 hours 24 minutes to the GDS and 5 hours 1 minute to the end of the
whole run at eight threads, against about four hours; the cause was the detailed route's first passes
(closed in release 1.1).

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
