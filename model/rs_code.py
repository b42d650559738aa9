from dataclasses import dataclass

PRIMITIVE = 0x11D
SYMBOLS = 36
DATA_BYTES = 32
CHECK_BYTES = 4
CODEWORDS = 8
LANES = SYMBOLS * CODEWORDS
BEAT_BITS = LANES * 8

# GALOIS FIELD

EXP = [0] * 510
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def alpha(power):
    return EXP[power % 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + 255]


def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_mod(dividend, divisor):
    remainder = list(dividend)
    top = len(divisor) - 1
    leading = divisor[top]
    for degree in range(len(remainder) - 1, top - 1, -1):
        factor = div(remainder[degree], leading)
        if factor:
            for i, coefficient in enumerate(divisor):
                remainder[degree - top + i] ^= mul(factor, coefficient)
    return remainder[:top]


GENERATOR = [1]
for _root in range(CHECK_BYTES):
    GENERATOR = poly_mul(GENERATOR, [alpha(_root), 1])

# ENCODER


def encode(data):
    if len(data) != DATA_BYTES:
        raise ValueError("a codeword carries 32 data bytes")
    shifted = [0] * CHECK_BYTES + list(data)
    check = poly_mod(shifted, GENERATOR)
    return check + list(data)


# PACKING


def symbols_to_int(symbols):
    return int.from_bytes(bytes(symbols), "little")


def int_to_symbols(value, count=SYMBOLS):
    return list(value.to_bytes(count, "little"))


def data_of(symbols):
    return list(symbols[CHECK_BYTES:])


def beat_to_codewords(bond_data):
    lanes = bond_data.to_bytes(LANES, "little")
    return [list(lanes[k::CODEWORDS]) for k in range(CODEWORDS)]


def codewords_to_beat(codewords):
    lanes = bytearray(LANES)
    for k, symbols in enumerate(codewords):
        lanes[k::CODEWORDS] = bytes(symbols)
    return int.from_bytes(bytes(lanes), "little")


# DECODER


@dataclass(frozen=True)
class DecodeResult:
    data: tuple
    uncorrectable: bool
    corrected: bool
    positions: tuple
    magnitudes: tuple
    syndromes: tuple
    degree: int
    roots: tuple


def syndromes_of(symbols):
    return tuple(poly_eval(symbols, alpha(j)) for j in range(CHECK_BYTES))


def locator_of(syndromes):
    s0, s1, s2, s3 = syndromes
    det = mul(s1, s1) ^ mul(s0, s2)
    l1 = mul(s0, s3) ^ mul(s1, s2)
    l2 = mul(s2, s2) ^ mul(s1, s3)
    if s0 == 0 and s1 == 0 and s2 == 0 and s3 == 0:
        return 0, (1, 0, 0)
    if det != 0:
        return 2, (det, l1, l2)
    if l1 == 0 and l2 == 0 and s0 != 0:
        return 1, (s0, s1, 0)
    return None, (0, 0, 0)


def root_search(locator):
    lambda0, lambda1, lambda2 = locator
    roots = []
    for i in range(SYMBOLS):
        value = lambda0 ^ mul(lambda1, alpha(-i)) ^ mul(lambda2, alpha(-2 * i))
        if value == 0:
            roots.append(i)
    return tuple(roots)


def decode(symbols):
    if len(symbols) != SYMBOLS:
        raise ValueError("a codeword has 36 symbols")
    syndromes = syndromes_of(symbols)
    degree, locator = locator_of(syndromes)
    roots = root_search(locator) if degree is not None else ()
    data = tuple(symbols[CHECK_BYTES:])

    if degree is None or len(roots) != degree:
        return DecodeResult(data, True, False, (), (), syndromes, degree, roots)
    if degree == 0:
        return DecodeResult(data, False, False, (), (), syndromes, degree, roots)

    # magnitude e_i = A alpha^i + B, with lambda1 never 0 here
    lambda0, lambda1, _ = locator
    s0, s1 = syndromes[0], syndromes[1]
    a = div(mul(lambda0, s0), lambda1)
    b = div(mul(lambda0, s1), lambda1) ^ s0
    magnitudes = tuple(mul(a, alpha(i)) ^ b for i in roots)

    fixed = list(symbols)
    for position, magnitude in zip(roots, magnitudes):
        fixed[position] ^= magnitude
    return DecodeResult(tuple(fixed[CHECK_BYTES:]), False, True, roots, magnitudes, syndromes, degree, roots)
