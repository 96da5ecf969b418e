import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aes
import budget
import line
import mac
import sequencer

FIPS_KEY = 0x000102030405060708090A0B0C0D0E0F
FIPS_PLAINTEXT = 0x00112233445566778899AABBCCDDEEFF
FIPS_CIPHERTEXT = 0x69C4E0D86A7B0430D8CDB78070B4C55A


def random_line(generator):
    h = generator.getrandbits(64)
    mac_key = generator.getrandbits(128)
    key_id = generator.getrandbits(8)
    address = generator.getrandbits(34)
    line_pad = mac.pad(mac_key, key_id, address)
    words = [generator.getrandbits(64) for _ in range(8)]
    return h, line_pad, line.build(words, h, line_pad)


def nonzero_word(generator):
    return generator.getrandbits(63) + 1


class AesTest(unittest.TestCase):
    def test_fips197_appendix_c1(self):
        self.assertEqual(aes.encrypt(FIPS_KEY, FIPS_PLAINTEXT), FIPS_CIPHERTEXT)

    def test_pad_is_low_half_of_block_cipher(self):
        block = (0xA5 << 120) | 0x3_1234_5678
        self.assertEqual(mac.pad_block(0xA5, 0x3_1234_5678), block)
        expected = aes.encrypt(FIPS_KEY, block) & mac.WORD_MASK
        self.assertEqual(mac.pad(FIPS_KEY, 0xA5, 0x3_1234_5678), expected)


class HashTest(unittest.TestCase):
    def test_multiply_reduces_by_polynomial(self):
        x_63 = 1 << 63
        self.assertEqual(mac.multiply(x_63, 2), 0x1B)
        self.assertEqual(mac.multiply(1, 0xDEADBEEF), 0xDEADBEEF)

    def test_split_matches_horner_on_random_lines(self):
        generator = random.Random(11)
        for _ in range(200):
            h = generator.getrandbits(64)
            words = [generator.getrandbits(64) for _ in range(8)]
            self.assertEqual(mac.hash_split(words, h), mac.hash_horner(words, h))

    def test_split_matches_horner_on_single_words(self):
        generator = random.Random(12)
        h = generator.getrandbits(64)
        for i in range(8):
            words = [0] * 8
            words[i] = 1
            self.assertEqual(mac.hash_horner(words, h), mac.power(h, 8 - i))
            self.assertEqual(mac.hash_split(words, h), mac.power(h, 8 - i))

    def test_second_word_hashes_to_h7(self):
        h = 0x0123_4567_89AB_CDEF
        words = [0, 1, 0, 0, 0, 0, 0, 0]
        self.assertEqual(mac.hash_split(words, h), mac.power(h, 7))
        self.assertNotEqual(mac.hash_split(words, h), mac.power(h, 9))


class LineTest(unittest.TestCase):
    def test_beats_round_trip(self):
        generator = random.Random(21)
        _, _, shares = random_line(generator)
        beats = line.to_beats(shares)
        self.assertTrue(all(beat < 1 << line.BEAT_BITS for beat in beats))
        self.assertEqual(line.from_beats(beats), shares)
        self.assertEqual(beats[1] & 0xFFFF, (shares[0] >> 16) & 0xFFFF)
        self.assertEqual(beats[3] >> 144, shares[9] >> 48)

    def test_clean_line(self):
        generator = random.Random(22)
        for _ in range(20):
            h, line_pad, shares = random_line(generator)
            self.assertEqual(line.syndrome(shares), 0)
            self.assertEqual(line.judge(shares, h, line_pad).status, line.CLEAN)

    def test_each_single_device_fault(self):
        generator = random.Random(23)
        for device in range(line.DEVICES):
            for _ in range(5):
                h, line_pad, shares = random_line(generator)
                read = list(shares)
                read[device] ^= nonzero_word(generator)
                verdict = line.judge(read, h, line_pad)
                expected = line.PARITY_REPAIR if device == 9 else line.CORRECTED
                self.assertEqual(verdict.status, expected)
                self.assertEqual(verdict.device, device)
                self.assertEqual(verdict.written, shares)

    def test_two_device_faults_poison(self):
        generator = random.Random(24)
        for first in range(line.DEVICES):
            for second in range(first + 1, line.DEVICES):
                h, line_pad, shares = random_line(generator)
                read = list(shares)
                read[first] ^= nonzero_word(generator)
                read[second] ^= nonzero_word(generator)
                verdict = line.judge(read, h, line_pad)
                self.assertEqual(verdict.status, line.POISONED)
                self.assertIsNone(verdict.written)

    def test_mismatch_with_zero_syndrome_poisons(self):
        generator = random.Random(25)
        h, line_pad, shares = random_line(generator)
        error = nonzero_word(generator)
        read = list(shares)
        read[2] ^= error
        read[5] ^= error
        self.assertEqual(line.syndrome(read), 0)
        verdict = line.judge(read, h, line_pad)
        self.assertEqual(verdict.status, line.POISONED)
        self.assertEqual(verdict.candidates, [])

    def test_wrong_pad_poisons(self):
        generator = random.Random(26)
        h, line_pad, shares = random_line(generator)
        verdict = line.judge(shares, h, line_pad ^ 1)
        self.assertEqual(verdict.status, line.POISONED)


