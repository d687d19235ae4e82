#!/usr/bin/env python3
"""Reference model of the RS(80,64) media code and its decoder.

The solver follows mecc_bm step by step (the same arrays, the same update
rule, the same erasure order), so the RTL can be compared with it register
for register. The Chien search and Forney step give the same result as
mecc_chien for every value of POSITIONS_PER_CYCLE.

Usage:
    mecc_rs.py selftest [--cases N] [--beyond N] [--seed S]
    mecc_rs.py vectors [--out DIR] [--seed S]
"""

import argparse
import os
import random
import sys

# Code parameters
FIELD_POLY = 0x11D
N = 80
K = 64
PARITY = N - K
T2 = PARITY
DIES = 10
BEATS = 4
SYMBOLS_PER_BEAT = 20

# Solver arrays hold Lambda x^MARKER on top of Lambda S, see doc/decoder.rst
MARKER = 2 * T2
ARRAY = MARKER + 1

# GF(2^8) tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _e in range(255):
    EXP[_e] = _value
    LOG[_value] = _e
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _e in range(255, 512):
    EXP[_e] = EXP[_e - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        return 0
    return EXP[(255 - LOG[a]) % 255]


def gf_pow_alpha(e):
    return EXP[e % 255]


# Composite field GF((2^4)^2) used by the corrector's inverter. GF(16) is
# GF(2)[z]/(z^4+z+1), and a byte holds high*y + low with y^2 = y + LAMBDA.
# COMPOSITE_ROOT is a root of the field polynomial there, so alpha^i maps to
# COMPOSITE_ROOT^i. Among all (LAMBDA, root) pairs this one needs the fewest
# ones in the two basis-change matrices.
GF16_POLY = 0x13
COMPOSITE_LAMBDA = 0xF
COMPOSITE_ROOT = 0x2B


def gf16_mul(a, b):
    product = 0
    for i in range(4):
        if (b >> i) & 1:
            product ^= a << i
    for bit in (6, 5, 4):
        if (product >> bit) & 1:
            product ^= GF16_POLY << (bit - 4)
    return product


def composite_mul(a, b):
    high_a, low_a = a >> 4, a & 0xF
    high_b, low_b = b >> 4, b & 0xF
    high_high = gf16_mul(high_a, high_b)
    high = high_high ^ gf16_mul(high_a, low_b) ^ gf16_mul(low_a, high_b)
    low = gf16_mul(high_high, COMPOSITE_LAMBDA) ^ gf16_mul(low_a, low_b)
    return (high << 4) | low


def _basis():
    columns = [1]
    for _ in range(7):
        columns.append(composite_mul(columns[-1], COMPOSITE_ROOT))
    return columns


TO_COMPOSITE = _basis()


def to_composite(x):
    result = 0
    for i in range(8):
        if (x >> i) & 1:
            result ^= TO_COMPOSITE[i]
    return result


_FROM = {to_composite(x): x for x in range(256)}
FROM_COMPOSITE = [_FROM[1 << i] for i in range(8)]


def from_composite(c):
    result = 0
    for i in range(8):
        if (c >> i) & 1:
            result ^= FROM_COMPOSITE[i]
    return result


GF16_INVERSE = [0] + [next(b for b in range(1, 16) if gf16_mul(a, b) == 1) for a in range(1, 16)]


def composite_inverse(c):
    """1/(high*y + low) = (high*d)*y + (high+low)*d, d = 1/(LAMBDA*high^2 + high*low + low^2)."""
    high, low = c >> 4, c & 0xF
    norm = gf16_mul(gf16_mul(high, high), COMPOSITE_LAMBDA) ^ gf16_mul(high, low) ^ gf16_mul(low, low)
    norm_inverse = GF16_INVERSE[norm]
    return (gf16_mul(high, norm_inverse) << 4) | gf16_mul(high ^ low, norm_inverse)


def poly_eval(coefficients, x):
    """Evaluate sum(coefficients[j] x^j)."""
    result = 0
    for c in reversed(coefficients):
        result = gf_mul(result, x) ^ c
    return result


# Generator g(x) = (x + alpha)(x + alpha^2)...(x + alpha^16), lowest power first
def _generator():
    g = [1]
    for j in range(1, T2 + 1):
        root = gf_pow_alpha(j)
        product = [0] * (len(g) + 1)
        for i, c in enumerate(g):
            product[i] ^= gf_mul(c, root)
            product[i + 1] ^= c
        g = product
    return g


GENERATOR = _generator()


def locator_of_symbol(i):
    """Error locator X of symbol i, the coefficient of x^(79-i)."""
    return gf_pow_alpha(N - 1 - i)


def die_symbols(d):
    return [20 * b + 2 * d + h for b in range(BEATS) for h in range(2)]


# Encode: symbol i is the coefficient of x^(79-i)
def encode(data):
    assert len(data) == K
    remainder = [0] * PARITY
    for byte in data:
        feedback = byte ^ remainder[PARITY - 1]
        for j in range(PARITY - 1, 0, -1):
            remainder[j] = remainder[j - 1] ^ gf_mul(feedback, GENERATOR[j])
        remainder[0] = gf_mul(feedback, GENERATOR[0])
    # remainder[j] is the coefficient of x^j, symbol 64+j holds x^(15-j)
    parity = [remainder[PARITY - 1 - j] for j in range(PARITY)]
    return list(data) + parity


def pack_beats(symbols):
    beats = []
    for b in range(BEATS):
        word = 0
        for k in range(SYMBOLS_PER_BEAT):
            word |= symbols[SYMBOLS_PER_BEAT * b + k] << (8 * k)
        beats.append(word)
    return beats


def unpack_beats(beats):
    symbols = []
    for word in beats:
        for k in range(SYMBOLS_PER_BEAT):
            symbols.append((word >> (8 * k)) & 0xFF)
    return symbols


def apply_die_mask(symbols, mask):
    received = list(symbols)
    for d in range(DIES):
        if (mask >> d) & 1:
            for i in die_symbols(d):
                received[i] = 0
    return received


def syndromes(symbols):
    """S_1..S_16 with S_j = c(alpha^j)."""
    result = []
    for j in range(1, T2 + 1):
        s = 0
        for i, c in enumerate(symbols):
            if c:
                s ^= gf_mul(c, gf_pow_alpha(j * (N - 1 - i)))
        result.append(s)
    return result


def pack_bytes(values):
    word = 0
    for k, v in enumerate(values):
        word |= v << (8 * k)
    return word


def failed_dies(mask):
    """The two lowest failed dies, as the solver decodes the mask."""
    return [d for d in range(DIES) if (mask >> d) & 1][:2]


def erasure_sequence(mask):
    """Locators in the order of the erasure steps: die, then the die's symbols."""
    sequence = []
    for d in failed_dies(mask):
        for i in die_symbols(d):
            sequence.append(locator_of_symbol(i))
    return sequence


# Solver, step for step as mecc_bm
class SolverState:
    def __init__(self, syndrome_list):
        self.delta = list(syndrome_list) + [0] * (ARRAY - T2)
        self.delta[MARKER] = 1
        self.theta = list(self.delta)
        self.gamma = 1
        self.k = 0

    def snapshot(self):
        return (list(self.delta), list(self.theta), self.gamma, self.k)


def solver_step(state, erasure, locator):
    delta = state.delta
    theta = state.theta
    gamma = state.gamma
    multiplier = locator if erasure else delta[0]
    shifted = delta[1:] + [0]
    new_delta = [gf_mul(gamma, shifted[i]) ^ gf_mul(multiplier, theta[i])
                 for i in range(ARRAY)]
    if erasure:
        state.theta = list(new_delta)
    elif delta[0] != 0 and state.k >= 0:
        state.theta = shifted
        state.gamma = delta[0]
        state.k = -state.k - 1
    else:
        state.k = state.k + 1
    state.delta = new_delta


def errata_degree(k, erasures):
    """Degree of a decodable line's locator: f + L, with k = 16 - f - 2L.
    A negative k means 2L + f > 16, and no line of that kind is decodable,
    so the degree is 0, which the corrector never accepts."""
    if k < 0:
        return 0
    return erasures + (T2 - erasures - k) // 2


def solve(syndrome_list, mask, trace=None):
    """Returns (locator Lambda_0..16, evaluator Omega^h_0..15, the degree that
    a decodable locator must have)."""
    sequence = erasure_sequence(mask)
    state = SolverState(syndrome_list)
    for r in range(T2):
        erasure = r < len(sequence)
        locator = sequence[r] if erasure else 0
        solver_step(state, erasure, locator)
        if trace is not None:
            trace.append(state.snapshot())
    locator_poly = state.delta[T2:T2 + T2 + 1]
    evaluator = state.delta[0:T2]
    return locator_poly, evaluator, errata_degree(state.k, len(sequence))


def locator_degree(locator_poly):
    degree = 0
    for j, c in enumerate(locator_poly):
        if c:
            degree = j
    return degree


def chien_forney(locator_poly, evaluator, expected_degree):
    """Returns (ok, error values of the 80 positions)."""
    errors = [0] * N
    roots = 0
    bad_root = False
    for i in range(N):
        x_inverse = gf_pow_alpha(176 + i)
        odd = [c if j % 2 else 0 for j, c in enumerate(locator_poly)]
        value = poly_eval(locator_poly, x_inverse)
        odd_value = poly_eval(odd, x_inverse)
        # Omega^h(X^-1) X^-17, tracked in the RTL as coefficient j at power j+17
        omega_value = gf_mul(poly_eval(evaluator, x_inverse),
                             gf_pow_alpha(17 * (176 + i)))
        if value == 0:
            roots += 1
            if odd_value == 0:
                bad_root = True
            # The RTL inverts in the composite field
            inverse = from_composite(composite_inverse(to_composite(odd_value)))
            errors[i] = gf_mul(omega_value, inverse)
    degree = locator_degree(locator_poly)
    ok = degree >= 1 and degree == expected_degree and roots == degree and not bad_root
    return ok, errors


def decode(received, mask):
    """received: 80 symbols after die masking. Returns (ok, 64 data bytes)."""
    syndrome_list = syndromes(received)
    locator_poly, evaluator, expected_degree = solve(syndrome_list, mask)
    ok, errors = chien_forney(locator_poly, evaluator, expected_degree)
    data = [received[i] ^ errors[i] for i in range(K)] if ok else list(received[:K])
    return ok, data


# Independent check: textbook errors-and-erasures decoder with inversion
def reference_decode(received, mask):
    syndrome_list = syndromes(received)
    erasures = erasure_sequence(mask)
    f = len(erasures)
    gamma = [1]
    for x in erasures:
        gamma = poly_mul(gamma, [1, x])
    locator_poly = gamma + [0] * (T2 + 1 - len(gamma))
    previous = list(locator_poly)
    length = 0
    gap = 1
    last = 1
    for r in range(f, T2):
        discrepancy = 0
        for j in range(min(r, T2) + 1):
            discrepancy ^= gf_mul(locator_poly[j], syndrome_list[r - j])
        if discrepancy == 0:
            gap += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(last))
        shifted = [0] * gap + previous
        update = [locator_poly[j] ^ gf_mul(scale, shifted[j]) for j in range(T2 + 1)]
        if 2 * length <= r - f:
            previous = locator_poly
            length = r - f + 1 - length
            last = discrepancy
            gap = 1
        else:
            gap += 1
        locator_poly = update
    omega = poly_mul(locator_poly, syndrome_list)[:T2]
    derivative = [locator_poly[j + 1] if j % 2 == 0 else 0 for j in range(T2)]
    errors = [0] * N
    roots = 0
    for i in range(N):
        x_inverse = gf_pow_alpha(176 + i)
        if poly_eval(locator_poly, x_inverse) == 0:
            roots += 1
            slope = poly_eval(derivative, x_inverse)
            if slope == 0:
                return False, list(received[:K])
            errors[i] = gf_mul(poly_eval(omega, x_inverse), gf_inv(slope))
    degree = locator_degree(locator_poly)
    if 2 * length + f > T2 or degree == 0 or degree != f + length or roots != degree:
        return False, list(received[:K])
    return True, [received[i] ^ errors[i] for i in range(K)]


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            product[i + j] ^= gf_mul(x, y)
    return product


