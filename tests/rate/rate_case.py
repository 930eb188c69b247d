#!/usr/bin/env python3
# ============================================================================
# rate_case.py
# Stimulus, table preload and expected outcomes of rate runs
# ============================================================================

import argparse
import json
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TESTS = os.path.dirname(HERE)
sys.path.insert(0, TESTS)
sys.path.insert(0, os.path.join(TESTS, "tb"))

import casekit                                                       # noqa: E402
from casekit import tcp, udp                                         # noqa: E402
from refmodel import codes                                           # noqa: E402
from refmodel.frames import TCP_ACK, TCP_FIN, TCP_RST, TCP_SYN       # noqa: E402
from refmodel.hashing import Key, buckets, secret_from_words         # noqa: E402
from refmodel.image import Rule, RuleSet                             # noqa: E402

import rate_model                                                    # noqa: E402

# ----------------------------------------------------------------------------
# Run plan
# ----------------------------------------------------------------------------

SLOT_NS           = 84 * 8.0
OFFSET_STEP_NS    = 671.5
TRAFFIC_OFFSET_NS = 5000.0
WIRE_BYTES        = 20
WARMUP_NS         = 1.0e6
MEASURE_NS        = 10.0e6
TAIL_NS           = 0.15e6
CONNECTION_GAP    = 16
PROBE_EVERY       = 4
LIVE_ENTRIES      = 131072
EXPIRED_AGE       = 4000
PHASES_PER_NS     = 131072 / 1.0e9
SEED              = 2026
SIZE_SEED         = 2000
PATTERN_END       = 64
PEER_FAST         = 1.0001

# Secret written through HASH_SECRET0 to HASH_SECRET3 before the second scrub
SECRET_WORDS      = (0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A)

# Mixed sizes, in frames per 13 slots: 64 bytes for the lookup peak, 576
# and 1,500 bytes as in common traffic mixes, and 2,000 bytes, the longest
# frame accepted, for the ingress buffer and the egress at its worst.
SIZE_MIX          = ((64, 7), (576, 4), (1500, 1), (2000, 1))

# Frames are scheduled 671.5 ns apart, faster than a +100 ppm peer sends
# them, so every peer runs behind its schedule and sends back to back at
# its own clock, at the limits of the tolerance.
PEER_PPM = {
    "A": (100.0, -100.0, 100.0, 100.0, 100.0, -100.0, -100.0, 100.0),
    "B": (100.0, -100.0, -100.0, 100.0, 100.0, -100.0, -100.0, 100.0),
}

# Lookups per second with 64-byte frames on every lookup port
LINE_RATE_LOOKUPS = {"A": 8929464, "B": 11905952}
LOOKUP_PORTS      = {"A": 6, "B": 8}

# Link or segment whose trusted or inside egress carries only the probes
PROBE_GROUP = {"A": 1, "B": 3}


def probe_ports(variant):
    """Ingress of the probes and their egress."""
    if variant == "A":
        return 4 * PROBE_GROUP["A"] + codes.ROLE_P, 4 * PROBE_GROUP["A"] + codes.ROLE_T
    return 2 * PROBE_GROUP["B"] + codes.ROLE_O, 2 * PROBE_GROUP["B"] + codes.ROLE_I


def rule_set(variant):
    """A: every TCP frame from U takes BYPASS, so U looks up on the clear path."""
    if variant == "A":
        bypass = Rule(codes.ACTION_BYPASS, roles=(codes.ROLE_U,), protocol=codes.PROTOCOL_TCP)
        return RuleSet("A", [[bypass], [bypass]], 0xFF)
    return RuleSet("B", [[], [], [], []], 0xFF)


# ----------------------------------------------------------------------------
# Addresses
# ----------------------------------------------------------------------------


def address(first, second, index):
    return (first << 24) | (second << 16) | (index & 0xFFFF)


def traffic_inside(group, index):
    return address(10, group, index)


def traffic_outside(group):
    return address(192, 0, 0x0200 | group)


