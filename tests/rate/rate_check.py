#!/usr/bin/env python3
# ============================================================================
# rate_check.py
# Checks a rate run and reports its figures
# ============================================================================

import json
import math
import os
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from refmodel import codes                                           # noqa: E402

PREAMBLE         = bytes([0x55] * 7 + [0xD5])
BYTE_NS          = 8.0
BOUNDARY_FRAMES  = 64

CHECKED_PORT_COUNTERS = ("rx_frames", "rx_bytes", "rx_fcs_errors", "rx_symbol_errors",
                         "rx_length_errors", "rx_not_ip", "rx_buffer_full", "tx_frames",
                         "tx_bytes", "drop_rule", "drop_no_state", "drop_refused",
                         "drop_late", "drop_bypass_full", "drop_reset", "forwarded")
EXACT_GLOBAL_COUNTERS = ("opens", "refused_full", "refused_limiter", "closed", "scrubs",
                         "state_requests")

CHECKS = ("simulation", "preload", "setup", "secret", "line_rate", "outcomes", "order",
          "counters", "latency", "lookup_rate", "figures")

GAP_NS           = 12 * BYTE_NS
LINE_RATE_SHARE  = 0.999


class Report:
    def __init__(self):
        self.failures = {name: [] for name in CHECKS}
        self.lines    = []
        self.figures  = {}

    def fail(self, check, text):
        self.failures[check].append(text)

    def info(self, text):
        self.lines.append(text)


# ----------------------------------------------------------------------------
# Run files
# ----------------------------------------------------------------------------


def lines_of(folder, name, report, check):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        report.fail(check, "no %s" % name)
        return []
    return [line.split() for line in open(path) if line.strip()]


def read_stimulus(folder, report):
    """Ident of every stimulus frame by its bytes."""
    frames = {}
    for port in range(8):
        rows = lines_of(folder, "port%d.stim" % port, report, "outcomes")
        for index in range(1, len(rows), 2):
            if rows[index][0] != "F" or index + 1 >= len(rows):
                report.fail("outcomes", "port %d: unparsed stimulus line" % port)
                break
            frames[bytes.fromhex(rows[index + 1][0])] = rows[index][1]
    return frames


def read_sent(folder, report):
    sent = {}
    for port in range(8):
        for parts in lines_of(folder, "port%d.sent" % port, report, "outcomes"):
            if len(parts) != 4 or parts[0] != "S":
                report.fail("outcomes", "port %d: unparsed sent line %r" % (port, parts))
                continue
            sent[parts[1]] = (float(parts[2]), float(parts[3]))
    return sent


def read_received(folder, report, by_bytes):
    """(ident, first byte time) of every good frame, per egress port, in order."""
    received = {port: [] for port in range(8)}
    for port in range(8):
        for number, parts in enumerate(lines_of(folder, "port%d.out" % port, report,
                                                "outcomes"), 1):
            where = "port %d line %d" % (port, number)
            if len(parts) != 6 or parts[0] != "R":
                report.fail("outcomes", "%s: unparsed receive line" % where)
                continue
            data = bytes.fromhex(parts[5])
            if int(parts[4]) or data[:8] != PREAMBLE or zlib.crc32(data[8:]) != 0x2144DF1C:
                report.fail("outcomes", "%s: bad frame on the wire (TX_ER, preamble or FCS)" %
                            where)
                continue
            ident = by_bytes.get(data[8:])
            if ident is None:
                report.fail("outcomes", "%s: frame never sent" % where)
                continue
            received[port].append((ident, float(parts[1]) + len(PREAMBLE) * BYTE_NS))
    return received


def read_probe_log(folder, report):
    values = {}
    for parts in lines_of(folder, "rate_probe.log", report, "figures"):
        values[parts[0]] = parts[1:]
    return values


def field(values, line, name, report):
    """Integer after name in probe log line, or None with a failure."""
    parts = values.get(line)
    if parts is None or name not in parts:
        report.fail("figures", "probe log has no %s %s" % (line, name))
        return None
    index = parts.index(name)
    try:
        return int(parts[index + 1])
    except (IndexError, ValueError):
        report.fail("figures", "probe log %s %s unparsed" % (line, name))
        return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def check_simulation(folder, report):
    path = os.path.join(folder, "sim.log")
    text = open(path).read() if os.path.exists(path) else ""
    if "TB END" not in text:
        report.fail("simulation", "simulation did not reach its end (see sim.log)")
    for line in text.splitlines():
        if "%Error" in line or "%Fatal" in line:
            report.fail("simulation", line.strip()[:160])


