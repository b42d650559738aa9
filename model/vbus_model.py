from collections import deque
from dataclasses import dataclass

import rs_code
from tile_model import RECORD_START, TileModel

TILES = rs_code.CODEWORDS
POSITIONS = rs_code.SYMBOLS
RESERVED_PERIOD = 16
RECORD_TRANSFERS = 4
LOG_DEPTH = 256
LOST_MAX = 0xFFFF
STATUS_MAX = 0xFFFFFFFF
SYMBOL_COUNT_MAX = 0xFFFF
FLIP_COUNT_MAX = 63
IDLE_CYCLES = 2000

# The pin moves at the falling edge inside its line. The core domain enters
# reset at the second edge after a fall and leaves at the fourth after a rise,
# so E_n is a reset edge when the pin was low in line n-3, n-2 or n-1.
RESET_WINDOW = 3


@dataclass(frozen=True)
class TopOutputs:
    l2_data: int
    l2_uncorrectable: int
    l2_valid: int


def add_update(word, magnitude):
    symbols = min((word & 0xFFFF) + 1, SYMBOL_COUNT_MAX)
    updated = symbols
    for bit in range(8):
        shift = 16 + 6 * bit
        flips = (word >> shift) & 0x3F
        if magnitude >> bit & 1:
            flips = min(flips + 1, FLIP_COUNT_MAX)
        updated |= flips << shift
    return updated


def log_record(tile, transfers):
    first, second, low, high = transfers
    beat_index = (first & 0x1FFF) << 16 | second
    syndromes = (high >> 8) << 24 | (high & 0xFF) << 16 | (low >> 8) << 8 | (low & 0xFF)
    return tile << 61 | beat_index << 32 | syndromes


@dataclass
class WriteStage:
    position: int
    magnitude: int
    read_issued: bool
    read_data: object


class UpdateUnit:
    def __init__(self, tile):
        self.tile = tile
        self.memory = [None] * POSITIONS  # macro contents, unknown at power-up
        self.reads_issued = 0
        self.reserved_waits = 0
        self.updates = 0
        self.reset()

    def reset(self):
        self.holding = None
        self.write = None
        self.bypass = None  # (position, value) of the word last written
        self.written = [False] * POSITIONS
        self.assembly = []
        self.plan = None

    def assembly_full(self):
        return len(self.assembly) == RECORD_TRANSFERS

    def holds_record(self):
        if 0 < len(self.assembly) < RECORD_TRANSFERS:
            return True
        return bool(self.holding & RECORD_START)

    def next_bypass_position(self):
        if self.write is not None:
            return self.write.position
        if self.bypass is not None:
            return self.bypass[0]
        return None

    def decide(self, reserved):
        """Return whether the unit takes an offered transfer, and remember what H does."""
        self.plan = None
        if self.holding is None:
            return 1

        if self.holds_record():
            if self.assembly_full():
                return 0
            self.plan = ("record",)
            return 1

        position = (self.holding >> 8) & 0x3F
        magnitude = self.holding & 0xFF
        read_needed = self.next_bypass_position() != position
        if read_needed and reserved:
            self.reserved_waits += 1
            return 0
        self.plan = ("update", position, magnitude, read_needed)
        return 1

    def edge(self, taken, transfer, granted):
        # READ PORT
        moved_write = None
        if self.plan is not None and self.plan[0] == "update":
            _, position, magnitude, read_needed = self.plan
            read_data = None
            if read_needed:
                if self.write is not None:
                    assert self.write.position != position
                read_data = self.memory[position]
                self.reads_issued += 1
            moved_write = WriteStage(position, magnitude, read_needed, read_data)

        # WRITE STAGE
        if self.write is not None:
            position = self.write.position
            if self.bypass is not None and self.bypass[0] == position:
                old = self.bypass[1]
            elif self.written[position]:
                assert self.write.read_issued
                old = self.write.read_data
            else:
                old = 0
            value = add_update(old, self.write.magnitude)
            self.memory[position] = value
            self.bypass = (position, value)
            self.written[position] = True
            self.updates += 1
        self.write = moved_write

        # ASSEMBLY REGISTER
        if granted:
            self.assembly = []
        if self.plan is not None and self.plan[0] == "record":
            self.assembly.append(self.holding)

        # HOLDING REGISTER
        if taken:
            self.holding = transfer
        elif self.plan is not None:
            self.holding = None
        self.plan = None

    def counter_word(self, position):
        if self.bypass is not None and self.bypass[0] == position:
            return self.bypass[1]
        if self.written[position]:
            return self.memory[position]
        return 0

    def idle(self):
        return self.holding is None and self.write is None and not self.assembly


class EventSlice:
    def __init__(self):
        self.reset()

    def reset(self):
        self.output = None  # O, offered to the update unit
        self.second = None  # S

    def ready(self):
        return 1 if self.second is None else 0

    def edge(self, unit_takes, transfer):
        """Clock in the tile's transfer, or None when none is taken from the tile."""
        if self.output is None or unit_takes:
            self.output = self.second if self.second is not None else transfer
            self.second = None
        elif transfer is not None:
            self.second = transfer

    def empty(self):
        return self.output is None and self.second is None


