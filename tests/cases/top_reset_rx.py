# ============================================================================
# top_reset_rx.py
# Receive reset in mid-traffic, then of each port alone
# ============================================================================

from casekit import DISCARD, open_flows, open_segment_flows, segment_bring_up, segment_traffic
from casekit import steady_traffic, udp
from refmodel import codes

VARIANTS = ("A", "B")
PORT     = 1


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        segment_bring_up(case, mark="ready")
        start = open_segment_flows(case, "ready", 2000.0, tag)
        segment_traffic(case, "ready", start, start + 120000.0, tag)
    else:
        case.start()
        case.ports_up()
        case.wait_scrub()
        start = open_flows(case, "ready", 2000.0, tag)
        steady_traffic(case, "ready", start, start + 120000.0, tag)

    # Reset of port 1 (U0 or O0) alone, a frame on it from the first cycle
    # after it, to C0 or to the accepted discard service behind I0
    case.at("ready", start + 50000.0)
    case.trigger("released", "rx%d" % PORT)
    case.reset(1 << PORT)
    for index in range(20):
        ports = (6200 + index, DISCARD) if case.variant == "B" else (6200, 6200 + index)
        case.send(PORT, udp("192.0.2.99", "198.51.100.99", *ports, next(tag)), "released",
                  index * 84 * 8.0)

    # Every other port reset alone after the traffic, so each rx domain meets
    # the reset bounds of the testbench
    for index, port in enumerate(port for port in range(8) if port != PORT):
        case.at("ready", start + 140000.0 + 2000.0 * index)
        case.reset(1 << port)

    case.at("ready", start + 170000.0)
    case.read("status_after", codes.REG_STATUS, expect=[0x00FF0000], mask=0x00FF0000)
    case.counters("end")
