# ============================================================================
# top_rx_clock_loss.py
# Lost receive clocks on each port kind fail closed and recover
# ============================================================================

from casekit import SNMP, forward_rules, inside_port, management_rules, udp
from refmodel import codes

VARIANTS  = ("A", "B")
PERIOD   = 8000.0
TRAFFIC  = (60000.0, 3450000.0)
STOP_NS  = 150000.0
PORT_UP  = 0x00FF0000

# Port, clock stop offset from the rules mark. One port of each kind is
# stopped, a trusted-side port and an encryptor port on each link at once.
STOPS_A = ((0, 300000.0), (6, 300000.0), (1, 1800000.0), (7, 1800000.0))
STOPS_B = ((0, 300000.0), (3, 300000.0), (1, 1800000.0), (6, 1800000.0))


def stopped(port, offset, stops):
    """True while the port's own clock is stopped, so its peer cannot send."""
    return any(port == stop_port and start - 5000.0 <= offset <= start + STOP_NS + 1000.0
               for stop_port, start in stops)


def frame_of(variant, port, slot, tag):
    """Traffic of one slot: T, I and P, O on open flows, U and C free.

    In variant A every fourth round of eight slots T sends on the SNMP
    bypass and U answers on it.
    """
    link, role = codes.group_of(variant, port), codes.role_of(variant, port)
    if variant == "B":
        role = codes.ROLE_T if role == codes.ROLE_I else codes.ROLE_P
    flow = slot % 8
    inside, outside = "10.%d.8.%d" % (4 * link, flow + 1), "10.%d.8.1" % (100 + 4 * link)
    bypass = variant == "A" and (slot // 8) % 4 == 0
    if role == codes.ROLE_T:
        return udp(inside, outside, 3000 + flow, SNMP if bypass else 53, tag)
    if role == codes.ROLE_U:
        if bypass:
            return udp(outside, inside, SNMP, 3000 + flow, tag)
        return udp("192.0.2.%d" % (30 + link), "198.51.100.8", 6500, 6500 + slot % 1000, tag)
    if role == codes.ROLE_P:
        return udp(outside, inside, 53, 3000 + flow, tag)
    return udp("198.51.100.8", "192.0.2.%d" % (30 + link), 6600, 6600 + slot % 1000, tag)


def build(case):
    tag = iter(range(1, 1 << 30))
    stops = STOPS_A if case.variant == "A" else STOPS_B
    case.start()
    case.load("rules", management_rules() if case.variant == "A" else forward_rules())
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)
    case.mark("rules")
    groups = 2 if case.variant == "A" else 4

    # Encrypted and bypass flows opened from T, flows opened from I
    for group in range(groups):
        opener = inside_port(case.variant, group)
        for flow in range(8):
            for index, slot in enumerate((flow, flow + 8)):
                case.send(opener, frame_of(case.variant, opener, slot, next(tag)), "rules",
                          10000.0 + (2 * flow + index) * 1500.0 + group * 700.0)

    # Traffic on every port, paused on a port while its clock is stopped
    returns = {port: "return%d" % port for port, _ in stops}
    after_return = {port: [] for port, _ in stops}
    slot = 0
    offset = TRAFFIC[0]
    while offset < TRAFFIC[1]:
        for port in range(8):
            if stopped(port, offset, stops):
                continue
            ident = case.send(port, frame_of(case.variant, port, slot, next(tag)), "rules",
                              offset + 37.0 * port)
            for stop_port, start in stops:
                if port == stop_port and offset > start + STOP_NS:
                    after_return[port].append(ident)
        slot += 1
        offset += PERIOD

    for port, start in stops:
        case.stop_clock(port, "rules", start, STOP_NS, returns[port])
        case.recovery(port, returns[port], after_return[port])

    # No frame from a trusted-side port reaches an untrusted port, except
    # the SNMP bypass class from T. Variant B has no bypass, and its checks
    # are the model's verdicts.
    bypass_idents = set()
    for send in case.sends:
        if send["port"] & 3 == codes.ROLE_T and int.from_bytes(send["frame"][36:38], "big") == SNMP:
            bypass_idents.add(send["ident"])
    for link in range(2 if case.variant == "A" else 0):
        t_port, u_port, p_port = 4 * link, 4 * link + 1, 4 * link + 2
        case.never_on(u_port, source=t_port,
                      idents=[send["ident"] for send in case.sends
                              if send["port"] == t_port and send["ident"] not in bypass_idents],
                      note="trusted frame outside the bypass classes on U")
        case.never_on(u_port, source=p_port, note="plaintext frame on U")

    # Port up bits during each pair of stops and after recovery
    for index, (name, pair) in enumerate((("first", stops[:2]), ("second", stops[2:]))):
        case.at("rules", pair[0][1] + STOP_NS / 2)
        down = sum(1 << port for port, _ in pair)
        case.read("up_during_" + name, codes.REG_STATUS, expect=[PORT_UP & ~(down << 16)],
                  mask=PORT_UP)
    case.at("rules", TRAFFIC[1] + 60000.0)
    case.read("up_after", codes.REG_STATUS, expect=[PORT_UP], mask=PORT_UP)
    case.read("port_irq", codes.REG_IRQ_STATUS, expect=[0x04], mask=0x04)
    case.counters("end")
