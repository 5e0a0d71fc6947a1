#!/usr/bin/env python3
"""Per-leaf trace of a case"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pdec_model as model  # noqa: E402


def read_records(path):
    lines = Path(path).read_text().splitlines()
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    for start in range(0, len(words), 64):
        record = words[start:start + 64]
        if record[48] & 0xFF == 0:
            return
        yield record


def slot_text(values, width):
    return " ".join("-".rjust(width) if value is None else str(value).rjust(width) for value in values)


def main():
    parser = argparse.ArgumentParser(description="Print the model's per-leaf trace of one case.")
    parser.add_argument("case_file")
    parser.add_argument("tag", type=lambda text: int(text, 0))
    parser.add_argument("list_size", type=int, choices=(1, 2, 4))
    parser.add_argument("--info-only", action="store_true", help="print information leaves alone")
    arguments = parser.parse_args()

    # find the record
    for record in read_records(arguments.case_file):
        if (record[48] >> 48) & 0xFFFF == arguments.tag:
            break
    else:
        sys.exit(f"no record with tag {arguments.tag:#06x} in {arguments.case_file}")
    count = record[48] & 0xFF
    candidate = model.parse_candidate(record[:count], record[48] >> 64)
    if candidate.error:
        sys.exit(f"tag {arguments.tag:#06x} is malformed: {candidate.error}")

    # decode and print
    outcome = model.decode_pass(candidate.llrs, candidate.frozen, candidate.k, candidate.rnti,
                                arguments.list_size, trace=True)
    print(f"N = {1 << candidate.n}, K = {candidate.k}, RNTI = {candidate.rnti:#06x}, "
          f"target syndrome {model.crc_target(candidate.k, candidate.rnti):06x}")
    print(" leaf F | llr by old slot | metric          | bit     | parent  | act | syndrome")
    for leaf in outcome.trace:
        if arguments.info_only and leaf.frozen:
            continue
        syndromes = " ".join("------" if s is None else f"{s:06x}" for s in leaf.syndrome)
        print(f"{leaf.leaf:5d} {leaf.frozen} | {slot_text(leaf.llr, 4)} | {slot_text(leaf.metric, 4)} | "
              f"{slot_text(leaf.decision, 1)} | {slot_text(leaf.parent, 1)} | {leaf.active:x} | {syndromes}")
    print(f"chosen slot {outcome.slot}, pass {int(outcome.passed)}, final metrics {outcome.metrics}")


if __name__ == "__main__":
    main()
