#!/usr/bin/env python3
# Test case generator for the top-level testbench

import argparse
import math
import os
import sys

import numpy as np

import armyworm_model as model

GENERATOR = "model/gen_cases.py"

OP_END, OP_WRITE, OP_READ, OP_RAW, OP_SYNC, OP_TRIG, OP_WAIT_SHOT, OP_RACE = range(8)
OP_WAIT_NS, OP_TRIAL, OP_CHECK_IDLE, OP_MARK, OP_STORM, OP_BIST, OP_WRITE_AT, OP_RESET = range(8, 16)

TRIG_SHOT, TRIG_REFUSED, TRIG_SILENT = range(3)

RACE_REFUSED, RACE_SHOT, RACE_END, RACE_LAW_WRITE, RACE_ZONE_WRITE, RACE_PAIR, RACE_FLOOD = range(7)

FLAG_ORIGIN = 1
FLAG_CAPACITY = 2
FLAG_POWER_UP = 4
FLAG_POWER = 8
FLAG_STALE = 16
FLAG_STALE_LAST = 32

# ADC clock period from which samples come ten core cycles apart or more
SLOW_ADC_PS = 43000

PARAM_NAMES = [
    "adc_half_ps", "adc_delay_ps", "adc_offset_ps", "adc_start_ps", "adc_polarity",
    "host_offset_ps", "host_delay_ps", "clk_offset_ps", "reset_release_ps", "period",
    "latency_max_ns", "flags", "trial_offset_ps", "trial_first_gap", "ops", "entries",
]

CLK_PS = 8474
TRIG_PERIOD_PS = 40000
ORIGIN_MARGIN = 24
NO_ALT = 0xFFFFFFFF

# Reported origins lie about nine steps before the trigger time, because of the trigger's and
# the samples' crossings into the core clock
ORIGIN_LAG_STEPS = 9
STORM_ZONE_LEN = 39
FLOOD_ZONE_LEN = 255
FLOOD_READS = 1700
FLOOD_FIRST_SAMPLE = 10


# Focal laws and echo data

def focal_law(rng, spread_samples, base_samples, increment_scale, tx_spread, width_base,
              silent_elements=(), weight_floor=40, full_aperture=False):
    centre = 7.5 + rng.uniform(-2.0, 2.0)
    rx_start = []
    for channel in range(model.CHANNELS):
        curve = ((channel - centre) / 8.0) ** 2
        rx_start.append(int(16 * (base_samples + spread_samples * curve) + rng.integers(0, 16)))
    weight = []
    for channel in range(model.CHANNELS):
        taper = 0.5 - 0.5 * math.cos(2 * math.pi * (channel + 0.5) / model.CHANNELS)
        weight.append(int(weight_floor + (200 - weight_floor) * taper + rng.integers(-6, 7)))
    gain = [min(255, int(20 + zone * 7 + rng.integers(0, 4))) for zone in range(model.ZONES)]
    tx_delay, tx_width = [], []
    for element in range(model.ELEMENTS):
        curve = max(0.0, 1.0 - ((element - centre) / 9.0) ** 2)
        tx_delay.append(int(4 + tx_spread * curve + rng.integers(0, 3)))
        tx_width.append(0 if element in silent_elements else int(width_base + rng.integers(0, 6)))
    law = model.Law(tx_delay, tx_width, rx_start, weight, gain)
    zones = []
    for zone in range(model.ZONES):
        aperture = [1 if full_aperture or abs(c - centre) <= 3 + zone * 0.5 else 0
                    for c in range(model.CHANNELS)]
        increment = []
        for channel in range(model.CHANNELS):
            slope = (channel - centre) / 8.0
            value = increment_scale * slope * math.cos(math.pi * zone / 12.0)
            increment.append(int(max(-4, min(3, round(value + rng.uniform(-0.6, 0.6))))))
        zones.append((aperture, increment))
    return law, zones


def echo_data(rng, period, events, dc, noise=2.0, amplitude=260.0):
    samples = np.arange(period)
    data = np.zeros((period, model.CHANNELS))
    for channel in range(model.CHANNELS):
        data[:, channel] = 512 + dc[channel] + rng.normal(0, noise, period)
    for position, strength in events:
        for channel in range(model.CHANNELS):
            delay = position + 9.0 * ((channel - 7.5) / 8.0) ** 2
            for wrap in (-period, 0, period):
                t = samples - delay - wrap
                envelope = np.exp(-0.5 * (t / 2.2) ** 2)
                data[:, channel] += amplitude * strength * envelope * np.sin(2 * math.pi * t / 4.0)
    return np.clip(np.rint(data), 0, 1023).astype(np.int64)


def store_law(run, law_number, law, zones):
    for word, value in enumerate(law.words()):
        run.write(model.law_address(law_number, word), value)
    for zone, (aperture, increment) in enumerate(zones):
        run.write(model.zone_address(law_number, zone), model.zone_row(aperture, increment))


# Run description

