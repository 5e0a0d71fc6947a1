# Abstract against the layout

import argparse
import os
import re
import sys
import tomllib

import klayout.db as kdb
import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOUTH = ("s_axis_", "clk", "rst_n", "scan_en", "test_mode", "scan_in")
NORTH = ("m_axis_", "ahb_", "hclk", "hresetn", "scan_out")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/pdec.limits.toml"))
arguments = parser.parse_args()
faults = []


def fail(message):
    faults.append(message)
    print(f"check_lef: FAIL {message}", flush=True)


def passed(message):
    print(f"check_lef: ok   {message}", flush=True)


def stop(message):
    fail(message)
    print(f"check_lef: FAIL ({len(faults)} faults)")
    sys.exit(1)


def read_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow/settings.tcl")) as file:
        for line in file:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                settings[found[1]] = found[2]
    return settings


# Read the abstract
# Every statement must be understood, so that a damaged or unexpected abstract stops the check.
def read_lef(path):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    statements = []
    with open(path) as file:
        for line in file:
            line = line.split("#")[0].strip()
            if line:
                statements.append(line.rstrip(";").split())

    macro = {"pins": {}, "obs": {}}
    units = None
    block = []
    layer = None
    pin = None
    for statement in statements:
        keyword = statement[0]
        if keyword == "END":
            name = statement[1] if len(statement) > 1 else None
            if name == "LIBRARY":
                break
            if not block:
                stop(f"{path}: END {name} outside any block")
            opened = block.pop()
            if name is not None and opened[1] != name and opened[0] not in ("UNITS",):
                stop(f"{path}: END {name} closes {opened[0]} {opened[1]}")
            if opened[0] == "PIN":
                pin = None
            layer = None
            continue
        if keyword == "UNITS":
            block.append(("UNITS", "UNITS"))
        elif keyword == "DATABASE" and block and block[-1][0] == "UNITS":
            units = int(statement[2])
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and not block:
            continue
        elif keyword == "MACRO":
            if "name" in macro:
                stop(f"{path}: more than one MACRO")
            macro["name"] = statement[1]
            block.append(("MACRO", statement[1]))
        elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and block and block[-1][0] == "MACRO":
            macro[keyword.lower()] = statement[1:]
        elif keyword == "SIZE" and block and block[-1][0] == "MACRO":
            if len(statement) != 4 or statement[2] != "BY":
                stop(f"{path}: cannot parse SIZE {' '.join(statement[1:])}")
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif keyword == "PIN":
            pin = macro["pins"].setdefault(statement[1], {"shapes": []})
            block.append(("PIN", statement[1]))
        elif keyword in ("DIRECTION", "USE", "SHAPE") and pin is not None:
            pin[keyword.lower()] = statement[1]
        elif keyword == "PORT" and pin is not None:
            block.append(("PORT", ""))
        elif keyword == "OBS":
            block.append(("OBS", ""))
        elif keyword == "LAYER" and block and block[-1][0] in ("PORT", "OBS"):
            layer = statement[1]
        elif keyword == "RECT" and layer is not None and len(statement) == 5:
            rect = tuple(round(float(value) * 1000) for value in statement[1:])
            if block[-1][0] == "PORT":
                pin["shapes"].append((layer, rect))
            else:
                macro["obs"].setdefault(layer, []).append(rect)
        else:
            stop(f"{path}: cannot parse '{' '.join(statement)}'")
    if block:
        stop(f"{path}: {block[-1][0]} {block[-1][1]} is not closed")
    if units != 1000 or "size" not in macro:
        stop(f"{path}: no DATABASE MICRONS 1000 or no SIZE")
    return macro


settings = read_settings()
lef = read_lef(arguments.lef)
print(f"check_lef: {arguments.lef}: macro {lef['name']}, {len(lef['pins'])} pins, "
      f"obstructions on {', '.join(sorted(lef['obs']))}")

