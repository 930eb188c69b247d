# ============================================================================
# test_refmodel.py
# Known-answer tests of the reference model
# ============================================================================

import os
import sys
import unittest
import zlib
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from refmodel import codes, frames                                     # noqa: E402
from refmodel.frames import TCP_ACK, TCP_FIN, TCP_RST, TCP_SYN        # noqa: E402
from refmodel.hashing import Key, buckets, mix, rotl, SBOX            # noqa: E402
from refmodel.hashing import secret_from_words                        # noqa: E402
from refmodel.image import Rule, RuleSet, build_image, check_image    # noqa: E402
from refmodel.image import parse_image                                # noqa: E402
from refmodel.product import FrameEvent, HostEvent, ModelError, Product  # noqa: E402
from refmodel.product import receive_counters                         # noqa: E402
from refmodel.product import MIGRATION_LATEST, TURN_SLACK              # noqa: E402
from refmodel.table import ConnectionTable, TableFull, bucket_now, next_state  # noqa: E402
from refmodel.verdict import classify                                 # noqa: E402

T0, U0, P0, C0 = 0, 1, 2, 3
INSIDE_HOST  = "10.0.0.1"
OUTSIDE_HOST = "10.1.0.1"


def udp_frame(source, destination, source_port, destination_port, tag=0):
    packet = frames.ipv4(source, destination, codes.PROTOCOL_UDP,
                         frames.udp(source_port, destination_port, tag.to_bytes(4, "big")))
    return frames.ethernet(frames.mac(1), frames.mac(2), frames.ETHERTYPE_IPV4, packet)


def tcp_frame(source, destination, source_port, destination_port, flags, tag=0):
    packet = frames.ipv4(source, destination, codes.PROTOCOL_TCP,
                         frames.tcp(source_port, destination_port, flags,
                                    tag.to_bytes(4, "big")))
    return frames.ethernet(frames.mac(1), frames.mac(2), frames.ETHERTYPE_IPV4, packet)


def header_of(frame):
    return frames.parse(frame).header


# ----------------------------------------------------------------------------
# Frames and parser
# ----------------------------------------------------------------------------


class FrameTests(unittest.TestCase):
    def test_crc_check_value(self):
        self.assertEqual(zlib.crc32(b"123456789"), 0xCBF43926)

    def test_fcs_residue(self):
        frame = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53)
        self.assertEqual(len(frame), 64)
        self.assertEqual(zlib.crc32(frame), 0x2144DF1C)

    def test_parse_udp(self):
        header = header_of(udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53))
        self.assertEqual((header.protocol, header.src_addr, header.dst_addr),
                         (17, 0x0A000001, 0x0A010001))
        self.assertEqual((header.src_port, header.dst_port, header.l4_valid), (1000, 53, True))

    def test_parse_icmp_ports(self):
        echo = frames.ipv4(INSIDE_HOST, OUTSIDE_HOST, 1, frames.icmp(8, 0, identifier=0x1234))
        header = header_of(frames.ethernet(frames.mac(1), frames.mac(2), 0x0800, echo))
        self.assertEqual((header.src_port, header.dst_port), (0x1234, 0x1234))
        unreachable = frames.ipv4(INSIDE_HOST, OUTSIDE_HOST, 1, frames.icmp(3, 1))
        header = header_of(frames.ethernet(frames.mac(1), frames.mac(2), 0x0800, unreachable))
        self.assertEqual((header.src_port, header.dst_port), (0x0301, 0x0301))

    def test_parse_rejects(self):
        good = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1, 2)
        bad_fcs = good[:-1] + bytes([good[-1] ^ 1])
        self.assertEqual(frames.parse(bad_fcs).status, "fcs")
        self.assertEqual(frames.parse(good, rx_error=True).status, "symbol")
        runt = frames.ethernet(frames.mac(1), frames.mac(2), 0x0800, b"", pad=False)
        self.assertEqual(frames.parse(runt).status, "length")
        ipv6 = frames.ethernet(frames.mac(1), frames.mac(2), 0x86DD, bytes(46))
        self.assertEqual(frames.parse(ipv6).status, "not_ip")
        tagged = frames.ethernet(frames.mac(1), frames.mac(2), 0x8100, bytes(46))
        self.assertEqual(frames.parse(tagged).status, "not_ip")
        checksum = frames.ipv4(INSIDE_HOST, OUTSIDE_HOST, 17, frames.udp(1, 2), bad_checksum=True)
        self.assertEqual(frames.parse(frames.ethernet(frames.mac(1), frames.mac(2), 0x0800,
                                                      checksum)).status, "not_ip")

    def test_nonfirst_fragment_has_no_ports(self):
        packet = frames.ipv4(INSIDE_HOST, OUTSIDE_HOST, 17, bytes(40), fragment_offset=185)
        header = header_of(frames.ethernet(frames.mac(1), frames.mac(2), 0x0800, packet))
        self.assertTrue(header.nonfirst_frag)
        self.assertFalse(header.l4_valid)
        self.assertEqual((header.src_port, header.dst_port), (0, 0))


# ----------------------------------------------------------------------------
# Rule image
# ----------------------------------------------------------------------------


class ImageTests(unittest.TestCase):
    def test_rule_record(self):
        rule = Rule(action=codes.ACTION_BYPASS, roles=(0,), protocol=17,
                    src_addr="10.0.0.0", src_length=8, dst_addr="192.168.1.1", dst_length=32,
                    dst_ports=(53, 53))
        expected = bytes.fromhex("53 01 11 08 20 0000 0A000000 C0A80101 0000 FFFF 0035 0035 00")
        self.assertEqual(rule.encode(), expected)
        self.assertEqual(Rule.decode(expected).encode(), expected)

    def test_image_header_and_length(self):
        image = build_image(RuleSet("A", [[], []], 0x0F))
        self.assertEqual(len(image), 6164)
        self.assertEqual(image[:16], bytes.fromhex("4846 01 0A 1814 80 02 0F 00000000000000"))
        self.assertEqual(zlib.crc32(image[:-4]), int.from_bytes(image[-4:], "big"))
        self.assertEqual(check_image("A", image), [])
        self.assertEqual(len(build_image(RuleSet("B", [[], [], [], []], 0))), 12308)

    def test_image_faults(self):
        image = bytearray(build_image(RuleSet("A", [[Rule()], []], 0)))
        self.assertEqual(check_image("B", bytes(image)), [codes.NACK_VARIANT, codes.NACK_LENGTH])
        corrupted = bytearray(image)
        corrupted[100] ^= 1
        self.assertEqual(check_image("A", bytes(corrupted)), [codes.NACK_CRC])
        self.assertEqual(check_image("A", bytes(image[:-8])), [codes.NACK_LENGTH])
        wide = build_image(RuleSet("A", [[Rule(src_length=33)], []], 0))
        self.assertEqual(check_image("A", wide), [codes.NACK_FORMAT])

    def test_prefix_and_range_match(self):
        rule = Rule(action=codes.ACTION_ACCEPT, roles=(2,), protocol=17,
                    src_addr="10.1.0.0", src_length=16, dst_ports=(50, 60))
        self.assertTrue(rule.matches(2, header_of(udp_frame("10.1.200.3", INSIDE_HOST, 9, 53))))
        self.assertFalse(rule.matches(2, header_of(udp_frame("10.2.0.3", INSIDE_HOST, 9, 53))))
        self.assertFalse(rule.matches(2, header_of(udp_frame("10.1.0.3", INSIDE_HOST, 9, 61))))
        self.assertFalse(rule.matches(1, header_of(udp_frame("10.1.0.3", INSIDE_HOST, 9, 53))))


# ----------------------------------------------------------------------------
# Hash
# ----------------------------------------------------------------------------


