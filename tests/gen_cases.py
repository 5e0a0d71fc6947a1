#!/usr/bin/env python3
"""Test case generator"""

import argparse
import math
import random
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pdec_encoder as encoder  # noqa: E402
import pdec_model as model  # noqa: E402

RECORD_WORDS = 64
MAX_BEATS = 48
CLASS_NAMES = ("SC", "list 2", "list 4", "fail")
SET_NUMBERS = {"sc": 1, "list": 2, "mix": 3, "latency": 4, "corner": 5, "malformed": 6, "probe": 7}
ATTEMPTS = 50

# Masks are built for a channel this far above the BPSK Shannon limit of the code rate.
DESIGN_MARGIN_DB = 1.5
LLR_STEPS_PER_SIGMA = 6


# Code construction

def shannon_limit_db(rate):
    """Return the Es/N0 at which a real Gaussian channel carries rate bits per use."""
    return 10 * math.log10((2 ** (2 * rate) - 1) / 2)


_masks = {}


def frozen_mask(n_leaves, k):
    """Freeze the N - K leaves with the largest Bhattacharyya parameters at the design SNR."""
    key = (n_leaves, k)
    if key in _masks:
        return _masks[key]

    # track log Z through the transform, top stage first
    design = 10 ** ((shannon_limit_db(k / n_leaves) + DESIGN_MARGIN_DB) / 10)
    stages = n_leaves.bit_length() - 1
    log_z = []
    for leaf in range(n_leaves):
        value = -design
        for stage in range(stages - 1, -1, -1):
            if (leaf >> stage) & 1:
                value = 2 * value
            else:
                value = value + math.log(2 - math.exp(value))
        log_z.append(value)

    # keep the K most reliable leaves, the higher index on equal Z
    order = sorted(range(n_leaves), key=lambda leaf: (log_z[leaf], -leaf))
    mask = [1] * n_leaves
    for leaf in order[:k]:
        mask[leaf] = 0
    _masks[key] = mask
    return mask


# Channel

def quantize(value):
    return max(model.CHANNEL_MIN, min(model.CHANNEL_MAX, math.floor(value + 0.5)))


def transmit(code_bits, offset_db, k, rng):
    """Send BPSK over AWGN at the Shannon limit plus offset_db and quantize to 6-bit LLRs."""
    snr = 10 ** ((shannon_limit_db(k / len(code_bits)) + offset_db) / 10)
    sigma = math.sqrt(1 / (2 * snr))
    scale = LLR_STEPS_PER_SIGMA / sigma
    return [quantize((1 - 2 * bit + rng.gauss(0, sigma)) * scale) for bit in code_bits]


class Case:

    def __init__(self, n_leaves, k, rnti, payload, llrs, frozen=None):
        self.n_leaves = n_leaves
        self.k = k
        self.rnti = rnti
        self.payload = payload
        self.llrs = llrs
        self.frozen = frozen if frozen is not None else frozen_mask(n_leaves, k)
        self.outcomes = {size: model.decode_pass(llrs, self.frozen, k, rnti, size, trace=True)
                         for size in (1, 2, 4)}

    def passes(self, list_size):
        return self.outcomes[list_size].passed

    def first_pass_class(self):
        for index, size in enumerate((1, 2, 4)):
            if self.passes(size):
                return index
        return 3

    def false_pass(self):
        return any(o.passed and o.payload != self.payload for o in self.outcomes.values())


def random_code(n_leaves, k, rng):
    payload = [rng.randint(0, 1) for _ in range(k - model.CRC_LENGTH)]
    rnti = rng.randint(0, 0xFFFF)
    return payload, rnti, encoder.encode(payload, rnti, frozen_mask(n_leaves, k))


def draw(n_leaves, k, offset_db, rng):
    payload, rnti, code_bits = random_code(n_leaves, k, rng)
    return Case(n_leaves, k, rnti, payload, transmit(code_bits, offset_db, k, rng))


def find(n_leaves, k, offsets, wanted, rng, attempts=4000):
    """Draw candidates at offsets chosen from the list until one's first passing size is in wanted."""
    for _ in range(attempts):
        case = draw(n_leaves, k, rng.choice(offsets), rng)
        if case.first_pass_class() in wanted and not case.false_pass():
            return case
    raise RuntimeError(f"no candidate of class {wanted} at N = {n_leaves}, K = {k}")


# Records

def result_words(result):
    beats = model.result_beats(result) + [0, 0, 0]
    return [beats[0] | (beats[1] << 64), beats[2] | (beats[3] << 64)]


