"""Detailed-route marker map"""
import collections
import os
import re
import sys

import odb

DB = os.environ.get("DB", "")
DRC = os.environ.get("DRC", "")
OUT = os.environ.get("OUT", "")


def stop(message):
    print(f"drc_map: FAIL {message}")
    sys.exit(1)


if not os.path.exists(DB):
    stop(f"cannot read database {DB!r}")
if not os.path.exists(DRC):
    stop(f"cannot read DRC report {DRC!r}")

db = odb.dbDatabase.create()
odb.read_db(db, DB)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um_box(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def plain(name):
    return name.replace("\\", "")


# Markers
markers = []
marker_type = None
pending_box = None
with open(DRC) as report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        if not text:
            continue
        found = re.match(r"violation type:\s*(.+)$", text)
        if found:
            marker_type = found[1].strip()
            continue
        if text.startswith("srcs:") or text.startswith("congestion information:") or text.startswith("comment:"):
            continue
        found = re.match(
            r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)$", text
        )
        if found:
            if marker_type is None:
                stop(f"{DRC}:{number}: bbox before any violation type")
            box = tuple(float(found[i]) for i in range(1, 5))
            markers.append((marker_type, found[5], box))
            marker_type = None
            continue
        stop(f"{DRC}:{number}: cannot read {text!r}")
if not markers:
    stop(f"{DRC} holds no marker")

# Bin regions, first match wins
# The psum columns are the hulls of each column's scripted registers, the operand stacks the operand and output
# registers, the bank pin edges 2 um in front of each macro's pin side, and the centre the column between the
# channel buffer and the history macro. A marker on M4 to M7 within 0.2 um of an M5 or M6 supply strap counts
# for the straps, whose area overlaps the other regions.
regions = []
psum = collections.defaultdict(list)
stacks = []
for inst in block.getInsts():
    name = plain(inst.getName())
    found = re.search(r"u_psum\.g_column\[(\d)\]\.psum_reg\[", name)
    if found:
        psum[found[1]].append(um_box(inst.getBBox()))
    elif re.search(r"\.(operand_a_reg|operand_b_reg|output_reg)\[", name):
        stacks.append(um_box(inst.getBBox()))


def hull(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


for column in sorted(psum):
    regions.append((f"psum column {column}", [hull(psum[column])]))
regions.append(("operand stacks", stacks))

macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros[plain(inst.getName())] = (inst, um_box(inst.getBBox()))
edges = []
for name, (inst, box) in macros.items():
    xs = []
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2 / dbu)
    if not xs:
        continue
    centre = sum(xs) / len(xs)
    if centre > (box[0] + box[2]) / 2:
        edges.append((box[2], box[1], box[2] + 2.0, box[3]))
    else:
        edges.append((box[0] - 2.0, box[1], box[0], box[3]))
regions.append(("bank pin edges", edges))

channel = [box for name, (inst, box) in macros.items() if inst.getMaster().getName() == "fakeregfile_128x64"]
history = [box for name, (inst, box) in macros.items() if inst.getMaster().getName() == "fakeram7_256x32"]
if len(channel) != 1 or len(history) != 1:
    stop("cannot find the channel buffer and the history macro")
core = um_box(block.getCoreArea())
regions.append(("centre", [(channel[0][2], core[1], history[0][0], core[3])]))

straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer in ("M5", "M6"):
                b = (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)
                straps.append((b[0] - 0.2, b[1] - 0.2, b[2] + 0.2, b[3] + 0.2))
if not straps:
    stop("no M5 or M6 supply straps found")
STRAP_LAYERS = {"M4", "V4", "M5", "V5", "M6", "V6", "M7"}


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def region_of(layer, box):
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for name, boxes in regions:
        if any(inside(centre, b) for b in boxes):
            return name
    if layer in STRAP_LAYERS and any(inside(centre, b) for b in straps):
        return "power straps"
    return "elsewhere"


# Area of each region, to give densities
def area(boxes):
    return sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)


by_region = collections.Counter()
by_layer = collections.Counter()
by_type = collections.Counter()
by_region_layer = collections.Counter()
grid = collections.Counter()
for kind, layer, box in markers:
    region = region_of(layer, box)
    by_region[region] += 1
    by_layer[layer] += 1
    by_type[kind] += 1
    by_region_layer[(region, layer)] += 1
    grid[(int(((box[0] + box[2]) / 2) // 10), int(((box[1] + box[3]) / 2) // 10))] += 1

lines = []
lines.append(f"drc_map: {len(markers)} markers in {DRC}")
lines.append("region\tmarkers\tarea_um2\tper_100_um2\t" + "\t".join(sorted(by_layer)))
core_area = (core[2] - core[0]) * (core[3] - core[1])
named_area = 0.0
for name, boxes in regions:
    named_area += area(boxes)
for name in [r[0] for r in regions] + ["power straps", "elsewhere"]:
    boxes = straps if name == "power straps" else dict(regions).get(name)
    size = area(boxes) if boxes else core_area - named_area
    density = f"{100 * by_region[name] / size:.1f}" if size > 0 else "-"
    counts = "\t".join(str(by_region_layer[(name, layer)]) for layer in sorted(by_layer))
    lines.append(f"{name}\t{by_region[name]}\t{size:.0f}\t{density}\t{counts}")
lines.append("type\t" + "\t".join(f"{kind} {count}" for kind, count in by_type.most_common()))
lines.append("map: markers per 10 x 10 um bin, west to east, north row first")
columns = int(core[2] // 10) + 1
rows = int(core[3] // 10) + 1
for row in reversed(range(rows)):
    lines.append(f"{row * 10:3d} " + " ".join(f"{grid[(column, row)]:4d}" for column in range(columns)))
text = "\n".join(lines)
print(text)
if OUT:
    with open(OUT, "w") as file:
        file.write(text + "\n")