def reference_mix(key_value, path, secret):
    """Bit-level restatement of the keyed hash, independent of hashing.py."""
    bits = [(secret >> i) & 1 for i in range(128)]
    x = [((key_value >> i) & 1) if i < 118 else (path if i == 118 else 0) for i in range(128)]
    x = [a ^ b for a, b in zip(x, bits)]
    for round_index in range(4):
        s = []
        for nibble in range(32):
            value = sum(x[4 * nibble + j] << j for j in range(4))
            out = SBOX[value]
            s += [(out >> j) & 1 for j in range(4)]
        t = [s[i] ^ s[(i - 29) % 128] ^ s[(i - 71) % 128] for i in range(128)]
        rotation = 32 * (round_index + 1)
        constant = (round_index + 1) << 120
        x = [t[i] ^ bits[(i - rotation) % 128] ^ ((constant >> i) & 1) for i in range(128)]
    return sum(bit << i for i, bit in enumerate(x))


class HashTests(unittest.TestCase):
    def test_rotation(self):
        self.assertEqual(rotl(1 << 127, 1), 1)
        self.assertEqual(rotl(0x1, 32), 1 << 32)

    def test_first_round_by_hand(self):
        zero = Key(0, 0, 0, 0, 0, 0, 0)
        self.assertEqual(mix(zero, 0, rounds=1), 0x32333333333333333333333333333333)

    def test_against_bit_level_statement(self):
        secret = 0x0123456789ABCDEF_FEDCBA9876543210
        for key in (Key(0, 17, 0x0A000001, 0x0A010001, 1000, 53, 1),
                    Key(1, 6, 0xC0A80001, 0x08080808, 40000, 443, 0),
                    Key(3, 1, 0xFFFFFFFF, 0, 0xFFFF, 0, 1)):
            self.assertEqual(mix(key, secret), reference_mix(key.value(), key.path, secret))

    def test_secondary_differs(self):
        for port in range(200):
            primary, secondary = buckets(Key(0, 17, 1, 2, port, 3, 0), 0x55)
            self.assertNotEqual(primary, secondary)


# ----------------------------------------------------------------------------
# Time base and TCP states
# ----------------------------------------------------------------------------


class TimeTests(unittest.TestCase):
    def test_bucket_second(self):
        self.assertEqual(bucket_now(0.5, 0), 0)
        self.assertEqual(bucket_now(0.5, 65536), 0)
        self.assertEqual(bucket_now(0.5, 65537), 32767)
        self.assertEqual(bucket_now(1.25, 40000), 0)
        self.assertEqual(bucket_now(1.25, 30000), 1)


class PlacementTests(unittest.TestCase):
    def test_secondary_and_move_home(self):
        table = ConnectionTable(0)
        keys, wanted = [], None
        for port in range(1, 400000):
            key = Key(0, 17, 1, 2, port, 53, 1)
            primary, _ = buckets(key, 0)
            if wanted is None:
                wanted = primary
            if primary == wanted:
                keys.append(key)
            if len(keys) == 3:
                break
        for key in keys:
            table.place(key, codes.TCP_OPEN, 0.25)
        third = table.lookup(keys[2])
        self.assertTrue(third.secondary)
        self.assertEqual(table.overflow[wanted], 1)
        self.assertFalse(table.move_home(keys[2], 0.5))
        table.free(keys[0])
        self.assertTrue(table.move_home(keys[2], 0.5))
        self.assertEqual((third.bucket, third.secondary, table.overflow[wanted]),
                         (wanted, False, 0))


class FixedTable(ConnectionTable):
    """Table whose keys carry their own bucket pair: key.inside_port is P, key.outside_port S."""

    def pair_of(self, key):
        return key.inside_port, key.outside_port


def pair_key(primary, secondary, host):
    return Key(0, 17, host, 2, primary, secondary, 1)


class StashTests(unittest.TestCase):
    def full_pair(self):
        """P 10 and S 20 full; the alternates of their entries are empty."""
        table = FixedTable(0)
        for host, (primary, secondary) in enumerate(((10, 30), (10, 31), (20, 40), (20, 41))):
            table.place(pair_key(primary, secondary, host), codes.TCP_OPEN, 0.5)
        return table

    def test_stash_open_and_refusal(self):
        table = self.full_pair()
        for host in range(16):
            entry = table.place(pair_key(10, 20, 100 + host), codes.TCP_OPEN, 0.5)
            self.assertTrue(entry.stashed)
        self.assertEqual(sorted(table.stash.values()), list(range(16)))
        with self.assertRaises(TableFull):
            table.place(pair_key(10, 20, 200), codes.TCP_OPEN, 0.5)
        table.free(pair_key(10, 20, 105))
        table.place(pair_key(10, 20, 201), codes.TCP_OPEN, 0.5)
        self.assertEqual(table.stash[pair_key(10, 20, 201)], 5)
        self.assertEqual(table.live(), 20)

    def test_migration_relocates_first_way_of_p(self):
        table = self.full_pair()
        stashed = pair_key(10, 20, 100)
        table.place(stashed, codes.TCP_OPEN, 0.5)
        self.assertEqual(table.migration_path(stashed), [pair_key(10, 30, 0)])
        self.assertEqual(table.migrate(stashed, 0.5), (1, True))
        moved, placed = table.lookup(pair_key(10, 30, 0)), table.lookup(stashed)
        self.assertEqual((moved.bucket, moved.secondary, moved.way), (30, True, 0))
        self.assertEqual((placed.bucket, placed.secondary, placed.way, placed.stashed),
                         (10, False, 0, False))
        self.assertEqual((table.overflow[10], table.stash), (1, {}))

    def test_overflow_limit_blocks_migration(self):
        table = FixedTable(0)
        for host in range(9):
            table.place(pair_key(10, 50 + host, host), codes.TCP_OPEN, 0.5)
        self.assertEqual(table.overflow[10], 7)
        stashed = pair_key(10, 70, 100)
        self.assertTrue(table.place(stashed, codes.TCP_OPEN, 0.5).stashed)
        self.assertIsNone(table.migration_path(stashed))
        self.assertEqual(table.migrate(stashed, 0.5), (0, False))

    def test_level_two_path(self):
        table = FixedTable(0)
        for host, (primary, secondary) in enumerate(((10, 30), (10, 31), (20, 32), (20, 33),
                                                     (30, 60), (30, 61), (31, 62), (31, 63),
                                                     (32, 64), (32, 65), (33, 66), (33, 67))):
            table.place(pair_key(primary, secondary, host), codes.TCP_OPEN, 0.5)
        stashed = pair_key(10, 20, 100)
        table.place(stashed, codes.TCP_OPEN, 0.5)
        self.assertEqual(table.migration_path(stashed), [pair_key(30, 60, 4), pair_key(10, 30, 0)])
        self.assertEqual(table.migrate(stashed, 0.5), (2, True))
        self.assertEqual(table.lookup(pair_key(30, 60, 4)).bucket, 60)
        self.assertEqual(table.lookup(pair_key(10, 30, 0)).bucket, 30)

    def test_relocation_keeps_age_across_a_second_turn(self):
        # At 0.5 s bucket 1000 has turned to second 0, bucket 100000 is still in 32767
        table = FixedTable(0)
        key = pair_key(1000, 100000, 1)
        table.place(key, codes.TCP_OPEN, 0.25)
        table.relocate(key, 0.5)
        entry = table.lookup(key)
        self.assertEqual((entry.bucket, entry.last_seen), (100000, 32767))
        idle = {"other": 0, "tcp": 0, "embryonic": 0, "linger": 0}
        self.assertFalse(table.expires_by(entry, idle, 0.76))
        self.assertTrue(table.expires_by(entry, idle, 0.77))

    def test_stash_entry_keeps_primary_seconds(self):
        table = self.full_pair()
        stashed = pair_key(10, 20, 100)
        entry = table.place(stashed, codes.TCP_OPEN, 0.00001)
        self.assertEqual((entry.bucket, entry.last_seen), (10, 32767))
        idle = {"other": 0, "tcp": 0, "embryonic": 0, "linger": 0}
        self.assertTrue(table.expires_by(entry, idle, 0.0001))


