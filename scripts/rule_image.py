#!/usr/bin/env python3
# ============================================================================
# rule_image.py
# Build the fixed-length rule image from a rule list
# ============================================================================

"""Rule image builder for the LOAD_DATA register port."""

import argparse
import ipaddress
import json
import sys
import zlib

MAGIC = b"HF"
FORMAT_VERSION = 1
RULES_PER_LIST = 128
RULE_BYTES = 24
HEADER_BYTES = 16

VARIANTS = {
    "A": {"code": 0x0A, "lists": 2, "roles": "TUPC"},
    "B": {"code": 0x0B, "lists": 4, "roles": "IO"},
}

ACTIONS = {"drop": 0, "forward": 1, "bypass": 2, "accept": 3}
PROTOCOLS = {"tcp": 6, "udp": 17, "icmp": 1}
RULE_FIELDS = {"action", "roles", "class", "protocol", "src", "dst", "sport", "dport"}


class ImageError(Exception):
    pass


# ----------------------------------------------------------------------------
# Image layout
# ----------------------------------------------------------------------------

def image_length(variant):
    return HEADER_BYTES + VARIANTS[variant]["lists"] * RULES_PER_LIST * RULE_BYTES + 4


def configuration_defaults(variant):
    if variant == "A":
        return [True] * 8
    return [bool(port & 1) for port in range(8)]


# ----------------------------------------------------------------------------
# Rule fields
# ----------------------------------------------------------------------------

def parse_prefix(text, where):
    try:
        network = ipaddress.IPv4Network(text, strict=False)
    except ValueError as error:
        raise ImageError(f"{where}: bad prefix {text!r}: {error}") from None
    return int(network.network_address), network.prefixlen


def parse_range(text, where):
    parts = str(text).split("-")
    try:
        values = [int(part, 0) for part in parts]
    except ValueError:
        raise ImageError(f"{where}: bad port range {text!r}") from None
    if len(values) == 1:
        values = values * 2
    if len(values) != 2 or not all(0 <= value <= 0xFFFF for value in values):
        raise ImageError(f"{where}: bad port range {text!r}")
    if values[0] > values[1]:
        raise ImageError(f"{where}: port range {text!r} is empty")
    return values


def parse_roles(value, variant, where):
    letters = VARIANTS[variant]["roles"]
    if isinstance(value, str):
        if value.lower() == "any":
            return (1 << len(letters)) - 1
        value = value.split(",")
    mask = 0
    for role in value:
        role = role.strip().upper()
        if role not in letters or len(role) != 1:
            raise ImageError(f"{where}: role {role!r} is not one of {','.join(letters)}")
        mask |= 1 << letters.index(role)
    return mask


def encode_rule(fields, variant, where):
    unknown = set(fields) - RULE_FIELDS
    if unknown:
        raise ImageError(f"{where}: unknown field {sorted(unknown)[0]!r}")
    if "action" not in fields:
        raise ImageError(f"{where}: rule has no action")

    action = str(fields["action"]).lower()
    if action not in ACTIONS:
        raise ImageError(f"{where}: action {action!r} is not one of {', '.join(ACTIONS)}")

    frame_class = str(fields.get("class", "ipv4")).lower()
    if frame_class not in ("ipv4", "arp", "any"):
        raise ImageError(f"{where}: class {frame_class!r} is not ipv4, arp or any")
    match_ipv4 = frame_class in ("ipv4", "any")
    match_arp = frame_class in ("arp", "any")

    protocol_text = str(fields.get("protocol", "any")).lower()
    if protocol_text == "any":
        protocol_any, protocol = True, 0
    elif protocol_text in PROTOCOLS:
        protocol_any, protocol = False, PROTOCOLS[protocol_text]
    else:
        try:
            protocol_any, protocol = False, int(protocol_text, 0)
        except ValueError:
            raise ImageError(f"{where}: bad protocol {protocol_text!r}") from None
        if not 0 <= protocol <= 255:
            raise ImageError(f"{where}: protocol {protocol} out of range")

    roles = parse_roles(fields.get("roles", "any"), variant, where)
    src_addr, src_length = parse_prefix(fields.get("src", "0.0.0.0/0"), where)
    dst_addr, dst_length = parse_prefix(fields.get("dst", "0.0.0.0/0"), where)
    src_low, src_high = parse_range(fields.get("sport", "0-65535"), where)
    dst_low, dst_high = parse_range(fields.get("dport", "0-65535"), where)

    flags = (1 | match_ipv4 << 1 | match_arp << 2 | protocol_any << 3 | 1 << 4
             | ACTIONS[action] << 5)
    rule = bytes([flags, roles, protocol, src_length, dst_length, 0, 0])
    rule += src_addr.to_bytes(4, "big") + dst_addr.to_bytes(4, "big")
    for value in (src_low, src_high, dst_low, dst_high):
        rule += value.to_bytes(2, "big")
    rule += b"\x00"
    assert len(rule) == RULE_BYTES
    return rule


