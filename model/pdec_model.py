"""Kirk-PDEC reference model"""

from dataclasses import dataclass, field
from functools import lru_cache

# TS 38.212, Table 5.3.1.1-1 (input bit interleaver pattern, Kmax = 164)
INTERLEAVER_PATTERN = (
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45, 49, 50, 51, 53, 54, 56, 58, 59,
    61, 62, 65, 66, 67, 69, 70, 71, 72, 76, 77, 81, 82, 83, 87, 88, 89, 91, 93, 95, 98, 101, 104,
    106, 108, 110, 111, 113, 115, 118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138, 139, 140,
    1, 3, 5, 8, 10, 15, 21, 27, 29, 32, 35, 43, 46, 52, 55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94,
    96, 99, 102, 105, 107, 109, 112, 114, 116, 121, 124, 128, 130, 133, 135, 141, 6, 11, 16, 22, 30,
    33, 36, 44, 47, 64, 74, 79, 85, 97, 100, 103, 117, 125, 131, 136, 142, 12, 17, 23, 37, 48, 75,
    80, 86, 137, 143, 13, 18, 38, 144, 39, 145, 40, 146, 41, 147, 148, 149, 150, 151, 152, 153, 154,
    155, 156, 157, 158, 159, 160, 161, 162, 163,
)

K_MAX = 164
K_MIN = 36
CRC_LENGTH = 24
RNTI_LENGTH = 16

# CRC24C generator, bit t is the coefficient of x^t (x^24 left implicit)
CRC24C_POLY = (1 << 23) | (1 << 21) | (1 << 20) | (1 << 17) | (1 << 15) | (1 << 13) \
    | (1 << 12) | (1 << 8) | (1 << 4) | (1 << 2) | (1 << 1) | 1

LLR_MAX = 127
METRIC_MAX = 4095
CHANNEL_MIN = -32
CHANNEL_MAX = 31

LIST_CODE = {1: 0, 2: 1, 4: 2}

LADDER_RESET = 0x3


# CRC column table

def poly_power_mod(exponent):
    """Return x^exponent mod g(x) as a 24-bit value."""
    value = 1
    for _ in range(exponent):
        value <<= 1
        if value & (1 << CRC_LENGTH):
            value = (value ^ CRC24C_POLY) & ((1 << CRC_LENGTH) - 1)
    return value


CRC_COLUMNS = tuple(poly_power_mod(K_MAX - 1 - INTERLEAVER_PATTERN[m]) for m in range(K_MAX))


@lru_cache(maxsize=None)
def ones_term(k):
    """Return (x^K + ... + x^(K+23)) mod g(x), the leading ones' share of the syndrome."""
    value = 0
    for t in range(k, k + CRC_LENGTH):
        value ^= poly_power_mod(t)
    return value


def crc_target(k, rnti):
    return ones_term(k) ^ (rnti & 0xFFFF)


@lru_cache(maxsize=None)
def kept_positions(k):
    """Return the table positions m kept for payload size K, in order."""
    offset = K_MAX - k
    return tuple(m for m in range(K_MAX) if INTERLEAVER_PATTERN[m] >= offset)


@lru_cache(maxsize=None)
def info_columns(k):
    return tuple(CRC_COLUMNS[m] for m in kept_positions(k))


@lru_cache(maxsize=None)
def payload_positions(k):
    """Return, for each information leaf in order, its payload bit index or -1 for a CRC bit."""
    offset = K_MAX - k
    payload_length = k - CRC_LENGTH
    positions = []
    for m in kept_positions(k):
        j = INTERLEAVER_PATTERN[m] - offset
        positions.append(j if j < payload_length else -1)
    return tuple(positions)


def crc_syndrome(info_bits, k):
    """Return the syndrome of K bits in interleaved (information leaf) order."""
    syndrome = 0
    for bit, column in zip(info_bits, info_columns(k)):
        if bit:
            syndrome ^= column
    return syndrome


def crc_check(info_bits, k, rnti):
    return crc_syndrome(info_bits, k) == crc_target(k, rnti)


def payload_from_info(info_bits, k):
    payload = [0] * (k - CRC_LENGTH)
    for bit, j in zip(info_bits, payload_positions(k)):
        if j >= 0:
            payload[j] = bit
    return payload


# Lane operations

