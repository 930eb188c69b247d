# ============================================================================
# top_fragment_bypass.py
# Fragmented datagrams that match BYPASS rules
# ============================================================================

from casekit import SNMP, fragment, management_rules, udp
from refmodel import codes
from refmodel.image import Rule

# Variant B has no BYPASS action, so this case runs for variant A only
VARIANTS = ("A",)


def build(case):
    tag = iter(range(1, 1 << 30))

    # Port 0 only matches fragments after the first, which carry no ports
    portless = Rule(codes.ACTION_BYPASS, roles=(codes.ROLE_T,), protocol=codes.PROTOCOL_UDP,
                    dst_addr="10.100.9.0", dst_length=24, src_ports=(0, 0), dst_ports=(0, 0))
    case.start()
    case.load("rules", management_rules(extra=[portless]))
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)
    case.mark("rules")

    non_first = []
    host, manager, other = "10.0.0.40", "10.100.0.40", "10.100.9.9"

    # SNMP datagram in three fragments: the first leaves on U, the rest on P
    case.send(0, udp(host, manager, 9100, SNMP, next(tag), length=600, more_fragments=True,
                     identification=501), "rules", 5000.0)
    non_first.append(case.send(0, fragment(host, manager, next(tag), 70, True, 501, length=600),
                               "rules", 10000.0))
    non_first.append(case.send(0, fragment(host, manager, next(tag), 140, False, 501, length=200),
                               "rules", 15000.0))

    # Datagram whose later fragments match the port-0 BYPASS rule: all go to P
    case.send(0, udp(host, other, 9101, 5000, next(tag), length=600, more_fragments=True,
                     identification=502), "rules", 20000.0)
    non_first.append(case.send(0, fragment(host, other, next(tag), 70, True, 502, length=600),
                               "rules", 25000.0))
    non_first.append(case.send(0, fragment(host, other, next(tag), 140, False, 502, length=200),
                               "rules", 30000.0))

    # Toward T: a non-first fragment from U has no ports for the SNMP rule and
    # follows the default to C, and one on P FORWARD is dropped (FRAGMENT)
    case.send(1, udp(manager, host, SNMP, 9100, next(tag), length=600, more_fragments=True,
                     identification=601), "rules", 40000.0)
    case.send(1, fragment(manager, host, next(tag), 70, False, 601, length=200), "rules", 45000.0)
    case.send(2, fragment(manager, host, next(tag), 70, False, 602, length=200), "rules", 50000.0)

    case.never_on(1, idents=non_first, note="a non-first fragment never takes BYPASS")
    case.at("rules", 100000.0)
    case.counters("end")