class RetryWindowTests(unittest.TestCase):
    TURN = 1.0e6

    def retried(self):
        """Model whose stash entry is due again TURN_SLACK after the turn at 1 ms."""
        model = Product("A")
        table = StashTests.full_pair(self)
        stashed = pair_key(10, 20, 100)
        table.place(stashed, codes.TCP_OPEN, 0.5)
        table.jobs[stashed] = (self.TURN, self.TURN + TURN_SLACK)
        model.scenarios[0][0].table = table
        return model, stashed

    def test_retried_job_may_run_from_its_turn(self):
        end = self.TURN + TURN_SLACK + MIGRATION_LATEST
        for time, running in ((self.TURN - 1000.0, False), (self.TURN + 1000.0, True),
                              (self.TURN + 49000.0, True), (end, True)):
            model, stashed = self.retried()
            self.assertEqual(model.run_jobs(model.scenarios[0][0], time, time) == [stashed],
                             running, "at %.0f ns" % time)
        model, stashed = self.retried()
        self.assertEqual(model.run_jobs(model.scenarios[0][0], end + 1.0, end + 1.0), [])
        self.assertFalse(model.scenarios[0][0].table.lookup(stashed).stashed)

    def test_failed_search_is_due_again_after_the_later_turn(self):
        model = Product("A")
        table = FixedTable(0)
        for host in range(9):
            table.place(pair_key(10, 50 + host, host), codes.TCP_OPEN, 0.5)
        stashed = pair_key(10, 70, 100)
        table.place(stashed, codes.TCP_OPEN, 0.5)
        table.jobs[stashed] = (200000.0, 200000.0)
        model.scenarios[0][0].table = table
        end = 200000.0 + MIGRATION_LATEST
        model.run_jobs(model.scenarios[0][0], end + 1.0, end + 1.0)
        turn = max(model.turn_ns(bucket, end) for bucket in (10, 70))
        self.assertEqual(table.jobs[stashed], (turn, turn + TURN_SLACK))

    def test_bucket_read_inside_the_retry_window_is_refused(self):
        model, _ = self.retried()
        with self.assertRaises(ModelError):
            model.apply_host(HostEvent(self.TURN + 49000.0, "bucket", value=10, ident=1))
        model, _ = self.retried()
        model.apply_host(HostEvent(self.TURN - 1000.0, "bucket", value=10, ident=1))


class ReceiveCounterTests(unittest.TestCase):
    def test_ranges(self):
        good = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1, 2)
        least, most = receive_counters(5, FrameEvent(1, 5, 0, 0, good, rx_error=True),
                                       frames.parse(good, rx_error=True))
        self.assertEqual((least, most), (Counter({(5, "rx_symbol_errors"): 1}),) * 2)
        bad = good[:-1] + bytes([good[-1] ^ 1])
        least, most = receive_counters(5, FrameEvent(2, 5, 0, 0, bad), frames.parse(bad))
        self.assertEqual((least, most), (Counter({(5, "rx_fcs_errors"): 1}),) * 2)
        least, most = receive_counters(5, FrameEvent(3, 5, 0, 0, good), frames.parse(good))
        self.assertEqual((least, most),
                         (Counter({(5, "rx_frames"): 1, (5, "rx_bytes"): len(good)}),) * 2)

    def test_disjoint_receive_counters(self):
        good = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1, 2)
        runt = frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, bytes(20),
                               pad=False)
        not_ip = frames.ethernet(frames.mac(2), frames.mac(1), 0x88B5, bytes(46))
        bad_runt = runt[:-1] + bytes([runt[-1] ^ 1])
        for data, name in ((runt, "rx_length_errors"), (bad_runt, "rx_length_errors"),
                           (not_ip, "rx_not_ip")):
            least, most = receive_counters(2, FrameEvent(4, 2, 0, 0, data), frames.parse(data))
            self.assertEqual((least, most), (Counter({(2, name): 1}),) * 2)
        self.assertEqual(frames.parse(good).status, "good")


class TcpTests(unittest.TestCase):
    def flags(self, value):
        return header_of(tcp_frame(INSIDE_HOST, OUTSIDE_HOST, 1, 2, value))

    def test_handshake_and_close(self):
        state = codes.TCP_SYN_SENT
        state = next_state(state, False, self.flags(TCP_SYN | TCP_ACK))
        self.assertEqual(state, codes.TCP_ESTABLISHED)
        self.assertEqual(next_state(state, True, self.flags(TCP_FIN | TCP_ACK)), codes.TCP_FIN_IN)
        self.assertEqual(next_state(state, False, self.flags(TCP_FIN | TCP_ACK)), codes.TCP_FIN_OUT)
        self.assertEqual(next_state(codes.TCP_FIN_IN, False, self.flags(TCP_FIN)), codes.TCP_CLOSING)
        self.assertEqual(next_state(codes.TCP_FIN_OUT, True, self.flags(TCP_FIN)), codes.TCP_CLOSING)
        self.assertIsNone(next_state(state, False, self.flags(TCP_RST)))
        self.assertEqual(next_state(codes.TCP_SYN_SENT, True, self.flags(TCP_FIN)),
                         codes.TCP_SYN_SENT)


# ----------------------------------------------------------------------------
# Verdicts per role
# ----------------------------------------------------------------------------


class VerdictTests(unittest.TestCase):
    def decide(self, variant, port, action, frame, matching=True):
        rules = [[], [], [], []]
        if matching:
            rules[codes.group_of(variant, port)] = [Rule(action=action, match_arp=True)]
        decision = classify(variant, port, header_of(frame), RuleSet(variant, rules, 0))
        return decision.kind, decision.egress, decision.reason, decision.path

    def test_variant_a_table(self):
        udp = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53)
        cases = [
            (T0, codes.ACTION_FORWARD, (1, 1, 0, 1)),
            (T0, codes.ACTION_ACCEPT,  (1, 1, 0, 1)),
            (T0, codes.ACTION_BYPASS,  (1, 2, 0, 0)),
            (T0, codes.ACTION_DROP,    (0, 0, 1, 0)),
            (U0, codes.ACTION_FORWARD, (0, 1, 0, 0)),
            (U0, codes.ACTION_BYPASS,  (2, 2, 0, 0)),
            (U0, codes.ACTION_ACCEPT,  (0, 2, 0, 0)),
            (P0, codes.ACTION_FORWARD, (2, 1, 0, 1)),
            (P0, codes.ACTION_ACCEPT,  (0, 1, 0, 0)),
            (P0, codes.ACTION_BYPASS,  (0, 0, 8, 0)),
            (C0, codes.ACTION_FORWARD, (0, 1, 0, 0)),
            (C0, codes.ACTION_ACCEPT,  (0, 1, 0, 0)),
            (C0, codes.ACTION_BYPASS,  (0, 0, 8, 0)),
        ]
        for port, action, expected in cases:
            self.assertEqual(self.decide("A", port, action, udp), expected, (port, action))
        self.assertEqual(self.decide("A", 4, 0, udp, matching=False), (0, 0, 2, 0))

    def test_variant_b_table(self):
        udp = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53)
        self.assertEqual(self.decide("B", 0, codes.ACTION_FORWARD, udp), (1, 1, 0, 0))
        self.assertEqual(self.decide("B", 0, codes.ACTION_BYPASS, udp), (0, 0, 8, 0))
        self.assertEqual(self.decide("B", 1, codes.ACTION_FORWARD, udp), (2, 1, 0, 0))
        self.assertEqual(self.decide("B", 1, codes.ACTION_ACCEPT, udp), (0, 1, 0, 0))

    def test_configuration_defaults(self):
        udp = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53)
        self.assertEqual(classify("A", T0, header_of(udp), None).kind, codes.KIND_INSIDE)
        self.assertEqual(classify("A", P0, header_of(udp), None).kind, codes.KIND_OUTSIDE)
        self.assertEqual(classify("B", 0, header_of(udp), None).reason, codes.REASON_DEFAULT)
        self.assertEqual(classify("B", 1, header_of(udp), None).kind, codes.KIND_OUTSIDE)

    def test_fragments_and_arp(self):
        fragment = frames.ethernet(frames.mac(1), frames.mac(2), 0x0800,
                                   frames.ipv4(INSIDE_HOST, OUTSIDE_HOST, 17, bytes(40),
                                               fragment_offset=100))
        self.assertEqual(self.decide("A", T0, codes.ACTION_BYPASS, fragment), (0, 1, 0, 0))
        self.assertEqual(self.decide("A", P0, codes.ACTION_FORWARD, fragment), (0, 0, 7, 0))
        self.assertEqual(self.decide("A", U0, codes.ACTION_BYPASS, fragment), (0, 0, 7, 0))
        request = frames.ethernet(frames.mac(1), b"\xff" * 6, 0x0806,
                                  frames.arp(1, INSIDE_HOST, OUTSIDE_HOST))
        self.assertEqual(self.decide("A", P0, codes.ACTION_FORWARD, request), (0, 0, 3, 0))
        self.assertEqual(self.decide("A", P0, codes.ACTION_ACCEPT, request), (0, 1, 0, 0))
        self.assertEqual(self.decide("A", T0, codes.ACTION_FORWARD, request), (0, 1, 0, 0))


