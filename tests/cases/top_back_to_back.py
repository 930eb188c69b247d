# ============================================================================
# top_back_to_back.py
# Back-to-back frames of one connection from one and two ports
# ============================================================================

from casekit import SEGMENTS, inside_port, outside_port, segment_bring_up, tcp, udp
from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_RST, TCP_SYN

VARIANTS = ("A", "B")
SLOT_NS  = 84 * 8.0


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        segment_bring_up(case, mark="ready")
        pairs = [(inside_port(case.variant, segment), outside_port(case.variant, segment)) for segment in range(SEGMENTS)]
    else:
        case.start()
        case.ports_up()
        case.wait_scrub()
        pairs = [(4 * link, 4 * link + 2) for link in range(2)]

    # Opening port and replying port of each link or segment in turn
    for link, (t_port, p_port) in enumerate(pairs):
        host, server = "10.%d.0.9" % link, "10.%d.0.9" % (100 + link)
        base = 5000.0 + 100000.0 * link

        # One port: eight openers of one flow at line rate open one entry
        for index in range(8):
            case.send(t_port, udp(host, server, 5000, 53, next(tag)), "ready",
                      base + index * SLOT_NS)
        case.send(p_port, udp(server, host, 53, 5000, next(tag)), "ready", base + 20000.0)

        # Two ports: SYN from T with the SYN-ACK from P right behind it
        case.send(t_port, tcp(host, server, 6000, 443, TCP_SYN, next(tag)), "ready",
                  base + 30000.0)
        case.send(p_port, tcp(server, host, 443, 6000, TCP_SYN | TCP_ACK, next(tag)), "ready",
                  base + 30000.0 + SLOT_NS)
        case.send(p_port, tcp(server, host, 443, 6000, TCP_ACK, next(tag)), "ready",
                  base + 40000.0)

        # Two ports: RST from T and data from P on the same cycle
        case.send(t_port, tcp(host, server, 6000, 443, TCP_RST | TCP_ACK, next(tag)), "ready",
                  base + 50000.0)
        case.send(p_port, tcp(server, host, 443, 6000, TCP_ACK, next(tag)), "ready",
                  base + 50000.0)
        case.send(p_port, tcp(server, host, 443, 6000, TCP_ACK, next(tag)), "ready",
                  base + 60000.0)

        # Two ports at line rate on an established flow
        for index in range(40):
            case.send(t_port, udp(host, server, 5000, 53, next(tag)), "ready",
                      base + 70000.0 + index * SLOT_NS)
            case.send(p_port, udp(server, host, 53, 5000, next(tag)), "ready",
                      base + 70000.0 + index * SLOT_NS)

    case.at("ready", 60000.0 + 100000.0 * len(pairs))
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
