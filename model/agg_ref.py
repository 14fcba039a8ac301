#!/usr/bin/env python3

import random
import struct
import sys
from fractions import Fraction
from functools import lru_cache

CHUNK_EDGES = 64
FEATURES = 16
BANKS = 4

MODE_SUM = 0
MODE_MAX = 1
MODE_MEAN = 2

CANONICAL_NAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_INF = 0xFF800000

# VALUES

# A value is a tuple (kind, sign, magnitude). Magnitude is a positive Fraction
# for finite nonzero values and None otherwise.
NAN = "nan"
INF = "inf"
ZERO = "zero"
FINITE = "finite"


def nan_value():
    return (NAN, 0, None)


def zero_value(sign):
    return (ZERO, sign, None)


def inf_value(sign):
    return (INF, sign, None)


def finite_value(sign, magnitude):
    return (FINITE, sign, magnitude)


@lru_cache(maxsize=None)
def power_of_two(exponent):
    return Fraction(2) ** exponent


@lru_cache(maxsize=None)
def decode_bf16(bits):
    """BF16 input, subnormals read as zero of the same sign."""
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0xFF:
        return nan_value() if fraction else inf_value(sign)
    if exponent == 0:
        return zero_value(sign)
    magnitude = Fraction(0x80 | fraction) * power_of_two(exponent - 127 - 7)
    return finite_value(sign, magnitude)