def check_outcomes(expected, sent, received, report):
    frames = expected["frames"]
    seen = {}
    for port in range(8):
        for ident, first in received[port]:
            seen.setdefault(ident, []).append((port, first))

    lost = unexpected = 0
    for ident, info in frames.items():
        if ident not in sent:
            report.fail("outcomes", "frame %s of port %d was never sent" % (ident, info["port"]))
            continue
        places = seen.get(ident, [])
        if len(places) > 1:
            report.fail("outcomes", "frame %s left %d times" % (ident, len(places)))
        port = places[0][0] if places else None
        if port == info["egress"]:
            continue
        if port is None:
            lost += 1
            report.fail("outcomes", "frame %s (%s) from port %d not forwarded, model %d" %
                        (ident, info["kind"], info["port"], info["egress"]))
        else:
            unexpected += 1
            report.fail("outcomes", "frame %s (%s) from port %d left on port %d, model %s" %
                        (ident, info["kind"], info["port"], port, info["egress"]))
    report.figures["lost"] = lost
    report.figures["unexpected"] = unexpected
    report.info("frames: %d sent, %d received, %d forwarded by the model, %d lost, "
                "%d unexpected" % (len(sent), sum(len(v) for v in received.values()),
                                   sum(1 for f in frames.values() if f["egress"] is not None),
                                   lost, unexpected))
    return seen


def check_order(expected, received, report):
    frames = expected["frames"]
    for port in range(8):
        last = {}
        for ident, _ in received[port]:
            source = frames[ident]["port"]
            slot = frames[ident]["slot"]
            if slot < last.get(source, slot):
                report.fail("order", "port %d: frame %s of port %d left after a later frame" %
                            (port, ident, source))
            last[source] = slot


def read_counters(spi, tag):
    reads = {parts[1]: [int(value, 16) for value in parts[4:]]
             for parts in spi if parts and parts[0] == "R"}
    ports = [reads.get("%s_port%d" % (tag, port)) for port in range(8)]
    return ports, reads.get("%s_global" % tag)


def check_counters(expected, spi, report):
    model = expected["counters"]
    ports, glob = read_counters(spi, "end")
    for port in range(8):
        values = ports[port]
        if values is None or len(values) != len(codes.PORT_COUNTERS):
            report.fail("counters", "port %d counters not read" % port)
            continue
        for name in CHECKED_PORT_COUNTERS:
            value = values[codes.PORT_COUNTERS.index(name)]
            if value != model.get("%d:%s" % (port, name), 0):
                report.fail("counters", "port %d %s = %d, model %d" %
                            (port, name, value, model.get("%d:%s" % (port, name), 0)))
    if glob is None or len(glob) != len(codes.GLOBAL_COUNTERS):
        report.fail("counters", "global counters not read")
        return
    figures = dict(zip(codes.GLOBAL_COUNTERS, glob))
    model_global = {name: model.get("global:%s" % name, 0) for name in codes.GLOBAL_COUNTERS}
    model_global["scrubs"] = expected["scrubs"]
    for name in EXACT_GLOBAL_COUNTERS:
        if figures[name] != model_global[name]:
            report.fail("counters", "global %s = %d, model %d" %
                        (name, figures[name], model_global[name]))
    if not 0 <= figures["expired"] <= expected["preload"]["expired"]:
        report.fail("counters", "global expired = %d, preloaded expired entries %d" %
                    (figures["expired"], expected["preload"]["expired"]))
    report.figures["global"] = figures
    report.info("global counters at the end: " +
                ", ".join("%s %d" % item for item in figures.items()))


