#!/usr/bin/env python3
# Damaged scan netlist

import argparse
import os
import re
import sys

import scan_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = [os.path.join(ROOT, "models", name) for name in ("fakeregfile_64x64.sv", "fakeregfile_128x64.sv", "fakeram7_256x32.sv")]


def say(message):
    print(f"scan_fault: {message}", flush=True)


def statement(netlist, instance):
    pattern = re.escape(instance.cell) + r"\s+" + re.escape(instance.token) + r"\s*\("
    found = list(re.finditer(pattern, netlist.text))
    if len(found) != 1:
        raise scan_netlist.NetlistError(f"{instance.name} found {len(found)} times in {netlist.path}")
    start = found[0].start()
    return start, netlist.text.index(";", start) + 1


def connection(netlist, instance, pin):
    start, end = statement(netlist, instance)
    found = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(netlist.text, start, end)
    if found is None:
        raise scan_netlist.NetlistError(f"{instance.name} has no {pin} connection")
    return found.start(1), found.end(1), found[1]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan fault")
    parser.add_argument("kind", choices=["swap", "cut", "enable"],
                        help="swap exchanges the SI nets of two chains, cut ties one SI low, enable ties one SE low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    arguments = parser.parse_args()

    netlist, cells, models, tracer = scan_netlist.load(arguments.netlist, MODELS)
    chains = tracer.chains()
    if not 0 <= arguments.chain < len(chains):
        raise SystemExit(f"scan_fault: the netlist has chains 0 to {len(chains) - 1}")
    chain = chains[arguments.chain]
    if chain["problems"] or not chain["flops"]:
        raise SystemExit(f"scan_fault: chain {arguments.chain} does not trace cleanly, so it cannot be damaged on purpose")
    position = len(chain["flops"]) // 2
    victim = chain["flops"][position]

    # Edit the SI or SE connections of the chosen flops
    edits = []
    if arguments.kind == "swap":
        other = chains[arguments.chain % (len(chains) - 1) + 1]
        partner = other["flops"][min(position, len(other["flops"]) - 1)]
        first = connection(netlist, victim, "SI")
        second = connection(netlist, partner, "SI")
        edits = [(first[0], first[1], second[2].rstrip() + " "), (second[0], second[1], first[2].rstrip() + " ")]
        summary = (f"swapped the SI nets of {victim.name} (chain {arguments.chain}, flop {position + 1}) "
                   f"and {partner.name} (chain {other['index']}, flop {other['flops'].index(partner) + 1})")
    elif arguments.kind == "cut":
        start, end, _ = connection(netlist, victim, "SI")
        edits = [(start, end, "1'b0")]
        summary = f"tied the SI of {victim.name} (chain {arguments.chain}, flop {position + 1}) low"
    else:
        start, end, _ = connection(netlist, victim, "SE")
        edits = [(start, end, "1'b0")]
        summary = f"tied the SE of {victim.name} (chain {arguments.chain}, flop {position + 1}) low"

    # Write the damaged copy
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as file:
        file.write(f"// Damaged copy of {arguments.netlist} written by scripts/scan_fault.py: {summary}\n")
        file.write(text)
    say(summary)
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except scan_netlist.NetlistError as error:
        say(f"FAIL {error}")
        sys.exit(2)