def within_bound(data, received, mask):
    """True if data's codeword is within 2e + f <= 16 of the received word."""
    codeword = encode(data)
    erased = set()
    for d in failed_dies(mask):
        erased.update(die_symbols(d))
    errors = sum(1 for i in range(N) if i not in erased and codeword[i] != received[i])
    return 2 * errors + len(erased) <= T2


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def directed_cases(name):
    """Received words of a case file beyond the bound, as (mask, 80 symbols)."""
    path = os.path.join(CASES, name)
    cases = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            mask, symbols = line.split()
            received = list(bytes.fromhex(symbols))
            if len(received) != N:
                raise ValueError(f"{path}: {len(received)} symbols in a line")
            cases.append((int(mask, 16), received))
    if not cases:
        raise ValueError(f"{path}: no cases")
    return cases


DIRECTED = [
    ("decoder_low_degree.txt", "a locator one degree short"),
    ("decoder_long_locator.txt", "a locator longer than the bound"),
]


def decode_beyond(received, mask):
    """Decode a word beyond the bound. Returns (ok, data, whether the textbook
    decoder differs, whether the decoded line lies outside the bound)."""
    ok, data = decode(received, mask)
    differ = (ok, data) != reference_decode(received, mask)
    outside = ok and not within_bound(data, received, mask)
    return ok, data, differ, outside


