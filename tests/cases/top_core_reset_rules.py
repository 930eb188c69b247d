# ============================================================================
# top_core_reset_rules.py
# Committed rules keep their verdicts through a core reset
# ============================================================================

from casekit import SNMP, management_rules, udp
from refmodel import codes

VARIANT = "A"
SLOT_NS = 84 * 8.0


def traffic(case, mark, tag):
    """Verdicts that differ from the configuration defaults on every role."""
    for index in range(30):
        offset = 2000.0 + 4 * SLOT_NS * index
        for link in range(2):
            base = 4 * link
            case.send(base + 0, udp("10.%d.0.30" % link, "10.%d.0.30" % (100 + link),
                                    8000 + index, SNMP, next(tag)), mark, offset)
            case.send(base + 1, udp("10.%d.0.30" % (100 + link), "10.%d.0.30" % link, SNMP,
                                    8000 + index, next(tag)), mark, offset + 2 * SLOT_NS)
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
    case.mark("before")
    traffic(case, "before", tag)

    case.at("before", 120000.0)
    case.trigger("released", "core")
    case.reset(codes.RESET_CORE)
    case.at("released", 0.0)
    case.read("status_after", codes.REG_STATUS, expect=[0x18], mask=0x18)
    case.read("irq_after", codes.REG_IRQ_STATUS, expect=[0], mask=0x2)
    case.at("released", 30000.0)
    case.mark("after")
    traffic(case, "after", tag)
    case.at("after", 150000.0)
    case.counters("end")
