# Register site check

import math
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(ROOT)
DATABASE = os.environ.get("IN_DB", "build/flow/final.odb")
SITES = os.environ.get("SITES", "build/flow/reports/register_sites.tsv")
REPORTS = os.environ.get("REPORTS", "build/measure")
TOLERANCE_UM = 2.0

# Name rules of flow/sites.tcl
# Each rule gives the column and bit from the one or two numbers of its name form.
if "LANES" not in os.environ:
    sys.exit("check_register_sites: FAIL LANES is not set")
WORD_BITS = 8 * int(os.environ["LANES"]) // 4
SCRIPTED = re.compile(r"\.(operand_a_reg|operand_b_reg|output_reg|output_word|metric_reg|psum_reg)\[")
SUFFIX = r"(?:\$[^.\[\]]*)?$"
RULES = [
    ("operand_a", r"^u_core\.g_group\[(\d)\]\.u_group\.operand_a_reg\[(\d+)\]", lambda a, b: (a, b)),
    ("operand_b", r"^u_core\.g_group\[(\d)\]\.u_group\.operand_b_reg\[(\d+)\]", lambda a, b: (a, b)),
    ("output", r"^u_core\.g_group\[(\d)\]\.u_group\.output_(?:reg|word)\[(\d+)\]", lambda a, b: (a, b)),
    ("output", r"^u_core\.output_word\[(\d+)\]", lambda a, b: (a // WORD_BITS, a % WORD_BITS)),
    ("output", r"^u_core\.g_bank\[(\d)\]\.(?:u_bank\.)?write_data\[(\d+)\]", lambda a, b: (a // 2, b % WORD_BITS)),
    ("output", r"^u_core\.u_leaf_pair\.llr_a\[(\d+)\]", lambda a, b: (0, a)),
    ("output", r"^u_core\.u_leaf_pair\.llr_b\[(\d+)\]", lambda a, b: (0, 8 + a)),
    ("metric", r"^u_core\.u_path_ctrl\.(?:metric_reg|u_sorter\.metric|u_traceback\.metric)\[(\d+)\]",
     lambda a, b: (a // 12, a % 12)),
    ("psum", r"^u_core\.u_psum\.g_column\[(\d)\]\.psum_reg\[(\d+)\]", lambda a, b: (a, b)),
]
KINDS = [(kind, re.compile(pattern + SUFFIX), place) for kind, pattern, place in RULES]

faults = []


def fail(message):
    faults.append(message)
    print(f"check_register_sites: FAIL {message}")


def plain(name):
    return name.replace("\\", "")


def classify(name):
    """Return (kind, column, slice) of a scripted register, or None."""
    for kind, pattern, place in KINDS:
        found = pattern.match(name)
        if not found:
            continue
        numbers = [int(group) for group in found.groups()] + [0]
        column, bit = place(numbers[0], numbers[1])
        # The four copies of a partial-sum bit form one slice
        return kind, column, bit // 4 if kind == "psum" else bit
    return None


def out_of_order(kind, places):
    """Count the neighbouring slices of one column that break slice order.

    places maps slice to a list of (x, y) in um. Slices ascend in y. The metric bits are packed along
    their row and then into the next row, so they ascend in (y, x).
    """
    slices = sorted(places)
    breaks = 0
    for lower, upper in zip(slices, slices[1:]):
        if kind == "metric":
            below = max((y, x) for x, y in places[lower])
            above = min((y, x) for x, y in places[upper])
        else:
            below = max(y for x, y in places[lower])
            above = min(y for x, y in places[upper])
        if below > above:
            breaks += 1
    return breaks


# Read the sites
if not os.path.exists(SITES):
    sys.exit(f"check_register_sites: FAIL cannot read {SITES}")
if not os.path.exists(DATABASE):
    sys.exit(f"check_register_sites: FAIL cannot read {DATABASE}")
print(f"check_register_sites: {DATABASE} against {SITES}, tolerance {TOLERANCE_UM} um")
sites = {}
with open(SITES) as file:
    header = file.readline().rstrip("\n")
    if header != "register\tx_um\ty_um":
        sys.exit(f"check_register_sites: FAIL {SITES} has an unknown header: {header}")
    for number, line in enumerate(file, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            name, x, y = fields
            sites[name] = (float(x), float(y))
        except ValueError:
            sys.exit(f"check_register_sites: FAIL {SITES} line {number} is not a site: {line.strip()}")
print(f"check_register_sites: {len(sites)} sites read")
for name in sites:
    if classify(name) is None:
        fail(f"site {name} matches no register rule")

# Index the scripted registers of the netlist
db = odb.dbDatabase.create()
odb.read_db(db, DATABASE)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
registers = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    if classify(name) is None:
        if SCRIPTED.search(name):
            fail(f"{name} looks like a scripted register but matches no rule")
        continue
    registers[name] = inst
print(f"check_register_sites: {len(registers)} scripted registers in the netlist")

# Match registers and sites both ways
without_site = sorted(set(registers) - set(sites))
missing = sorted(set(sites) - set(registers))
for name in without_site[:10]:
    print(f"check_register_sites: {name} has no site")
for name in missing[:10]:
    print(f"check_register_sites: {name} is missing from the netlist")
if without_site:
    fail(f"{len(without_site)} registers of the netlist have no site")
if missing:
    fail(f"{len(missing)} sites have no register in the netlist")

# Measure each register's distance from its site
table = os.path.join(REPORTS, "register_sites_check.tsv")
os.makedirs(REPORTS, exist_ok=True)
unplaced = []
far = []
worst = (0.0, "")
placed_at = {}
with open(table, "w") as file:
    file.write("register\tsite_x_um\tsite_y_um\tx_um\ty_um\tdistance_um\tresult\n")
    for name in sorted(set(sites) & set(registers)):
        inst = registers[name]
        site_x, site_y = sites[name]
        if not inst.isPlaced():
            unplaced.append(name)
            file.write(f"{name}\t{site_x:.3f}\t{site_y:.3f}\t\t\t\tunplaced\n")
            continue
        box = inst.getBBox()
        x, y = box.xMin() / scale, box.yMin() / scale
        placed_at[name] = (x, y)
        distance = math.hypot(x - site_x, y - site_y)
        worst = max(worst, (distance, name))
        result = "pass"
        if distance > TOLERANCE_UM:
            far.append(name)
            result = "far"
        file.write(f"{name}\t{site_x:.3f}\t{site_y:.3f}\t{x:.3f}\t{y:.3f}\t{distance:.3f}\t{result}\n")
for name in unplaced[:10]:
    print(f"check_register_sites: {name} is not placed")
for name in far[:10]:
    x, y = placed_at[name]
    print(f"check_register_sites: {name} at ({x:.3f}, {y:.3f}) is "
          f"{math.hypot(x - sites[name][0], y - sites[name][1]):.3f} um from its site {sites[name]}")
if unplaced:
    fail(f"{len(unplaced)} registers are not placed")
if far:
    fail(f"{len(far)} registers are more than {TOLERANCE_UM} um from their sites")
print(f"check_register_sites: worst distance {worst[0]:.3f} um ({worst[1] or 'none'})")

# Check slice order of the sites and of the placement
groups = {}
for name in placed_at:
    kind, column, index = classify(name)
    groups.setdefault((kind, column), {}).setdefault(index, []).append(name)
site_breaks = 0
placed_breaks = 0
for (kind, column), slices in sorted(groups.items()):
    at_site = {index: [sites[name] for name in names] for index, names in slices.items()}
    at_place = {index: [placed_at[name] for name in names] for index, names in slices.items()}
    breaks = out_of_order(kind, at_site)
    if breaks:
        print(f"check_register_sites: {kind} column {column} has {breaks} sites out of slice order")
    site_breaks += breaks
    breaks = out_of_order(kind, at_place)
    if breaks:
        print(f"check_register_sites: {kind} column {column} is placed with {breaks} slices out of order")
    placed_breaks += breaks
if site_breaks:
    fail(f"{site_breaks} neighbouring sites are out of slice order")
if placed_breaks:
    fail(f"{placed_breaks} neighbouring slices are placed out of order")
print(f"check_register_sites: {len(groups)} register columns checked for slice order")

# Summarize
print(f"check_register_sites: sites {len(sites)}, registers {len(registers)}, without site {len(without_site)}, "
      f"missing {len(missing)}, unplaced {len(unplaced)}, far {len(far)}, out of order {placed_breaks}, "
      f"worst {worst[0]:.3f} um")
print(f"check_register_sites: table {table}")
if faults:
    sys.exit(f"check_register_sites: FAIL, {len(faults)} faults")
print("check_register_sites: PASS")