def record(beats, tag, expected, first_class, malformed=False):
    if not 1 <= len(beats) <= MAX_BEATS:
        raise ValueError(f"a record holds 1 to {MAX_BEATS} beats, not {len(beats)}")
    tlast_map = 1 << (len(beats) - 1)
    descriptor = beats[0]
    n = descriptor & 0xF
    k = (descriptor >> 8) & 0xFF
    rnti = (descriptor >> 16) & 0xFFFF

    words = list(beats) + [0] * (MAX_BEATS - len(beats))
    words.append(len(beats) | (int(malformed) << 8) | (n << 16) | (k << 24) | (rnti << 32)
                 | (tag << 48) | (tlast_map << 64))
    for result in expected:
        words.extend(result_words(result))
    words.append(first_class)
    words.extend([0] * (RECORD_WORDS - len(words)))
    return words


def good_record(case, tag, filler=None):
    beats = model.candidate_beats(case.llrs, case.frozen, case.k, case.rnti, tag)
    if filler is not None:
        beats = fill_ignored_bits(beats, case.n_leaves, filler)
    expected = [model.Result(tag=tag, a=case.k - model.CRC_LENGTH, passed=outcome.passed, error=False,
                             list_code=model.LIST_CODE[size], payload=outcome.payload)
                for size, outcome in sorted(case.outcomes.items())]
    return record(beats, tag, expected, case.first_pass_class())


def malformed_record(beats, tag):
    expected = [model.error_result(tag)] * 3
    return record(beats, tag, expected, 3, malformed=True)


def fill_ignored_bits(beats, n_leaves, rng):
    """Set random values in every bit the parser must ignore."""
    descriptor_used = 0xF | (0xFF << 8) | (0xFFFF << 16) | (0xFFFF << 32)
    filled = [beats[0] | (rng.getrandbits(128) & ~descriptor_used)]
    mask_count = (n_leaves + 127) // 128
    for word in beats[1:1 + mask_count]:
        if n_leaves < 128:
            word |= rng.getrandbits(128) & ~((1 << n_leaves) - 1)
        filled.append(word)
    llr_unused = sum(0xC0 << (8 * i) for i in range(16))
    for word in beats[1 + mask_count:]:
        filled.append(word | (rng.getrandbits(128) & llr_unused))
    return filled


def write_set(path, records):
    lines = ["// Generated by tests/gen_cases.py"]
    for words in records + [[0] * RECORD_WORDS]:
        lines.extend(f"{word:032x}" for word in words)
    path.write_text("\n".join(lines) + "\n")
    return path.stat().st_size


def verify(records):
    """Decode every record's stream in the model under each ladder and compare with the stored results."""
    for words in records:
        count = words[48] & 0xFF
        tlast_map = words[48] >> 64
        expected = {1: words[49:51], 2: words[51:53], 4: words[53:55]}
        for ladder in range(4):
            result = model.decode_candidate(words[:count], tlast_map, ladder)
            if result.error:
                wanted = expected[1]
            else:
                wanted = expected[{0: 1, 1: 2, 2: 4}[result.list_code]]
            if result_words(result) != wanted:
                tag = (words[48] >> 48) & 0xFFFF
                raise AssertionError(f"tag {tag:#06x}, ladder {ladder}: model and record disagree")


# Statistics

def tie_counts(outcome):
    """Count information leaves with two equal child metrics, and those where the tie decides a survivor."""
    ties = 0
    boundary = 0
    size = len(outcome.trace[0].decision)
    previous = [0] + [None] * (size - 1)
    for leaf in outcome.trace:
        if not leaf.frozen:
            children = []
            for p, llr in enumerate(leaf.llr):
                if llr is None:
                    continue
                for bit in (0, 1):
                    penalty = abs(llr) if bit != model.hard_decision(llr) else 0
                    children.append(min(previous[p] + penalty, model.METRIC_MAX))
            children.sort()
            if len(set(children)) < len(children):
                ties += 1
            if len(children) > size and children[size - 1] == children[size]:
                boundary += 1
        previous = leaf.metric
    return ties, boundary


def largest_metric(outcome):
    return max(max(m for m in leaf.metric if m is not None) for leaf in outcome.trace)


def largest_leaf_llr(outcome):
    return max(abs(llr) for leaf in outcome.trace for llr in leaf.llr if llr is not None)


def class_summary(cases):
    counts = [0, 0, 0, 0]
    for case in cases:
        counts[case.first_pass_class()] += 1
    return ", ".join(f"{name} {count}" for name, count in zip(CLASS_NAMES, counts))


# Sets