def hard_decision(llr):
    return 1 if llr < 0 else 0


def saturate(value):
    if value > LLR_MAX:
        return LLR_MAX
    if value < -LLR_MAX:
        return -LLR_MAX
    return value


def f_vector(llrs):
    half = len(llrs) >> 1
    result = []
    for a, b in zip(llrs[:half], llrs[half:]):
        magnitude = min(abs(a), abs(b))
        result.append(-magnitude if (a ^ b) < 0 else magnitude)
    return result


def g_vector(llrs, betas):
    half = len(llrs) >> 1
    result = []
    for a, b, beta in zip(llrs[:half], llrs[half:], betas):
        total = b - a if beta else b + a
        if total > LLR_MAX:
            total = LLR_MAX
        elif total < -LLR_MAX:
            total = -LLR_MAX
        result.append(total)
    return result


def combine(beta_left, beta_right):
    return [l ^ r for l, r in zip(beta_left, beta_right)] + beta_right


# Pass results

@dataclass
class LeafRecord:
    """One leaf of a pass. llr is indexed by the slot before the leaf, every other list by the slot after it."""
    leaf: int
    frozen: int
    llr: list
    metric: list
    decision: list
    parent: list
    active: int
    syndrome: list


@dataclass
class PassResult:
    passed: bool
    payload: list
    slot: int
    metrics: list
    syndromes: list
    trace: list = None


class _Pass:

    def __init__(self, frozen, k, rnti, list_size, trace):
        self.frozen = frozen
        self.k = k
        self.rnti = rnti
        self.list_size = list_size
        self.columns = info_columns(k)
        self.leaf = 0
        self.info_index = 0
        self.metrics = [0] + [None] * (list_size - 1)
        self.syndromes = [0] + [None] * (list_size - 1)
        self.history = []
        self.trace = [] if trace else None

    def node(self, stage, llrs_by_slot):
        """Decode one node for every slot. Return the slots' partial sums and each slot's origin slot."""
        if stage == 0:
            return self.leaf_step([None if v is None else v[0] for v in llrs_by_slot])

        left_llrs = [None if v is None else f_vector(v) for v in llrs_by_slot]
        beta_left, origin_left = self.node(stage - 1, left_llrs)

        right_llrs = [None if beta is None else g_vector(llrs_by_slot[origin_left[q]], beta)
                      for q, beta in enumerate(beta_left)]
        beta_right, origin_right = self.node(stage - 1, right_llrs)

        betas = []
        origins = []
        for q, beta in enumerate(beta_right):
            if beta is None:
                betas.append(None)
                origins.append(None)
            else:
                betas.append(combine(beta_left[origin_right[q]], beta))
                origins.append(origin_left[origin_right[q]])
        return betas, origins

    def leaf_step(self, leaf_llrs):
        frozen = self.frozen[self.leaf]
        if frozen:
            decisions, parents = self.frozen_leaf(leaf_llrs)
        elif self.list_size == 1:
            decisions, parents = self.sc_leaf(leaf_llrs)
        else:
            decisions, parents = self.list_leaf(leaf_llrs)

        if self.trace is not None:
            active = 0
            for q, parent in enumerate(parents):
                if parent is not None:
                    active |= 1 << q
            self.trace.append(LeafRecord(
                leaf=self.leaf, frozen=frozen, llr=list(leaf_llrs),
                metric=list(self.metrics) if self.list_size > 1 else [None],
                decision=list(decisions), parent=list(parents), active=active,
                syndrome=list(self.syndromes)))
        self.leaf += 1

        betas = [None if d is None else [d] for d in decisions]
        return betas, parents

    def frozen_leaf(self, leaf_llrs):
        decisions = []
        parents = []
        for p, llr in enumerate(leaf_llrs):
            if llr is None:
                decisions.append(None)
                parents.append(None)
                continue
            if self.list_size > 1 and llr < 0:
                self.metrics[p] = min(self.metrics[p] - llr, METRIC_MAX)
            decisions.append(0)
            parents.append(p)
        return decisions, parents

    def sc_leaf(self, leaf_llrs):
        bit = hard_decision(leaf_llrs[0])
        if bit:
            self.syndromes[0] ^= self.columns[self.info_index]
        self.history.append(((bit,), (0,)))
        self.info_index += 1
        return [bit], [0]

    def list_leaf(self, leaf_llrs):
        # form and rank the children
        children = []
        for p, llr in enumerate(leaf_llrs):
            if llr is None:
                continue
            preferred = hard_decision(llr)
            for bit in (0, 1):
                metric = self.metrics[p]
                if bit != preferred:
                    metric = min(metric + abs(llr), METRIC_MAX)
                children.append((metric, 2 * p + bit))
        children.sort()
        kept = children[:self.list_size]

        # assign rank r to slot r
        column = self.columns[self.info_index]
        decisions = [None] * self.list_size
        parents = [None] * self.list_size
        metrics = [None] * self.list_size
        syndromes = [None] * self.list_size
        for rank, (metric, child) in enumerate(kept):
            parent = child >> 1
            bit = child & 1
            decisions[rank] = bit
            parents[rank] = parent
            metrics[rank] = metric
            syndromes[rank] = self.syndromes[parent] ^ (column if bit else 0)
        self.metrics = metrics
        self.syndromes = syndromes
        self.history.append((tuple(decisions), tuple(parents)))
        self.info_index += 1
        return decisions, parents

    def choose(self):
        target = crc_target(self.k, self.rnti)
        if self.list_size == 1:
            return 0, self.syndromes[0] == target

        best = None
        for slot, (metric, syndrome) in enumerate(zip(self.metrics, self.syndromes)):
            if metric is None:
                continue
            key = (0 if syndrome == target else 1, metric, slot)
            if best is None or key < best:
                best = key
        return best[2], best[0] == 0

    def traceback(self, slot):
        info_bits = [0] * len(self.history)
        for index in range(len(self.history) - 1, -1, -1):
            decisions, parents = self.history[index]
            info_bits[index] = decisions[slot]
            slot = parents[slot]
        return info_bits