class Run:
    def __init__(self, name, taps, seed, period, adc_half_ps=10000):
        self.name = name
        self.taps = taps
        self.rng = np.random.default_rng(seed)
        self.period = period
        self.memory = model.ChipMemory()
        self.ops = []
        self.entries = []
        self.expected = []
        self.exp_sets = {}
        self.params = {
            "adc_half_ps": adc_half_ps, "adc_delay_ps": 2000, "adc_offset_ps": 3217,
            "adc_start_ps": 1400000, "adc_polarity": 0, "host_offset_ps": 11903,
            "host_delay_ps": 6000, "clk_offset_ps": 1370, "reset_release_ps": 600000,
            "period": period, "latency_max_ns": 0, "flags": 0, "trial_offset_ps": 10000,
            "trial_first_gap": 0,
        }
        self.data = None
        self.now = 0.0
        self.host_free = 0.0
        self.shot_end = 0.0
        self.last_trigger = 0.0

    @property
    def current_law(self):
        return self.memory.next_law

    # Program steps
    def op(self, code, a=0, b=0, c=0, d=0):
        self.ops.append((code, a, b, c, d))

    def packet_time(self):
        start = max(self.now, self.host_free)
        self.host_free = start + 21 * 40000 / self.sample_ps()

    def write(self, address, data):
        self.memory.write(address, data)
        self.packet_time()
        self.op(OP_WRITE, address, 0, data & ((1 << 64) - 1))

    def write_at(self, address, data, after_trigger_ns):
        """Write whose last nibble is taken at a time after the last trigger."""
        self.memory.write(address, data)
        self.host_free = max(self.host_free,
                             self.last_trigger + 1000 * after_trigger_ns / self.sample_ps() + 1)
        self.op(OP_WRITE_AT, address, 0, data & ((1 << 64) - 1), int(after_trigger_ns))

    def read(self, address, mask=(1 << 64) - 1, status=False, expect=None):
        value = self.memory.read(address) if expect is None else expect
        self.packet_time()
        self.op(OP_READ, address, 1 if status else 0, value & mask, mask)

    def raw(self, words, nibbles=None):
        nibble_list = model.packet_nibbles(words)
        if nibbles is not None:
            nibble_list = nibble_list[:nibbles]
        value = 0
        for nibble in nibble_list:
            value = (value << 4) | nibble
        self.packet_time()
        self.op(OP_RAW, len(nibble_list), 0 if model.nibbles_are_good(nibble_list) else 1, 0, value)

    def sync(self, ns=0):
        self.now = max(self.now, self.host_free) + 1000 * ns / self.sample_ps() + 1
        self.op(OP_SYNC, 0, ns)

    def wait_ns(self, ns):
        self.now += 1000 * ns / self.sample_ps()
        self.op(OP_WAIT_NS, 0, ns)

    def wait_shot(self, ns=0):
        self.now = max(self.now, self.shot_end) + 1000 * ns / self.sample_ps()
        self.op(OP_WAIT_SHOT, 0, 0, ns)

    def next_sample(self, margin=6):
        return int(math.ceil(max(self.now, self.shot_end))) + margin

    def check_idle(self):
        self.op(OP_CHECK_IDLE)

    def chip_reset(self, ns=200):
        """rst_n pulse once every readback has arrived; a shot in progress ends without its end word."""
        self.op(OP_RESET, 0, ns)
        self.memory.reset_registers()
        self.now = max(self.now, self.host_free) + 1000 * (ns + 500) / self.sample_ps()
        self.host_free = self.now
        self.shot_end = self.now

    def mark(self):
        """Start of the shot schedule: later sample numbers count from here."""
        self.sync(200)
        self.op(OP_MARK)
        self.now = 0.0
        self.host_free = 0.0
        self.shot_end = 0.0
        self.last_trigger = 0.0

    def trig(self, kind, sample, offset_ps=10000, entry=0):
        if sample < self.now + 2:
            raise ValueError(f"{self.name}: trigger at sample {sample} is late (now about {self.now:.0f})")
        self.now = sample + 1
        self.last_trigger = sample + offset_ps / self.sample_ps()
        self.op(OP_TRIG, kind, sample, (entry << 32) | offset_ps)

    def storm(self, sample, count, offset_ps=10000):
        """Refused triggers back to back, 20 ns high and 20 ns low."""
        if sample < self.now + 2:
            raise ValueError(f"{self.name}: trigger storm at sample {sample} is late")
        self.now = sample + 1 + count * TRIG_PERIOD_PS / self.sample_ps()
        self.op(OP_STORM, 0, sample, count, offset_ps)
        return self.now

    # Timing of the bench
    def sample_ps(self):
        return 5 * self.params["adc_half_ps"]

    def first_edge(self):
        half = self.params["adc_half_ps"]
        start = self.params["adc_start_ps"]
        edge = max(1, -(-(start - self.params["adc_offset_ps"]) // half))
        if edge % 2 != self.params["adc_polarity"]:
            edge += 1
        return edge

    def last_edge_ps(self, sample):
        half = self.params["adc_half_ps"]
        return self.params["adc_offset_ps"] + (self.first_edge() + 5 * sample + 4) * half

    # Expected records
    def expectation(self, law, zones, offsets, zone_len, sample, offset_low_ps, offset_high_ps,
                    margin=ORIGIN_MARGIN):
        sample_ps = self.sample_ps()
        low = 16 * sample + (16 * offset_low_ps) // sample_ps - margin
        high = 16 * sample + -(-16 * offset_high_ps // sample_ps) + margin
        count = high - low + 1
        key = (tuple(law.words()), tuple(model.zone_row(a, i) for a, i in zones), tuple(offsets),
               max(zone_len, 3), low % (16 * self.period), count)
        if key not in self.exp_sets:
            origins = np.arange(low, high + 1)
            slow = 2 * self.params["adc_half_ps"] >= SLOW_ADC_PS
            reads = model.shot_reads(law, zones, offsets, zone_len, origins, self.data, self.taps, slow=slow)
            values, need = reads["values"], reads["need"]
            if reads["undefined"].any():
                raise ValueError(f"{self.name}: a weighted aperture channel may read stale, "
                                 f"so {int(reads['undefined'].sum())} output samples are undefined")
            length = values.shape[1]
            base = len(self.expected)
            for index, origin in enumerate(origins):
                for j in range(length):
                    relative = int(need[index, j]) - (int(origin) >> 4) - j + 2048
                    if not 0 <= relative < 4096:
                        raise ValueError(f"{self.name}: read position out of the stored range")
                    flags = (int(reads["stale"][index, j]) << 28) | (int(reads["unsure"][index, j]) << 29)
                    self.expected.append(flags | (relative << 16) | (int(values[index, j]) & 0xFFFF))
            reach = int((need - (origins[:, None] >> 4)).max())
            self.exp_sets[key] = (base, values, reach, reads)
        return self.exp_sets[key][0], low - 16 * sample, count

    def entry(self, sample, law_number=None, offset_low_ps=10000, offset_high_ps=10000,
              law=None, zones=None, offsets=None, zone_len=None, alternative=None,
              alternative_law=None, margin=ORIGIN_MARGIN):
        law_number = self.current_law if law_number is None else law_number
        law = self.memory.law_of(law_number) if law is None else law
        zones = self.memory.zones_of(law_number) if zones is None else zones
        offsets = list(self.memory.reg.offset) if offsets is None else offsets
        zone_len = self.memory.reg.zone_len if zone_len is None else zone_len
        base, relative, count = self.expectation(law, zones, offsets, zone_len, sample,
                                                 offset_low_ps, offset_high_ps, margin)
        alt = NO_ALT
        if alternative is not None:
            alt_law, alt_zones = alternative
            alt, _, _ = self.expectation(alt_law, alt_zones, offsets, zone_len, sample,
                                         offset_low_ps, offset_high_ps, margin)
        index = len(self.entries)
        self.entries.append({
            "tx": law.tx_setting(), "o_rel": relative, "base": base, "alt": alt, "count": count,
            "length": model.record_length(zone_len), "law": law_number,
            "sample": sample % self.period,
            "alt_law": law_number if alternative_law is None else alternative_law,
        })
        return index

    def shot(self, sample, offset_ps=10000, **kwargs):
        index = self.entry(sample, offset_low_ps=offset_ps, offset_high_ps=offset_ps, **kwargs)
        self.trig(TRIG_SHOT, sample, offset_ps, index)
        self.shot_end = sample + max(self.shot_span(index), self.firing_span(index)) + 2
        self.memory.shot_played()
        return index

    def firing_span(self, index):
        """Samples from the trigger to the end of the last fire pulse."""
        setting = self.entries[index]["tx"]
        ends = [((setting >> (16 * e)) & 0x3FF) + ((setting >> (16 * e + 10)) & 0x3F)
                for e in range(model.ELEMENTS) if (setting >> (16 * e + 10)) & 0x3F]
        return int(math.ceil((max(ends, default=0) + 8) * CLK_PS / self.sample_ps()))

    def record_values(self, base):
        return next(v for b, v, _, _ in self.exp_sets.values() if b == base)

    def record_reads(self, base):
        return next(r for b, _, _, r in self.exp_sets.values() if b == base)

    def shot_span(self, index):
        """Samples from the trigger sample to the newest sample that the record reads."""
        entry = self.entries[index]
        reach = next(r for b, _, r, _ in self.exp_sets.values() if b == entry["base"])
        return reach + (entry["o_rel"] + entry["count"]) // 16 + 1

    # Files
    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.op(OP_END)
        self.params["ops"] = len(self.ops)
        self.params["entries"] = len(self.entries)
        header = f"// Generated by {GENERATOR}, run {self.name}, TAPS {self.taps}; do not edit\n"

        def save(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                handle.write("\n".join(lines))
                handle.write("\n")

        save("params.hex", [f"{self.params[name] & 0xFFFFFFFF:08x}" for name in PARAM_NAMES])
        save("adc.hex", [f"{model.pack_sample(row):040x}" for row in self.data])
        op_lines = []
        for code, a, b, c, d in self.ops:
            word = (code << 204) | ((a & 0xFFF) << 192) | ((b & 0xFFFFFFFF) << 160) \
                | ((c & ((1 << 64) - 1)) << 96) | (d & ((1 << 96) - 1))
            op_lines.append(f"{word:052x}")
        save("ops.hex", op_lines)
        entry_lines = []
        for entry in self.entries:
            word = entry["tx"] | ((entry["o_rel"] & 0xFFFFFFFF) << 256) \
                | (entry["base"] << 288) | (entry["alt"] << 320) | (entry["count"] << 352) \
                | (entry["length"] << 368) | (entry["law"] << 384) | (entry["sample"] << 392) \
                | (entry["alt_law"] << 416)
            entry_lines.append(f"{word:0106x}")
        save("shots.hex", entry_lines or ["0" * 106])
        save("exp.hex", [f"{value:07x}" for value in self.expected] or ["0000000"])


# Common steps

def setup_registers(run, zone_len=3, first=0, last=0, offsets=None):
    # Set unlisted bits too: they must be ignored and read back as 0
    fill = 0xA5A5_0000_0000_0000
    run.write(model.ADDR_ZONE_LEN, fill | 0xC00 | zone_len)
    run.write(model.ADDR_LAW_SEQ, fill | 0xE0E0 | first | (last << 8))
    if offsets is not None:
        for channel, value in enumerate(offsets):
            run.write(model.ADDR_OFFSET + channel, fill | 0xFC00 | value)
    run.write(model.ADDR_CTRL, fill | 0xFE | 1)


def near_512(rng):
    return [int(512 + v) for v in rng.integers(-9, 10, model.CHANNELS)]


def add_law(run, number, **shape):
    law, zones = focal_law(run.rng, **shape)
    store_law(run, number, law, zones)
    return law, zones


def standard_shape(**changes):
    shape = dict(spread_samples=24, base_samples=6, increment_scale=3.5, tx_spread=60,
                 width_base=6, silent_elements=())
    shape.update(changes)
    return shape


def events_for(run, count, strength=(0.5, 1.2)):
    return [(run.rng.uniform(0, run.period), run.rng.uniform(*strength)) for _ in range(count)]


# Runs

def build_workload(taps):
    # Shots run back to back on every channel, so the run also gives the power activity
    run = Run("workload", taps, seed=11, period=1536)
    run.params.update(adc_delay_ps=1300, host_delay_ps=4000, latency_max_ns=2000, flags=FLAG_POWER)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 60), dc)
    offsets = [512 + int(v) for v in dc]
    for number in range(4):
        add_law(run, number, **standard_shape(silent_elements=(number * 3 + 1,), full_aperture=True))
    setup_registers(run, zone_len=7, first=0, last=3, offsets=offsets)
    run.sync(400)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0))
    run.mark()
    spare_law = 8
    for shot_number in range(9):
        playing = run.current_law
        run.shot(run.next_sample(4))
        run.wait_ns(600)
        run.read(model.law_address(playing, 5))
        run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 0, 1))
        later = (playing + 2) % 4
        new_law, new_zones = focal_law(run.rng, **standard_shape(silent_elements=(later * 3 + 1,),
                                                                 full_aperture=True))
        for word in (4, 7, 12):
            run.write(model.law_address(later, word), new_law.words()[word])
        for zone in (0, 9, 31):
            run.write(model.zone_address(later, zone), model.zone_row(*new_zones[zone]))
        run.write(model.zone_address(spare_law, shot_number),
                  int(run.rng.integers(0, 1 << 63)) | (1 << 63))
        run.read(model.zone_address(spare_law, shot_number))
        run.sync()
        run.wait_shot(100)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0))
    run.sync(1500)
    run.check_idle()
    return run


