# ------------------------------------------------------------------
# hje_model.py
# Reference model of the hash-join probe engine
# ------------------------------------------------------------------

import random
import sys

# ------------------------------------------------------------------
# Hash
# ------------------------------------------------------------------

HASH_CONSTANTS = [
    0x446F8CD1, 0x2E4895B8, 0x1CD5C401, 0xC6042F9F, 0xC9663A09, 0x9D381001,
    0x494CA2EA, 0xB96FAA5C, 0x6661E16F, 0xCC9101DC, 0xCCBE8AAB, 0xA5D96A3D,
    0x10A371EE, 0xD004E2F3, 0x6AF85696, 0x09653848, 0x17CE8866, 0x45604E7C,
]

LANES           = 4
BUCKETS         = 256
SLOTS           = 12
SLOTS_PER_LANE  = BUCKETS * SLOTS
GENERATIONS     = 256

COUNTER_NAMES = ["BUILD_TUPLES", "PROBE_TUPLES", "MATCHES", "DROPS", "HOPS", "SIDES"]


def hash_key(key):
    value = 0
    for bit, constant in enumerate(HASH_CONSTANTS):
        value |= (bin(key & constant).count("1") & 1) << bit
    return value


def split_hash(key):
    value = hash_key(key)
    return value & 0x3, (value >> 2) & 0xFF, (value >> 10) & 0xFF


# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------

class Lane:
    def __init__(self):
        self.generation = 0
        self.reset()

    def reset(self):
        self.count = [0] * BUCKETS
        self.linked = [False] * BUCKETS
        self.next = [0] * BUCKETS
        self.fingerprints = [[0] * SLOTS for _ in range(BUCKETS)]
        self.entries = [[None] * SLOTS for _ in range(BUCKETS)]
        self.free = SLOTS_PER_LANE

    def end_probe_side(self):
        self.generation = (self.generation + 1) % GENERATIONS
        self.reset()

    def build(self, key, row, bucket, fingerprint):
        """Returns (dropped, bucket reads, bucket writes)."""
        if self.free == 0:
            return True, 0, 0

        # chain walk
        current = bucket
        reads = 1
        while self.count[current] == SLOTS and self.linked[current]:
            current = self.next[current]
            reads += 1

        # search past the chain end, one bucket at a time whatever its link
        target = current
        writes = 1
        if self.count[current] == SLOTS:
            target = (current + 1) % BUCKETS
            reads += 1
            while self.count[target] == SLOTS:
                target = (target + 1) % BUCKETS
                reads += 1
            self.linked[current] = True
            self.next[current] = target
            writes += 1

        slot = self.count[target]
        self.fingerprints[target][slot] = fingerprint
        self.entries[target][slot] = (key, row)
        self.count[target] = slot + 1
        self.free -= 1
        return False, reads, writes

    def probe(self, key, bucket, fingerprint):
        """Returns (build rows matched, chain hops, false hits)."""
        rows = []
        hops = 0
        false_hits = 0
        current = bucket
        while True:
            for slot in range(self.count[current]):
                if self.fingerprints[current][slot] != fingerprint:
                    continue
                entry_key, entry_row = self.entries[current][slot]
                if entry_key == key:
                    rows.append(entry_row)
                else:
                    false_hits += 1
            if not self.linked[current]:
                break
            current = self.next[current]
            hops += 1
        return rows, hops, false_hits


# ------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------

class Beat:
    """One s_tup_ beat. tuples holds (key, row) or None for each half."""

    def __init__(self, tuples, probe=False, last=False, keep=None, idle=0, drain=False, hold_off=False):
        self.tuples = list(tuples)
        self.probe = probe
        self.last = last
        if keep is None:
            keep = 0
            for half, item in enumerate(self.tuples):
                if item is not None:
                    keep |= 0xFF << (8 * half)
        self.keep = keep
        self.idle = idle
        self.drain = drain
        self.hold_off = hold_off

    def present(self, half):
        return ((self.keep >> (8 * half)) & 0xFF) == 0xFF

    def present_tuples(self):
        return [self.tuples[half] for half in range(2) if self.present(half)]


