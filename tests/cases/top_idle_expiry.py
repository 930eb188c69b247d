# ============================================================================
# top_idle_expiry.py
# Host-set idle times expiring on the shortened one-second tick
# ============================================================================

from casekit import forward_bring_up, inside_port, lookup_path, outside_port, tcp, udp
from refmodel import codes, frames
from refmodel.frames import TCP_ACK, TCP_SYN, ip_to_int
from refmodel.hashing import Key, buckets

VARIANTS    = ("A", "B")
IDLE_OTHER = 1
IDLE_TCP   = 1
EMBRYONIC  = 0
MARGIN_NS  = 300000.0

# Every entry's bucket turns its second in this span after the base mark,
# after the frames that open and first refresh it.
TURN_SPAN = (250000.0, 450000.0)


def find_port(case, base, group, protocol, inside, outside, far_port, taken):
    """Inside port whose key's bucket turns its second within TURN_SPAN of base."""
    for port in range(20000, 65536):
        if port in taken:
            continue
        key = Key(group, protocol, ip_to_int(inside), ip_to_int(outside), port,
                  port if far_port is None else far_port, lookup_path(case.variant))
        primary, _ = buckets(key, 0)
        turn = case.bucket_boundary(primary, base) - base
        if TURN_SPAN[0] <= turn <= TURN_SPAN[1]:
            taken.add(port)
            return port, primary, turn
    raise ValueError("no inside port found")


def echo(source, destination, icmp_type, identifier, tag):
    packet = frames.ipv4(source, destination, codes.PROTOCOL_ICMP,
                         frames.icmp(icmp_type, 0, identifier, tag & 0xFFFF,
                                     tag.to_bytes(4, "big") + bytes(18)))
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def build(case):
    tag = iter(range(1, 1 << 30))
    case.fast_tick()
    forward_bring_up(case)
    case.write(codes.REG_IDLE_OTHER, IDLE_OTHER)
    case.write(codes.REG_IDLE_TCP, IDLE_TCP)
    case.write(codes.REG_IDLE_EMBRYONIC, EMBRYONIC)
    case.read("idle_times", codes.REG_IDLE_TCP, 4, expect=[IDLE_TCP, EMBRYONIC, IDLE_OTHER, 2])
    base = case.absolute_mark("base")
    second = case.second_ns()
    host, server = "10.0.0.7", "10.100.0.7"
    host1, server1 = "10.4.0.7", "10.104.0.7"
    taken = set()
    t0, p0 = inside_port(case.variant, 0), outside_port(case.variant, 0)
    t1, p1 = inside_port(case.variant, 1), outside_port(case.variant, 1)

    def port_for(group, protocol, inside, outside, far_port, name):
        port, bucket, turn = find_port(case, base, group, protocol, inside, outside,
                                       far_port, taken)
        case.notes.append("%s: port %d, bucket %d, second turns %.0f ns after base" %
                          (name, port, bucket, turn))
        return port, turn

    # UDP kept alive by a reply one idle time after the turn
    live, turn = port_for(0, codes.PROTOCOL_UDP, host, server, 53, "udp live")
    case.send(t0, udp(host, server, live, 53, next(tag)), "base", 10000.0)
    case.send(p0, udp(server, host, 53, live, next(tag)), "base", 30000.0)
    case.send(p0, udp(server, host, 53, live, next(tag)), "base", turn + second - MARGIN_NS)
    case.send(p0, udp(server, host, 53, live, next(tag)), "base", turn + second + MARGIN_NS)

    # UDP left idle: its reply after the idle time is dropped, and a new
    # frame from inside opens it again
    idle, turn = port_for(0, codes.PROTOCOL_UDP, host, server, 53, "udp idle")
    case.send(t0, udp(host, server, idle, 53, next(tag)), "base", 20000.0)
    case.send(p0, udp(server, host, 53, idle, next(tag)), "base", 40000.0)
    case.send(p0, udp(server, host, 53, idle, next(tag)), "base", turn + second + MARGIN_NS)
    case.send(t0, udp(host, server, idle, 53, next(tag)), "base",
              turn + second + MARGIN_NS + 10000.0)
    case.send(p0, udp(server, host, 53, idle, next(tag)), "base",
              turn + second + MARGIN_NS + 20000.0)

    # Established TCP on IDLE_TCP: the reply after the idle time is dropped,
    # and an inside frame that opens nothing still passes
    established, turn = port_for(0, codes.PROTOCOL_TCP, host, server, 80, "tcp established")
    case.send(t0, tcp(host, server, established, 80, TCP_SYN, next(tag)), "base", 50000.0)
    case.send(p0, tcp(server, host, 80, established, TCP_SYN | TCP_ACK, next(tag)), "base",
              60000.0)
    case.send(t0, tcp(host, server, established, 80, TCP_ACK, next(tag)), "base", 70000.0)
    case.send(p0, tcp(server, host, 80, established, TCP_ACK, next(tag)), "base",
              turn + second + MARGIN_NS)
    case.send(t0, tcp(host, server, established, 80, TCP_ACK, next(tag)), "base",
              turn + second + MARGIN_NS + 10000.0)

    # Embryonic TCP on IDLE_EMBRYONIC = 0: the answer before the turn passes,
    # the one after it is dropped
    early, turn_early = port_for(0, codes.PROTOCOL_TCP, host, server, 22, "syn answered")
    late, turn_late = port_for(0, codes.PROTOCOL_TCP, host, server, 22, "syn unanswered")
    case.send(t0, tcp(host, server, early, 22, TCP_SYN, next(tag)), "base", 80000.0)
    case.send(t0, tcp(host, server, late, 22, TCP_SYN, next(tag)), "base", 90000.0)
    case.send(p0, tcp(server, host, 22, early, TCP_SYN | TCP_ACK, next(tag)), "base",
              turn_early - 100000.0)
    case.send(p0, tcp(server, host, 22, late, TCP_SYN | TCP_ACK, next(tag)), "base",
              turn_late + MARGIN_NS)

    # ICMP echo on the next link or segment, on IDLE_OTHER
    identifier, turn = port_for(1, codes.PROTOCOL_ICMP, host1, server1, None, "icmp echo")
    case.send(t1, echo(host1, server1, 8, identifier, next(tag)), "base", 100000.0)
    case.send(p1, echo(server1, host1, 0, identifier, next(tag)), "base", 110000.0)
    case.send(p1, echo(server1, host1, 0, identifier, next(tag)), "base",
              turn + second + MARGIN_NS)

    case.at("base", TURN_SPAN[1] + second + MARGIN_NS + 60000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