# Random line with e errors outside the failed dies
def make_case(rng, dies, errors, data=None):
    if data is None:
        data = [rng.randrange(256) for _ in range(K)]
    codeword = encode(data)
    die_list = rng.sample(range(DIES), dies)
    mask = 0
    for d in die_list:
        mask |= 1 << d
    erased = set()
    for d in die_list:
        erased.update(die_symbols(d))
    candidates = [i for i in range(N) if i not in erased]
    positions = rng.sample(candidates, errors)
    received = list(codeword)
    for i in positions:
        received[i] ^= rng.randrange(1, 256)
    received = apply_die_mask(received, mask)
    return data, codeword, received, mask


def run_arrays(syndrome_list, mask, marker, size):
    sequence = erasure_sequence(mask)
    delta = list(syndrome_list) + [0] * (size - T2)
    delta[marker] = 1
    theta = list(delta)
    gamma = 1
    k = 0
    highest = 0
    for r in range(T2):
        erasure = r < len(sequence)
        multiplier = sequence[r] if erasure else delta[0]
        shifted = delta[1:] + [0]
        delta_next = [gf_mul(gamma, shifted[i]) ^ gf_mul(multiplier, theta[i])
                      for i in range(size)]
        if erasure:
            theta = list(delta_next)
        elif delta[0] != 0 and k >= 0:
            theta = shifted
            gamma = delta[0]
            k = -k - 1
        else:
            k += 1
        delta = delta_next
        for i in range(size):
            if delta[i] or theta[i]:
                highest = max(highest, i)
    return delta, highest, errata_degree(k, len(sequence))


