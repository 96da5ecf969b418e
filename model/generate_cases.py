import argparse
import filecmp
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import line
import mac
import sequencer

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NO_WORD = 0xFFFF_FFFF
ALL_ONES = mac.WORD_MASK


def nonzero(rng, bits=64):
    return rng.randrange(1, 1 << bits)


def random_words(rng):
    return [rng.getrandbits(64) for _ in range(8)]


def fault_error(rng, kind, share):
    if kind == "word":
        return nonzero(rng)
    if kind == "bit":
        return 1 << rng.randrange(64)
    if kind == "burst":
        return nonzero(rng, 16) << (16 * rng.randrange(line.BEATS))
    if kind == "invert":
        return ALL_ONES
    return share


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.words = []
        self.after = []
        self.keys = []
        self.lines = []
        self.after_lines = {}
        self.switch_word = NO_WORD
        self.restore_word = NO_WORD
        self.host_lines = False
        self.dead_devices = ()
        self.credits = 0
        self.miss_regions = 0
        self.quiet_regions = 0
        self.events_exact = True

    def send(self, words, after=0):
        self.words += words
        self.after += [after] * len(words)

    # Bit 1 keeps H off 0 and 1, where every data candidate hashes alike and a
    # single fault would poison instead of being corrected.
    def new_key(self):
        hash_key = self.rng.getrandbits(64) | 2
        return self.rng.getrandbits(128), hash_key

    def load_key(self, key_id, key=None, after=0):
        mac_key, hash_key = key or self.new_key()
        self.send(sequencer.key_words(mac_key, hash_key), after)
        self.send([sequencer.configuration_word(sequencer.KEY_LOAD, key_id)], after)
        self.keys.append((key_id, mac_key, hash_key))
        return mac_key, hash_key

    def add_region(self, index, key_id, base, blocks, period, after=0):
        self.send(sequencer.region_words(index, key_id, base, blocks, period), after)

    def control(self, enable, tick_shift, after=0):
        payload = (tick_shift << 1) | int(enable)
        self.send([sequencer.configuration_word(sequencer.CONTROL, payload)], after)

    def request(self, code, payload, after):
        self.send([sequencer.configuration_word(code, payload)], after)

    def make_line(self, key_id, key, address, words, fault=None):
        mac_key, hash_key = key
        line_pad = mac.pad(mac_key, key_id, address)
        clean = line.build(words, hash_key, line_pad)
        read = list(clean)
        if fault is not None:
            fault(read)
        verdict = line.judge(read, hash_key, line_pad)
        written = verdict.written if verdict.written is not None else list(read)
        return channel.StoredLine(address, key_id, read, written, verdict), clean

    def fill(self, key_id, key, base, count, content):
        for offset in range(count):
            words, fault, expected = content(offset)
            stored, clean = self.make_line(key_id, key, base + offset, words, fault)
            self.check(stored, clean, expected)
            self.lines.append(stored)

    def fill_after(self, key_id, key, base, count):
        for offset in range(count):
            stored, _ = self.make_line(key_id, key, base + offset, random_words(self.rng))
            self.after_lines[base + offset] = stored

    def check(self, stored, clean, expected):
        status, device = expected
        verdict = stored.verdict
        if verdict.status != status or verdict.device != device:
            raise AssertionError(
                f"{self.name}: line {stored.address:#x} judged {verdict.status} {verdict.device}, "
                f"meant {status} {device}"
            )
        if status in (line.CORRECTED, line.PARITY_REPAIR) and verdict.written != clean:
            raise AssertionError(f"{self.name}: line {stored.address:#x} rebuilt wrongly")


def clean_content(rng):
    return lambda offset: (random_words(rng), None, (line.CLEAN, None))


def single_fault(rng, device, kind):
    def inject(shares):
        error = fault_error(rng, kind, shares[device])
        shares[device] ^= error
    status = line.PARITY_REPAIR if device == line.PARITY_DEVICE else line.CORRECTED
    return inject, (status, device)


