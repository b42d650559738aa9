import random
from collections import deque, namedtuple

import pytest

import rs_code
from tile_model import record_transfers
from vbus_model import (
    TILES,
    EventSlice,
    LogWriter,
    UpdateUnit,
    VbusModel,
    WriteStage,
    add_update,
    log_record,
)

RESET_LINES = 8
LOG_DEPTH = 256
LOST_MAX = 65535


@pytest.fixture
def rng():
    return random.Random(33)


def words(rng, errors=None):
    """Eight codewords, with errors given per tile as (position, value) pairs."""
    result = []
    for k in range(TILES):
        symbols = rs_code.encode([rng.getrandbits(8) for _ in range(32)])
        for position, value in (errors or {}).get(k, ()):
            symbols[position] ^= value
        result.append(symbols)
    return result


def uncorrectable(rng):
    while True:
        symbols = rs_code.encode([rng.getrandbits(8) for _ in range(32)])
        for position in rng.sample(range(36), 4):
            symbols[position] ^= rng.randrange(1, 256)
        if rs_code.decode(symbols).uncorrectable:
            return symbols


class Bench:
    def __init__(self):
        self.model = VbusModel()
        self.seen = []
        self.cycles = []
        self.in_reset = []
        self.readies = []
        self.event_readies = []
        self.drops = []
        self.events = []
        self.slices = []

    def line(self, core_rst_n=1, valid=0, data=0):
        outputs = self.tile_outputs()
        self.drops.append([out.event_dropped for out in outputs])
        self.events.append([out.event_data if out.event_valid else None for out in outputs])
        self.slices.append([(item.output, item.second) for item in self.model.slices])
        self.in_reset.append(self.model.in_reset())
        self.cycles.append(self.model.cycle)
        self.seen.append(self.model.step(core_rst_n, valid, data))
        self.readies.append(list(self.model.readies))
        self.event_readies.append(list(self.model.event_readies))

    def reset(self, count=RESET_LINES):
        for _ in range(count):
            self.line(0)

    def beat(self, codewords):
        self.line(1, 1, rs_code.codewords_to_beat(codewords))

    def idle(self, count):
        for _ in range(count):
            self.line()

    def tile_outputs(self):
        return [tile.outputs() for tile in self.model.tiles]


def started():
    bench = Bench()
    bench.reset()
    bench.idle(3)
    return bench


# DATA PATH AND RESET


def test_latency_and_lane_mapping(rng):
    bench = started()
    sent = {}
    for _ in range(40):
        clean = words(rng)
        codewords = [list(w) for w in clean]
        for k in range(TILES):
            if rng.random() < 0.5:
                codewords[k][rng.randrange(36)] ^= rng.randrange(1, 256)
        sent[len(bench.seen)] = clean
        bench.beat(codewords)
    bench.idle(10)
    valid = [n for n, out in enumerate(bench.seen) if out.l2_valid]
    assert valid == [n + 6 for n in sorted(sent)]
    for n, clean in sent.items():
        out = bench.seen[n + 6]
        assert out.l2_uncorrectable == 0
        for k in range(TILES):
            for d in range(32):
                assert (out.l2_data >> (256 * k + 8 * d)) & 0xFF == clean[k][d + 4]