@lru_cache(maxsize=1 << 16)
def decode_fp32(bits):
    """FP32 operand; subnormals never occur inside the engine and read as zero."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return nan_value() if fraction else inf_value(sign)
    if exponent == 0:
        return zero_value(sign)
    magnitude = Fraction(0x800000 | fraction) * power_of_two(exponent - 127 - 23)
    return finite_value(sign, magnitude)


def encode_fp32(value):
    """Encode a value that round_fp32 produced."""
    kind, sign, magnitude = value
    if kind == NAN:
        return CANONICAL_NAN
    if kind == INF:
        return (sign << 31) | 0x7F800000
    if kind == ZERO:
        return sign << 31
    exponent, significand = split_magnitude(magnitude)
    assert significand.denominator == 1 and 2 ** 23 <= significand < 2 ** 24
    assert -126 <= exponent <= 127
    return (sign << 31) | ((exponent + 127) << 23) | (int(significand) - 2 ** 23)


def split_magnitude(magnitude):
    """Return (e, s) with magnitude = s * 2^(e-23) and 2^23 <= s < 2^24."""
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < power_of_two(exponent):
        exponent -= 1
    assert power_of_two(exponent) <= magnitude < power_of_two(exponent + 1)
    return exponent, magnitude / power_of_two(exponent - 23)


# ROUNDING
# Every rounding works on an exact rational value, so the rules of the
# specification apply literally.

def round_fp32(value):
    """One round to nearest even with unbounded exponent, then overflow to
    infinity and flush of results below the smallest normal to signed zero."""
    kind, sign, magnitude = value
    if kind != FINITE:
        return value
    exponent, scaled = split_magnitude(magnitude)
    quotient, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if twice > scaled.denominator or (twice == scaled.denominator and quotient & 1):
        quotient += 1
    if quotient == 2 ** 24:
        quotient = 2 ** 23
        exponent += 1
    if exponent > 127:
        return inf_value(sign)
    if exponent < -126:
        return zero_value(sign)
    return finite_value(sign, Fraction(quotient) * power_of_two(exponent - 23))


# EXACT OPERATIONS

def multiply_exact(a, b):
    kind_a, sign_a, magnitude_a = a
    kind_b, sign_b, magnitude_b = b
    sign = sign_a ^ sign_b
    if kind_a == NAN or kind_b == NAN:
        return nan_value()
    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return nan_value()
        return inf_value(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return zero_value(sign)
    return finite_value(sign, magnitude_a * magnitude_b)


def add_exact(a, b):
    kind_a, sign_a, _ = a
    kind_b, sign_b, _ = b
    if kind_a == NAN or kind_b == NAN:
        return nan_value()
    if kind_a == INF and kind_b == INF:
        return inf_value(sign_a) if sign_a == sign_b else nan_value()
    if kind_a == INF:
        return a
    if kind_b == INF:
        return b
    if kind_a == ZERO and kind_b == ZERO:
        return zero_value(sign_a & sign_b)
    if kind_a == ZERO:
        return b
    if kind_b == ZERO:
        return a
    total = signed_fraction(a) + signed_fraction(b)
    if total == 0:
        return zero_value(0)
    return finite_value(1 if total < 0 else 0, abs(total))


def signed_fraction(value):
    return -value[2] if value[1] else value[2]


# FP32 OPERATIONS (bits in, bits out)

def fma_bf16(accumulator, weight, feature):
    """RNE(acc + w * x) with the product exact."""
    product = multiply_exact(decode_bf16(weight), decode_bf16(feature))
    return encode_fp32(round_fp32(add_exact(decode_fp32(accumulator), product)))


def product_bf16(weight, feature):
    """RNE(w * x) as max mode uses it."""
    return encode_fp32(round_fp32(multiply_exact(decode_bf16(weight), decode_bf16(feature))))


def add_fp32(a, b):
    return encode_fp32(round_fp32(add_exact(decode_fp32(a), decode_fp32(b))))


def multiply_fp32(a, b):
    return encode_fp32(round_fp32(multiply_exact(decode_fp32(a), decode_fp32(b))))


def max_fp32(a, b):
    value_a = decode_fp32(a)
    value_b = decode_fp32(b)
    if value_a[0] == NAN or value_b[0] == NAN:
        return CANONICAL_NAN
    if order_key(value_a) >= order_key(value_b):
        chosen = value_a
    else:
        chosen = value_b
    if value_a[0] == ZERO and value_b[0] == ZERO:
        chosen = zero_value(value_a[1] & value_b[1])
    return encode_fp32(chosen)


def order_key(value):
    kind, sign, magnitude = value
    if kind == INF:
        number = power_of_two(200)
    elif kind == ZERO:
        number = Fraction(0)
    else:
        number = magnitude
    return -number if sign else number


def reciprocal_fp32(degree):
    return encode_fp32(round_fp32(finite_value(0, Fraction(1, degree))))


# ENGINE

def initial_value(mode):
    return NEG_INF if mode == MODE_MAX else POS_ZERO


def combine(mode, a, b):
    return max_fp32(a, b) if mode == MODE_MAX else add_fp32(a, b)


def accumulate(mode, accumulator, weight, feature):
    if mode == MODE_MAX:
        return max_fp32(accumulator, product_bf16(weight, feature))
    return fma_bf16(accumulator, weight, feature)


def normalize_mode(mode):
    # mode 3 is reserved and runs as sum
    return mode if mode in (MODE_SUM, MODE_MAX, MODE_MEAN) else MODE_SUM


def bank_partials(mode, chunk, features):
    """One partial per bank. Each bank list keeps the order of the edge array."""
    partials = [[initial_value(mode)] * FEATURES for _ in range(BANKS)]
    for node, weight in chunk:
        bank = node % BANKS
        line = features(node)
        partials[bank] = [accumulate(mode, partials[bank][f], weight, line[f]) for f in range(FEATURES)]
    return partials


def combine_banks(mode, partials):
    result = partials[0]
    for bank in range(1, BANKS):
        result = [combine(mode, result[f], partials[bank][f]) for f in range(FEATURES)]
    return result


def chunk_partial(mode, chunk, features):
    return combine_banks(mode, bank_partials(mode, chunk, features))


def split_chunks(edges):
    return [edges[start:start + CHUNK_EDGES] for start in range(0, len(edges), CHUNK_EDGES)]


def merge_chunks(mode, chunk_results):
    result = chunk_results[0]
    for partial in chunk_results[1:]:
        result = [combine(mode, result[f], partial[f]) for f in range(FEATURES)]
    return result


def finish_row(mode, merged, degree):
    if mode == MODE_MEAN:
        scale = reciprocal_fp32(degree)
        return [multiply_fp32(merged[f], scale) for f in range(FEATURES)]
    return merged


def aggregate_row(mode, edges, features):
    """Row result as 16 FP32 bit patterns.

    edges is a list of (node, bf16 weight) in edge-array order and features(node)
    returns the node's 16 BF16 bit patterns."""
    mode = normalize_mode(mode)
    if not edges:
        return [POS_ZERO] * FEATURES
    results = [chunk_partial(mode, chunk, features) for chunk in split_chunks(edges)]
    return finish_row(mode, merge_chunks(mode, results), len(edges))