def double_fault(rng, first, second, same_error=False):
    def inject(shares):
        error = nonzero(rng)
        shares[first] ^= error
        shares[second] ^= error if same_error else nonzero(rng)
    return inject, (line.POISONED, None)


# a line written under another domain's keys fails its MAC with a zero syndrome
def foreign_line(key, key_id, address):
    def inject(shares):
        shares[:] = line.build(shares[:8], key[1], mac.pad(key[0], key_id, address))
    return inject


# cases


def workload():
    case = Case("workload", 1)
    rng = case.rng
    first = case.load_key(0x00)
    second = case.load_key(0xFF)
    first_base = 0x0_0012_3400
    second_base = 0x3_0ABC_DE80
    case.add_region(0, 0x00, first_base, 2, 0x10000)
    case.add_region(1, 0xFF, second_base, 2, 0x10000)
    case.control(True, 4)

    # line 16 stays all zero
    def content(offset):
        words = [0] * 8
        if offset < 8:
            words[offset] = 1
        elif offset < 16:
            words[offset - 8] = rng.getrandbits(64)
        elif offset == 17:
            words = [ALL_ONES] * 8
        elif offset > 17:
            words = random_words(rng)
        return words, None, (line.CLEAN, None)

    case.fill(0x00, first, first_base, 128, content)
    case.fill(0xFF, second, second_base, 128, clean_content(rng))
    case.credits = 512
    case.quiet_regions = 0b11
    return case


