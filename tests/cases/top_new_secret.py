# ============================================================================
# top_new_secret.py
# New hash secret applied with a scrub under traffic
# ============================================================================

from casekit import open_flows, steady_traffic
from refmodel import codes

VARIANT = "A"
SECRET  = (0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5CEDC834)


def build(case):
    tag = iter(range(1, 1 << 30))
    case.start()
    case.ports_up()
    case.wait_scrub()
    start = open_flows(case, "ready", 2000.0, tag)
    steady_traffic(case, "ready", start, start + 100000.0, tag)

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
    restart = open_flows(case, "flushed", 2000.0, tag)
    steady_traffic(case, "flushed", restart, restart + 40000.0, tag)
    case.at("flushed", restart + 90000.0)
    case.read("live_after", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
