# ============================================================================
# image.py
# Rule records, rule image format and first-match search
# ============================================================================

import struct
import zlib
from dataclasses import dataclass

from . import codes
from .frames import as_address

MAGIC           = b"HF"
FORMAT_VERSION  = 0x01
HEADER_BYTES    = 16
RULE_BYTES      = 24
RULES_PER_LIST  = 128
LISTS           = {"A": 2, "B": 4}
VARIANT_CODE    = {"A": 0x0A, "B": 0x0B}
ROLE_MASK       = {"A": 0x0F, "B": 0x03}


def image_length(variant):
    return HEADER_BYTES + LISTS[variant] * RULES_PER_LIST * RULE_BYTES + 4


# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------


@dataclass
class Rule:
    action:        int = codes.ACTION_DROP
    roles:         tuple = (0, 1, 2, 3)
    match_ipv4:    bool = True
    match_arp:     bool = False
    protocol:      int = None          # None matches any protocol
    src_addr:      object = 0
    src_length:    int = 0
    dst_addr:      object = 0
    dst_length:    int = 0
    src_ports:     tuple = (0, 0xFFFF)
    dst_ports:     tuple = (0, 0xFFFF)
    valid:         bool = True
    vlan_any:      bool = True
    vlan_id:       int = 0

    def port_mask(self):
        mask = 0
        for role in self.roles:
            mask |= 1 << role
        return mask

    def encode(self, variant="A"):
        flags = (int(self.valid) | (int(self.match_ipv4) << 1) | (int(self.match_arp) << 2) |
                 (int(self.protocol is None) << 3) | (int(self.vlan_any) << 4) |
                 ((self.action & 3) << 5))
        mask = self.port_mask() & ROLE_MASK[variant]
        return struct.pack("!BBBBBHIIHHHHB", flags, mask, self.protocol or 0,
                           self.src_length, self.dst_length, self.vlan_id & 0x0FFF,
                           as_address(self.src_addr), as_address(self.dst_addr),
                           self.src_ports[0], self.src_ports[1],
                           self.dst_ports[0], self.dst_ports[1], 0)

    @classmethod
    def decode(cls, data):
        (flags, mask, protocol, src_length, dst_length, vlan, src_addr, dst_addr,
         src_low, src_high, dst_low, dst_high, _) = struct.unpack("!BBBBBHIIHHHHB", data)
        return cls(action=(flags >> 5) & 3,
                   roles=tuple(role for role in range(4) if mask >> role & 1),
                   match_ipv4=bool(flags & 2), match_arp=bool(flags & 4),
                   protocol=None if flags & 8 else protocol,
                   src_addr=src_addr, src_length=src_length,
                   dst_addr=dst_addr, dst_length=dst_length,
                   src_ports=(src_low, src_high), dst_ports=(dst_low, dst_high),
                   valid=bool(flags & 1), vlan_any=bool(flags & 16), vlan_id=vlan)

    def matches(self, role, header):
        if not self.valid or role not in self.roles:
            return False
        if header.is_arp and not self.match_arp:
            return False
        if not header.is_arp and not self.match_ipv4:
            return False
        protocol = 0 if header.is_arp else header.protocol
        if self.protocol is not None and self.protocol != protocol:
            return False
        if not prefix_match(as_address(self.src_addr), self.src_length, header.src_addr):
            return False
        if not prefix_match(as_address(self.dst_addr), self.dst_length, header.dst_addr):
            return False
        src_port, dst_port = header_ports(header)
        return (self.src_ports[0] <= src_port <= self.src_ports[1] and
                self.dst_ports[0] <= dst_port <= self.dst_ports[1])


def prefix_match(address, length, value):
    if length == 0:
        return True
    shift = 32 - length
    return (address >> shift) == (value >> shift)


def header_ports(header):
    if header.is_arp or header.nonfirst_frag:
        return 0, 0
    return header.src_port, header.dst_port


def first_match(rules, role, header):
    """Index and rule of the first matching rule, or (None, None)."""
    for index, rule in enumerate(rules):
        if rule is not None and rule.matches(role, header):
            return index, rule
    return None, None


# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------


@dataclass
class RuleSet:
    variant:       str
    lists:         list                # lists[k] = up to 128 rules, None for an empty slot
    default_bits:  int                 # bit p = 1 forwards on port p when no rule matches

    def rules(self, group):
        return self.lists[group]


def build_image(rule_set):
    variant = rule_set.variant
    header = MAGIC + bytes([FORMAT_VERSION, VARIANT_CODE[variant]])
    header += struct.pack("!HBBB", image_length(variant), RULES_PER_LIST, LISTS[variant],
                          rule_set.default_bits & 0xFF)
    header += bytes(7)
    body = bytearray(header)
    for group in range(LISTS[variant]):
        rules = list(rule_set.lists[group]) if group < len(rule_set.lists) else []
        if len(rules) > RULES_PER_LIST:
            raise ValueError("list %d holds %d rules" % (group, len(rules)))
        rules += [None] * (RULES_PER_LIST - len(rules))
        for rule in rules:
            body += (rule or Rule(valid=False)).encode(variant)
    return bytes(body) + struct.pack("!I", zlib.crc32(bytes(body)) & 0xFFFFFFFF)


def image_crc(image):
    return struct.unpack("!I", image[-4:])[0]


def check_image(variant, image):
    """NACK codes that the image itself raises, in code order; empty when sound."""
    problems = []
    if len(image) >= 4 and image[3] != VARIANT_CODE[variant]:
        problems.append(codes.NACK_VARIANT)
    declared = struct.unpack("!H", image[4:6])[0] if len(image) >= 6 else 0
    if len(image) != image_length(variant) or declared != image_length(variant):
        problems.append(codes.NACK_LENGTH)
        return problems
    if zlib.crc32(image[:-4]) & 0xFFFFFFFF != image_crc(image):
        problems.append(codes.NACK_CRC)
    format_bad = (image[0:2] != MAGIC or image[2] != FORMAT_VERSION or
                  image[6] != RULES_PER_LIST or image[7] != LISTS[variant] or
                  any(image[9:16]))
    for offset in range(HEADER_BYTES, len(image) - 4, RULE_BYTES):
        record = image[offset:offset + RULE_BYTES]
        flags = record[0]
        if flags & 0x80 or record[1] & 0xF0 or record[23] or record[5] & 0xF0:
            format_bad = True
        if record[3] > 32 or record[4] > 32:
            format_bad = True
        if flags & 1 and not flags & 0x10:
            format_bad = True
    if format_bad:
        problems.append(codes.NACK_FORMAT)
    return problems


def parse_image(variant, image):
    default_bits = image[8]
    lists = []
    for group in range(LISTS[variant]):
        base = HEADER_BYTES + group * RULES_PER_LIST * RULE_BYTES
        rules = []
        for index in range(RULES_PER_LIST):
            offset = base + index * RULE_BYTES
            rule = Rule.decode(image[offset:offset + RULE_BYTES])
            rules.append(rule if rule.valid else None)
        lists.append(rules)
    return RuleSet(variant, lists, default_bits)
