# ============================================================================
# top_tcp_paths.py
# TCP opened from T, replies through P and through a U bypass rule
# ============================================================================

from casekit import SSH, management_rules, tcp
from refmodel import codes
from refmodel.frames import TCP_ACK, TCP_FIN, TCP_RST, TCP_SYN

VARIANT = "A"
STEP_NS = 6000.0


def build(case):
    tag = iter(range(1, 1 << 30))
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