def aggregate_graph(mode, row_pointers, edge_records, features):
    """row_pointers has num_rows + 1 entries; edge_records maps an edge index to
    (node, weight)."""
    rows = []
    for row in range(len(row_pointers) - 1):
        edges = [edge_records(index) for index in range(row_pointers[row], row_pointers[row + 1])]
        rows.append(aggregate_row(mode, edges, features))
    return rows


# TIMING-FREE BY CONSTRUCTION

def simulate_row_with_lanes(mode, edges, features, lanes, rng):
    """Cycle-free replay of the hardware's data flow with a random hit order.

    Every lane serves the banks q with q mod lanes equal to its number, and keeps
    one accumulator set per bank it serves, so words of one bank meet only words
    of the same bank, in list order. Words of different banks interleave at
    random, bank partials reach the partial-row buffer at random times, and
    chunk partials reach the home at random times. The result must not move."""
    mode = normalize_mode(mode)
    if not edges:
        return [POS_ZERO] * FEATURES
    chunk_results = {}
    chunks = split_chunks(edges)
    for number, chunk in enumerate(chunks):
        lists = [[(node, weight) for node, weight in chunk if node % BANKS == bank] for bank in range(BANKS)]
        words = []
        for bank in range(BANKS):
            words.append([(bank, node, weight, word) for node, weight in lists[bank] for word in range(4)])
        accumulators = {}
        for lane in range(lanes):
            for bank in range(BANKS):
                if bank % lanes == lane:
                    accumulators[(lane, bank)] = [initial_value(mode)] * FEATURES
        partial_buffer = {}
        cursors = [0] * BANKS
        while any(cursors[bank] < len(words[bank]) for bank in range(BANKS)) or len(partial_buffer) < BANKS:
            open_banks = [bank for bank in range(BANKS) if cursors[bank] < len(words[bank])]
            closable = [bank for bank in range(BANKS)
                        if cursors[bank] == len(words[bank]) and bank not in partial_buffer]
            choice = rng.choice(open_banks + closable)
            lane = choice % lanes
            if choice in closable:
                partial_buffer[choice] = accumulators[(lane, choice)]
                continue
            bank, node, weight, word = words[choice][cursors[choice]]
            cursors[choice] += 1
            line = features(node)
            accumulator = accumulators[(lane, bank)]
            for k in range(4):
                f = 4 * word + k
                accumulator[f] = accumulate(mode, accumulator[f], weight, line[f])
        chunk_results[number] = combine_banks(mode, [partial_buffer[bank] for bank in range(BANKS)])
    arrival = list(range(len(chunks)))
    rng.shuffle(arrival)
    early = {}
    merged = None
    next_chunk = 0
    for number in arrival:
        early[number] = chunk_results[number]
        while next_chunk in early:
            partial = early.pop(next_chunk)
            merged = partial if merged is None else [combine(mode, merged[f], partial[f]) for f in range(FEATURES)]
            next_chunk += 1
    return finish_row(mode, merged, len(edges))


