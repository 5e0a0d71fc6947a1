# Layout picture
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("png_path")
parser.add_argument("--gds", help="routed GDS whose signal metals are drawn faintly beneath the cells")
parser.add_argument("--sites", help="register-site table whose registers are drawn as columns")
args = parser.parse_args()
def_path, png_path = args.def_path, args.png_path
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Read cell sizes from the LEFs
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    master = None
    for line in open(lef, errors="replace"):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

# Read the scripted registers
scripted = set()
if args.sites:
    for line in open(args.sites).read().splitlines()[1:]:
        words = line.split("\t")
        if len(words) != 3:
            sys.exit(f"layout_picture: FAIL, unparsed line in {args.sites}: {line}")
        scripted.add(words[0])
    if not scripted:
        sys.exit(f"layout_picture: FAIL, no registers in {args.sites}")

# Group instances by unit
groups = [
    ("macro", r"u_macro$", "#404040"),
    ("register columns", None, "#000000"),
    ("lane groups", r"^u_core\.g_group", "#1f77b4"),
    ("partial sums", r"^u_core\.u_psum", "#2ca02c"),
    ("path control", r"^u_core\.u_path_ctrl", "#d62728"),
    ("scheduler and ladder", r"^u_core\.", "#9467bd"),
    ("ingress", r"^u_ingress", "#ff7f0e"),
    ("egress", r"^u_egress", "#8c564b"),
    ("fabric and registers", r"^u_(fabric|regs)", "#e377c2"),
    ("other", r"", "#c3cfdc"),
]

# Read the placed components
print(f"layout_picture: reading {def_path}", flush=True)
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("pdec")
layers = [layout.layer(index, 0) for index in range(len(groups) + 1)]
routing = layout.layer(100, 0)
counts = [0] * len(groups)
for match in pattern.finditer(components):
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    name = name.replace("\\", "")
    for index, (_, regex, _) in enumerate(groups):
        if regex is None:
            if name in scripted:
                break
        elif re.search(regex, name):
            break
    counts[index] += 1
    box = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    top.shapes(layers[index]).insert(box)
top.shapes(layers[-1]).insert(db.Box(*die))
for (label, _, _), count in zip(groups, counts):
    print(f"layout_picture: {label}: {count} instances", flush=True)
if scripted and counts[1] != len(scripted):
    sys.exit(f"layout_picture: FAIL, {counts[1]} of {len(scripted)} scripted registers found in {def_path}")

# Merge the signal metals M2 to M7 of the routed GDS
if args.gds:
    print(f"layout_picture: reading {args.gds}", flush=True)
    routed = db.Layout()
    routed.read(args.gds)
    routed_top = routed.top_cell()
    scale = db.ICplxTrans(routed.dbu / layout.dbu)
    wires = 0
    for number in (20, 30, 40, 50, 60, 70):
        index = routed.find_layer(number, 0)
        if index is None:
            sys.exit(f"layout_picture: FAIL, layer {number}/0 missing in {args.gds}")
        shapes = routed_top.begin_shapes_rec(index)
        while not shapes.at_end():
            top.shapes(routing).insert(shapes.shape().polygon.transformed(scale * shapes.trans()))
            wires += 1
            shapes.next()
    print(f"layout_picture: {wires} signal metal shapes", flush=True)
    if wires == 0:
        sys.exit(f"layout_picture: FAIL, no signal metal in {args.gds}")

# Draw each unit in its own colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()

# Draw the routing first, pale and dotted
if args.gds:
    properties = lay.LayerPropertiesNode()
    properties.source = "100/0"
    properties.name = "routing"
    properties.fill_color = 0xd0d0d0
    properties.frame_color = 0xd0d0d0
    properties.dither_pattern = 2
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
for index, (label, _, colour) in enumerate(groups + [("outline", "", "#000000")]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.name = label
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if index < len(groups) else 1
    properties.width = 0 if index < len(groups) else 2
    properties.visible = True
    view.insert_layer(view.end_layers(), properties)
view.update_content()
view.zoom_fit()

# Write the picture
view.save_image(png_path, 1500, 520)
print(f"layout_picture: wrote {png_path}", flush=True)
