# ============================================================================
# top_bypass_latency.py
# Bypass and default frames in both orders, 2 us latency
# ============================================================================

from casekit import SNMP, management_rules, udp

VARIANT = "A"


def build(case):
    tag = iter(range(1, 1 << 30))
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