# Read the layout
if not os.path.isfile(arguments.odb):
    stop(f"cannot read {arguments.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
die = block.getDieArea()
origin = (die.xMin(), die.yMin())
width, height = die.dx(), die.dy()
print(f"check_lef: {arguments.odb}: die {width / 1000:.3f} x {height / 1000:.3f} um")

# Compare the outline with the die and the locked limits
size = tuple(round(value * 1000) for value in lef["size"])
if size == (width, height):
    passed(f"SIZE {lef['size'][0]:.3f} BY {lef['size'][1]:.3f} equals the die")
else:
    fail(f"SIZE {lef['size'][0]:.3f} BY {lef['size'][1]:.3f}, die {width / 1000:.3f} x {height / 1000:.3f} um")
if lef.get("class") != ["BLOCK"] or lef.get("origin", ["0", "0"]) != ["0", "0"]:
    fail(f"CLASS {lef.get('class')} and ORIGIN {lef.get('origin')}, not a BLOCK at the origin")
if lef["name"] != block.getName():
    fail(f"MACRO {lef['name']}, design {block.getName()}")
try:
    with open(arguments.limits, "rb") as file:
        goals = {goal["figure"]: goal for goal in tomllib.load(file).get("goal", [])}
except (OSError, tomllib.TOMLDecodeError) as error:
    stop(f"cannot read {arguments.limits}: {error}")
for figure, value in (("die_width_um", lef["size"][0]), ("die_height_um", lef["size"][1])):
    if figure not in goals:
        fail(f"the limits hold no {figure}")
    elif goals[figure].get("min", value) <= value <= goals[figure].get("max", value):
        passed(f"{figure} {value:.3f} within {goals[figure].get('min', '-')} to {goals[figure].get('max', '-')}")
    else:
        fail(f"{figure} {value:.3f} outside {goals[figure].get('min', '-')} to {goals[figure].get('max', '-')}")


# Collect the layout's pins relative to the die origin
def shapes_of(bterm):
    found = []
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            rect = (shape.xMin() - origin[0], shape.yMin() - origin[1], shape.xMax() - origin[0],
                    shape.yMax() - origin[1])
            found.append((shape.getTechLayer().getName(), rect))
    return sorted(found)


bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
missing = sorted(set(bterms) - set(lef["pins"]))
extra = sorted(set(lef["pins"]) - set(bterms))
if missing or extra:
    fail(f"pins missing from the abstract {missing[:5]}, pins not in the layout {extra[:5]}")

# Compare every signal pin with its port in the layout
directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
signal_count = 0
earlier = len(faults)
for name in sorted(set(bterms) & set(lef["pins"])):
    bterm = bterms[name]
    pin = lef["pins"][name]
    shapes = sorted(pin["shapes"])
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_count += 1
    if shapes != shapes_of(bterm):
        fail(f"{name}: abstract {shapes[:2]}, layout {shapes_of(bterm)[:2]}")
        continue
    if pin.get("direction") != directions.get(bterm.getIoType()) or pin.get("use", "SIGNAL") != "SIGNAL":
        fail(f"{name}: {pin.get('direction')} {pin.get('use')}, layout {bterm.getIoType()}")
    side = "south" if name.startswith(SOUTH) else "north" if name.startswith(NORTH) else None
    for layer, rect in shapes:
        edge = "south" if rect[1] == 0 else "north" if rect[3] == height else "east or west" \
            if rect[0] == 0 or rect[2] == width else "inside"
        if edge != side or layer != settings["pin_layer"]:
            fail(f"{name} on the {edge} edge on {layer}, plan {side} on {settings['pin_layer']}")
if len(faults) == earlier:
    passed(f"{signal_count} signal pins match the layout's ports, on their edges and on {settings['pin_layer']}")
else:
    fail(f"{len(faults) - earlier} of {signal_count} signal pins differ from the layout or the plan")

# Compare the supply pins with the grid's straps
# The abstract brings each supply out on every strap of M8 and M9. The database's own supply pins are the M9
# straps alone, so each layer's pins are compared with the net's wiring on that layer.
def straps_of(net, layer):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                found.append((layer, (box.xMin() - origin[0], box.yMin() - origin[1], box.xMax() - origin[0],
                                      box.yMax() - origin[1])))
    return sorted(found)


def microns(rect):
    return f"({rect[0] / 1000:.3f}, {rect[1] / 1000:.3f}) to ({rect[2] / 1000:.3f}, {rect[3] / 1000:.3f})"


supplies = {"POWER": [], "GROUND": []}
for name, bterm in bterms.items():
    if bterm.getSigType() not in supplies or name not in lef["pins"]:
        continue
    pin = lef["pins"][name]
    supplies[bterm.getSigType()].append(name)
    layers = sorted({layer for layer, _ in pin["shapes"]})
    earlier = len(faults)
    if pin.get("use") != bterm.getSigType():
        fail(f"{name}: USE {pin.get('use')}, layout {bterm.getSigType()}")
    if layers != SUPPLY_LAYERS:
        fail(f"{name}: supply pins on {', '.join(layers) or 'no layer'}, not on {' and '.join(SUPPLY_LAYERS)}")
    counts = []
    for layer in SUPPLY_LAYERS:
        shapes = sorted(shape for shape in pin["shapes"] if shape[0] == layer)
        straps = straps_of(bterm.getNet(), layer)
        if not straps:
            fail(f"{name}: the layout has no {layer} straps")
        elif shapes and shapes != straps:
            stray = sorted(set(shapes) - set(straps))
            bare = sorted(set(straps) - set(shapes))
            first = f", first pin at {microns(stray[0][1])}" if stray else ""
            fail(f"{name}: {len(stray)} {layer} pin shapes on no strap, {len(bare)} of {len(straps)} {layer} straps "
                 f"without a pin{first}")
        counts.append(f"{len(shapes)} on {layer}")
    own = [shape for shape in shapes_of(bterm) if shape not in pin["shapes"]]
    if own:
        fail(f"{name}: {len(own)} of the layout's own pin shapes missing from the abstract, first {own[0]}")
    if len(faults) == earlier:
        passed(f"{name}: pin shapes {' and '.join(counts)}, at the layout's straps")
if not supplies["POWER"] or not supplies["GROUND"]:
    fail(f"supply pins found: {supplies}")


# Read the drawn metal of the GDS
# The GDS numbers come from the platform's KLayout layer map. The SRAM cells are empty in the stream, so
# each macro adds its outline on the layers that its own abstract occupies.
def layer_map():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    with open(path) as file:
        entries = re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", file.read())
    found = {}
    for name, number, datatype in entries:
        layer = name.split(".")[0]
        if name.endswith(".LABEL"):
            continue
        found.setdefault(layer, []).append((int(number), int(datatype)))
    return found


if not os.path.isfile(arguments.gds):
    stop(f"cannot read {arguments.gds}")
layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
scale = layout.dbu * 1000
numbers = layer_map()
outline = kdb.Box(0, 0, width, height)
if not top.bbox().transformed(kdb.ICplxTrans(scale)).inside(outline):
    fail(f"the GDS reaches {top.dbbox()}, outside the SIZE box")
else:
    passed(f"the GDS ({top.name}) lies within the SIZE box")

macro_layers = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    outline_box = kdb.Box(box.xMin() - origin[0], box.yMin() - origin[1], box.xMax() - origin[0],
                          box.yMax() - origin[1])
    used = {shape.getTechLayer().getName() for shape in master.getObstructions()}
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            used |= {shape.getTechLayer().getName() for shape in mpin.getGeometry()}
    for layer in used:
        macro_layers.setdefault(layer, []).append(outline_box)

# Check that the obstructions cover every drawn shape on M1 to M7
for layer in SIGNAL_LAYERS:
    if layer not in numbers:
        stop(f"no GDS number for {layer} in the layer map")
    covered = kdb.Region([kdb.Box(*rect) for rect in lef["obs"].get(layer, [])])
    covered += kdb.Region([kdb.Box(*rect) for pin in lef["pins"].values()
                           for pin_layer, rect in pin["shapes"] if pin_layer == layer])
    drawn = kdb.Region()
    for number, datatype in numbers[layer]:
        index = layout.find_layer(number, datatype)
        if index is not None:
            drawn += kdb.Region(top.begin_shapes_rec(index)).transformed(kdb.ICplxTrans(scale))
    drawn += kdb.Region(macro_layers.get(layer, []))
    if drawn.is_empty():
        fail(f"{layer}: nothing drawn in the GDS")
        continue
    left = drawn - covered
    if left.is_empty():
        passed(f"{layer}: obstructions cover every drawn shape ({drawn.bbox().width() / 1000:.3f} x "
               f"{drawn.bbox().height() / 1000:.3f} um of metal)")
    else:
        spot = left.bbox()
        fail(f"{layer}: {left.count()} drawn areas outside the obstructions, within "
             f"({spot.left / 1000:.3f}, {spot.bottom / 1000:.3f}) to ({spot.right / 1000:.3f}, {spot.top / 1000:.3f})")

if faults:
    print(f"check_lef: FAIL ({len(faults)} faults)")
    sys.exit(1)
print("check_lef: PASS")