def miss_inside(group, index):
    return address(10, 64 + group, index)


def miss_outside(index):
    return address(198, 18, index)


# ----------------------------------------------------------------------------
# Table preload
# ----------------------------------------------------------------------------


def parity(value):
    return bin(value).count("1") & 1


def state_word(key, state, last_seen, secondary, overflow, valid=True):
    word = (int(valid) << 70 | (key.path & 1) << 69 | (state & 7) << 66 |
            (last_seen & 0x7FFF) << 51 | int(secondary) << 50 | (overflow & 7) << 47 |
            (key.value() & ((1 << 47) - 1)))
    return word | parity(word) << 71


def key_word(key):
    word = key.value() >> 47
    return word | parity(word) << 71


def draw_key(generator, variant, groups):
    group = generator.choice(groups)
    protocol = codes.PROTOCOL_TCP if generator.random() < 0.8 else codes.PROTOCOL_UDP
    path = generator.randrange(2) if variant == "A" else codes.PATH_CLEAR
    return Key(group, protocol,
               address(10, 128 + generator.randrange(128), generator.randrange(1 << 16)),
               address(100, 64 + generator.randrange(64), generator.randrange(1 << 16)),
               1024 + generator.randrange(64512), generator.randrange(1, 1 << 16), path)


def build_table(variant, generator, sweep_range, secret):
    """Live entries at random, expired ones in the buckets the sweep passes during the run.

    Keys are placed in random order, in P when it has room, else in S when it
    has room and P's overflow count allows, else left out, until
    LIVE_ENTRIES live entries are placed.
    """
    groups = list(range(2 if variant == "A" else 4))
    keys = set()

    def fresh():
        while True:
            key = draw_key(generator, variant, groups)
            if key not in keys:
                keys.add(key)
                return key

    expired = []
    low, high = sweep_range
    while len(expired) < high - low:
        key = draw_key(generator, variant, groups)
        if key in keys:
            continue
        primary, _ = buckets(key, secret)
        if low <= primary < high:
            keys.add(key)
            expired.append(key)

    order = [(fresh(), False) for _ in range(LIVE_ENTRIES)] + [(key, True) for key in expired]
    generator.shuffle(order)

    ways = {}
    overflow = {}
    placed = {}
    live = 0
    skipped = 0
    index = 0
    while live < LIVE_ENTRIES:
        if index < len(order):
            key, is_expired = order[index]
            index += 1
        else:
            key, is_expired = fresh(), False
        primary, secondary = buckets(key, secret)
        if len(ways.get(primary, [])) < 2:
            bucket, in_secondary = primary, False
        elif len(ways.get(secondary, [])) < 2 and overflow.get(primary, 0) < 7:
            bucket, in_secondary = secondary, True
            overflow[primary] = overflow.get(primary, 0) + 1
        else:
            skipped += 1
            continue
        ways.setdefault(bucket, []).append(key)
        placed[key] = (bucket, in_secondary, is_expired)
        live += 0 if is_expired else 1
    return placed, ways, overflow, skipped


def write_preload(path, placed, ways, overflow):
    """One line per 72-bit word: word address and value, both in hex."""
    lines = 0
    with open(path, "w") as stream:
        for bucket in sorted(set(ways) | set(overflow)):
            keys = ways.get(bucket, [])
            for way in range(2):
                count = overflow.get(bucket, 0) if way == 0 else 0
                base = 4 * bucket + 2 * way
                if way < len(keys):
                    key = keys[way]
                    _, secondary, is_expired = placed[key]
                    state = (codes.TCP_ESTABLISHED if key.protocol == codes.PROTOCOL_TCP
                             else codes.TCP_OPEN)
                    # Live entries were last seen in second -1, so their age
                    # is 0 or 1 whichever side of the phase their bucket is.
                    seen = (0x7FFF - EXPIRED_AGE) if is_expired else 0x7FFF
                    stream.write("%05x %018x\n" % (base, state_word(key, state, seen, secondary,
                                                                   count)))
                    stream.write("%05x %018x\n" % (base + 1, key_word(key)))
                    lines += 2
                elif count:
                    dummy = Key(0, 0, 0, 0, 0, 0, 0)
                    stream.write("%05x %018x\n" % (base, state_word(dummy, 0, 0, False, count,
                                                                   valid=False)))
                    lines += 1
    return lines


