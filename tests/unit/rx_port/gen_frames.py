#!/usr/bin/env python3
# ============================================================================
# gen_frames.py
# Stimulus and expected records for the rx_port testbench
# ============================================================================

import argparse
import os
import struct
import zlib

# ----------------------------------------------------------------------------
# Codes and layout
# ----------------------------------------------------------------------------

STATUS_GOOD = 0
STATUS_FCS = 1
STATUS_SYMBOL = 2
STATUS_LENGTH = 3
STATUS_HEADER = 4
STATUS_CUT = 7          # testbench only: frame cut by rx_rst, no frame_end

IDLE_STATUS = 0xDD      # in-band status: link up, 1000 Mb/s, full duplex
FALSE_CARRIER = 0x0E
CARRIER_EXTEND = 0x0F
MIN_GAP = 12

MODE_EXACT = 0
MODE_ACCUMULATE = 1
MODE_SUM = 2

MAC_DST = bytes.fromhex("020000000002")
MAC_SRC = bytes.fromhex("020000000001")


def ip(text):
    return bytes(int(part) for part in text.split("."))


# ----------------------------------------------------------------------------
# Packet builders
# ----------------------------------------------------------------------------

def checksum16(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ipv4(protocol, src, dst, payload, ihl=5, version=4, fragment=0,
         more=False, total_length=None, bad_checksum=False):
    # An IHL below 5 still gets the 20 fixed header bytes
    options = bytes((0x01,) * (max(ihl, 5) * 4 - 20))
    if total_length is None:
        total_length = 20 + len(options) + len(payload)
    flags = (0x2000 if more else 0) | fragment
    head = struct.pack("!BBHHHBBH4s4s", (version << 4) | ihl, 0, total_length,
                       0x1C46, flags, 64, protocol, 0, ip(src), ip(dst))
    head += options
    value = checksum16(head[:ihl * 4] if ihl < 5 else head)
    if bad_checksum:
        value ^= 0x0101
    head = head[:10] + struct.pack("!H", value) + head[12:]
    return head + payload


def tcp(sport, dport, flags, payload=b""):
    return struct.pack("!HHIIBBHHH", sport, dport, 1000, 2000, 0x50, flags,
                       8192, 0, 0) + payload


def udp(sport, dport, payload=b""):
    return struct.pack("!HHHH", sport, dport, 8 + len(payload), 0) + payload


def icmp(kind, code, identifier=0, sequence=0, payload=b""):
    return struct.pack("!BBHHH", kind, code, 0, identifier, sequence) + payload


def arp(spa, tpa, htype=1, ptype=0x0800, hlen=6, plen=4, operation=1):
    return struct.pack("!HHBBH6s4s6s4s", htype, ptype, hlen, plen, operation,
                       MAC_SRC, ip(spa), bytes(6), ip(tpa))


def ethernet(ethertype, body, pad=True):
    data = MAC_DST + MAC_SRC + struct.pack("!H", ethertype) + body
    if pad and len(data) < 60:
        data += bytes(60 - len(data))
    return data + struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def sized(length, ethertype=0x0800):
    # UDP frame of an exact length, destination MAC through FCS
    payload = bytes(i & 0xFF for i in range(length - 14 - 20 - 8 - 4))
    return ethernet(ethertype, ipv4(17, "10.9.9.1", "10.9.9.2",
                                    udp(7000, 7001, payload)))


def bad_fcs(frame):
    return frame[:-1] + bytes([frame[-1] ^ 0x80])


# ----------------------------------------------------------------------------
# Expected header record
# ----------------------------------------------------------------------------

def record(is_arp=0, nonfirst=0, l4_valid=0, flags=(0, 0, 0, 0), protocol=0,
           src="0.0.0.0", dst="0.0.0.0", sport=0, dport=0):
    syn, ack, fin, rst = flags
    value = is_arp << 128
    value |= nonfirst << 127
    value |= l4_valid << 126
    value |= ((syn << 3) | (ack << 2) | (fin << 1) | rst) << 122
    value |= protocol << 102
    value |= int.from_bytes(ip(src), "big") << 70
    value |= int.from_bytes(ip(dst), "big") << 38
    value |= sport << 22
    value |= dport << 6
    return value


SYN = (1, 0, 0, 0)
ACK_FIN = (0, 1, 1, 0)
RST_ACK = (0, 1, 0, 1)

TCP_FIN = 0x01
TCP_SYN = 0x02
TCP_RST = 0x04
TCP_ACK = 0x10


# ----------------------------------------------------------------------------
# Stream assembly
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self):
        self.cycles = []
        self.frames = []
        self.data = []
        self.snapshots = []
        self.counters = [0] * 6

    def cycle(self, dv, er, data, reset=0, snapshot=0, clear=0):
        self.cycles.append((snapshot << 12) | (clear << 11) | (reset << 10) |
                           (dv << 9) | (er << 8) | data)

    def idle(self, count, data=IDLE_STATUS, er=0):
        for _ in range(count):
            self.cycle(0, er, data)

    def carrier(self, frame, preamble=7, errors=(), preamble_errors=(),
                sfd=True):
        for position in range(preamble):
            self.cycle(1, 1 if position in preamble_errors else 0, 0x55)
        if sfd:
            self.cycle(1, 0, 0xD5)
        for position, value in enumerate(frame):
            self.cycle(1, 1 if position in errors else 0, value)

    def expect(self, frame, status, header=0):
        kept = frame[:2001]
        self.frames.append((status, len(kept), header if status == 0 else 0))
        self.data.extend(kept)
        index = {STATUS_GOOD: 0, STATUS_FCS: 2, STATUS_SYMBOL: 3,
                 STATUS_LENGTH: 4, STATUS_HEADER: 5}[status]
        self.counters[index] += 1
        if status == STATUS_GOOD:
            self.counters[1] += len(kept)

    def expect_cut(self, prefix):
        self.frames.append((STATUS_CUT, len(prefix), 0))
        self.data.extend(prefix)

    def send(self, frame, status, header=0, gap=MIN_GAP, **options):
        self.carrier(frame, **options)
        self.expect(frame, status, header)
        self.idle(gap)

    def snapshot(self, mode, clear, expected):
        self.cycles[-1] |= (1 << 12) | (clear << 11)
        self.snapshots.append((mode, list(expected)))

    def settle_and_snapshot(self, mode, clear):
        self.idle(24)
        self.snapshot(mode, clear, self.counters)
        self.idle(24)
        if clear:
            self.counters = [0] * 6


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def build(plant):
    s = Stream()
    s.idle(40)

    # Normal traffic
    s.send(ethernet(0x0800, ipv4(6, "10.0.0.1", "192.168.1.2",
                                 tcp(40000, 80, TCP_SYN))),
           STATUS_GOOD, record(l4_valid=1, flags=SYN, protocol=6,
                               src="10.0.0.1", dst="192.168.1.2",
                               sport=40000, dport=80))

    udp_dport = 54 if plant else 53
    s.send(ethernet(0x0800, ipv4(17, "10.1.2.3", "10.4.5.6",
                                 udp(5353, 53, bytes(range(20))))),
           STATUS_GOOD, record(l4_valid=1, protocol=17, src="10.1.2.3",
                               dst="10.4.5.6", sport=5353, dport=udp_dport))

    s.send(ethernet(0x0800, ipv4(1, "172.16.0.1", "172.16.0.2",
                                 icmp(8, 0, 0x1234, 1, bytes(32)))),
           STATUS_GOOD, record(l4_valid=1, protocol=1, src="172.16.0.1",
                               dst="172.16.0.2", sport=0x1234, dport=0x1234))

    s.send(ethernet(0x0800, ipv4(1, "172.16.0.2", "172.16.0.1",
                                 icmp(0, 0, 0xBEEF, 1, bytes(32)))),
           STATUS_GOOD, record(l4_valid=1, protocol=1, src="172.16.0.2",
                               dst="172.16.0.1", sport=0xBEEF, dport=0xBEEF))

    s.send(ethernet(0x0800, ipv4(1, "10.0.0.254", "10.0.0.1",
                                 icmp(3, 1, 0, 0, bytes(28)))),
           STATUS_GOOD, record(l4_valid=1, protocol=1, src="10.0.0.254",
                               dst="10.0.0.1", sport=0x0301, dport=0x0301))

    s.send(ethernet(0x0806, arp("10.0.0.1", "10.0.0.2")),
           STATUS_GOOD, record(is_arp=1, src="10.0.0.1", dst="10.0.0.2"))

    s.send(ethernet(0x0800, ipv4(6, "198.51.100.7", "203.0.113.9",
                                 tcp(443, 50000, TCP_ACK | TCP_FIN), ihl=8)),
           STATUS_GOOD, record(l4_valid=1, flags=ACK_FIN, protocol=6,
                               src="198.51.100.7", dst="203.0.113.9",
                               sport=443, dport=50000))

    s.send(ethernet(0x0800, ipv4(6, "198.51.100.7", "203.0.113.9",
                                 tcp(443, 50001, TCP_RST | TCP_ACK), ihl=15)),
           STATUS_GOOD, record(l4_valid=1, flags=RST_ACK, protocol=6,
                               src="198.51.100.7", dst="203.0.113.9",
                               sport=443, dport=50001))

    s.send(ethernet(0x0800, ipv4(17, "10.2.0.1", "10.2.0.2",
                                 bytes(range(64)), fragment=185)),
           STATUS_GOOD, record(nonfirst=1, protocol=17, src="10.2.0.1",
                               dst="10.2.0.2"))

    s.send(ethernet(0x0800, ipv4(17, "10.2.0.1", "10.2.0.2",
                                 udp(1111, 2222, bytes(40)), more=True)),
           STATUS_GOOD, record(l4_valid=1, protocol=17, src="10.2.0.1",
                               dst="10.2.0.2", sport=1111, dport=2222))

    s.send(ethernet(0x0800, ipv4(47, "10.3.0.1", "10.3.0.2", bytes(24))),
           STATUS_GOOD, record(protocol=47, src="10.3.0.1", dst="10.3.0.2"))

    s.send(ethernet(0x0800, ipv4(17, "10.5.0.1", "10.5.0.2", udp(68, 67))),
           STATUS_GOOD, record(l4_valid=1, protocol=17, src="10.5.0.1",
                               dst="10.5.0.2", sport=68, dport=67))

    s.send(ethernet(0x0800, ipv4(1, "10.6.0.1", "10.6.0.2", icmp(11, 0)[:2])),
           STATUS_GOOD, record(l4_valid=1, protocol=1, src="10.6.0.1",
                               dst="10.6.0.2", sport=0x0B00, dport=0x0B00))

    # Length limits
    s.send(sized(64), STATUS_GOOD,
           record(l4_valid=1, protocol=17, src="10.9.9.1", dst="10.9.9.2",
                  sport=7000, dport=7001))
    s.send(sized(2000), STATUS_GOOD,
           record(l4_valid=1, protocol=17, src="10.9.9.1", dst="10.9.9.2",
                  sport=7000, dport=7001))
    s.send(sized(2001), STATUS_LENGTH)
    s.send(sized(2100), STATUS_LENGTH)
    runt = ethernet(0x0800, ipv4(17, "10.9.9.1", "10.9.9.2", udp(1, 2)),
                    pad=False)
    s.send(runt, STATUS_LENGTH)
    s.send(bad_fcs(runt), STATUS_LENGTH)
    s.send(bytes(range(10)), STATUS_LENGTH)

    # Errors after a good header
    tcp_frame = ethernet(0x0800, ipv4(6, "10.0.0.1", "10.0.0.2",
                                      tcp(1000, 22, TCP_ACK, bytes(100))))
    tcp_record = record(l4_valid=1, flags=(0, 1, 0, 0), protocol=6,
                        src="10.0.0.1", dst="10.0.0.2", sport=1000, dport=22)
    s.send(tcp_frame, STATUS_GOOD, tcp_record)
    s.send(bad_fcs(tcp_frame), STATUS_FCS)
    s.send(tcp_frame, STATUS_SYMBOL, errors=(30,))
    s.send(tcp_frame, STATUS_SYMBOL, errors=(len(tcp_frame) - 1,))
    s.send(bad_fcs(tcp_frame), STATUS_SYMBOL, errors=(70,))
    s.send(tcp_frame, STATUS_SYMBOL, preamble_errors=(3,))

    # Not IPv4 or ARP, failed header checks
    s.send(ethernet(0x8100, bytes([0x00, 0x0A, 0x08, 0x00]) +
                    ipv4(6, "10.0.0.1", "10.0.0.2", tcp(1, 2, TCP_SYN))),
           STATUS_HEADER)
    s.send(ethernet(0x86DD, bytes(60)), STATUS_HEADER)
    s.send(ethernet(0x0800, ipv4(6, "10.0.0.1", "10.0.0.2",
                                 tcp(1, 2, TCP_SYN), bad_checksum=True)),
           STATUS_HEADER)
    s.send(ethernet(0x0800, ipv4(6, "10.0.0.1", "10.0.0.2",
                                 tcp(1, 2, TCP_SYN), version=6)),
           STATUS_HEADER)
    s.send(ethernet(0x0800, ipv4(47, "10.0.0.1", "10.0.0.2",
                                 bytes(40), ihl=4)),
           STATUS_HEADER)
    s.send(ethernet(0x0800, ipv4(47, "10.0.0.1", "10.0.0.2",
                                 bytes(40), total_length=16)),
           STATUS_HEADER)
    s.send(ethernet(0x0800, ipv4(17, "10.0.0.1", "10.0.0.2",
                                 udp(1, 2, bytes(20)), total_length=60)),
           STATUS_HEADER)
    s.send(ethernet(0x0800, ipv4(17, "10.0.0.1", "10.0.0.2",
                                 udp(1, 2, bytes(20)), total_length=16)),
           STATUS_HEADER)
    # One byte more than the frame holds; the same frame with its own total
    # length passes above.
    s.send(ethernet(0x0800, ipv4(6, "10.0.0.1", "10.0.0.2",
                                 tcp(1000, 22, TCP_ACK, bytes(100)), total_length=141)),
           STATUS_HEADER)
    s.send(ethernet(0x0800, ipv4(6, "10.0.0.1", "10.0.0.2",
                                 tcp(1, 2, TCP_SYN)[:10], more=True)),
           STATUS_HEADER)
    s.send(ethernet(0x0800, ipv4(1, "10.0.0.1", "10.0.0.2",
                                 icmp(8, 0, 7)[:4])),
           STATUS_HEADER)
    s.send(ethernet(0x0806, arp("10.0.0.1", "10.0.0.2", hlen=8)),
           STATUS_HEADER)
    s.send(ethernet(0x0806, arp("10.0.0.1", "10.0.0.2", ptype=0x86DD)),
           STATUS_HEADER)

    # Carrier events without a frame
    s.idle(6, FALSE_CARRIER, er=1)
    s.idle(MIN_GAP)
    s.carrier(b"", preamble=7, sfd=False)
    s.idle(MIN_GAP)
    s.carrier(bytes([0x12, 0x34, 0xD5, 0x00, 0x01]), preamble=0, sfd=False)
    s.idle(MIN_GAP)
    s.carrier(b"", preamble=7)
    s.idle(MIN_GAP)
    udp_frame = ethernet(0x0800, ipv4(17, "10.7.0.1", "10.7.0.2",
                                      udp(9, 10, bytes(30))))
    udp_record = record(l4_valid=1, protocol=17, src="10.7.0.1",
                        dst="10.7.0.2", sport=9, dport=10)
    s.carrier(udp_frame)
    s.expect(udp_frame, STATUS_GOOD, udp_record)
    s.idle(8, CARRIER_EXTEND, er=1)
    s.idle(MIN_GAP)

    # Back-to-back frames, minimum gap and short preambles
    for preamble, gap in ((7, MIN_GAP), (1, 1), (0, 1), (0, 1), (3, 2)):
        s.send(udp_frame, STATUS_GOOD, udp_record, gap=gap, preamble=preamble)
    s.send(sized(64), STATUS_GOOD,
           record(l4_valid=1, protocol=17, src="10.9.9.1", dst="10.9.9.2",
                  sport=7000, dport=7001), gap=1, preamble=0)
    s.send(tcp_frame, STATUS_GOOD, tcp_record, gap=1, preamble=1)

    # Counters: snapshot, snapshot with clear, new interval
    s.settle_and_snapshot(MODE_EXACT, 0)
    s.settle_and_snapshot(MODE_EXACT, 1)
    s.send(udp_frame, STATUS_GOOD, udp_record)
    s.send(bad_fcs(udp_frame), STATUS_FCS)
    s.settle_and_snapshot(MODE_EXACT, 1)

    # Snapshots with clear racing the counter events
    for shift in range(-4, 12):
        s.carrier(udp_frame)
        s.expect(udp_frame, STATUS_GOOD, udp_record)
        if shift < 0:
            s.cycles[shift] |= (1 << 12) | (1 << 11)
            s.snapshots.append((MODE_ACCUMULATE, [0] * 6))
            s.idle(MIN_GAP)
        else:
            s.idle(shift + 1)
            s.snapshot(MODE_ACCUMULATE, 1, [0] * 6)
            s.idle(MIN_GAP)
    s.settle_and_snapshot(MODE_SUM, 1)

    # Port reset in mid-frame, carrier in the first cycle after reset
    s.send(udp_frame, STATUS_GOOD, udp_record)
    s.carrier(tcp_frame[:40])
    s.expect_cut(tcp_frame[:40])
    for back in range(1, 7):
        s.cycles[-back] |= 1 << 10
    s.carrier(tcp_frame[40:], preamble=0, sfd=False)
    s.idle(MIN_GAP)
    s.cycles[-1] |= 1 << 10
    s.send(udp_frame, STATUS_GOOD, udp_record)

    # Reset released inside a carrier whose rest looks like a whole frame
    s.carrier(tcp_frame[:30] + bytes((0x55,) * 4))
    s.expect_cut(tcp_frame[:30] + bytes((0x55,) * 4))
    for back in range(1, 5):
        s.cycles[-back] |= 1 << 10
    s.carrier(udp_frame, preamble=3)
    s.idle(MIN_GAP)
    s.send(udp_frame, STATUS_GOOD, udp_record)
    s.settle_and_snapshot(MODE_EXACT, 0)
    return s


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write(stream, folder):
    os.makedirs(folder, exist_ok=True)

    def lines(name, values, digits):
        with open(os.path.join(folder, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    lines("stimulus.hex", stream.cycles, 4)
    lines("frames.hex", ((status << 160) | (length << 144) | header
                         for status, length, header in stream.frames), 41)
    lines("data.hex", stream.data, 2)
    counters = []
    for mode, values in stream.snapshots:
        packed = mode << 192
        for index, value in enumerate(values):
            packed |= (value & 0xFFFFFFFF) << (32 * index)
        counters.append(packed)
    lines("counters.hex", counters, 49)
    lines("sizes.hex", (len(stream.cycles), len(stream.frames),
                        len(stream.data), len(stream.snapshots)), 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--plant", action="store_true",
                        help="write one wrong expectation")
    arguments = parser.parse_args()
    stream = build(arguments.plant)
    write(stream, arguments.folder)
    print("%d cycles, %d frames, %d snapshots" %
          (len(stream.cycles), len(stream.frames), len(stream.snapshots)))


if __name__ == "__main__":
    main()
