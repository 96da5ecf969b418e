from dataclasses import dataclass, field

from mac import WORD_MASK, hash_horner

DATA_DEVICES = 8
MAC_DEVICE = 8
PARITY_DEVICE = 9
DEVICES = 10
BEATS = 4
BEAT_BITS = 16 * DEVICES

CLEAN = "clean"
PARITY_REPAIR = "parity_repair"
CORRECTED = "corrected"
POISONED = "poisoned"


@dataclass
class Verdict:
    status: str
    device: int = None
    syndrome: int = 0
    candidates: list = field(default_factory=list)
    written: list = None


def syndrome(shares):
    result = 0
    for share in shares:
        result ^= share
    return result


def build(words, h, line_pad):
    shares = [word & WORD_MASK for word in words]
    shares.append(hash_horner(shares, h) ^ line_pad)
    shares.append(syndrome(shares))
    return shares


def to_beats(shares):
    beats = []
    for b in range(BEATS):
        beat = 0
        for d in range(DEVICES):
            beat |= ((shares[d] >> (16 * b)) & 0xFFFF) << (16 * d)
        beats.append(beat)
    return beats


def from_beats(beats):
    shares = [0] * DEVICES
    for b, beat in enumerate(beats):
        for d in range(DEVICES):
            shares[d] |= ((beat >> (16 * d)) & 0xFFFF) << (16 * b)
    return shares


def mac_matches(shares, h, line_pad):
    return hash_horner(shares[:DATA_DEVICES], h) ^ line_pad == shares[MAC_DEVICE]


def candidate_matches(shares, h, line_pad, device, line_syndrome):
    if device == MAC_DEVICE:
        expected = hash_horner(shares[:DATA_DEVICES], h) ^ line_pad
        return shares[MAC_DEVICE] ^ line_syndrome == expected
    rebuilt = list(shares[:DATA_DEVICES])
    rebuilt[device] ^= line_syndrome
    return hash_horner(rebuilt, h) ^ line_pad == shares[MAC_DEVICE]


def judge(shares, h, line_pad):
    line_syndrome = syndrome(shares)
    if mac_matches(shares, h, line_pad):
        if line_syndrome == 0:
            return Verdict(CLEAN)
        written = list(shares)
        written[PARITY_DEVICE] ^= line_syndrome
        return Verdict(PARITY_REPAIR, PARITY_DEVICE, line_syndrome, [], written)

    # with a zero syndrome every candidate equals the line as read
    if line_syndrome == 0:
        return Verdict(POISONED)

    candidates = [
        candidate_matches(shares, h, line_pad, j, line_syndrome)
        for j in range(MAC_DEVICE + 1)
    ]
    if candidates.count(True) != 1:
        return Verdict(POISONED, None, line_syndrome, candidates)
    device = candidates.index(True)
    written = list(shares)
    written[device] ^= line_syndrome
    return Verdict(CORRECTED, device, line_syndrome, candidates, written)