# ----------------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------------


class Ports:
    """Frames of each port, one per slot, back to back.

    Slot k has the same frame size on every port, so it starts at about the
    same time on every port whatever the mix, and the connection patterns and
    the model's arrival order are those of the 64-byte runs.
    """

    def __init__(self, sizes):
        self.sizes  = sizes
        self.slots  = len(sizes)
        self.frames = {port: [None] * self.slots for port in range(8)}
        self.starts = []
        wire = 0
        for size in sizes:
            self.starts.append(wire * OFFSET_STEP_NS / (SLOT_NS / 8.0))
            wire += size + WIRE_BYTES

    def last_byte(self, slot):
        """Scheduled end of the frame of slot, from the traffic start."""
        return self.starts[slot] + (8 + self.sizes[slot]) * 8.0

    def put(self, port, slot, frame, kind):
        if 0 <= slot < self.slots and self.frames[port][slot] is None:
            self.frames[port][slot] = (frame, kind)
            return True
        return False


def slot_sizes(mixed, generator, traffic_end, measure_end):
    """Frame size of every slot that ends by the traffic end, and PATTERN_END slots past the window.

    The patterns leave slots empty in their last CONNECTION_GAP pairs, which
    must fall after the window.
    """
    sizes = []
    wire_ns = 0.0
    after_window = 0
    choices = [size for size, _ in SIZE_MIX]
    weights = [weight for _, weight in SIZE_MIX]
    while True:
        size = generator.choices(choices, weights)[0] if mixed else 64
        slot_ns = (size + WIRE_BYTES) * 8.0
        if wire_ns + slot_ns > traffic_end and after_window >= PATTERN_END:
            return sizes
        sizes.append(size)
        after_window += wire_ns >= measure_end
        wire_ns += slot_ns


def peak_connections(ports, group, inside_port, outside_port, tag, connections):
    """Short TCP connections: SYN and FIN from inside, SYN-ACK and RST from outside.

    Every frame of such a connection changes its state word. The frames of
    one connection are CONNECTION_GAP slots apart, far outside the window in
    which two ports' frames may be taken in either order.
    """
    gap = CONNECTION_GAP
    count = 0
    for index in range(ports.slots):
        first = 2 * index
        if first + 3 * gap + 1 >= ports.slots:
            break
        inside = traffic_inside(group, index)
        outside = traffic_outside(group)
        local = 1024 + index % 60000
        steps = ((inside_port, first, inside, outside, local, 80, TCP_SYN),
                 (outside_port, first + gap, outside, inside, 80, local, TCP_SYN | TCP_ACK),
                 (inside_port, first + 2 * gap + 1, inside, outside, local, 80,
                  TCP_FIN | TCP_ACK),
                 (outside_port, first + 3 * gap + 1, outside, inside, 80, local, TCP_RST))
        for port, slot, source, destination, source_port, destination_port, flags in steps:
            frame = tcp(source, destination, source_port, destination_port, flags, next(tag),
                        length=ports.sizes[slot])
            if not ports.put(port, slot, frame, "peak"):
                raise casekit.CaseError("slot %d of port %d taken twice" % (slot, port))
        count += 1
    connections[group] = count


def open_and_reset(ports, group, inside_port, tag):
    """SYN then RST of the same connection from inside, with no reply."""
    gap = CONNECTION_GAP
    for index in range(ports.slots):
        first = 2 * index
        if first + gap + 1 >= ports.slots:
            break
        inside = traffic_inside(group, 0x8000 + index)
        outside = traffic_outside(group)
        local = 1024 + index % 60000
        ports.put(inside_port, first, tcp(inside, outside, local, 443, TCP_SYN, next(tag),
                                          length=ports.sizes[first]), "open")
        ports.put(inside_port, first + gap + 1,
                  tcp(inside, outside, local, 443, TCP_RST | TCP_ACK, next(tag),
                      length=ports.sizes[first + gap + 1]), "open")


