# ============================================================================
# top_gate_smoke.py
# Short smoke case for the netlist run, both directions
# ============================================================================

from casekit import SEGMENTS, inside_port, outside_port, segment_bring_up, tcp, udp
from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_SYN

VARIANTS = ("A", "B")
STEP_NS  = 10000.0


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        segment_bring_up(case, mark="ready")
        groups = range(SEGMENTS)
    else:
        case.start()
        case.ports_up()
        case.wait_scrub()
        groups = range(2)

    # Related frames are a step apart, beyond the lookup window, so that each
    # has one outcome
    for group in groups:
        inside, outside = inside_port(case.variant, group), outside_port(case.variant, group)
        host, server = "10.%d.0.9" % group, "10.%d.0.9" % (100 + group)
        base = 2000.0 + 8 * STEP_NS * group

        # UDP opener and its reply
        case.send(inside, udp(host, server, 5000, 53, next(tag)), "ready", base)
        case.send(outside, udp(server, host, 53, 5000, next(tag)), "ready", base + STEP_NS)

        # TCP handshake
        case.send(inside, tcp(host, server, 6000, 443, TCP_SYN, next(tag)), "ready",
                  base + 2 * STEP_NS)
        case.send(outside, tcp(server, host, 443, 6000, TCP_SYN | TCP_ACK, next(tag)), "ready",
                  base + 3 * STEP_NS)
        case.send(inside, tcp(host, server, 6000, 443, TCP_ACK, next(tag)), "ready",
                  base + 4 * STEP_NS)

        # Unsolicited frame from outside, dropped without state
        case.send(outside, udp("198.51.100.7", host, 7000, 7000, next(tag)), "ready",
                  base + 5 * STEP_NS)

        # Stateless ports of variant A, U to C and back
        if case.variant == "A":
            case.send(4 * group + 1, udp("192.0.2.1", "198.51.100.1", 9, 9, next(tag)), "ready",
                      base + 6 * STEP_NS)
            case.send(4 * group + 3, udp("198.51.100.1", "192.0.2.1", 9, 9, next(tag)), "ready",
                      base + 7 * STEP_NS)

    case.at("ready", 2000.0 + 8 * STEP_NS * len(groups) + 20000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
