import heapq
from dataclasses import dataclass, field

import budget
import line

ISSUE_INTERVAL = 24
BEAT_CYCLES = 4
CLEAN_RELEASE_CYCLES = 28
CREDIT_GRANT = 15


@dataclass
class StoredLine:
    address: int
    key_id: int
    read: list
    written: list
    verdict: object


class LineStore:
    def __init__(self, dead_devices=()):
        self.lines = {}
        self.after = {}
        self.dead_devices = set(dead_devices)
        self.switch_key = None
        self.switched = False

    def add(self, stored):
        self.lines[stored.address] = stored

    def add_after(self, stored):
        self.after[stored.address] = stored

    def entry(self, address, key_id):
        if self.switched and key_id == self.switch_key and address in self.after:
            return self.after[address]
        return self.lines[address]

    def current(self, address, key_id):
        return self.entry(address, key_id).read

    # dead devices keep the value they return, whatever is written to them
    def write(self, address, key_id, shares):
        stored = self.entry(address, key_id)
        stored.read = [
            stored.read[d] if d in self.dead_devices else shares[d]
            for d in range(line.DEVICES)
        ]


@dataclass
class Outcome:
    address: int
    key_id: int
    status: int
    device: int
    written: list


@dataclass
class Run:
    cycles: int = 0
    requests: list = field(default_factory=list)
    outcomes: list = field(default_factory=list)
    events: list = field(default_factory=list)


def simulate(
    scrubber,
    store,
    words,
    after,
    credits,
    switch_word=None,
    latency=budget.max_read_latency(3),
    lanes=3,
    limit=2_000_000,
):
    run = Run()
    pending_words = list(zip(after, range(len(words)), words))
    credits_left = credits
    next_issue = 0
    returns = []
    releases = []
    lanes_free = 0
    released = 0

    for now in range(limit):
        scrubber.advance(1)

        if credits_left and scrubber.credit_ready():
            count = min(CREDIT_GRANT, credits_left)
            scrubber.grant(count)
            credits_left -= count

        if pending_words and released >= pending_words[0][0]:
            _, index, word = pending_words[0]
            if scrubber.configure(word):
                pending_words.pop(0)
                if index == switch_word:
                    store.switch_key = word & 0xFF
                    store.switched = True

        if now >= next_issue:
            entry = scrubber.issue(now)
            if entry is not None:
                run.requests.append(entry)
                heapq.heappush(returns, (now + latency, entry.tag))
                next_issue = now + ISSUE_INTERVAL

        while returns and returns[0][0] <= now:
            _, tag = heapq.heappop(returns)
            entry = scrubber.accept_return(tag, now)
            shares = store.current(entry.address, entry.key_id)
            verdict = scrubber.judge(entry, shares)
            if verdict.status == line.CLEAN:
                finish = now + BEAT_CYCLES + CLEAN_RELEASE_CYCLES
            else:
                start = max(now + BEAT_CYCLES + budget.VERDICT_CYCLES, lanes_free)
                lanes_free = start + budget.lane_cycles(lanes)
                finish = start + budget.OWN_TRIAL_CYCLES
            heapq.heappush(releases, (finish, tag, verdict))

        while releases and releases[0][0] <= now:
            _, tag, verdict = heapq.heappop(releases)
            entry = scrubber.in_flight[tag]
            status = scrubber.release(tag, verdict)
            if verdict.written is not None:
                store.write(entry.address, entry.key_id, verdict.written)
            run.outcomes.append(Outcome(entry.address, entry.key_id, status, verdict.device, verdict.written))
            released += 1

        run.events += scrubber.drain_events()

        idle = not (credits_left or scrubber.credits or scrubber.in_flight)
        if idle and not pending_words:
            run.cycles = now + 1
            return run

    raise RuntimeError(f"run did not finish within {limit} cycles")
