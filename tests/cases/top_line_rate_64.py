# ============================================================================
# top_line_rate_64.py
# 64-byte frames at line rate on all eight ports
# ============================================================================

from casekit import SEGMENTS, inside_port, outside_port, segment_rules, udp
from refmodel import codes

VARIANTS = ("A", "B")
SLOT_NS = 84 * 8.0
FLOWS   = 32


def inside(link, flow):
    return "10.%d.0.%d" % (link, 1 + flow % 200)


def outside(link, flow):
    return "10.%d.0.%d" % (100 + link, 1 + flow % 200)


def mdio_access(case):
    """PHY management during the port wait."""
    case.write(codes.REG_MDIO_COMMAND, (0b01 << 30) | (3 << 25) | (4 << 20) | 0x01E1)
    case.poll("mdio_write_done", codes.REG_MDIO_STATUS, 0x80000000, 0, 200000.0, 100000.0)
    case.write(codes.REG_MDIO_COMMAND, (0b10 << 30) | (3 << 25) | (4 << 20))
    case.poll("mdio_read_done", codes.REG_MDIO_STATUS, 0x80000000, 0, 200000.0, 140000.0)
    case.read("mdio_readback", codes.REG_MDIO_STATUS, expect=[0x01E1], mask=0x8000FFFF)
    case.write(codes.REG_MDIO_COMMAND, (0b10 << 30) | (5 << 25) | (2 << 20))
    case.poll("mdio_reset_done", codes.REG_MDIO_STATUS, 0x80000000, 0, 200000.0, 180000.0)
    case.read("mdio_reset_value", codes.REG_MDIO_STATUS, expect=[0xA000 | (5 << 5) | 2],
              mask=0x8000FFFF)


def build(case):
    tag = iter(range(1, 1 << 30))

    case.start()
    mdio_access(case)
    if case.variant == "B":
        build_segments(case, tag)
        return

    case.ports_up()
    case.wait_scrub()

    # Flows opened from T, one burst per link
    for link in range(2):
        t_port = 4 * link
        for flow in range(FLOWS):
            case.send(t_port, udp(inside(link, flow), outside(link, flow), 10000 + flow, 53,
                                  next(tag)), "ready", flow * SLOT_NS)

    # All eight ports at line rate: new flows from T, replies on P, stateless U and C
    start = (FLOWS + 8) * SLOT_NS
    slots = 220
    for slot in range(slots):
        offset = start + slot * SLOT_NS
        for link in range(2):
            base = 4 * link
            flow = FLOWS + slot
            case.send(base + 0, udp(inside(link, flow), outside(link, flow), 10000 + flow, 53,
                                    next(tag)), "ready", offset)
            reply = slot % FLOWS
            case.send(base + 2, udp(outside(link, reply), inside(link, reply), 53, 10000 + reply,
                                    next(tag)), "ready", offset)
            case.send(base + 1, udp("192.0.2.%d" % (1 + link), "198.51.100.1", 500, 500 + slot,
                                    next(tag)), "ready", offset)
            case.send(base + 3, udp("198.51.100.1", "192.0.2.%d" % (1 + link), 4500, 4500 + slot,
                                    next(tag)), "ready", offset)

    case.at("ready", start + slots * SLOT_NS + 50000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")


def build_segments(case, tag):
    """All eight ports of four segments at line rate, every frame a lookup."""
    case.load("rules", segment_rules())
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)
    case.mark("rules")

    # Flows opened from I, one burst per segment
    for segment in range(SEGMENTS):
        for flow in range(FLOWS):
            case.send(inside_port(case.variant, segment), udp(inside(segment, flow), outside(segment, flow),
                                                10000 + flow, 53, next(tag)), "rules",
                      flow * SLOT_NS)

    # New flows from I and replies on O, on every port at line rate
    start = (FLOWS + 8) * SLOT_NS
    slots = 220
    for slot in range(slots):
        offset = start + slot * SLOT_NS
        for segment in range(SEGMENTS):
            flow = FLOWS + slot
            case.send(inside_port(case.variant, segment), udp(inside(segment, flow), outside(segment, flow),
                                                10000 + flow, 53, next(tag)), "rules", offset)
            reply = slot % FLOWS
            case.send(outside_port(case.variant, segment), udp(outside(segment, reply), inside(segment, reply),
                                                 53, 10000 + reply, next(tag)), "rules", offset)

    case.at("rules", start + slots * SLOT_NS + 50000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
