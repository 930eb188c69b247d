#!/usr/bin/env python3
# ============================================================================
# check_case.py
# Compares a testbench run with the reference model
# ============================================================================

import json
import os
import sys
import zlib

PREAMBLE = bytes([0x55] * 7 + [0xD5])
BYTE_NS  = 8.0

class Report:
    def __init__(self):
        self.errors = []
        self.lines  = []

    def fail(self, text):
        self.errors.append(text)

    def info(self, text):
        self.lines.append(text)


# ----------------------------------------------------------------------------
# Run files
# ----------------------------------------------------------------------------


def read_sent(folder, report):
    sent = {}
    for port in range(8):
        path = os.path.join(folder, "port%d.sent" % port)
        if not os.path.exists(path):
            report.fail("port %d: no sent log" % port)
            continue
        for line in open(path):
            parts = line.split()
            if len(parts) != 4 or parts[0] != "S":
                report.fail("port %d: unparsed sent line %r" % (port, line.strip()))
                continue
            sent[int(parts[1])] = (float(parts[2]), float(parts[3]))
    return sent


def read_received(folder, report):
    received = {port: [] for port in range(8)}
    for port in range(8):
        path = os.path.join(folder, "port%d.out" % port)
        if not os.path.exists(path):
            report.fail("port %d: no receive log" % port)
            continue
        for number, line in enumerate(open(path), 1):
            parts = line.split()
            if len(parts) not in (5, 6) or parts[0] != "R":
                report.fail("port %d line %d: unparsed %r" % (port, number, line.strip()[:60]))
                continue
            first, last, length, error = float(parts[1]), float(parts[2]), int(parts[3]), int(parts[4])
            data = bytes.fromhex(parts[5]) if len(parts) == 6 else b""
            if len(data) != length:
                report.fail("port %d line %d: %d bytes logged, %d counted" %
                            (port, number, len(data), length))
            received[port].append({"first": first, "last": last, "data": data, "error": error})
    return received


def read_log(path, report):
    if not os.path.exists(path):
        report.fail("no %s" % os.path.basename(path))
        return []
    return [line.split() for line in open(path) if line.strip()]


# ----------------------------------------------------------------------------
# Frame checks
# ----------------------------------------------------------------------------


def read_marks(folder, report):
    marks = {}
    for parts in read_log(os.path.join(folder, "marks.log"), report):
        if len(parts) == 3 and parts[0] == "M":
            marks[parts[1]] = float(parts[2])
    return marks


def truncation_allowed(entry, expected, marks):
    for window in expected.get("truncations", []):
        if window["mark"] in marks:
            start = marks[window["mark"]] + window["before"]
            end = marks[window["mark"]] + window["after"]
            if entry["first"] <= end and start <= entry["last"]:
                return True
    return False


def unwrap(port, index, entry, report, allowed=False):
    """Frame bytes without preamble, or None when the frame on the wire is bad."""
    data = entry["data"]
    where = "port %d frame %d at %.1f ns" % (port, index, entry["first"])
    if allowed and (data[:8] != PREAMBLE or zlib.crc32(data[8:]) != 0x2144DF1C):
        report.info("%s: cut by the transmit reset, %d bytes" % (where, len(data)))
        return None
    if entry["error"]:
        report.fail("%s: TX_ER asserted" % where)
        return None
    if data[:8] != PREAMBLE:
        report.fail("%s: preamble %s" % (where, data[:8].hex()))
        return None
    frame = data[8:]
    if len(frame) < 64 or len(frame) > 2000:
        report.fail("%s: length %d" % (where, len(frame)))
        return None
    if zlib.crc32(frame) != 0x2144DF1C:
        report.fail("%s: bad FCS (truncated or corrupted frame)" % where)
        return None
    return frame