# ----------------------------------------------------------------------------
# Product timeline
# ----------------------------------------------------------------------------


def event(ident, port, time_ns, frame):
    return FrameEvent(ident, port, time_ns - 8 * (len(frame) + 8), time_ns, frame)


def only(scenarios):
    assert len(scenarios) == 1, len(scenarios)
    return {ident: outcomes for ident, outcomes in scenarios[0][1].items()}


class ProductTests(unittest.TestCase):
    def test_open_and_reply(self):
        stimulus = [
            event(1, T0, 1000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)),
            event(2, P0, 20000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 2)),
            event(3, P0, 40000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 54, 1000, 3)),
            event(4, U0, 41000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 4)),
            event(5, C0, 42000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 5)),
        ]
        outcomes = only(Product("A").run(stimulus, []))
        self.assertEqual([outcomes[i][0].egress for i in range(1, 6)], [P0, T0, None, C0, U0])
        self.assertEqual(outcomes[3][0].reason, codes.REASON_NO_STATE)
        self.assertEqual(outcomes[1][0].counters[("global", "opens")], 1)

    def test_clear_path_is_separate(self):
        rules = RuleSet("A", [[Rule(action=codes.ACTION_BYPASS, roles=(T0, U0), protocol=17,
                                    dst_ports=(53, 53)),
                               Rule(action=codes.ACTION_BYPASS, roles=(U0,), protocol=17,
                                    src_ports=(53, 53))], []], 0xFF)
        image = build_image(rules)
        host = [HostEvent(100, "load", image=image), HostEvent(200, "write", codes.REG_COMMIT, 0)]
        stimulus = [
            event(1, T0, 10000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)),
            event(2, U0, 30000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 2)),
            event(3, P0, 50000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 3)),
        ]
        outcomes = only(Product("A").run(stimulus, host))
        self.assertEqual([outcomes[i][0].egress for i in range(1, 4)], [U0, T0, None])

    def test_commit_handshake(self):
        image = build_image(RuleSet("A", [[], []], 0x0F))
        reads = [HostEvent(300 + 100 * i, "read", codes.REG_COMMIT_STATUS, ident=i) for i in range(3)]
        host = [HostEvent(100, "load", image=image),
                HostEvent(200, "write", codes.REG_COMMIT, 0), reads[0],
                HostEvent(350, "write", codes.REG_COMMIT, 0), reads[1],
                HostEvent(450, "write", codes.REG_COMMIT, 1), reads[2]]
        model = Product("A")
        model.run([], host)
        self.assertEqual(model.reads[0], [0x00010002])
        self.assertEqual(model.reads[1], [0x00010013])
        self.assertEqual(model.reads[2], [0x00010053])

    def test_close_order_forks(self):
        stimulus = [
            event(1, T0, 1000, tcp_frame(INSIDE_HOST, OUTSIDE_HOST, 4000, 80, TCP_SYN, 1)),
            event(2, P0, 1500, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000,
                                         TCP_SYN | TCP_ACK, 2)),
        ]
        scenarios = Product("A").run(stimulus, [])
        reply = sorted(str(scenario[1][2][0].egress) for scenario in scenarios)
        self.assertEqual(reply, ["0", "None"])

    def test_rst_frees_and_fin_closes(self):
        stimulus = [
            event(1, T0, 1000, tcp_frame(INSIDE_HOST, OUTSIDE_HOST, 4000, 80, TCP_SYN, 1)),
            event(2, P0, 20000, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000,
                                          TCP_SYN | TCP_ACK, 2)),
            event(3, T0, 40000, tcp_frame(INSIDE_HOST, OUTSIDE_HOST, 4000, 80, TCP_FIN | TCP_ACK, 3)),
            event(4, P0, 60000, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000, TCP_FIN | TCP_ACK, 4)),
            event(5, T0, 80000, tcp_frame(INSIDE_HOST, OUTSIDE_HOST, 4000, 80, TCP_ACK, 5)),
            event(6, P0, 100000, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000, TCP_RST, 6)),
            event(7, P0, 120000, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000, TCP_ACK, 7)),
        ]
        outcomes = only(Product("A").run(stimulus, []))
        self.assertEqual([outcomes[i][0].egress for i in range(1, 8)],
                         [P0, T0, P0, T0, P0, T0, None])
        self.assertEqual([outcomes[i][0].counters[("global", "closed")] for i in range(1, 8)],
                         [0, 0, 0, 1, 0, 1, 0])

    def test_commit_window(self):
        rules = RuleSet("A", [[Rule(action=codes.ACTION_DROP, roles=(U0,))], []], 0xFF)
        host = [HostEvent(50000, "load", image=build_image(rules)),
                HostEvent(100000, "write", codes.REG_COMMIT, 0)]
        stimulus = [event(i, U0, time, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, i))
                    for i, time in ((1, 90000), (2, 99500), (3, 110000))]
        outcomes = only(Product("A").run(stimulus, host))
        self.assertEqual([outcome.egress for outcome in outcomes[1]], [C0])
        self.assertEqual(sorted(str(outcome.egress) for outcome in outcomes[2]), ["3", "None"])
        self.assertEqual(sorted(outcome.epoch for outcome in outcomes[2]), [0, 1])
        self.assertEqual([outcome.egress for outcome in outcomes[3]], [None])

    def test_state_reset_clears_table(self):
        start = 6.0e6
        host = [HostEvent(start + 50000, "write", codes.REG_RESET, codes.RESET_STATE)]
        stimulus = [
            event(1, T0, start + 1000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)),
            event(2, P0, start + 20000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 2)),
            event(3, P0, start + 100000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 3)),
        ]
        outcomes = only(Product("A", scrub_ns=(5.83e6, 5.9e6)).run(stimulus, host))
        self.assertEqual(outcomes[2][0].egress, T0)
        self.assertEqual([outcome.reason for outcome in outcomes[3]], [codes.REASON_STATE_RESET])

    def test_scrub_window(self):
        stimulus = [
            event(1, T0, 1000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)),
            event(2, P0, 20000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 2)),
        ]
        outcomes = only(Product("A", scrub_ns=(90000, 100000)).run(stimulus, []))
        self.assertEqual(outcomes[1][0].egress, P0)
        self.assertEqual(outcomes[1][0].counters[("global", "opens")], 0)
        self.assertEqual(outcomes[2][0].reason, codes.REASON_STATE_RESET)