def percentile(values, share):
    """Nearest-rank percentile."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def check_secret(expected, spi, seen, report):
    """The secret reached the registers and its scrub ran, and the preload hits are found.

    A hit is an ACK from outside of a preloaded entry, sent before the
    traffic. It is forwarded only if the design hashes its key to the bucket
    that the preload used, so a preload under another secret fails here.
    """
    words = expected["secret_words"]
    reads = {parts[1]: parts for parts in spi if parts and parts[0] == "R"}
    polls = {parts[1]: parts for parts in spi if parts and parts[0] == "P"}
    secret_writes = [parts for parts in spi if parts and parts[0] == "W" and
                     codes.REG_HASH_SECRET0 <= int(parts[2], 16) <= codes.REG_SCRUB]
    if expected["scrubs"] == 2:
        readback = reads.get("secret_readback")
        values = [int(value, 16) for value in readback[4:]] if readback else None
        if values != words:
            report.fail("secret", "HASH_SECRET0 to 3 read %s, written %s" %
                        (" ".join("%08x" % v for v in values) if values else "nothing",
                         " ".join("%08x" % w for w in words)))
        started = reads.get("scrub_started")
        if not started or not int(started[4], 16) & codes.STATUS_SCRUB_BUSY:
            report.fail("secret", "STATUS after the SCRUB write %s, scrub running expected" %
                        (started[4] if started else "not read"))
        poll = polls.get("rescrubbed_scrub")
        if not poll or poll[-1] != "ok":
            report.fail("secret", "end of the scrub of the new secret not seen: %s" %
                        (poll[-1] if poll else "no poll"))
    elif expected["scrubs"] != 1 or any(words) or secret_writes:
        report.fail("secret", "zero-secret run with %d scrubs, secret %s and %d secret writes" %
                    (expected["scrubs"], words, len(secret_writes)))

    hits = expected["hits"]
    if len(hits) != 2 or sorted(hit["secondary"] for hit in hits) != [False, True]:
        report.fail("secret", "%d preload hits, one in P and one in S expected" % len(hits))
    for hit in hits:
        where = "%s bucket %d" % ("secondary" if hit["secondary"] else "primary", hit["bucket"])
        if any(words) and set(hit["buckets"]) & set(hit["zero_secret_buckets"]):
            report.fail("secret", "hit %s in %s shares a bucket with the zero secret" %
                        (hit["ident"], where))
        places = seen.get(hit["ident"], [])
        egress = expected["frames"][hit["ident"]]["egress"]
        if [port for port, _ in places] != [egress]:
            report.fail("secret", "hit %s of the entry in %s left on %s, model port %s, so "
                        "the design does not hash its key there" %
                        (hit["ident"], where, [port for port, _ in places] or "no port", egress))
    report.figures["hits"] = sum(1 for hit in hits if seen.get(hit["ident"]))


def check_line_rate(expected, sent, sizes, probe, report):
    """Every port back to back through the window, with the frame sizes of the run's mix."""
    start, end = probe.get("WINDOW_START"), probe.get("WINDOW_END")
    if start is None or end is None:
        report.fail("line_rate", "no window marks in the probe log")
        return
    # The sent time of a frame is the sample of its first preamble byte, half
    # a byte after its start, so the busy time runs from there for the length
    # of frame, preamble and gap at the nominal clock.
    first, last = float(start[0]), float(end[0])
    busy = {port: 0.0 for port in range(8)}
    for ident, info in expected["frames"].items():
        if ident not in sent or ident not in sizes:
            continue
        begin = sent[ident][0]
        finish = begin + (len(PREAMBLE) + sizes[ident]) * BYTE_NS + GAP_NS
        busy[info["port"]] += max(0.0, min(finish, last) - max(begin, first))
    shares = {port: busy[port] / (last - first) for port in range(8)}
    for port in range(8):
        if shares[port] < LINE_RATE_SHARE:
            report.fail("line_rate", "port %d busy %.3f%% of the window, %.1f%% required" %
                        (port, 100.0 * shares[port], 100.0 * LINE_RATE_SHARE))
    report.figures["port_busy_least"] = min(shares.values())

    mix = sorted(size for size, _ in expected["sizes"]["mix"])
    traffic = sorted(set(size for ident, size in sizes.items()
                         if expected["frames"].get(ident, {}).get("kind", "hit") != "hit"))
    if traffic != mix:
        report.fail("line_rate", "frame sizes sent %s, mix %s" % (traffic, mix))
    counts = {}
    for ident, size in sizes.items():
        if expected["frames"].get(ident, {}).get("kind", "hit") != "hit":
            counts[size] = counts.get(size, 0) + 1
    report.figures["sizes_sent"] = counts
    report.info("line rate: least busy port %.3f%% of the window; frames sent by size: %s" %
                (100.0 * min(shares.values()),
                 ", ".join("%d bytes %d" % item for item in sorted(counts.items()))))