def build_capacity(taps):
    run = Run("capacity", taps, seed=23, period=1600, adc_half_ps=8500)
    run.params.update(adc_delay_ps=2700, host_delay_ps=12500, flags=FLAG_CAPACITY,
                      adc_offset_ps=5533)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 50), dc)
    law, zones = focal_law(run.rng, **standard_shape(spread_samples=10, base_samples=2))
    zones = [(aperture, [0 if (zone + c) % 3 else -1 for c in range(model.CHANNELS)])
             for zone, (aperture, _) in enumerate(zones)]
    zones[0] = ([1] * model.CHANNELS, zones[0][1])
    store_law(run, 0, law, zones)
    setup_registers(run, zone_len=31, offsets=[512 + int(v) for v in dc])
    run.mark()
    index = run.shot(60)
    run.wait_shot(500)
    run.check_idle()
    assert run.entries[index]["length"] >= 1000
    return run


def build_trigger(taps):
    run = Run("trigger", taps, seed=37, period=160)
    run.params.update(adc_delay_ps=2200, host_delay_ps=9000, flags=FLAG_ORIGIN,
                      adc_polarity=1, clk_offset_ps=2911)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 8), dc)
    law, zones = focal_law(run.rng, **standard_shape(spread_samples=6, base_samples=1,
                                                     increment_scale=1.2, tx_spread=40))
    store_law(run, 0, law, zones)
    setup_registers(run, zone_len=3, offsets=[512 + int(v) for v in dc])
    run.mark()
    shots = 32
    window_ps = 2 * run.sample_ps()
    first = 40
    low = run.entry(first, offset_low_ps=0, offset_high_ps=window_ps)
    phases = []
    for number in range(shots):
        sample = first + number * run.period
        offset_ps = int((number + 0.37) * window_ps / shots)
        edge_ps = run.last_edge_ps(sample) + offset_ps
        phases.append((edge_ps - run.params["clk_offset_ps"]) % CLK_PS)
        run.trig(TRIG_SHOT, sample, offset_ps, low)
        run.wait_shot(100)
    phases.sort()
    gaps = [b - a for a, b in zip(phases, phases[1:])] + [phases[0] + CLK_PS - phases[-1]]
    if max(gaps) > 1000:
        raise ValueError(f"trigger sweep leaves a {max(gaps)} ps gap in the core period")
    span = run.shot_span(low) + 8
    if span > run.period:
        raise ValueError(f"trigger run shots overlap ({span} samples)")
    run.check_idle()
    return run