# ----------------------------------------------------------------------------
# Variant B
# ----------------------------------------------------------------------------

I0, O0, I1, O1, I2, O2, I3, O3 = range(8)


def segment_image(default_bits=0xFF, rules=(), segments=(0, 1, 2, 3)):
    lists = [list(rules) if segment in segments else [] for segment in range(4)]
    return build_image(RuleSet("B", lists, default_bits))


def committed(image):
    return [HostEvent(100, "load", image=image), HostEvent(200, "write", codes.REG_COMMIT, 0)]


class VariantBTests(unittest.TestCase):
    def decide(self, port, action, frame, default_bits=0):
        rules = [[], [], [], []]
        if action is not None:
            rules[port >> 1] = [Rule(action=action, match_arp=True)]
        decision = classify("B", port, header_of(frame), RuleSet("B", rules, default_bits))
        return decision.kind, decision.egress, decision.reason, decision.path

    def test_segments_and_roles(self):
        for port in range(8):
            self.assertEqual(codes.role_of("B", port), port & 1)
            self.assertEqual(codes.group_of("B", port), port >> 1)
            self.assertEqual(codes.default_egress("B", port), port ^ 1)
            self.assertIsNone(codes.other_egress("B", port))
        self.assertEqual([codes.port_name("B", port) for port in (I0, O0, I3, O3)],
                         ["I0", "O0", "I3", "O3"])

    def test_verdict_table(self):
        udp = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53)
        cases = [
            (codes.ROLE_I, codes.ACTION_FORWARD, (1, 1, 0, 0)),
            (codes.ROLE_I, codes.ACTION_ACCEPT,  (1, 1, 0, 0)),
            (codes.ROLE_I, codes.ACTION_BYPASS,  (0, 0, 8, 0)),
            (codes.ROLE_I, codes.ACTION_DROP,    (0, 0, 1, 0)),
            (codes.ROLE_O, codes.ACTION_FORWARD, (2, 1, 0, 0)),
            (codes.ROLE_O, codes.ACTION_ACCEPT,  (0, 1, 0, 0)),
            (codes.ROLE_O, codes.ACTION_BYPASS,  (0, 0, 8, 0)),
            (codes.ROLE_O, codes.ACTION_DROP,    (0, 0, 1, 0)),
        ]
        for segment in range(4):
            for role, action, expected in cases:
                port = 2 * segment + role
                self.assertEqual(self.decide(port, action, udp), expected, (port, action))

    def test_default_bit_of_each_port(self):
        udp = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53)
        bits = (1 << I0) | (1 << O2) | (1 << I3)
        expected = {I0: (1, 1, 0, 0), O0: (0, 0, 2, 0), I1: (0, 0, 2, 0), O1: (0, 0, 2, 0),
                    I2: (0, 0, 2, 0), O2: (2, 1, 0, 0), I3: (1, 1, 0, 0), O3: (0, 0, 2, 0)}
        for port, result in expected.items():
            self.assertEqual(self.decide(port, None, udp, default_bits=bits), result, port)

    def test_arp_and_fragments(self):
        request = frames.ethernet(frames.mac(1), b"\xff" * 6, 0x0806,
                                  frames.arp(1, INSIDE_HOST, OUTSIDE_HOST))
        self.assertEqual(self.decide(I1, codes.ACTION_FORWARD, request), (0, 1, 0, 0))
        self.assertEqual(self.decide(I1, codes.ACTION_BYPASS, request), (0, 0, 8, 0))
        self.assertEqual(self.decide(O1, codes.ACTION_FORWARD, request), (0, 0, 3, 0))
        self.assertEqual(self.decide(O1, codes.ACTION_ACCEPT, request), (0, 1, 0, 0))
        fragment = frames.ethernet(frames.mac(1), frames.mac(2), 0x0800,
                                   frames.ipv4(INSIDE_HOST, OUTSIDE_HOST, 17, bytes(40),
                                               fragment_offset=100))
        self.assertEqual(self.decide(I2, codes.ACTION_FORWARD, fragment), (0, 1, 0, 0))
        self.assertEqual(self.decide(O2, codes.ACTION_FORWARD, fragment), (0, 0, 7, 0))
        self.assertEqual(self.decide(O2, codes.ACTION_ACCEPT, fragment), (0, 1, 0, 0))

    def test_configuration_defaults(self):
        stimulus = [
            event(1, I0, 1000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)),
            event(2, O0, 20000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 2)),
            event(3, I3, 21000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 3)),
        ]
        outcomes = only(Product("B").run(stimulus, []))
        self.assertEqual([outcomes[i][0].egress for i in (1, 2, 3)], [None, None, None])
        self.assertEqual([outcomes[i][0].reason for i in (1, 2, 3)],
                         [codes.REASON_DEFAULT, codes.REASON_NO_STATE, codes.REASON_DEFAULT])
        self.assertEqual(outcomes[1][0].counters[(I0, "drop_rule")], 1)
        self.assertEqual(outcomes[2][0].counters[(O0, "drop_no_state")], 1)
        self.assertEqual(sum(outcomes[i][0].counters[("global", "opens")] for i in (1, 2, 3)), 0)

    def test_image_format(self):
        accept = Rule(action=codes.ACTION_ACCEPT, protocol=1)
        image = segment_image(0x5A, [accept], segments=(2,))
        self.assertEqual(len(image), 12308)
        self.assertEqual(image[:16], bytes.fromhex("4846 01 0B 3014 80 04 5A 00000000000000"))
        record = image[16 + 2 * 128 * 24:16 + 2 * 128 * 24 + 24]
        self.assertEqual(record[:3], bytes([0x73, 0x03, 0x01]))
        self.assertEqual(check_image("B", image), [])
        self.assertEqual(parse_image("B", image).lists[2][0].action, codes.ACTION_ACCEPT)
        self.assertEqual(parse_image("B", image).lists[1][0], None)
        self.assertEqual(check_image("A", image), [codes.NACK_VARIANT, codes.NACK_LENGTH])
        two_lists = bytearray(image[:-4])
        two_lists[7] = 2
        two_lists += zlib.crc32(bytes(two_lists)).to_bytes(4, "big")
        self.assertEqual(check_image("B", bytes(two_lists)), [codes.NACK_FORMAT])

    def test_open_from_inside_and_reply(self):
        stimulus = [
            event(1, I0, 1000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)),
            event(2, O0, 20000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 2)),
            event(3, O1, 40000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 3)),
            event(4, O0, 41000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 54, 1000, 4)),
            event(5, I3, 42000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 5)),
            event(6, O3, 60000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 6)),
        ]
        outcomes = only(Product("B").run(stimulus, committed(segment_image())))
        self.assertEqual([outcomes[i][0].egress for i in range(1, 7)],
                         [O0, I0, None, None, O3, I3])
        self.assertEqual(outcomes[3][0].reason, codes.REASON_NO_STATE)
        self.assertEqual([outcomes[i][0].counters[("global", "opens")] for i in (1, 5)], [1, 1])

    def test_tcp_opened_from_inside(self):
        stimulus = [
            event(1, O2, 1000, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000,
                                         TCP_SYN | TCP_ACK, 1)),
            event(2, I2, 20000, tcp_frame(INSIDE_HOST, OUTSIDE_HOST, 4000, 80, TCP_SYN, 2)),
            event(3, O2, 40000, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000,
                                          TCP_SYN | TCP_ACK, 3)),
            event(4, I2, 60000, tcp_frame(INSIDE_HOST, OUTSIDE_HOST, 4000, 80, TCP_FIN | TCP_ACK, 4)),
            event(5, O2, 80000, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000, TCP_FIN | TCP_ACK, 5)),
            event(6, O2, 100000, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000, TCP_RST, 6)),
            event(7, O2, 120000, tcp_frame(OUTSIDE_HOST, INSIDE_HOST, 80, 4000, TCP_ACK, 7)),
        ]
        outcomes = only(Product("B").run(stimulus, committed(segment_image())))
        self.assertEqual([outcomes[i][0].egress for i in range(1, 8)],
                         [None, O2, I2, O2, I2, I2, None])
        self.assertEqual([outcomes[i][0].counters[("global", "closed")] for i in range(1, 8)],
                         [0, 0, 0, 0, 1, 1, 0])

    def test_accept_and_drop_rules_of_outside(self):
        rules = [Rule(action=codes.ACTION_ACCEPT, roles=(codes.ROLE_O,), protocol=17,
                      dst_ports=(9, 9)),
                 Rule(action=codes.ACTION_DROP, roles=(codes.ROLE_O,), src_addr=OUTSIDE_HOST,
                      src_length=32, src_ports=(53, 53))]
        stimulus = [
            event(1, O1, 1000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 7, 9, 1)),
            event(2, I1, 20000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 2)),
            event(3, O1, 40000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 3)),
        ]
        outcomes = only(Product("B").run(stimulus, committed(segment_image(rules=rules))))
        self.assertEqual([outcomes[i][0].egress for i in (1, 2, 3)], [I1, O1, None])
        self.assertEqual(outcomes[1][0].counters[("global", "opens")], 0)
        self.assertEqual(outcomes[3][0].reason, codes.REASON_RULE)

    def test_limiter_shared_by_segments(self):
        host = committed(segment_image()) + [
            HostEvent(300, "write", codes.REG_LIMIT_RATE, 1),
            HostEvent(400, "write", codes.REG_LIMIT_BURST, 1)]
        stimulus = [
            event(1, I0, 1000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)),
            event(2, I3, 20000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1001, 53, 2)),
        ]
        outcomes = only(Product("B").run(stimulus, host))
        self.assertEqual([outcomes[i][0].egress for i in (1, 2)], [O0, None])
        self.assertEqual(outcomes[2][0].reason, codes.REASON_LIMITER)

    def test_core_check_window(self):
        """Frames may be lost until the active bank check of about 150 us has ended."""
        reset = 300000
        host = committed(segment_image()) + [
            HostEvent(reset, "write", codes.REG_RESET, codes.RESET_CORE)]
        start = reset + 160000
        frame = udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)
        stimulus = [FrameEvent(1, I1, start, start + 576, frame)]
        scenarios = Product("B").run(stimulus, host)
        egresses = {str(outcome.egress) for _, history in scenarios for outcome in history[1]}
        self.assertEqual(egresses, {"3", "None"})