def check_latency(expected, sent, seen, report):
    frames = expected["frames"]
    limit = expected["latency_limit_ns"]
    latencies = []
    other_on_probe_egress = 0
    for ident, info in frames.items():
        if info["kind"] != "probe":
            continue
        places = seen.get(ident)
        if not places or ident not in sent:
            report.fail("latency", "probe %s was not forwarded" % ident)
            continue
        latency = places[0][1] - sent[ident][1]
        latencies.append(latency)
        if latency >= limit:
            report.fail("latency", "probe %s: %.1f ns, limit %.0f ns" % (ident, latency, limit))
    for ident, places in seen.items():
        if frames[ident]["kind"] not in ("probe", "hit") and \
                any(port == expected["probe_egress"] for port, _ in places):
            other_on_probe_egress += 1
    if other_on_probe_egress:
        report.fail("latency", "%d frames other than probes left the probe egress port %d" %
                    (other_on_probe_egress, expected["probe_egress"]))
    if len(latencies) != expected["probes"]:
        report.fail("latency", "%d probe latencies for %d probes" %
                    (len(latencies), expected["probes"]))
    if not latencies:
        return
    report.figures["probes"] = len(latencies)
    report.figures["latency_worst"] = max(latencies)
    report.figures["latency_9999"] = percentile(latencies, 0.9999)
    report.figures["latency_999"] = percentile(latencies, 0.999)
    report.figures["latency_mean"] = sum(latencies) / len(latencies)
    report.figures["latency_over"] = sum(1 for value in latencies if value >= limit)
    report.info("probe latency over %d of %d probes: worst %.1f ns, 99.99th percentile %.1f ns, "
                "mean %.1f ns, %d at or over the limit of %.0f ns" %
                (len(latencies), expected["probes"], max(latencies),
                 report.figures["latency_9999"], report.figures["latency_mean"],
                 report.figures["latency_over"], limit))
    report.info("probe latency 99.9th percentile %.1f ns" % report.figures["latency_999"])


def check_figures(expected, probe, sent, report):
    cycles = field(probe, "BANK", "cycles", report)
    reads = field(probe, "BANK", "reads", report)
    writes = field(probe, "BANK", "writes", report)
    idle = field(probe, "BANK", "idle", report)
    turnaround = field(probe, "BANK", "turnaround", report)
    held_reads = field(probe, "TURNAROUND", "held_reads", report)
    bursts = field(probe, "TURNAROUND", "bursts", report)
    requests = field(probe, "LOOKUPS", "requests", report)
    results = field(probe, "LOOKUPS", "results", report)
    stash_peak = field(probe, "STASH", "peak", report)
    stash_all = field(probe, "RUN_END", "stash_peak_all", report)
    engine_sum = field(probe, "ENGINE", "latency_sum", report)
    engine_max = field(probe, "ENGINE", "latency_max", report)
    engine_over = field(probe, "ENGINE", "over_45", report)
    start = probe.get("WINDOW_START")
    end = probe.get("WINDOW_END")
    if start is None or end is None:
        report.fail("figures", "no window marks in the probe log")
    if None in (cycles, reads, writes, idle, turnaround, held_reads, bursts, requests,
                results) or \
            start is None or end is None:
        report.fail("lookup_rate", "no window figures in the probe log")
        return
    if reads + writes + idle != cycles or cycles == 0:
        report.fail("figures", "bank cycles %d != reads %d + writes %d + idle %d" %
                    (cycles, reads, writes, idle))
        return
    window_ns = float(end[0]) - float(start[0])
    window_s = window_ns * 1e-9
    if window_ns < expected["measure_ns"] - 1000.0:
        report.fail("figures", "window of %.1f us is shorter than %.1f us" %
                    (window_ns / 1e3, expected["measure_ns"] / 1e3))

    # Offered lookups: lookup frames whose last byte falls in the window
    first, last = float(start[0]), float(end[0])
    offered = sum(1 for ident, info in expected["frames"].items()
                  if info["lookup"] and ident in sent and first <= sent[ident][1] < last)
    target = expected["line_rate_lookups"]
    served_rate = results / window_s
    report.figures.update({
        "window_ns": window_ns, "cycles": cycles, "reads": reads, "writes": writes,
        "idle": idle, "turnaround": turnaround, "held_reads": held_reads, "bursts": bursts,
        "requests": requests, "results": results,
        "offered": offered, "served_rate": served_rate, "offered_rate": offered / window_s,
        "stash_peak": stash_peak, "stash_peak_all": stash_all,
        "busy_share": (reads + writes) / cycles,
        "efficiency": (reads + writes) / (reads + writes + turnaround),
        "words_per_lookup": (reads + writes) / max(results, 1),
        "state_mhz": cycles / window_ns * 1e3,
    })
    report.info("window %.3f us, %d state cycles (%.3f MHz)" %
                (window_ns / 1e3, cycles, report.figures["state_mhz"]))
    report.info("bank: %d reads, %d writes, %d idle of which %d after a write; busy %.1f%%, "
                "efficiency %.1f%%, %.3f words per lookup" %
                (reads, writes, idle, turnaround, 100.0 * report.figures["busy_share"],
                 100.0 * report.figures["efficiency"], report.figures["words_per_lookup"]))
    report.info("write bursts: %d, %.2f writes each; %d idle cycles after a write held a "
                "wanted read, %.3f per write" %
                (bursts, writes / max(bursts, 1), held_reads, held_reads / max(writes, 1)))
    report.info("lookups: %d offered, %d requests taken, %d served, %.0f served per second, "
                "line rate %.0f" % (offered, requests, results, served_rate, target))
    if stash_peak is not None and stash_all is not None:
        report.info("stash: peak %d in the window, %d over the run" % (stash_peak, stash_all))
    if None not in (engine_sum, engine_max, engine_over):
        report.figures.update({"engine_mean": engine_sum / max(results, 1),
                               "engine_max": engine_max, "engine_over_45": engine_over})
        report.info("state engine latency: mean %.1f, worst %d state cycles, %d lookups over 45" %
                    (report.figures["engine_mean"], engine_max, engine_over))
    if results < offered - BOUNDARY_FRAMES:
        report.fail("lookup_rate", "%d lookups served in the window, %d offered" %
                    (results, offered))
    if offered < 0.999 * target * window_s:
        report.fail("lookup_rate", "%d lookups offered, below line rate %.0f per second" %
                    (offered, target))