def check_marker(rng, cases):
    """Run wide arrays: with the marker at x^32 nothing rises above index 32.
    With the marker at x^31 the locator and evaluator overlap, and full-degree
    cases decode wrongly. Returns the number of such wrong decodes."""
    wrong_low = 0
    for _ in range(cases):
        dies = rng.choice([1, 2])
        errors = (T2 - 8 * dies) // 2
        data, _, received, mask = make_case(rng, dies, errors)
        syndrome_list = syndromes(received)
        _, highest, _ = run_arrays(syndrome_list, mask, MARKER, 48)
        assert highest <= MARKER, "array entry above the marker"
        delta, _, expected_degree = run_arrays(syndrome_list, mask, MARKER - 1, MARKER)
        locator_poly = delta[T2 - 1:T2 - 1 + T2 + 1]
        evaluator = delta[0:T2]
        ok, errors_found = chien_forney(locator_poly, evaluator, expected_degree)
        if not ok or [received[i] ^ errors_found[i] for i in range(K)] != data:
            wrong_low += 1
    return wrong_low


def selftest(cases, seed, beyond_cases=None):
    rng = random.Random(seed)

    # Encoder and beat format
    for _ in range(50):
        data = [rng.randrange(256) for _ in range(K)]
        codeword = encode(data)
        assert not any(syndromes(codeword)), "codeword has nonzero syndromes"
        assert unpack_beats(pack_beats(codeword)) == codeword
    print("encode: 50 codewords with zero syndromes, beat packing round trip")

    # Composite-field inverter
    for a in range(256):
        for b in range(256):
            assert to_composite(gf_mul(a, b)) == composite_mul(to_composite(a), to_composite(b))
        assert from_composite(composite_inverse(to_composite(a))) == gf_inv(a)
    print("composite field: basis change is an isomorphism, inverter matches for all 256 inputs")
    print("  to composite columns " + " ".join(f"{c:02x}" for c in reversed(TO_COMPOSITE)) +
          ", from composite columns " + " ".join(f"{c:02x}" for c in reversed(FROM_COMPOSITE)))

    # Die ownership of beat bits
    for d in range(DIES):
        symbols = [0] * N
        for i in die_symbols(d):
            symbols[i] = 0xFF
        for word in pack_beats(symbols):
            assert word == 0xFFFF << (16 * d) or word == 0
    print("die mapping: die d owns beat bits 16d+15..16d")

    # Correctable patterns
    failures = 0
    mismatch_reference = 0
    classes = [(0, e) for e in range(0, 9)] + [(1, e) for e in range(0, 5)] + [(2, 0)]
    total = 0
    for dies, errors in classes:
        count = max(1, cases // len(classes))
        for _ in range(count):
            if dies == 0 and errors == 0:
                continue
            data, _, received, mask = make_case(rng, dies, errors)
            ok, corrected = decode(received, mask)
            total += 1
            if not ok or corrected != data:
                failures += 1
            ref_ok, ref_data = reference_decode(received, mask)
            if (ref_ok, ref_data) != (ok, corrected):
                mismatch_reference += 1
    print(f"correctable (2e+f <= 16): {total} cases, {failures} failures, "
          f"{mismatch_reference} differ from the textbook decoder")

    # Beyond the bound. A line that decodes must land on a codeword within
    # the bound of what was received.
    beyond = [(0, 9), (0, 10), (0, 12), (1, 5), (1, 6), (2, 1)]
    print("beyond the bound:    dies errors cases flagged miscorrected")
    beyond_summary = []
    outside = 0
    for dies, errors in beyond:
        count = beyond_cases or max(1, cases // len(beyond))
        flagged = 0
        wrong = 0
        for _ in range(count):
            data, _, received, mask = make_case(rng, dies, errors)
            ok, corrected, differ, far = decode_beyond(received, mask)
            mismatch_reference += differ
            outside += far
            if not ok:
                flagged += 1
            elif corrected != data:
                wrong += 1
        beyond_summary.append((dies, errors, count, flagged, wrong))
        print(f"                     {dies:4d} {errors:6d} {count:5d} {flagged:7d} {wrong:12d}")

    # Directed words beyond the bound
    for name, kind in DIRECTED:
        words = directed_cases(name)
        flagged = 0
        for mask, received in words:
            ok, _, differ, far = decode_beyond(received, mask)
            flagged += not ok
            mismatch_reference += differ
            outside += far
        print(f"directed words with {kind}: {len(words)}, {flagged} flagged")
    print(f"decoded to a codeword outside the bound: {outside}; "
          f"differ from the textbook decoder, all cases: {mismatch_reference}")

    # Marker position
    marker_cases = max(50, cases // 20)
    truncated = check_marker(rng, marker_cases)
    print(f"marker x^{MARKER}: no array entry above index {MARKER} in {marker_cases} "
          f"full-degree cases; marker x^{MARKER - 1} decodes {truncated} of them wrongly")

    if failures or mismatch_reference or outside:
        print("selftest FAILED")
        return 1
    print("selftest passed")
    return 0


# Vector files for tests/unit/decoder_tb.sv
TRACED_VECTORS = 24


def hex_bytes(values, width):
    return f"{pack_bytes(values):0{width // 4}x}"


def array_hex(values):
    return hex_bytes(values, 8 * len(values))


def parity_of_power(exponent, value):
    """Parity symbols of value x^exponent mod g(x), symbol 64+j at x^(15-j)."""
    remainder = [0] * (exponent + 1)
    remainder[exponent] = value
    for top in range(exponent, PARITY - 1, -1):
        factor = remainder[top]
        if factor:
            for j, g in enumerate(GENERATOR):
                remainder[top - PARITY + j] ^= gf_mul(factor, g)
    return [remainder[PARITY - 1 - j] for j in range(PARITY)]


def vector_cases(rng):
    cases = []

    def add(dies, errors, data=None, positions=None, mask=None, is_read=None):
        if positions is None and mask is None:
            data_used, _, received, mask_used = make_case(rng, dies, errors, data)
        else:
            data_used = data if data is not None else [rng.randrange(256) for _ in range(K)]
            codeword = encode(data_used)
            received = list(codeword)
            for i in positions:
                received[i] ^= rng.randrange(1, 256)
            mask_used = mask or 0
            received = apply_die_mask(received, mask_used)
        cases.append((data_used, received, mask_used,
                      rng.randrange(2) if is_read is None else is_read))

    # Directed corners
    add(0, 0, positions=[0])
    add(0, 0, positions=[79])
    add(0, 0, positions=[63, 64])
    add(0, 0, positions=list(range(8)))
    add(0, 0, positions=list(range(72, 80)))
    add(0, 0, positions=list(range(64, 72)))
    add(0, 0, data=[0] * K, positions=[], mask=0b0000000001)
    add(0, 0, data=[0xFF] * K, positions=[], mask=0b1000000001)
    add(0, 0, positions=[5, 30, 55, 70], mask=1 << 9)
    add(0, 0, positions=[], mask=0b0000110000)
    add(0, 0, positions=[1, 2, 3, 4, 5, 6, 7, 8, 9], is_read=1)

    # Random correctable
    for _ in range(40):
        add(0, rng.randint(1, 8))
    for _ in range(24):
        add(1, rng.randint(0, 4))
    for _ in range(10):
        add(2, 0)

    # Syndromes of one error at exponent 240..254 of the unshortened code,
    # which only a search position beyond 79 would find. Added as parity.
    for exponent in range(240, 255):
        data = [rng.randrange(256) for _ in range(K)]
        codeword = encode(data)
        ghost = [0] * (N - PARITY) + parity_of_power(exponent, rng.randrange(1, 256))
        received = [c ^ g for c, g in zip(codeword, ghost)]
        cases.append((data, received, 0, rng.randrange(2)))

    # Random beyond the bound
    for _ in range(12):
        add(0, rng.randint(9, 12))
    for _ in range(8):
        add(1, rng.randint(5, 6))
    for _ in range(4):
        add(2, 1)

    # Directed words, on a read and on a partial write
    for name, _ in DIRECTED:
        for mask, received in directed_cases(name):
            for is_read in (1, 0):
                cases.append((None, list(received), mask, is_read))
    return cases


def write_vectors(out_dir, seed):
    rng = random.Random(seed)
    cases = vector_cases(rng)
    os.makedirs(out_dir, exist_ok=True)
    vector_path = os.path.join(out_dir, "decoder_vectors.hex")
    trace_path = os.path.join(out_dir, "decoder_vectors.trace")
    expected_ok = 0
    with open(vector_path, "w") as vectors, open(trace_path, "w") as traces:
        for index, (data, received, mask, is_read) in enumerate(cases):
            syndrome_list = syndromes(received)
            trace = []
            locator_poly, evaluator, expected_degree = solve(syndrome_list, mask, trace)
            ok, corrected = decode(received, mask)
            expected_ok += ok
            vectors.write(" ".join([
                f"{is_read:x}",
                f"{mask:03x}",
                array_hex(syndrome_list),
                array_hex(received[:K]),
                f"{int(ok):x}",
                array_hex(corrected),
                array_hex(locator_poly),
                array_hex(evaluator),
                f"{expected_degree:02x}",
            ]) + "\n")
            if index >= TRACED_VECTORS:
                continue
            for delta, theta, gamma, k in trace:
                traces.write(f"{array_hex(delta)} {array_hex(theta)} {gamma:02x} {k & 0x3F:02x}\n")
    print(f"wrote {len(cases)} vectors ({expected_ok} decodable) to {vector_path}")
    print(f"wrote {TRACED_VECTORS * T2} solver steps of the first {TRACED_VECTORS} vectors to {trace_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="RS(80,64) reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    test = sub.add_parser("selftest")
    test.add_argument("--cases", type=int, default=3000)
    test.add_argument("--seed", type=int, default=1)
    test.add_argument("--beyond", type=int, default=None,
                      help="cases in each group beyond the bound")
    vectors = sub.add_parser("vectors")
    vectors.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    vectors.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    if args.command == "selftest":
        return selftest(args.cases, args.seed, args.beyond)
    return write_vectors(args.out, args.seed)


if __name__ == "__main__":
    sys.exit(main())