def build_config(taps):
    run = Run("config", taps, seed=41, period=240)
    run.params.update(adc_delay_ps=1600, host_delay_ps=13000, latency_max_ns=2000,
                      adc_offset_ps=4411, trial_first_gap=5)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 14), dc)
    offsets = near_512(run.rng)
    shape = standard_shape(spread_samples=14, base_samples=3, increment_scale=2.5, tx_spread=50)
    for number in (0, 1, 30, 31):
        add_law(run, number, **shape)
    setup_registers(run, zone_len=3, first=30, last=1, offsets=offsets)
    run.write(model.ADDR_PHASE, 0xFFFF_FFFF_FFFF_0000 | (model.PHASE_HALF_ADC_RESET << 8)
              | model.PHASE_RATIO_RESET)

    # Read back every kind of word
    run.sync(200)
    for address in (model.ADDR_CTRL, model.ADDR_LAW_SEQ, model.ADDR_ZONE_LEN, model.ADDR_PHASE):
        run.read(address)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0))
    for channel in range(model.CHANNELS):
        run.read(model.ADDR_OFFSET + channel)
    for address in (model.zone_address(0, 0), model.zone_address(30, 17), model.zone_address(31, 31),
                    model.law_address(1, 0), model.law_address(30, 6), model.law_address(31, 15)):
        run.read(address)

    # Write where writes are ignored: unlisted addresses and the read-only STATUS
    run.write(0x620, 0x1234)
    run.write(0x7FF, 0x5678)
    run.write(0x605, (1 << 64) - 1)
    run.write(model.ADDR_STATUS, (1 << 64) - 1)
    for address in (0x605, 0x60F, 0x620, 0x7FF, 0xFFF):
        run.read(address, expect=0)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0))
    run.sync(300)

    # Play the wrapping sequence 30, 31, 0, 1, 30
    # A LAW_SEQ write of the same fields, with other unlisted bits, must not restart it.
    run.mark()
    for number in range(5):
        run.shot(run.next_sample())
        if number == 0:
            run.wait_ns(300)
            run.write(model.ADDR_LAW_SEQ, 0x5A5A_0000_0000_A0A0 | 30 | (1 << 8))
            run.sync()
        run.wait_shot(200)

    # Bad packets, the last three ending inside a word
    bad_write = model.write_packet(model.zone_address(0, 5), 0x1111_2222_3333_4444)
    run.raw(bad_write[:4])
    run.raw(bad_write + [0x5555])
    run.raw(model.read_packet(model.ADDR_CTRL) + [0x0000])
    run.raw([0x3000 | model.ADDR_CTRL])
    run.raw([0x0000 | model.zone_address(0, 5)] + bad_write[1:])
    run.raw([0xF000 | model.ADDR_LAW_SEQ, 0x0101])
    run.raw(bad_write, nibbles=19)
    run.raw(model.read_packet(model.ADDR_CTRL), nibbles=3)
    run.raw(model.read_packet(model.ADDR_LAW_SEQ) + [0x0000], nibbles=6)
    run.write(model.zone_address(0, 6), 0x0FED_CBA9_8765_4321)
    run.read(model.zone_address(0, 5))
    run.read(model.zone_address(0, 6))
    run.read(model.ADDR_CTRL)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 9, 1, 0))
    run.sync(300)

    # Reload trials on the held law: the trigger is fixed and the write moves
    run.write(model.ADDR_LAW_SEQ, 1 | (1 << 8))
    run.sync(300)
    held = run.current_law
    assert held == 1
    word = 4
    version_a = run.memory.law[(held << 4) + word]
    law_a = run.memory.law_of(held)
    zones = run.memory.zones_of(held)
    words_b = law_a.words()
    words_b[word] = (words_b[word] & ~0xFFFFFFFF) | (law_a.rx_start[0] + 40) | (20 << 16)
    law_b = model.Law.from_words(words_b)
    version_b = words_b[word]
    trial_sample = run.next_sample()
    trial_entry = None
    for slot in range(9):
        index = run.entry(trial_sample + slot * run.period, held, law=law_a, zones=zones,
                          alternative=(law_b, zones))
        trial_entry = index if trial_entry is None else trial_entry
    differ = (run.record_values(run.entries[trial_entry]["base"])
              != run.record_values(run.entries[trial_entry]["alt"])).sum(axis=1)
    if differ.min() < 10:
        raise ValueError("the two law versions of the reload trials give nearly the same record")
    run.op(OP_TRIAL, model.law_address(held, word), trial_sample, version_a,
           (trial_entry << 64) | version_b)
    run.memory.law[(held << 4) + word] = version_a

    # LAW_SEQ trials: the sequence moves between the held law and a copy that differs in word 4
    twin = 5
    store_law(run, twin, law_b, zones)
    sequence_a = held | (held << 8)
    sequence_b = twin | (twin << 8)
    run.sync(300)
    trial_sample = run.next_sample()
    trial_entry = None
    for slot in range(9):
        index = run.entry(trial_sample + slot * run.period, held, law=law_a, zones=zones,
                          alternative=(law_b, zones), alternative_law=twin)
        trial_entry = index if trial_entry is None else trial_entry
    run.op(OP_TRIAL, model.ADDR_LAW_SEQ, trial_sample, sequence_a, (trial_entry << 64) | sequence_b)

    # Requests during a shot
    run.mark()
    sample = run.next_sample()
    late_row = model.zone_row([1] * 16, [3] * 16)
    early_row = model.zone_row([1] * 16, [-4] * 16)
    played_zones = run.memory.zones_of(held)[:31] + [model.zone_fields(late_row)]
    run.shot(sample, zones=played_zones)
    run.wait_ns(500)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 9, 0, 1))
    run.write(model.zone_address(held, 31), late_row)
    run.write(model.zone_address(held, 0), early_row)
    run.write(model.law_address(held, 12), 0x4040_4040_4040_4040)
    run.write(model.ADDR_ZONE_LEN, 4)
    run.read(model.law_address(held, 12))
    run.trig(TRIG_REFUSED, sample + 50)
    run.sync(100)
    run.write(model.ADDR_CTRL, 0)
    run.sync(100)
    run.trig(TRIG_SILENT, run.next_sample(2))
    run.write(model.ADDR_CTRL, 1)
    run.read(model.ADDR_OFFSET + 3)
    run.sync()
    run.wait_shot(300)

    # Offset change while idle, then the next shot of the same law
    run.write(model.ADDR_OFFSET + 3, 1000)
    run.write(model.ADDR_OFFSET + 9, 3)
    run.sync(300)
    run.shot(run.next_sample())
    run.wait_shot(200)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 9, 1, 0))

    # STATUS.ready does not depend on CTRL.enable
    run.write(model.ADDR_CTRL, 0)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 9, 1, 0))
    run.write(model.ADDR_CTRL, 1)
    run.sync(100)

    # A LAW_SEQ change during a shot makes law first the next one
    run.shot(run.next_sample())
    run.wait_ns(500)
    run.write(model.ADDR_LAW_SEQ, 31)
    run.sync()
    run.wait_shot(200)
    assert run.current_law == 31

    # ZONE_LEN below 3 acts as 3
    run.write(model.ADDR_ZONE_LEN, 1)
    run.read(model.ADDR_ZONE_LEN)
    run.sync(300)
    run.shot(run.next_sample())
    run.wait_shot(200)

    # Firing that outlasts the record keeps STATUS.busy
    held = run.current_law
    words = run.memory.law_of(held).words()
    words[0] = (words[0] & ~0xFFFF) | (63 << 10) | 1023
    run.write(model.law_address(held, 0), words[0])
    run.sync(300)
    index = run.shot(run.next_sample())
    sample_ns = run.sample_ps() / 1000
    record_end_ns = run.shot_span(index) * sample_ns + 400
    fire_end_ns = (1023 + 63 + 5) * CLK_PS / 1000
    if fire_end_ns - record_end_ns < 1000:
        raise ValueError("the long firing does not outlast the record by 1 us")
    # The host packet takes about 400 ns to reach the registers
    run.wait_ns(int((record_end_ns + fire_end_ns) / 2 - 400))
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 9, 0, 1),
             mask=~(1 << 24) & ((1 << 64) - 1))
    run.sync()
    run.wait_shot(300)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 9, 1, 0))

    # Writes that reach the engine while it loads the next law after a long firing
    # The load starts about six cycles after the last pulse ends, and a write takes about
    # 120 ns from its last nibble to the engine.
    load_ns = (1023 + 63 + 6 + 8) * CLK_PS / 1000 - 120
    run.write(model.ADDR_LAW_SEQ, held | (held << 8))
    run.sync(300)
    run.shot(run.next_sample())
    words = run.memory.law_of(held).words()
    words[5] = (words[5] & ~0xFFFF) | ((words[5] + 24) & 0xFFFF)
    run.write_at(model.law_address(held, 5), words[5], load_ns)
    run.wait_shot(300)
    run.shot(run.next_sample())
    run.write_at(model.ADDR_LAW_SEQ, 31 | (31 << 8), load_ns)
    run.wait_shot(300)
    assert run.current_law == 31
    run.shot(run.next_sample())
    run.wait_shot(200)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 9, 1, 0))
    run.sync(1500)
    run.check_idle()
    return run