class LogWriter:
    def __init__(self):
        self.memory = [None] * LOG_DEPTH
        self.reset()

    def reset(self):
        self.held = 0
        self.lost = 0
        self.start = 0

    def choose(self, full):
        for offset in range(TILES):
            tile = (self.start + offset) % TILES
            if full[tile]:
                return tile
        return None

    def write(self, tile, record):
        if self.held < LOG_DEPTH:
            self.memory[self.held] = record
            self.held += 1
        else:
            self.lost = min(self.lost + 1, LOST_MAX)
        self.start = (tile + 1) % TILES

    def status(self):
        return self.lost << 16 | self.held


class VbusModel:
    def __init__(self):
        self.tiles = [TileModel() for _ in range(TILES)]
        self.slices = [EventSlice() for _ in range(TILES)]
        self.units = [UpdateUnit(k) for k in range(TILES)]
        self.log = LogWriter()
        self.pin_history = deque([0] * RESET_WINDOW, maxlen=RESET_WINDOW)
        self.feeder_data = 0
        self.line = 0
        self.readies = [0] * TILES  # update units, taking from O
        self.event_readies = [0] * TILES  # tiles' event_ready
        self.grants = []  # (line, tile) of every grant, for the tests
        self.reset()

    def reset(self):
        self.feeder_valid = 0
        self.cycle = 0
        self.status = [[0, 0, 0] for _ in range(TILES)]
        for event_slice in self.slices:
            event_slice.reset()
        for unit in self.units:
            unit.reset()
        self.log.reset()

    def in_reset(self):
        return 0 in self.pin_history

    def outputs(self):
        tile_outputs = [tile.outputs() for tile in self.tiles]
        data = b"".join(out.out_data.to_bytes(32, "little") for out in tile_outputs)
        flags = 0
        for k, out in enumerate(tile_outputs):
            flags |= out.out_uncorrectable << k
        return TopOutputs(int.from_bytes(data, "little"), flags, tile_outputs[0].out_valid)

    def step(self, core_rst_n, bond_valid, bond_data):
        """Advance one line and return the outputs seen during it."""
        seen = self.outputs()

        if self.in_reset():
            for tile in self.tiles:
                tile.edge(0, 0, 0, 1, 0)
            self.reset()
        else:
            self.core_edge(rs_code.beat_to_codewords(self.feeder_data))
            self.feeder_valid = bond_valid
            self.cycle += 1

        # FEEDER
        self.feeder_data = bond_data
        self.pin_history.append(core_rst_n)
        self.line += 1
        return seen

    def core_edge(self, codewords):
        reserved = self.cycle % RESERVED_PERIOD == RESERVED_PERIOD - 1
        tile_outputs = [tile.outputs() for tile in self.tiles]
        readies = [unit.decide(reserved) for unit in self.units]
        event_readies = [event_slice.ready() for event_slice in self.slices]
        self.readies = readies
        self.event_readies = event_readies
        full = [unit.assembly_full() for unit in self.units]
        granted = self.log.choose(full)

        # STATUS COUNTS
        for k, out in enumerate(tile_outputs):
            counts = self.status[k]
            if out.out_valid and out.out_corrected:
                counts[0] = min(counts[0] + 1, STATUS_MAX)
            if out.out_valid and out.out_uncorrectable:
                counts[1] = min(counts[1] + 1, STATUS_MAX)
            if out.event_dropped:
                counts[2] = min(counts[2] + 1, STATUS_MAX)

        # LOG WRITER
        if granted is not None:
            self.log.write(granted, log_record(granted, self.units[granted].assembly))
            self.grants.append((self.line, granted))

        # UPDATE UNITS, SLICES AND TILES
        for k in range(TILES):
            out = tile_outputs[k]
            event_slice = self.slices[k]
            offered = event_slice.output
            unit_takes = offered is not None and bool(readies[k])
            self.units[k].edge(unit_takes, offered, granted == k)
            transfer = out.event_data if out.event_valid and event_readies[k] else None
            event_slice.edge(unit_takes, transfer)
            cw_data = rs_code.symbols_to_int(codewords[k])
            self.tiles[k].edge(1, self.feeder_valid, cw_data, 1, event_readies[k])

    def idle(self):
        busy = any(tile.queue or tile.out_valid or any(tile.stages) for tile in self.tiles)
        if busy or self.feeder_valid:
            return False
        return all(event_slice.empty() for event_slice in self.slices) and all(unit.idle() for unit in self.units)

    def final_state(self, idle_cycles=IDLE_CYCLES):
        for _ in range(idle_cycles):
            self.step(1, 0, 0)
        if not self.idle():
            raise RuntimeError("event path still busy after the idle cycles")

        words = []
        for unit in self.units:
            words.extend(unit.counter_word(s) for s in range(POSITIONS))
        for counts in self.status:
            words.extend(counts)
        words.append(self.log.status())
        words.extend(self.log.memory[:self.log.held])
        return words
