# ============================================================================
# top_connection_close.py
# TCP close by FIN and RST, UDP, ICMP, ARP and non-IP frames
# ============================================================================

from casekit import SNMP, arp, inside_port, lookup_path, management_rules, outside_port, raw
from casekit import tcp, udp
from refmodel import codes, frames
from refmodel.frames import TCP_ACK, TCP_FIN, TCP_RST, TCP_SYN, ip_to_int
from refmodel.hashing import Key, buckets
from refmodel.image import RuleSet

VARIANTS   = ("A", "B")
STEP_NS   = 6000.0
LINGER_S  = 1
MARGIN_NS = 300000.0

# Second boundary of the lingering connection's bucket, after its second FIN
BOUNDARY_AFTER_FIN = (150000.0, 400000.0)

NON_IP = (0x86DD, 0x8100, 0x88CC, 0x8847)


def rule_sets(variant):
    """A: management rules on link 0, the same without the ARP rules on link 1.

    B: no rules, every port forwards by default.
    """
    if variant == "B":
        return RuleSet("B", [[] for _ in range(4)], 0xFF)
    link0 = management_rules().rules(0)
    link1 = [rule for rule in link0 if not rule.match_arp]
    return RuleSet("A", [link0, link1], 0xFF)


def lingering_port(case, host, server, fin_ns):
    """Inside port whose bucket turns its second shortly after the second FIN."""
    for port in range(40000, 65536):
        key = Key(0, codes.PROTOCOL_TCP, ip_to_int(host), ip_to_int(server), port, 80,
                  lookup_path(case.variant))
        primary, _ = buckets(key, 0)
        boundary = case.bucket_boundary(primary, fin_ns)
        if BOUNDARY_AFTER_FIN[0] <= boundary - fin_ns <= BOUNDARY_AFTER_FIN[1]:
            return port, primary, boundary
    raise ValueError("no inside port found")