def build_range(taps):
    run = Run("range", taps, seed=53, period=224)
    run.params.update(adc_delay_ps=2900, host_delay_ps=2500, adc_offset_ps=7001,
                      host_offset_ps=5333)
    period = run.period
    codes = np.zeros((period, model.CHANNELS), dtype=np.int64)
    for channel in range(model.CHANNELS):
        for k in range(period):
            phase = (k + 3 * channel) % 16
            if channel % 4 == 0:
                codes[k, channel] = 1023 if phase < 8 else 0
            elif channel % 4 == 1:
                codes[k, channel] = 0 if (k // 5 + channel) % 3 else 1023
            elif channel % 4 == 2:
                codes[k, channel] = int(run.rng.integers(0, 1024))
            else:
                codes[k, channel] = 1023 if (k * 7 + channel) % 11 < 5 else 1
    run.data = codes
    offsets = [0, 1023, 512, 1, 1022, 0, 1023, 700, 0, 1023, 300, 1023, 511, 0, 1023, 512]
    law, zones = focal_law(run.rng, **standard_shape(spread_samples=12, base_samples=3))
    law.weight = [255, 255, 128, 255, 1, 255, 200, 255, 255, 255, 64, 255, 255, 0, 255, 170]
    law.gain = [255 if zone % 3 else (zone * 9) % 256 for zone in range(model.ZONES)]
    store_law(run, 0, law, zones)
    quiet = model.Law(law.tx_delay, law.tx_width, law.rx_start,
                      [1, 2, 3, 1, 0, 1, 2, 1, 1, 1, 3, 2, 1, 1, 1, 2],
                      [1 + (zone * 5) % 40 for zone in range(model.ZONES)])
    store_law(run, 1, quiet, zones)
    setup_registers(run, zone_len=3, first=0, last=1, offsets=offsets)
    run.sync(300)
    for channel in range(model.CHANNELS):
        run.read(model.ADDR_OFFSET + channel)
    run.mark()
    for shot_number in range(4):
        run.shot(run.next_sample())
        run.wait_shot(200)
    values = np.concatenate([s[1].ravel() for s in run.exp_sets.values()])
    if values.max() != 32767 or values.min() != -32768:
        raise ValueError("range run does not reach both saturation limits")
    run.check_idle()

    # Overflow the output FIFO with refused triggers during a long shot
    # Samples (one per 50 ns) and refused words (one per 40 ns) outrun the link (one per
    # 25.4 ns), so the FIFO fills in about 90 us. Zones from 2 on have gain 0, which keeps
    # the expected samples right however many are lost.
    storm_law = model.Law(law.tx_delay, law.tx_width, law.rx_start, law.weight,
                          law.gain[:2] + [0] * (model.ZONES - 2))
    store_law(run, 2, storm_law, zones)
    run.write(model.ADDR_ZONE_LEN, 95)
    run.write(model.ADDR_LAW_SEQ, 2 | (2 << 8))
    run.sync(300)
    sample = run.next_sample()
    index = run.entry(sample, margin=16)
    run.trig(TRIG_SHOT, sample, 10000, index)
    run.memory.shot_played()
    storm_end = run.storm(sample + 20, 2560)

    # Refuse one more trigger once the FIFO has drained: its count tells how many refused
    # words were lost
    drain_samples = int(35e6 / run.sample_ps())
    run.trig(TRIG_REFUSED, int(storm_end) + drain_samples)
    record_end = sample + run.shot_span(index)
    if record_end < run.now + 100:
        raise ValueError("the overflow shot ends before the FIFO has drained")
    run.shot_end = record_end + 2
    run.wait_shot(300)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0))
    run.sync(300)
    run.check_idle()
    return run


def build_tap(taps):
    run = Run("tap", taps, seed=67, period=192)
    run.params.update(adc_delay_ps=1000, host_delay_ps=14000, adc_offset_ps=2750,
                      host_offset_ps=17010, clk_offset_ps=600)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 10), dc)
    add_law(run, 0, **standard_shape())
    setup_registers(run, zone_len=3, offsets=[512 + int(v) for v in dc])
    run.mark()
    run.shot(30)
    run.wait_shot(300)
    run.check_idle()
    return run


def build_bist(taps):
    run = Run("bist", taps, seed=71, period=96)
    run.params.update(adc_delay_ps=1800, host_delay_ps=8000)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 6), dc)
    run.op(OP_BIST)

    # The memories lost their contents: load a law and beamform one shot
    add_law(run, 0, **standard_shape(spread_samples=8, base_samples=2))
    setup_registers(run, zone_len=3, offsets=[512 + int(v) for v in dc])
    run.mark()
    run.shot(30)
    run.wait_shot(300)
    run.read(model.law_address(0, 9))
    run.read(model.zone_address(0, 31))
    run.sync(300)
    run.check_idle()
    return run


def build_reset(taps):
    run = Run("reset", taps, seed=83, period=200)
    run.params.update(adc_delay_ps=2500, host_delay_ps=11000, flags=FLAG_POWER_UP,
                      adc_offset_ps=9113, host_offset_ps=3061, clk_offset_ps=4102)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 12), dc)
    add_law(run, 0, **standard_shape(spread_samples=10, base_samples=2))
    add_law(run, 1, **standard_shape(spread_samples=10, base_samples=2))
    setup_registers(run, zone_len=3, offsets=[512 + int(v) for v in dc])
    run.mark()
    index = run.shot(30)
    run.wait_shot(300)
    run.check_idle()

    # Entry 1: a shot with the settings that rst_n leaves, used after every reset
    after_reset = run.entry(30, 0, offsets=[model.OFFSET_RESET] * model.CHANNELS, zone_len=3)
    assert after_reset == 1
    assert run.shot_span(index) + 16 < run.period
    return run


def paced_law(run, pacing, lead_samples, apart, silent=()):
    """Law in which channel pacing reads newest; apart gives other channels' distance behind it, in steps.
    Channels in silent get weight 0, so that a stale read of theirs leaves the sum exact."""
    rx_pacing = 16 * lead_samples + int(run.rng.integers(0, 16))
    rx_start = []
    for channel in range(model.CHANNELS):
        if channel == pacing:
            rx_start.append(rx_pacing)
        elif channel in apart:
            rx_start.append(rx_pacing - apart[channel])
        else:
            rx_start.append(rx_pacing - 16 * int(run.rng.integers(2, 6)) - int(run.rng.integers(0, 16)))
    weight = [int(v) for v in run.rng.integers(90, 200, model.CHANNELS)]
    for channel in silent:
        weight[channel] = 0
    gain = [int(v) for v in run.rng.integers(36, 60, model.ZONES)]
    tx_delay = [4 + 3 * element for element in range(model.ELEMENTS)]
    tx_width = [6 + element % 4 for element in range(model.ELEMENTS)]
    return model.Law(tx_delay, tx_width, rx_start, weight, gain)


def paced_zones(stale, first_zone, last_zone, stale_increment=0, other_increment=0):
    """Full aperture and equal increments, except that channel stale is in the aperture only in
    zones first_zone to last_zone, and moves by its own increment in the last of them."""
    zones = []
    for zone in range(model.ZONES):
        aperture = [1] * model.CHANNELS
        increment = [0] * model.CHANNELS
        if not first_zone <= zone <= last_zone:
            aperture[stale] = 0
        if zone == last_zone:
            increment = [other_increment] * model.CHANNELS
            increment[stale] = stale_increment
        zones.append((aperture, increment))
    return zones


def stale_flags(run, index):
    """STATUS.stale after the shot of an entry, for every origin of its window, and whether any is unsure."""
    reads = run.record_reads(run.entries[index]["base"])
    return set(bool(v) for v in reads["stale"].any(axis=1)), bool(reads["unsure"].any())


def boundary_laws(run, taps, first_law):
    """Store the held and the stale law of the boundary, the reader in the group of the pacing channel."""
    held = model.HISTORY - 1 - model.oldest_word(taps)

    # Channel 0 reads the oldest held word, and gains on the pacing channel later on
    law = paced_law(run, 2, held + 8, {0: 16 * held}, silent=(0,))
    store_law(run, first_law, law, paced_zones(0, 0, 0, stale_increment=3, other_increment=-3))

    # Channel 1 reads the first stale word, and falls further behind
    law = paced_law(run, 0, held + 9, {1: 16 * (held + 1)}, silent=(1,))
    zones = paced_zones(1, 0, model.ZONES - 1)
    zones[0][1][1] = -4
    store_law(run, first_law + 1, law, zones)


def boundary_shots(run, pairs, held_open):
    """Alternate held and stale shots over a sweep of trigger phases, reading STATUS after each.
    With held_open the held law may set the flag, and its readbacks leave STATUS.stale to the bench."""
    # Space the shots one data period apart, so that each law keeps one set of records
    first = run.next_sample()
    entries = [run.entry(first + law_number * run.period, law_number, offset_low_ps=0,
                         offset_high_ps=run.sample_ps()) for law_number in (0, 1)]
    flags, unsure = stale_flags(run, entries[0])
    if (unsure and not held_open) or (not unsure and (held_open or flags != {False})):
        raise ValueError(f"{run.name} run: held law gives STATUS.stale {flags}, unsure {unsure}")
    flags, unsure = stale_flags(run, entries[1])
    if (flags, unsure) != ({True}, False):
        raise ValueError(f"{run.name} run: stale law gives STATUS.stale {flags}, unsure {unsure}")

    for number in range(2 * pairs):
        law_number = number % 2
        sample = first + number * run.period
        run.trig(TRIG_SHOT, sample, int((number // 2 + 0.5) * run.sample_ps() / pairs), entries[law_number])
        run.memory.shot_played()
        run.shot_end = sample + run.shot_span(entries[law_number]) + 2
        run.wait_shot(200)
        if held_open and law_number == 0:
            run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0),
                     mask=~model.STATUS_STALE & ((1 << 64) - 1))
        else:
            run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0, law_number))
        run.sync(300)