# ----------------------------------------------------------------------------
# Rule list readers
# ----------------------------------------------------------------------------

def read_text(text, source):
    variant = None
    defaults = {}
    lists = {}
    current = None

    for number, line in enumerate(text.splitlines(), 1):
        where = f"{source}:{number}"
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0].lower()

        if keyword == "variant":
            if variant is not None or len(words) != 2:
                raise ImageError(f"{where}: expected one 'variant A' or 'variant B'")
            variant = words[1].upper()
            if variant not in VARIANTS:
                raise ImageError(f"{where}: variant {words[1]!r} is not A or B")
            continue
        if variant is None:
            raise ImageError(f"{where}: the first statement must be 'variant'")

        if keyword == "default":
            if len(words) != 3:
                raise ImageError(f"{where}: expected 'default PORT forward|drop'")
            defaults[words[1]] = words[2]
        elif keyword == "list":
            if len(words) != 2 or not words[1].isdigit():
                raise ImageError(f"{where}: expected 'list K'")
            current = int(words[1])
            lists.setdefault(current, [])
        elif keyword == "rule":
            if current is None:
                raise ImageError(f"{where}: rule before any 'list'")
            fields = {}
            for word in words[1:]:
                if "=" not in word:
                    raise ImageError(f"{where}: expected FIELD=VALUE, got {word!r}")
                key, value = word.split("=", 1)
                fields[key.lower()] = value
            lists[current].append((fields, where))
        else:
            raise ImageError(f"{where}: unknown statement {words[0]!r}")

    if variant is None:
        raise ImageError(f"{source}: no 'variant' statement")
    return variant, defaults, lists


def read_json(text, source):
    try:
        document = json.loads(text)
    except json.JSONDecodeError as error:
        raise ImageError(f"{source}: {error}") from None
    if not isinstance(document, dict) or "variant" not in document:
        raise ImageError(f"{source}: expected an object with 'variant'")
    variant = str(document["variant"]).upper()
    if variant not in VARIANTS:
        raise ImageError(f"{source}: variant {document['variant']!r} is not A or B")
    defaults = {str(key): value for key, value in document.get("defaults", {}).items()}
    lists = {}
    for index, rules in enumerate(document.get("lists", [])):
        if not isinstance(rules, list):
            raise ImageError(f"{source}: list {index} is not an array")
        entries = []
        for position, rule in enumerate(rules):
            if not isinstance(rule, dict):
                raise ImageError(f"{source}: list {index} rule {position} is not an object")
            entries.append(({key.lower(): value for key, value in rule.items()},
                            f"{source}: list {index} rule {position}"))
        lists[index] = entries
    return variant, defaults, lists


# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