class BufferDropTests(unittest.TestCase):
    RESET = 300000

    def check_stimulus(self, edge_frame=False):
        host = [HostEvent(100, "load", image=build_image(RuleSet("A", [[], []], 0xFF))),
                HostEvent(200, "write", codes.REG_COMMIT, 0),
                HostEvent(self.RESET, "write", codes.REG_RESET, codes.RESET_CORE)]
        stimulus = []
        if edge_frame:
            stimulus.append(event(100, U0, self.RESET + 1000,
                                  udp_frame(OUTSIDE_HOST, INSIDE_HOST, 9, 9, 100)))
        for index in range(20):
            stimulus.append(event(index + 1, U0, self.RESET + 6000 + 672 * index,
                                  udp_frame(OUTSIDE_HOST, INSIDE_HOST, 9, 10, index + 1)))
        return stimulus, host

    def test_bank_check_late_and_full(self):
        """16 headers wait in the FIFO and miss their deadline, the next 4 find it full."""
        outcomes = only(Product("A").run(*self.check_stimulus()))
        late = [outcomes[i][0] for i in range(1, 17)]
        full = [outcomes[i][0] for i in range(17, 21)]
        self.assertTrue(all(len(outcomes[i]) == 1 for i in range(1, 21)))
        self.assertEqual({(o.egress, o.reason) for o in late}, {(None, codes.REASON_LATE)})
        self.assertEqual({(o.counters[(U0, "drop_late")], o.counters[(U0, "forwarded")])
                          for o in late}, {(1, 1)})
        self.assertEqual({(o.egress, o.counters[(U0, "rx_buffer_full")],
                           o.counters[(U0, "forwarded")]) for o in full}, {(None, 1, 0)})

    def test_bank_check_after_an_edge_frame(self):
        """A frame near the reset may hold a FIFO record, so the 16th is not decided."""
        outcomes = only(Product("A").run(*self.check_stimulus(edge_frame=True)))
        self.assertEqual(outcomes[15][0].reason, codes.REASON_LATE)
        self.assertEqual(len(outcomes[15]), 1)
        self.assertEqual({str(o.egress) for o in outcomes[16]}, {str(C0), "None"})
        self.assertEqual(len(outcomes[17]), 2)

    def test_fill_drop(self):
        rules = RuleSet("A", [[Rule(action=codes.ACTION_BYPASS, roles=(T0,), protocol=17,
                                    dst_ports=(161, 161))], []], 0xFF)
        host = committed(build_image(rules))
        stimulus = [event(1, T0, 10000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 161, 1)),
                    event(2, T0, 20000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1001, 161, 2))]
        outcomes = only(Product("A", fill_drops=[2]).run(stimulus, host))
        self.assertEqual([outcomes[i][0].egress for i in (1, 2)], [U0, None])
        self.assertEqual(outcomes[2][0].reason, codes.REASON_BYPASS_FULL)
        self.assertEqual(outcomes[2][0].counters[(T0, "drop_bypass_full")], 1)
        self.assertEqual(outcomes[2][0].counters[(T0, "forwarded")], 1)
        default = [event(1, T0, 10000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1))]
        with self.assertRaises(ModelError):
            Product("A", fill_drops=[1]).run(default, host)


class EgressDownTests(unittest.TestCase):
    def test_discard_counts_at_the_ingress_port(self):
        """A frame for a port whose clock stopped counts in drop_reset of its ingress port."""
        stimulus = [event(1, T0, 100000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)),
                    event(2, T0, 8000000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 2))]
        outcomes = only(Product("A", clock_stops=[(P0, 10000, 5000000)]).run(stimulus, []))
        down, up = outcomes[1], outcomes[2]
        self.assertEqual([(o.egress, o.reason) for o in down],
                         [(None, codes.REASON_EGRESS_DOWN)])
        self.assertEqual((down[0].counters[(T0, "drop_reset")], down[0].counters[(T0, "forwarded")],
                          down[0].counters[(P0, "tx_frames")]), (1, 1, 0))
        self.assertEqual([(o.egress, o.counters[(T0, "drop_reset")], o.counters[(P0, "tx_frames")])
                          for o in up], [(P0, 0, 1)])


