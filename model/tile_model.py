from collections import deque
from dataclasses import dataclass

import rs_code

QUEUE_DEPTH = 24
PIPELINE_STAGES = 4
BEAT_INDEX_BITS = 29
LAST_TRANSFER = 1 << 14
RECORD_START = 1 << 15


@dataclass(frozen=True)
class TileOutputs:
    out_data: int
    out_valid: int
    out_uncorrectable: int
    out_corrected: int
    event_valid: int
    event_data: int
    event_dropped: int


def corrected_transfers(positions, magnitudes):
    transfers = []
    for i, (position, magnitude) in enumerate(zip(positions, magnitudes)):
        last = LAST_TRANSFER if i == len(positions) - 1 else 0
        transfers.append(last | position << 8 | magnitude)
    return transfers


def record_transfers(beat_index, syndromes):
    s0, s1, s2, s3 = syndromes
    return [
        RECORD_START | (beat_index >> 16) & 0x1FFF,
        beat_index & 0xFFFF,
        s1 << 8 | s0,
        s3 << 8 | s2,
    ]


class TileModel:
    def __init__(self):
        self.out_data = 0  # unknown until the first codeword leaves
        self.reset()

    def reset(self):
        self.stages = [None] * PIPELINE_STAGES
        self.out_valid = 0
        self.out_uncorrectable = 0
        self.out_corrected = 0
        self.out_result = None
        self.event_dropped = 0
        self.queue = deque()
        self.part = 0
        self.beat_index = 0

    def outputs(self):
        event_valid = 1 if self.queue else 0
        event_data = self.queue[0][self.part] if self.queue else 0
        return TileOutputs(
            self.out_data,
            self.out_valid,
            self.out_uncorrectable,
            self.out_corrected,
            event_valid,
            event_data,
            self.event_dropped,
        )

    def event_of(self, result, beat_index):
        if result.uncorrectable:
            return record_transfers(beat_index, result.syndromes)
        if result.corrected:
            return corrected_transfers(result.positions, result.magnitudes)
        return None

    def edge(self, reset_n, cw_valid, cw_data, cfg_correct_en, event_ready):
        if not reset_n:
            # out_data keeps the last codeword that left, also when a lost one
            # was about to reach the output register.
            self.reset()
            return

        # EVENT QUEUE
        occupancy = len(self.queue)
        if self.queue and event_ready:
            self.part += 1
            if self.part == len(self.queue[0]):
                self.queue.popleft()
                self.part = 0

        # A transfer that frees an entry at this edge gives no room to the new event.
        dropped = 0
        if self.out_valid:
            event = self.event_of(self.out_result, self.beat_index)
            if event is not None:
                if occupancy >= QUEUE_DEPTH:
                    dropped = 1
                else:
                    self.queue.append(event)
            self.beat_index = (self.beat_index + 1) % (1 << BEAT_INDEX_BITS)
        self.event_dropped = dropped

        # OUTPUT REGISTER
        leaving = self.stages[-1]
        self.out_valid = 1 if leaving is not None else 0
        if leaving is not None:
            received, result = leaving
            self.out_result = result
            self.out_uncorrectable = int(result.uncorrectable)
            self.out_corrected = int(result.corrected)
            data = result.data if cfg_correct_en else rs_code.data_of(received)
            self.out_data = int.from_bytes(bytes(data), "little")

        # PIPELINE
        self.stages = [None] + self.stages[:-1]
        if cw_valid:
            received = rs_code.int_to_symbols(cw_data)
            self.stages[0] = (received, rs_code.decode(received))
