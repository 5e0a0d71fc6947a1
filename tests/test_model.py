"""Reference model tests"""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pdec_encoder as encoder  # noqa: E402
import pdec_model as model  # noqa: E402

CODES = [(64, 36), (64, 63), (128, 60), (128, 127), (256, 100), (256, 164), (512, 36), (512, 120), (512, 164)]


def random_mask(n_leaves, k, rng):
    mask = [1] * n_leaves
    for leaf in rng.sample(range(n_leaves), k):
        mask[leaf] = 0
    return mask


def weight_mask(n_leaves, k):
    """Keep the K leaves whose generator rows are heaviest, the higher index first."""
    order = sorted(range(n_leaves), key=lambda leaf: (bin(leaf).count("1"), leaf), reverse=True)
    mask = [1] * n_leaves
    for leaf in order[:k]:
        mask[leaf] = 0
    return mask


def random_payload(k, rng):
    return [rng.randint(0, 1) for _ in range(k - model.CRC_LENGTH)]


def noiseless(code_bits, magnitude=20):
    return [-magnitude if bit else magnitude for bit in code_bits]


# Interleaver and CRC

def test_interleaver_pattern_is_a_permutation():
    assert len(model.INTERLEAVER_PATTERN) == model.K_MAX
    assert sorted(model.INTERLEAVER_PATTERN) == list(range(model.K_MAX))


def test_interleaver_keeps_order_of_large_entries():
    assert encoder.interleaver(model.K_MAX) == list(model.INTERLEAVER_PATTERN)
    assert sorted(encoder.interleaver(40)) == list(range(40))


@pytest.mark.parametrize("k", [36, 37, 64, 100, 140, 163, 164])
def test_column_table_check_agrees_with_encoder_crc(k):
    rng = random.Random(k)
    for _ in range(50):
        payload = random_payload(k, rng)
        rnti = rng.randint(0, 0xFFFF)
        interleaved = encoder.interleave(encoder.attach_crc(payload, rnti))
        assert model.crc_check(interleaved, k, rnti)
        assert model.payload_from_info(interleaved, k) == payload

        # any single error or another RNTI must fail
        flipped = list(interleaved)
        flipped[rng.randrange(k)] ^= 1
        assert not model.crc_check(flipped, k, rnti)
        assert not model.crc_check(interleaved, k, rnti ^ (1 << rng.randrange(16)))


def test_crc_parity_of_zero_message_with_leading_ones():
    # an empty payload leaves (x^24 + ... + x^47) mod g in the parity
    parity = encoder.crc24c_parity([1] * 24)
    value = int("".join(str(bit) for bit in parity), 2)
    assert value == model.ones_term(24)


# Lane operations

@pytest.mark.parametrize("a, b, expected", [(3, 5, 3), (-3, 5, -3), (3, -5, -3), (-3, -5, 3), (0, -5, 0),
                                            (-127, 127, -127), (-32, 31, -31)])
def test_f(a, b, expected):
    assert model.f_vector([a, b]) == [expected]


@pytest.mark.parametrize("a, b, beta, expected", [(100, 100, 0, 127), (100, 100, 1, 0), (100, -100, 0, 0),
                                                  (100, -100, 1, -127), (-127, -127, 0, -127), (5, 3, 1, -2)])
def test_g(a, b, beta, expected):
    assert model.g_vector([a, b], [beta]) == [expected]


# Decoding

@pytest.mark.parametrize("n_leaves, k", CODES)
@pytest.mark.parametrize("list_size", [1, 2, 4])
def test_noiseless_candidates_pass(n_leaves, k, list_size):
    rng = random.Random(n_leaves * 1000 + k * 10 + list_size)
    for _ in range(3):
        frozen = random_mask(n_leaves, k, rng)
        payload = random_payload(k, rng)
        rnti = rng.randint(0, 0xFFFF)
        code_bits = encoder.encode(payload, rnti, frozen)
        outcome = model.decode_pass(noiseless(code_bits), frozen, k, rnti, list_size)
        assert outcome.passed
        assert outcome.payload == payload
        assert outcome.slot == 0


def test_list_rescues_more_than_sc():
    rng = random.Random(5)
    frozen = weight_mask(128, 64)
    passes = {1: 0, 4: 0}
    for _ in range(100):
        payload = random_payload(64, rng)
        rnti = rng.randint(0, 0xFFFF)
        code_bits = encoder.encode(payload, rnti, frozen)
        llrs = [max(-32, min(31, value + rng.randint(-8, 8))) for value in noiseless(code_bits, 6)]
        for size in passes:
            outcome = model.decode_pass(llrs, frozen, 64, rnti, size)
            passes[size] += outcome.passed and outcome.payload == payload
    print(f"passes out of 100: SC {passes[1]}, list 4 {passes[4]}")
    assert passes[4] > passes[1] > 0


