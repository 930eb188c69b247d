# ============================================================================
# top_segment_classes.py
# Variant B verdicts for ARP, fragments, ICMP and other protocols
# ============================================================================

from casekit import SEGMENTS, arp, fragment, inside_port, outside_port, segment_bring_up
from casekit import segment_rules, udp
from refmodel import codes, frames
from refmodel.image import Rule

VARIANTS = ("B",)
STEP_NS  = 5000.0
GRE      = 47


def packet(source, destination, protocol, body, tag):
    datagram = frames.ipv4(source, destination, protocol, body + tag.to_bytes(4, "big"))
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, datagram)


def build(case):
    tag = iter(range(1, 1 << 30))

    # A BYPASS rule on I is refused per frame (BAD_ACTION), not at the commit
    bypass = Rule(codes.ACTION_BYPASS, roles=(codes.ROLE_I,), protocol=codes.PROTOCOL_UDP,
                  dst_ports=(5000, 5000))
    segment_bring_up(case, segment_rules(extra=[bypass]))

    for segment in range(SEGMENTS):
        i_port, o_port = inside_port(case.variant, segment), outside_port(case.variant, segment)
        host, server = "10.%d.0.6" % segment, "10.%d.0.6" % (100 + segment)
        time = 10000.0 + 1200.0 * segment

        def step(port, frame):
            nonlocal time
            case.send(port, frame, "rules", time)
            time += STEP_NS

        # ARP: FORWARD from I passes, ACCEPT from O passes
        step(i_port, arp(host, server, next(tag)))
        step(o_port, arp(server, host, next(tag)))

        # ICMP echo from I and its reply share one entry, an error from O has none
        step(o_port, packet(server, host, codes.PROTOCOL_ICMP, frames.icmp(0, 0, 0x77), next(tag)))
        step(i_port, packet(host, server, codes.PROTOCOL_ICMP, frames.icmp(8, 0, 0x77), next(tag)))
        step(o_port, packet(server, host, codes.PROTOCOL_ICMP, frames.icmp(0, 0, 0x77), next(tag)))
        step(o_port, packet(server, host, codes.PROTOCOL_ICMP, frames.icmp(3, 3), next(tag)))

        # Another protocol passes from I without an entry and never from O
        step(i_port, packet(host, server, GRE, bytes(8), next(tag)))
        step(o_port, packet(server, host, GRE, bytes(8), next(tag)))

        # A UDP datagram in fragments each way: the first opens, later
        # fragments pass from I and are dropped from O (FRAGMENT)
        step(i_port, udp(host, server, 6000, 6000, next(tag), length=600, more_fragments=True,
                         identification=300 + segment))
        step(i_port, fragment(host, server, next(tag), 70, False, 300 + segment, length=200))
        step(o_port, udp(server, host, 6000, 6000, next(tag), length=600, more_fragments=True,
                         identification=400 + segment))
        step(o_port, fragment(server, host, next(tag), 70, False, 400 + segment, length=200))

        # BYPASS on I
        step(i_port, udp(host, server, 6001, 5000, next(tag)))
        step(o_port, udp(server, host, 5000, 6001, next(tag)))

    case.at("rules", 150000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
