import itertools
import random

import pytest

import rs_code
from gen_cases import Source, miscorrected, solve, weight_five
from rs_code import alpha, decode, encode, mul, poly_eval


@pytest.fixture
def rng():
    return random.Random(7)


def random_data(rng):
    return [rng.getrandbits(8) for _ in range(rs_code.DATA_BYTES)]


def magnitude(rng):
    return rng.randrange(1, 256)


# FIELD AND ENCODER


def test_field_follows_polynomial_0x11d():
    assert alpha(0) == 1
    assert alpha(1) == 2
    assert alpha(8) == 0x1D
    assert alpha(255) == 1
    assert len(set(alpha(i) for i in range(255))) == 255
    for a in range(1, 256):
        assert mul(a, rs_code.div(1, a)) == 1


def test_generator_has_roots_alpha0_to_alpha3():
    assert len(rs_code.GENERATOR) == 5
    assert rs_code.GENERATOR[4] == 1
    for j in range(4):
        assert poly_eval(rs_code.GENERATOR, alpha(j)) == 0
    assert poly_eval(rs_code.GENERATOR, alpha(4)) != 0


def test_encoder_is_systematic_with_roots(rng):
    for _ in range(200):
        data = random_data(rng)
        symbols = encode(data)
        assert len(symbols) == rs_code.SYMBOLS
        assert symbols[4:] == data
        for j in range(4):
            assert poly_eval(symbols, alpha(j)) == 0


def test_check_bytes_are_x4_m_mod_g(rng):
    # Independent route: the check bytes are the unique symbols 0 to 3 that put
    # the four roots on the codeword, found by solving the syndrome equations.
    for _ in range(50):
        data = random_data(rng)
        shifted = [0] * 4 + data
        target = [poly_eval(shifted, alpha(j)) for j in range(4)]
        matrix = [[alpha(j * s) for s in range(4)] for j in range(4)]
        assert encode(data)[:4] == solve(matrix, target)


def test_encoder_is_linear(rng):
    a, b = random_data(rng), random_data(rng)
    summed = [x ^ y for x, y in zip(a, b)]
    assert encode(summed) == [x ^ y for x, y in zip(encode(a), encode(b))]
    assert encode([0] * 32) == [0] * 36


# DECODER BY ERROR CLASS


def test_clean_word_is_not_flagged(rng):
    for data in ([0] * 32, [0xFF] * 32, random_data(rng)):
        result = decode(encode(data))
        assert result.degree == 0
        assert result.roots == ()
        assert not result.uncorrectable
        assert not result.corrected
        assert result.positions == ()
        assert list(result.data) == data
        assert result.syndromes == (0, 0, 0, 0)


def test_degree_zero_locator_has_no_root():
    assert rs_code.locator_of((0, 0, 0, 0)) == (0, (1, 0, 0))
    assert rs_code.root_search((1, 0, 0)) == ()
    assert len(rs_code.root_search((0, 0, 0))) == 36


@pytest.mark.parametrize("position", range(rs_code.SYMBOLS))
def test_every_single_position(position, rng):
    for value in (1, 0x80, 0xFF, magnitude(rng)):
        data = random_data(rng)
        received = encode(data)
        received[position] ^= value
        result = decode(received)
        assert result.degree == 1
        assert result.corrected and not result.uncorrectable
        assert result.positions == (position,)
        assert result.magnitudes == (value,)
        assert list(result.data) == data
        assert result.syndromes == tuple(mul(value, alpha(j * position)) for j in range(4))


def test_every_magnitude(rng):
    for position in (0, 3, 4, 35):
        for value in range(1, 256):
            received = encode(random_data(rng))
            received[position] ^= value
            assert decode(received).magnitudes == (value,)


def test_every_pair_of_positions(rng):
    for first, second in itertools.combinations(range(rs_code.SYMBOLS), 2):
        data = random_data(rng)
        values = (magnitude(rng), magnitude(rng))
        received = encode(data)
        received[first] ^= values[0]
        received[second] ^= values[1]
        result = decode(received)
        assert result.degree == 2
        assert result.corrected and not result.uncorrectable
        assert result.positions == (first, second)
        assert result.magnitudes == values
        assert list(result.data) == data


def test_check_byte_errors(rng):
    for count in (1, 2):
        for positions in itertools.combinations(range(4), count):
            data = random_data(rng)
            received = encode(data)
            for position in positions:
                received[position] ^= magnitude(rng)
            result = decode(received)
            assert result.corrected
            assert result.positions == positions
            assert list(result.data) == data


