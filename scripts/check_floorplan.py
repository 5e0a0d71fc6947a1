# Floorplan and scan check

import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACED = os.environ.get("PLACED_DB", "build/flow/placed.odb")
SYNTH = os.environ.get("SYNTH_DB", "build/flow/1_synth.odb")

SOUTH = ("s_axis_", "clk", "rst_n", "scan_en", "test_mode", "scan_in")
NORTH = ("m_axis_", "ahb_", "hclk", "hresetn", "scan_out")
ROW = ["B0", "B1", "B2", "B3", "CB", "HIST", "B4", "B5", "B6", "B7"]
PINS_EAST = {"B0", "B2", "B4", "B6", "CB"}
BACK_TO_BACK = [("B1", "B2"), ("B3", "CB"), ("HIST", "B4"), ("B5", "B6")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

faults = []


def fail(message):
    faults.append(message)
    print(f"check_floorplan: FAIL {message}")


def passed(message):
    print(f"check_floorplan: ok   {message}")


def plain(name):
    return name.replace("\\", "")


def um(value):
    return value / 1000.0


def read_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow/settings.tcl")) as file:
        for line in file:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                settings[found[1]] = found[2]
    return settings


def read_block(path):
    if not os.path.exists(path):
        raise SystemExit(f"check_floorplan: FAIL cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / 1e6


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# Read the targets
settings = read_settings()
with open(os.path.join(ROOT, "signoff/pdec.limits.toml"), "rb") as file:
    limits = tomllib.load(file)
with open(os.path.join(ROOT, "rtl/pdec.sv")) as file:
    chains_wanted = int(re.search(r"SCAN_CHAINS\s*=\s*(\d+)", file.read())[1])
print(f"check_floorplan: {PLACED}, {chains_wanted} scan chains")
block = read_block(PLACED)
core = box(block.getCoreArea())
die = box(block.getDieArea())

# Settings against the targets
frozen = (float(settings["core_width"]), float(settings["core_height"]))
if abs(um(core[2] - core[0]) - frozen[0]) < 0.001 and abs(um(core[3] - core[1]) - frozen[1]) < 0.001:
    passed(f"core matches the frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")
else:
    fail(f"core is not the frozen outline {frozen[0]:.3f} x {frozen[1]:.3f} um")
signal_top = settings["signal_layers"].split("-")[1]
clock_top = settings["clock_layers"].split("-")[1]
if signal_top == clock_top == limits["routing"]["top_layer"]:
    passed(f"flow routes signals and clocks up to {signal_top}")
else:
    fail(f"flow routes up to {signal_top} and {clock_top}, limit {limits['routing']['top_layer']}")
if settings["supply_pin_layer"] == limits["routing"]["top_supply_layer"]:
    passed(f"supply pins on {settings['supply_pin_layer']}")
else:
    fail(f"supply pins on {settings['supply_pin_layer']}, limit {limits['routing']['top_supply_layer']}")
if int(settings["chain_limit"]) <= 400:
    passed(f"chain limit {settings['chain_limit']} flops")
else:
    fail(f"chain limit {settings['chain_limit']} is over 400 flops")

# Outline and utilization
# The die must be the locked 3:1 strip.
goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
die_width, die_height = um(die[2] - die[0]), um(die[3] - die[1])
for figure, value in (("die_width_um", die_width), ("die_height_um", die_height), ("die_area_um2", die_width * die_height)):
    if figure not in goals:
        fail(f"the limits hold no {figure}")
    elif goals[figure].get("min", value) <= value <= goals[figure].get("max", value):
        passed(f"{figure} {value:.3f} within its limits")
    else:
        fail(f"{figure} {value:.3f} outside {goals[figure].get('min', '-')} to {goals[figure].get('max', '-')}")
width, height = core[2] - core[0], core[3] - core[1]
aspect = width / height
if abs(aspect - 3.0) <= 0.03:
    passed(f"core {um(width):.3f} x {um(height):.3f} um, aspect {aspect:.3f}")
else:
    fail(f"core aspect {aspect:.3f}, not 3:1")
synth = read_block(SYNTH)
start = sum(area(inst) for inst in synth.getInsts()) / (um(width) * um(height))
if abs(start - 0.50) <= 0.01:
    passed(f"starting utilization {100 * start:.1f}%")
else:
    fail(f"starting utilization {100 * start:.1f}%, not 50%")
placed = sum(area(inst) for inst in block.getInsts()) / (um(width) * um(height))
if placed <= 0.70:
    passed(f"placed utilization {100 * placed:.1f}% (cells, taps and macros)")
else:
    fail(f"placed utilization {100 * placed:.1f}% is over 70%")
unplaced = [plain(inst.getName()) for inst in block.getInsts() if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} instances unplaced, first {unplaced[:3]}")
else:
    passed("every instance placed")

# Macro row
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = plain(inst.getName())
    bank = re.search(r"g_bank\[(\d+)\]", name)
    role = f"B{bank[1]}" if bank else {"fakeregfile_128x64": "CB", "fakeram7_256x32": "HIST"}.get(inst.getMaster().getName())
    macros[role] = inst
if sorted(macros, key=str) != sorted(ROW, key=str):
    fail(f"macros found {sorted(macros)}, plan {sorted(ROW)}")
else:
    boxes = {role: box(macros[role].getBBox()) for role in ROW}
    for role in ROW:
        inst = macros[role]
        orient = inst.getOrient()
        wanted = "MY" if role in PINS_EAST else "R0"
        pin = box(next(iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL").getBBox())
        facing = "east" if pin[0] > (boxes[role][0] + boxes[role][2]) / 2 else "west"
        centre = (boxes[role][1] + boxes[role][3]) / 2 - (core[1] + core[3]) / 2
        if orient != wanted or facing != ("east" if role in PINS_EAST else "west"):
            fail(f"{role} is {orient} with pins {facing}, plan {wanted}")
        elif abs(centre) > 48 or boxes[role][1] % 48:
            fail(f"{role} is {um(centre):.3f} um off the centre line or off the M4 tracks")
        elif not inst.isFixed():
            fail(f"{role} is not fixed")
        else:
            passed(f"{role} {orient}, pins {facing}, on the centre line and the M4 tracks")
    order = sorted(ROW, key=lambda role: boxes[role][0])
    if order == ROW:
        passed("row order " + " ".join(ROW))
    else:
        fail("row order " + " ".join(order))
    if boxes["B0"][0] == core[0] and boxes["B7"][2] == core[2]:
        passed("B0 and B7 flush with the core edges")
    else:
        fail("B0 or B7 is not flush with the core edge")
    for west, east in BACK_TO_BACK:
        if boxes[west][2] != boxes[east][0]:
            fail(f"{west} and {east} do not stand back to back")
    passed("back-to-back pairs checked")
    for role, first in boxes.items():
        for other, second in boxes.items():
            if role < other and overlaps(first, second):
                fail(f"{role} overlaps {other}")

    # Keep-outs
    halo_x = round(float(settings["macro_halo_x"]) * 1000)
    halo_y = round(float(settings["macro_halo_y"]) * 1000)
    zones = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    intruders = [plain(inst.getName()) for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and any(overlaps(box(inst.getBBox()), zone) for zone in zones)]
    rows = [row for row in block.getRows() if any(overlaps(box(row.getBBox()), zone) for zone in zones)]
    if intruders or rows:
        fail(f"{len(intruders)} cells and {len(rows)} rows inside the macro keep-outs, first {intruders[:3]}")
    else:
        passed(f"no cell or row within {um(halo_x):.3f} x {um(halo_y):.3f} um of a macro")

# Pin sides and layers
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = list(bterm.getBPins())
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes()}
        if layers != {settings["supply_pin_layer"]}:
            fail(f"supply {name} has pins on {sorted(layers)}")
        continue
    side = "south" if name.startswith(SOUTH) else "north" if name.startswith(NORTH) else None
    for pin in pins:
        for shape in pin.getBoxes():
            layer = shape.getTechLayer().getName()
            edge = "south" if shape.yMin() == die[1] else "north" if shape.yMax() == die[3] else "east or west"
            if edge != side or layer != settings["pin_layer"]:
                fail(f"{name} on the {edge} edge on {layer}, plan {side} on {settings['pin_layer']}")
    if not pins:
        fail(f"{name} has no pin")
passed("signal pins checked against their edges, supplies against their layer")

# Routing layers
top = LAYERS.index(limits["routing"]["top_layer"])
high = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireShapeItr()
    decoder.begin(net.getWire())
    while True:
        shape = decoder.next()
        if shape is None:
            break
        if not shape.isVia() and LAYERS.index(shape.getTechLayer().getName()) > top:
            high.add(net.getName())
if high:
    fail(f"{len(high)} signal nets routed above {limits['routing']['top_layer']}")
else:
    passed(f"no signal wire above {limits['routing']['top_layer']}")


# Scan chains
def clock_port(net, seen=None):
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            gate = iterm.getInst()
            for pin in ("CLK", "A"):
                source = gate.findITerm(pin)
                if source is not None and source.getNet() is not None:
                    return clock_port(source.getNet())
    return None


def next_loads(net):
    """The SI pins and the port that a net reaches, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm.getInst())
        elif re.match(r"(BUF|INV|HB)", master):
            output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0]
            found += next_loads(output.getNet())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(bterm.getName())
    return found


scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
plain_flops = [plain(inst.getName()) for inst in block.getInsts() if re.match(r"DFF|DHL|DLL", inst.getMaster().getName())]
if plain_flops:
    fail(f"{len(plain_flops)} flops without scan, first {plain_flops[:3]}")
inputs = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in")), key=lambda b: int(re.search(r"\d+", b.getName())[0]))
if len(inputs) != chains_wanted:
    fail(f"{len(inputs)} scan inputs for {chains_wanted} chains")
visited = set()
for bterm in inputs:
    chain = bterm.getName()
    loads = next_loads(bterm.getNet())
    members, clocks, end = [], set(), None
    while len(loads) == 1 and not isinstance(loads[0], str):
        inst = loads[0]
        if inst.getName() in visited:
            fail(f"{chain} runs into {plain(inst.getName())} twice")
            break
        visited.add(inst.getName())
        members.append(inst)
        clocks.add(clock_port(inst.findITerm("CLK").getNet()))
        loads = next_loads(inst.findITerm("QN").getNet())
    if len(loads) == 1 and isinstance(loads[0], str):
        end = loads[0]
    wanted = chain.replace("scan_in", "scan_out")
    if end != wanted:
        fail(f"{chain} ends at {end or loads} instead of {wanted}")
    elif len(members) > int(settings["chain_limit"]):
        fail(f"{chain} has {len(members)} flops")
    elif len(clocks) != 1:
        fail(f"{chain} mixes clocks {sorted(map(str, clocks))}")
    elif re.search(r"\.stage_1(\[\d+\])?$", plain(members[-1].getName())):
        fail(f"{chain} ends on the synchronizer stage {plain(members[-1].getName())}")
    else:
        passed(f"{chain} to {end}: {len(members)} flops on {clocks.pop()}")
left = sorted(plain(name) for name in scan_flops if name not in visited)
if left:
    fail(f"{len(left)} scan flops on no chain, first {left[:3]}")
else:
    passed(f"all {len(scan_flops)} scan flops on a chain")

if faults:
    print(f"check_floorplan: FAIL ({len(faults)} faults)")
    sys.exit(1)
print("check_floorplan: PASS")