class WriteDiscardTests(unittest.TestCase):
    """Good frames at the buffer write sides through a tx reset, the SCK rise 80 ns
    before the host write event."""
    WRITE = 300000.0
    RISE  = WRITE - 80.0

    def frame(self, port, length=64):
        payload = port.to_bytes(4, "big") + bytes(max(0, length - 50))
        packet = frames.ipv4(OUTSIDE_HOST, INSIDE_HOST, codes.PROTOCOL_UDP,
                             frames.udp(53, 1000 + port, payload))
        return frames.ethernet(frames.mac(1), frames.mac(2), frames.ETHERTYPE_IPV4, packet)

    def run_model(self, placements, mask=codes.RESET_TX, extra=()):
        """placements: (port, start offset from the rise, length). Outcomes by port."""
        stimulus = []
        for port, offset, length in placements:
            data = self.frame(port, length)
            self.assertEqual(len(data), length)
            start = self.RISE + offset
            stimulus.append(FrameEvent(port + 1, port, start, start + 8 * (length + 8), data))
        host = [HostEvent(self.WRITE, "write", codes.REG_RESET, mask)] + list(extra)
        scenarios = Product("A").run(stimulus, sorted(host, key=lambda item: item.time))
        outcomes = {}
        for _, history in scenarios:
            for ident, found in history.items():
                bucket = outcomes.setdefault(ident - 1, [])
                bucket += [outcome for outcome in found
                           if not any(outcome.same_as(seen) for seen in bucket)]
        return outcomes, scenarios

    def assert_discarded(self, outcomes, port, size):
        self.assertEqual(len(outcomes), 1, [outcome.note for outcome in outcomes])
        outcome = outcomes[0]
        self.assertEqual((outcome.egress, outcome.reason, outcome.counters_max),
                         (None, codes.REASON_NONE, None))
        self.assertEqual(outcome.counters, Counter({(port, "rx_frames"): 1,
                                                    (port, "rx_bytes"): size,
                                                    (port, "drop_reset"): 1}))

    def assert_loose(self, outcomes):
        self.assertGreater(len(outcomes), 1)
        self.assertTrue(any(not outcome.counters and outcome.counters_max is not None
                            for outcome in outcomes))

    def test_frame_in_reception(self):
        """A 1,200-byte frame from 4 us before the rise to 5.7 us after it."""
        outcomes, scenarios = self.run_model([(U0, -4000.0, 1200)])
        self.assert_discarded(outcomes[U0], U0, 1200)
        self.assertEqual({state.sequence[U0] for state, _ in scenarios}, {0})

    def test_band_edges(self):
        """Frame ends 310 and 599 ns after the rise are in the band, 309 and 600 are not.

        A long frame that ends after the write side runs again is in
        reception when its preamble starts 144 ns before the rise, not 143.
        """
        short = 8 * (64 + 8)
        outcomes, _ = self.run_model([(1, 309.0 - short, 64), (3, 310.0 - short, 64),
                                      (5, 599.0 - short, 64), (7, 600.0 - short, 64),
                                      (0, -144.0, 1200), (2, -143.0, 1200)])
        for port, length in ((3, 64), (5, 64), (0, 1200)):
            self.assert_discarded(outcomes[port], port, length)
        for port in (1, 7, 2):
            self.assert_loose(outcomes[port])

    def test_receive_reset_in_the_same_word(self):
        """The port's own rx_n bit can cut the frame at the MAC, another port is decided."""
        placements = [(U0, 0.0, 64), (C0, 0.0, 64)]
        outcomes, _ = self.run_model(placements, codes.RESET_TX | 1 << U0)
        self.assert_loose(outcomes[U0])
        self.assert_discarded(outcomes[C0], C0, 64)

    def test_receive_reset_of_another_word(self):
        """An rx_n reset written during a long frame keeps its outcome open."""
        later = HostEvent(self.WRITE + 3000.0, "write", codes.REG_RESET, 1 << U0)
        outcomes, _ = self.run_model([(U0, -4000.0, 1200)], extra=[later])
        self.assert_loose(outcomes[U0])


class FailedCheckTests(unittest.TestCase):
    RESET = 300000
    FLIP  = (11, 31, 60)

    def host(self, flip=True):
        """Committed segment image, IRQ_ENABLE bit 1, a flip of rule 127 of list 2, core reset."""
        lane, word, bit = self.FLIP
        host = committed(segment_image(default_bits=0x7F, rules=[
            Rule(action=codes.ACTION_ACCEPT, roles=(codes.ROLE_O,), protocol=17,
                 dst_ports=(9, 9))]))
        host.append(HostEvent(1000, "write", codes.REG_IRQ_ENABLE, 0x2))
        if flip:
            host.append(HostEvent(200000, "rule_flip", lane, word << 8 | bit))
        host.append(HostEvent(self.RESET, "write", codes.REG_RESET, codes.RESET_CORE))
        return host

    def reads(self, host, times):
        """Reads of STATUS, IRQ_STATUS and host_irq_n at each offset from the reset."""
        ident = 0
        for offset in times:
            for address in (codes.REG_STATUS, codes.REG_IRQ_STATUS, codes.PIN_HOST_IRQ_N):
                ident += 1
                host.append(HostEvent(self.RESET + offset, "read", address, ident=ident))
        host.sort(key=lambda item: item.time)

    def test_failed_check_falls_back_to_defaults(self):
        """Entries opened before the check still pass from O, I and the ACCEPT rule fall back."""
        start = self.RESET + 180000
        stimulus = [
            event(1, I2, 100000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1)),
            event(2, I3, 110000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1001, 53, 2)),
            event(3, O3, 120000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1001, 3)),
            event(4, O2, start, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1000, 4)),
            event(5, O3, start + 1000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1001, 5)),
            event(6, I2, start + 2000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 6)),
            event(7, I1, start + 3000, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1002, 53, 7)),
            event(8, O1, start + 4000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 7, 9, 8)),
            event(9, O1, start + 5000, udp_frame(OUTSIDE_HOST, INSIDE_HOST, 53, 1002, 9)),
        ]
        outcomes = only(Product("B").run(stimulus, self.host()))
        self.assertEqual([outcomes[i][0].egress for i in range(1, 10)],
                         [O2, O3, None, I2, I3, None, None, None, None])
        self.assertEqual([outcomes[i][0].reason for i in (3, 6, 7, 8, 9)],
                         [codes.REASON_DEFAULT, codes.REASON_DEFAULT, codes.REASON_DEFAULT,
                          codes.REASON_NO_STATE, codes.REASON_NO_STATE])
        self.assertEqual(outcomes[7][0].counters[("global", "opens")], 0)

        kept = only(Product("B").run(stimulus, self.host(flip=False)))
        self.assertEqual([kept[i][0].egress for i in range(4, 10)], [I2, None, O2, O1, I1, I1])

    def test_status_interrupt_and_commit(self):
        """STATUS bits 3 and 4, IRQ_STATUS bit 1, host_irq_n and the commit answers."""
        host = self.host()
        self.reads(host, (-20000, 5000, 110000, 140000))
        host += [HostEvent(self.RESET + 40000, "write", codes.REG_COMMIT, 1),
                 HostEvent(self.RESET + 45000, "read", codes.REG_COMMIT_STATUS, ident=20),
                 HostEvent(self.RESET + 150000, "write", codes.REG_COMMIT, 1),
                 HostEvent(self.RESET + 155000, "read", codes.REG_COMMIT_STATUS, ident=21),
                 HostEvent(self.RESET + 156000, "read", codes.REG_ACTIVE_CRC, ident=22),
                 HostEvent(self.RESET + 160000, "write", codes.REG_IRQ_STATUS, 0x2),
                 HostEvent(self.RESET + 170000, "read", codes.REG_IRQ_STATUS, ident=23),
                 HostEvent(self.RESET + 170000, "read", codes.PIN_HOST_IRQ_N, ident=24)]
        host.sort(key=lambda item: item.time)
        model = Product("B")
        model.run([], host)
        values = [model.reads[ident] for ident in range(1, 13)]
        self.assertEqual(values, [[0x18], [1], [1], [0x08, 0x18], [0], [1], [0x08], [1], [1],
                                  [0x20], [3], [0]])
        self.assertEqual(model.reads[20], [codes.COMMIT_NACK | codes.NACK_BUSY << 4 | 1 << 16])
        self.assertEqual(model.reads[21], [codes.COMMIT_NACK | codes.NACK_INCOMPLETE << 4 |
                                           1 << 16])
        self.assertEqual(model.reads[22], [int.from_bytes(host[0].image[-4:], "big")])
        self.assertEqual((model.reads[23], model.reads[24]), ([1], [1]))

        passing = self.host(flip=False)
        self.reads(passing, (140000,))
        model = Product("B")
        model.run([], passing)
        self.assertEqual([model.reads[ident] for ident in (1, 2, 3)], [[0x18], [0], [1]])

    def test_check_failed_until_the_next_commit(self):
        """STATUS bit 5 survives a later core reset and clears with the next ACK."""
        host = self.host()
        host += [HostEvent(self.RESET + 200000, "write", codes.REG_RESET, codes.RESET_CORE),
                 HostEvent(self.RESET + 210000, "read", codes.REG_STATUS, ident=1),
                 HostEvent(self.RESET + 220000, "load", image=segment_image()),
                 HostEvent(self.RESET + 230000, "write", codes.REG_COMMIT, 1),
                 HostEvent(self.RESET + 240000, "read", codes.REG_STATUS, ident=2),
                 HostEvent(self.RESET + 240000, "read", codes.REG_COMMIT_STATUS, ident=3)]
        host.sort(key=lambda item: item.time)
        model = Product("B")
        model.run([], host)
        self.assertEqual(model.reads[1], [codes.STATUS_CHECK_FAILED])
        self.assertEqual(model.reads[2], [codes.STATUS_BANK_VALID | codes.STATUS_FROM_IMAGE])
        self.assertEqual(model.reads[3], [codes.COMMIT_ACK | 2 << 16])

    def test_refused_flips(self):
        """Flips that would change a search or meet a check stop the model."""
        lane, word, bit = self.FLIP
        cases = [(200000, 0, 0, bit), (200000, lane, word, 175), (self.RESET - 10000, lane, word, bit),
                 (self.RESET + 50000, lane, word, bit)]
        for time, flip_lane, flip_word, flip_bit in cases:
            host = self.host(flip=False)
            host.append(HostEvent(time, "rule_flip", flip_lane, flip_word << 8 | flip_bit))
            host.sort(key=lambda item: item.time)
            with self.assertRaises(ModelError):
                Product("B").run([], host)