def sc_set(rng):
    plan = {64: (36, 44, 52, 60, 63), 128: (36, 64, 100, 127), 256: (40, 90, 130, 164),
            512: (36, 80, 120, 150, 164)}
    cases = []
    for n_leaves, sizes in plan.items():
        for k in sizes:
            cases.append(find(n_leaves, k, (2.5, 3.0), {0}, rng))
        cases.append(find(n_leaves, sizes[len(sizes) // 2], (0.0, 0.5, 1.0), {1, 2, 3}, rng))
    return cases


def list_set(rng):
    plan = {64: (40, 56), 128: (48, 96), 256: (72, 140), 512: (60, 164)}
    cases = []
    for n_leaves, sizes in plan.items():
        for wanted, k in ((1, sizes[0]), (1, sizes[1]), (2, sizes[0]), (2, sizes[1]), (3, sizes[1])):
            cases.append(find(n_leaves, k, (0.5, 1.0, 1.5), {wanted}, rng))

    # Add low-SNR reruns so the best path changes slot often
    for n_leaves in (256, 512):
        for index, k in enumerate((37, 58, 83, 101, 122, 133, 147, 155, 161, 164)):
            cases.append(find(n_leaves, k, (0.0, 0.5, 1.0), {2 + index % 2}, rng))
    return cases


def mix_set(rng, total=90):
    quota = [total - 3 * (total // 30), total // 30, total // 30, total // 30]
    cases = []
    drawn = 0
    while any(quota):
        k = rng.randint(model.K_MIN, model.K_MAX)
        case = draw(512, k, rng.uniform(0.5, 2.5), rng)
        drawn += 1
        kind = case.first_pass_class()
        if quota[kind] and not case.false_pass():
            quota[kind] -= 1
            cases.append(case)
    rng.shuffle(cases)
    print(f"  mix: kept {len(cases)} of {drawn} drawn candidates")
    return cases


def latency_set(rng):
    return [find(512, k, (3.0,), {0}, rng) for k in (164, 164, 164, 164, 36, 80, 120, 140)]


def codeword_llrs(code_bits, zero, one):
    return [one if bit else zero for bit in code_bits]


def corner_set(rng):
    cases = []
    notes = []

    def keep(case, note):
        ties = [tie_counts(case.outcomes[size]) for size in (2, 4)]
        if min(t[0] for t in ties) == 0:
            return False
        cases.append(case)
        notes.append(f"{note}, N = {case.n_leaves}, K = {case.k}, ties at list 2 and 4 "
                     f"{ties[0][0]}/{ties[1][0]} (deciding a survivor {ties[0][1]}/{ties[1][1]})")
        return True

    # zero channel LLRs
    for n_leaves, k in ((64, 40), (256, 100), (512, 164)):
        payload, rnti, _ = random_code(n_leaves, k, rng)
        keep(Case(n_leaves, k, rnti, payload, [0] * n_leaves), "all channel LLRs zero")

    # equal magnitudes, some signs flipped
    for n_leaves, k, flips in ((128, 64, 6), (256, 120, 12), (512, 90, 30)):
        for _ in range(ATTEMPTS):
            payload, rnti, code_bits = random_code(n_leaves, k, rng)
            llrs = codeword_llrs(code_bits, 8, -8)
            for leaf in rng.sample(range(n_leaves), flips):
                llrs[leaf] = -llrs[leaf]
            if keep(Case(n_leaves, k, rnti, payload, llrs), f"magnitude 8 with {flips} signs flipped"):
                break
        else:
            raise RuntimeError(f"no tie case at N = {n_leaves}")

    # erasures as zero LLRs
    for n_leaves, k, erased in ((64, 36, 24), (128, 80, 40), (512, 140, 180)):
        for _ in range(ATTEMPTS):
            payload, rnti, code_bits = random_code(n_leaves, k, rng)
            llrs = codeword_llrs(code_bits, 12, -12)
            for leaf in rng.sample(range(n_leaves), erased):
                llrs[leaf] = 0
            if keep(Case(n_leaves, k, rnti, payload, llrs), f"{erased} zero LLRs"):
                break
        else:
            raise RuntimeError(f"no erasure case at N = {n_leaves}")

    # full-scale codewords, g saturates
    for n_leaves, k, flips in ((64, 48, 2), (256, 60, 8), (512, 100, 16)):
        for _ in range(ATTEMPTS):
            payload, rnti, code_bits = random_code(n_leaves, k, rng)
            llrs = codeword_llrs(code_bits, model.CHANNEL_MAX, model.CHANNEL_MIN)
            for leaf in rng.sample(range(n_leaves), flips):
                llrs[leaf] = model.CHANNEL_MAX if llrs[leaf] < 0 else model.CHANNEL_MIN
            case = Case(n_leaves, k, rnti, payload, llrs)
            if largest_leaf_llr(case.outcomes[1]) == model.LLR_MAX \
                    and keep(case, f"full-scale codeword with {flips} signs flipped"):
                break
        else:
            raise RuntimeError(f"no full-scale case at N = {n_leaves}")

    # full-scale random signs, path metrics reach 4095
    for n_leaves, k in ((512, 60), (512, 36)):
        for _ in range(ATTEMPTS):
            payload, rnti, _ = random_code(n_leaves, k, rng)
            llrs = [rng.choice((model.CHANNEL_MIN, model.CHANNEL_MAX)) for _ in range(n_leaves)]
            case = Case(n_leaves, k, rnti, payload, llrs)
            if largest_metric(case.outcomes[4]) == model.METRIC_MAX \
                    and keep(case, "full-scale random signs, metrics saturate"):
                break
        else:
            raise RuntimeError(f"no saturating case at N = {n_leaves}")

    # mixed: noisy channel clipped at both ends
    for n_leaves, k in ((128, 72), (512, 120)):
        for _ in range(ATTEMPTS):
            payload, rnti, code_bits = random_code(n_leaves, k, rng)
            llrs = transmit(code_bits, 1.0, k, rng)
            llrs = [model.CHANNEL_MAX if llr > 20 else model.CHANNEL_MIN if llr < -20 else llr for llr in llrs]
            if keep(Case(n_leaves, k, rnti, payload, llrs), "noisy with clipped LLRs"):
                break
        else:
            raise RuntimeError(f"no clipped case at N = {n_leaves}")

    for note in notes:
        print(f"  corner: {note}")
    return cases


def root_slot(outcome):
    """Return the slot that the reported path held when the root's g ran, after the last leaf of the left half."""
    slot = outcome.slot
    for leaf in reversed(outcome.trace[len(outcome.trace) // 2:]):
        slot = leaf.parent[slot]
    return slot


# Partial-sum probes. With the right half of the channel at zero, every leaf of the left half sees LLR 0, so
# the list-4 pass holds all four values of information leaves 126 and 127, one per slot, and the root's g gives
# each slot +a or -a by its own partial sums. Only the slot with the sent values sees a clean right half. The
# descriptor carries the wrong RNTI, so the result is the lowest-metric path, and a wrong partial-sum bit under
# a strong a operand changes its payload.
PROBE_K = 130
PROBE_LEFT_LEAVES = (126, 127)
PROBE_STRONG = model.CHANNEL_MAX
PROBE_WEAK = 8


def probe_case(slot, strong_half, rng):
    n_leaves = 512
    frozen = [1] * n_leaves
    for leaf in PROBE_LEFT_LEAVES + tuple(range(384, 512)):
        frozen[leaf] = 0

    # place the sent bits of leaves 126 and 127 in the wanted slot
    wanted = [slot >> 1, slot & 1]
    for _ in range(ATTEMPTS):
        payload = [rng.randint(0, 1) for _ in range(PROBE_K - model.CRC_LENGTH)]
        rnti = rng.randint(0, 0xFFFF)
        if encoder.interleave(encoder.attach_crc(payload, rnti))[:2] == wanted:
            break
    else:
        raise RuntimeError(f"no payload for probe slot {slot}")

    code_bits = encoder.encode(payload, rnti, frozen)
    llrs = [0] * n_leaves
    for i in range(n_leaves // 2):
        magnitude = PROBE_STRONG if (i >= n_leaves // 4) == strong_half else PROBE_WEAK
        llrs[i] = -magnitude if code_bits[i] else magnitude
    case = Case(n_leaves, PROBE_K, rnti ^ 0x8000, payload, llrs, frozen)

    # check the construction, then that every strong a operand decides the payload
    outcome = case.outcomes[4]
    if any(case.passes(size) for size in (1, 2, 4)) or outcome.payload != payload or root_slot(outcome) != slot:
        raise RuntimeError(f"probe for slot {slot} does not report the sent bits from that slot")
    strong = range(n_leaves // 4, n_leaves // 2) if strong_half else range(n_leaves // 4)
    for i in strong:
        negated = list(llrs)
        negated[i] = -negated[i]
        if model.decode_pass(negated, frozen, PROBE_K, case.rnti, 4).payload == payload:
            raise RuntimeError(f"probe for slot {slot} does not show a wrong partial sum at bit {i}")
    return case


def probe_set(rng):
    cases = []
    for slot in range(4):
        for strong_half in (0, 1):
            cases.append(probe_case(slot, strong_half, rng))
            print(f"  probe: slot {slot}, partial sums {128 * strong_half} to {128 * strong_half + 127} checked",
                  flush=True)
    return cases


def malformed_set(rng):
    records = []
    tag = SET_NUMBERS["malformed"] << 12

    def follow():
        nonlocal tag
        n_leaves = rng.choice((64, 128, 256, 512))
        k = rng.randint(model.K_MIN, min(model.K_MAX, n_leaves - 1))
        case = find(n_leaves, k, (3.0,), {0}, rng)
        records.append(good_record(case, tag, filler=rng))
        tag += 1

    def bad(beats, note):
        nonlocal tag
        records.append(malformed_record(beats, tag))
        print(f"  malformed: tag {tag:#06x}, {len(beats)} beats, {note}")
        tag += 1
        follow()

    def beats_of(n_leaves, k, frozen=None):
        payload, rnti, code_bits = random_code(n_leaves, k, rng)
        llrs = transmit(code_bits, 3.0, k, rng)
        mask = frozen if frozen is not None else frozen_mask(n_leaves, k)
        return model.candidate_beats(llrs, mask, k, rnti, tag)

    def with_descriptor(beats, n=None, k=None):
        descriptor = beats[0]
        if n is not None:
            descriptor = (descriptor & ~0xF) | n
        if k is not None:
            descriptor = (descriptor & ~0xFF00) | (k << 8)
        return [descriptor] + beats[1:]

    bad(with_descriptor(beats_of(64, 40), n=5), "n = 5")
    bad(with_descriptor(beats_of(64, 40), n=0), "n = 0")
    bad(with_descriptor(beats_of(512, 100), n=10), "n = 10")
    bad(with_descriptor(beats_of(128, 60), n=15), "n = 15")
    bad(with_descriptor(beats_of(512, 36), k=35), "K = 35")
    bad(with_descriptor(beats_of(128, 36), k=0), "K = 0")
    bad(with_descriptor(beats_of(512, 164), k=165), "K = 165")
    bad(with_descriptor(beats_of(512, 164), k=255), "K = 255")
    bad(with_descriptor(beats_of(64, 63, [0] * 64), k=64), "K = N = 64, mask with no frozen leaf")
    bad(with_descriptor(beats_of(64, 40), k=100), "K = 100 at N = 64")

    mask = list(frozen_mask(128, 60))
    mask[mask.index(1)] = 0
    bad(beats_of(128, 60, mask), "mask with K + 1 zeros")
    mask = list(frozen_mask(256, 100))
    mask[mask.index(0)] = 1
    bad(beats_of(256, 100, mask), "mask with K - 1 zeros")

    bad(beats_of(512, 120)[:1], "tlast on the descriptor")
    bad(beats_of(512, 120)[:3], "tlast on mask beat 2 of 4")
    bad(beats_of(128, 60)[:2], "tlast on the only mask beat")
    bad(beats_of(256, 90)[:8], "tlast on LLR beat 5 of 16")
    bad(beats_of(64, 40)[:5], "tlast on LLR beat 3 of 4")
    extra = [rng.getrandbits(128) for _ in range(3)]
    bad(beats_of(512, 80) + extra, "tlast three beats after the last LLR beat")
    bad(beats_of(64, 50) + extra[:1], "tlast one beat after the last LLR beat")
    return records


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--sets", nargs="+", choices=SET_NUMBERS, default=list(SET_NUMBERS),
                        help="sets to write (default: all)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    builders = {"sc": sc_set, "list": list_set, "mix": mix_set, "latency": latency_set, "corner": corner_set,
                "probe": probe_set}
    total_size = 0
    started = time.time()
    for name, number in SET_NUMBERS.items():
        if name not in arguments.sets:
            continue
        print(f"{name}: generating", flush=True)
        rng = random.Random(1000 + number)
        if name == "malformed":
            records = malformed_set(rng)
            summary = f"{sum(1 for r in records if (r[48] >> 8) & 1)} malformed, each followed by a good candidate"
        else:
            cases = builders[name](rng)
            records = [good_record(case, (number << 12) | index) for index, case in enumerate(cases)]
            summary = class_summary(cases)

        verify(records)
        size = write_set(arguments.out / f"{name}.hex", records)
        total_size += size
        print(f"{name}: wrote {len(records)} records ({summary}), {size} bytes, "
              f"{time.time() - started:.1f} s", flush=True)

    print(f"wrote {total_size} bytes to {arguments.out}")


if __name__ == "__main__":
    main()
