from collections import deque
from dataclasses import dataclass

import budget
import line
import mac

REGIONS = 64
KEY_IDS = 256
RECORDS = 256
TAGS = 64
EVENT_QUEUE_DEPTH = 8
CREDIT_LIMIT = 255
CREDIT_READY_LIMIT = 240
TIME_MASK = (1 << 32) - 1
LINES_PER_BLOCK = 64

READ_AND_LOCK = 1

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_POISONED = 2
STATUS_ABANDONED = 3

NO_OPERATION = 0x0
STAGE_BASE = 0x1
STAGE_SIZE = 0x2
STAGE_PERIOD = 0x3
REGION_ADD = 0x4
REGION_REMOVE = 0x5
STAGE_KEY = 0x6
KEY_LOAD = 0x7
KEY_REMOVE = 0x8
CONTROL = 0x9
READ_RECORD = 0xA
READ_REGION = 0xB
READ_KEY_STATUS = 0xC

EVENT_CORRECTION = 0x1
EVENT_POISON_REPORT = 0x2
EVENT_LINE_POISONED = 0x3
EVENT_LINE_ABANDONED = 0x4
EVENT_STRAY_RETURN = 0x5
EVENT_EARLY_RETURN = 0x6
EVENT_DEADLINE_MISS = 0x7
EVENT_EVENTS_LOST = 0x8
EVENT_RECORD = 0x9
EVENT_REGION = 0xA
EVENT_KEY_STATUS = 0xB
EVENT_CONFIGURATION_ERROR = 0xD

STATUS_OF = {
    line.CLEAN: STATUS_CLEAN,
    line.PARITY_REPAIR: STATUS_CORRECTED,
    line.CORRECTED: STATUS_CORRECTED,
    line.POISONED: STATUS_POISONED,
}


def configuration_word(code, payload=0):
    return (code << 28) | (payload & 0x0FFF_FFFF)


def request_word(tag, key_id, address):
    return (READ_AND_LOCK << 62) | (tag << 56) | (key_id << 48) | (address & mac.ADDRESS_MASK)


def key_words(mac_key, hash_key):
    staged = (hash_key << 128) | mac_key
    return [
        configuration_word(STAGE_KEY, (w << 24) | ((staged >> (24 * w)) & 0xFF_FFFF))
        for w in range(8)
    ]


def region_words(index, key_id, base, blocks, period):
    return [
        configuration_word(STAGE_BASE, base >> 6),
        configuration_word(STAGE_SIZE, blocks - 1),
        configuration_word(STAGE_PERIOD, period),
        configuration_word(REGION_ADD, (key_id << 6) | index),
    ]


def event_word(code, fields=0):
    return (code << 60) | fields


def line_fields(key_id, address):
    return (key_id << 47) | (address & mac.ADDRESS_MASK)


def later(a, b):
    return ((a - b) & TIME_MASK) < (1 << 31) and a != b


@dataclass
class Region:
    valid: bool = False
    base: int = 0
    lines: int = 0
    period: int = 0
    key_id: int = 0
    cursor: int = 0
    start_current: int = 0
    start_previous: int = 0
    worst: int = 0
    due: int = 0


@dataclass
class Key:
    valid: bool = False
    poison: bool = False
    report_pending: bool = False
    mac_key: int = 0
    hash_key: int = 0


@dataclass
class Record:
    valid: bool = False
    address: int = 0
    key_id: int = 0
    device: int = 0
    count: int = 0


@dataclass
class Entry:
    tag: int
    key_id: int
    address: int
    region: int
    hash_key: int
    pad: int
    issued: int
    returned: bool = False