class LimiterTests(unittest.TestCase):
    """Token bucket of specification 3.5 against host writes and a state reset."""

    def opens(self, first_ident, count, start_ns, step_ns=700.0, port=T0):
        return [event(first_ident + index, port, start_ns + index * step_ns,
                      udp_frame(INSIDE_HOST, OUTSIDE_HOST, 2000 + first_ident + index, 53,
                                first_ident + index))
                for index in range(count)]

    def refused(self, outcomes, idents):
        return [ident for ident in idents if outcomes[ident][0].reason == codes.REASON_LIMITER]

    def test_full_after_state_reset(self):
        host = [HostEvent(100000, "write", codes.REG_LIMIT_BURST, 100),
                HostEvent(110000, "write", codes.REG_LIMIT_RATE, 1),
                HostEvent(6.5e6, "write", codes.REG_RESET, codes.RESET_STATE)]
        stimulus = self.opens(1, 75, 6.1e6) + self.opens(101, 102, 12.6e6)
        outcomes = only(Product("A", scrub_ns=(5.83e6, 5.9e6)).run(stimulus, host))
        self.assertEqual(self.refused(outcomes, range(1, 76)), list(range(71, 76)))
        self.assertEqual(self.refused(outcomes, range(101, 203)), [201, 202])

    def test_raised_burst_fills_at_rate(self):
        host = [HostEvent(100000, "write", codes.REG_LIMIT_BURST, 100),
                HostEvent(110000, "write", codes.REG_LIMIT_RATE, 2)]
        stimulus = self.opens(1, 72, 3.1e6)
        outcomes = only(Product("A").run(stimulus, host))
        self.assertEqual(self.refused(outcomes, range(1, 73)), [71, 72])

    def test_limiter_off_takes_no_token(self):
        host = [HostEvent(100000, "write", codes.REG_LIMIT_BURST, 8),
                HostEvent(2.05e6, "write", codes.REG_LIMIT_RATE, 1)]
        stimulus = self.opens(1, 70, 1.1e6) + self.opens(101, 10, 2.1e6)
        outcomes = only(Product("A").run(stimulus, host))
        self.assertEqual(self.refused(outcomes, range(1, 71)), [])
        self.assertEqual(self.refused(outcomes, range(101, 111)), [109, 110])

    def test_lowered_burst_caps_at_once(self):
        host = [HostEvent(100000, "write", codes.REG_LIMIT_RATE, 1),
                HostEvent(200000, "write", codes.REG_LIMIT_BURST, 3),
                HostEvent(300000, "write", codes.REG_LIMIT_BURST, 64)]
        stimulus = self.opens(1, 5, 400000)
        outcomes = only(Product("A").run(stimulus, host))
        self.assertEqual(self.refused(outcomes, range(1, 6)), [4, 5])


class BucketReadTests(unittest.TestCase):
    def test_state_reset_latches_the_host_secret(self):
        secret = (0x01234567, 0x89ABCDEF, 0x0F1E2D3C, 0x4B5A6978)
        host = [HostEvent(100000 + 1000 * index, "write", codes.REG_HASH_SECRET0 + index, word)
                for index, word in enumerate(secret)]
        host.append(HostEvent(200000, "write", codes.REG_RESET, codes.RESET_STATE))
        key = Key(0, codes.PROTOCOL_UDP, frames.ip_to_int(INSIDE_HOST),
                  frames.ip_to_int(OUTSIDE_HOST), 1000, 53, codes.PATH_ENCRYPTED)
        keyed = buckets(key, secret_from_words(secret))[0]
        plain = buckets(key, 0)[0]
        host += [HostEvent(6.5e6, "bucket", codes.SRAM_BUCKET, keyed, ident=1),
                 HostEvent(6.5e6, "bucket", codes.SRAM_BUCKET, plain, ident=2)]
        stimulus = [event(1, T0, 6.4e6, udp_frame(INSIDE_HOST, OUTSIDE_HOST, 1000, 53, 1))]
        model = Product("A", scrub_ns=(5.83e6, 5.9e6))
        outcomes = only(model.run(stimulus, host))
        self.assertEqual(outcomes[1][0].egress, P0)
        self.assertEqual(model.reads[1], [(codes.PATH_ENCRYPTED << 118 | key.value(),)])
        self.assertEqual(model.reads[2], [()])


class SnapshotTests(unittest.TestCase):
    def test_refresh_after_bucket_second_is_not_expired(self):
        """An open just after its bucket's second turned, shortly before a snapshot."""
        opened, snapshot = 5.0e6, 5.5e6
        low = int((snapshot - 1.0e6) * 1e-9 * 131072)
        high = int(opened * 1e-9 * 131072)
        for source_port in range(1024, 65536):
            key = Key(0, 17, frames.ip_to_int(INSIDE_HOST), frames.ip_to_int(OUTSIDE_HOST),
                      source_port, 53, codes.PATH_CLEAR)
            if low < buckets(key, 0)[0] <= high:
                break
        stimulus = [event(1, I0, opened,
                          udp_frame(INSIDE_HOST, OUTSIDE_HOST, source_port, 53, 1))]
        host = committed(segment_image()) + [HostEvent(snapshot, "snapshot", ident="end")]
        model = Product("B")
        outcomes = only(model.run(stimulus, host))
        self.assertEqual(outcomes[1][0].egress, O0)
        self.assertEqual(model.snapshot_expired["end"], [(0, 0)])


if __name__ == "__main__":
    unittest.main()