class BudgetTest(unittest.TestCase):
    def test_lane_cycles(self):
        self.assertEqual([budget.lane_cycles(n) for n in (2, 3, 4)], [33, 23, 17])

    def test_max_in_flight(self):
        self.assertEqual([budget.max_in_flight(n) for n in (2, 3, 4)], [6, 8, 8])

    def test_release_meets_lock_timeout(self):
        for lanes in (2, 3, 4):
            self.assertLessEqual(budget.worst_release(lanes), budget.LOCK_TIMEOUT)
            beyond = budget.worst_release(lanes) + budget.lane_cycles(lanes)
            if budget.admission_bound(lanes) <= budget.IN_FLIGHT_ENTRIES:
                self.assertGreater(beyond, budget.LOCK_TIMEOUT)

    def test_read_latency_bound(self):
        self.assertEqual([budget.max_read_latency(n) for n in (2, 3, 4)], [116, 164, 164])


def configured(lanes=3, regions=((0, 0x11, 0x1000, 1, 100),), keys=(0x11,)):
    scrubber = sequencer.Scrubber(lanes)
    words = []
    for key_id in keys:
        words += sequencer.key_words(0x0F0E_0D0C_0B0A_0908_0706_0504_0302_0100 + key_id, 0x1234 + key_id)
        words.append(sequencer.configuration_word(sequencer.KEY_LOAD, key_id))
    for region in regions:
        words += sequencer.region_words(*region)
    words.append(sequencer.configuration_word(sequencer.CONTROL, 1))
    for word in words:
        assert scrubber.configure(word)
    scrubber.grant(15)
    return scrubber


def clean_shares(scrubber, entry, generator):
    words = [generator.getrandbits(64) for _ in range(8)]
    return line.build(words, entry.hash_key, entry.pad)