def single():
    case = Case("single", 2)
    rng = case.rng
    key = case.load_key(0x21)
    base = 0x1_0004_0000
    case.add_region(0, 0x21, base, 2, 0x10000)
    case.control(True, 4)
    kinds = ("word", "bit", "burst", "invert", "zero")

    def content(offset):
        if offset >= 100:
            return random_words(rng), None, (line.CLEAN, None)
        fault, expected = single_fault(rng, offset % line.DEVICES, kinds[(offset // line.DEVICES) % len(kinds)])
        return random_words(rng), fault, expected

    case.fill(0x21, key, base, 128, content)

    # what the host writes over a line whose lock has timed out
    case.fill_after(0x21, key, base, 128)
    case.host_lines = True
    case.credits = 256
    case.quiet_regions = 0b1
    return case


def double():
    case = Case("double", 3)
    rng = case.rng
    poisoned_key = case.load_key(0x05)
    other_key = case.load_key(0xD5)
    poisoned_base = 0x2_0008_0000
    other_base = 0x2_0008_0040
    case.add_region(0, 0x05, poisoned_base, 1, 0x10000)
    case.add_region(1, 0xD5, other_base, 1, 0x10000)
    case.control(True, 4)

    first_fault = 4
    pairs = [(a, b) for a in range(line.DEVICES) for b in range(a + 1, line.DEVICES)]
    faults = [double_fault(rng, a, b) for a, b in pairs]
    faults += [double_fault(rng, a, b, same_error=True) for a, b in ((2, 5), (0, 7), (3, 8), (8, 9))]
    foreign_address = poisoned_base + first_fault + len(faults)
    faults.append((foreign_line(other_key, 0xD5, foreign_address), (line.POISONED, None)))
    faults += [single_fault(rng, device, "word") for device in (1, 8, 9, 4)]

    def content(offset):
        words = random_words(rng)
        if first_fault <= offset < first_fault + len(faults):
            fault, expected = faults[offset - first_fault]
            return words, fault, expected
        return words, None, (line.CLEAN, None)

    case.fill(0x05, poisoned_key, poisoned_base, 64, content)

    # the poisoned line makes both key IDs report while w_evt_ready is held
    def other_content(offset):
        if offset in (10, 20):
            fault, expected = single_fault(rng, offset % 7, "burst")
            return random_words(rng), fault, expected
        if offset == 30:
            fault, expected = double_fault(rng, 3, 6)
            return random_words(rng), fault, expected
        return random_words(rng), None, (line.CLEAN, None)

    case.fill(0xD5, other_key, other_base, 64, other_content)
    case.credits = 256

    case.request(sequencer.READ_KEY_STATUS, 0x05, case.credits)
    case.request(sequencer.READ_KEY_STATUS, 0xD5, case.credits)
    case.load_key(0x05, poisoned_key, case.credits)
    case.request(sequencer.READ_KEY_STATUS, 0x05, case.credits)
    case.request(sequencer.READ_RECORD, (poisoned_base + 54) & 0xFF, case.credits)
    case.request(sequencer.READ_RECORD, (other_base + 10) & 0xFF, case.credits)
    case.quiet_regions = 0b11
    return case


def dead():
    case = Case("dead", 4)
    rng = case.rng
    key = case.load_key(0x44)
    base = 0x3_000C_0000
    dead_device = 6
    case.add_region(0, 0x44, base, 1, 0x10000)
    case.control(True, 4)

    def stuck(shares):
        shares[dead_device] = 0

    def content(offset):
        return random_words(rng), stuck, (line.CORRECTED, dead_device)

    case.fill(0x44, key, base, 64, content)
    case.dead_devices = (dead_device,)
    case.credits = 192
    case.quiet_regions = 0b1
    return case


def keyload():
    case = Case("keyload", 5)
    rng = case.rng
    reloaded = case.load_key(0x10)
    removed = case.load_key(0x20)
    reloaded_base = 0x0_0020_0000
    removed_base = 0x1_0020_0040
    case.add_region(0, 0x10, reloaded_base, 1, 0x10000)
    case.add_region(1, 0x20, removed_base, 1, 0x10000)
    case.control(True, 4)
    case.fill(0x10, reloaded, reloaded_base, 64, clean_content(rng))
    case.fill(0x20, removed, removed_base, 64, clean_content(rng))

    replacement = case.load_key(0x10, after=40)
    case.switch_word = len(case.words) - 1
    case.request(sequencer.KEY_REMOVE, 0x20, 40)
    case.request(sequencer.READ_KEY_STATUS, 0x10, 40)
    case.request(sequencer.READ_KEY_STATUS, 0x20, 40)
    case.fill_after(0x10, replacement, reloaded_base, 64)

    # the first key comes back, and with it the first tables
    case.load_key(0x10, reloaded, after=120)
    case.restore_word = len(case.words) - 1
    case.credits = 256
    case.quiet_regions = 0b11
    return case


def regions():
    case = Case("regions", 6)
    rng = case.rng
    key = case.load_key(0x66)
    bases = {
        "first": 0x0_0030_0000,
        "second": 0x1_0030_0040,
        "moved": 0x2_0030_0080,
        "added": 0x3_0030_00C0,
    }
    case.add_region(0, 0x66, bases["first"], 1, 0x10000)
    case.add_region(1, 0x66, bases["second"], 1, 0x10000)
    case.control(True, 4)
    for base in bases.values():
        case.fill(0x66, key, base, 64, clean_content(rng))

    # region 1 is being walked when its row is removed and reused
    case.request(sequencer.REGION_REMOVE, 1, 150)
    case.add_region(1, 0x66, bases["moved"], 1, 0x10000, 150)
    case.add_region(5, 0x66, bases["added"], 1, 0x10000, 150)
    case.request(sequencer.REGION_REMOVE, 0, 150)
    case.add_region(5, 0x66, bases["added"], 1, 0x8000, 300)
    case.credits = 384
    case.quiet_regions = (1 << 0) | (1 << 1) | (1 << 5)
    return case


# Region 0's period sets every bit from 12 to 27 and region 2's is 256 ticks
# shorter, so region 0 looks due first as soon as one of those bits of its due
# time is lost. Regions 1 and 3 take turns of two passes while both are valid,
# which makes their revisit time four passes long. Region 1 alone afterwards
# revisits in two passes, so its worst revisit time stays above its latest.
def deadlines():
    case = Case("deadlines", 7)
    rng = case.rng
    key = case.load_key(0x77)
    relaxed_base = 0x2_0040_0040
    missed_base = 0x1_0040_0000
    earlier_base = 0x3_0040_0080
    turn_base = 0x0_0040_00C0
    case.add_region(0, 0x77, relaxed_base, 1, 0x0FFF_F000)
    case.add_region(1, 0x77, missed_base, 1, 16)
    case.add_region(2, 0x77, earlier_base, 1, 0x0FFF_EF00)
    case.add_region(3, 0x77, turn_base, 1, 16)
    case.control(True, 2)
    case.fill(0x77, key, relaxed_base, 64, clean_content(rng))
    case.fill(0x77, key, missed_base, 64, clean_content(rng))
    case.fill(0x77, key, earlier_base, 64, clean_content(rng))
    case.fill(0x77, key, turn_base, 64, clean_content(rng))
    case.credits = 640

    case.request(sequencer.REGION_REMOVE, 3, 330)
    case.request(sequencer.REGION_REMOVE, 1, 450)
    for index in range(4):
        case.request(sequencer.READ_REGION, index, case.credits)
    case.miss_regions = 0b1010
    case.quiet_regions = 0b0101
    case.events_exact = False
    return case


# Periods 0x800 ticks apart put the highest differing bit of two due times at
# bits 11 to 13, with the earlier region at the higher index in some pairs and
# at the lower index in others.
def order():
    case = Case("order", 8)
    rng = case.rng
    key = case.load_key(0x88)
    periods = {2: 0x13000, 3: 0x12000, 4: 0x12800, 5: 0x13800}
    bases = {2: 0x0_0050_0000, 3: 0x1_0050_0040, 4: 0x2_0050_0080, 5: 0x3_0050_00C0}
    for index, period in periods.items():
        case.add_region(index, 0x88, bases[index], 1, period)
    case.control(True, 0)
    for base in bases.values():
        case.fill(0x88, key, base, 64, clean_content(rng))
    case.credits = 384
    case.quiet_regions = 0b11_1100
    return case


# Region 1 covers the lines of region 0, and the bench holds back the return
# of the base line until both cursors have come round to it. The region is the
# last of the address space, so every address bit above the line offset is set
# when the held line is compared with the cursors.
def wrapped():
    case = Case("wrapped", 9)
    rng = case.rng
    key = case.load_key(0x01)
    base = 0x3_FFFF_FFC0
    case.add_region(0, 0x01, base, 1, 0x10000)
    case.control(True, 4)
    case.fill(0x01, key, base, 64, clean_content(rng))
    case.add_region(1, 0x01, base, 1, 0x10000, 128)
    case.credits = 320
    case.quiet_regions = 0b11
    return case


# Each fourth line is clean and the rest fail. Lines 1, 5, 9 and so on have
# one data share and the parity share flipped alike, so the MAC fails with
# S = 0 and they are poisoned at once. The others have one bad device.
def mixed():
    case = Case("mixed", 10)
    rng = case.rng
    key = case.load_key(0x5A)
    base = 0x1_0070_0000
    case.add_region(0, 0x5A, base, 2, 0x10000)
    case.control(True, 4)

    def content(offset):
        if offset % 4 == 3:
            return random_words(rng), None, (line.CLEAN, None)
        if offset % 4 == 1:
            fault, expected = double_fault(rng, offset % 8, line.PARITY_DEVICE, same_error=True)
        else:
            fault, expected = single_fault(rng, offset % line.DEVICES, "word")
        return random_words(rng), fault, expected

    case.fill(0x5A, key, base, 128, content)
    case.credits = 256
    case.quiet_regions = 0b1
    return case


# A tick shift of 31 stops the tick counter for the whole run, so every
# region added after the control word has the due time of its period. Region
# 3 is due first, regions 1 and 2 tie and region 4 comes last. Each region
# is removed once it has been read, and region 3 comes back tied with region
# 4 while region 4 is walked, which the lower index must win.
def ties():
    case = Case("ties", 11)
    rng = case.rng
    key = case.load_key(0x99)
    case.control(False, 31)
    periods = {0: 0x1_0010, 1: 0x1_0004, 2: 0x1_0004, 3: 0x1_0003, 4: 0x1_0005}
    bases = {index: 0x1_0090_0000 + 0x40 * index for index in periods}
    for index, period in periods.items():
        case.add_region(index, 0x99, bases[index], 1, period)
    case.control(True, 31)
    for base in bases.values():
        case.fill(0x99, key, base, 64, clean_content(rng))

    case.request(sequencer.REGION_REMOVE, 3, 12)
    case.request(sequencer.REGION_REMOVE, 1, 24)
    case.request(sequencer.REGION_REMOVE, 2, 36)
    case.add_region(3, 0x99, bases[3], 1, 0x1_0005, 48)
    case.request(sequencer.REGION_REMOVE, 3, 60)
    case.request(sequencer.REGION_REMOVE, 4, 72)
    case.credits = 96
    case.quiet_regions = 0b1_1111
    return case


# Every key ID holds the same keys. A line of all zeros has a zero syndrome
# and a zero MAC share, so it is poisoned at once under any key whose pad is
# not zero, which the case checks for the first lines under every key ID. The
# bench moves region 0 through the key IDs itself and reads the first lines
# only, then walks the whole region under key ID 0xFF.
REPORT_LINES = 8


def reports():
    case = Case("reports", 12)
    key = case.new_key()
    case.send(sequencer.key_words(*key))
    for key_id in range(sequencer.KEY_IDS):
        case.send([sequencer.configuration_word(sequencer.KEY_LOAD, key_id)])
        case.keys.append((key_id, *key))
    base = 0x2_00A0_0000
    case.add_region(0, 0x00, base, 1, 16)
    case.control(True, 0)

    def zeros(shares):
        shares[:] = [0] * line.DEVICES

    def zero_content(offset):
        return [0] * 8, zeros, (line.POISONED, None)

    case.fill(0xFF, key, base, 64, zero_content)
    for key_id in range(sequencer.KEY_IDS):
        for stored in case.lines[:REPORT_LINES]:
            verdict = line.judge(stored.read, key[1], mac.pad(key[0], key_id, stored.address))
            if verdict.status != line.POISONED:
                raise AssertionError(f"reports: line {stored.address:#x} is not poisoned under key ID {key_id:#04x}")
    case.credits = 128
    case.miss_regions = 0b1
    case.events_exact = False
    return case


CASES = (workload, single, double, dead, keyload, regions, deadlines, order, wrapped, mixed, ties, reports)


# model run and checks


# The channel model switches the store to the after tables at one key load.
# A second key load that brings back the first key switches it back.
class RestoringScrubber(sequencer.Scrubber):
    def __init__(self, store, restore_word):
        super().__init__()
        self.store = store
        self.restore_word = restore_word
        self.applied = 0

    def configure(self, word):
        if not super().configure(word):
            return False
        if self.applied == self.restore_word:
            self.store.switched = False
        self.applied += 1
        return True


def simulate(case):
    store = channel.LineStore(case.dead_devices)
    for stored in case.lines:
        store.add(channel.StoredLine(stored.address, stored.key_id, list(stored.read), stored.written, stored.verdict))
    for stored in case.after_lines.values():
        store.add_after(channel.StoredLine(stored.address, stored.key_id, list(stored.read), stored.written, stored.verdict))
    switch_word = None if case.switch_word == NO_WORD else case.switch_word
    scrubber = RestoringScrubber(store, case.restore_word)
    return channel.simulate(scrubber, store, case.words, case.after, case.credits, switch_word)


def totals(run):
    counts = {status: 0 for status in range(4)}
    for outcome in run.outcomes:
        counts[outcome.status] += 1
    return counts


# A line reads as stored until it is written back, and clean after that
# unless a dead device keeps its bad share.
def check_run(case, run):
    if len(run.outcomes) != case.credits:
        raise AssertionError(f"{case.name}: {len(run.outcomes)} releases for {case.credits} credits")
    expected = {s.address: expect_code(s) for s in case.lines}
    written = set()
    for outcome in run.outcomes:
        code = 0x0F if outcome.address in written else expected[outcome.address]
        device = 0xF if outcome.device is None else outcome.device
        if (outcome.status << 4) | device != code:
            raise AssertionError(f"{case.name}: line {outcome.address:#x} released {outcome.status}, expected {code:#04x}")
        if outcome.written is not None and not case.dead_devices:
            written.add(outcome.address)
    corrected = {o.address for o in run.outcomes if o.status == sequencer.STATUS_CORRECTED}
    if len({address & 0xFF for address in corrected}) != len(corrected):
        raise AssertionError(f"{case.name}: two corrected lines share a record index")

    missed = 0
    for word in run.events:
        if word >> 60 == sequencer.EVENT_DEADLINE_MISS:
            missed |= 1 << ((word >> 32) & 0x3F)
    if missed & case.quiet_regions or (missed & case.miss_regions) != case.miss_regions:
        raise AssertionError(f"{case.name}: deadline misses in regions {missed:#x}")


# files


def hex_line(value, digits):
    return f"{value:0{digits}x}\n"


def line_bits(shares):
    beats = line.to_beats(shares)
    return sum(beat << (line.BEAT_BITS * b) for b, beat in enumerate(beats))


def expect_code(stored):
    status = sequencer.STATUS_OF[stored.verdict.status]
    device = 0xF if stored.verdict.device is None else stored.verdict.device
    return (status << 4) | device


def write_table(folder, name, values, digits):
    values = list(values) or [0]
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write(hex_line(value, digits))


def write_lines(folder, suffix, lines):
    write_table(folder, f"lines_read{suffix}.hex", (line_bits(s.read) for s in lines), 160)
    write_table(folder, f"lines_written{suffix}.hex", (line_bits(s.written) for s in lines), 160)
    write_table(folder, f"lines_expect{suffix}.hex", (expect_code(s) for s in lines), 2)


def write_case(case, run, folder):
    os.makedirs(folder, exist_ok=True)
    counts = totals(run)
    dead_mask = sum(1 << d for d in case.dead_devices)
    params = [
        len(case.lines),
        len(case.words),
        len(case.keys),
        case.credits,
        dead_mask,
        case.switch_word,
        len(run.events),
        int(case.events_exact),
        counts[sequencer.STATUS_CLEAN],
        counts[sequencer.STATUS_CORRECTED],
        counts[sequencer.STATUS_POISONED],
        case.miss_regions,
        case.quiet_regions,
        run.cycles,
        case.seed,
        case.restore_word,
        int(case.host_lines),
    ]
    write_table(folder, "params.hex", params, 8)
    write_table(folder, "config.hex", case.words, 8)
    write_table(folder, "config_after.hex", case.after, 8)
    write_table(folder, "keys.hex", ((k << 192) | (h << 128) | m for k, m, h in case.keys), 50)
    write_table(folder, "events.hex", run.events, 16)
    write_table(folder, "lines_address.hex", (s.address for s in case.lines), 9)
    write_lines(folder, "", case.lines)
    if case.switch_word != NO_WORD or case.host_lines:
        after = [case.after_lines.get(s.address, s) for s in case.lines]
        write_lines(folder, "_after", after)


def generate(output):
    summary = []
    for build in CASES:
        case = build()
        run = simulate(case)
        check_run(case, run)
        write_case(case, run, os.path.join(output, case.name))
        counts = totals(run)
        summary.append(
            f"{case.name:10} lines {len(case.lines):4} credits {case.credits:4} "
            f"clean {counts[0]:4} corrected {counts[1]:4} poisoned {counts[2]:4} "
            f"events {len(run.events):4} cycles {run.cycles}"
        )
    return summary


def same_tree(first, second):
    comparison = filecmp.dircmp(first, second)
    if comparison.left_only or comparison.right_only or comparison.diff_files or comparison.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(first, second, comparison.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(os.path.join(first, d), os.path.join(second, d)) for d in comparison.common_dirs)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="fail when the committed cases differ from a fresh run")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(scratch)
            shutil.copy(os.path.join(arguments.output, "README.rst"), scratch)
            if not same_tree(scratch, arguments.output):
                print(f"cases in {arguments.output} differ from the model's")
                return 1
        print("cases up to date")
        return 0

    for text in generate(arguments.output):
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
