# ============================================================================
# top_reset_state.py
# State domain reset in mid-traffic, scrub and recovery
# ============================================================================

from casekit import open_flows, open_segment_flows, segment_bring_up, segment_traffic
from casekit import steady_traffic, udp
from refmodel import codes

VARIANTS = ("A", "B")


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
    replier(case, "ready", start, start + 120000.0, tag)

    # State reset: inside frames pass without state and replies drop while it
    # scrubs, from T0 and P0, or from I0 and O0
    case.at("ready", start + 50000.0)
    case.trigger("released", "state")
    case.reset(codes.RESET_STATE)
    inside_port, outside_port = (0, 1) if case.variant == "B" else (0, 2)
    for index in range(10):
        case.send(inside_port, udp("10.0.3.1", "10.100.3.1", 7000 + index, 53, next(tag)),
                  "released", index * 84 * 8.0)
        case.send(outside_port, udp("10.100.2.1", "10.0.2.1", 53, 3000, next(tag)), "released",
                  index * 84 * 8.0)
    case.at("ready", start + 60000.0)
    case.read("scrubbing", codes.REG_STATUS, expect=[codes.STATUS_SCRUB_BUSY],
              mask=codes.STATUS_SCRUB_BUSY)
    case.read("live_during", codes.REG_TABLE_STATUS, expect=[0], mask=0x3FFFF)

    # After the scrub the flows open again and their replies pass
    case.wait_scrub("rescrubbed")
    restart = opener(case, "rescrubbed", 2000.0, tag)
    replier(case, "rescrubbed", restart, restart + 40000.0, tag)
    case.at("rescrubbed", restart + 90000.0)
    case.read("live_after", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