def check_code(n_leaves, frozen, k):
    if n_leaves not in (64, 128, 256, 512):
        raise ValueError(f"code length {n_leaves} is not 64, 128, 256 or 512")
    if not K_MIN <= k <= K_MAX or k >= n_leaves:
        raise ValueError(f"K = {k} is out of range for N = {n_leaves}")
    if len(frozen) != n_leaves or n_leaves - sum(frozen) != k:
        raise ValueError("frozen mask does not hold exactly K information leaves")


def decode_pass(llrs, frozen, k, rnti, list_size, trace=False):
    """Run one SC (list_size 1) or SC-list pass on channel LLRs in -32..31."""
    n_leaves = len(llrs)
    check_code(n_leaves, frozen, k)
    if list_size not in (1, 2, 4):
        raise ValueError(f"list size {list_size} is not 1, 2 or 4")
    if any(llr < CHANNEL_MIN or llr > CHANNEL_MAX for llr in llrs):
        raise ValueError("channel LLR outside -32..31")

    decoder = _Pass(frozen, k, rnti, list_size, trace)
    stage = n_leaves.bit_length() - 1
    decoder.node(stage, [list(llrs)] + [None] * (list_size - 1))

    slot, passed = decoder.choose()
    info_bits = decoder.traceback(slot)
    return PassResult(
        passed=passed,
        payload=payload_from_info(info_bits, k),
        slot=slot,
        metrics=list(decoder.metrics),
        syndromes=list(decoder.syndromes),
        trace=decoder.trace)


# Stream formats

@dataclass
class Candidate:
    tag: int
    n: int
    k: int
    rnti: int
    frozen: list = field(default_factory=list)
    llrs: list = field(default_factory=list)
    error: str = None


@dataclass
class Result:
    tag: int
    a: int
    passed: bool
    error: bool
    list_code: int
    payload: list


def beat_count(n):
    n_leaves = 1 << n
    return 1 + (n_leaves + 127) // 128 + n_leaves // 16


def descriptor_beat(n, k, rnti, tag):
    return (n & 0xF) | ((k & 0xFF) << 8) | ((rnti & 0xFFFF) << 16) | ((tag & 0xFFFF) << 32)


def mask_beats(frozen):
    beats = []
    for start in range(0, len(frozen), 128):
        word = 0
        for i, bit in enumerate(frozen[start:start + 128]):
            word |= (bit & 1) << i
        beats.append(word)
    return beats


def llr_beats(llrs):
    beats = []
    for start in range(0, len(llrs), 16):
        word = 0
        for i, llr in enumerate(llrs[start:start + 16]):
            word |= (llr & 0x3F) << (8 * i)
        beats.append(word)
    return beats


