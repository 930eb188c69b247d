# ============================================================================
# top_commit_mid_traffic.py
# Rule load and commit while traffic runs
# ============================================================================

import zlib

from casekit import SEGMENTS, SNMP, TELNET, inside_port, management_rules, outside_port
from casekit import segment_rules, tcp, udp
from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_SYN
from refmodel.image import Rule

VARIANTS = ("A", "B")
SLOT_NS  = 84 * 8.0


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        build_segments(case, tag)
        return
    blocked = Rule(codes.ACTION_DROP, roles=(codes.ROLE_U,), protocol=codes.PROTOCOL_UDP,
                   dst_ports=(9000, 9099))
    rules = management_rules(extra=[blocked])

    case.start()
    image = case.load("rules", rules)
    case.ports_up()
    case.wait_scrub()

    # Line rate on T and U, half of it on C, so that U never carries more than
    # its line rate once a third of T turns to bypass. Commit half way.
    for slot in range(300):
        offset = 2000.0 + slot * SLOT_NS
        for link in range(2):
            base = 4 * link
            if slot % 3 == 0:
                frame = udp("10.%d.0.7" % link, "10.%d.0.7" % (100 + link), 30000 + slot, SNMP,
                            next(tag))
            else:
                frame = udp("10.%d.0.8" % link, "10.%d.0.8" % (100 + link), 31000 + slot, 53,
                            next(tag))
            case.send(base + 0, frame, "ready", offset)
            case.send(base + 1, udp("192.0.2.%d" % (1 + link), "198.51.100.1", 4000,
                                    9000 + slot % 200, next(tag)), "ready", offset)
            if slot % 2 == 0:
                case.send(base + 3, udp("198.51.100.1", "192.0.2.%d" % (1 + link), 9000,
                                        4000 + slot, next(tag)), "ready", offset)

    case.at("ready", 100000.0)
    case.commit("commit", 0)
    case.read("active_crc", codes.REG_ACTIVE_CRC, expect=[zlib.crc32(image[:-4])])
    case.read("status_rules", codes.REG_STATUS, expect=[0x18], mask=0x18)
    case.at("ready", 2000.0 + 300 * SLOT_NS + 50000.0)
    case.counters("end")


def build_segments(case, tag):
    """First commit of variant B in mid-traffic, from the configuration defaults.

    Before the commit I drops (DEFAULT) and O finds no entry. Every I frame
    whose search may fall on either side of the commit doubles the model's
    scenarios when it opens a new entry, so I opens one UDP flow per segment
    and otherwise sends TCP frames that open nothing: telnet SYNs, dropped by
    a rule, and ACKs, which pass without an entry once the rules apply.
    """
    blocked = Rule(codes.ACTION_DROP, roles=(codes.ROLE_O,), protocol=codes.PROTOCOL_UDP,
                   dst_ports=(9000, 9099))
    case.start()
    image = case.load("rules", segment_rules(extra=[blocked]))
    case.ports_up()
    case.wait_scrub()

    # Line rate on I, half of it on O. O replies start after the first
    # frames of their flow, which the model would otherwise have to order.
    for slot in range(300):
        offset = 2000.0 + slot * SLOT_NS
        for segment in range(SEGMENTS):
            inside, outside = "10.%d.0.8" % segment, "10.%d.0.8" % (100 + segment)
            if slot % 4 == 0:
                frame = udp(inside, outside, 31000, 53, next(tag))
            elif slot % 4 == 1:
                frame = tcp(inside, outside, 32000 + slot, TELNET, TCP_SYN, next(tag))
            else:
                frame = tcp(inside, outside, 33000 + slot, 80, TCP_ACK, next(tag))
            case.send(inside_port(case.variant, segment), frame, "ready", offset)
            if slot % 2 == 0 and slot >= 16:
                if slot % 4 == 0:
                    frame = udp(outside, inside, 53, 31000, next(tag))
                else:
                    frame = udp("192.0.2.%d" % (1 + segment), inside, 4000, 9000 + slot % 200,
                                next(tag))
                case.send(outside_port(case.variant, segment), frame, "ready", offset + SLOT_NS / 2)

    case.at("ready", 100000.0)
    case.commit("commit", 0)
    case.read("active_crc", codes.REG_ACTIVE_CRC, expect=[zlib.crc32(image[:-4])])
    case.read("status_rules", codes.REG_STATUS, expect=[0x18], mask=0x18)
    case.at("ready", 2000.0 + 300 * SLOT_NS + 50000.0)
    case.counters("end")
