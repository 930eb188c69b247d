# ============================================================================
# top_host_readout.py
# Counters, drop log and MDIO read over the register port
# ============================================================================

from casekit import SSH, arp, corrupt_fcs, fragment, management_rules, raw, tcp, udp
from refmodel import codes, frames
from refmodel.frames import TCP_ACK, TCP_RST, TCP_SYN
from refmodel.image import Rule, RuleSet

VARIANTS  = ("A", "B")
STEP_NS  = 6000.0
RECORDS  = 10
LOG_IRQ  = 0x08

# Ports 3 and 7 (C in variant A, O of segments 1 and 3 in B) drop by
# default, the other ports forward
DEFAULT_BITS = 0x77

# PHY addresses of one port on each PHY
LEFT_PHY  = 1
RIGHT_PHY = 5


def rule_set(variant):
    """A DROP rule on the opening role and a BYPASS rule on the answering role."""
    opening, answering = (codes.ROLE_T, codes.ROLE_P) if variant == "A" else \
        (codes.ROLE_I, codes.ROLE_O)
    extra = (Rule(codes.ACTION_DROP, roles=(opening,), protocol=codes.PROTOCOL_UDP,
                  dst_ports=(9, 9)),
             Rule(codes.ACTION_BYPASS, roles=(answering,), protocol=codes.PROTOCOL_UDP,
                  dst_ports=(7, 7)))
    if variant == "B":
        return RuleSet("B", [list(extra) for _ in range(4)], DEFAULT_BITS)
    return management_rules(DEFAULT_BITS, extra)


def runt(tag):
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4,
                           tag.to_bytes(4, "big") + bytes(30), pad=False)


def mdio_reset_value(phy, register):
    return 0xA000 | phy << 5 | register


def mdio(case, tag, operation, phy, register, data=0):
    case.write(codes.REG_MDIO_COMMAND, operation << 30 | phy << 25 | register << 20 | data)
    case.poll(tag, codes.REG_MDIO_STATUS, 0x80000000, 0, 200000.0, case.now + 30000.0)


