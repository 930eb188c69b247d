# ============================================================================
# top_new_secret.py
# New hash secret applied with a scrub under traffic
# ============================================================================

from casekit import SCRUB_NS, SLOT_NS, open_flows, open_segment_flows, outside_port
from casekit import segment_bring_up, segment_traffic, steady_traffic, udp
from refmodel import codes

VARIANTS = ("A", "B")
SECRET   = (0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5CEDC834)

# Traffic keeps running through the scrub. Inside openers stop before the
# earliest scrub end, because each one would open or pass without state
# depending on which side of the end it falls, and resume after the end is
# polled. Outside and stateless frames continue across the end on keys that
# the later flows do not use, so their order against those flows is free.
OPENER_MARGIN_NS = 60000.0


def crossing_traffic(case, mark, start_ns, end_ns, tag):
    """Outside frames (P, O) on keys never opened, and U and C frames in variant A.

    Each link or segment gets one frame of each port per 16 frame times.
    """
    variant_a = case.variant == "A"
    slot = 0
    offset = start_ns
    while offset < end_ns:
        for link in range(2 if variant_a else 4):
            inside = "10.%d.3.%d" % (link, slot % 8 + 1)
            outside = "10.%d.3.1" % (100 + link)
            if variant_a:
                case.send(4 * link + 1, udp("192.0.2.%d" % (20 + link), "198.51.100.3", 6300,
                                            6300 + slot % 1000, next(tag)), mark, offset)
            case.send(outside_port(case.variant, link),
                      udp(outside, inside, 53, 4000 + slot % 8, next(tag)), mark, offset)
            if variant_a:
                case.send(4 * link + 3, udp("198.51.100.3", "192.0.2.%d" % (20 + link), 6400,
                                            6400 + slot % 1000, next(tag)), mark, offset)
        slot += 1
        offset += 16 * SLOT_NS


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        segment_bring_up(case, mark="ready")
        opener, replier = open_segment_flows, segment_traffic
    else:
        case.start()
        case.ports_up()
        case.wait_scrub()
        opener, replier = open_flows, steady_traffic
    start = opener(case, "ready", 2000.0, tag)
    replier(case, "ready", start, start + 100000.0, tag)

    case.at("ready", start + 20000.0)
    for index, word in enumerate(SECRET):
        case.write(codes.REG_HASH_SECRET0 + index, word)
    case.read("secret_readback", codes.REG_HASH_SECRET0, 4, expect=list(SECRET))
    case.read("live_before", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.write(codes.REG_SCRUB, 1)
    scrub_write = case.host_events[-1].time - case.marks["ready"]

    # Traffic during the scrub, then across its end without inside openers
    opener_end = scrub_write + SCRUB_NS[0] - OPENER_MARGIN_NS
    replier(case, "ready", start + 100000.0, opener_end, tag, every=16)
    crossing_end = scrub_write + SCRUB_NS[1] + 150000.0
    crossing_traffic(case, "ready", opener_end, crossing_end, tag)

    case.delay(20000.0)
    case.read("scrubbing", codes.REG_STATUS, expect=[codes.STATUS_SCRUB_BUSY],
              mask=codes.STATUS_SCRUB_BUSY)
    case.at("ready", scrub_write + SCRUB_NS[0] / 2)
    case.read("scrubbing_midway", codes.REG_STATUS, expect=[codes.STATUS_SCRUB_BUSY],
              mask=codes.STATUS_SCRUB_BUSY)

    case.wait_scrub("rescrubbed")
    case.read("scrub_irq", codes.REG_IRQ_STATUS, expect=[0x10], mask=0x10)
    case.read("live_flushed", codes.REG_TABLE_STATUS, expect=[0], mask=0x3FFFF)

    # New flows start after the empty table is read, so no open lands
    # before that read.
    case.mark("flushed")
    restart = opener(case, "flushed", 2000.0, tag)
    replier(case, "flushed", restart, restart + 40000.0, tag)
    case.at("flushed", restart + 90000.0)
    case.at("ready", crossing_end + 60000.0)
    case.read("live_after", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