def end_law(run, law_number, held, behind):
    """Store a law whose channel 1 opens its aperture in the last zone, and falls behind there
    while the pacing channel runs ahead."""
    store_law(run, law_number, paced_law(run, 0, held + 10, {1: behind}, silent=(1,)),
              paced_zones(1, model.ZONES - 1, model.ZONES - 1, stale_increment=-4, other_increment=3))


def end_sweep(run, held, shots, strict):
    """Shots over a sweep of trigger phases with stale reads in the last zone, reading STATUS
    before the last zone and after the shot end. With strict, some phases must read stale in the
    last output sample alone and nowhere else open."""
    # The flag after each shot depends on its origin, which only the bench knows, so the
    # bench takes the expected value from the record that the origin selects.
    first = run.next_sample()
    spacing = 2 * run.period
    sweep = run.entry(first, offset_low_ps=0, offset_high_ps=run.sample_ps())
    reads = run.record_reads(run.entries[sweep]["base"])
    length = reads["stale"].shape[1]
    if strict:
        late = (reads["stale"][:, -1] & ~reads["stale"][:, :-1].any(axis=1) & ~reads["unsure"].any(axis=1))
    else:
        late = reads["stale"][:, -1]
    if reads["stale"][:, :length - 8].any() or reads["unsure"][:, :length - 8].any() or late.sum() < 3:
        raise ValueError(f"{run.name} run: the sweep law gives {late.sum()} origins that read stale "
                         "in the last output sample")
    print(f"gen_cases: {run.name}: {late.sum()} of {len(late)} origins read stale in the last output sample"
          + (" alone" if strict else ""), flush=True)
    sample_ns = run.sample_ps() / 1000
    for number in range(shots):
        sample = first + number * spacing
        run.trig(TRIG_SHOT, sample, int((number + 0.5) * run.sample_ps() / shots), sweep)
        run.memory.shot_played()
        run.shot_end = sample + run.shot_span(sweep) + 2
        run.wait_ns(int((held + 70) * sample_ns))
        run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 0, 1, 0))
        run.sync()
        run.wait_shot(200)
        run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0),
                 mask=~model.STATUS_STALE & ((1 << 64) - 1))
        run.sync()


def group_pacing(channel):
    """Channels read in one group with channel in output sample 0, with the output sample of
    their read there."""
    if channel == model.CHANNELS - 1:
        return [(0, 1), (1, 1)]
    first = channel - channel % 3
    return [(other, 0) for other in range(first, first + 3) if other != channel]


def channel_law(run, channel, pacing, later, behind, held):
    """Law in which channel reads behind samples back from the pacing channel of its group in
    output sample 0, with its aperture open in zone 0 alone. A held reader gains 7/16 sample on
    the pacing channel in each later output sample of zone 0, a stale one falls further behind."""
    stale_increment, other_increment = (3, -4) if behind <= held else (-4, 0)
    apart = 16 * behind - later * (16 + other_increment)
    law = paced_law(run, pacing, held + 9, {channel: apart}, silent=(channel,))
    return law, paced_zones(channel, 0, 0, stale_increment, other_increment)


def window_flags(run, law, zones, window_ps, margin):
    """STATUS.stale over the origins of a window, and whether any read leaves it open."""
    sample_ps = run.sample_ps()
    origins = np.arange((16 * window_ps) // sample_ps - margin, -(-16 * window_ps // sample_ps) + margin + 1)
    reads = model.shot_reads(law, zones, list(run.memory.reg.offset), run.memory.reg.zone_len, origins,
                             run.data, run.taps, slow=2 * run.params["adc_half_ps"] >= SLOW_ADC_PS)
    return set(bool(v) for v in reads["stale"].any(axis=1)), bool(reads["unsure"].any())


def channel_sweep(run, held, margin=7):
    """A stale and, where one clears the flag for sure, a held shot for every channel, each in a
    law of its own, reading STATUS after each."""
    # A later read of a channel can see one more sample than the group needs, so a held law is
    # kept only where every origin of its window leaves the flag clear
    shots = []
    for channel in range(model.CHANNELS):
        # Centre the window 6/16 sample after the trigger, where the reported origin falls
        # because PHASE.ratio is left at its value for 50 ns samples
        offset_ps = 8000 + 400 * channel
        window_ps = offset_ps + 6 * run.sample_ps() // 16
        for behind in (held, held + 1):
            stale = behind > held
            for pacing, later in group_pacing(channel):
                law, zones = channel_law(run, channel, pacing, later, behind, held)
                flags, unsure = window_flags(run, law, zones, window_ps, margin)
                if flags == {stale} and (stale or not unsure):
                    shots.append((channel, pacing, behind, law, zones, offset_ps, window_ps))
                    break
            else:
                if stale:
                    raise ValueError(f"{run.name} run: no stale law found for channel {channel}")
    for law_number, (_, _, _, law, zones, _, _) in enumerate(shots):
        store_law(run, law_number, law, zones)
        run.sync()
    run.write(model.ADDR_LAW_SEQ, (len(shots) - 1) << 8)
    run.sync(300)

    for channel, pacing, behind, _, _, offset_ps, window_ps in shots:
        stale = behind > held
        sample = run.next_sample()
        index = run.entry(sample, offset_low_ps=window_ps, offset_high_ps=window_ps, margin=margin)
        run.trig(TRIG_SHOT, sample, offset_ps, index)
        run.shot_end = sample + max(run.shot_span(index), run.firing_span(index)) + 2
        run.memory.shot_played()
        flags, unsure = stale_flags(run, index)
        if flags != {stale} or (unsure and not stale):
            raise ValueError(f"{run.name} run: channel {channel} read {behind} samples behind gives "
                             f"STATUS.stale {flags}, unsure {unsure}")
        print(f"gen_cases: {run.name}: channel {channel} read {behind} behind channel {pacing}", flush=True)
        run.wait_shot(200)
        run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0, int(stale)))
        run.sync(100)
    print(f"gen_cases: {run.name}: {len(shots)} boundary shots over {model.CHANNELS} channels", flush=True)


def build_stale_edge(taps):
    # Boundary of the history with samples 100 and 150 ns apart, where n is the newest sample of
    # the waiting group
    run = Run("stale_edge", taps, seed=97, period=600, adc_half_ps=25000)
    run.params.update(adc_delay_ps=1700, host_delay_ps=7000, flags=FLAG_STALE | FLAG_STALE_LAST,
                      adc_offset_ps=6113, host_offset_ps=9120, clk_offset_ps=3307)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 40), dc)
    held = model.HISTORY - 1 - model.oldest_word(taps)
    boundary_laws(run, taps, 0)
    end_law(run, 2, held, 16 * (held + 1) - 31)
    setup_registers(run, zone_len=3, first=0, last=1, offsets=[512 + int(v) for v in dc])
    run.sync(300)
    run.mark()
    boundary_shots(run, 6, False)

    # Sweep the trigger phase with a stale read in the last output sample alone
    run.write(model.ADDR_LAW_SEQ, 2 | (2 << 8))
    run.sync(300)
    end_sweep(run, held, 12, strict=True)
    run.sync(300)

    # Read every channel at the boundary in the group of its pacing channel
    channel_sweep(run, held)
    run.check_idle()
    return run