def icmp_frame(source, destination, icmp_type, code, identifier, tag):
    packet = frames.ipv4(source, destination, codes.PROTOCOL_ICMP,
                         frames.icmp(icmp_type, code, identifier, tag & 0xFFFF,
                                     tag.to_bytes(4, "big") + bytes(18)))
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def gre_frame(source, destination, tag):
    packet = frames.ipv4(source, destination, 47, tag.to_bytes(4, "big") + bytes(26))
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def build(case):
    tag = iter(range(1, 1 << 30))
    case.fast_tick()
    case.start()
    case.load("rules", rule_sets(case.variant))
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)
    case.write(codes.REG_LINGER, LINGER_S)
    base = case.absolute_mark("base")
    t0, p0 = inside_port(case.variant, 0), outside_port(case.variant, 0)
    t1, p1 = inside_port(case.variant, 1), outside_port(case.variant, 1)
    variant_a = case.variant == "A"

    time = 10000.0

    def step(port, frame):
        nonlocal time
        case.send(port, frame, "base", time)
        time += STEP_NS

    # ---- link or segment 0: FIN from inside first, then the linger runs out
    host, server = "10.0.0.5", "10.100.0.5"
    fin_ns = base + time + 6 * STEP_NS + 1000.0
    port_a, bucket, boundary = lingering_port(case, host, server, fin_ns)
    expiry = boundary + case.second_ns()
    case.notes.append("lingering connection %s:%d bucket %d, second FIN %.0f ns, "
                      "linger over at %.0f ns" % (host, port_a, bucket, fin_ns, expiry))

    def a_in(flags):
        return tcp(host, server, port_a, 80, flags, next(tag))

    def a_out(flags):
        return tcp(server, host, 80, port_a, flags, next(tag))

    step(t0, a_in(TCP_SYN))
    step(p0, a_out(TCP_SYN | TCP_ACK))
    step(t0, a_in(TCP_ACK))
    step(p0, a_out(TCP_ACK))
    step(t0, a_in(TCP_FIN | TCP_ACK))
    step(p0, a_out(TCP_ACK))
    step(p0, a_out(TCP_FIN | TCP_ACK))
    step(t0, a_in(TCP_ACK))
    case.send(p0, a_out(TCP_FIN | TCP_ACK), "base", fin_ns - base + 1.0e6)
    case.send(t0, a_in(TCP_ACK), "base", fin_ns - base + 3.0e6)
    case.send(p0, a_out(TCP_ACK), "base", expiry - base - MARGIN_NS)
    case.send(p0, a_out(TCP_ACK), "base", expiry - base + MARGIN_NS)
    case.send(t0, a_in(TCP_ACK), "base", expiry - base + MARGIN_NS + 10000.0)
    case.send(p0, a_out(TCP_FIN | TCP_ACK), "base", expiry - base + MARGIN_NS + 20000.0)

    # ---- link or segment 0: FIN from outside first
    b_port = 40100
    step(t0, tcp(host, server, b_port, 443, TCP_SYN, next(tag)))
    step(p0, tcp(server, host, 443, b_port, TCP_SYN | TCP_ACK, next(tag)))
    step(t0, tcp(host, server, b_port, 443, TCP_ACK, next(tag)))
    step(p0, tcp(server, host, 443, b_port, TCP_FIN | TCP_ACK, next(tag)))
    step(t0, tcp(host, server, b_port, 443, TCP_ACK, next(tag)))
    step(t0, tcp(host, server, b_port, 443, TCP_FIN | TCP_ACK, next(tag)))
    step(p0, tcp(server, host, 443, b_port, TCP_ACK, next(tag)))

    # ---- link or segment 0: RST from outside after the handshake
    c_port = 40200
    step(t0, tcp(host, server, c_port, 25, TCP_SYN, next(tag)))
    step(p0, tcp(server, host, 25, c_port, TCP_SYN | TCP_ACK, next(tag)))
    step(t0, tcp(host, server, c_port, 25, TCP_ACK, next(tag)))
    step(p0, tcp(server, host, 25, c_port, TCP_RST, next(tag)))
    step(p0, tcp(server, host, 25, c_port, TCP_ACK, next(tag)))
    step(t0, tcp(host, server, c_port, 25, TCP_ACK, next(tag)))

    # ---- link or segment 0: UDP, and on the SNMP bypass in variant A
    step(t0, udp(host, server, 5000, 53, next(tag)))
    step(p0, udp(server, host, 53, 5000, next(tag)))
    step(p0, udp(server, host, 53, 5001, next(tag)))
    if variant_a:
        step(t0, udp(host, server, 5002, SNMP, next(tag)))
        step(1, udp(server, host, SNMP, 5002, next(tag)))
        step(1, udp(server, host, SNMP, 5003, next(tag)))
        step(p0, udp(server, host, SNMP, 5002, next(tag)))

    # ---- link or segment 1: RST from inside, RST in SYN_SENT
    host1, server1 = "10.4.0.5", "10.104.0.5"
    step(t1, tcp(host1, server1, 40300, 80, TCP_SYN, next(tag)))
    step(p1, tcp(server1, host1, 80, 40300, TCP_SYN | TCP_ACK, next(tag)))
    step(t1, tcp(host1, server1, 40300, 80, TCP_ACK, next(tag)))
    step(t1, tcp(host1, server1, 40300, 80, TCP_RST, next(tag)))
    step(p1, tcp(server1, host1, 80, 40300, TCP_ACK, next(tag)))
    step(t1, tcp(host1, server1, 40301, 80, TCP_SYN, next(tag)))
    step(p1, tcp(server1, host1, 80, 40301, TCP_RST | TCP_ACK, next(tag)))
    step(p1, tcp(server1, host1, 80, 40301, TCP_SYN | TCP_ACK, next(tag)))

    # ---- link or segment 1: ICMP echo, other ICMP types, another protocol
    step(t1, icmp_frame(host1, server1, 8, 0, 0x1234, next(tag)))
    step(p1, icmp_frame(server1, host1, 0, 0, 0x1234, next(tag)))
    step(p1, icmp_frame(server1, host1, 0, 0, 0x4321, next(tag)))
    step(p1, icmp_frame(server1, host1, 3, 3, 0, next(tag)))
    step(t1, icmp_frame(host1, server1, 13, 0, 0x0077, next(tag)))
    step(p1, icmp_frame(server1, host1, 13, 0, 0x0077, next(tag)))
    step(t1, gre_frame(host1, server1, next(tag)))
    step(p1, gre_frame(server1, host1, next(tag)))

    # ---- every port: frames other than IPv4 and ARP, then ARP
    for port in range(8):
        for ethertype in NON_IP:
            step(port, raw(ethertype, next(tag)))
    for port in range(8):
        group = codes.group_of(case.variant, port)
        step(port, arp("10.%d.0.%d" % (4 * group, 10 + port), "10.%d.0.1" % (4 * group),
                       next(tag)))

    case.at("base", expiry - base + MARGIN_NS + 80000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
