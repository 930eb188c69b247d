# ============================================================================
# top_rx_errors.py
# FCS, RX_ER, length and header errors between good frames
# ============================================================================

from casekit import DISCARD, corrupt_fcs, raw, segment_bring_up, udp
from refmodel import codes, frames

VARIANTS = ("A", "B")


def bad_checksum(tag):
    packet = frames.ipv4("192.0.2.1", "198.51.100.1", 17, frames.udp(7, 7, tag.to_bytes(4, "big")),
                         bad_checksum=True)
    return frames.ethernet(frames.mac(2), frames.mac(1), 0x0800, packet)


def short_total_length(tag):
    packet = frames.ipv4("192.0.2.1", "198.51.100.1", 17, frames.udp(7, 7, tag.to_bytes(4, "big")),
                         total_length=200)
    return frames.ethernet(frames.mac(2), frames.mac(1), 0x0800, packet)


def version_six_header(tag):
    packet = frames.ipv4("192.0.2.1", "198.51.100.1", 17, frames.udp(7, 7, tag.to_bytes(4, "big")),
                         version=6)
    return frames.ethernet(frames.mac(2), frames.mac(1), 0x0800, packet)


def runt(tag):
    return frames.ethernet(frames.mac(2), frames.mac(1), 0x0800,
                           tag.to_bytes(4, "big") + bytes(30), pad=False)


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        build_segments(case, tag)
        return
    case.start()
    case.ports_up()

    # Every port (U, C only carry stateless traffic during the scrub)
    for port in (1, 3, 5, 7):
        offset = 1000.0
        for index in range(12):
            good = udp("192.0.2.%d" % port, "198.51.100.%d" % port, 9, 9, next(tag),
                       length=64 + 100 * index)
            case.send(port, good, "up", offset)
            offset += 20000.0
            send_bad(case, port, index, "up", offset, tag)
            offset += 20000.0
    case.at("up", 560000.0)
    case.counters("end")


def send_bad(case, port, index, mark, offset, tag):
    """One frame that fails a receive check, its kind chosen by index."""
    kind = index % 8
    if kind == 0:
        case.send(port, corrupt_fcs(udp("192.0.2.9", "198.51.100.9", 9, 9, next(tag))),
                  mark, offset)
    elif kind == 1:
        case.send(port, udp("192.0.2.9", "198.51.100.9", 9, 9, next(tag), length=300),
                  mark, offset, rx_error_at=100)
    elif kind == 2:
        case.send(port, runt(next(tag)), mark, offset)
    elif kind == 3:
        case.send(port, udp("192.0.2.9", "198.51.100.9", 9, 9, next(tag), length=2001),
                  mark, offset)
    elif kind == 4:
        case.send(port, raw(0x86DD, next(tag)), mark, offset)
    elif kind == 5:
        case.send(port, raw(0x8100, next(tag)), mark, offset)
    elif kind == 6:
        case.send(port, bad_checksum(next(tag)), mark, offset)
    else:
        case.send(port, short_total_length(next(tag)) if index % 2 else
                  version_six_header(next(tag)), mark, offset)


def build_segments(case, tag):
    """Every port: I opens a flow per good frame, O sends to the accepted discard service."""
    segment_bring_up(case)
    for port in range(8):
        offset = 1000.0
        for index in range(12):
            if port & 1 == codes.ROLE_I:
                good = udp("10.%d.2.50" % (port >> 1), "198.51.100.%d" % port, 7000 + index, 9,
                           next(tag), length=64 + 100 * index)
            else:
                good = udp("198.51.100.%d" % port, "10.%d.2.50" % (port >> 1), 7, DISCARD,
                           next(tag), length=64 + 100 * index)
            case.send(port, good, "rules", offset)
            offset += 20000.0
            send_bad(case, port, index, "rules", offset, tag)
            offset += 20000.0
    case.at("rules", 560000.0)
    case.counters("end")
