# Armyworm-BF reference model

from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

CHANNELS = 16
ELEMENTS = 16
ZONES = 32
LAWS = 32

ADDR_ZONE = 0x000
ADDR_LAW = 0x400
ADDR_CTRL = 0x600
ADDR_LAW_SEQ = 0x601
ADDR_ZONE_LEN = 0x602
ADDR_PHASE = 0x603
ADDR_STATUS = 0x604
ADDR_OFFSET = 0x610

TAG_SHOT = 1
TAG_SHOT_END = 2
TAG_REFUSED = 3
TAG_READBACK = 4
TAG_OVERFLOW = 5
TAG_SHOT_SAMPLE = 6

PHASE_RATIO_RESET = 174
PHASE_HALF_ADC_RESET = 205
ZONE_LEN_RESET = 15
OFFSET_RESET = 512

HISTORY = 256
STATUS_STALE = 1 << 26


# Interpolation coefficients

def round_half_away(value):
    magnitude = int(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def lagrange_weight(node, taps, delay):
    weight = Fraction(1)
    for other in range(taps):
        if other != node:
            weight *= (delay - other) / Fraction(node - other)
    return weight


def coefficient_table(taps):
    if not 2 <= taps <= 6:
        raise ValueError(f"TAPS {taps} is outside 2 to 6")
    table = []
    for phase in range(16):
        delay = Fraction(taps, 2) - Fraction(phase, 16)
        table.append([round_half_away(256 * lagrange_weight(t, taps, delay))
                      for t in range(taps)])
    return table


# ADC link

def adc_edges(code):
    """Pin values of one sample, as (frame, odd bit, even bit) for edges 0 to 4."""
    if not 0 <= code <= 1023:
        raise ValueError(f"code {code} out of range")
    edges = []
    for edge in range(5):
        high = 9 - 2 * edge
        edges.append((1 if edge == 0 else 0, (code >> high) & 1, (code >> (high - 1)) & 1))
    return edges


def adc_decode(edges):
    code = 0
    for _, odd, even in edges:
        code = (code << 2) | (odd << 1) | even
    return code


def pack_sample(codes):
    word = 0
    for channel, code in enumerate(codes):
        word |= (int(code) & 0x3FF) << (10 * channel)
    return word


# Host link

def write_packet(address, data):
    words = [0x1000 | (address & 0xFFF)]
    words += [(data >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]
    return words


def read_packet(address):
    return [0x2000 | (address & 0xFFF)]


def packet_nibbles(words):
    nibbles = []
    for word in words:
        nibbles += [(word >> shift) & 0xF for shift in (12, 8, 4, 0)]
    return nibbles


def packet_is_good(words):
    if not words:
        return False
    opcode = words[0] >> 12
    return (opcode == 1 and len(words) == 5) or (opcode == 2 and len(words) == 1)


def nibbles_are_good(nibbles):
    if not nibbles or len(nibbles) % 4:
        return False
    words = [(nibbles[i] << 12) | (nibbles[i + 1] << 8) | (nibbles[i + 2] << 4) | nibbles[i + 3]
             for i in range(0, len(nibbles), 4)]
    return packet_is_good(words)


# Law words and zone rows

@dataclass
class Law:
    tx_delay: list
    tx_width: list
    rx_start: list
    weight: list
    gain: list

    def words(self):
        words = [0] * 16
        for element in range(ELEMENTS):
            field_value = (self.tx_delay[element] & 0x3FF) | ((self.tx_width[element] & 0x3F) << 10)
            words[element // 4] |= field_value << (16 * (element % 4))
        for channel in range(CHANNELS):
            field_value = (self.rx_start[channel] & 0xFFFF) | ((self.weight[channel] & 0xFF) << 16)
            words[4 + channel // 2] |= field_value << (32 * (channel % 2))
        for zone in range(ZONES):
            words[12 + zone // 8] |= (self.gain[zone] & 0xFF) << (8 * (zone % 8))
        return words

    @classmethod
    def from_words(cls, words):
        tx_delay, tx_width, rx_start, weight, gain = [], [], [], [], []
        for element in range(ELEMENTS):
            field_value = (words[element // 4] >> (16 * (element % 4))) & 0xFFFF
            tx_delay.append(field_value & 0x3FF)
            tx_width.append(field_value >> 10)
        for channel in range(CHANNELS):
            field_value = (words[4 + channel // 2] >> (32 * (channel % 2))) & 0xFFFFFFFF
            rx_start.append(field_value & 0xFFFF)
            weight.append((field_value >> 16) & 0xFF)
        for zone in range(ZONES):
            gain.append((words[12 + zone // 8] >> (8 * (zone % 8))) & 0xFF)
        return cls(tx_delay, tx_width, rx_start, weight, gain)

    def tx_setting(self):
        setting = 0
        for element in range(ELEMENTS):
            setting |= ((self.tx_width[element] << 10) | self.tx_delay[element]) << (16 * element)
        return setting


def zone_row(aperture, increment):
    row = 0
    for channel in range(CHANNELS):
        if not -4 <= increment[channel] <= 3:
            raise ValueError(f"increment {increment[channel]} out of range")
        row |= (((1 if aperture[channel] else 0) << 3) | (increment[channel] & 7)) << (4 * channel)
    return row


def zone_fields(row):
    aperture, increment = [], []
    for channel in range(CHANNELS):
        field_value = (row >> (4 * channel)) & 0xF
        aperture.append(field_value >> 3)
        increment.append((field_value & 7) - 8 if field_value & 4 else field_value & 7)
    return aperture, increment


def zone_address(law, zone):
    return ADDR_ZONE + (law << 5) + zone


def law_address(law, word):
    return ADDR_LAW + (law << 4) + word


# Chip configuration as the host sees it

@dataclass
class Registers:
    enable: int = 0
    law_first: int = 0
    law_last: int = 0
    zone_len: int = ZONE_LEN_RESET
    ratio: int = PHASE_RATIO_RESET
    half_adc: int = PHASE_HALF_ADC_RESET
    offset: list = field(default_factory=lambda: [OFFSET_RESET] * CHANNELS)


class ChipMemory:
    """Host view of the law memory, the zone rows and the registers."""

    def __init__(self):
        self.law = {}
        self.zone = {}
        self.reg = Registers()
        self.next_law = 0

    def reset_registers(self):
        self.reg = Registers()
        self.next_law = 0

    def write(self, address, data):
        data &= (1 << 64) - 1
        if address < 0x400:
            self.zone[address] = data
        elif address < 0x600:
            self.law[address - ADDR_LAW] = data
        elif address == ADDR_CTRL:
            self.reg.enable = data & 1
        elif address == ADDR_LAW_SEQ:
            first, last = data & 0x1F, (data >> 8) & 0x1F
            # Restart the sequence only on a change
            if (first, last) != (self.reg.law_first, self.reg.law_last):
                self.next_law = first
            self.reg.law_first = first
            self.reg.law_last = last
        elif address == ADDR_ZONE_LEN:
            self.reg.zone_len = data & 0xFF
        elif address == ADDR_PHASE:
            self.reg.ratio = data & 0xFF
            self.reg.half_adc = (data >> 8) & 0xFF
        elif ADDR_OFFSET <= address < ADDR_OFFSET + CHANNELS:
            self.reg.offset[address - ADDR_OFFSET] = data & 0x3FF

    def read(self, address, status=0):
        if address < 0x400:
            return self.zone[address]
        if address < 0x600:
            return self.law[address - ADDR_LAW]
        if address == ADDR_CTRL:
            return self.reg.enable
        if address == ADDR_LAW_SEQ:
            return self.reg.law_first | (self.reg.law_last << 8)
        if address == ADDR_ZONE_LEN:
            return self.reg.zone_len
        if address == ADDR_PHASE:
            return self.reg.ratio | (self.reg.half_adc << 8)
        if address == ADDR_STATUS:
            return status
        if ADDR_OFFSET <= address < ADDR_OFFSET + CHANNELS:
            return self.reg.offset[address - ADDR_OFFSET]
        return 0

    def shot_played(self):
        self.next_law = next_law(self.next_law, self.reg.law_first, self.reg.law_last)

    def law_of(self, law):
        return Law.from_words([self.law[(law << 4) + word] for word in range(16)])

    def zones_of(self, law):
        return [zone_fields(self.zone[zone_address(law, zone)]) for zone in range(ZONES)]


def status_word(shots, refused, bad_packets, ready, busy, stale=0):
    return ((shots & 0xFF) | ((refused & 0xFF) << 8) | ((bad_packets & 0xFF) << 16)
            | (ready << 24) | (busy << 25) | (stale << 26))


def next_law(current, first, last):
    return first if current == last else (current + 1) % LAWS


# Time origin

def trigger_phase(cycles, late, ratio=PHASE_RATIO_RESET, half_adc=PHASE_HALF_ADC_RESET):
    cycles = min(cycles, 31)
    return (cycles * ratio + late * half_adc + 32) >> 6


# Beamforming

def record_length(zone_len):
    return ZONES * (max(zone_len, 3) + 1)


def saturate16(value):
    return np.clip(value, -32768, 32767)


def oldest_word(taps):
    """Offset below m of the oldest memory word that a read of word m uses."""
    return 3 if taps >= 4 else 0


def read_times(newest, origins, slow=False):
    """Bounds of n, the newest sample at the core, for every read of a shot.

    newest is (origins, record length, channels). The channels are read in
    groups of three, in the order channel 0 to 15 of each output sample. A
    group whose newest sample lies beyond every earlier read waits for it, and
    is read with n from that sample up to two more at the specified ADC rate,
    or exactly that sample when samples come ten or more core cycles apart
    (slow). Any other group is read with n from the newest sample needed so
    far up to two more, or one more when slow.
    """
    wait_spread, other_spread = (0, 1) if slow else (2, 2)
    count, length, channels = newest.shape
    flat = newest.reshape(count, length * channels)
    pad = (-flat.shape[1]) % 3
    if pad:
        flat = np.concatenate([flat, np.repeat(flat[:, -1:], pad, axis=1)], axis=1)
    group = flat.reshape(count, -1, 3).max(axis=2)
    origins = np.asarray(origins, dtype=np.int64)
    seen = (origins - 127) >> 4
    previous_high = origins >> 4
    low = np.empty_like(group)
    high = np.empty_like(group)
    for index in range(group.shape[1]):
        sample = group[:, index]
        waits = sample > previous_high
        seen = np.maximum(seen, sample)
        low[:, index] = seen
        high[:, index] = np.where(waits, sample + wait_spread, seen + other_spread)
        previous_high = high[:, index]
    spread = lambda bound: np.repeat(bound, 3, axis=1)[:, :length * channels].reshape(count, length, channels)
    return spread(low), spread(high)


def shot_reads(law, zones, offsets, zone_len, origins, codes, taps, history=HISTORY, slow=False):
    """Output samples of one shot for each origin O = 16 s + phase, with their stale reads.

    codes is an array (samples, channels) of raw codes, read cyclically.
    Returns a dict of arrays, each (len(origins), record length):
    values, need (the newest sample that output sample j reads, over every
    channel), stale (an aperture channel reads a sample no longer held, at
    any read time the interface allows), unsure (it does at some read times
    only) and undefined (such a channel has a nonzero weight, so the output
    sample is undefined). values take every code from its own sample, which
    the chip gives only where the output sample is defined.
    history None gives delay memories of unlimited depth.
    """
    table = np.array(coefficient_table(taps), dtype=np.int64)
    origins = np.asarray(origins, dtype=np.int64)
    period = codes.shape[0]
    length = record_length(zone_len)
    zone_size = max(zone_len, 3) + 1
    zone_of = np.arange(length) // zone_size
    channel_index = np.arange(CHANNELS)[None, None, :]
    x = codes.astype(np.int64) - np.asarray(offsets, dtype=np.int64)[None, :]
    weight = np.asarray(law.weight, dtype=np.int64)
    aperture = np.array([zones[zone][0] for zone in range(ZONES)], dtype=bool)[zone_of]
    increment = np.array([zones[zone][1] for zone in range(ZONES)], dtype=np.int64)[zone_of]
    gain = np.asarray(law.gain, dtype=np.int64)[zone_of]

    # Read positions of every output sample
    step = 16 + increment
    advance = np.concatenate([np.zeros((1, CHANNELS), dtype=np.int64), np.cumsum(step, axis=0)[:-1]])
    position = (origins[:, None, None] + np.asarray(law.rx_start, dtype=np.int64)[None, None, :]
                + advance[None, :, :])
    newest = position >> 4
    phase = position & 15

    # Interpolate and sum
    accumulator = np.zeros_like(position)
    for tap in range(taps):
        accumulator += table[phase, tap] * x[(newest - tap) % period, channel_index]
    y = (accumulator + 128) >> 8
    w = np.where(aperture[None, :, :], y * weight[None, None, :], 0)
    total = w.sum(axis=2)
    values = saturate16((total * gain[None, :] + 2048) >> 12)

    # Stale reads of aperture channels
    oldest = newest - oldest_word(taps)
    if history is None:
        stale = np.zeros(position.shape, dtype=bool)
        maybe = stale
    else:
        low, high = read_times(newest, origins, slow)
        stale = (oldest <= low - history) & aperture[None, :, :]
        maybe = (oldest <= high - history) & aperture[None, :, :]
    weighted = (weight != 0)[None, None, :]
    return {
        "values": values,
        "need": newest.max(axis=2),
        "stale": stale.any(axis=2),
        "unsure": (maybe & ~stale).any(axis=2),
        "undefined": (maybe & weighted).any(axis=2),
    }


def shot_records(law, zones, offsets, zone_len, origins, codes, taps):
    """Output samples of one shot for each origin, and the newest sample each one reads."""
    reads = shot_reads(law, zones, offsets, zone_len, origins, codes, taps)
    return reads["values"], reads["need"]


# Output stream

def shot_word(law, phase):
    return (TAG_SHOT << 12) | ((law & 0x1F) << 7) | (phase & 0x7F)


def shot_sample_word(sample):
    return (TAG_SHOT_SAMPLE << 12) | (sample & 0xFFF)


def shot_end_word(count):
    return (TAG_SHOT_END << 12) | (count & 0xFFF)


def refused_word(refused):
    return (TAG_REFUSED << 12) | (refused & 0xFF)


def readback_words(address, data):
    return [(TAG_READBACK << 12) | (address & 0xFFF)] + [(data >> s) & 0xFFFF for s in (48, 32, 16, 0)]


def overflow_word(lost):
    return (TAG_OVERFLOW << 12) | min(lost, 4095)
