# ============================================================================
# top_state_reset_secret.py
# Hash secret and limiter bucket after a state reset
# ============================================================================

from casekit import inside_port, limiter_tick_after, lookup_path, segment_bring_up, udp
from refmodel import codes, frames
from refmodel.hashing import Key, buckets, secret_from_words

VARIANTS    = ("A", "B")
SECRET      = (0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A)
LIMIT_RATE  = 1
LIMIT_BURST = 120
EXTRA_OPENS = 4
CHECKED     = 4
OPEN_STEP   = 84 * 8.0
AFTER_TICK  = 100000.0
EXTRA_AT    = 60000.0


def flow(group, index):
    """Inside host, outside host and source port of open index of a link or segment."""
    return ("10.%d.7.%d" % (group, index % 200 + 1), "10.%d.7.1" % (100 + group),
            20000 + index)


def flow_key(variant, group, index):
    inside, outside, source_port = flow(group, index)
    return Key(group, codes.PROTOCOL_UDP, frames.ip_to_int(inside), frames.ip_to_int(outside),
               source_port, 53, lookup_path(variant))


def build(case):
    tag = iter(range(1, 1 << 30))
    if case.variant == "B":
        segment_bring_up(case, mark="ready")
    else:
        case.start()
        case.ports_up()
        case.wait_scrub()

    # Limiter above its reset burst, and a secret without a SCRUB write
    case.write(codes.REG_LIMIT_BURST, LIMIT_BURST)
    case.write(codes.REG_LIMIT_RATE, LIMIT_RATE)
    for index, word in enumerate(SECRET):
        case.write(codes.REG_HASH_SECRET0 + index, word)
    case.read("secret_written", codes.REG_HASH_SECRET0, 4, expect=list(SECRET))

    # State reset: its scrub latches the secret and the limiter bucket fills
    case.trigger("released", "state")
    case.reset(codes.RESET_STATE)
    case.wait_scrub("rescrubbed")
    case.read("settings_kept", codes.REG_LIMIT_RATE, 6,
              expect=[LIMIT_RATE, LIMIT_BURST] + list(SECRET))
    case.read("live_flushed", codes.REG_TABLE_STATUS, expect=[0], mask=0x3FFFF)

    # Burst of LIMIT_BURST opens spread over the links or segments, between
    # two millisecond pulses, then opens beyond the burst that the empty
    # bucket refuses
    base = case.absolute_mark("base")
    start = limiter_tick_after(base + 20000.0) + AFTER_TICK - base
    links = list(range(2) if case.variant == "A" else range(4))
    per_group = LIMIT_BURST // len(links)
    for index in range(per_group):
        for position, group in enumerate(links):
            inside, outside, source_port = flow(group, index)
            case.send(inside_port(case.variant, group),
                      udp(inside, outside, source_port, 53, next(tag)), "base",
                      start + index * OPEN_STEP + position * OPEN_STEP / len(links))
    for index in range(per_group, per_group + EXTRA_OPENS):
        group = links[index % len(links)]
        inside, outside, source_port = flow(group, index)
        case.send(inside_port(case.variant, group),
                  udp(inside, outside, source_port, 53, next(tag)), "base",
                  start + EXTRA_AT + (index - per_group) * 2 * OPEN_STEP)
    case.notes.append("burst at %.0f ns after base" % start)

    # Buckets of the first opens: the secret's primary bucket holds the key,
    # the primary bucket of the zero secret does not
    case.at("base", start + EXTRA_AT + 40000.0)
    secret = secret_from_words(SECRET)
    for group in links:
        for index in range(CHECKED):
            key = flow_key(case.variant, group, index)
            keyed, plain = buckets(key, secret)[0], buckets(key, 0)[0]
            case.read_bucket("bucket_keyed_%d_%d" % (group, index), keyed)
            case.read_bucket("bucket_plain_%d_%d" % (group, index), plain)
    case.read("live_after", codes.REG_TABLE_STATUS, model=True, mask=0x3FFFF)
    case.counters("end")
