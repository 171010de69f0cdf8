"""Bit-exact reference model of the LYCHEE-DBF beamformer."""

import copy
from dataclasses import dataclass, field

WORDS_PER_PACKET = 135
BEATS_PER_PACKET = 68
SAMPLES_PER_PACKET = 128
HEADER_WORDS = 7
COUNT_WRAP = 67_500_000
LAST_COUNT = COUNT_WRAP - 1
PACKET_CLASS = 0x0002
PACKET_TYPE = 0x1

DISHES = 4
POLARIZATIONS = 2
BEAMS = 2
SETS = 2
SLOTS = 16
TABLE_ROWS = 256
PILOT_ENTRIES = 256
MAX_TAPS = 4

ROUND_PERIOD = 16
ROUND_LENGTH = 19
WEIGHT_DELAY = 8

MASK32 = (1 << 32) - 1
DELAY_BITS = 40
FRACTION_BITS = 24


# integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return sat(value, 16)


# complex helpers, a sample is a tuple (I, Q)

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat16(a):
    return (sat16(a[0]), sat16(a[1]))


def pack_iq(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def unpack_iq(word):
    return (signed(word >> 16, 16), signed(word, 16))


# delay and table formats

def delay_value(integer, fraction=0):
    return ((integer & 0xFFFF) << FRACTION_BITS) | (fraction & ((1 << FRACTION_BITS) - 1))


def delay_now(delay):
    integer = (delay >> FRACTION_BITS) & 0xFFFF
    return (integer << 16) | ((delay >> 8) & 0xFFFF)


def table_row(taps):
    row = 0
    for k, tap in enumerate(taps):
        row |= (tap & 0xFFFF) << (16 * k)
    return row


def row_taps(row, taps=MAX_TAPS):
    return [signed(row >> (16 * k), 16) for k in range(taps)]


# DIFI packets

def sample_index(seconds, count, offset=0):
    return (seconds * COUNT_WRAP + count + offset) & MASK32


def difi_packet(stream_id, seconds, count, samples, packet_count=0, oui=0,
                packet_class=PACKET_CLASS, tsi=1, tsf=1, size=WORDS_PER_PACKET):
    header = (PACKET_TYPE << 28) | (1 << 27) | ((tsi & 3) << 22) | ((tsf & 3) << 20)
    header |= ((packet_count & 0xF) << 16) | (size & 0xFFFF)
    words = [
        header,
        stream_id & MASK32,
        oui & 0xFFFFFF,
        packet_class & 0xFFFF,
        seconds & MASK32,
        0,
        count & MASK32,
    ]
    words.extend(pack_iq(sample) for sample in samples)
    return words


def packet_beats(words):
    beats = []
    for first in range(0, len(words), 2):
        low = words[first]
        if first + 1 < len(words):
            tdata = (words[first + 1] << 32) | low
            tkeep = 0xFF
        else:
            tdata = low
            tkeep = 0x0F
        tlast = first + 2 >= len(words)
        beats.append((tdata, tkeep, tlast))
    return beats


def beats_packet(beats):
    words = []
    for tdata, tkeep, _ in beats:
        if tkeep & 0x0F:
            words.append(tdata & MASK32)
        if tkeep & 0xF0:
            words.append((tdata >> 32) & MASK32)
    return words


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    if current:
        packets.append(current)
    return packets


def check_packet(words):
    if len(words) != WORDS_PER_PACKET:
        return False, "length"
    header = words[0]
    if header >> 28 != PACKET_TYPE:
        return False, "type"
    if not (header >> 27) & 1:
        return False, "class present"
    if (header >> 20) & 3 != 1:
        return False, "tsf"
    if header & 0xFFFF != WORDS_PER_PACKET:
        return False, "size"
    if words[3] & 0xFFFF != PACKET_CLASS:
        return False, "packet class"
    if words[5] != 0:
        return False, "fraction upper"
    if words[6] >= COUNT_WRAP:
        return False, "count"
    return True, "ok"


def check_beats(beats):
    last = BEATS_PER_PACKET - 1
    for number, (_, tkeep, tlast) in enumerate(beats):
        if tlast and number != last:
            return False, "tlast"
        if number < last and tkeep != 0xFF:
            return False, "tkeep"
        if number == last and tkeep != 0x0F:
            return False, "tkeep"
    if len(beats) != BEATS_PER_PACKET or not beats[last][2]:
        return False, "tlast"
    return check_packet(beats_packet(beats))


@dataclass
class DifiPacket:
    stream_id: int
    polarization: int
    packet_count: int
    oui: int
    seconds: int
    count: int
    index: int
    samples: list


def parse_packet(words):
    seconds = words[4]
    count = words[6]
    return DifiPacket(
        stream_id=words[1],
        polarization=words[1] & 1,
        packet_count=(words[0] >> 16) & 0xF,
        oui=words[2] & 0xFFFFFF,
        seconds=seconds,
        count=count,
        index=sample_index(seconds, count),
        samples=[unpack_iq(word) for word in words[HEADER_WORDS:]],
    )


def stream_samples(dish, packets, streams=None):
    """Add the samples of every accepted packet (word lists) to a stream mapping."""
    if streams is None:
        streams = {}
    for words in packets:
        if not check_packet(words)[0]:
            continue
        packet = parse_packet(words)
        for offset, sample in enumerate(packet.samples):
            streams[(dish, packet.polarization, (packet.index + offset) & MASK32)] = sample
    return streams


# timebase

class Timebase:
    """Seconds, count and T. A count of LAST_COUNT or more ends the second at the next
    sample time, so after a load of a count past the second T no longer equals
    seconds x COUNT_WRAP + count."""

    def __init__(self, seconds=0, count=0):
        self.load(seconds, count)

    def load(self, seconds, count):
        if not 0 <= count <= MASK32:
            raise ValueError("count outside 32 bits")
        self.seconds = seconds & MASK32
        self.count = count
        self.time = sample_index(self.seconds, count)

        # A load past the second, which no earlier sample time can be told from
        self.origin = (self.time, self.seconds, count) if count >= COUNT_WRAP else None

    @property
    def T(self):
        return self.time

    def step(self):
        self.advance(1)

    def advance(self, steps):
        if self.origin is not None:
            behind = signed(self.time + steps - self.origin[0], 32)
            if behind < 0:
                raise ValueError("sample time before a load past the second")
            if behind == 0:
                self.time, self.seconds, self.count = self.origin
                return
        if steps > 0 and self.count >= LAST_COUNT:
            self.seconds = (self.seconds + 1) & MASK32
            self.count = 0
            self.time = (self.time + 1) & MASK32
            steps -= 1
        total = self.count + steps
        self.seconds = (self.seconds + total // COUNT_WRAP) & MASK32
        self.count = total % COUNT_WRAP
        self.time = (self.time + steps) & MASK32

    def at(self, time):
        other = copy.copy(self)
        other.advance(signed(time - self.time, 32))
        return other


# beamformer

@dataclass
class WeightUpdate:
    round_time: int
    slot: int
    weight_set: int
    dish: int
    polarization: int
    old: tuple
    new: tuple
    effect_time: int
    effect_step: int


@dataclass
class SampleResult:
    time: int
    step: int
    map: int
    window: bool
    round: bool
    positions: list
    taps: list
    partials: list
    sums: list
    beams: list
    pilots: list
    errors: list
    updates: list = field(default_factory=list)


@dataclass
class OutputPacket:
    beam: int
    number: int
    time: int
    packet_count: int
    words: list


def zero_weights():
    return [[[(0, 0) for _ in range(POLARIZATIONS)] for _ in range(DISHES)] for _ in range(SETS)]


class Block:
    def __init__(self, taps=3):
        if not 1 <= taps <= MAX_TAPS:
            raise ValueError("taps out of range")
        self.taps = taps
        self.table = [[0] * TABLE_ROWS for _ in range(DISHES)]
        self.delay = [0] * DISHES
        self.rate = [0] * DISHES
        self.weights = zero_weights()
        self.pilots = [[(0, 0)] * PILOT_ENTRIES for _ in range(SETS)]
        self.mu = 0
        self.pilot_enable = False
        self.present = (1 << DISHES) - 1
        self.unmasked = (1 << DISHES) - 1
        self.beam_ids = [0, 1]
        self.oui = 0
        self.map = 0

        self.step = 0
        self.history = [[None] * POLARIZATIONS for _ in range(DISHES)]
        self.position = [None] * DISHES
        self.pending = []
        self.busy_until = 0
        self.last_round_step = None

        self.set_pilot_schedule(0, 0, 0)
        self.cancel_swap()

    # configuration

    def set_delay(self, dish, delay, rate=0):
        if not -(1 << FRACTION_BITS) < rate < (1 << FRACTION_BITS):
            raise ValueError("rate must stay below one sample per sample time")
        self.delay[dish] = delay & ((1 << DELAY_BITS) - 1)
        self.rate[dish] = rate

    def set_pilot_schedule(self, start, length, period):
        self.pilot_start = start & MASK32
        self.pilot_length = length & MASK32
        self.pilot_period = period & MASK32
        self.window_next = self.pilot_start
        self.window_armed = True
        self.window_remaining = 0
        self.start_written = None

    def write_pilot_start(self, start):
        """PILOT_START written: the next start is taken at the next sample time, after
        that sample time's opening and without touching the open window."""
        self.pilot_start = start & MASK32
        self.start_written = self.pilot_start

    def arm_swap(self, time):
        self.swap_time = time & MASK32
        self.swap_armed = True
        self.swap_due = False

    def cancel_swap(self):
        self.swap_time = 0
        self.swap_armed = False
        self.swap_due = False

    # datapath

    def read(self, streams, dish, polarization, index, time):
        if callable(streams):
            value = streams(dish, polarization, index, time)
        else:
            value = streams.get((dish, polarization, index))
        return (0, 0) if value is None else value

    def track(self, dish, time, streams):
        """Move the FIR history of one dish to the current sample position."""
        position = (time - (self.delay[dish] >> FRACTION_BITS)) & MASK32
        previous = self.position[dish]
        for polarization in range(POLARIZATIONS):
            history = self.history[dish][polarization]
            if history is None:
                history = [self.read(streams, dish, polarization, (position - k) & MASK32, time)
                           for k in range(self.taps)]
            else:
                advance = (position - previous) & MASK32
                if advance == 2:
                    history = [self.read(streams, dish, polarization, position, time),
                               self.read(streams, dish, polarization, (position - 1) & MASK32, time)
                               ] + history
                elif advance != 0:
                    history = [self.read(streams, dish, polarization, position, time)] + history
                history = history[:self.taps]
            self.history[dish][polarization] = history
        self.position[dish] = position
        return position

    def fir(self, dish, polarization):
        phase = (self.delay[dish] >> 16) & 0xFF
        coefficients = row_taps(self.table[dish][phase], self.taps)
        history = self.history[dish][polarization]
        total_i = sum(h * x[0] for h, x in zip(coefficients, history))
        total_q = sum(h * x[1] for h, x in zip(coefficients, history))
        return csat16(crnd((total_i, total_q), 15))

    def window_step(self, time):
        if self.window_armed and time == self.window_next:
            self.window_remaining = self.pilot_length
            if self.pilot_period == 0:
                self.window_armed = False
            else:
                self.window_next = (self.window_next + self.pilot_period) & MASK32

        # A written start sets only the next opening
        if self.start_written is not None:
            self.window_next = self.start_written
            self.window_armed = True
            self.start_written = None
        active = self.pilot_enable and self.window_remaining > 0
        if self.window_remaining > 0:
            self.window_remaining -= 1
        return active

    def swap_step(self, time, window):
        if self.swap_armed and time == self.swap_time:
            self.swap_armed = False
            self.swap_due = True
        if self.swap_due and not window and self.step >= self.busy_until:
            self.swap_due = False
            self.map ^= 1

    def sample(self, time, streams):
        still_pending = []
        for update in self.pending:
            if update.effect_step <= self.step:
                self.weights[update.weight_set][update.dish][update.polarization] = update.new
            else:
                still_pending.append(update)
        self.pending = still_pending

        window = self.window_step(time)
        self.swap_step(time, window)
        swap_map = self.map

        positions = [None] * DISHES
        taps = [[(0, 0)] * POLARIZATIONS for _ in range(DISHES)]
        for dish in range(DISHES):
            present = (self.present >> dish) & 1
            if present or self.history[dish][0] is None:
                positions[dish] = self.track(dish, time, streams if present else {})
            for polarization in range(POLARIZATIONS):
                taps[dish][polarization] = self.fir(dish, polarization)
            self.delay[dish] = (self.delay[dish] + self.rate[dish]) & ((1 << DELAY_BITS) - 1)

        partials = [[(0, 0)] * BEAMS for _ in range(DISHES)]
        sums = [(0, 0)] * BEAMS
        for dish in range(DISHES):
            for beam in range(BEAMS):
                weight_set = beam ^ swap_map
                total = (0, 0)
                for polarization in range(POLARIZATIONS):
                    total = cadd(total, cmul(taps[dish][polarization],
                                             self.weights[weight_set][dish][polarization]))
                partials[dish][beam] = crnd(total, 10)
                if (self.unmasked >> dish) & 1:
                    sums[beam] = cadd(sums[beam], partials[dish][beam])

        beams = [csat16(crnd(total, 5)) for total in sums]
        pilots = [(0, 0)] * BEAMS
        if window:
            pilots = [self.pilots[beam ^ swap_map][time % PILOT_ENTRIES] for beam in range(BEAMS)]
        errors = [csub(pilots[beam], beams[beam]) for beam in range(BEAMS)]

        # A round start less than a round period after the last is skipped
        round_start = window and time % ROUND_PERIOD == 0
        if self.last_round_step is not None and self.step - self.last_round_step < ROUND_PERIOD:
            round_start = False
        updates = []
        if round_start:
            self.last_round_step = self.step
            updates = self.lms_round(time, swap_map, taps, errors)
            self.busy_until = self.step + ROUND_LENGTH

        result = SampleResult(time=time, step=self.step, map=swap_map, window=window,
                              round=round_start, positions=positions, taps=taps,
                              partials=partials, sums=sums, beams=beams, pilots=pilots,
                              errors=errors, updates=updates)
        self.step += 1
        return result

    def master(self, weight_set, dish, polarization):
        value = self.weights[weight_set][dish][polarization]
        for update in self.pending:
            if (update.weight_set, update.dish, update.polarization) == (weight_set, dish, polarization):
                value = update.new
        return value

    def lms_round(self, time, swap_map, taps, errors):
        updates = []
        for slot in range(SLOTS):
            weight_set = slot >> 3
            dish = (slot >> 1) & 3
            polarization = slot & 1
            if not (self.present >> dish) & 1:
                continue
            error = errors[weight_set ^ swap_map]
            gradient = cmul(error, conj(taps[dish][polarization]))
            old = self.master(weight_set, dish, polarization)
            new = csat16(cadd(old, crnd(gradient, 15 + self.mu)))
            offset = WEIGHT_DELAY + 4 * weight_set + dish
            update = WeightUpdate(round_time=time, slot=slot, weight_set=weight_set, dish=dish,
                                  polarization=polarization, old=old, new=new,
                                  effect_time=(time + offset) & MASK32,
                                  effect_step=self.step + offset)
            updates.append(update)
        self.pending.extend(updates)
        return updates

    def run(self, first, last, streams):
        count = ((last - first) & MASK32) + 1
        return [self.sample((first + k) & MASK32, streams) for k in range(count)]

    # output packets

    def pack(self, results, timebase, packet_counts=(0, 0), dropped=()):
        dropped = set(dropped)
        counts = list(packet_counts)
        packets = []
        for start, result in enumerate(results):
            if result.time % SAMPLES_PER_PACKET:
                continue
            block = results[start:start + SAMPLES_PER_PACKET]
            if len(block) < SAMPLES_PER_PACKET:
                break
            if any(block[k].time != (result.time + k) & MASK32 for k in range(SAMPLES_PER_PACKET)):
                continue
            number = result.time // SAMPLES_PER_PACKET
            stamp = timebase.at(result.time)
            for beam in range(BEAMS):
                if (beam, number) not in dropped:
                    words = difi_packet(self.beam_ids[beam], stamp.seconds, stamp.count,
                                        [sample.beams[beam] for sample in block],
                                        packet_count=counts[beam], oui=self.oui)
                    packets.append(OutputPacket(beam=beam, number=number, time=result.time,
                                                packet_count=counts[beam], words=words))
                counts[beam] = (counts[beam] + 1) & 0xF
        return packets


# register map

IDENTITY = 0x4C594348
BASE_REVISION = 4
METAL_REVISION = 0
REVISION = (BASE_REVISION << 8) | METAL_REVISION

CONTROL_REGISTERS = {
    0x0000: ("ID", "RO"),
    0x0004: ("CTRL", "RW"),
    0x0008: ("STATUS", "RO"),
    0x000C: ("REVISION", "RO"),
    0x0010: ("TIME_SEC", "RW"),
    0x0014: ("TIME_COUNT", "RW"),
    0x0018: ("TIME_LOAD", "WO"),
    0x001C: ("TIME_SAMPLE", "RO"),
    0x0020: ("PILOT_START", "RW"),
    0x0024: ("PILOT_LENGTH", "RW"),
    0x0028: ("PILOT_PERIOD", "RW"),
    0x0030: ("SWAP_TIME", "RW"),
    0x0034: ("SWAP_CANCEL", "WO"),
    0x0040: ("BEAM0_ID", "RW"),
    0x0044: ("BEAM1_ID", "RW"),
    0x0048: ("CLASS_OUI", "RW"),
    0x0050: ("PACK_SENT0", "RO"),
    0x0054: ("PACK_SENT1", "RO"),
    0x0058: ("PACK_DROP0", "RO"),
    0x005C: ("PACK_DROP1", "RO"),
}

CONSTANT_REGISTERS = {0x0000: IDENTITY, 0x000C: REVISION}

WEIGHT_BASE = 0x0100
PILOT_BASE = 0x0800
DISH_BASE = 0x1000
DISH_WINDOW = 0x1000
DISH_READ_ONLY = 0x80C


def mapped(address):
    address &= 0x7FFF
    if address < WEIGHT_BASE:
        return address in CONTROL_REGISTERS
    if address < WEIGHT_BASE + 4 * SLOTS:
        return True
    if address < PILOT_BASE:
        return False
    return address < DISH_BASE + DISHES * DISH_WINDOW


def transfer(address, write=False, size=2):
    """(response, stored) of a transfer as its address phase decides it. A write that is
    ignored with OKAY is not stored. Refusals that depend on the state (pilot windows,
    resets) are left out."""
    if size != 2 or address % 4 or not mapped(address):
        return ("ERROR", False)
    address &= 0x7FFF
    if address < WEIGHT_BASE:
        access = CONTROL_REGISTERS[address][1]
        return ("OKAY", write and access != "RO")
    if address >= DISH_BASE:
        return ("OKAY", write and address % DISH_WINDOW < DISH_READ_ONLY)
    return ("OKAY", write)


def waits_for_engine(address, write=False):
    """Whether a mapped transfer waits until the LMS engine is idle. Only a pilot write
    does; a pilot read is answered within the AHB-Lite bound also while rounds run."""
    address &= 0x7FFF
    return write and PILOT_BASE <= address < DISH_BASE


def constant_read(address):
    """The value of ID or REVISION, None for any other address."""
    return CONSTANT_REGISTERS.get(address & 0x7FFF)
