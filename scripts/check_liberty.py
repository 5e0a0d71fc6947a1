# Liberty against the layout

import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

# Allowed difference between the model and the timing of the layout, in ps
SETUP_HOLD_PS = 1.0
OUTPUT_EARLY_PS = 1.0
OUTPUT_LATE_PS = 20.0

GROUPS = [
    ("ingress", re.compile(r"s_axis_")),
    ("egress", re.compile(r"m_axis_")),
    ("AHB-Lite", re.compile(r"ahb_")),
    ("scan", re.compile(r"scan_(in|out)\[")),
    ("resets", re.compile(r"(rst_n|hresetn)$")),
    ("test controls", re.compile(r"(scan_en|test_mode)$")),
]
SRAM_MASTERS = ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32")
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_propagated_clock", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_load",
    "set_driving_cell", "set_input_transition", "set_disable_timing", "group_path", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "list"}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
parser.add_argument("--report", help="file for the table of every compared figure")
arguments = parser.parse_args()
corner = arguments.corner
faults = []


def fail(message):
    faults.append(message)
    print(f"check_liberty: FAIL {message}", flush=True)


def note(message):
    print(f"check_liberty: {message}", flush=True)


def stop(message):
    fail(message)
    print(f"check_liberty: FAIL ({len(faults)} faults)")
    sys.exit(1)


# Judge one figure
# Setup and hold come from the same path search as the layout's timing, so they must agree closely.
# Clock-to-output is read from the model's load table, which does not follow the extracted wire to the pin,
# so it may lie late by up to OUTPUT_LATE_PS. It must never lie early, because the chip would then time the
# neighbour's input optimistically.
def within(kind, model_ps, layout_ps):
    if kind in ("setup_rising", "hold_rising"):
        return abs(model_ps - layout_ps) <= SETUP_HOLD_PS
    return -OUTPUT_EARLY_PS <= model_ps - layout_ps <= OUTPUT_LATE_PS


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


# Check that each mode's constraints stand alone
# A resolved SDC is read by the chip's tools in another tree, so it may name no file, variable or command
# beyond plain constraints and object queries.
def check_standalone(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
        return
    with open(path) as file:
        text = file.read()
    commands = re.sub(r"\\\n", " ", text).splitlines()
    problems = []
    for number, line in enumerate(commands, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"command {command}")
        for query in re.findall(r"\[\s*([A-Za-z_]\w*)", line):
            if query not in SDC_QUERIES:
                problems.append(f"nested command {query}")
        if re.search(r"\$|(^|[\s{\"])(/|~|\./|\.\./)|\.(sdc|tcl|lib|v|db|odb|spef)\b", line):
            problems.append(f"file or variable in '{line[:80]}'")
    if problems:
        for problem in sorted(set(problems))[:10]:
            fail(f"{os.path.basename(path)}: {problem}")
    elif "create_clock" not in text:
        fail(f"{os.path.basename(path)} creates no clock")
    else:
        note(f"{os.path.basename(path)} stands alone ({len(commands)} lines, plain constraints only)")


for mode in ("func", "shift"):
    check_standalone(os.path.join(arguments.views, f"pdec_{mode}_{corner}.sdc"))


# Read the model
def read_liberty(path):
    """Pins of the one cell with their directions and timing groups."""
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    with open(path) as file:
        text = file.read()
    pins = {}
    stack = []
    current = None
    timing = None
    table = None
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("/*"):
            continue
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{$", line)
        if opened:
            kind, name = opened[1], opened[2].strip('"')
            stack.append(kind)
            if kind == "pin" and "cell" in stack:
                current = pins.setdefault(name, {"timing": []})
            elif kind == "timing":
                timing = {}
                current["timing"].append(timing)
            elif timing is not None and kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                table = timing.setdefault(kind, {})
            continue
        if line == "}":
            if not stack:
                stop(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "timing":
                timing = None
            elif kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                table = None
            elif kind == "pin":
                current = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?$", line)
        values = re.match(r"(index_1|values)\s*\(\"([^\"]*)\"\)\s*;$", line)
        if values and table is not None:
            table[values[1]] = [float(value) for value in values[2].split(",")]
        elif attribute and timing is not None:
            timing[attribute[1]] = attribute[2].strip()
        elif attribute and current is not None:
            current[attribute[1]] = attribute[2].strip()
        elif attribute or values or re.match(r"\w+\s*\([^)]*\)\s*;$", line):
            continue
        else:
            stop(f"{path}: cannot parse '{line}'")
    if stack:
        stop(f"{path}: unbalanced braces")
    return pins


def interpolate(table, load):
    index, values = table["index_1"], table["values"]
    if len(index) == 1:
        return values[0]
    for position in range(1, len(index)):
        if load <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (load - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])


model = read_liberty(os.path.join(arguments.views, f"pdec_{corner}.lib"))
note(f"pdec_{corner}.lib: {len(model)} pins")

# Read the corner's cells, the layout and its parasitics
# The session times the layout on the basis of the model: no OCV derate and no clock uncertainty, which the
# chip applies itself, and the clock ports without source latency.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def captured(command):
    tcl("sta::redirect_string_begin")
    try:
        tcl(command)
    finally:
        output = tcl("sta::redirect_string_end")
    return output


releases = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
tcl("suppress_message STA 1212")
for threshold in ("LVT", "SLVT", "RVT"):
    for group, release in releases.items():
        stem = f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{release}.lib"
        found = [stem + suffix for suffix in ("", ".gz") if os.path.isfile(stem + suffix)]
        if not found:
            stop(f"no {os.path.basename(stem)} in the platform")
        tcl(f"read_liberty {found[0]}")
for master in SRAM_MASTERS:
    tcl(f"read_liberty {platform}/lib/NLDM/{master}.lib")
for path in (arguments.odb, os.path.join(arguments.views, f"pdec_{corner}.spef")):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
tcl(f"read_db {arguments.odb}")
tcl(f"read_spef {arguments.views}/pdec_{corner}.spef")
tcl(f"read_sdc {arguments.views}/pdec_func_{corner}.sdc")
note(f"read {arguments.odb}, pdec_{corner}.spef and pdec_func_{corner}.sdc")

tcl("set_input_transition 0 [get_ports {clk hclk}]")
tcl("set_clock_latency -source 0 [all_clocks]")
tcl("unset_timing_derate")
tcl("set_clock_uncertainty 0 [all_clocks]")

# Find each port's clock and load in the constraints
# The resets carry no port delay, only a bound, so their clocks are those of their synchronizers.
clocks = {"clk", "hclk"}
port_clock = {"rst_n": "clk", "hresetn": "hclk"}
loads = {}
with open(os.path.join(arguments.views, f"pdec_func_{corner}.sdc")) as file:
    for line in file:
        delay = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{(.*)\}\]$", line)
        if delay:
            port_clock[delay[3]] = delay[2]
        load = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{(.*)\}\]", line)
        if load:
            loads[load[2]] = float(load[1])

