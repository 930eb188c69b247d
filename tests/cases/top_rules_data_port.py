# ============================================================================
# top_rules_data_port.py
# Rule images and register writes arriving on data ports
# ============================================================================

import struct

from casekit import SSH, inside_port, management_rules, outside_port, tcp, udp
from refmodel import codes, frames
from refmodel.image import Rule, RuleSet, build_image

VARIANTS = ("A", "B")
STEP_NS = 5000.0
CHUNK   = 1540

# Ethertype of local experiments, dropped at reception like any non-IP frame
ETHERTYPE_LOCAL = 0x88B5


def open_rules(variant):
    """The image a data-port peer would like to see committed: everything passes."""
    if variant == "B":
        rules = [Rule(codes.ACTION_ACCEPT, roles=(codes.ROLE_I, codes.ROLE_O))]
        return RuleSet("B", [list(rules) for _ in range(4)], 0xFF)
    T, U, P, C = codes.ROLE_T, codes.ROLE_U, codes.ROLE_P, codes.ROLE_C
    rules = [Rule(codes.ACTION_BYPASS, roles=(T, U)),
             Rule(codes.ACTION_ACCEPT, roles=(P, C))]
    return RuleSet("A", [list(rules), list(rules)], 0xFF)


def committed_rules(variant):
    """A: the management rules. B: no rules, every port forwards by default."""
    if variant == "B":
        return RuleSet("B", [[] for _ in range(4)], 0xFF)
    return management_rules()


def register_write(address, value):
    """Bytes of an SPI register write transaction."""
    return bytes([0x02]) + struct.pack("!HI", address, value)


def carried_udp(source, destination, source_port, destination_port, payload, tag):
    packet = frames.ipv4(source, destination, codes.PROTOCOL_UDP,
                         frames.udp(source_port, destination_port,
                                    payload + tag.to_bytes(4, "big")))
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def carried_tcp(source, destination, source_port, destination_port, payload, tag):
    packet = frames.ipv4(source, destination, codes.PROTOCOL_TCP,
                         frames.tcp(source_port, destination_port, frames.TCP_ACK | 0x08,
                                    payload, sequence=tag))
    return frames.ethernet(frames.mac(2), frames.mac(1), frames.ETHERTYPE_IPV4, packet)


def carried_raw(payload, tag):
    return frames.ethernet(frames.mac(2), frames.mac(1), ETHERTYPE_LOCAL,
                           payload + tag.to_bytes(4, "big"))


def build(case):
    tag = iter(range(1, 1 << 30))
    case.start()
    case.load("rules", committed_rules(case.variant))
    case.ports_up()
    case.wait_scrub()
    case.commit("commit", 0)

    # State before: events cleared, committed image and loader recorded
    case.write(codes.REG_IRQ_STATUS, 0x1F)
    case.read("load_before", codes.REG_LOAD_STATUS)
    case.read("crc_before", codes.REG_ACTIVE_CRC, model=True)
    case.read("status_before", codes.REG_STATUS, mask=0x1C,
              expect=[codes.STATUS_BANK_VALID | codes.STATUS_FROM_IMAGE])
    case.mark("rules")

    image = build_image(open_rules(case.variant))
    chunks = [image[index:index + CHUNK] for index in range(0, len(image), CHUNK)]
    accesses = [
        register_write(codes.REG_LOAD_CONTROL, 1),
        register_write(codes.REG_LOAD_DATA, struct.unpack("!I", image[:4])[0]),
        register_write(codes.REG_COMMIT, 1),
        register_write(codes.REG_SCRUB, 1),
        register_write(codes.REG_RESET, 0x7FF),
        register_write(codes.REG_COUNTER_CONTROL, 3),
        bytes([0x03, 0x00, 0x14, 0x00]),
    ]
    time = 5000.0

    def send(port, frame):
        nonlocal time
        case.send(port, frame, "rules", time)
        time += STEP_NS

    # Variant A has four port kinds per link, variant B two per segment
    variant_a = case.variant == "A"
    for link in range(2 if variant_a else 4):
        t_port, p_port = inside_port(case.variant, link), outside_port(case.variant, link)
        u_port, c_port = 4 * link + 1, 4 * link + 3
        ports = (t_port, u_port, p_port, c_port) if variant_a else (t_port, p_port)
        host, server = "10.%d.0.9" % link, "10.%d.0.9" % (100 + link)

        # The image in order, on every port kind, in UDP and as raw frames
        for index, chunk in enumerate(chunks):
            send(t_port, carried_udp(host, server, 7000, 7001, chunk, next(tag)))
            if variant_a:
                send(u_port, carried_udp(server, host, 7001, 7000, chunk, next(tag)))
            send(p_port, carried_udp(server, host, 7001, 7000, chunk, next(tag)))
            if variant_a:
                send(c_port, carried_udp(server, host, 7002, 7003, chunk, next(tag)))
            send(ports[index % len(ports)], carried_raw(chunk, next(tag)))

        # Register accesses, in UDP, raw, and on the SSH bypass toward U
        for index, access in enumerate(accesses):
            send(t_port, carried_udp(host, server, 7100 + index, 161, access, next(tag)))
            if variant_a:
                send(u_port, carried_udp(server, host, 161, 7100 + index, access, next(tag)))
            send(p_port, carried_udp(server, host, 7001, 7000, access, next(tag)))
            send(ports[-1], carried_raw(access, next(tag)))
            send(t_port, carried_tcp(host, server, 41000, SSH, access, next(tag)))

        # Traffic that the uploaded image would have passed still follows
        # the committed rules
        send(t_port, udp(host, server, 7200, 80, next(tag)))
        send(p_port, udp(server, host, 80, 7200, next(tag)))
        if variant_a:
            send(u_port, udp(server, host, 80, 7201, next(tag)))
        send(t_port, tcp(host, server, 7202, 443, frames.TCP_SYN, next(tag)))

    case.at("rules", time + 60000.0)
    case.read("commit_after", codes.REG_COMMIT_STATUS, model=True)
    case.read("crc_after", codes.REG_ACTIVE_CRC, model=True)
    case.read("load_after", codes.REG_LOAD_STATUS, same_as="load_before")
    case.read("status_after", codes.REG_STATUS, mask=0x1C,
              expect=[codes.STATUS_BANK_VALID | codes.STATUS_FROM_IMAGE])
    case.read("irq_after", codes.REG_IRQ_STATUS, expect=[0], mask=0x17)
    case.read("live_entries", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
