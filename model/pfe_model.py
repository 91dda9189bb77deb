"""Transaction-level reference model of the point feature encoder.

The model takes the sequence of accepted input transfers and control events
(enable, frame end, disable) and gives the output points, beats and counters.
Nothing in it depends on cycle timing: a pair is gathered from the pixels that
are final once the next pair has closed, and neighbors that the window rules
mark as missing are exactly the pixels that never held a point in the frame.
"""

from dataclasses import dataclass

RINGS = 128
CHANNELS = 64
INPUTS = 24
LANES = 32
WINDOW_COLUMNS = 32
COLUMN_MODULUS = 1 << 16
LATE_DISTANCE = 1 << 15

NEIGHBOR_OFFSETS = (
    (-1, -1), (-1, 0), (-1, 1),
    (0, -1), (0, 1),
    (1, -1), (1, 0), (1, 1),
)


class AmbiguousTiming(Exception):
    """Raised for an input whose outcome would depend on the window tail's timing."""


# arithmetic

def rne_shift(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat8(value):
    return max(-128, min(127, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def offset_feature(neighbor, center, shift):
    return sat8(rne_shift(neighbor - center, shift))


def requantize(acc, bias, scale, shift):
    product = (acc + bias) * scale
    return max(0, sat8(rne_shift(product, shift)))


# weight memory

class WeightMemory:
    def __init__(self, words=None):
        self.words = list(words) if words is not None else [0] * 64

    def copy(self):
        return WeightMemory(self.words)

    def weight(self, word, lane):
        return signed(self.words[word] >> (8 * lane), 8)

    def bias(self, channel):
        return signed(self.words[48 + channel // 8] >> (32 * (channel % 8)), 24)

    def scale(self, channel):
        return (self.words[56 + channel // 16] >> (16 * (channel % 16))) & 0xFFFF


@dataclass
class Config:
    range_shift: int = 0
    intensity_shift: int = 0
    requant_shift: int = 0
    mask: int = 0xF

    def shift_register(self):
        return self.range_shift | (self.intensity_shift << 8) | (self.requant_shift << 16)


# point word

@dataclass
class Point:
    range: int
    intensity: int
    ring: int
    column: int
    tag: int

    @staticmethod
    def decode(word):
        return Point(
            range=word & 0xFFFF,
            intensity=(word >> 16) & 0xFF,
            ring=(word >> 24) & 0x7F,
            column=(word >> 32) & 0xFFFF,
            tag=(word >> 48) & 0x3,
        )


def encode_point(range_, intensity, ring, column, tag=0, reserved=0):
    word = range_ & 0xFFFF
    word |= (intensity & 0xFF) << 16
    word |= (ring & 0x7F) << 24
    word |= (column & 0xFFFF) << 32
    word |= (tag & 0x3) << 48
    if reserved:
        word |= (reserved & 1) << 31
        word |= (reserved & 0x3FFF) << 50
    return word


# output records

@dataclass
class OutputPoint:
    ring: int
    column: int
    range: int
    inputs: list
    features: list

    def beats(self):
        result = []
        for beat in range(4):
            data = 0
            for j in range(16):
                data |= (self.features[16 * beat + j] & 0xFF) << (8 * j)
            if beat == 1:
                column_field = (self.column >> 9) & 0x7F
            else:
                column_field = self.column & 0x1FF
            user = (self.ring & 0x7F) | (column_field << 7) | ((self.range & 0xFFFF) << 16)
            result.append((data, user, 1 if beat == 3 else 0))
        return result


def column_from_beats(user0, user1):
    low = (user0 >> 7) & 0x1FF
    high = (user1 >> 7) & 0x7F
    return (high << 9) | low


# layer

def layer(inputs, weights):
    accumulators = []
    for channel in range(CHANNELS):
        passage, lane = divmod(channel, LANES)
        acc = 0
        for k in range(INPUTS):
            acc += inputs[k] * weights.weight(INPUTS * passage + k, lane)
        accumulators.append(signed(acc, 24))
    return accumulators


@dataclass
class RequantTable:
    biases: list
    scales: list

    @staticmethod
    def load(weights):
        return RequantTable(
            [weights.bias(c) for c in range(CHANNELS)],
            [weights.scale(c) for c in range(CHANNELS)],
        )


# encoder session between two enables

@dataclass
class Counters:
    accepted: int = 0
    masked: int = 0
    late: int = 0
    output: int = 0


class Encoder:
    """Compute domain from one LOAD to the next drain or reset."""

    def __init__(self, weights, config, counters=None):
        self.weights = weights.copy()
        self.config = Config(**vars(config))
        self.table = RequantTable.load(self.weights)
        self.counters = counters if counters is not None else Counters()
        self.points = []
        self.dispositions = []
        self._reset_window()

    def _reset_window(self):
        self.empty = True
        self.tail_low = 0
        self.head = 0
        self.next_gather = 0
        self.pixels = {}
        self.filled_pairs = set()
        self.tail_known = None

    # unwrapped coordinates: columns are counted from the base of the window
    def _unwrap(self, column, tail):
        return tail + ((column - tail) % COLUMN_MODULUS)

    def _closed(self, position):
        pair = position >> 1
        return self.head >= 2 * pair + 3

    def _tail_high(self):
        first_open = (self.head - 1) >> 1
        return max(self.tail_low, 2 * first_open)

    # a point that stays ahead of the window until every held pair is cleared makes the window
    # jump, which puts the tail exactly at the first open pair
    def _settles(self, position):
        reach = self._tail_high()
        if self.filled_pairs:
            reach = max(reach, 2 * max(self.filled_pairs) + 2)
        return position - reach >= WINDOW_COLUMNS

    def _classify(self, column, tail):
        distance = (column - tail % COLUMN_MODULUS) % COLUMN_MODULUS
        if distance >= LATE_DISTANCE:
            return "late", None
        position = tail + distance
        if distance < WINDOW_COLUMNS and self._closed(position):
            return "late", None
        return "bin", position

    def push(self, word, last=False):
        """One accepted transfer; returns 'masked', 'late' or 'binned'."""
        self.counters.accepted += 1
        point = Point.decode(word)
        if point.range == 0 or not (self.config.mask >> point.tag) & 1:
            self.counters.masked += 1
            outcome = "masked"
        else:
            outcome = self._bin(point)
        self.dispositions.append(outcome)
        if last:
            self.flush()
        return outcome

    def _bin(self, point):
        if self.empty:
            self.empty = False
            base = point.column & 0xFFFE
            self.tail_low = base
            self.head = base + (point.column & 1)
            self.next_gather = base >> 1
            self.tail_known = base
        if self.tail_known is not None:
            low = high = self._classify(point.column, self.tail_known)
        else:
            low = self._classify(point.column, self.tail_low)
            high = self._classify(point.column, self._tail_high())
        if low[0] != high[0] or low[1] != high[1]:
            raise AmbiguousTiming(
                f"column {point.column} tail between {self.tail_low} and {self._tail_high()}"
            )
        if low[0] == "late":
            self.counters.late += 1
            return "late"
        position = low[1]
        if position > self.head:
            settled = self._settles(position)
            self.head = position
            self.tail_known = self._tail_high() if settled else None
        self.tail_low = max(self.tail_low, (position - WINDOW_COLUMNS + 2) & ~1)
        if self.tail_known is not None:
            self.tail_low = max(self.tail_low, self.tail_known)
        key = (point.ring, position)
        stored = self.pixels.get(key)
        if stored is None or point.range < stored[0]:
            self.pixels[key] = (point.range, point.intensity)
        self.filled_pairs.add(position >> 1)
        self._progress(flushing=False)
        return "binned"

    def _progress(self, flushing):
        while True:
            pair = self.next_gather
            if flushing:
                remaining = [q for q in self.filled_pairs if q >= pair]
                if not remaining:
                    return
                pair = min(remaining)
            else:
                if self.head < 2 * pair + 5:
                    return
            if pair in self.filled_pairs:
                self._gather(pair)
            self.next_gather = pair + 1

    def flush(self):
        if not self.empty:
            self._progress(flushing=True)
        self._reset_window()

    def _pixel(self, ring, position):
        if ring < 0 or ring >= RINGS:
            return None
        return self.pixels.get((ring, position))

    def _gather(self, pair):
        for ring in range(RINGS):
            for position in (2 * pair, 2 * pair + 1):
                center = self.pixels.get((ring, position))
                if center is None:
                    continue
                inputs = self.neighbor_inputs(ring, position, center)
                self._emit(ring, position % COLUMN_MODULUS, center[0], inputs)

    def neighbor_inputs(self, ring, position, center):
        inputs = []
        for ring_offset, column_offset in NEIGHBOR_OFFSETS:
            neighbor = self._pixel(ring + ring_offset, position + column_offset)
            if neighbor is None:
                inputs += [0, 0, 0]
            else:
                inputs += [
                    offset_feature(neighbor[0], center[0], self.config.range_shift),
                    offset_feature(neighbor[1], center[1], self.config.intensity_shift),
                    1,
                ]
        return inputs

    def _emit(self, ring, column, range_, inputs):
        accumulators = layer(inputs, self.weights)
        features = [
            requantize(accumulators[c], self.table.biases[c], self.table.scales[c],
                       self.config.requant_shift)
            for c in range(CHANNELS)
        ]
        self.points.append(OutputPoint(ring, column, range_, inputs, features))
        self.counters.output += 1

    def beats(self):
        result = []
        for point in self.points:
            result += point.beats()
        return result


# register map

CTRL = 0x000
SHIFT = 0x004
MASK = 0x008
STATUS = 0x00C
ACCEPTED = 0x010
MASKED = 0x014
LATE = 0x018
OUTPUT = 0x01C
ID = 0x020
PART_NUMBER = 0x5046
REVISION = 0x14
ID_VALUE = PART_NUMBER << 16 | REVISION
WEIGHT_BASE = 0x800
SIZE_WORD = 0b010

OKAY = "OKAY"
ERROR = "ERROR"


def weight_address(word, part):
    return WEIGHT_BASE | (word << 5) | (part << 2)


class Registers:
    """Fabric side of the register map, one transfer at a time.

    The engine counts as idle whenever it is disabled, so the drain after a disable is not
    modelled, and the counters are whatever the caller sets.
    """

    def __init__(self, weights=None):
        self.enable = 0
        self.config = Config()
        self.memory = WeightMemory(weights)
        self.staging = 0
        self.counters = Counters()
        self.compute_in_reset = False

    def state(self):
        return (self.enable, self.config.shift_register(), self.config.mask, self.staging,
                tuple(self.memory.words), tuple(vars(self.counters).values()))

    def transfer(self, write, address, data=0, size=SIZE_WORD):
        """One AHB-Lite transfer; returns the response and the read data."""
        if size != SIZE_WORD or address & 3:
            return ERROR, 0
        address &= 0xFFF
        if address & WEIGHT_BASE:
            return self._weight(write, address, data)
        if write:
            return self._write(address, data)
        return self._read(address)

    def _write(self, address, data):
        if address == CTRL:
            self.enable = data & 1
        elif address in (SHIFT, MASK) and self.enable:
            return ERROR, 0
        elif address == SHIFT:
            self.config.range_shift = data & 0xF
            self.config.intensity_shift = (data >> 8) & 0xF
            self.config.requant_shift = (data >> 16) & 0x1F
        elif address == MASK:
            self.config.mask = data & 0xF
        return OKAY, 0

    def _read(self, address):
        counters = {ACCEPTED: "accepted", MASKED: "masked", LATE: "late", OUTPUT: "output"}
        if address in counters:
            if self.compute_in_reset:
                return ERROR, 0
            return OKAY, getattr(self.counters, counters[address]) & 0xFFFFFFFF
        if address == STATUS:
            idle = not self.enable and not self.compute_in_reset
            running = self.enable and not self.compute_in_reset
            return OKAY, int(idle) | int(running) << 1 | int(self.compute_in_reset) << 2
        values = {
            CTRL: self.enable,
            SHIFT: self.config.shift_register(),
            MASK: self.config.mask,
            ID: ID_VALUE,
        }
        return OKAY, values.get(address, 0)

    def _weight(self, write, address, data):
        if self.enable or self.compute_in_reset:
            return ERROR, 0
        word = (address >> 5) & 0x3F
        part = (address >> 2) & 0x7
        if not write:
            return OKAY, (self.memory.words[word] >> (32 * part)) & 0xFFFFFFFF
        self.staging &= ~(0xFFFFFFFF << (32 * part))
        self.staging |= (data & 0xFFFFFFFF) << (32 * part)
        if part == 7:
            self.memory.words[word] = self.staging
        return OKAY, 0