def test_three_and_more_errors(rng):
    flagged = 0
    for count in (3, 4, 5, 8, 20, 36):
        for _ in range(300):
            data = random_data(rng)
            received = encode(data)
            for position in rng.sample(range(36), count):
                received[position] ^= magnitude(rng)
            result = decode(received)
            assert result.corrected != result.uncorrectable
            if result.uncorrectable:
                flagged += 1
                assert list(result.data) == received[4:]
                assert result.positions == ()
            else:
                fixed = list(received)
                for position, value in zip(result.positions, result.magnitudes):
                    fixed[position] ^= value
                assert len(result.positions) <= 2
                assert rs_code.syndromes_of(fixed) == (0, 0, 0, 0)
                assert list(result.data) != data
    assert flagged > 1700


def test_three_errors_can_be_miscorrected(rng):
    source = Source(11)
    for _ in range(20):
        data = random_data(rng)
        sent = encode(data)
        received = miscorrected(sent, source)
        assert sum(1 for a, b in zip(sent, received) if a != b) == 3
        result = decode(received)
        assert result.corrected and result.degree == 2
        fixed = list(received)
        for position, value in zip(result.positions, result.magnitudes):
            fixed[position] ^= value
        assert rs_code.syndromes_of(fixed) == (0, 0, 0, 0)
        assert sum(1 for a, b in zip(sent, fixed) if a != b) == 5
        assert list(result.data) != data


def test_weight_five_word_is_a_codeword(rng):
    for _ in range(20):
        positions = rng.sample(range(36), 5)
        word = weight_five(positions)
        assert rs_code.syndromes_of(word) == (0, 0, 0, 0)
        assert sorted(p for p in range(36) if word[p]) == sorted(positions)


def test_invalid_degree_is_uncorrectable(rng):
    matrix = [[alpha(j * s) for s in range(4)] for j in range(4)]
    for syndromes in ((1, 0, 0, 0), (0, 0, 0, 1), (0, 0, 5, 0), (1, 0, 0, 7)):
        received = encode(random_data(rng))
        for position, value in enumerate(solve(matrix, list(syndromes))):
            received[position] ^= value
        result = decode(received)
        assert result.syndromes == syndromes
        assert result.uncorrectable and not result.corrected
    assert decode_degree((1, 0, 0, 0)) == 1
    assert decode_degree((0, 0, 0, 1)) is None
    assert decode_degree((1, 0, 0, 7)) is None


def decode_degree(syndromes):
    return rs_code.locator_of(syndromes)[0]


# LANE MAPPING AND CLUSTERS


def test_lane_mapping(rng):
    words = [encode(random_data(rng)) for _ in range(8)]
    beat = rs_code.codewords_to_beat(words)
    for lane in range(rs_code.LANES):
        assert (beat >> 8 * lane) & 0xFF == words[lane % 8][lane // 8]
    assert rs_code.beat_to_codewords(beat) == words


def cluster_errors(first_bond, width, rng, flip=False):
    words = [encode(random_data(rng)) for _ in range(8)]
    beat = rs_code.codewords_to_beat(words)
    mask = ((1 << width) - 1) << first_bond
    if flip:
        faulty = beat ^ mask
    else:
        faulty = beat & ~mask | rng.getrandbits(rs_code.BEAT_BITS) & mask
    received = rs_code.beat_to_codewords(faulty)
    errors = [sum(1 for a, b in zip(w, r) if a != b) for w, r in zip(words, received)]
    results = [decode(r) for r in received]
    return words, errors, results


def test_57_bonds_at_every_alignment(rng):
    for first_bond in range(rs_code.BEAT_BITS - 57 + 1):
        words, errors, results = cluster_errors(first_bond, 57, rng)
        assert max(errors) <= 1
        for word, result in zip(words, results):
            assert not result.uncorrectable
            assert list(result.data) == word[4:]


def test_58_bonds_can_cost_two_symbols(rng):
    first_lane = 20
    _, errors, _ = cluster_errors(8 * first_lane + 7, 58, rng, flip=True)
    assert errors[first_lane % 8] == 2
    assert sorted(errors) == [1] * 7 + [2]


def test_aligned_64_bond_cluster(rng):
    for lane in range(rs_code.LANES - 7):
        words, errors, results = cluster_errors(8 * lane, 64, rng)
        assert max(errors) <= 1
        assert all(list(r.data) == w[4:] for w, r in zip(words, results))


@pytest.mark.parametrize("bit", range(1, 8))
def test_unaligned_64_bond_cluster(bit, rng):
    doubles = 0
    for lane in range(rs_code.LANES - 8):
        words, errors, results = cluster_errors(8 * lane + bit, 64, rng)
        for k in range(8):
            assert errors[k] <= (2 if k == lane % 8 else 1)
        doubles += errors[lane % 8] == 2
        assert all(list(r.data) == w[4:] for w, r in zip(words, results))
    assert doubles > 0
