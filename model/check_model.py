#!/usr/bin/env python3
# Reference model self-check

import sys

import numpy as np

import armyworm_model as model

failures = []


def check(condition, what):
    print(f"check_model: {'ok  ' if condition else 'FAIL'} {what}", flush=True)
    if not condition:
        failures.append(what)


# Round trip the link encodings
check(all(model.adc_decode(model.adc_edges(code)) == code for code in range(1024)),
      "ADC bit pairs decode to every code")
check([frame for frame, _, _ in model.adc_edges(0x2AA)] == [1, 0, 0, 0, 0], "frame only on edge 0")
check(model.adc_edges(0x300)[0][1:] == (1, 1), "bits 9 and 8 come first")
check(model.packet_nibbles(model.write_packet(0x612, 0x0123_4567_89AB_CDEF))
      == [1, 6, 1, 2] + list(range(16)), "write packet nibbles, most significant first")
check(model.packet_is_good(model.read_packet(0x604)), "read packet is one word")
check(not model.packet_is_good(model.write_packet(0, 0)[:4]), "short write is bad")
check(not model.nibbles_are_good(model.packet_nibbles(model.write_packet(0, 0))[:19]),
      "write ending inside a word is bad")
check(model.nibbles_are_good(model.packet_nibbles(model.read_packet(0x604))), "read packet nibbles are good")