def probes_and_misses(ports, group, port, tag, probe_keys, first_probe_slot):
    """Every PROBE_EVERY-th slot hits a preloaded entry, the rest miss.

    A slot takes a probe only when its last byte comes after the previous
    probe has left the egress at the latency limit, so every probe finds its
    egress idle. With 64-byte frames every PROBE_EVERY-th slot qualifies.
    """
    used = 0
    previous = None
    for slot in range(ports.slots):
        size = ports.sizes[slot]
        clear = previous is None or (
            ports.last_byte(slot) - ports.last_byte(previous) >=
            casekit.LATENCY_LIMIT_NS + (ports.sizes[previous] + WIRE_BYTES) * 8.0)
        if slot >= first_probe_slot and slot % PROBE_EVERY == 0 and clear and \
                used < len(probe_keys):
            key = probe_keys[used]
            used += 1
            previous = slot
            frame = tcp(key.outside_addr, key.inside_addr, key.outside_port, key.inside_port,
                        TCP_ACK, next(tag), length=size)
            ports.put(port, slot, frame, "probe")
        else:
            frame = tcp(miss_outside(slot), miss_inside(group, slot), 443, 1024 + slot % 60000,
                        TCP_ACK, next(tag), length=size)
            ports.put(port, slot, frame, "miss")
    return used


def misses(ports, group, port, tag):
    for slot in range(ports.slots):
        ports.put(port, slot, tcp(miss_outside(0x8000 + slot % 0x8000), miss_inside(group, slot),
                                  8443, 1024 + slot % 60000, TCP_ACK, next(tag),
                                  length=ports.sizes[slot]), "miss")


def stateless(ports, port, tag):
    for slot in range(ports.slots):
        ports.put(port, slot, udp("198.51.100.%d" % (1 + port), "203.0.113.%d" % (1 + port),
                                  7000, 7000 + slot % 1000, next(tag),
                                  length=ports.sizes[slot]), "none")


def hit_keys(placed, candidates, secret):
    """One preloaded entry in its primary bucket and one in its secondary.

    Under a nonzero secret both buckets of each key differ from those of the
    zero secret, so a design hashing with the wrong secret misses them.
    """
    chosen = []
    for wanted in (False, True):
        for key in candidates:
            _, in_secondary, _ = placed[key]
            if in_secondary != wanted:
                continue
            if secret and set(buckets(key, secret)) & set(buckets(key, 0)):
                continue
            chosen.append(key)
            break
        else:
            raise casekit.CaseError("no preloaded entry for the %s hit" %
                                    ("secondary" if wanted else "primary"))
    return chosen


def line_rate_lookups(variant, sizes, window):
    """Lookups per second of the lookup ports at +100 ppm with the sizes of the window.

    A slot counts when its last byte falls in the window with every frame at
    the nominal clock from the first slot at the traffic start.
    """
    if all(size == 64 for size in sizes):
        return LINE_RATE_LOOKUPS[variant]
    low, high = window
    count = 0
    wire_ns = TRAFFIC_OFFSET_NS
    for size in sizes:
        if low <= wire_ns + (8 + size) * 8.0 < high:
            count += 1
        wire_ns += (size + WIRE_BYTES) * 8.0
    return round(LOOKUP_PORTS[variant] * PEER_FAST * count / ((high - low) * 1.0e-9))


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------