def match_scenario(expected, scenario, observed, order):
    """Errors of one scenario against the observed placement of every frame."""
    errors = []
    outcomes = scenario["frames"]
    frames = expected["frames"]

    for ident, info in frames.items():
        allowed = outcomes.get(ident)
        if allowed is None:
            errors.append("frame %s has no model outcome" % ident)
            continue
        places = observed.get(ident, [])
        if len(places) > 1:
            errors.append("frame %s (port %d) left %d times, on ports %s" %
                          (ident, info["port"], len(places), [p for p, _ in places]))
        seen_port = places[0][0] if places else None
        egresses = [outcome["egress"] for outcome in allowed]
        if seen_port not in egresses:
            errors.append("frame %s from port %d %s, model allows %s (%s)" % (
                ident, info["port"],
                "left on port %d" % seen_port if seen_port is not None else "was not forwarded",
                egresses, "; ".join(sorted(set(o["note"] for o in allowed if o["note"])))))

    for (egress, source), sequence in order.items():
        times = [frames[ident]["t_start"] for ident in sequence]
        if times != sorted(times):
            errors.append("port %d: frames of port %d out of order: %s" %
                          (egress, source, sequence))

    for port in range(8):
        last_epoch = 0
        for ident in sorted((i for i, f in frames.items() if f["port"] == port),
                            key=lambda i: frames[i]["t_start"]):
            seen_port = observed[ident][0][0] if observed.get(ident) else None
            epochs = [o["epoch"] for o in outcomes.get(ident, []) if o["egress"] == seen_port]
            later = [epoch for epoch in epochs if epoch >= last_epoch]
            if epochs and not later:
                errors.append("frame %s of port %d saw rules older than an earlier frame" %
                              (ident, port))
            elif later:
                last_epoch = min(later)
    return errors


def counter_ranges(expected, scenario, observed, frame_list, names):
    """Least and greatest value of every counter over the outcomes that fit.

    A frame that fits no outcome is already reported, so it adds the range of
    all its outcomes and no second error.
    """
    low, high = {}, {}
    for ident in map(str, frame_list):
        seen_port = observed[ident][0][0] if observed.get(ident) else None
        outcomes = scenario["frames"].get(ident, [])
        fits = [o for o in outcomes if o["egress"] == seen_port] or outcomes
        keys = set()
        for outcome in fits:
            keys.update(outcome["counters"])
            keys.update(outcome.get("counters_max", {}))
        for key in keys:
            least = [outcome["counters"].get(key, 0) for outcome in fits]
            most = [outcome.get("counters_max", outcome["counters"]).get(key, 0)
                    for outcome in fits]
            low[key] = low.get(key, 0) + min(least)
            high[key] = high.get(key, 0) + max(most)
    for key, value in scenario["host_counters"].items():
        low[key] = low.get(key, 0) + value
        high[key] = high.get(key, 0) + value
    return low, high


# ----------------------------------------------------------------------------
# Register reads
# ----------------------------------------------------------------------------


def bucket_keys(words):
    """Keys of the valid ways of a bucket, each as path << 118 | key, sorted.

    The state word of a way holds the valid bit (70), the path (69) and key
    bits 46 to 0, its key word key bits 117 to 47 in bits 70 to 0.
    """
    keys = []
    for way in range(2):
        state, key_word = words[2 * way], words[2 * way + 1]
        if state >> 70 & 1:
            key = (key_word & ((1 << 71) - 1)) << 47 | (state & ((1 << 47) - 1))
            keys.append((state >> 69 & 1) << 118 | key)
    return sorted(keys)


def without_empty_words(values, mask):
    """Words of a burst after the leading words of an empty drop log.

    Word 0 of a record holds its reason, never 0, so no record word is
    taken for a word of an empty log.
    """
    first = 0
    while first < len(values) and not values[first] & mask:
        first += 1
    return values[first:]