def build(case):
    tag = iter(range(1, 1 << 30))
    case.release_marks()
    case.start()
    case.load("rules", rule_set(case.variant))
    case.ports_up()

    # Outside frames during the scrub after configuration: STATE_RESET
    case.send(2, udp("10.100.0.1", "10.0.0.1", 53, 4000, next(tag)), "up", 100000.0)
    case.send(6, udp("10.104.0.1", "10.4.0.1", 53, 4000, next(tag)), "up", 106000.0)
    case.send(0, udp("10.0.0.1", "10.100.0.1", 4000, 53, next(tag)), "up", 112000.0)
    case.send(1, udp("192.0.2.1", "198.51.100.1", 6000, 6000, next(tag)), "up", 118000.0)

    case.wait_scrub()
    case.commit("commit", 0)
    case.mark("rules")
    time = 10000.0

    def step(port, frame, **options):
        nonlocal time
        case.send(port, frame, "rules", time, **options)
        time += STEP_NS

    host, server = "10.0.0.5", "10.100.0.5"
    step(0, udp(host, server, 5000, 53, next(tag)))
    step(2, udp(server, host, 53, 5000, next(tag)))
    step(0, udp(host, server, 5001, 9, next(tag)))
    step(2, udp(server, host, 5002, 7, next(tag)))
    step(3, udp("198.51.100.7", "192.0.2.7", 6100, 6100, next(tag)))
    step(2, udp(server, host, 53, 5003, next(tag)))
    step(2, fragment(server, host, next(tag), 100, False, 0x4242))
    step(1, tcp(server, host, SSH, 41000, TCP_ACK, next(tag)))
    step(0, tcp(host, server, 41001, SSH, TCP_SYN, next(tag)))
    step(1, tcp(server, host, SSH, 41001, TCP_SYN | TCP_ACK, next(tag)))
    step(0, tcp(host, server, 42000, 80, TCP_SYN, next(tag)))
    step(2, tcp(server, host, 80, 42000, TCP_RST | TCP_ACK, next(tag)))

    # Receive errors of every kind
    step(0, corrupt_fcs(udp(host, server, 5004, 53, next(tag))))
    step(1, udp("192.0.2.9", "198.51.100.9", 9, 9, next(tag), length=300), rx_error_at=100)
    step(2, runt(next(tag)))
    step(3, udp("192.0.2.9", "198.51.100.9", 9, 9, next(tag), length=2001))
    step(4, raw(0x86DD, next(tag)))

    # Link 1 traffic on every port
    host1, server1 = "10.4.0.5", "10.104.0.5"
    step(4, udp(host1, server1, 5000, 53, next(tag), length=300))
    step(6, udp(server1, host1, 53, 5000, next(tag), length=500))
    step(5, udp("192.0.2.5", "198.51.100.5", 6000, 6001, next(tag), length=700))
    step(7, arp("198.51.100.5", "192.0.2.5", next(tag)))

    # Limiter: one token, so the second open is refused
    case.at("rules", time + 10000.0)
    case.write(codes.REG_LIMIT_BURST, 1)
    case.write(codes.REG_LIMIT_RATE, 1)
    limiter_start = case.now - case.marks["rules"] + 10000.0
    case.send(4, udp(host1, server1, 5100, 53, next(tag)), "rules", limiter_start)
    case.send(4, udp(host1, server1, 5101, 53, next(tag)), "rules", limiter_start + STEP_NS)
    case.at("rules", limiter_start + 3 * STEP_NS)
    case.write(codes.REG_LIMIT_RATE, 0)

    case.delay(40000.0)
    case.counters("mid")

    # Drop log, drained and read again when empty
    case.read("log_irq", codes.REG_IRQ_STATUS, expect=[LOG_IRQ], mask=LOG_IRQ)
    case.read("log_status", codes.REG_DROP_LOG_STATUS, model=True)
    case.read("log", codes.REG_DROP_LOG_DATA, 4 * RECORDS, model=True)
    case.read("log_status_empty", codes.REG_DROP_LOG_STATUS, model=True)
    case.read("log_empty", codes.REG_DROP_LOG_DATA, 4, model=True)
    case.read("log_irq_empty", codes.REG_IRQ_STATUS, expect=[0], mask=LOG_IRQ)

    # MDIO on both PHYs, a command while busy is ignored
    case.write(codes.REG_MDIO_COMMAND, 1 << 30 | LEFT_PHY << 25 | 4 << 20 | 0x01E1)
    case.write(codes.REG_MDIO_COMMAND, 1 << 30 | LEFT_PHY << 25 | 0 << 20 | 0x8000)
    case.poll("mdio_write_left", codes.REG_MDIO_STATUS, 0x80000000, 0, 200000.0,
              case.now + 30000.0)
    mdio(case, "mdio_read_left", 2, LEFT_PHY, 4)
    case.read("mdio_left", codes.REG_MDIO_STATUS, expect=[0x01E1], mask=0x8000FFFF)
    mdio(case, "mdio_read_right_reset", 2, RIGHT_PHY, 2)
    case.read("mdio_right_reset", codes.REG_MDIO_STATUS,
              expect=[mdio_reset_value(RIGHT_PHY, 2)], mask=0x8000FFFF)
    mdio(case, "mdio_write_right", 1, RIGHT_PHY, 9, 0x0200)
    mdio(case, "mdio_read_right", 2, RIGHT_PHY, 9)
    case.read("mdio_right", codes.REG_MDIO_STATUS, expect=[0x0200], mask=0x8000FFFF)
    mdio(case, "mdio_read_left_reset", 2, LEFT_PHY, 0)
    case.read("mdio_left_reset", codes.REG_MDIO_STATUS, expect=[mdio_reset_value(LEFT_PHY, 0)],
              mask=0x8000FFFF)
    case.mdio = [["W", LEFT_PHY, 4, 0x01E1], ["R", LEFT_PHY, 4, 0x01E1],
                 ["R", RIGHT_PHY, 2, mdio_reset_value(RIGHT_PHY, 2)],
                 ["W", RIGHT_PHY, 9, 0x0200], ["R", RIGHT_PHY, 9, 0x0200],
                 ["R", LEFT_PHY, 0, mdio_reset_value(LEFT_PHY, 0)]]

    case.counters("end")