def test_zero_llrs_tie_to_lower_child():
    frozen = [1] * 24 + [0] * 40
    outcome = model.decode_pass([0] * 64, frozen, 40, 0, 4, trace=True)
    info = [leaf for leaf in outcome.trace if not leaf.frozen]
    assert info[0].parent == [0, 0, None, None] and info[0].decision == [0, 1, None, None]
    for leaf in info[1:]:
        assert leaf.parent == [0, 0, 1, 1]
        assert leaf.decision == [0, 1, 0, 1]
        assert leaf.metric == [0, 0, 0, 0]
    target = model.crc_target(40, 0)
    passing = [q for q, syndrome in enumerate(outcome.syndromes) if syndrome == target]
    assert outcome.slot == (passing[0] if passing else 0)
    assert outcome.passed == bool(passing)


def test_trace_is_consistent():
    rng = random.Random(9)
    frozen = random_mask(256, 100, rng)
    llrs = [rng.randint(-32, 31) for _ in range(256)]
    outcome = model.decode_pass(llrs, frozen, 100, 0xBEEF, 4, trace=True)
    assert [leaf.leaf for leaf in outcome.trace] == list(range(256))

    previous = [0, None, None, None]
    for leaf in outcome.trace:
        for q in range(4):
            if not (leaf.active >> q) & 1:
                assert leaf.parent[q] is None
                continue
            parent = leaf.parent[q]
            llr = leaf.llr[parent]
            penalty = abs(llr) if leaf.decision[q] != model.hard_decision(llr) else 0
            assert leaf.metric[q] == min(previous[parent] + penalty, model.METRIC_MAX)
            if leaf.frozen:
                assert leaf.decision[q] == 0 and parent == q
        previous = leaf.metric
    assert outcome.metrics == previous


def test_metric_saturates():
    rng = random.Random(3)
    frozen = random_mask(512, 36, rng)
    llrs = [rng.choice((-32, 31)) for _ in range(512)]
    outcome = model.decode_pass(llrs, frozen, 36, 0, 2, trace=True)
    largest = max(m for leaf in outcome.trace for m in leaf.metric if m is not None)
    assert largest == model.METRIC_MAX


# Stream formats

def good_candidate(rng, n_leaves=128, k=60, tag=0x0ABC):
    frozen = random_mask(n_leaves, k, rng)
    payload = random_payload(k, rng)
    rnti = rng.randint(0, 0xFFFF)
    llrs = noiseless(encoder.encode(payload, rnti, frozen), 9)
    return model.candidate_beats(llrs, frozen, k, rnti, tag), payload