def build_image(variant, defaults, lists):
    count = VARIANTS[variant]["lists"]

    forward = configuration_defaults(variant)
    for port_text, action in defaults.items():
        try:
            port = int(port_text)
        except ValueError:
            raise ImageError(f"default port {port_text!r} is not a number") from None
        if not 0 <= port <= 7:
            raise ImageError(f"default port {port} is not 0..7")
        action = str(action).lower()
        if action not in ("forward", "drop"):
            raise ImageError(f"default action {action!r} for port {port} is not forward or drop")
        forward[port] = action == "forward"
    default_bits = sum(1 << port for port in range(8) if forward[port])

    length = image_length(variant)
    header = MAGIC + bytes([FORMAT_VERSION, VARIANTS[variant]["code"]])
    header += length.to_bytes(2, "big") + bytes([RULES_PER_LIST, count, default_bits])
    header += bytes(7)

    body = b""
    for index in sorted(lists):
        if index >= count:
            raise ImageError(f"list {index} does not exist in variant {variant}")
    for index in range(count):
        rules = lists.get(index, [])
        if len(rules) > RULES_PER_LIST:
            raise ImageError(f"list {index} has {len(rules)} rules, at most {RULES_PER_LIST}")
        for fields, where in rules:
            body += encode_rule(fields, variant, where)
        body += bytes(RULE_BYTES * (RULES_PER_LIST - len(rules)))

    image = header + body
    image += zlib.crc32(image).to_bytes(4, "big")
    assert len(image) == length
    return image


def image_from_file(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    reader = read_json if path.endswith(".json") else read_text
    return build_image(*reader(text, path))


def hex_words(image):
    return "".join(f"{int.from_bytes(image[i:i + 4], 'big'):08x}\n"
                   for i in range(0, len(image), 4))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

FORMAT_HELP = """\
Input is a text or JSON rule list (chosen by the file extension, .json for
JSON). The image has a 16-byte header, 128 rules of 24 bytes per list (two
lists in variant A, four in variant B) and a CRC-32 trailer, 6,164 bytes in
variant A and 12,308 bytes in variant B.

Text format, one statement per line, # starts a comment:

    variant A
    default 0 forward
    default 3 drop
    list 0
    rule action=bypass roles=T class=ipv4 protocol=udp dst=192.0.2.7/32 dport=500
    rule action=accept roles=T,U class=arp
    list 1
    rule action=drop

  variant A|B        required, first statement
  default PORT ACT   PORT 0..7, ACT forward or drop; ports not named keep
                     the configuration default (A: forward on every port,
                     B: drop on inside ports, forward on outside ports)
  list K             following rules go to list K (A: link 0..1, B: segment
                     0..3), in priority order, at most 128 per list
  rule FIELD=VALUE...

Rule fields, all optional except action:

  action     drop, forward, bypass or accept
  roles      comma list of role letters (A: T,U,P,C; B: I,O) or any
             (default any)
  class      ipv4, arp or any (default ipv4)
  protocol   any, tcp, udp, icmp or a number 0..255 (default any)
  src, dst   address prefix a.b.c.d/len (default 0.0.0.0/0)
  sport,     port or range low-high, 0..65535 (default 0-65535); ARP
  dport      frames and non-first fragments carry port 0

JSON format: an object with "variant", optional "defaults" (an object from
port number to "forward" or "drop") and "lists" (an array of arrays of rule
objects with the same field names; "roles" may be a string or an array).

Output formats: bin (the raw image) and hex (one 32-bit word per line, first
image byte in the most significant position, as written to LOAD_DATA).
"""


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Build the fixed-length rule image that the host loads through LOAD_DATA.",
        epilog=FORMAT_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("rules", help="rule list, text or .json")
    parser.add_argument("-o", "--output", required=True, help="image file to write")
    parser.add_argument("-f", "--format", choices=("bin", "hex"), default="bin",
                        help="output format (default bin)")
    arguments = parser.parse_args(argv)

    try:
        image = image_from_file(arguments.rules)
    except (ImageError, OSError) as error:
        print(f"rule_image: {error}", file=sys.stderr)
        return 2

    if arguments.format == "bin":
        with open(arguments.output, "wb") as handle:
            handle.write(image)
    else:
        with open(arguments.output, "w", encoding="ascii") as handle:
            handle.write(hex_words(image))

    crc = int.from_bytes(image[-4:], "big")
    print(f"rule_image: {len(image)} bytes, CRC-32 0x{crc:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