def record_words(words):
    """Words of the whole records at the start of a model burst of the drop log."""
    used = [index for index in range(0, len(words), 4) if words[index]]
    return 4 * (max(used) // 4 + 1) if used else 0


def check_read(report, tag, entry, values, reads):
    """Compares the words of one read with the values that its entry allows."""
    mask = entry["mask"]
    if entry.get("same_as"):
        before = reads.get(entry["same_as"])
        if before is None or [v & mask for v in values] != [v & mask for v in before]:
            report.fail("read %s: %s, differs from read %s: %s" % (
                tag, " ".join("%08x" % v for v in values), entry["same_as"],
                " ".join("%08x" % v for v in before or [])))
    if entry["expect"] is None:
        return
    if entry.get("any_of_keys"):
        if len(values) != 4:
            report.fail("read %s: %d words of bucket %d, 4 expected" %
                        (tag, len(values), entry["bucket"]))
            return
        keys = bucket_keys(values)
        if not any(keys == sorted(allowed) for allowed in entry["expect"]):
            report.fail("read %s: bucket %d holds keys [%s], model allows %s" % (
                tag, entry["bucket"], " ".join("%030x" % k for k in keys),
                " or ".join("[%s]" % " ".join("%030x" % k for k in sorted(allowed))
                            for allowed in entry["expect"]) or "nothing"))
    elif entry.get("empty_first"):
        # A word fetched from an empty log reads 0 and pops nothing, so
        # the record follows whole after any such words.
        rest = without_empty_words(values, mask)
        if not any(len(rest) >= record_words(words) and
                   [v & mask for v in rest] == [v & mask for v in words[:len(rest)]]
                   for words in entry["expect"]):
            report.fail("read %s: %s, model allows %s after words of an empty log" % (
                tag, " ".join("%08x" % v for v in values),
                " or ".join("[%s]" % " ".join("%08x" % v for v in words)
                            for words in entry["expect"]) or "nothing"))
    elif entry.get("any_of_words"):
        if not any([v & mask for v in values] == [v & mask for v in words]
                   for words in entry["expect"]):
            report.fail("read %s: %s, model allows %s" % (
                tag, " ".join("%08x" % v for v in values),
                " or ".join("[%s]" % " ".join("%08x" % v for v in words)
                            for words in entry["expect"]) or "nothing"))
    elif entry.get("any_of"):
        if not any((values[0] & mask) == (value & mask) for value in entry["expect"]):
            report.fail("read %s: %08x, model allows %s" %
                        (tag, values[0], ["%08x" % v for v in entry["expect"]]))
    elif [v & mask for v in values] != [v & mask for v in entry["expect"]]:
        report.fail("read %s: %s, expected %s" %
                    (tag, ["%08x" % v for v in values], ["%08x" % v for v in entry["expect"]]))


# ----------------------------------------------------------------------------
# Main check
# ----------------------------------------------------------------------------


def check(folder):
    report = Report()
    expected = json.load(open(os.path.join(folder, "expected.json")))
    frames = expected["frames"]
    by_bytes = {bytes.fromhex(info["hex"]): ident for ident, info in frames.items()}

    # Simulation end
    sim_log = os.path.join(folder, "sim.log")
    log_text = open(sim_log).read() if os.path.exists(sim_log) else ""
    if "TB END" not in log_text:
        report.fail("simulation did not reach its end (see sim.log)")
    if "TB VARIANT %s" % expected.get("variant", "A") not in log_text:
        report.fail("testbench binary is not of variant %s" % expected.get("variant", "A"))
    for line in log_text.splitlines():
        if "%Error" in line or "%Fatal" in line:
            report.fail("simulation: " + line.strip()[:160])

    # Frames sent
    sent = read_sent(folder, report)
    for ident, info in frames.items():
        if int(ident) not in sent:
            report.fail("frame %s of port %d was never sent" % (ident, info["port"]))
        else:
            info["t_start"], info["t_end_actual"] = sent[int(ident)][0], sent[int(ident)][1]

    # Frames received
    received = read_received(folder, report)
    marks = read_marks(folder, report)
    observed, order = {}, {}
    for port in range(8):
        for index, entry in enumerate(received[port]):
            frame = unwrap(port, index, entry, report, truncation_allowed(entry, expected, marks))
            if frame is None:
                continue
            ident = by_bytes.get(frame)
            if ident is None:
                report.fail("port %d: frame never sent: %s" % (port, frame[:48].hex()))
                continue
            first_byte = entry["first"] + len(PREAMBLE) * BYTE_NS
            observed.setdefault(ident, []).append((port, first_byte))
            order.setdefault((port, frames[ident]["port"]), []).append(ident)
    report.info("frames: %d sent, %d received" % (len(sent), sum(len(v) for v in observed.values())))

    # Case-level absences
    for rule in expected["absent"]:
        for ident, places in observed.items():
            source = frames[ident]["port"]
            if any(port == rule["port"] for port, _ in places) and \
                    (rule["source"] is None or rule["source"] == source) and \
                    (rule.get("idents") is None or ident in rule["idents"]):
                report.fail("frame %s from port %d left on port %d: %s" %
                            (ident, source, rule["port"], rule["note"]))

    # Scenarios
    results = [match_scenario(expected, scenario, observed, order)
               for scenario in expected["scenarios"]]
    best = min(range(len(results)), key=lambda index: len(results[index]))
    scenario = expected["scenarios"][best]
    report.info("model scenarios: %d, best %d with %d differences" %
                (len(results), best, len(results[best])))
    for error in results[best][:40]:
        report.fail(error)
    if len(results[best]) > 40:
        report.fail("%d more differences" % (len(results[best]) - 40))

    # Reset releases that the case assumed
    for name, assumed in expected.get("timing_marks", {}).items():
        if name not in marks:
            report.fail("mark %s missing from the run" % name)
        elif abs(marks[name] - assumed) > expected.get("release_slack_ns", 0.0):
            report.fail("mark %s at %.1f ns, the case assumed %.1f ns" %
                        (name, marks[name], assumed))

    # Recovery after a receive clock returns
    for recovery in expected.get("recoveries", []):
        mark = recovery["mark"]
        if mark not in marks:
            report.fail("recovery of port %d: mark %s missing" % (recovery["port"], mark))
            continue
        firsts = [(observed[ident][0][1], ident) for ident in recovery["idents"]
                  if observed.get(ident)]
        if not firsts:
            report.fail("recovery of port %d: no frame forwarded after %s" %
                        (recovery["port"], mark))
            continue
        first_out, ident = min(firsts)
        elapsed = first_out - marks[mark]
        report.info("recovery of port %d: first frame %s out %.1f us after %s" %
                    (recovery["port"], ident, elapsed / 1000.0, mark))
        if elapsed >= recovery["limit_ns"]:
            report.fail("recovery of port %d took %.1f us, limit %.1f us" %
                        (recovery["port"], elapsed / 1000.0, recovery["limit_ns"] / 1000.0))

    # PHY management frames seen by the responder
    if "mdio" in expected:
        seen = [[parts[0], int(parts[2], 16), int(parts[3], 16), int(parts[4], 16)]
                for parts in read_log(os.path.join(folder, "mdio.log"), report)
                if len(parts) == 5 and parts[0] in ("R", "W")]
        for parts in read_log(os.path.join(folder, "mdio.log"), report):
            if parts[0] not in ("R", "W") or len(parts) != 5:
                report.fail("mdio: unexpected line %s" % " ".join(parts))
        if seen != expected["mdio"]:
            report.fail("mdio frames %s, expected %s" % (seen, expected["mdio"]))

    # Latency. Frames that share a latency group leave on one egress port, so
    # only the first of them to leave found the port idle and is checked.
    worst = None
    groups = {}
    for ident, info in frames.items():
        if isinstance(info["latency"], str) and observed.get(ident):
            groups.setdefault(info["latency"], []).append(ident)
    first_out = {min(idents, key=lambda ident: observed[ident][0][1])
                 for idents in groups.values()}
    for ident, info in frames.items():
        if not info["latency"]:
            continue
        if isinstance(info["latency"], str) and observed.get(ident) and ident not in first_out:
            continue
        if not observed.get(ident):
            report.fail("latency frame %s was not forwarded" % ident)
            continue
        latency = observed[ident][0][1] - info.get("t_end_actual", info["t_end"])
        worst = latency if worst is None else max(worst, latency)
        if latency >= expected["latency_limit_ns"]:
            report.fail("frame %s: latency %.1f ns, limit %.0f ns" %
                        (ident, latency, expected["latency_limit_ns"]))
    if worst is not None:
        report.info("worst checked latency %.1f ns" % worst)

    # Register reads
    spi = read_log(os.path.join(folder, "spi.log"), report)
    reads = {parts[1]: [int(value, 16) for value in parts[4:]]
             for parts in spi if parts[0] == "R"}
    for parts in spi:
        if parts[0] == "P" and parts[-1] != "ok":
            report.fail("poll %s ended with %s" % (parts[1], parts[-1]))
    for tag, entry in expected["reads"].items():
        if tag not in reads:
            report.fail("read %s did not happen" % tag)
            continue
        check_read(report, tag, entry, reads[tag], reads)

    # Counters, cumulative since configuration: no domain reset clears them
    for tag, snapshot in expected["snapshots"].items():
        low, high = counter_ranges(expected, scenario, observed, snapshot["frames"], None)
        for key, (bottom, top) in snapshot.get("ranges", {}).items():
            low[key], high[key] = bottom, top

        def compare(label, key, value):
            bottom, top = low.get(key, 0), high.get(key, 0)
            if value is None or not bottom <= value <= top:
                report.fail("counter %s %s = %s, model %d..%d" % (tag, label, value, bottom, top))

        for port in range(8):
            values = reads.get("%s_port%d" % (tag, port))
            if values is None:
                continue
            for index, name in enumerate(expected["port_counters"]):
                if name in expected["checked_port_counters"]:
                    value = values[index] if index < len(values) else None
                    compare("port %d %s" % (port, name), "%d:%s" % (port, name), value)
        values = reads.get("%s_global" % tag)
        if values is not None:
            for index, name in enumerate(expected["global_counters"]):
                if name in expected["checked_global_counters"]:
                    compare(name, "global:%s" % name, values[index])

    return report


def main():
    if len(sys.argv) != 2:
        print("usage: check_case.py <case folder>")
        return 2
    try:
        report = check(sys.argv[1])
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print("FAIL: checker could not read the run: %s" % error)
        return 1
    for line in report.lines:
        print(line)
    for error in report.errors:
        print("ERROR: " + error)
    print("PASS" if not report.errors else "FAIL")
    return 0 if not report.errors else 1


if __name__ == "__main__":
    sys.exit(main())
