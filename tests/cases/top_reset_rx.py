# ============================================================================
# top_reset_rx.py
# Receive reset of one port in mid-traffic
# ============================================================================

from casekit import open_flows, steady_traffic, udp
from refmodel import codes

VARIANT = "A"
PORT    = 1


def build(case):
    tag = iter(range(1, 1 << 30))
    case.start()
    case.ports_up()
    case.wait_scrub()
    start = open_flows(case, "ready", 2000.0, tag)
    steady_traffic(case, "ready", start, start + 120000.0, tag)

    # Reset of U0 alone, a frame on U0 from the first cycle after it
    case.at("ready", start + 50000.0)
    case.trigger("released", "rx%d" % PORT)
    case.reset(1 << PORT)
    for index in range(20):
        case.send(PORT, udp("192.0.2.99", "198.51.100.99", 6200, 6200 + index, next(tag)),
                  "released", index * 84 * 8.0)

    case.at("ready", start + 170000.0)
    case.read("status_after", codes.REG_STATUS, expect=[0x00FF0000], mask=0x00FF0000)
    case.counters("end")
