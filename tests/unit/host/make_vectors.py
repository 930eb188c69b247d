#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Rule images and expected lane writes for the host testbench
# ============================================================================

import os
import re
import sys
import zlib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import rule_image  # noqa: E402

LANES_PER_ENGINE = {"A": 8, "B": 4}


# ----------------------------------------------------------------------------
# Rule word layout, read from the shared definitions
# ----------------------------------------------------------------------------

def rule_fields():
    path = os.path.join(ROOT, "rtl", "include", "hcfw_defs.vh")
    fields = {}
    with open(path, encoding="ascii") as handle:
        for line in handle:
            match = re.match(r"`define\s+RULE_(\w+)\s+(\d+)(?::(\d+))?\s*$", line)
            if match and match.group(1) != "WIDTH":
                high = int(match.group(2))
                low = int(match.group(3)) if match.group(3) else high
                fields[match.group(1)] = (high, low)
    return fields


FIELDS = rule_fields()


def put(word, name, value):
    high, low = FIELDS[name]
    assert 0 <= value < (1 << (high - low + 1)), (name, value)
    return word | (value << low)


def lane_word(rule):
    flags = rule[0]
    word = 0
    word = put(word, "VALID", flags & 1)
    word = put(word, "MATCH_IPV4", flags >> 1 & 1)
    word = put(word, "MATCH_ARP", flags >> 2 & 1)
    word = put(word, "PROTOCOL_ANY", flags >> 3 & 1)
    word = put(word, "VLAN_ANY", flags >> 4 & 1)
    word = put(word, "ACTION", flags >> 5 & 3)
    word = put(word, "PORT_MASK", rule[1] & 15)
    word = put(word, "PROTOCOL", rule[2])
    word = put(word, "SRC_LENGTH", rule[3] & 63)
    word = put(word, "DST_LENGTH", rule[4] & 63)
    word = put(word, "VLAN", int.from_bytes(rule[5:7], "big") & 0xFFF)
    word = put(word, "SRC_ADDR", int.from_bytes(rule[7:11], "big"))
    word = put(word, "DST_ADDR", int.from_bytes(rule[11:15], "big"))
    word = put(word, "SRC_PORT_LOW", int.from_bytes(rule[15:17], "big"))
    word = put(word, "SRC_PORT_HIGH", int.from_bytes(rule[17:19], "big"))
    word = put(word, "DST_PORT_LOW", int.from_bytes(rule[19:21], "big"))
    word = put(word, "DST_PORT_HIGH", int.from_bytes(rule[21:23], "big"))
    return word


# ----------------------------------------------------------------------------
# Images
# ----------------------------------------------------------------------------

def full_rules(variant):
    """Every rule distinct, so a misplaced lane write cannot match."""
    lines = [f"variant {variant}", "default 2 drop", "default 5 drop"]
    roles = rule_image.VARIANTS[variant]["roles"]
    actions = ("drop", "forward", "bypass", "accept")
    for k in range(rule_image.VARIANTS[variant]["lists"]):
        lines.append(f"list {k}")
        for r in range(128):
            role = roles[r % len(roles)]
            lines.append(
                f"rule action={actions[(r + k) % 4]} roles={role} protocol={(r * 7 + k) % 256}"
                f" src=10.{k}.{r}.0/{8 + r % 25} dst=192.{k}.{r}.{r}/{r % 33}"
                f" sport={r}-{1000 + r} dport={k * 128 + r}-{60000 + r}")
    return rule_image.build_image(*rule_image.read_text("\n".join(lines), "full"))


def recrc(image):
    body = bytes(image[:-4])
    return body + zlib.crc32(body).to_bytes(4, "big")


def patched(image, offset, value):
    data = bytearray(image)
    data[offset] = value
    return recrc(data)


def write_vectors(directory, name, variant, image):
    with open(os.path.join(directory, f"{name}.hex"), "w", encoding="ascii") as handle:
        handle.write(rule_image.hex_words(image))

    lanes = LANES_PER_ENGINE[variant]
    lists = rule_image.VARIANTS[variant]["lists"]
    with open(os.path.join(directory, f"{name}.lanes"), "w", encoding="ascii") as handle:
        for k in range(lists):
            for r in range(128):
                offset = 16 + (k * 128 + r) * 24
                word = lane_word(image[offset:offset + 24])
                lane = k * lanes + r % lanes
                entry = lane << 188 | (r // lanes) << 180 | word
                handle.write(f"{entry:048x}\n")


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    for variant in ("A", "B"):
        full = full_rules(variant)
        case = "rules_a_basic.txt" if variant == "A" else "rules_b_basic.json"
        basic = rule_image.image_from_file(os.path.join(ROOT, "tests", "cases", case))
        images = {
            "full": full,
            "basic": basic,
            "badcrc": full[:-1] + bytes([full[-1] ^ 0x01]),
            "variant": patched(basic, 3, 0x0B if variant == "A" else 0x0A),
            "length": patched(basic, 5, basic[5] ^ 0x04),
            "format": patched(basic, 16 + 3, 33),
            "magic": patched(basic, 0, 0x49),
        }
        for name, image in images.items():
            write_vectors(directory, f"{variant}_{name}", variant, image)
    print(f"make_vectors: vectors written to {directory}")


if __name__ == "__main__":
    main()