def test_deinterleave_feeds_lane_to_tile_position(rng):
    bench = started()
    for lane in (0, 1, 7, 8, 100, 287):
        codewords = words(rng)
        beat = rs_code.codewords_to_beat(codewords) ^ (0x81 << 8 * lane)
        bench.line(1, 1, beat)
    bench.idle(40)
    final = bench.model.final_state(0)
    for lane in (0, 1, 7, 8, 100, 287):
        word = final[36 * (lane % 8) + lane // 8]
        assert word & 0xFFFF == 1
        assert (word >> 16) & 0x3F == 1
        assert (word >> (16 + 6 * 7)) & 0x3F == 1


def test_core_reset_timing(rng):
    bench = started()
    for _ in range(30):
        bench.beat(words(rng))
    fall = len(bench.seen)
    bench.reset(32)
    rise = len(bench.seen)
    for _ in range(2):
        bench.line(1, 1, rs_code.codewords_to_beat(words(rng)))
    for _ in range(40):
        bench.beat(words(rng))
    bench.idle(10)

    edges = [n for n, flag in enumerate(bench.in_reset) if flag]
    assert edges == list(range(RESET_LINES + 3)) + list(range(fall + 1, rise + 3))
    assert bench.cycles[rise + 3] == 0
    assert bench.cycles[rise + 4] == 1

    valid = [n for n, out in enumerate(bench.seen) if out.l2_valid]
    before = [n for n in valid if n < rise]
    after = [n for n in valid if n > rise]
    # the last beat on l2 is the one taken at E_(fall-5); later beats are lost
    assert before[-1] == fall + 1
    assert after[0] == rise + 3 + 6


def test_core_reset_clears_counts_and_flags(rng):
    bench = started()
    for _ in range(60):
        bench.beat(words(rng, {2: [(5, 0x10)], 6: [(9, 0x01), (10, 0x02)]}))
    bench.idle(30)
    bench.beat([uncorrectable(rng)] + words(rng)[1:])
    bench.idle(30)
    assert bench.model.log.held == 1
    bench.reset(32)
    bench.idle(3)
    for _ in range(5):
        bench.beat(words(rng, {2: [(5, 0x10)]}))
    final = bench.model.final_state(100)
    assert final[36 * 2 + 5] & 0xFFFF == 5
    assert final[36 * 6 + 9] == 0
    assert final[288:312] == [0] * 6 + [5, 0, 0] + [0] * 15
    assert final[312] == 0
    assert len(final) == 313


# UPDATE UNIT RULES


def corrected(position, magnitude, last=True):
    return (1 << 14 if last else 0) | position << 8 | magnitude


def test_read_needed_rule():
    unit = UpdateUnit(0)
    unit.holding = corrected(5, 1)
    assert unit.decide(reserved=True) == 0
    assert unit.decide(reserved=False) == 1 and unit.plan[3] is True

    unit.bypass = (5, 7)
    assert unit.decide(reserved=True) == 1 and unit.plan[3] is False

    unit.write = WriteStage(9, 1, True, None)
    assert unit.decide(reserved=True) == 0
    assert unit.decide(reserved=False) == 1 and unit.plan[3] is True

    unit.write = WriteStage(5, 1, False, None)
    unit.bypass = (9, 3)
    assert unit.decide(reserved=True) == 1 and unit.plan[3] is False


def test_bypass_serves_a_steady_lane(rng):
    bench = started()
    traffic = len(bench.seen)
    magnitudes = []
    for _ in range(600):
        value = rng.randrange(1, 256)
        magnitudes.append(value)
        bench.beat(words(rng, {k: [(17, value)] for k in range(TILES)}))
    bench.idle(20)
    for unit in bench.model.units:
        assert unit.reads_issued == 1
        assert unit.reserved_waits == 0
        assert unit.updates == 600
    assert all(all(ready) for ready in bench.readies[traffic:])
    assert all(all(ready) for ready in bench.event_readies[traffic:])
    final = bench.model.final_state(0)
    for k in range(TILES):
        word = final[36 * k + 17]
        assert word & 0xFFFF == 600
        for bit in range(8):
            flips = sum(1 for value in magnitudes if value >> bit & 1)
            assert (word >> (16 + 6 * bit)) & 0x3F == min(flips, 63)
        assert final[288 + 3 * k: 288 + 3 * k + 3] == [600, 0, 0]


def test_reserved_cycles_stall_reads(rng):
    bench = started()
    for _ in range(400):
        bench.beat(words(rng, {3: [(10, 0x5A), (11, 0x3C)]}))
    unit = bench.model.units[3]
    assert unit.reads_issued == unit.updates + (1 if unit.write else 0)
    window = range(150, 400)
    for n in window:
        assert bench.readies[n][3] == (0 if bench.cycles[n] % 16 == 15 else 1)
        assert all(bench.readies[n][k] for k in range(TILES) if k != 3)


def test_counter_word_saturates():
    word = 0xFFFE | 62 << 16 | 63 << (16 + 6 * 7)
    once = add_update(word, 0x81)
    assert once & 0xFFFF == 0xFFFF
    assert (once >> 16) & 0x3F == 63
    assert (once >> (16 + 6 * 7)) & 0x3F == 63
    twice = add_update(once, 0x83)
    assert twice & 0xFFFF == 0xFFFF
    assert (twice >> 22) & 0x3F == 1
    assert add_update(0, 0xFF) == 1 | sum(1 << (16 + 6 * b) for b in range(8))


# EVENT SLICE

Cycle = namedtuple("Cycle", "ready second_empty output_full from_tile to_unit")


def always(_):
    return True


def drive_slice(cycles, values, offer=always, unit_ready=always):
    """Run a slice between a tile that sends values in order and an update unit."""
    event_slice = EventSlice()
    pending = deque(values)
    valid = False
    trace = []
    for n in range(cycles):
        if not valid and pending and offer(n):
            valid = True
        ready = event_slice.ready()
        from_tile = pending[0] if valid and ready else None
        unit_takes = event_slice.output is not None and unit_ready(n)
        to_unit = event_slice.output if unit_takes else None
        trace.append(Cycle(ready, event_slice.second is None, event_slice.output is not None, from_tile, to_unit))
        event_slice.edge(unit_takes, from_tile)
        if from_tile is not None:
            pending.popleft()
            valid = False
    return trace


def taken(trace, field):
    return [(n, getattr(cycle, field)) for n, cycle in enumerate(trace) if getattr(cycle, field) is not None]


def test_slice_passes_one_transfer_a_cycle():
    values = [n * 0x0101 & 0xFFFF for n in range(200)]
    trace = drive_slice(len(values) + 1, values)
    assert all(cycle.ready for cycle in trace)
    assert taken(trace, "from_tile") == list(enumerate(values))
    assert taken(trace, "to_unit") == [(n + 1, value) for n, value in enumerate(values)]


def test_tile_ready_falls_one_cycle_after_s_fills(rng):
    for stalls, low in (({10}, [11]), ({10, 11, 12}, [11, 12, 13]), ({30, 32}, [31, 33])):
        trace = drive_slice(60, range(1, 100), unit_ready=lambda n: n not in stalls)
        assert [n for n, cycle in enumerate(trace) if not cycle.ready] == low

    # no stall reaches the tile while S is empty
    trace = drive_slice(3000, range(2000), lambda n: rng.random() < 0.8, lambda n: rng.random() < 0.6)
    assert any(not cycle.ready for cycle in trace)
    for n, cycle in enumerate(trace[:-1]):
        assert cycle.ready == cycle.second_empty
        fills = cycle.output_full and cycle.to_unit is None and cycle.from_tile is not None
        if cycle.second_empty:
            assert trace[n + 1].ready == (0 if fills else 1)
        else:
            assert trace[n + 1].ready == (1 if cycle.to_unit is not None else 0)


def test_slice_keeps_order_under_random_stalls(rng):
    values = [rng.getrandbits(16) if n % 7 else 0 for n in range(1500)]
    drain = 4000
    trace = drive_slice(drain + 10, values, lambda n: rng.random() < 0.7, lambda n: n >= drain or rng.random() < 0.5)
    sent = taken(trace, "from_tile")
    received = taken(trace, "to_unit")
    assert [value for _, value in sent] == values
    assert [value for _, value in received] == values
    assert all(later > earlier for (earlier, _), (later, _) in zip(sent, received))
    assert sum(1 for cycle in trace if not cycle.ready) > 100


def test_slice_reset_empties_both_entries():
    event_slice = EventSlice()
    event_slice.edge(False, 0)
    event_slice.edge(False, 7)
    assert event_slice.output == 0 and event_slice.second == 7 and event_slice.ready() == 0
    event_slice.reset()
    assert event_slice.empty() and event_slice.ready() == 1


def test_tile_ready_trails_the_reserved_stall(rng):
    bench = started()
    for _ in range(400):
        bench.beat(words(rng, {3: [(10, 0x5A), (11, 0x3C)]}))
    for n in range(150, 400):
        assert bench.readies[n][3] == (0 if bench.cycles[n] % 16 == 15 else 1)
        assert bench.event_readies[n][3] == (0 if bench.cycles[n] % 16 == 0 else 1)
        assert bench.event_readies[n][3] == (1 if bench.slices[n][3][1] is None else 0)
        assert all(bench.event_readies[n][k] for k in range(TILES) if k != 3)


def test_top_slices_keep_every_transfer_in_order(rng):
    bench = started()
    for _ in range(1500):
        kinds = [rng.random() for _ in range(TILES)]
        codewords = words(rng, {k: [(p, rng.randrange(1, 256)) for p in rng.sample(range(36), 2)]
                                for k in range(TILES) if kinds[k] < 0.5})
        for k in range(TILES):
            if kinds[k] > 0.9:
                codewords[k] = uncorrectable(rng)
        bench.beat(codewords)
    bench.idle(400)
    assert bench.model.idle()

    for k in range(TILES):
        sent = []
        received = []
        for n in range(len(bench.seen)):
            if bench.in_reset[n]:
                continue
            transfer = bench.events[n][k]
            if transfer is not None and bench.event_readies[n][k]:
                sent.append((n, transfer))
            offered = bench.slices[n][k][0]
            if offered is not None and bench.readies[n][k]:
                received.append((n, offered))
        assert [value for _, value in sent] == [value for _, value in received]
        assert all(later > earlier for (earlier, _), (later, _) in zip(sent, received))
        assert sum(1 for n in range(len(bench.seen)) if bench.slices[n][k][1] is not None) > 50


def test_core_reset_empties_the_slices(rng):
    bench = started()
    for _ in range(200):
        bench.beat(words(rng, {3: [(10, 0x5A), (11, 0x3C)]}))
    for _ in range(32):
        if bench.model.slices[3].second is not None:
            break
        bench.beat(words(rng, {3: [(10, 0x5A), (11, 0x3C)]}))
    assert bench.model.slices[3].output is not None and bench.model.slices[3].second is not None

    bench.reset(RESET_LINES)
    assert all(item.empty() for item in bench.model.slices)
    bench.idle(3)
    for _ in range(5):
        bench.beat(words(rng, {2: [(5, 0x10)]}))
    final = bench.model.final_state(100)
    assert final[36 * 2 + 5] & 0xFFFF == 5
    assert [word for index, word in enumerate(final[:288]) if index != 36 * 2 + 5] == [0] * 287


def test_idle_needs_empty_slices():
    model = VbusModel()
    model.final_state(10)
    assert model.idle()
    model.slices[4].output = 0
    assert not model.idle()
    model.slices[4].output = None
    model.slices[4].second = 0
    assert not model.idle()


# RECORDS AND LOG


def test_record_waits_for_grant_and_symbols_go_on():
    unit = UpdateUnit(0)
    unit.assembly = [0x8000, 1, 2, 3]
    unit.holding = 0x8000
    assert unit.decide(reserved=False) == 0
    unit.holding = corrected(4, 1)
    assert unit.decide(reserved=False) == 1
    unit.edge(taken=False, transfer=0, granted=True)
    assert unit.assembly == []
    unit.holding = 0x8000
    assert unit.decide(reserved=True) == 1
    unit.edge(taken=True, transfer=0x8001, granted=False)
    assert unit.assembly == [0x8000]
    assert unit.holding == 0x8001
    assert unit.decide(reserved=True) == 1 and unit.plan == ("record",)


def test_log_record_layout():
    transfers = record_transfers(0x1234567, (0x01, 0x02, 0x03, 0x04))
    assert log_record(5, transfers) == 5 << 61 | 0x1234567 << 32 | 0x04030201


def test_round_robin_order_and_timing(rng):
    bench = started()
    first = len(bench.seen)
    bench.beat([uncorrectable(rng) for _ in range(TILES)])
    bench.beat([uncorrectable(rng) for _ in range(TILES)])
    bench.idle(60)
    grants = bench.model.grants
    assert [tile for _, tile in grants] == list(range(TILES)) * 2
    # transfers leave the tiles at E_(n+7) to E_(n+10) and wait a cycle in O
    assert [line for line, _ in grants[:TILES]] == [first + 13 + k for k in range(TILES)]
    records = bench.model.log.memory[:2 * TILES]
    assert [record >> 61 for record in records] == list(range(TILES)) * 2
    assert all((record >> 32) & 0x1FFFFFFF == index // TILES for index, record in enumerate(records))


def test_round_robin_starts_after_last_grant():
    log = LogWriter()
    assert log.choose([1] * TILES) == 0
    log.write(3, 0)
    assert log.choose([1, 1, 0, 0, 0, 1, 0, 0]) == 5
    log.write(5, 0)
    assert log.choose([1, 1, 0, 0, 0, 1, 0, 0]) == 0
    log.write(7, 0)
    assert log.choose([0, 1, 0, 0, 0, 0, 0, 1]) == 1


def test_log_keeps_first_records_and_counts_lost(rng):
    bench = started()
    for _ in range(6):
        for _ in range(10):
            bench.beat([uncorrectable(rng) for _ in range(TILES)])
        bench.idle(30)
    model = bench.model
    status = model.final_state(300)
    written = sum(model.status[k][1] - model.status[k][2] for k in range(TILES))
    assert len(model.grants) == written
    assert model.log.held == LOG_DEPTH
    assert model.log.lost == written - LOG_DEPTH
    assert model.log.lost > 0
    assert status[312] == model.log.lost << 16 | LOG_DEPTH
    assert [record >> 61 for record in status[313:]] == [tile for _, tile in model.grants[:LOG_DEPTH]]
    assert len(status) == 313 + LOG_DEPTH


def test_lost_count_saturates():
    log = LogWriter()
    for tile in range(LOG_DEPTH + LOST_MAX + 10):
        log.write(tile % TILES, tile)
    assert log.held == LOG_DEPTH
    assert log.lost == LOST_MAX
    assert log.status() == LOST_MAX << 16 | LOG_DEPTH
    assert log.memory[LOG_DEPTH - 1] == LOG_DEPTH - 1


# EVENT RATES


def unaligned_cluster_beat(rng, first_lane, bit):
    codewords = words(rng)
    beat = rs_code.codewords_to_beat(codewords)
    # flip every bond of the cluster, so that every lane in it is wrong
    mask = ((1 << 64) - 1) << (8 * first_lane + bit)
    return beat ^ mask


def test_unaligned_cluster_drop_rate(rng):
    first_lane = 8 * 12 + 5
    bench = started()
    for _ in range(1600):
        bench.line(1, 1, unaligned_cluster_beat(rng, first_lane, 3))
    bench.idle(40)
    tile = first_lane % 8
    drops = [cycle[tile] for cycle in bench.drops]
    first = drops.index(True)
    assert first < 120
    # exactly 17 of every 32 codewords, in every window once the queue is full
    for start in range(first, first + 32 * 40):
        assert sum(drops[start:start + 32]) == 17
    status = bench.model.status
    for k in range(TILES):
        if k != tile:
            assert status[k][2] == 0
    final = bench.model.final_state(200)
    written = status[tile][0] - status[tile][2]
    assert final[36 * tile + 12] & 0xFFFF == written
    assert final[36 * tile + 13] & 0xFFFF == written


def test_two_records_a_cycle_overflow_the_log(rng):
    bench = started()
    for _ in range(200):
        bench.beat([uncorrectable(rng) for _ in range(TILES)])
    bench.idle(200)
    status = bench.model.status
    assert all(status[k][1] == 200 for k in range(TILES))
    assert all(status[k][2] > 0 for k in range(TILES))
    lines = [line for line, _ in bench.model.grants]
    busy = [line for line in lines if lines[0] <= line < lines[0] + 150]
    assert len(busy) == 150
