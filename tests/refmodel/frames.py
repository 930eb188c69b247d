# ============================================================================
# frames.py
# Ethernet frame builder and header parser
# ============================================================================

import struct
import zlib
from dataclasses import dataclass, field

from . import codes

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP  = 0x0806
ETHERTYPE_VLAN = 0x8100

TCP_FIN = 0x01
TCP_SYN = 0x02
TCP_RST = 0x04
TCP_ACK = 0x10

# ----------------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------------


def fcs(data):
    return struct.pack("<I", zlib.crc32(bytes(data)) & 0xFFFFFFFF)


def fcs_ok(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == bytes(frame[-4:])


def internet_checksum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ip_to_int(text):
    parts = [int(part) for part in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def int_to_ip(value):
    return ".".join(str((value >> shift) & 0xFF) for shift in (24, 16, 8, 0))


def as_address(value):
    return ip_to_int(value) if isinstance(value, str) else value


# ----------------------------------------------------------------------------
# Frame builders
# ----------------------------------------------------------------------------


def mac(port, peer=True):
    return bytes([0x02, 0x00, 0x5E, 0x10 if peer else 0x20, 0x00, port])


def ethernet(destination, source, ethertype, payload, pad=True):
    body = bytes(destination) + bytes(source) + struct.pack("!H", ethertype) + bytes(payload)
    if pad and len(body) < 60:
        body += bytes(60 - len(body))
    return body + fcs(body)


def ipv4(source, destination, protocol, payload, identification=0, more_fragments=False,
         fragment_offset=0, ttl=64, total_length=None, version=4, ihl=5, bad_checksum=False):
    options = bytes(4 * (ihl - 5)) if ihl > 5 else b""
    length = 4 * max(ihl, 5) + len(payload) if total_length is None else total_length
    flags = (0x2000 if more_fragments else 0) | (fragment_offset & 0x1FFF)
    header = struct.pack("!BBHHHBBHII", (version << 4) | ihl, 0, length, identification,
                         flags, ttl, protocol, 0, as_address(source), as_address(destination))
    header += options
    checksum = internet_checksum(header)
    if bad_checksum:
        checksum ^= 0x5555
    header = header[:10] + struct.pack("!H", checksum) + header[12:]
    return header + bytes(payload)


def tcp(source_port, destination_port, flags, payload=b"", sequence=0, acknowledgment=0):
    header = struct.pack("!HHIIBBHHH", source_port, destination_port, sequence, acknowledgment,
                         5 << 4, flags, 8192, 0, 0)
    return header + bytes(payload)


def udp(source_port, destination_port, payload=b""):
    return struct.pack("!HHHH", source_port, destination_port, 8 + len(payload), 0) + bytes(payload)


def icmp(icmp_type, code, identifier=0, sequence=0, payload=b""):
    body = struct.pack("!BBHHH", icmp_type, code, 0, identifier, sequence) + bytes(payload)
    checksum = internet_checksum(body)
    return body[:2] + struct.pack("!H", checksum) + body[4:]


def arp(operation, sender_address, target_address, sender_mac=bytes(6), target_mac=bytes(6)):
    return struct.pack("!HHBBH", 1, ETHERTYPE_IPV4, 6, 4, operation) + bytes(sender_mac) + \
        struct.pack("!I", as_address(sender_address)) + bytes(target_mac) + \
        struct.pack("!I", as_address(target_address))


def fill_to(frame_without_fcs_builder, length):
    """Calls the builder with a payload that brings the frame to length bytes."""
    base = len(frame_without_fcs_builder(b""))
    return frame_without_fcs_builder(bytes((i * 7 + 3) & 0xFF for i in range(max(0, length - base))))


# ----------------------------------------------------------------------------
# Header record
# ----------------------------------------------------------------------------


@dataclass
class Header:
    is_arp:        bool = False
    nonfirst_frag: bool = False
    more_frags:    bool = False
    l4_valid:      bool = False
    syn:           bool = False
    ack:           bool = False
    fin:           bool = False
    rst:           bool = False
    protocol:      int = 0
    src_addr:      int = 0
    dst_addr:      int = 0
    src_port:      int = 0
    dst_port:      int = 0

    def key_fields(self):
        return (self.protocol, self.src_addr, self.dst_addr, self.src_port, self.dst_port)


@dataclass
class RxResult:
    status:  str                 # good, fcs, symbol, length, not_ip
    header:  Header = None
    length:  int = 0
    detail:  str = ""
    extra:   dict = field(default_factory=dict)


def parse(frame, rx_error=False):
    """Receive checks and header extraction of one frame (destination MAC to FCS)."""
    length = len(frame)
    if rx_error:
        return RxResult("symbol", length=length)
    if length < codes.FRAME_MIN_BYTES or length > codes.FRAME_MAX_BYTES:
        return RxResult("length", length=length)
    if not fcs_ok(frame):
        return RxResult("fcs", length=length)

    ethertype = struct.unpack("!H", frame[12:14])[0]
    payload = frame[14:-4]

    if ethertype == ETHERTYPE_ARP:
        if len(payload) < 28:
            return RxResult("not_ip", length=length, detail="short ARP")
        sender = struct.unpack("!I", payload[14:18])[0]
        target = struct.unpack("!I", payload[24:28])[0]
        return RxResult("good", Header(is_arp=True, src_addr=sender, dst_addr=target), length)

    if ethertype != ETHERTYPE_IPV4:
        return RxResult("not_ip", length=length, detail="ethertype %04x" % ethertype)
    if len(payload) < 20:
        return RxResult("not_ip", length=length, detail="short IPv4")
    version = payload[0] >> 4
    ihl = payload[0] & 0xF
    if version != 4 or ihl < 5:
        return RxResult("not_ip", length=length, detail="version or IHL")
    if len(payload) < 4 * ihl or internet_checksum(payload[:4 * ihl]) != 0:
        return RxResult("not_ip", length=length, detail="header checksum")
    total_length = struct.unpack("!H", payload[2:4])[0]
    if total_length > len(payload):
        return RxResult("not_ip", length=length, detail="total length")

    flags_offset = struct.unpack("!H", payload[6:8])[0]
    offset = flags_offset & 0x1FFF
    header = Header(protocol=payload[9],
                    src_addr=struct.unpack("!I", payload[12:16])[0],
                    dst_addr=struct.unpack("!I", payload[16:20])[0],
                    nonfirst_frag=offset != 0,
                    more_frags=bool(flags_offset & 0x2000))
    l4 = payload[4 * ihl:total_length]
    if offset == 0 and header.protocol in (codes.PROTOCOL_TCP, codes.PROTOCOL_UDP,
                                            codes.PROTOCOL_ICMP):
        header.l4_valid = True
        if header.protocol == codes.PROTOCOL_ICMP:
            icmp_type, icmp_code = (l4[0], l4[1]) if len(l4) >= 2 else (0, 0)
            if icmp_type in (0, 8):
                identifier = struct.unpack("!H", l4[4:6])[0] if len(l4) >= 6 else 0
                header.src_port = header.dst_port = identifier
            else:
                header.src_port = header.dst_port = (icmp_type << 8) | icmp_code
        else:
            if len(l4) >= 4:
                header.src_port, header.dst_port = struct.unpack("!HH", l4[0:4])
            if header.protocol == codes.PROTOCOL_TCP and len(l4) >= 14:
                flags = l4[13]
                header.syn = bool(flags & TCP_SYN)
                header.ack = bool(flags & TCP_ACK)
                header.fin = bool(flags & TCP_FIN)
                header.rst = bool(flags & TCP_RST)
    return RxResult("good", header, length)