class Engine:
    def __init__(self):
        self.lanes = [Lane() for _ in range(LANES)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.side_open = False
        self.side_probe = False
        self.side_matches = []
        self.sides = []
        self.bucket_reads = [0] * LANES
        self.longest_build = []

    def core_reset(self):
        for lane in self.lanes:
            lane.reset()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.side_open = False
        self.side_matches = []

    def accept(self, beat):
        if not self.side_open:
            self.side_open = True
            self.side_probe = beat.probe
            self.side_matches = []

        longest = 0
        for key, row in beat.present_tuples():
            lane_index, bucket, fingerprint = split_hash(key)
            lane = self.lanes[lane_index]
            if self.side_probe:
                self.counters["PROBE_TUPLES"] += 1
                rows, hops, _ = lane.probe(key, bucket, fingerprint)
                self.counters["HOPS"] += hops
                self.bucket_reads[lane_index] += 1 + hops
                for build_row in rows:
                    self.side_matches.append((row, build_row, lane_index))
            else:
                self.counters["BUILD_TUPLES"] += 1
                dropped, reads, writes = lane.build(key, row, bucket, fingerprint)
                self.bucket_reads[lane_index] += reads
                longest = max(longest, reads + writes)
                if dropped:
                    self.counters["DROPS"] += 1
        self.longest_build.append(longest)

        if beat.last:
            self.side_open = False
            if self.side_probe:
                self.counters["MATCHES"] += len(self.side_matches)
                self.counters["SIDES"] += 1
                self.sides.append(self.side_matches)
                for lane in self.lanes:
                    lane.end_probe_side()

    def run(self, beats):
        for beat in beats:
            self.accept(beat)
        return self.sides


# ------------------------------------------------------------------
# Control registers
# ------------------------------------------------------------------
# Values are those of an engine idle since power-up, before any traffic
# or register write. None marks a sensor code that the testbench sets.

RESP_OKAY   = 0
RESP_SLVERR = 2

ADDRESS_BITS = 12
SENSOR_BASE  = 0x100
SENSOR_WORDS = 16

REGISTERS = {
    0x000: ("ID",           0x484A4501),
    0x004: ("STATUS",       0x00000002),
    0x008: ("STAT_CLEAR",   0x00000000),
    0x010: ("BUILD_TUPLES", 0x00000000),
    0x014: ("PROBE_TUPLES", 0x00000000),
    0x018: ("MATCHES",      0x00000000),
    0x01C: ("DROPS",        0x00000000),
    0x020: ("HOPS",         0x00000000),
    0x024: ("SIDES",        0x00000000),
    0x028: ("DROOP_CYCLES", 0x00000000),
}

SENSOR_REGISTERS = {
    0: ("VT_ID",   0x5654),
    1: ("VOLTAGE", None),
    2: ("TEMP",    None),
    3: ("THRESH",  0x0258),
    4: ("CTRL",    0x0000),
}


def register_word(address):
    return address & ((1 << ADDRESS_BITS) - 1) & ~0x3


def register_mapped(address):
    word = register_word(address)
    return word in REGISTERS or SENSOR_BASE <= word < SENSOR_BASE + 4 * SENSOR_WORDS


def register_read(address):
    """Returns (response, data) of a read; data is None where the bench sets it."""
    word = register_word(address)
    if word in REGISTERS:
        return RESP_OKAY, REGISTERS[word][1]
    if register_mapped(word):
        number = (word - SENSOR_BASE) // 4
        return RESP_OKAY, SENSOR_REGISTERS.get(number, ("", 0))[1]
    return RESP_SLVERR, 0


def register_write(address):
    """Returns the response of a write; an unmapped write changes nothing."""
    return RESP_OKAY if register_mapped(address) else RESP_SLVERR


# ------------------------------------------------------------------
# Brute-force join for checking the model
# ------------------------------------------------------------------

def brute_force_sides(beats):
    table = []
    sides = []
    open_side = False
    probe = False
    matches = []
    for beat in beats:
        if not open_side:
            open_side = True
            probe = beat.probe
            matches = []
        for key, row in beat.present_tuples():
            if probe:
                for build_key, build_row in table:
                    if build_key == key:
                        matches.append((row, build_row, split_hash(key)[0]))
            else:
                table.append((key, row))
        if beat.last:
            open_side = False
            if probe:
                sides.append(matches)
                table = []
    return sides


def same_sides(first, second):
    if len(first) != len(second):
        return False
    return all(sorted(a) == sorted(b) for a, b in zip(first, second))


def self_test(seed=7):
    generator = random.Random(seed)
    for trial in range(40):
        beats = []
        keys = [generator.getrandbits(32) for _ in range(generator.randint(1, 400))]
        for _ in range(generator.randint(1, 6)):
            probe = generator.random() < 0.5
            count = generator.randint(0, 9) if trial % 4 else generator.randint(200, 2000)
            side = []
            for _ in range(max(1, (count + 1) // 2)):
                tuples = []
                for _ in range(2):
                    if generator.random() < 0.85:
                        tuples.append((generator.choice(keys), generator.getrandbits(32)))
                    else:
                        tuples.append(None)
                side.append(Beat(tuples, probe=probe))
            side[-1].last = True
            beats += side
        model = Engine().run(beats)
        if not same_sides(model, brute_force_sides(beats)):
            print(f"hje_model self test: trial {trial} differs from the brute-force join")
            return False

    # chain example: bucket 5 full, 6 at 11, 7 at 3, then two builds home 5
    lane = Lane()
    for _ in range(12):
        lane.build(1, 1, 5, 1)
    for _ in range(11):
        lane.build(2, 2, 6, 2)
    for _ in range(3):
        lane.build(3, 3, 7, 3)
    lane.build(10, 10, 5, 9)
    lane.build(11, 11, 5, 9)
    chain_ok = lane.linked[5] and lane.next[5] == 6 and lane.linked[6] and lane.next[6] == 7
    found = lane.probe(10, 5, 9)[0] + lane.probe(11, 5, 9)[0]
    if not chain_ok or sorted(found) != [10, 11]:
        print("hje_model self test: chain 5, 6, 7 not formed")
        return False

    # search past a full linked bucket: 22 to 29 full, 21 full and linked to
    # 30, 20 full, then a build home 20 that reads 20 to 30 one by one
    lane = Lane()
    for bucket in range(22, 30):
        for _ in range(12):
            lane.build(bucket, bucket, bucket, 0)
    for _ in range(13):
        lane.build(21, 21, 21, 0)
    for _ in range(12):
        lane.build(20, 20, 20, 0)
    _, reads, writes = lane.build(99, 99, 20, 7)
    if lane.next[21] != 30 or lane.next[20] != 30 or reads != 11 or writes != 2:
        print("hje_model self test: search past the linked bucket 21 went wrong")
        return False

    # full lane drops
    lane = Lane()
    drops = 0
    for index in range(SLOTS_PER_LANE + 5):
        dropped, _, _ = lane.build(index, index, index % BUCKETS, 0)
        drops += dropped
    if drops != 5:
        print(f"hje_model self test: {drops} drops on a full lane, expected 5")
        return False

    # register map: 26 words, address bits [1:0] ignored
    mapped = [address for address in range(1 << ADDRESS_BITS) if register_mapped(address)]
    edges = [(0x008, True), (0x00C, False), (0x028, True), (0x02C, False), (0x0FC, False),
             (0x13F, True), (0x140, False), (0x50C, False)]
    if len(mapped) != 4 * 26 or any(register_mapped(address) != expected for address, expected in edges):
        print("hje_model self test: register map edges went wrong")
        return False
    if register_read(0x143) != (RESP_SLVERR, 0) or register_write(0x00A) != RESP_OKAY:
        print("hje_model self test: register responses went wrong")
        return False

    print("hje_model self test passed")
    return True


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