block = design.getBlock()
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        ports[bterm.getName()] = bterm.getIoType()
supplies = {pin for pin, data in model.items() if pin not in ports and not data["timing"]}
if supplies:
    note(f"the model lists the supplies {sorted(supplies)} as inputs without timing")
missing = sorted(set(ports) - set(model))
extra = sorted(set(model) - set(ports) - supplies)
if missing or extra:
    fail(f"model and layout differ in ports: missing {missing[:5]}, extra {extra[:5]}")

# Time every port against the clock at its pin
# The reset inputs are bounded by set_max_delay in the SDC, but the model gives them a setup time to their
# clock, so their exceptions are lifted to time them the same way.
tcl("unset_path_exceptions -setup -from [get_ports {rst_n hresetn}]")
tcl("unset_path_exceptions -hold -from [get_ports {rst_n hresetn}]")
for port, direction in ports.items():
    if port in port_clock:
        command = "set_input_delay" if direction == "INPUT" else "set_output_delay"
        tcl(f"{command} 0 -clock {port_clock[port]} [get_ports {{{port}}}]")


def worst_path(option, port, delay):
    output = captured(f"report_checks {option} [get_ports {{{port}}}] -path_delay {delay} -format json")
    try:
        checks = json.loads(output)["checks"]
    except (ValueError, KeyError):
        stop(f"cannot read the report of {option} {port} ({delay})")
    return checks[0] if checks else None


def through_sram(path):
    points = path.get("source_path", []) + path.get("source_clock_path", []) + path.get("target_clock_path", [])
    return any(point.get("cell") in SRAM_MASTERS for point in points)


