# ============================================================================
# top_tcp_paths.py
# TCP opened from T, replies through P and through a U bypass rule
# ============================================================================

from casekit import SEGMENTS, SSH, TELNET, inside_port, management_rules, outside_port
from casekit import segment_bring_up, tcp
from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_FIN, TCP_RST, TCP_SYN

VARIANTS = ("A", "B")
STEP_NS  = 6000.0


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
        t_port, u_port, p_port = 4 * link, 4 * link + 1, 4 * link + 2
        host, server = "10.%d.0.5" % link, "10.%d.0.5" % (100 + link)
        time = 10000.0 + 2000.0 * link

        def step(port, source, destination, source_port, destination_port, flags):
            nonlocal time
            case.send(port, tcp(source, destination, source_port, destination_port, flags,
                                next(tag)), "rules", time)
            time += STEP_NS

        # Encrypted path through P: handshake, data, FIN both ways, retransmission, RST
        step(p_port, server, host, 80, 40000, TCP_SYN | TCP_ACK)
        step(t_port, host, server, 40000, 80, TCP_SYN)
        step(p_port, server, host, 80, 40000, TCP_SYN | TCP_ACK)
        step(t_port, host, server, 40000, 80, TCP_ACK)
        step(p_port, server, host, 80, 40000, TCP_ACK)
        step(u_port, server, host, 80, 40000, TCP_ACK)
        step(t_port, host, server, 40000, 80, TCP_FIN | TCP_ACK)
        step(p_port, server, host, 80, 40000, TCP_FIN | TCP_ACK)
        step(t_port, host, server, 40000, 80, TCP_ACK)
        step(p_port, server, host, 80, 40000, TCP_FIN | TCP_ACK)
        step(p_port, server, host, 80, 40000, TCP_RST)
        step(p_port, server, host, 80, 40000, TCP_ACK)

        # Clear path through the SSH bypass rules
        step(u_port, server, host, SSH, 41000, TCP_SYN | TCP_ACK)
        step(t_port, host, server, 41000, SSH, TCP_SYN)
        step(u_port, server, host, SSH, 41000, TCP_SYN | TCP_ACK)
        step(p_port, server, host, SSH, 41000, TCP_ACK)
        step(t_port, host, server, 41000, SSH, TCP_ACK)
        step(u_port, server, host, SSH, 41000, TCP_ACK)
        step(u_port, server, host, SSH, 41001, TCP_ACK)
        step(t_port, host, server, 41000, SSH, TCP_RST)
        step(u_port, server, host, SSH, 41000, TCP_ACK)

        # An inside ACK without an entry passes and opens nothing
        step(t_port, host, server, 42000, 80, TCP_ACK)
        step(p_port, server, host, 80, 42000, TCP_ACK)

    case.at("rules", 200000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")


def build_segments(case, tag):
    """TCP opened from I of each segment, replies from O, and the same tuple elsewhere."""
    segment_bring_up(case)

    for segment in range(SEGMENTS):
        i_port, o_port = inside_port(case.variant, segment), outside_port(case.variant, segment)
        neighbour = outside_port(case.variant, (segment + 1) % SEGMENTS)
        host, server = "10.%d.0.5" % segment, "10.%d.0.5" % (100 + segment)
        time = 10000.0 + 1500.0 * segment

        def step(port, source, destination, source_port, destination_port, flags):
            nonlocal time
            case.send(port, tcp(source, destination, source_port, destination_port, flags,
                                next(tag)), "rules", time)
            time += STEP_NS

        # Handshake, data, FIN both ways, retransmission, RST
        step(o_port, server, host, 80, 40000, TCP_SYN | TCP_ACK)
        step(i_port, host, server, 40000, 80, TCP_SYN)
        step(o_port, server, host, 80, 40000, TCP_SYN | TCP_ACK)
        step(i_port, host, server, 40000, 80, TCP_ACK)
        step(o_port, server, host, 80, 40000, TCP_ACK)
        step(neighbour, server, host, 80, 40000, TCP_ACK)
        step(i_port, host, server, 40000, 80, TCP_FIN | TCP_ACK)
        step(o_port, server, host, 80, 40000, TCP_FIN | TCP_ACK)
        step(i_port, host, server, 40000, 80, TCP_ACK)
        step(o_port, server, host, 80, 40000, TCP_FIN | TCP_ACK)
        step(o_port, server, host, 80, 40000, TCP_RST)
        step(o_port, server, host, 80, 40000, TCP_ACK)

        # A second connection closed by an RST from inside
        step(i_port, host, server, 41000, 443, TCP_SYN)
        step(o_port, server, host, 443, 41000, TCP_SYN | TCP_ACK)
        step(o_port, server, host, 443, 41001, TCP_ACK)
        step(i_port, host, server, 41000, 443, TCP_RST)
        step(o_port, server, host, 443, 41000, TCP_ACK)

        # An inside ACK without an entry passes and opens nothing, telnet is dropped
        step(i_port, host, server, 42000, 80, TCP_ACK)
        step(o_port, server, host, 80, 42000, TCP_ACK)
        step(i_port, host, server, 43000, TELNET, TCP_SYN)
        step(o_port, server, host, TELNET, 43000, TCP_SYN | TCP_ACK)

    case.at("rules", 200000.0)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