def test_good_candidate_result():
    rng = random.Random(11)
    for n_leaves, k in CODES:
        beats, payload = good_candidate(rng, n_leaves, k, tag=k)
        result = model.decode_candidate(beats, 1 << (len(beats) - 1), 3)
        assert (result.tag, result.a, result.passed, result.error, result.list_code) == (k, k - 24, True, False, 0)
        assert result.payload == payload

        words = model.result_beats(result)
        assert len(words) == 1 + (k - 24 + 63) // 64
        assert words[0] == k | ((k - 24) << 16) | (1 << 24)
        bits = [(words[1 + i // 64] >> (i % 64)) & 1 for i in range(64 * (len(words) - 1))]
        assert bits == payload + [0] * (len(bits) - len(payload))


def test_ignored_bits_do_not_matter():
    rng = random.Random(12)
    beats, payload = good_candidate(rng, 64, 40)
    beats[0] |= 0xF0 | (0xFFFF << 48)
    beats[1] |= ((1 << 64) - 1) << 64
    beats[2:] = [word | sum(0xC0 << (8 * i) for i in range(16)) for word in beats[2:]]
    result = model.decode_candidate(beats, 1 << (len(beats) - 1), 3)
    assert result.passed and not result.error and result.payload == payload


def descriptor_with(beats, n=None, k=None):
    word = beats[0]
    if n is not None:
        word = (word & ~0xF) | n
    if k is not None:
        word = (word & ~0xFF00) | (k << 8)
    return [word] + beats[1:]


def malformed_streams(rng):
    beats, _ = good_candidate(rng, 128, 60)
    frozen_plus = [(word >> i) & 1 for word in beats[1:2] for i in range(128)]
    frozen_plus[frozen_plus.index(1)] = 0
    frozen_minus = [(word >> i) & 1 for word in beats[1:2] for i in range(128)]
    frozen_minus[frozen_minus.index(0)] = 1
    return {
        "n below 6": descriptor_with(beats, n=5),
        "n above 9": descriptor_with(beats, n=10),
        "K below 36": descriptor_with(beats, k=35),
        "K above 164": descriptor_with(beats, k=165),
        "K equal to N": descriptor_with(beats, n=6, k=64)[:6],
        "one zero too many": beats[:1] + model.mask_beats(frozen_plus) + beats[2:],
        "one zero too few": beats[:1] + model.mask_beats(frozen_minus) + beats[2:],
        "tlast on the descriptor": beats[:1],
        "tlast on a mask beat": beats[:2],
        "tlast on an early LLR beat": beats[:5],
        "tlast one beat before the end": beats[:-1],
        "tlast three beats late": beats + [rng.getrandbits(128) for _ in range(3)],
    }


@pytest.mark.parametrize("case", list(malformed_streams(random.Random(0)).keys()))
def test_malformed_candidate_gives_error_result(case):
    beats = malformed_streams(random.Random(13))[case]
    result = model.decode_candidate(beats, 1 << (len(beats) - 1), 3)
    assert (result.tag, result.a, result.passed, result.error, result.list_code) == (0x0ABC, 0, False, True, 0)
    assert model.result_beats(result) == [0x0ABC | (1 << 25)]


def test_stream_recovers_after_errors():
    rng = random.Random(14)
    beats, payload = good_candidate(rng, 64, 40, tag=7)
    stream = []
    tlasts = []
    for part in list(malformed_streams(rng).values()) + [beats]:
        stream.extend(part)
        tlasts.extend([0] * (len(part) - 1) + [1])
    results = model.decode_stream(stream, tlasts)
    assert all(result.error for result in results[:-1])
    assert results[-1].passed and results[-1].payload == payload and results[-1].tag == 7


def test_ladder_selects_passes():
    rng = random.Random(15)
    frozen = weight_mask(128, 60)
    payload = random_payload(60, rng)
    code_bits = encoder.encode(payload, 0x55AA, frozen)
    for _ in range(500):
        llrs = [max(-32, min(31, value + rng.randint(-14, 14))) for value in noiseless(code_bits, 8)]
        outcomes = {size: model.decode_pass(llrs, frozen, 60, 0x55AA, size) for size in (1, 2, 4)}
        if not outcomes[1].passed and outcomes[4].passed:
            break
    else:
        pytest.fail("no candidate that fails SC and passes at list 4")

    beats = model.candidate_beats(llrs, frozen, 60, 0x55AA, 1)
    tlast_map = 1 << (len(beats) - 1)
    assert model.decode_candidate(beats, tlast_map, 0).list_code == 0
    assert not model.decode_candidate(beats, tlast_map, 0).passed
    assert model.decode_candidate(beats, tlast_map, 2).list_code == 2
    assert model.decode_candidate(beats, tlast_map, 2).passed
    expected = 1 if outcomes[2].passed else 2
    assert model.decode_candidate(beats, tlast_map, 3).list_code == expected


# Committed case files

CASE_FILES = sorted((ROOT / "tests" / "cases").glob("*.hex"))


def read_records(path):
    lines = path.read_text().splitlines()
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    records = []
    for start in range(0, len(words), 64):
        record = words[start:start + 64]
        if record[48] & 0xFF == 0:
            break
        records.append(record)
    return records


def test_case_files_exist():
    names = {path.name for path in CASE_FILES}
    assert {"sc.hex", "list.hex", "mix.hex", "latency.hex", "corner.hex", "malformed.hex"} <= names


@pytest.mark.parametrize("path", CASE_FILES, ids=[path.name for path in CASE_FILES])
def test_case_file_matches_model(path):
    records = read_records(path)
    assert records
    for record in records:
        count = record[48] & 0xFF
        tlast_map = record[48] >> 64
        malformed = (record[48] >> 8) & 1
        candidate = model.parse_candidate(record[:count], tlast_map)
        assert bool(candidate.error) == bool(malformed)

        for size, index in ((1, 49), (2, 51), (4, 53)):
            if malformed:
                result = model.error_result(candidate.tag)
            else:
                result = model.pass_result(candidate, size)
            beats = model.result_beats(result) + [0, 0, 0]
            assert record[index] == beats[0] | (beats[1] << 64)
            assert record[index + 1] == beats[2] | (beats[3] << 64)
