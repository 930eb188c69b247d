# ============================================================================
# top_core_reset_rules.py
# Committed rules keep their verdicts through a core reset
# ============================================================================

from casekit import SNMP, management_rules, udp
from refmodel import codes

VARIANT = "A"
SLOT_NS = 84 * 8.0
FLOWS   = 4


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
