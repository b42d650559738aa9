import random

import pytest

import rs_code
from tile_model import TileModel, corrected_transfers, record_transfers

QUEUE_DEPTH = 24


@pytest.fixture
def rng():
    return random.Random(21)


def codeword(rng, errors=()):
    data = [rng.getrandbits(8) for _ in range(32)]
    symbols = rs_code.encode(data)
    for position, value in errors:
        symbols[position] ^= value
    return data, rs_code.symbols_to_int(symbols)


def uncorrectable_word(rng):
    while True:
        data, word = codeword(rng, [(p, rng.randrange(1, 256)) for p in rng.sample(range(36), 4)])
        if rs_code.decode(rs_code.int_to_symbols(word)).uncorrectable:
            return data, word


def run(lines, tile=None):
    """Drive one dict of inputs a line and return the outputs seen in every cycle."""
    tile = tile or TileModel()
    seen = []
    for line in lines:
        seen.append(tile.outputs())
        tile.edge(
            line.get("reset_n", 1),
            line.get("cw_valid", 0),
            line.get("cw_data", 0),
            line.get("cfg_correct_en", 1),
            line.get("event_ready", 1),
        )
    return seen


def send(word, **inputs):
    return {"cw_valid": 1, "cw_data": word, **inputs}


def with_reset(lines, count=2):
    return [{"reset_n": 0}] * count + lines


def as_int(data):
    return int.from_bytes(bytes(data), "little")


# LATENCY AND OUTPUTS


def test_latency_is_five_cycles(rng):
    lines = with_reset([])
    sent = {}
    for _ in range(300):
        if rng.random() < 0.6:
            data, word = codeword(rng, [(rng.randrange(36), rng.randrange(1, 256))])
            sent[len(lines)] = data
            lines.append(send(word))
        else:
            lines.append({})
    lines += [{}] * 8
    seen = run(lines)
    valid_cycles = [t for t, out in enumerate(seen) if out.out_valid]
    assert valid_cycles == [t + 5 for t in sorted(sent)]
    for t, data in sent.items():
        assert seen[t + 5].out_data == as_int(data)
        assert seen[t + 5].out_corrected == 1


def test_outputs_hold_between_codewords(rng):
    data, word = codeword(rng, [(7, 0x11)])
    other, clean = codeword(rng)
    seen = run(with_reset([send(word)] + [{}] * 10 + [send(clean)] + [{}] * 10))
    for t in range(8, 14):
        assert seen[t].out_valid == 0
        assert seen[t].out_corrected == 1
        assert seen[t].out_data == as_int(data)
    assert seen[18].out_valid == 1
    assert seen[18].out_corrected == 0
    assert seen[20].out_data == as_int(other)


def test_correct_enable_sampled_four_cycles_after_capture(rng):
    data, word = codeword(rng, [(9, 0x42)])
    received = rs_code.int_to_symbols(word)
    for off_line, passed in ((4, True), (3, False), (5, False)):
        lines = with_reset([send(word)] + [{} for _ in range(10)])
        lines[2 + off_line]["cfg_correct_en"] = 0
        seen = run(lines)
        out = seen[2 + 5]
        assert out.out_valid and out.out_corrected and not out.out_uncorrectable
        assert out.out_data == as_int(received[4:] if passed else data)
        # the event is written whatever the setting
        assert seen[2 + 6].event_valid == 1
        assert seen[2 + 6].event_data == 1 << 14 | 9 << 8 | 0x42


# RESET


def test_reset_loses_codewords_in_flight(rng):
    _, word = codeword(rng, [(3, 1)])
    later, after = codeword(rng, [(4, 2)])
    lines = with_reset([send(word)] * 3 + [send(word, reset_n=0)] + [send(after)] + [{}] * 8)
    seen = run(lines)
    valid_cycles = [t for t, out in enumerate(seen) if out.out_valid]
    assert valid_cycles == [6 + 5]
    assert seen[11].out_data == as_int(later)


def test_reset_keeps_data_of_last_codeword_out(rng):
    first, word = codeword(rng)
    _, lost = codeword(rng)
    lines = with_reset([send(word), {}, send(lost), {}, {}, {}, {"reset_n": 0}] + [{}] * 4)
    seen = run(lines)
    assert seen[7].out_valid and seen[7].out_data == as_int(first)
    assert not any(out.out_valid for out in seen[8:])
    assert all(out.out_data == as_int(first) for out in seen[8:])


def test_reset_clears_flags_queue_and_keeps_data(rng):
    _, word = uncorrectable_word(rng)
    lines = with_reset([send(word, event_ready=0)] + [{"event_ready": 0}] * 8)
    lines += [{"reset_n": 0}] + [{}] * 3
    seen = run(lines)
    assert seen[7].out_uncorrectable == 1
    assert seen[10].event_valid == 1
    after = seen[12]
    assert after.out_valid == 0 and after.out_uncorrectable == 0 and after.out_corrected == 0
    assert after.event_valid == 0 and after.event_dropped == 0
    assert after.out_data == as_int(rs_code.int_to_symbols(word)[4:])


def test_first_codeword_after_reset_is_accepted(rng):
    for length in (1, 3, 7):
        data, word = codeword(rng)
        lines = [{}] * 4 + [send(word, reset_n=0)] * length + [send(word)] + [{}] * 6
        seen = run(lines)
        first = 4 + length
        assert [t for t, out in enumerate(seen) if out.out_valid] == [first + 5]


# BEAT INDEX AND TRANSFERS