def build_stale(taps):
    # At 20 ns the held law may set the flag, because a read can come after one or two further
    # samples, so its readbacks are not judged there
    run = Run("stale", taps, seed=97, period=600)
    run.params.update(adc_delay_ps=1700, host_delay_ps=7000, flags=FLAG_STALE, adc_offset_ps=6113,
                      host_offset_ps=9120, clk_offset_ps=3307)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 40), dc)
    held = model.HISTORY - 1 - model.oldest_word(taps)
    boundary_laws(run, taps, 0)

    # Law 2: channel 9 reads far beyond the history with its aperture closed
    law = paced_law(run, 0, held + 48, {9: 16 * (held + 40)})
    zones = [([0 if channel == 9 else 1 for channel in range(model.CHANNELS)], [0] * model.CHANNELS)
             for _ in range(model.ZONES)]
    store_law(run, 2, law, zones)

    setup_registers(run, zone_len=3, first=0, last=1, offsets=[512 + int(v) for v in dc])
    run.sync(300)
    run.mark()
    boundary_shots(run, 3, True)

    # Read two shots with the closed channel far behind
    run.write(model.ADDR_LAW_SEQ, 2 | (2 << 8))
    run.sync(300)
    for _ in range(2):
        index = run.shot(run.next_sample())
        if stale_flags(run, index) != ({False}, False):
            raise ValueError("stale run: law 2 reads stale")
        run.wait_shot(200)
        run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0, 0))
        run.sync(300)
    run.check_idle()
    return run


def build_sticky(taps):
    run = Run("sticky", taps, seed=101, period=model.HISTORY)
    run.params.update(adc_delay_ps=2400, host_delay_ps=5000, flags=FLAG_STALE,
                      adc_offset_ps=1907, host_offset_ps=13377, clk_offset_ps=5521)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 16), dc)
    held = model.HISTORY - 1 - model.oldest_word(taps)
    far = held + 45

    # Law 0 reads stale from the first output sample, law 1 is clean
    store_law(run, 0, paced_law(run, 0, far + 10, {5: 16 * far}, silent=(5,)),
              paced_zones(5, 0, model.ZONES - 1))
    store_law(run, 1, paced_law(run, 0, 12, {}), paced_zones(5, 0, model.ZONES - 1))

    end_law(run, 2, held, 16 * (held + 1) - 21)

    setup_registers(run, zone_len=3, first=0, last=1, offsets=[512 + int(v) for v in dc])
    run.sync(300)
    run.mark()
    sample_ns = run.sample_ps() / 1000

    # Set during a shot, kept across a refused trigger, the shot end and readbacks
    index = run.shot(run.next_sample())
    if stale_flags(run, index) != ({True}, False):
        raise ValueError("sticky run: law 0 does not read stale for sure")
    run.wait_ns(int((far + 40) * sample_ns))
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 0, 1, 1))
    run.sync()
    run.trig(TRIG_REFUSED, int(run.now) + 4)
    run.sync(200)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 0, 1, 1))
    run.sync()
    run.wait_shot(200)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0, 1))
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0, 1))

    # A trigger with CTRL.enable at 0 is refused silently and keeps the flag too
    run.write(model.ADDR_CTRL, 0)
    run.sync(100)
    run.trig(TRIG_SILENT, run.next_sample(2))
    run.sync(200)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0, 1))
    run.write(model.ADDR_CTRL, 1)
    run.sync(300)

    # The next accepted trigger clears it, and a clean shot leaves it clear
    index = run.shot(run.next_sample())
    if stale_flags(run, index) != ({False}, False):
        raise ValueError("sticky run: law 1 is not clean")
    run.wait_ns(2000)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 0, 1, 0))
    run.sync()
    run.wait_shot(200)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0, 0))

    # Sweep the trigger phase with stale reads at the end of the record
    run.write(model.ADDR_LAW_SEQ, 2 | (2 << 8))
    run.sync(300)
    end_sweep(run, held, 16, strict=False)

    # rst_n in the middle of a stale shot clears the flag
    run.write(model.ADDR_LAW_SEQ, 0)
    run.sync(300)
    index = run.shot(run.next_sample())
    run.wait_ns(int((far + 40) * sample_ns))
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 0, 1, 1))
    run.sync(500)
    run.chip_reset()
    run.sync(300)
    run.read(model.ADDR_STATUS, status=True, expect=model.status_word(0, 0, 0, 1, 0, 0))
    run.sync(300)
    run.check_idle()
    return run


def race_op(run, kind, count, data, address, entry, gap_ps, gap_step_ps, offset_ps=10000, offset_step_ps=2100,
            delay_ns=0):
    """A sweep that the bench runs: a packet against a trigger, a shot end or a law load."""
    fields = ((address & 0xFFF) << 84) | ((entry & 0xFFF) << 72) | ((offset_ps & 0xFFFF) << 56) \
        | ((offset_step_ps & 0xFFFF) << 40) | ((gap_ps & 0xFFFFFF) << 16) | (gap_step_ps & 0xFFFF)
    run.op(OP_RACE, kind, (delay_ns << 16) | count, data & ((1 << 64) - 1), fields)


def start_part(run, number, zone_len=3, law_seq=0):
    """rst_n and the settings of a part, so that a part can run alone."""
    run.op(OP_MARK, number)
    run.chip_reset()
    run.write(model.ADDR_ZONE_LEN, zone_len)
    if law_seq:
        run.write(model.ADDR_LAW_SEQ, law_seq)
    run.write(model.ADDR_CTRL, 1)
    run.sync(300)
    run.mark()


def play(run, entries, offset_ps=10000):
    """Trigger a shot of the law that the sequence gives next, in its entry's sample slot."""
    entry = entries[run.current_law]
    sample = run.next_sample()
    sample += (run.entries[entry]["sample"] - sample) % run.period
    run.trig(TRIG_SHOT, sample, offset_ps, entry)
    run.shot_end = sample + max(run.shot_span(entry), run.firing_span(entry)) + 2
    run.memory.shot_played()
    return entry


