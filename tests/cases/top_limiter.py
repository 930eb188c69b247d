# ============================================================================
# top_limiter.py
# New-connection limiter refusing opens above its rate
# ============================================================================

from casekit import MS_REF_CYCLES, PULSE_CROSSING, REF_NS, REF_RELEASE_NS
from casekit import forward_bring_up, inside_port, outside_port, tcp, udp
from refmodel import codes, frames
from refmodel.frames import TCP_ACK, TCP_SYN

VARIANTS      = ("A", "B")
LIMIT_RATE   = 2
LIMIT_BURST  = 4
AFTER_TICK   = 300000.0
OPEN_STEP_NS = 5000.0


def tick_after(time_ns):
    """First millisecond pulse of the limiter after time_ns."""
    period = MS_REF_CYCLES * REF_NS
    origin = REF_RELEASE_NS + PULSE_CROSSING
    return origin + (int((time_ns - origin) // period) + 1) * period


def echo(source, destination, icmp_type, identifier, tag):
    packet = frames.ipv4(source, destination, codes.PROTOCOL_ICMP,
                         frames.icmp(icmp_type, 0, identifier, tag & 0xFFFF,
                                     tag.to_bytes(4, "big") + bytes(18)))
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def build(case):
    tag = iter(range(1, 1 << 30))
    case.release_marks()
    forward_bring_up(case)
    case.write(codes.REG_LIMIT_BURST, LIMIT_BURST)
    case.write(codes.REG_LIMIT_RATE, LIMIT_RATE)
    case.read("limits", codes.REG_LIMIT_RATE, 2, expect=[LIMIT_RATE, LIMIT_BURST])
    base = case.absolute_mark("base")
    first = tick_after(base + 20000.0) + AFTER_TICK - base
    second = tick_after(base + first) + AFTER_TICK - base
    case.notes.append("bursts at %.0f and %.0f ns after base" % (first, second))
    replies = []
    t0, p0 = inside_port(case.variant, 0), outside_port(case.variant, 0)

    # Burst on a full bucket: the first LIMIT_BURST opens pass. An inside
    # frame that opens nothing needs no token.
    for index in range(10):
        host, server = "10.0.5.%d" % (index + 1), "10.100.5.1"
        offset = first + index * OPEN_STEP_NS
        if index == 3:
            case.send(t0, tcp(host, server, 30000, 443, TCP_SYN, next(tag)), "base", offset)
            replies.append((p0, tcp(server, host, 443, 30000, TCP_SYN | TCP_ACK, next(tag))))
        elif index == 6:
            case.send(t0, echo(host, server, 8, 0x0600, next(tag)), "base", offset)
            replies.append((p0, echo(server, host, 0, 0x0600, next(tag))))
        else:
            case.send(t0, udp(host, server, 30000 + index, 53, next(tag)), "base", offset)
            replies.append((p0, udp(server, host, 53, 30000 + index, next(tag))))
        if index == 1:
            case.send(t0, tcp(host, server, 31000, 443, TCP_ACK, next(tag)), "base",
                      offset + OPEN_STEP_NS / 2)

    # One pulse later the bucket holds LIMIT_RATE tokens, shared by two links
    # or segments
    for index in range(4):
        group = index & 1
        host, server = "10.%d.6.%d" % (4 * group, index + 1), "10.%d.6.1" % (100 + 4 * group)
        case.send(inside_port(case.variant, group), udp(host, server, 32000 + index, 53,
                                                        next(tag)), "base",
                  second + index * OPEN_STEP_NS)
        replies.append((outside_port(case.variant, group),
                        udp(server, host, 53, 32000 + index, next(tag))))

    for index, (port, frame) in enumerate(replies):
        case.send(port, frame, "base", second + 100000.0 + index * OPEN_STEP_NS)

    case.at("base", second + 300000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