class Scrubber:
    def __init__(self, lanes=3):
        self.max_in_flight = budget.max_in_flight(lanes)
        self.staged_base = 0
        self.staged_blocks = 1
        self.staged_period = 0
        self.staged_key = 0
        self.regions = [Region() for _ in range(REGIONS)]
        self.keys = [Key() for _ in range(KEY_IDS)]
        self.records = [Record() for _ in range(RECORDS)]
        self.reset()

    # staging values, key maps, region rows and record contents survive reset
    def reset(self):
        self.ticks = 0
        self.tick_remainder = 0
        self.enabled = False
        self.tick_shift = 0
        self.credits = 0
        self.in_flight = {}
        self.next_tag = 0
        self.waiting_word = None
        self.queue = deque()
        self.lost = 0
        for region in self.regions:
            region.valid = False
        for key in self.keys:
            key.valid = False
            key.poison = False
            key.report_pending = False
        for record in self.records:
            record.valid = False

    def advance(self, cycles):
        total = self.tick_remainder + cycles
        self.ticks = (self.ticks + (total >> self.tick_shift)) & TIME_MASK
        self.tick_remainder = total & ((1 << self.tick_shift) - 1)

    # events

    def room(self):
        return len(self.queue) < EVENT_QUEUE_DEPTH

    def raise_event(self, word):
        if self.room():
            self.queue.append(word)
        else:
            self.lost = min(self.lost + 1, 0xFFFF)

    def fill_queue(self):
        for key_id, key in enumerate(self.keys):
            if key.report_pending and self.room():
                self.queue.append(event_word(EVENT_POISON_REPORT, key_id))
                key.report_pending = False
        if self.lost and self.room():
            self.queue.append(event_word(EVENT_EVENTS_LOST, self.lost))
            self.lost = 0

    def take_event(self):
        self.fill_queue()
        if not self.queue:
            return None
        word = self.queue.popleft()
        self.fill_queue()
        return word

    def drain_events(self):
        events = []
        word = self.take_event()
        while word is not None:
            events.append(word)
            word = self.take_event()
        return events

    # configuration

    def key_in_flight(self, key_id):
        return any(entry.key_id == key_id for entry in self.in_flight.values())

    def configure(self, word):
        code = word >> 28
        payload = word & 0x0FFF_FFFF
        if self.must_wait(code, payload):
            self.waiting_word = word
            return False
        self.waiting_word = None

        if code == NO_OPERATION:
            pass
        elif code == STAGE_BASE:
            self.staged_base = payload << 6
        elif code == STAGE_SIZE:
            self.staged_blocks = payload + 1
        elif code == STAGE_PERIOD:
            self.staged_period = payload
        elif code == REGION_ADD:
            self.add_region(payload & 0x3F, (payload >> 6) & 0xFF)
        elif code == REGION_REMOVE:
            self.regions[payload & 0x3F].valid = False
        elif code == STAGE_KEY:
            self.stage_key((payload >> 24) & 0x7, payload & 0xFF_FFFF)
        elif code == KEY_LOAD:
            key = self.keys[payload & 0xFF]
            key.mac_key = self.staged_key & ((1 << 128) - 1)
            key.hash_key = self.staged_key >> 128
            key.valid = True
            key.poison = False
        elif code == KEY_REMOVE:
            self.keys[payload & 0xFF].valid = False
        elif code == CONTROL:
            self.enabled = bool(payload & 1)
            self.tick_shift = (payload >> 1) & 0x1F
            self.tick_remainder = 0
        elif code == READ_RECORD:
            self.queue.append(self.record_event(payload & 0xFF))
        elif code == READ_REGION:
            self.queue.append(self.region_event(payload & 0x3F))
        elif code == READ_KEY_STATUS:
            self.queue.append(self.key_status_event(payload & 0xFF))
        else:
            self.raise_event(event_word(EVENT_CONFIGURATION_ERROR, word))
        return True

    def must_wait(self, code, payload):
        if code in (REGION_ADD, REGION_REMOVE):
            return bool(self.in_flight)
        if code in (KEY_LOAD, KEY_REMOVE):
            return self.key_in_flight(payload & 0xFF)
        if code in (READ_RECORD, READ_REGION, READ_KEY_STATUS):
            return not self.room()
        return False

    def stage_key(self, number, data):
        shift = 24 * number
        self.staged_key &= ~(0xFF_FFFF << shift)
        self.staged_key |= data << shift

    # a region starts with both pass starts at the present time, so its first
    # due time is the present time plus its period
    def add_region(self, index, key_id):
        self.regions[index] = Region(
            valid=True,
            base=self.staged_base,
            lines=self.staged_blocks * LINES_PER_BLOCK,
            period=self.staged_period,
            key_id=key_id,
            cursor=0,
            start_current=self.ticks,
            start_previous=self.ticks,
            worst=0,
            due=(self.ticks + self.staged_period) & TIME_MASK,
        )

    def record_event(self, index):
        record = self.records[index]
        fields = (
            (int(record.valid) << 59)
            | (record.device << 55)
            | (record.count << 39)
            | line_fields(record.key_id, record.address)
        )
        return event_word(EVENT_RECORD, fields)

    def region_event(self, index):
        region = self.regions[index]
        fields = (int(region.valid) << 59) | (index << 32) | region.worst
        return event_word(EVENT_REGION, fields)

    def key_status_event(self, key_id):
        key = self.keys[key_id]
        fields = (
            (int(key.valid) << 10)
            | (int(key.poison) << 9)
            | (int(key.report_pending) << 8)
            | key_id
        )
        return event_word(EVENT_KEY_STATUS, fields)

    # credits

    def credit_ready(self):
        return self.credits <= CREDIT_READY_LIMIT

    def grant(self, count):
        self.credits = min(self.credits + count, CREDIT_LIMIT)

    # region choice and read issue

    def eligible(self, index):
        region = self.regions[index]
        if not region.valid or not self.keys[region.key_id].valid:
            return False
        if self.waiting_word is not None:
            code = self.waiting_word >> 28
            if code in (KEY_LOAD, KEY_REMOVE) and (self.waiting_word & 0xFF) == region.key_id:
                return False
        return True

    # The block repeats its choice at least every 128 cycles. The model
    # repeats it before every read, which gives the same order except for up
    # to 128 cycles after a region or a key becomes eligible.
    def choose_region(self):
        best = None
        for index in range(REGIONS):
            if not self.eligible(index):
                continue
            if best is None or later(self.regions[best].due, self.regions[index].due):
                best = index
        return best

    def free_tag(self):
        for step in range(TAGS):
            tag = (self.next_tag + step) % TAGS
            if tag not in self.in_flight:
                return tag
        return None

    def can_issue(self):
        if not self.enabled or self.credits == 0:
            return False
        if len(self.in_flight) >= self.max_in_flight:
            return False
        if self.waiting_word is not None and (self.waiting_word >> 28) in (REGION_ADD, REGION_REMOVE):
            return False
        return True

    def issue(self, now):
        if not self.can_issue():
            return None
        index = self.choose_region()
        if index is None:
            return None
        region = self.regions[index]
        key = self.keys[region.key_id]
        tag = self.free_tag()
        address = region.base + region.cursor
        entry = Entry(
            tag=tag,
            key_id=region.key_id,
            address=address,
            region=index,
            hash_key=key.hash_key,
            pad=mac.pad(key.mac_key, region.key_id, address),
            issued=now,
        )
        self.in_flight[tag] = entry
        self.next_tag = (tag + 1) % TAGS
        self.credits -= 1

        region.cursor += 1
        if region.cursor == region.lines:
            region.cursor = 0
            self.end_pass(index)
        return entry

    def end_pass(self, index):
        region = self.regions[index]
        revisit = (self.ticks - region.start_previous) & TIME_MASK
        region.worst = max(region.worst, revisit)
        if revisit > region.period:
            self.raise_event(event_word(EVENT_DEADLINE_MISS, (index << 32) | revisit))
        region.start_previous = region.start_current
        region.start_current = self.ticks
        region.due = (region.start_previous + region.period) & TIME_MASK

    # returns and releases

    def accept_return(self, tag, now):
        entry = self.in_flight.get(tag)
        if entry is None or entry.returned:
            self.raise_event(event_word(EVENT_STRAY_RETURN, tag))
            return None
        if now - entry.issued < 16:
            self.raise_event(event_word(EVENT_EARLY_RETURN, tag))
        entry.returned = True
        return entry

    def judge(self, entry, shares):
        return line.judge(shares, entry.hash_key, entry.pad)

    def release(self, tag, verdict):
        entry = self.in_flight.pop(tag)
        if verdict.status in (line.PARITY_REPAIR, line.CORRECTED):
            self.record_correction(entry, verdict.device)
        elif verdict.status == line.POISONED:
            self.poison(entry)
        return STATUS_OF[verdict.status]

    def abandon(self, tag):
        entry = self.in_flight.pop(tag)
        self.raise_event(event_word(EVENT_LINE_ABANDONED, line_fields(entry.key_id, entry.address)))
        return STATUS_ABANDONED

    def record_correction(self, entry, device):
        record = self.records[entry.address & 0xFF]
        repeat = record.valid and record.address == entry.address and record.device == device
        if repeat:
            record.count = min(record.count + 1, 255)
        else:
            self.records[entry.address & 0xFF] = Record(True, entry.address, entry.key_id, device, 1)
            record = self.records[entry.address & 0xFF]
        fields = (
            (int(repeat) << 59)
            | (device << 55)
            | (record.count << 39)
            | line_fields(entry.key_id, entry.address)
        )
        self.raise_event(event_word(EVENT_CORRECTION, fields))

    def poison(self, entry):
        key = self.keys[entry.key_id]
        if not key.poison:
            key.poison = True
            key.report_pending = True
            self.fill_queue()
        self.raise_event(event_word(EVENT_LINE_POISONED, line_fields(entry.key_id, entry.address)))