def candidate_beats(llrs, frozen, k, rnti, tag):
    n = len(llrs).bit_length() - 1
    return [descriptor_beat(n, k, rnti, tag)] + mask_beats(frozen) + llr_beats(llrs)


def parse_candidate(beats, tlast_map):
    """Parse the beats of one candidate, up to and including its tlast beat."""
    if not beats:
        raise ValueError("a candidate has at least its descriptor beat")
    tlasts = [(tlast_map >> b) & 1 for b in range(len(beats))]
    if sum(tlasts) != 1 or not tlasts[-1]:
        raise ValueError("tlast must be on the last beat given, and only there")

    # read the descriptor
    descriptor = beats[0]
    n = descriptor & 0xF
    k = (descriptor >> 8) & 0xFF
    rnti = (descriptor >> 16) & 0xFFFF
    tag = (descriptor >> 32) & 0xFFFF
    candidate = Candidate(tag=tag, n=n, k=k, rnti=rnti)

    # check the fields, then the tlast position
    if not 6 <= n <= 9:
        candidate.error = "code length out of range"
        return candidate
    n_leaves = 1 << n
    if not K_MIN <= k <= K_MAX or k >= n_leaves:
        candidate.error = "payload size out of range"
        return candidate
    expected = beat_count(n)
    if len(beats) < expected:
        candidate.error = "tlast before the last LLR beat"
        return candidate
    if len(beats) > expected:
        candidate.error = "tlast missing on the last LLR beat"
        return candidate

    # collect the mask and check its zero count
    mask_count = (n_leaves + 127) // 128
    frozen = []
    for word in beats[1:1 + mask_count]:
        frozen.extend((word >> i) & 1 for i in range(128))
    frozen = frozen[:n_leaves]
    if n_leaves - sum(frozen) != k:
        candidate.error = "mask zero count differs from K"
        return candidate

    # unpack the channel LLRs
    llrs = []
    for word in beats[1 + mask_count:]:
        for i in range(16):
            value = (word >> (8 * i)) & 0x3F
            llrs.append(value - 64 if value & 0x20 else value)
    candidate.frozen = frozen
    candidate.llrs = llrs
    return candidate


def error_result(tag):
    return Result(tag=tag, a=0, passed=False, error=True, list_code=0, payload=[])


def pass_result(candidate, list_size):
    outcome = decode_pass(candidate.llrs, candidate.frozen, candidate.k, candidate.rnti, list_size)
    return Result(tag=candidate.tag, a=candidate.k - CRC_LENGTH, passed=outcome.passed, error=False,
                  list_code=LIST_CODE[list_size], payload=outcome.payload)


def decode_candidate(beats, tlast_map, ladder=LADDER_RESET):
    """Return the result the decoder sends for one candidate under the given ladder value."""
    candidate = parse_candidate(beats, tlast_map)
    if candidate.error:
        return error_result(candidate.tag)

    result = pass_result(candidate, 1)
    if not result.passed and ladder & 1:
        result = pass_result(candidate, 2)
    if not result.passed and ladder & 2:
        result = pass_result(candidate, 4)
    return result


def split_stream(beats, tlasts):
    """Cut an ingress stream into candidates at its tlast beats. Return (beats, tlast_map) pairs."""
    candidates = []
    start = 0
    for index, last in enumerate(tlasts):
        if last:
            count = index + 1 - start
            candidates.append((beats[start:index + 1], 1 << (count - 1)))
            start = index + 1
    return candidates


def decode_stream(beats, tlasts, ladder=LADDER_RESET):
    return [decode_candidate(part, tlast_map, ladder) for part, tlast_map in split_stream(beats, tlasts)]


def header_beat(result):
    return (result.tag & 0xFFFF) | ((result.a & 0xFF) << 16) | (int(result.passed) << 24) \
        | (int(result.error) << 25) | ((result.list_code & 0x3) << 26)


def result_beats(result):
    """Return the egress beats of a result. tlast is on the last one."""
    beats = [header_beat(result)]
    for start in range(0, result.a, 64):
        word = 0
        for t, bit in enumerate(result.payload[start:start + 64]):
            word |= (bit & 1) << t
        beats.append(word)
    return beats