def build_requests(taps):
    run = Run("requests", taps, seed=113, period=37)
    run.params.update(adc_delay_ps=2100, host_delay_ps=6500, adc_offset_ps=4127, host_offset_ps=7311,
                      clk_offset_ps=2293)
    dc = run.rng.integers(-8, 9, model.CHANNELS)
    run.data = echo_data(run.rng, run.period, events_for(run, 4), dc)
    sample_ps = run.sample_ps()
    lag_ps = ORIGIN_LAG_STEPS * sample_ps // 16
    offsets = [model.OFFSET_RESET] * model.CHANNELS

    # Laws 0 and 2 are short, law 1 fires beyond its record, law 3 has zero gain for the overflow
    shape = standard_shape(spread_samples=6, base_samples=2, increment_scale=1.5, tx_spread=30)
    add_law(run, 0, **shape)
    law, zones = focal_law(run.rng, **shape)
    law.tx_delay[0], law.tx_width[0] = 1023, 63
    store_law(run, 1, law, zones)
    run.sync()
    add_law(run, 2, **shape)
    law, zones = focal_law(run.rng, **shape)
    law.gain = [0] * model.ZONES
    store_law(run, 3, law, zones)
    run.sync()

    # Words that the races read back, and rows for the reads of the overflow
    run.write(0x54F, 0x641A_1F73_F710_F6EE)
    run.write(0x509, 0x9AD7_38B2_17EB_5C21)
    run.write(0x598, 0x5555_0000_5555_0000)
    run.write(0x2A0, 0x0000_AAAA_0000_AAAA)
    storm_rows = [model.zone_address(8, 0) + number for number in range(80)]
    for number, address in enumerate(storm_rows):
        run.write(address, int(run.rng.integers(0, 1 << 62)) | (1 << 63))
        if number % 40 == 39:
            run.sync()
    run.sync(300)

    # Shot entries with the settings that rst_n leaves, trigger offsets 10 to 18.4 ns
    short = run.entry(5, 0, offset_low_ps=10000 - lag_ps, offset_high_ps=18400 - lag_ps, zone_len=3,
                      offsets=offsets, margin=5)
    long = run.entry(5, 1, offset_low_ps=10000 - lag_ps, offset_high_ps=10000 - lag_ps, zone_len=3,
                     offsets=offsets, margin=5)
    storm = run.entry(5, 3, offset_low_ps=10000 - lag_ps, offset_high_ps=10000 - lag_ps,
                      zone_len=STORM_ZONE_LEN, offsets=offsets, margin=5)
    entries = {0: short, 1: long}

    # A first shot gives the bench the chip's origin offset, which it needs after each rst_n
    setup_registers(run, zone_len=3)
    run.sync(300)
    run.mark()
    play(run, entries)
    run.wait_shot(200)
    run.check_idle()

    # Readbacks against a refused trigger, an accepted one and the shot-end word
    start_part(run, 1)
    race_op(run, RACE_REFUSED, 60, run.memory.read(0x54F), 0x54F, short, 60000, 5000)
    run.check_idle()
    start_part(run, 2)
    race_op(run, RACE_SHOT, 40, run.memory.read(0x509), 0x509, short, 40000, 8000)
    run.check_idle()
    start_part(run, 3)
    race_op(run, RACE_END, 40, run.memory.read(0x411), 0x411, short, -340000, 8000)
    run.check_idle()

    # Reads during an overflow of the output FIFO
    # Samples, refused words and readbacks outrun the link by up to 12 words a microsecond, so
    # the FIFO fills within about 60 us and stays full until the storm ends, 3 us before the
    # record does.
    start_part(run, 4, zone_len=STORM_ZONE_LEN, law_seq=3 | (3 << 8))
    sample = run.next_sample()
    sample += (run.entries[storm]["sample"] - sample) % run.period
    run.trig(TRIG_SHOT, sample, 10000, storm)
    run.memory.shot_played()
    record_end = sample + run.shot_span(storm)
    storm_samples = record_end - sample - 60
    reads = int(storm_samples * sample_ps / 800000)
    if reads + 1 > len(storm_rows):
        raise ValueError(f"requests run: {reads} reads during the overflow, {len(storm_rows)} rows")
    for address in storm_rows[:reads]:
        run.read(address)
    storm_end = run.storm(sample + 4, int(storm_samples * sample_ps / TRIG_PERIOD_PS))
    run.read(storm_rows[reads])
    if record_end < storm_end + 40:
        raise ValueError("requests run: the overflow storm ends too close to the record end")
    run.shot_end = record_end + 2
    run.wait_shot(300)
    run.check_idle()

    # LAW_SEQ changed and changed back during a record, then during a firing beyond the record
    start_part(run, 5, law_seq=2 << 8)
    play(run, entries)
    run.wait_ns(800)
    run.write(model.ADDR_LAW_SEQ, 1 | (2 << 8))
    run.write(model.ADDR_LAW_SEQ, 2 << 8)
    run.sync()
    run.wait_shot(200)
    play(run, entries)
    run.wait_shot(200)
    play(run, entries)
    run.wait_ns(800)
    run.write(model.ADDR_LAW_SEQ, 2)
    run.write(model.ADDR_LAW_SEQ, 2 << 8)
    run.sync()
    run.wait_shot(200)
    if run.current_law != 0:
        raise ValueError("requests run: LAW_SEQ changed back does not restart the sequence in the model")
    play(run, entries)
    run.wait_shot(200)
    run.check_idle()

    start_part(run, 6, law_seq=2 << 8)
    play(run, entries)
    run.wait_shot(200)
    index = play(run, entries)
    sample_ns = sample_ps / 1000
    record_end_ns = run.shot_span(index) * sample_ns + 400
    fire_end_ns = (1023 + 63 + 5) * CLK_PS / 1000
    first_ns = record_end_ns + 200
    second_ns = first_ns + 1000
    if second_ns + 300 > fire_end_ns:
        raise ValueError("requests run: the firing of law 1 does not outlast its record by 1.5 us")
    run.write_at(model.ADDR_LAW_SEQ, 1 | (1 << 8), first_ns)
    run.sync()
    run.write_at(model.ADDR_LAW_SEQ, 2 << 8, second_ns)
    run.sync()
    run.wait_shot(200)
    play(run, entries)
    run.wait_shot(200)
    run.check_idle()

    # Host writes against the law load and the row reads, then rst_n
    start_part(run, 7)
    race_op(run, RACE_LAW_WRITE, 16, 0x1234_5678_9ABC_0000, 0x598, short, -360000, 20000, delay_ns=224)
    run.check_idle()
    start_part(run, 8)
    race_op(run, RACE_LAW_WRITE, 31, 0x2345_6789_ABCD_0000, 0x598, short, -360000, 10000, delay_ns=161)
    run.check_idle()
    start_part(run, 9)
    race_op(run, RACE_ZONE_WRITE, 17, 0x3456_789A_BCDE_0000, 0x2A0, short, -160000, 10000, delay_ns=161)
    run.check_idle()

    # Reads whose last nibble comes 50 to 110 ns before an accepted trigger, in 1 ns steps
    # The bench moves the trigger offset from 10 to 20.4 ns to take up the host clock grid.
    start_part(run, 10)
    pair = run.entry(5, 0, offset_low_ps=10000 - lag_ps, offset_high_ps=20400 - lag_ps, zone_len=3,
                     offsets=offsets, margin=5)
    race_op(run, RACE_PAIR, 61, run.memory.read(0x05B), 0x05B, pair, 50000, 1000, offset_step_ps=2600)
    run.check_idle()

    # Reads back to back during a record of 8,192 output samples fill the output FIFO, which then
    # drops output samples alone. Law 4's gains are 20 to 40, so that a misnumbered sample shows.
    start_part(run, 11, zone_len=FLOOD_ZONE_LEN, law_seq=4 | (4 << 8))
    law, zones = focal_law(run.rng, **shape)
    law.gain = [int(run.rng.integers(20, 41)) for _ in range(model.ZONES)]
    store_law(run, 4, law, zones)
    run.sync(300)
    flood = run.entry(5, 4, offset_low_ps=10000 - lag_ps, offset_high_ps=10000 - lag_ps,
                      zone_len=FLOOD_ZONE_LEN, offsets=offsets, margin=5)
    record_ns = run.shot_span(flood) * sample_ps / 1000
    reads_end_ns = (FLOOD_FIRST_SAMPLE + 4) * sample_ps / 1000 + FLOOD_READS * 5 * 40
    if record_ns - reads_end_ns < 40000:
        raise ValueError("requests run: the read flood ends less than 40 us before the record does")
    race_op(run, RACE_FLOOD, FLOOD_READS, run.memory.read(0x54F), 0x54F, flood, FLOOD_FIRST_SAMPLE, 0)
    run.check_idle()
    return run


BUILDERS = {
    "workload": build_workload,
    "capacity": build_capacity,
    "trigger": build_trigger,
    "config": build_config,
    "range": build_range,
    "tap": build_tap,
    "bist": build_bist,
    "reset": build_reset,
    "stale": build_stale,
    "stale_edge": build_stale_edge,
    "sticky": build_sticky,
    "requests": build_requests,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's inputs and expected outputs")
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", default=list(BUILDERS))
    args = parser.parse_args()

    total = 0
    for name in args.runs:
        print(f"gen_cases: building {name} (TAPS {args.taps})", flush=True)
        run = BUILDERS[name](args.taps)
        folder = os.path.join(args.out, name)
        run.write_files(folder)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        total += size
        print(f"gen_cases: {name}: {len(run.ops)} steps, {len(run.entries)} shot entries, "
              f"{len(run.expected)} expected words, {size // 1024} KiB", flush=True)
    print(f"gen_cases: {total // 1024} KiB in all", flush=True)
    if total > 6 * 1024 * 1024:
        print("gen_cases: generated files exceed 6 MB", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
