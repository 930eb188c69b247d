# ============================================================================
# hashing.py
# Keyed bucket hash of the connection table
# ============================================================================

from dataclasses import dataclass

SBOX        = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)
MASK128     = (1 << 128) - 1
BUCKET_BITS = 17
BUCKETS     = 1 << BUCKET_BITS


@dataclass(frozen=True)
class Key:
    link:         int
    protocol:     int
    inside_addr:  int
    outside_addr: int
    inside_port:  int
    outside_port: int
    path:         int
    vlan:         int = 0

    def value(self):
        return ((self.vlan & 0xFFF) << 106 | (self.link & 3) << 104 | (self.protocol & 0xFF) << 96 |
                (self.inside_addr & 0xFFFFFFFF) << 64 | (self.outside_addr & 0xFFFFFFFF) << 32 |
                (self.inside_port & 0xFFFF) << 16 | (self.outside_port & 0xFFFF))


def rotl(value, amount):
    amount %= 128
    return ((value << amount) | (value >> (128 - amount))) & MASK128


BYTE_SBOX = bytes(SBOX[byte >> 4] << 4 | SBOX[byte & 0xF] for byte in range(256))


def substitute(value):
    return int.from_bytes(value.to_bytes(16, "little").translate(BYTE_SBOX), "little")


def mix(key, secret, rounds=4):
    x = ((key.path & 1) << 118 | key.value()) ^ secret
    for round_index in range(rounds):
        s = substitute(x)
        t = s ^ rotl(s, 29) ^ rotl(s, 71)
        x = t ^ rotl(secret, 32 * (round_index + 1)) ^ ((round_index + 1) << 120)
    return x


def buckets(key, secret):
    """Primary and secondary bucket of a key."""
    x = mix(key, secret)
    primary = x & (BUCKETS - 1)
    secondary = (x >> 32) & (BUCKETS - 1)
    if secondary == primary:
        secondary ^= 1
    return primary, secondary


def secret_from_words(words):
    """HASH_SECRET0..3 register values to the 128-bit secret."""
    value = 0
    for index, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * index)
    return value


def fingerprint(key):
    return key.value() & ((1 << 47) - 1)
