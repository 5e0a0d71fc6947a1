"""NR control-channel polar encoder"""

from pdec_model import INTERLEAVER_PATTERN, K_MAX, CRC_LENGTH

# TS 38.212, 5.1: gCRC24C(D), coefficients from D^24 down to D^0
CRC24C_TAPS = (1, 1, 0, 1, 1, 0, 0, 1, 0, 1, 0, 1, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 1, 1, 1)


def crc24c_parity(bits):
    """Return p_0..p_23 for the bit sequence, p_0 being the coefficient of D^23."""
    register = list(bits) + [0] * CRC_LENGTH
    for i in range(len(bits)):
        if register[i]:
            for j, tap in enumerate(CRC24C_TAPS):
                register[i + j] ^= tap
    return register[len(bits):]


def attach_crc(payload, rnti):
    """Attach the downlink control CRC (TS 38.212, 7.3.2) and scramble its last 16 bits with the RNTI."""
    parity = crc24c_parity([1] * CRC_LENGTH + list(payload))
    for t in range(16):
        parity[CRC_LENGTH - 16 + t] ^= (rnti >> (15 - t)) & 1
    return list(payload) + parity


def interleaver(k):
    """Return Pi(0..K-1) of TS 38.212, 5.3.1.1."""
    offset = K_MAX - k
    return [entry - offset for entry in INTERLEAVER_PATTERN if entry >= offset]


def interleave(bits):
    return [bits[index] for index in interleaver(len(bits))]


def polar_transform(u):
    """Return x = u G_N with G_N the n-th Kronecker power of [[1, 0], [1, 1]], natural order."""
    x = list(u)
    span = 1
    while span < len(x):
        for start in range(0, len(x), 2 * span):
            for i in range(start, start + span):
                x[i] ^= x[i + span]
        span *= 2
    return x


def place_on_leaves(bits, frozen):
    u = [0] * len(frozen)
    info = iter(bits)
    for leaf, is_frozen in enumerate(frozen):
        if not is_frozen:
            u[leaf] = next(info)
    return u


def encode(payload, rnti, frozen):
    """Return the N code bits for a payload of A bits under the frozen mask."""
    interleaved = interleave(attach_crc(payload, rnti))
    if len(interleaved) != len(frozen) - sum(frozen):
        raise ValueError("frozen mask does not hold exactly K information leaves")
    return polar_transform(place_on_leaves(interleaved, frozen))