def test_beat_index_counts_codewords_since_reset(rng):
    lines = with_reset([])
    for n in range(12):
        lines.append(send(codeword(rng)[1] if n != 9 else uncorrectable_word(rng)[1]))
    lines += [{}] * 12 + [{"reset_n": 0}] + [{} for _ in range(3)]
    lines += [send(codeword(rng)[1]), send(uncorrectable_word(rng)[1])]
    lines += [{}] * 12
    seen = run(lines)
    starts = [t for t, out in enumerate(seen[:-1]) if out.event_valid and out.event_data == 0x8000]
    indices = [seen[t + 1].event_data for t in starts]
    assert indices == [9, 1]


def test_beat_index_wraps(rng):
    tile = TileModel()
    run(with_reset([]), tile)
    tile.beat_index = (1 << 29) - 2
    lines = [send(uncorrectable_word(rng)[1]) for _ in range(3)] + [{}] * 20
    seen = run(lines, tile)
    transfers = [out.event_data for out in seen if out.event_valid]
    indices = [(transfers[i] & 0x1FFF) << 16 | transfers[i + 1] for i in (0, 4, 8)]
    assert indices == [(1 << 29) - 2, (1 << 29) - 1, 0]


def test_transfer_formats(rng):
    assert corrected_transfers((5,), (0xA5,)) == [1 << 14 | 5 << 8 | 0xA5]
    assert corrected_transfers((2, 35), (1, 2)) == [2 << 8 | 1, 1 << 14 | 35 << 8 | 2]
    transfers = record_transfers(0x1ABCDEF0, (0x11, 0x22, 0x33, 0x44))
    assert transfers == [0x8000 | 0x1ABC, 0xDEF0, 0x2211, 0x4433]

    data, word = codeword(rng, [(30, 0x77), (4, 0x99)])
    seen = run(with_reset([send(word)] + [{}] * 10))
    transfers = [out.event_data for out in seen if out.event_valid]
    assert transfers == [4 << 8 | 0x99, 1 << 14 | 30 << 8 | 0x77]


def test_clean_codeword_writes_no_event(rng):
    lines = with_reset([send(codeword(rng)[1]) for _ in range(40)] + [{}] * 10)
    seen = run(lines)
    assert not any(out.event_valid or out.out_uncorrectable or out.out_corrected for out in seen)


def test_event_held_until_taken(rng):
    _, word = uncorrectable_word(rng)
    pattern = [0, 0, 1, 0, 1, 1, 0, 0, 0, 1, 1, 1]
    lines = with_reset([send(word, event_ready=0)] + [{"event_ready": 0}] * 5)
    lines += [{"event_ready": ready} for ready in pattern]
    seen = run(lines)
    offered = seen[8:]
    taken = [out.event_data for out, line in zip(offered, lines[8:]) if out.event_valid and line["event_ready"]]
    syndromes = rs_code.decode(rs_code.int_to_symbols(word)).syndromes
    assert taken == record_transfers(0, syndromes)
    for t in range(1, len(offered)):
        if offered[t - 1].event_valid and not lines[8 + t - 1]["event_ready"]:
            assert offered[t].event_data == offered[t - 1].event_data
    assert seen[-1].event_valid == 0


# EVENT QUEUE


def test_queue_full_rule(rng):
    singles = [send(codeword(rng, [(1, 1)])[1], event_ready=0) for _ in range(QUEUE_DEPTH + 3)]
    lines = with_reset(singles)
    tile = TileModel()
    seen = run(lines + [{"event_ready": 0}] * 8, tile)
    assert len(tile.queue) == QUEUE_DEPTH
    dropped_cycles = [t for t, out in enumerate(seen) if out.event_dropped]
    assert dropped_cycles == [2 + QUEUE_DEPTH + 6, 2 + QUEUE_DEPTH + 7, 2 + QUEUE_DEPTH + 8]
    assert all(seen[t - 1].out_corrected and seen[t - 1].out_valid for t in dropped_cycles)


def test_transfer_at_the_write_edge_makes_no_room(rng):
    tile = TileModel()
    singles = [send(codeword(rng, [(1, 1)])[1], event_ready=0) for _ in range(QUEUE_DEPTH)]
    run(with_reset(singles + [{"event_ready": 0}] * 5), tile)
    assert len(tile.queue) == QUEUE_DEPTH

    # the codeword reaches the outputs in cycle 5 and the head leaves at that edge
    lines = [send(codeword(rng, [(2, 2)])[1], event_ready=0)] + [{"event_ready": 0}] * 4
    lines += [{"event_ready": 1}, {"event_ready": 0}, {"event_ready": 0}]
    seen = run(lines, tile)
    assert seen[5].out_valid and seen[5].out_corrected
    assert seen[6].event_dropped == 1
    assert len(tile.queue) == QUEUE_DEPTH - 1


def test_drop_is_one_cycle_pulse(rng):
    tile = TileModel()
    lines = [send(codeword(rng, [(1, 1)])[1], event_ready=0) for _ in range(QUEUE_DEPTH + 1)]
    lines += [{"event_ready": 0}] * 3 + [send(codeword(rng, [(5, 5)])[1], event_ready=0)] + [{"event_ready": 0}] * 8
    seen = run(with_reset(lines), tile)
    dropped_cycles = [t for t, out in enumerate(seen) if out.event_dropped]
    assert dropped_cycles == [2 + QUEUE_DEPTH + 6, 2 + QUEUE_DEPTH + 4 + 6]