# Coefficient tables
for taps in range(2, 7):
    table = model.coefficient_table(taps)
    sums = [sum(row) for row in table]
    check(all(abs(total - 256) <= taps for total in sums), f"TAPS {taps} rows sum to 256 within rounding")
    if taps % 2 == 0:
        impulse = [0] * taps
        impulse[taps // 2] = 256
        check(table[0] == impulse, f"TAPS {taps} phase 0 falls on node {taps // 2}")
check(model.coefficient_table(3)[0] == [-32, 192, 96], "TAPS 3 phase 0 is the point 1.5 samples back")
check(model.coefficient_table(3)[8] == [0, 256, 0], "TAPS 3 phase 8 falls on node 1")
check(model.round_half_away(model.Fraction(-5, 2)) == -3, "halves round away from zero")

# Trigger phase
check(model.trigger_phase(0, 0) == 0, "phase 0 at the arrival cycle")
check(model.trigger_phase(0, 1) == 3, "half an ADC clock is 3.2 steps")
check(model.trigger_phase(40, 0) == model.trigger_phase(31, 0), "cycle count stops at 31")

# Law words and zone rows
rng = np.random.default_rng(5)
law = model.Law([int(v) for v in rng.integers(0, 1024, 16)], [int(v) for v in rng.integers(0, 64, 16)],
                [int(v) for v in rng.integers(0, 65536, 16)], [int(v) for v in rng.integers(0, 256, 16)],
                [int(v) for v in rng.integers(0, 256, 32)])
check(model.Law.from_words(law.words()) == law, "law words round trip")
row = model.zone_row([1, 0] * 8, list(range(-4, 4)) * 2)
check(model.zone_fields(row) == ([1, 0] * 8, list(range(-4, 4)) * 2), "zone row round trip")

# Law sequence
memory = model.ChipMemory()
memory.write(model.ADDR_LAW_SEQ, 30 | (1 << 8))
order = []
for _ in range(5):
    order.append(memory.next_law)
    memory.shot_played()
check(order == [30, 31, 0, 1, 30], "LAW_SEQ write restarts at first and wraps through 31")
memory.write(model.ADDR_LAW_SEQ, 30 | (1 << 8))
check(memory.next_law == 31, "LAW_SEQ write of the same value keeps the sequence")

# Arithmetic of one output sample
codes = np.full((8, 16), 512 + 100, dtype=np.int64)
unity = model.Law([0] * 16, [0] * 16, [0] * 16, [128] * 16, [32] * 32)
zones = [([1] * 16, [0] * 16)] * 32
values, need = model.shot_records(unity, zones, [512] * 16, 3, [16 * 4], codes, 3)
check(int(values[0, 0]) == 100 * 16 * 128 * 32 // 4096, "flat input gives the DC sum")
check(int(need[0, 5]) == 4 + 5, "newest sample advances one a sample")
loud = model.Law([0] * 16, [0] * 16, [0] * 16, [255] * 16, [255] * 32)
values, _ = model.shot_records(loud, zones, [0] * 16, 3, [64], np.full((8, 16), 1023), 3)
check(int(values[0, 0]) == 32767, "positive saturation")
values, _ = model.shot_records(loud, zones, [1023] * 16, 3, [64], np.zeros((8, 16), dtype=np.int64), 3)
check(int(values[0, 0]) == -32768, "negative saturation")

# Stale reads behind channel 2, which paces 262 samples after the trigger
def behind_shot(reader, behind, taps=3, aperture=1, reader_weight=128, slow=True):
    rx_start = [16 * 262 - 16 * 3] * 16
    rx_start[2] = 16 * 262
    rx_start[reader] = 16 * 262 - behind
    weight = [reader_weight if c == reader else 128 for c in range(16)]
    law = model.Law([0] * 16, [0] * 16, rx_start, weight, [32] * 32)
    open_zones = [([aperture if c == reader else 1 for c in range(16)], [0] * 16)] * 32
    data = np.random.default_rng(9).integers(0, 1024, (700, 16))
    return model.shot_reads(law, open_zones, [512] * 16, 3, [16 * 100], data, taps, slow=slow)


reads = behind_shot(0, 16 * 255)
check(not reads["stale"][0, 0] and not reads["unsure"][0, 0],
      "slow TAPS 3 read at m = n-255 in the waiting group is held")
reads = behind_shot(0, 16 * 256)
check(reads["stale"][0, 0] and not reads["unsure"][0, 0],
      "slow TAPS 3 read at m = n-256 in the waiting group is stale")
reads = behind_shot(0, 16 * 255, slow=False)
check(reads["unsure"][0, 0] and not reads["stale"][0, 0],
      "TAPS 3 read at m = n-255 at the ADC rate may set the flag")
reads = behind_shot(0, 16 * 256, slow=False)
check(reads["stale"][0, 0] and (reads["stale"] | reads["unsure"]).all(),
      "TAPS 3 read at m = n-256 at the ADC rate is stale in the waiting group")
reads = behind_shot(0, 16 * 253, slow=False)
check(not reads["stale"].any() and not reads["unsure"].any(),
      "TAPS 3 read at m = n-253 at the ADC rate is held")
reads = behind_shot(0, 16 * 252, taps=6)
check(not reads["stale"][0, 0] and not reads["unsure"][0, 0], "slow TAPS 6 read at m = n-252 is held")
reads = behind_shot(0, 16 * 253, taps=6)
check(reads["stale"][0, 0], "slow TAPS 6 read at m = n-253 is stale")
reads = behind_shot(0, 16 * 300, aperture=0, slow=False)
check(not reads["stale"].any() and not reads["unsure"].any() and not reads["undefined"].any(),
      "aperture 0 never reads stale")
reads = behind_shot(5, 16 * 255)
check(reads["unsure"][0, 0] and not reads["stale"][0, 0],
      "read at m = n-255 outside the waiting group depends on its read time")
reads = behind_shot(0, 16 * 256)
check(reads["undefined"].all(), "stale read of a weighted channel leaves the output sample undefined")
reads = behind_shot(0, 16 * 256, reader_weight=0)
check(reads["stale"][0, 0] and not reads["undefined"].any(),
      "stale read of a channel with weight 0 sets the flag and leaves the sum exact")
check(model.status_word(0, 0, 0, 1, 0, 1) == (1 << 24) | model.STATUS_STALE, "STATUS.stale is bit 26")

print(f"check_model: {len(failures)} failed" if failures else "check_model: all passed")
sys.exit(1 if failures else 0)
