# ============================================================================
# test_check.py
# Bucket and drop log reads of the case checker
# ============================================================================

import os
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "tests", "tb"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import casekit        # noqa: E402
import check_case     # noqa: E402
from refmodel import codes                   # noqa: E402
from refmodel.hashing import Key             # noqa: E402

KEY   = Key(1, codes.PROTOCOL_UDP, 0x0A010203, 0x0A640001, 20000, 53, codes.PATH_ENCRYPTED)
OTHER = Key(1, codes.PROTOCOL_UDP, 0x0A010204, 0x0A640001, 20001, 53, codes.PATH_ENCRYPTED)


def parity(word):
    return bin(word).count("1") & 1


def way_words(key, state=codes.TCP_OPEN, last_seen=5):
    """State word and key word of one way of a bucket."""
    value = key.value()
    state_word = 1 << 70 | key.path << 69 | state << 66 | last_seen << 51 | value & ((1 << 47) - 1)
    key_word = value >> 47
    return [parity(state_word) << 71 | state_word, parity(key_word) << 71 | key_word]


EMPTY_WAY = [0, 0]


def bucket_entry(*keys):
    return {"address": codes.SRAM_BUCKET, "count": 4, "mask": (1 << 72) - 1, "bucket": 5,
            "expect": [tuple(sorted(key.path << 118 | key.value() for key in keys))],
            "any_of_keys": True, "model": 1}


def check(entry, values):
    report = check_case.Report()
    check_case.check_read(report, "probe", entry, values, {})
    return report.errors


class BucketRead(unittest.TestCase):
    def test_key_in_either_way_passes(self):
        self.assertEqual(check(bucket_entry(KEY), way_words(KEY) + EMPTY_WAY), [])
        self.assertEqual(check(bucket_entry(KEY), EMPTY_WAY + way_words(KEY)), [])
        self.assertEqual(check(bucket_entry(KEY, OTHER), way_words(OTHER) + way_words(KEY)), [])

    def test_empty_bucket_passes_only_when_expected(self):
        self.assertEqual(check(bucket_entry(), [0, 0, 0, 0]), [])
        self.assertEqual(len(check(bucket_entry(KEY), [0, 0, 0, 0])), 1)

    def test_other_key_fails(self):
        self.assertEqual(len(check(bucket_entry(KEY), way_words(OTHER) + EMPTY_WAY)), 1)
        self.assertEqual(len(check(bucket_entry(), way_words(OTHER) + EMPTY_WAY)), 1)

    def test_other_path_fails(self):
        clear = Key(*[getattr(KEY, name) for name in ("link", "protocol", "inside_addr",
                                                       "outside_addr", "inside_port",
                                                       "outside_port")], codes.PATH_CLEAR)
        self.assertEqual(len(check(bucket_entry(KEY), way_words(clear) + EMPTY_WAY)), 1)

    def test_invalid_way_is_not_a_key(self):
        words = way_words(KEY)
        words[0] &= ~(1 << 70)
        self.assertEqual(len(check(bucket_entry(KEY), words + EMPTY_WAY)), 1)

    def test_short_read_fails(self):
        self.assertEqual(len(check(bucket_entry(KEY), way_words(KEY))), 1)


RECORD = [0x70210005, 0x0A640901, 0x0A000901, 0x00000000]


def log_entry(words):
    return {"address": codes.REG_DROP_LOG_DATA, "count": len(words), "mask": 0xFFFFFFFF,
            "expect": [words], "any_of_words": True, "empty_first": True, "model": 1}


class EmptyLogRead(unittest.TestCase):
    EXPECTED = RECORD + [0, 0, 0, 0]

    def test_record_after_empty_words_passes(self):
        for lead in range(5):
            observed = ([0] * lead + RECORD + [0] * 4)[:8]
            self.assertEqual(check(log_entry(self.EXPECTED), observed), [], observed)

    def test_lost_first_word_fails(self):
        observed = [0] + RECORD[1:] + [0] * 4
        self.assertEqual(len(check(log_entry(self.EXPECTED), observed)), 1)

    def test_missing_record_fails(self):
        self.assertEqual(len(check(log_entry(self.EXPECTED), [0] * 8)), 1)

    def test_cut_record_fails(self):
        observed = [0] * 6 + RECORD[:2]
        self.assertEqual(len(check(log_entry(self.EXPECTED), observed)), 1)

    def test_other_record_fails(self):
        observed = [RECORD[0] ^ 0x1000] + RECORD[1:] + [0] * 4
        self.assertEqual(len(check(log_entry(self.EXPECTED), observed)), 1)


class CaseRequests(unittest.TestCase):
    def started(self):
        case = casekit.Case("probe", "A")
        case.start()
        return case

    def test_empty_first_needs_a_drop_log_burst(self):
        case = self.started()
        with self.assertRaises(casekit.CaseError):
            case.read("status", codes.REG_STATUS, 2, model=True, empty_first=True)
        with self.assertRaises(casekit.CaseError):
            case.read("single", codes.REG_DROP_LOG_DATA, 1, model=True, empty_first=True)

    def test_script_lines(self):
        case = self.started()
        case.read_bucket("bucket", 70000)
        case.flip_rule_bit(15, 15, 60)
        case.sample_led("led", 0x7)
        self.assertEqual(case.script[-3:], ["B bucket 70000", "F 15 15 60", "G led"])
        self.assertNotIn("+rule_flip=15,15,60", case.plusargs)
        with self.assertRaises(casekit.CaseError):
            case.flip_rule_bit(15, 14, 60)


if __name__ == "__main__":
    unittest.main()
