#!/usr/bin/env python3
# ============================================================================
# test_rate_check.py
# Planted errors against every check of the rate checker
# ============================================================================

import json
import os
import shutil
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import rate_case       # noqa: E402
import rate_check      # noqa: E402
from refmodel import codes                                           # noqa: E402

SLOT_NS     = 84 * 8.0
LATENCY_NS  = 900.0
PREAMBLE    = bytes([0x55] * 7 + [0xD5])


# ----------------------------------------------------------------------------
# A run that meets every check
# ----------------------------------------------------------------------------


def write_clean_run(folder, variant="A", keyed=True, mixed=False):
    """Run files as a correct design would leave them, from the model's outcomes."""
    # The window holds a whole number of 64-byte slots, so its count of
    # lookups meets the line rate. The mixed sizes stretch the idle slots at
    # the pattern starts to about 200 us.
    warmup_ns = 250000.0 if mixed else 50000.0
    case, expected = rate_case.build(variant, folder, measure_ns=60 * SLOT_NS,
                                     warmup_ns=warmup_ns, keyed=keyed, mixed=mixed)
    traffic = 2.0e6
    frames = expected["frames"]
    stimulus = {}
    for send in case.sends:
        stimulus[str(send["ident"])] = send["frame"]

    # Back to back at the nominal clock, the preload hits before the traffic
    offset = rate_case.TRAFFIC_OFFSET_NS
    starts = [traffic + offset + (start - offset) * SLOT_NS / rate_case.OFFSET_STEP_NS
              for start in expected["slot_starts_ns"]]
    sent = {port: [] for port in range(8)}
    out = {port: [] for port in range(8)}
    for ident, info in sorted(frames.items(), key=lambda item: item[1]["slot"]):
        if info["kind"] == "hit":
            first = traffic + 1500.0 * info["slot"]
        else:
            first = starts[info["slot"]]
        last = first + (8 + len(stimulus[ident])) * 8.0
        # The peer logs its first byte at the rising edge, half a byte in
        sent[info["port"]].append("S %s %.3f %.3f" % (ident, first + 4.0, last))
        if info["egress"] is not None:
            start = last + LATENCY_NS - len(PREAMBLE) * 8.0
            data = PREAMBLE + stimulus[ident]
            out[info["egress"]].append("R %.3f %.3f %d 0 %s" % (
                start, start + 8.0 * (len(data) - 1), len(data), data.hex()))
    for port in range(8):
        with open(os.path.join(folder, "port%d.sent" % port), "w") as stream:
            stream.write("\n".join(sent[port]) + "\n")
        with open(os.path.join(folder, "port%d.out" % port), "w") as stream:
            stream.write("\n".join(out[port]) + ("\n" if out[port] else ""))

    window_start = traffic + expected["warmup_ns"]
    window_end = window_start + expected["measure_ns"]
    offered = sum(1 for ident, info in frames.items() if info["lookup"] and
                  info["kind"] != "hit" and window_start <= starts[info["slot"]] +
                  (8 + len(stimulus[ident])) * 8.0 < window_end)
    cycles = int(expected["measure_ns"] * 0.089991)
    with open(os.path.join(folder, "rate_probe.log"), "w") as stream:
        stream.write("PRELOAD 6000000.000 %d\n" % expected["preload"]["words"])
        stream.write("WINDOW_START %.3f live 0 stash 0\n" % window_start)
        stream.write("WINDOW_END %.3f live 0 stash 0\n" % window_end)
        stream.write("BANK cycles %d reads %d writes %d idle %d turnaround %d\n" %
                     (cycles, cycles // 2, cycles // 4, cycles - cycles // 2 - cycles // 4, 10))
        stream.write("TURNAROUND held_reads 4 bursts 10\n")
        stream.write("LOOKUPS requests %d results %d\n" % (offered, offered))
        stream.write("STASH peak 1 sum 10\n")
        stream.write("ENGINE latency_sum %d latency_max 40 over_45 0\n" % (30 * offered))
        stream.write("RUN_END 9000000.000 stash_peak_all 2 live 0\n")

    counters = expected["counters"]
    lines = ["P id 53601.000 0000 48434657      ok",
             "R version 58961.000 0001 %08x" % (0x00010100 | {"A": 0x0A, "B": 0x0B}[variant])]
    if keyed:
        lines += ["W 5900000.000 %04x %08x" % (codes.REG_HASH_SECRET0 + index, word)
                  for index, word in enumerate(expected["secret_words"])]
        lines += ["R secret_readback 5920000.000 %04x %s" % (
                      codes.REG_HASH_SECRET0,
                      " ".join("%08x" % word for word in expected["secret_words"])),
                  "W 5925000.000 %04x 00000001" % codes.REG_SCRUB,
                  "R scrub_started 5930000.000 0002 00ff0007",
                  "P rescrubbed_scrub 11800000.000 0002 00ff0003 ok"]
    lines += ["P commit_done 12000000.000 0014 00010002 ok",
              "R commit 12000100.000 0014 00010002"]
    for port in range(8):
        values = [counters.get("%d:%s" % (port, name), 0) for name in codes.PORT_COUNTERS]
        lines.append("R end_port%d 9000000.000 %04x %s" % (
            port, codes.REG_PORT_COUNTER + 16 * port, " ".join("%08x" % v for v in values)))
    values = [counters.get("global:%s" % name, 0) for name in codes.GLOBAL_COUNTERS]
    values[codes.GLOBAL_COUNTERS.index("scrubs")] = expected["scrubs"]
    lines.append("R end_global 9000000.000 0180 %s" % " ".join("%08x" % v for v in values))
    lines.append("R table_status 8990000.000 002b 00000000")
    with open(os.path.join(folder, "spi.log"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "sim.log"), "w") as stream:
        stream.write("TB END 9100000.000 ns, SRAM words written 0, 0\n")
    return expected


# ----------------------------------------------------------------------------
# Planted errors
# ----------------------------------------------------------------------------


def edit(folder, name, change):
    path = os.path.join(folder, name)
    lines = open(path).read().splitlines()
    lines = change(lines)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def plant_simulation(folder, expected):
    edit(folder, "sim.log", lambda lines: ["%Error: zbt_sram.v:200: sram0: contention on DQ"])


def plant_preload(folder, expected):
    edit(folder, "rate_probe.log",
         lambda lines: [line.replace("PRELOAD 6000000.000 %d" % expected["preload"]["words"],
                                     "PRELOAD 6000000.000 %d" % (expected["preload"]["words"]
                                                                 - 2)) for line in lines])


def plant_setup(folder, expected):
    edit(folder, "spi.log", lambda lines: [line.replace("R commit 12000100.000 0014 00010002",
                                                        "R commit 12000100.000 0014 00000013")
                                           for line in lines])


def plant_secret(folder, expected):
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("R secret_readback "):
                parts = line.split()
                parts[-1] = "00000000"
                lines[index] = " ".join(parts)
        return lines
    edit(folder, "spi.log", change)


def plant_secret_hit(folder, expected):
    """The hit in S missing from the probe egress, as under a preload of another secret."""
    ident = [hit["ident"] for hit in expected["hits"] if hit["secondary"]][0]
    data = bytes.fromhex(expected_frame_hex(folder, ident))
    edit(folder, "port%d.out" % expected["probe_egress"],
         lambda lines: [line for line in lines if not line.endswith((PREAMBLE + data).hex())])


def expected_frame_hex(folder, ident):
    for port in range(8):
        lines = open(os.path.join(folder, "port%d.stim" % port)).read().splitlines()
        for index, line in enumerate(lines):
            parts = line.split()
            if parts and parts[0] == "F" and parts[1] == ident:
                return lines[index + 1]
    raise KeyError(ident)


def plant_line_rate(folder, expected):
    """Port 3 (C0, no lookups) pauses 20 us in the middle of the window."""
    middle = 2.0e6 + expected["warmup_ns"] + expected["measure_ns"] / 2

    def change(lines):
        for index, line in enumerate(lines):
            parts = line.split()
            if float(parts[2]) > middle:
                lines[index] = "S %s %.3f %.3f" % (parts[1], float(parts[2]) + 20000.0,
                                                   float(parts[3]) + 20000.0)
        return lines
    edit(folder, "port3.sent", change)


def plant_sizes(folder, expected):
    """A mix that leaves out the 64-byte frames the run sent."""
    path = os.path.join(folder, "rate_expected.json")
    data = json.load(open(path))
    data["sizes"]["mix"] = [[576, 1]]
    with open(path, "w") as stream:
        json.dump(data, stream)


def plant_outcomes(folder, expected):
    edit(folder, "port2.out", lambda lines: lines[1:])


def plant_order(folder, expected):
    def swap(lines):
        lines[3], lines[4] = lines[4], lines[3]
        return lines
    edit(folder, "port2.out", swap)


def plant_counters(folder, expected):
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("R end_port0 "):
                parts = line.split()
                parts[4 + codes.PORT_COUNTERS.index("drop_late")] = "00000001"
                lines[index] = " ".join(parts)
        return lines
    edit(folder, "spi.log", change)


def plant_latency(folder, expected):
    def change(lines):
        first_probe = len(expected["hits"])
        parts = lines[first_probe].split()
        parts[1] = "%.3f" % (float(parts[1]) + 1200.0)
        parts[2] = "%.3f" % (float(parts[2]) + 1200.0)
        lines[first_probe] = " ".join(parts)
        return lines
    edit(folder, "port%d.out" % expected["probe_egress"], change)


def plant_lookup_rate(folder, expected):
    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("LOOKUPS"):
                parts = line.split()
                parts[4] = str(int(parts[4]) - 100)
                lines[index] = " ".join(parts)
        return lines
    edit(folder, "rate_probe.log", change)


def plant_figures(folder, expected):
    edit(folder, "rate_probe.log", lambda lines: [line for line in lines
                                                  if not line.startswith("STASH")])


# Plant, its function and the checks it must fail
PLANTS = (
    ("simulation",  plant_simulation,  ["simulation"]),
    ("preload",     plant_preload,     ["preload"]),
    ("setup",       plant_setup,       ["setup"]),
    ("secret",      plant_secret,      ["secret"]),
    ("secret_hit",  plant_secret_hit,  ["outcomes", "secret"]),
    ("line_rate",   plant_line_rate,   ["line_rate"]),
    ("sizes",       plant_sizes,       ["line_rate"]),
    ("outcomes",    plant_outcomes,    ["outcomes"]),
    ("order",       plant_order,       ["order"]),
    ("counters",    plant_counters,    ["counters"]),
    ("latency",     plant_latency,     ["latency"]),
    ("lookup_rate", plant_lookup_rate, ["lookup_rate"]),
    ("figures",     plant_figures,     ["figures"]),
)

# Clean runs: the keyed 64-byte run of variant A, and a zero-secret mixed-size run of B
CLEAN_RUNS = (("A", True, False), ("B", False, True))


def failed_checks(folder):
    report = rate_check.check(folder)
    return sorted(name for name in rate_check.CHECKS if report.failures[name]), report


def main():
    work = tempfile.mkdtemp(prefix="rate_check_")
    status = 0
    try:
        for variant, keyed, mixed in CLEAN_RUNS:
            name = "clean %s, %s secret, %s" % (variant, "keyed" if keyed else "zero",
                                                "mixed sizes" if mixed else "64 bytes")
            clean = os.path.join(work, "clean-%s" % variant)
            os.makedirs(clean)
            expected = write_clean_run(clean, variant, keyed, mixed)
            failed, report = failed_checks(clean)
            print("%s: %s" % (name, "every check passes" if not failed else "fails " +
                              ", ".join(failed)))
            if failed:
                for check in failed:
                    for error in report.failures[check][:5]:
                        print("  %s: %s" % (check, error))
                status = 1

        clean = os.path.join(work, "clean-A")
        expected = json.load(open(os.path.join(clean, "rate_expected.json")))
        planted = set()
        for name, plant, wanted in PLANTS:
            copy = os.path.join(work, name)
            shutil.copytree(clean, copy)
            plant(copy, expected)
            failed, report = failed_checks(copy)
            caught = failed == wanted
            planted.update(wanted)
            print("planted %-12s -> fails %-30s %s" % (name, ", ".join(failed) or "nothing",
                                                       "PASS" if caught else "FAIL"))
            if not caught:
                status = 1
        if planted != set(rate_check.CHECKS):
            print("no plant for %s" % ", ".join(sorted(set(rate_check.CHECKS) - planted)))
            status = 1
    finally:
        shutil.rmtree(work, ignore_errors=True)
    print("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