def build(variant, folder, measure_ns=MEASURE_NS, warmup_ns=WARMUP_NS, keyed=True,
          mixed=False, zero_preload=False):
    """zero_preload hashes the preload under the zero secret whatever the run's secret."""
    os.makedirs(folder, exist_ok=True)
    generator = random.Random(SEED + ord(variant))
    case = casekit.Case("rate_%s" % variant.lower(), variant)
    case.ppm = [(PEER_PPM[variant][port], 0.0) for port in range(8)]
    secret_words = SECRET_WORDS if keyed else (0, 0, 0, 0)
    secret = secret_from_words(secret_words)

    # Configuration, rules and scrub
    case.start()
    case.load("rules", rule_set(variant))
    case.ports_up()
    case.wait_scrub()

    # Secret and the scrub that latches it
    scrubs = 1
    if keyed:
        for index, word in enumerate(secret_words):
            case.write(codes.REG_HASH_SECRET0 + index, word)
        case.read("secret_readback", codes.REG_HASH_SECRET0, 4, expect=list(secret_words))
        case.write(codes.REG_SCRUB, 1)
        case.read("scrub_started", codes.REG_STATUS, expect=[codes.STATUS_SCRUB_BUSY],
                  mask=codes.STATUS_SCRUB_BUSY)
        case.wait_scrub("rescrubbed")
        scrubs = 2

    case.commit("commit", 0)
    case.mark("preload")
    case.delay(5000.0)
    case.mark("traffic")
    traffic_start = case.now

    # Time plan relative to the traffic mark
    measure_start = warmup_ns
    measure_end = warmup_ns + measure_ns
    traffic_end = measure_end + TAIL_NS
    sizes = slot_sizes(mixed, random.Random(SIZE_SEED + ord(variant)), traffic_end,
                       measure_end)

    sweep_low = int((case.marks["preload"] + 100000.0) * PHASES_PER_NS)
    sweep_high = int((traffic_start + measure_end) * PHASES_PER_NS)
    preload_secret = 0 if zero_preload else secret
    placed, ways, overflow, skipped = build_table(variant, generator, (sweep_low, sweep_high),
                                                  preload_secret)
    words = write_preload(os.path.join(folder, "preload.hex"), placed, ways, overflow)

    # Traffic of every port
    tag = iter(range(1, 1 << 30))
    ports = Ports(sizes)
    connections = {}
    probe_in, probe_out = probe_ports(variant)
    probe_group = PROBE_GROUP[variant]
    probe_path = codes.PATH_ENCRYPTED if variant == "A" else codes.PATH_CLEAR
    probe_keys = [key for key, (_, _, is_expired) in placed.items()
                  if not is_expired and key.link == probe_group and key.path == probe_path and
                  key.protocol == codes.PROTOCOL_TCP]
    generator.shuffle(probe_keys)
    hits = hit_keys(placed, probe_keys, secret)
    probe_keys = [key for key in probe_keys if key not in hits]

    if variant == "A":
        peak_connections(ports, 0, 0, 2, tag, connections)
        misses(ports, 0, 1, tag)
        stateless(ports, 3, tag)
        open_and_reset(ports, 1, 4, tag)
        probes = probes_and_misses(ports, 1, probe_in, tag, probe_keys, 8)
        misses(ports, 1, 5, tag)
        stateless(ports, 7, tag)
    else:
        for segment in range(3):
            peak_connections(ports, segment, 2 * segment, 2 * segment + 1, tag, connections)
        open_and_reset(ports, 3, 6, tag)
        probes = probes_and_misses(ports, 3, probe_in, tag, probe_keys, 8)

    # Preload hits, ahead of the traffic on the probe ingress
    plan = {}
    hit_list = []
    for index, key in enumerate(hits):
        frame = tcp(key.outside_addr, key.inside_addr, key.outside_port, key.inside_port,
                    TCP_ACK, next(tag))
        ident = case.send(probe_in, frame, "preload", 1000.0 + 1500.0 * index)
        plan[ident] = {"port": probe_in, "slot": index - len(hits), "kind": "hit"}
        bucket, in_secondary, _ = placed[key]
        hit_list.append({"ident": str(ident), "bucket": bucket, "secondary": in_secondary,
                         "buckets": list(buckets(key, secret)),
                         "zero_secret_buckets": list(buckets(key, 0))})

    # Idle slots at the ends of the connection patterns stay empty
    for port in range(8):
        for slot, item in enumerate(ports.frames[port]):
            if item is None:
                continue
            frame, kind = item
            ident = case.send(port, frame, "traffic", TRAFFIC_OFFSET_NS + ports.starts[slot],
                              latency=(kind == "probe"))
            plan[ident] = {"port": port, "slot": slot, "kind": kind}

    # Counters at the window edges and at the end
    case.at("traffic", measure_start)
    case.mark("measure")
    case.counters("measure")
    measure_reads_ns = case.now - case.marks["measure"]
    case.at("traffic", measure_end)
    case.mark("measure_end")
    case.counters("window_end")
    traffic_wire = sum((size + WIRE_BYTES) * 8.0 for size in sizes)
    case.at("traffic", max(traffic_end, traffic_wire) + 60000.0)
    case.read("table_status", codes.REG_TABLE_STATUS)
    case.counters("end")
    case.end()

    # Files for the testbench
    case.schedule()
    case.write_stimulus(folder)
    case.write_script(folder)

    # Expected outcome of every frame
    expected = rate_model.predict(variant, case, plan, placed)
    sent_sizes = {}
    for send in case.sends:
        if plan[send["ident"]]["kind"] != "hit":
            sent_sizes[len(send["frame"])] = sent_sizes.get(len(send["frame"]), 0) + 1
    expected.update({
        "variant": variant,
        "rules": variant,
        "probe_ingress": probe_in,
        "probe_egress": probe_out,
        "probe_group": probe_group,
        "probes": probes,
        "connections": connections,
        "preload": {"live": sum(1 for v in placed.values() if not v[2]),
                    "expired": sum(1 for v in placed.values() if v[2]),
                    "skipped": skipped, "words": words,
                    "sweep_buckets": [sweep_low, sweep_high]},
        "secret_words": list(secret_words),
        "scrubs": scrubs,
        "hits": hit_list,
        "sizes": {"mix": [list(item) for item in SIZE_MIX] if mixed else [[64, 1]],
                  "sent": {str(size): count for size, count in sorted(sent_sizes.items())},
                  "slots": len(sizes)},
        "slot_starts_ns": [round(TRAFFIC_OFFSET_NS + start, 3) for start in ports.starts],
        "ppm": case.ppm,
        "ref_ppm": case.ref_ppm,
        "measure_ns": measure_ns,
        "measure_reads_ns": measure_reads_ns,
        "warmup_ns": warmup_ns,
        "limit_us": case.now / 1000.0 + 1000.0,
        "drain_us": 60.0,
        "latency_limit_ns": casekit.LATENCY_LIMIT_NS,
        "line_rate_lookups": line_rate_lookups(variant, sizes, (measure_start, measure_end)),
    })
    with open(os.path.join(folder, "rate_expected.json"), "w") as stream:
        json.dump(expected, stream, sort_keys=True)
    return case, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--measure-ms", type=float, default=MEASURE_NS / 1.0e6)
    parser.add_argument("--warmup-ms", type=float, default=WARMUP_NS / 1.0e6)
    parser.add_argument("--secret", choices=("keyed", "zero"), default="keyed")
    parser.add_argument("--sizes", choices=("64", "mixed"), default="64")
    parser.add_argument("--zero-preload", action="store_true")
    arguments = parser.parse_args()
    folder = os.path.abspath(arguments.folder)
    os.makedirs(folder, exist_ok=True)
    case, expected = build(arguments.variant, folder, arguments.measure_ms * 1.0e6,
                           arguments.warmup_ms * 1.0e6, keyed=arguments.secret == "keyed",
                           mixed=arguments.sizes == "mixed",
                           zero_preload=arguments.zero_preload)
    print("generated %d frames, %d probes, %d preload words, script ends at %.1f us" %
          (len(case.sends), expected["probes"], expected["preload"]["words"],
           case.now / 1000.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