class SequencerTest(unittest.TestCase):
    def test_key_staging(self):
        scrubber = configured()
        key = scrubber.keys[0x11]
        self.assertTrue(key.valid)
        self.assertEqual(key.mac_key, 0x0F0E_0D0C_0B0A_0908_0706_0504_0302_0111)
        self.assertEqual(key.hash_key, 0x1245)

    def test_request_format_and_cursor(self):
        scrubber = configured()
        entry = scrubber.issue(0)
        word = sequencer.request_word(entry.tag, entry.key_id, entry.address)
        self.assertEqual(word >> 62, 1)
        self.assertEqual((word >> 48) & 0xFF, 0x11)
        self.assertEqual(word & mac.ADDRESS_MASK, 0x1000)
        self.assertEqual(scrubber.issue(1).address, 0x1001)
        self.assertEqual(scrubber.credits, 13)

    def test_in_flight_limit(self):
        for lanes, limit in ((2, 6), (3, 8), (4, 8)):
            scrubber = configured(lanes)
            issued = [scrubber.issue(t) for t in range(12)]
            self.assertEqual(sum(entry is not None for entry in issued), limit)

    def test_tags_skip_lines_in_flight(self):
        scrubber = configured()
        scrubber.grant(200)
        generator = random.Random(31)
        first = scrubber.issue(0)
        for t in range(1, 64):
            entry = scrubber.issue(t)
            scrubber.accept_return(entry.tag, t + 20)
            scrubber.release(entry.tag, scrubber.judge(entry, clean_shares(scrubber, entry, generator)))
        self.assertEqual(scrubber.issue(64).tag, 1)

    def test_credit_limits(self):
        scrubber = sequencer.Scrubber()
        for _ in range(16):
            scrubber.grant(15)
        self.assertEqual(scrubber.credits, 240)
        self.assertTrue(scrubber.credit_ready())
        scrubber.grant(15)
        self.assertEqual(scrubber.credits, 255)
        self.assertFalse(scrubber.credit_ready())

    def test_earliest_due_first_with_ties_to_lower_index(self):
        regions = ((3, 0x11, 0x3000, 1, 50), (1, 0x11, 0x1000, 1, 50), (2, 0x11, 0x2000, 1, 20))
        scrubber = configured(regions=regions)
        self.assertEqual(scrubber.issue(0).region, 2)
        scrubber.regions[2].valid = False
        self.assertEqual(scrubber.issue(1).region, 1)

    def test_region_packet_waits_for_no_line_in_flight(self):
        scrubber = configured()
        entry = scrubber.issue(0)
        remove = sequencer.configuration_word(sequencer.REGION_REMOVE, 0)
        self.assertFalse(scrubber.configure(remove))
        self.assertIsNone(scrubber.issue(1))
        scrubber.accept_return(entry.tag, 20)
        scrubber.release(entry.tag, scrubber.judge(entry, clean_shares(scrubber, entry, random.Random(32))))
        self.assertTrue(scrubber.configure(remove))
        self.assertFalse(scrubber.regions[0].valid)

    def test_key_load_waits_for_its_own_lines_only(self):
        regions = ((0, 0x11, 0x1000, 1, 50), (1, 0x22, 0x2000, 1, 60))
        scrubber = configured(regions=regions, keys=(0x11, 0x22))
        entry = scrubber.issue(0)
        load = sequencer.configuration_word(sequencer.KEY_LOAD, 0x11)
        self.assertFalse(scrubber.configure(load))
        self.assertEqual(scrubber.issue(1).key_id, 0x22)
        scrubber.accept_return(entry.tag, 20)
        scrubber.release(entry.tag, scrubber.judge(entry, clean_shares(scrubber, entry, random.Random(33))))
        self.assertTrue(scrubber.configure(load))
        self.assertEqual(scrubber.issue(2).key_id, 0x11)

    def test_pass_end_and_deadline_miss(self):
        scrubber = configured(regions=((4, 0x11, 0x1000, 1, 30),))
        scrubber.grant(100)
        for t in range(64):
            scrubber.advance(1)
            entry = scrubber.issue(t)
            scrubber.in_flight.pop(entry.tag)
        region = scrubber.regions[4]
        self.assertEqual(region.cursor, 0)
        self.assertEqual(region.worst, 64)
        self.assertEqual(region.due, 30)
        self.assertEqual(scrubber.drain_events(), [(0x7 << 60) | (4 << 32) | 64])

    def test_poison_report_once_and_first(self):
        scrubber = configured()
        generator = random.Random(34)
        events = []
        for t in range(2):
            entry = scrubber.issue(t)
            shares = clean_shares(scrubber, entry, generator)
            shares[3] ^= 1
            shares[4] ^= 2
            status = scrubber.release(entry.tag, scrubber.judge(entry, shares))
            self.assertEqual(status, sequencer.STATUS_POISONED)
            events += scrubber.drain_events()
        self.assertEqual([word >> 60 for word in events], [0x2, 0x3, 0x3])
        self.assertEqual(events[0], (0x2 << 60) | 0x11)
        self.assertEqual(events[1] & mac.ADDRESS_MASK, 0x1000)

    def test_repeated_correction_counts(self):
        scrubber = configured()
        scrubber.grant(150)
        generator = random.Random(35)
        for t in range(134):
            entry = scrubber.issue(t)
            shares = clean_shares(scrubber, entry, generator)
            if entry.address == 0x1005:
                shares[6] ^= 0xFF
            scrubber.release(entry.tag, scrubber.judge(entry, shares))
        corrections = [w for w in scrubber.drain_events() if w >> 60 == 0x1]
        self.assertEqual(len(corrections), 3)
        self.assertEqual([(w >> 59) & 1 for w in corrections], [0, 1, 1])
        self.assertEqual([(w >> 39) & 0xFF for w in corrections], [1, 2, 3])
        self.assertEqual({(w >> 55) & 0xF for w in corrections}, {6})

    def test_full_queue_drops_and_counts(self):
        scrubber = configured()
        for tag in range(10, 20):
            scrubber.accept_return(tag, 0)
        self.assertEqual(scrubber.lost, 2)
        events = scrubber.drain_events()
        self.assertEqual([word >> 60 for word in events], [0x5] * 8 + [0x8])
        self.assertEqual(events[-1] & 0xFFFF, 2)

    def test_early_stray_and_abandoned(self):
        scrubber = configured()
        entry = scrubber.issue(100)
        self.assertIsNotNone(scrubber.accept_return(entry.tag, 110))
        self.assertIsNone(scrubber.accept_return(entry.tag, 111))
        self.assertEqual(scrubber.abandon(entry.tag), sequencer.STATUS_ABANDONED)
        events = scrubber.drain_events()
        self.assertEqual([word >> 60 for word in events], [0x6, 0x5, 0x4])
        self.assertEqual(events[2], (0x4 << 60) | (0x11 << 47) | 0x1000)
        self.assertFalse(scrubber.in_flight)

    def test_reset_keeps_contents_and_clears_valid_bits(self):
        scrubber = configured()
        scrubber.issue(0)
        scrubber.reset()
        self.assertFalse(scrubber.regions[0].valid)
        self.assertFalse(scrubber.keys[0x11].valid)
        self.assertEqual(scrubber.keys[0x11].hash_key, 0x1245)
        self.assertEqual((scrubber.credits, len(scrubber.in_flight), scrubber.next_tag), (0, 0, 0))


if __name__ == "__main__":
    unittest.main()