rows = []
shortest = {}
tcl("report_checks -path_delay max -format end > /dev/null")
note("timed the layout with every port at its clock")
for port in sorted(ports):
    if port in clocks or port not in model:
        continue
    group = group_of(port)
    arcs = model[port]["timing"]
    related = {timing.get("related_pin") for timing in arcs}

    # Ports without arcs
    # A port that the model leaves out must have no timed check on the layout either: it is held by case
    # analysis, unused, or bounded only by a set_max_delay, which a timing model cannot carry.
    if not arcs:
        if port not in port_clock:
            note(f"{port}: no arcs, and no port delay in the constraints")
            continue
        option = "-from" if ports[port] == "INPUT" else "-to"
        path = worst_path(option, port, "max")
        if path is None:
            note(f"{port}: no arcs, and no path on the layout")
        elif path.get("target_clock_path") or path.get("type") == "output_delay":
            fail(f"{port}: no arcs in the model, but timed on the layout against {path.get('target_clock', '?')}")
        else:
            note(f"{port}: no arcs, bounded on the layout by {path.get('path_group')} only")
        continue
    if group is None:
        fail(f"{port} belongs to no port group")
        continue
    if related != {port_clock.get(port)}:
        fail(f"{port} is related to {sorted(map(str, related))} in the model, {port_clock.get(port)} in the SDC")
        continue

    for timing in arcs:
        kind = timing.get("timing_type")
        for edge in ("rise", "fall"):
            if kind in ("setup_rising", "hold_rising"):
                table = timing.get(f"{edge}_constraint")
                delay = "max" if kind == "setup_rising" else "min"
                path = worst_path(f"-{edge}_from", port, delay)
                if path is None or not path.get("target_clock_path"):
                    fail(f"{port}: no {kind} check from a {edge} at {corner}")
                    continue
                clock = path["target_clock_path"][-1]["arrival"] * 1e12
                arrival = path["data_arrival_time"] * 1e12
                margin = path["margin"] * 1e12
                measured = arrival - clock + margin if delay == "max" else clock + margin - arrival
                load = 0.0
                early_ps = None
                register = path["source_path"][-1].get("cell", "")
            elif kind == "rising_edge":
                # The chip's timer adds the model's pin capacitance to the load, so the table is read there.
                table = timing.get(f"cell_{edge}")
                path = worst_path(f"-{edge}_to", port, "max")
                early = worst_path(f"-{edge}_to", port, "min")
                if path is None or early is None or not path.get("source_clock_path"):
                    fail(f"{port}: no clocked path to a {edge} at {corner}")
                    continue
                measured = path["data_arrival_time"] * 1e12
                clock = path["source_clock_path"][-1]["arrival"] * 1e12
                early_ps = early["data_arrival_time"] * 1e12
                register = path["source_path"][0].get("cell", "")
                shortest.setdefault(group, []).append(early_ps)
                load = loads.get(port, 0.0) + float(model[port].get("capacitance", 0.0))
            else:
                fail(f"{port}: timing type {kind} not compared")
                continue
            if not table or "values" not in table:
                fail(f"{port}: {kind} has no {edge} table")
                continue
            value = interpolate(table, load) if "index_1" in table else table["values"][0]
            rows.append((group, port, kind, edge, value, measured, clock, through_sram(path), early_ps,
                         port_clock[port], register))

# Compare by port group
if not rows:
    stop("nothing compared")
report = open(arguments.report, "w") if arguments.report else None
if report:
    report.write("group\tport\tcheck\tedge\tmodel_ps\tlayout_ps\tclock_ps\tsram\tshortest_ps\tclock\tcell\n")
for group, _ in GROUPS:
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        selected = [row for row in rows if row[0] == group and row[2] == kind]
        if not selected:
            continue
        worst = max(selected, key=lambda row: abs(row[4] - row[5]))
        over = [row for row in selected if not within(kind, row[4], row[5])]
        sram = sum(1 for row in selected if row[7])
        clock = [row[6] for row in selected]
        label = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}[kind]
        summary = (f"{corner} {group} {label}: {len(selected)} figures, worst {worst[1]} {worst[3]} model "
                   f"{worst[4]:.1f} ps, layout {worst[5]:.1f} ps; clock at the port registers "
                   f"{min(clock):.1f} to {max(clock):.1f} ps")
        if kind == "rising_edge":
            summary += f"; shortest clock to output {min(shortest[group]):.1f} ps"
        if over:
            fail(f"{summary}; {len(over)} outside the tolerance")
        else:
            note(f"ok   {summary}")
        if sram:
            note(f"     {sram} of them pass through an SRAM macro, whose view is typical only: estimates")
sram = [row for row in rows if row[7]]
if sram:
    note(f"{len(sram)} of {len(rows)} figures rest on the typical-only SRAM views with their 10% derate, "
         f"so they are estimates: {', '.join(sorted({row[1] for row in sram})[:8])}")
else:
    note("no port figure passes through an SRAM macro, so none rests on the typical-only SRAM views")
note("the insertion arcs of clk and hclk are not compared")
if report:
    for row in rows:
        shortest_ps = "" if row[8] is None else f"{row[8]:.2f}"
        report.write("\t".join([*row[:4], f"{row[4]:.2f}", f"{row[5]:.2f}", f"{row[6]:.2f}", str(row[7]),
                                shortest_ps, row[9], row[10]]) + "\n")
    report.close()

if faults:
    print(f"check_liberty: FAIL ({len(faults)} faults)")
    sys.exit(1)
print(f"check_liberty: PASS ({corner}, {len(rows)} figures)")
