# ============================================================================
# top_new_secret.py
# New hash secret applied with a scrub under traffic
# ============================================================================

from casekit import open_flows, open_segment_flows, segment_bring_up, segment_traffic
from casekit import steady_traffic
from refmodel import codes

VARIANTS = ("A", "B")
SECRET   = (0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5CEDC834)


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
    case.delay(20000.0)
    case.read("scrubbing", codes.REG_STATUS, expect=[codes.STATUS_SCRUB_BUSY],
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
    case.read("live_after", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