def lane_order_sum(lanes, edges, features, order):
    """The rejected scheme: one accumulator per lane, updated in arrival order."""
    totals = [POS_ZERO] * lanes
    for index in order:
        node, weight = edges[index]
        lane = (node % BANKS) % lanes
        totals[lane] = fma_bf16(totals[lane], weight, features(node)[0])
    result = totals[0]
    for lane in range(1, lanes):
        result = add_fp32(result, totals[lane])
    return result


# SELF-TESTS

def bf16_of_float(number):
    bits = struct.unpack("<I", struct.pack("<f", number))[0]
    assert bits & 0xFFFF == 0, number
    return bits >> 16


def fp32_of_float(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def test_known_values():
    one = bf16_of_float(1.0)
    check(fma_bf16(POS_ZERO, one, one) == 0x3F800000, "1 * 1")
    big = 0x7F00  # 2^127
    check(fma_bf16(POS_ZERO, big, big) == 0x7F800000, "2^127 * 2^127 overflows to +inf in sum")
    check(product_bf16(big, big) == 0x7F800000, "2^127 * 2^127 overflows to +inf in max")
    check(product_bf16(big, big | 0x8000) == 0xFF800000, "negative overflow")
    check(fma_bf16(fp32_of_float(-3.0e38), big, big) == 0x7F800000, "huge product beats a huge accumulator")
    inf = 0x7F80
    check(fma_bf16(POS_ZERO, inf, 0x0000) == CANONICAL_NAN, "inf * 0")
    check(fma_bf16(POS_ZERO, inf, 0x0001) == CANONICAL_NAN, "inf * subnormal reads as inf * 0")
    check(fma_bf16(0x7F800000, one, inf | 0x8000) == CANONICAL_NAN, "inf + -inf")
    check(fma_bf16(POS_ZERO, 0x7FC1, one) == CANONICAL_NAN, "NaN payload is canonical")
    check(fma_bf16(POS_ZERO, one | 0x8000, one) == 0xBF800000, "-1")
    check(fma_bf16(0xBF800000, one, one) == POS_ZERO, "exact cancellation is +0")
    check(fma_bf16(POS_ZERO, one | 0x8000, 0x0000) == POS_ZERO, "+0 + -0 = +0")
    check(fma_bf16(0x80000000, one | 0x8000, 0x0000) == 0x80000000, "-0 + -0 = -0")
    tiny = 0x0080  # 2^-126
    check(fma_bf16(POS_ZERO, tiny, tiny) == POS_ZERO, "2^-252 flushes")
    check(fma_bf16(POS_ZERO, tiny | 0x8000, tiny) == 0x80000000, "-2^-252 flushes to -0")
    check(product_bf16(tiny, tiny | 0x8000) == 0x80000000, "max product flushes with sign")
    check(fma_bf16(POS_ZERO, bf16_of_float(1.5), 0x0080) == 0x00C00000, "1.5 * 2^-126 is normal")
    check(fma_bf16(0x3F800000, 0x3380, one) == 0x3F800000, "1 + 2^-24 ties to even")
    check(fma_bf16(0x3F800001, 0x3380, one) == 0x3F800002, "1+ulp + 2^-24 ties up to even")
    check(max_fp32(POS_ZERO, 0x80000000) == POS_ZERO, "max(+0, -0)")
    check(max_fp32(0x80000000, POS_ZERO) == POS_ZERO, "max(-0, +0)")
    check(max_fp32(NEG_INF, 0x80000000) == 0x80000000, "max(-inf, -0)")
    check(max_fp32(CANONICAL_NAN, 0x7F800000) == CANONICAL_NAN, "max with NaN")
    check(reciprocal_fp32(1) == 0x3F800000, "1/1")
    check(reciprocal_fp32(3) == 0x3EAAAAAB, "1/3")
    check(reciprocal_fp32(64) == 0x3C800000, "1/64")
    check(add_fp32(0x7F7FFFFF, 0x73000000) == 0x7F800000, "max finite + half ulp ties up to inf")
    check(add_fp32(0x7F7FFFFF, 0x72FFFFFF) == 0x7F7FFFFF, "below half ulp stays finite")
    check(add_fp32(0x00800000, 0x80800001) == 0x80000000, "difference below normal flushes with sign")
    check(multiply_fp32(0x00800000, 0x3F7FFFFF) == POS_ZERO, "rounded below 2^-126 flushes")
    check(multiply_fp32(0x00800001, 0x3F7FFFFF) == 0x00800000, "rounding up to 2^-126 is normal")


def test_rounding_against_hardware_floats(rng):
    """Cross-check round_fp32 with the host's float conversion wherever the exact
    result fits in a double, so that the conversion itself rounds only once."""
    checked = 0
    for _ in range(20000):
        a = rng.getrandbits(32)
        b = rng.getrandbits(32)
        for bits in (a, b):
            if (bits >> 23) & 0xFF in (0, 0xFF):
                break
        else:
            exact = add_exact(decode_fp32(a), decode_fp32(b))
            for result, operation in ((exact, "add"), (multiply_exact(decode_fp32(a), decode_fp32(b)), "mul")):
                if result[0] != FINITE:
                    continue
                number = float(signed_fraction(result))
                if Fraction(number) != signed_fraction(result) or not 1.2e-38 < abs(number) < 3.4e38:
                    continue
                host = struct.unpack("<I", struct.pack("<f", number))[0]
                check(encode_fp32(round_fp32(result)) == host or host & 0x7F800000 in (0, 0x7F800000),
                      "%s %08x %08x" % (operation, a, b))
                checked += 1
    check(checked > 10000, "too few comparable cases")


def random_row(rng, degree, nodes):
    edges = [(rng.randrange(nodes), rng.choice([0x3F80, 0xBF80, 0x3380, 0x4000, rng.getrandbits(16) & 0x7FFF]))
             for _ in range(degree)]
    lines = {}

    def features(node):
        if node not in lines:
            line = []
            for f in range(FEATURES):
                choice = rng.random()
                if choice < 0.3:
                    line.append(0x3F80)
                elif choice < 0.5:
                    line.append(0x3380 | (rng.getrandbits(1) << 15))
                else:
                    line.append(rng.getrandbits(16) & 0x7F7F)
            lines[node] = line
        return lines[node]
    return edges, features


def test_lane_count_and_timing(rng):
    """The result depends neither on LANES nor on the timing of hits."""
    one = bf16_of_float(1.0)
    half_ulp = 0x3380  # 2^-24
    edges = [(0, one), (2, half_ulp), (6, half_ulp)]

    def unit_features(node):
        return [one] * FEATURES
    orders = set()
    for order in ([0, 1, 2], [1, 2, 0], [1, 0, 2]):
        orders.add(lane_order_sum(2, edges, unit_features, order))
    check(orders == {0x3F800000, 0x3F800001}, "the rejected lane-order scheme must show the fault")
    expected = aggregate_row(MODE_SUM, edges, unit_features)
    check(expected[0] == 0x3F800001, "bank order gives 1 + 2^-23")
    for lanes in (2, 3, 4):
        for _ in range(10):
            got = simulate_row_with_lanes(MODE_SUM, edges, unit_features, lanes, rng)
            check(got == expected, "two half-ulp terms in bank 2")
    for trial in range(40):
        degree = rng.choice([1, 5, 17, 64, 65, 130, 200])
        edges, features = random_row(rng, degree, rng.choice([8, 64, 1024]))
        for mode in (MODE_SUM, MODE_MAX, MODE_MEAN):
            expected = aggregate_row(mode, edges, features)
            for lanes in (2, 3, 4):
                got = simulate_row_with_lanes(mode, edges, features, lanes, rng)
                check(got == expected, "trial %d mode %d lanes %d" % (trial, mode, lanes))


def self_test():
    rng = random.Random(20261223)
    test_known_values()
    test_rounding_against_hardware_floats(rng)
    test_lane_count_and_timing(rng)
    print("agg_ref self-test passed")


if __name__ == "__main__":
    self_test()
    sys.exit(0)
