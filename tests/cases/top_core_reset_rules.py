# ============================================================================
# top_core_reset_rules.py
# Committed rules keep their verdicts through a core reset
# ============================================================================

from casekit import DISCARD, SEGMENTS, SNMP, TELNET, inside_port, management_rules
from casekit import outside_port, segment_bring_up, segment_rules, tcp, udp
from refmodel import codes
from refmodel.frames import TCP_SYN

VARIANTS = ("A", "B")
SLOT_NS  = 84 * 8.0
FLOWS    = 4


def traffic(case, mark, start_ns, count, tag):
    """Verdicts that differ from the configuration defaults on every role.

    The SNMP flows are few and open before the reset, so frames lost in the
    reset never decide whether an entry exists.
    """
    for index in range(count):
        offset = start_ns + 4 * SLOT_NS * index
        flow = 8000 + index % FLOWS
        for link in range(2):
            base = 4 * link
            case.send(base + 0, udp("10.%d.0.30" % link, "10.%d.0.30" % (100 + link),
                                    flow, SNMP, next(tag)), mark, offset)
            if index >= FLOWS:
                case.send(base + 1, udp("10.%d.0.30" % (100 + link), "10.%d.0.30" % link, SNMP,
                                        flow, next(tag)), mark, offset + 2 * SLOT_NS)
            case.send(base + 1, udp("192.0.2.30", "198.51.100.30", 9, 9 + index, next(tag)),
                      mark, offset + SLOT_NS)
            case.send(base + 3, udp("198.51.100.30", "192.0.2.30", 9, 9 + index, next(tag)),
                      mark, offset)


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        build_segments(case, tag)
        return
    case.start()
    case.load("rules", management_rules(default_bits=0xDD))
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)
    case.mark("rules")

    # Traffic before, during and after the core reset and the bank check
    traffic(case, "rules", 2000.0, 110, tag)
    case.at("rules", 100000.0)
    case.trigger("released", "core")
    case.reset(codes.RESET_CORE)
    case.at("released", 0.0)
    case.read("status_checking", codes.REG_STATUS, expect=[0x08], mask=0x18)
    case.at("released", 100000.0)
    case.read("status_after", codes.REG_STATUS, expect=[0x18], mask=0x18)
    case.read("irq_after", codes.REG_IRQ_STATUS, expect=[0], mask=0x2)
    case.read("crc_after", codes.REG_ACTIVE_CRC, model=True)
    case.at("rules", 400000.0)
    case.counters("end")


def segment_verdicts(case, mark, start_ns, count, tag):
    """Verdicts of variant B that differ from the configuration defaults.

    I opens flows, which its configuration default would drop, and sends
    telnet SYNs that a rule drops. O sends replies and frames to the accepted
    discard service. The default bit of O3 is DROP, so O3 replies are dropped
    with DEFAULT.
    """
    for index in range(count):
        offset = start_ns + 4 * SLOT_NS * index
        flow = 8000 + index % FLOWS
        for segment in range(SEGMENTS):
            inside, outside = "10.%d.0.30" % segment, "10.%d.0.30" % (100 + segment)
            case.send(inside_port(case.variant, segment), udp(inside, outside, flow, 53, next(tag)), mark,
                      offset)
            case.send(inside_port(case.variant, segment), tcp(inside, outside, 9000 + index, TELNET, TCP_SYN,
                                                next(tag)), mark, offset + 2 * SLOT_NS)
            if index >= FLOWS:
                case.send(outside_port(case.variant, segment), udp(outside, inside, 53, flow, next(tag)), mark,
                          offset + 2 * SLOT_NS)
            case.send(outside_port(case.variant, segment), udp("192.0.2.30", inside, 9 + index, DISCARD,
                                                 next(tag)), mark, offset + SLOT_NS)


def build_segments(case, tag):
    segment_bring_up(case, segment_rules(default_bits=0x7F))

    # Traffic before, during and after the core reset and the bank check of about 150 us
    segment_verdicts(case, "rules", 2000.0, 110, tag)
    case.at("rules", 100000.0)
    case.trigger("released", "core")
    case.reset(codes.RESET_CORE)
    case.at("released", 0.0)
    case.read("status_checking", codes.REG_STATUS, expect=[0x08], mask=0x18)
    case.at("released", 200000.0)
    case.read("status_after", codes.REG_STATUS, expect=[0x18], mask=0x18)
    case.read("irq_after", codes.REG_IRQ_STATUS, expect=[0], mask=0x2)
    case.read("crc_after", codes.REG_ACTIVE_CRC, model=True)
    case.at("rules", 400000.0)
    case.counters("end")