def check(folder):
    report = Report()
    expected = json.load(open(os.path.join(folder, "rate_expected.json")))

    check_simulation(folder, report)

    probe = read_probe_log(folder, report)
    words = probe.get("PRELOAD")
    if words is None or int(words[1]) != expected["preload"]["words"]:
        report.fail("preload", "preload wrote %s words, expected %d" %
                    (words[1] if words else "no", expected["preload"]["words"]))

    spi = lines_of(folder, "spi.log", report, "setup")
    version = [parts for parts in spi if parts[:2] == ["R", "version"]]
    code = {"A": 0x0A, "B": 0x0B}[expected["variant"]]
    if not version or int(version[0][4], 16) & 0xFF != code:
        report.fail("setup", "VERSION read %s, variant %s expected" %
                    (version[0][4] if version else "missing", expected["variant"]))
    commit = [parts for parts in spi if parts[:2] == ["R", "commit"]]
    if not commit or int(commit[0][4], 16) & 3 != codes.COMMIT_ACK:
        report.fail("setup", "rule commit not acknowledged: %s" %
                    (commit[0][4] if commit else "no read"))
    for parts in spi:
        if parts[0] == "P" and parts[-1] != "ok":
            report.fail("setup", "poll %s ended with %s" % (parts[1], parts[-1]))

    by_bytes = read_stimulus(folder, report)
    sizes = {ident: len(data) for data, ident in by_bytes.items()}
    sent = read_sent(folder, report)
    received = read_received(folder, report, by_bytes)
    seen = check_outcomes(expected, sent, received, report)
    check_secret(expected, spi, seen, report)
    check_line_rate(expected, sent, sizes, probe, report)
    check_order(expected, received, report)
    check_counters(expected, spi, report)
    check_latency(expected, sent, seen, report)
    check_figures(expected, probe, sent, report)
    table = [parts for parts in spi if parts[:2] == ["R", "table_status"]]
    if table:
        value = int(table[0][4], 16)
        report.figures["table_status"] = value
        report.info("TABLE_STATUS %08x: live entries register %d, stash entries %d" %
                    (value, value & 0x3FFFF, (value >> 20) & 0x1F))
    else:
        report.fail("figures", "TABLE_STATUS not read")
    return report


def main():
    if len(sys.argv) != 2:
        print("usage: rate_check.py <run folder>")
        return 2
    folder = sys.argv[1]
    try:
        report = check(folder)
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print("FAIL: checker could not read the run: %s: %s" % (type(error).__name__, error))
        return 1
    for line in report.lines:
        print(line)
    failed = 0
    for name in CHECKS:
        errors = report.failures[name]
        for error in errors[:20]:
            print("ERROR %s: %s" % (name, error))
        if len(errors) > 20:
            print("ERROR %s: %d more" % (name, len(errors) - 20))
        print("CHECK %-12s %s" % (name, "FAIL" if errors else "PASS"))
        failed += bool(errors)
    with open(os.path.join(folder, "rate_figures.json"), "w") as stream:
        json.dump({"figures": report.figures,
                   "failed": [name for name in CHECKS if report.failures[name]]},
                  stream, indent=1, sort_keys=True)
    print("PASS" if not failed else "FAIL")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
