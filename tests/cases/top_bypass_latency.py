# ============================================================================
# top_bypass_latency.py
# Bypass and default frames in both orders, 2 us latency
# ============================================================================

from casekit import DISCARD, SEGMENTS, SNMP, inside_port, management_rules, outside_port
from casekit import segment_bring_up, udp

VARIANTS = ("A", "B")


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        build_segments(case, tag)
        return
    case.start()
    case.load("rules", management_rules())
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)
    case.mark("rules")

    for link in range(2):
        t_port, u_port = 4 * link, 4 * link + 1
        host, manager = "10.%d.0.3" % link, "10.%d.0.3" % (100 + link)
        base = 10000.0 + 150000.0 * link

        # Bypass frame behind a 2,000-byte default frame, then the reverse
        case.send(t_port, udp(host, manager, 7000, 7000, next(tag), length=2000), "rules", base,
                  latency=True)
        case.send(t_port, udp(host, manager, 7001, SNMP, next(tag)), "rules", base + 100.0,
                  latency=True)
        case.send(t_port, udp(host, manager, 7002, SNMP, next(tag)), "rules", base + 40000.0,
                  latency=True)
        case.send(t_port, udp(host, manager, 7003, 7003, next(tag), length=2000), "rules",
                  base + 40100.0, latency=True)

        # The same toward T: a default frame to C, then a bypass reply to T
        case.send(u_port, udp(manager, host, 7004, 7004, next(tag), length=2000), "rules",
                  base + 80000.0, latency=True)
        case.send(u_port, udp(manager, host, SNMP, 7001, next(tag)), "rules", base + 80100.0,
                  latency=True)
        case.send(u_port, udp(manager, host, SNMP, 7002, next(tag)), "rules", base + 120000.0,
                  latency=True)
        case.send(u_port, udp(manager, host, 7005, 7005, next(tag), length=2000), "rules",
                  base + 120100.0, latency=True)

    case.at("rules", 360000.0)
    case.counters("end")


def build_segments(case, tag):
    """Default latency of single frames on idle egress ports.

    Variant B has no BYPASS action and one source per egress, so the bypass
    orders of this case apply to variant A only.
    """
    segment_bring_up(case)

    for segment in range(SEGMENTS):
        i_port, o_port = inside_port(case.variant, segment), outside_port(case.variant, segment)
        host, server = "10.%d.0.3" % segment, "10.%d.0.3" % (100 + segment)
        base = 10000.0 + 200000.0 * segment

        # An open, its reply, a hit and an accepted frame, at 2,000 and 64
        # bytes. A frame starts 40 us after the previous one of its egress,
        # once a 2,000-byte frame has been received and sent.
        case.send(i_port, udp(host, server, 7000, 7000, next(tag), length=2000), "rules", base,
                  latency=True)
        case.send(o_port, udp(server, host, 7000, 7000, next(tag), length=2000), "rules",
                  base + 40000.0, latency=True)
        case.send(i_port, udp(host, server, 7000, 7000, next(tag)), "rules", base + 80000.0,
                  latency=True)
        case.send(o_port, udp(server, host, 7000, 7000, next(tag)), "rules", base + 100000.0,
                  latency=True)
        case.send(o_port, udp(server, host, 7001, DISCARD, next(tag), length=2000), "rules",
                  base + 120000.0, latency=True)
        case.send(o_port, udp(server, host, 7002, DISCARD, next(tag)), "rules",
                  base + 160000.0, latency=True)

    case.at("rules", 10000.0 + 200000.0 * SEGMENTS + 20000.0)
    case.counters("end")
