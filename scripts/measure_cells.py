# Cell, threshold and utilization measurement

import json
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(ROOT)
DATABASE = os.environ.get("IN_DB", "build/flow/final.odb")
REPORTS = os.environ.get("REPORTS", "build/measure")
SLVT_LIMIT_PCT = float(os.environ.get("SLVT_LIMIT_PCT", "25"))

THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOPS = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCHES = re.compile(r"^(DHL|DLL)")
SYNTHESIZED = re.compile(r"^_\d+_$")

faults = []


def fail(message):
    faults.append(message)
    print(f"measure_cells: FAIL {message}")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / scale**2


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# Read the layout
if not os.path.exists(DATABASE):
    sys.exit(f"measure_cells: FAIL cannot read {DATABASE}")
print(f"measure_cells: {DATABASE}")
db = odb.dbDatabase.create()
odb.read_db(db, DATABASE)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / scale**2
with open("design.json") as file:
    clock_ports = [clock["port"] for clock in json.load(file)["clocks"]]

# Trace the clock networks through buffers, inverters and gates
# A buffer or inverter whose output drives nothing is a dummy load that the tree builder added for balance.
clock_cells = set()
clock_loads = set()
for port in clock_ports:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"clock port {port} is missing or unconnected")
        continue
    queue = [bterm.getNet()]
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if not (BUFFERS.match(name) or name.startswith("ICG")):
                continue
            clock_cells.add(inst.getName())
            outputs = [output.getNet() for output in inst.getITerms()
                       if output.isOutputSignal() and output.getNet() is not None]
            loads = sum(len(output.getITerms()) + len(output.getBTerms()) - 1 for output in outputs)
            if loads == 0:
                clock_loads.add(inst.getName())
            queue.extend(outputs)

# Sort every instance into its kind
counts = {}
areas = {}
vt_counts = {vt: 0 for vt in THRESHOLDS.values()}
vt_areas = {vt: 0.0 for vt in THRESHOLDS.values()}
unknown = set()


def add(kind, inst):
    counts[kind] = counts.get(kind, 0) + 1
    areas[kind] = areas.get(kind, 0.0) + area(inst)


for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        add("macro", inst)
        continue
    if master.getType() == "CORE_WELLTAP":
        add("tap", inst)
        continue
    if name.startswith("FILLER"):
        add("fill", inst)
        continue
    if name.startswith("DECAP"):
        add("decap", inst)
        continue
    add("logic", inst)
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    if not found:
        unknown.add(name)
        continue
    vt = THRESHOLDS[found[1]]
    vt_counts[vt] += 1
    vt_areas[vt] += area(inst)
    instance = inst.getName().replace("\\", "")
    if FLOPS.match(name):
        add("flop", inst)
    elif LATCHES.match(name):
        add("latch", inst)
    elif name.startswith("ICG"):
        add("clock_gate", inst)
    elif inst.getName() in clock_loads:
        add("clock_load", inst)
    elif inst.getName() in clock_cells:
        add("clock_buffer", inst)
    elif BUFFERS.match(name) and not SYNTHESIZED.match(instance) and not instance.startswith("u_"):
        # Buffers that the flow adds carry the resizer's prefixes, hold buffers "hold"
        add("hold_buffer" if instance.startswith("hold") else "repair_buffer", inst)
for name in sorted(unknown):
    fail(f"no threshold in master {name}")

# Derive the figures
logic = counts.get("logic", 0)
logic_area = areas.get("logic", 0.0)
standard = sum(counts.get(kind, 0) for kind in ("logic", "tap", "fill", "decap"))
total_area = sum(areas.get(kind, 0.0) for kind in ("logic", "tap", "fill", "decap", "macro"))
figures = [
    ("cells", standard, "", "standard cells, taps, fill and decap included"),
    ("logic_cells", logic, "", "without taps, fill and decap"),
    ("taps", counts.get("tap", 0), "", ""),
    ("fill", counts.get("fill", 0), "", ""),
    ("decap", counts.get("decap", 0), "", ""),
    ("macros", counts.get("macro", 0), "", ""),
    ("flops", counts.get("flop", 0), "", ""),
    ("latches", counts.get("latch", 0), "", ""),
    ("clock_gates", counts.get("clock_gate", 0), "", ""),
    ("clock_buffers", counts.get("clock_buffer", 0), "", "buffers and inverters that drive clk and hclk"),
    ("clock_loads", counts.get("clock_load", 0), "", "dummy loads on clk and hclk"),
    ("hold_buffers", counts.get("hold_buffer", 0), "", ""),
    ("repair_buffers", counts.get("repair_buffer", 0), "", "other buffers and inverters that the flow added"),
]
for vt in ("SLVT", "LVT", "RVT"):
    limit = SLVT_LIMIT_PCT if vt == "SLVT" else ""
    figures.append((f"{vt.lower()}_count_pct", round(percent(vt_counts[vt], logic), 2), limit, f"{vt_counts[vt]} cells"))
    figures.append((f"{vt.lower()}_area_pct", round(percent(vt_areas[vt], logic_area), 2), "",
                    f"{vt_areas[vt]:.1f} um2"))
figures += [
    ("core_area_um2", round(core_area, 1), "", ""),
    ("logic_area_um2", round(logic_area, 1), "", ""),
    ("macro_area_um2", round(areas.get("macro", 0.0), 1), "", ""),
    ("utilization_pct", round(percent(total_area, core_area), 2), "", "every cell and macro"),
    ("utilization_no_fill_pct", round(percent(total_area - areas.get("fill", 0.0), core_area), 2), "",
     "without fill"),
    ("utilization_logic_pct", round(percent(logic_area + areas.get("macro", 0.0), core_area), 2), "",
     "logic cells and macros only"),
]

# Hold SLVT to its share of the logic cells
# The limit counts cells, so the share of area is reported only.
slvt_count = percent(vt_counts["SLVT"], logic)
if slvt_count > SLVT_LIMIT_PCT:
    fail(f"SLVT is {slvt_count:.2f}% of the logic cells, limit {SLVT_LIMIT_PCT}%")
if logic == 0:
    fail("no logic cells")

# Write the table
os.makedirs(REPORTS, exist_ok=True)
table = os.path.join(REPORTS, "cells.tsv")
with open(table, "w") as file:
    file.write("figure\tvalue\tlimit\tnote\n")
    for figure, value, limit, note in figures:
        file.write(f"{figure}\t{value}\t{limit}\t{note}\n")
for figure, value, limit, note in figures:
    bound = f" (limit {limit})" if limit != "" else ""
    print(f"measure_cells: {figure:24s} {value}{bound}{', ' + note if note else ''}")
print(f"measure_cells: table {table}")
if faults:
    sys.exit(f"measure_cells: FAIL, {len(faults)} faults")
print("measure_cells: PASS")
