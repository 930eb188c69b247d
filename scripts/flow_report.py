#!/usr/bin/env python3
# ============================================================================
# flow_report.py
# Markdown excerpt of a nextpnr report and log
# ============================================================================

"""Prints utilization, Fmax per clock, hold check, worst paths and run time of
one nextpnr run as markdown. A missing or unparsable section is an error.
With --hold LOG only the hold check of a routed log is read, and any hold
violation, or a log that does not show the check ran, fails."""

import argparse
import json
import re
import sys

# Resources worth a line, in this order, when used
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYG", "EHXPLLL", "DCCA"]

MAX_FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz "
                           r"\((PASS|FAIL) at ([0-9.]+) MHz\)")


# nextpnr-ecp5 0.11.1 computes hold (min delay) slack in its post-route timing
# analysis and prints the hold section between its critical path reports and
# its Max frequency lines, only when it finds a violation (timing_log.cc,
# log_crit_paths; runs/hold-check.md). A clean run is thus shown by the
# critical path reports and the Max frequency lines after "Routing complete."
# with no hold section between them. That layout is checked per version.
HOLD_VERIFIED_VERSIONS = ("nextpnr-0.11.1",)
ROUTED = re.compile(r"^Info: Routing complete\.")
PATH_REPORT = re.compile(r"^Info: Critical path report for ")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock|path) (.*):$")
HOLD_SEGMENT = re.compile(r"^Info:\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+) Source (\S+)")


class ReportError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError("%s: %s" % (path, error))


def section(report, name, path):
    if name not in report:
        raise ReportError("%s has no '%s' section" % (path, name))
    return report[name]


def utilization_table(report, path):
    used = section(report, "utilization", path)
    lines = ["| Resource | Used | Available | Share |", "|---|---:|---:|---:|"]
    for name in RESOURCES + sorted(n for n in used if n not in RESOURCES):
        entry = used.get(name)
        if not entry or entry["used"] == 0:
            continue
        lines.append("| %s | %d | %d | %.1f%% |" % (name, entry["used"], entry["available"],
                                                 100.0 * entry["used"] / entry["available"]))
    return lines


def clock_name(net):
    match = re.match(r"\$glbnet\$(.*?)(\$TRELLIS_IO_IN)?$", net)
    return match.group(1) if match else net


def fmax_table(report, path, log_lines):
    fmax = section(report, "fmax", path)
    if not fmax:
        raise ReportError("%s: 'fmax' section is empty" % path)
    verdicts = {}
    for line in log_lines:
        match = MAX_FREQUENCY.search(line)
        if match:
            verdicts[match.group(1)] = match.group(3)
    lines = ["| Clock | Constraint (MHz) | Achieved (MHz) | Slack (ns) | Result |",
             "|---|---:|---:|---:|---|"]
    failures = 0
    for net in sorted(fmax, key=clock_name):
        achieved   = fmax[net]["achieved"]
        constraint = fmax[net]["constraint"]
        slack      = 1000.0 / constraint - 1000.0 / achieved
        result     = verdicts.get(net, "PASS" if achieved >= constraint else "FAIL")
        failures  += result != "PASS"
        lines.append("| %s | %.2f | %.2f | %.3f | %s |"
                     % (clock_name(net), constraint, achieved, slack, result))
    return lines, failures


def hold_check(log_lines, path, version=None):
    """Violation count, worst slack (ns) and its path name, of the last
    post-route timing analysis of a log; an error when the log does not show
    that analysis, or when the version's log layout was not verified."""
    if version is not None and not any("(Version %s)" % v in version for v in HOLD_VERIFIED_VERSIONS):
        raise ReportError("hold check: log layout verified on %s only, not on '%s'"
                          % (", ".join(HOLD_VERIFIED_VERSIONS), version.strip()))
    routed = [i for i, line in enumerate(log_lines) if ROUTED.match(line)]
    if not routed:
        raise ReportError("%s: no 'Routing complete.' line, so no post-route hold check" % path)
    after = log_lines[routed[-1] + 1:]
    reports = [i for i, line in enumerate(after) if PATH_REPORT.match(line)]
    verdicts = [i for i, line in enumerate(after) if MAX_FREQUENCY.search(line)]
    if not reports or not verdicts or verdicts[-1] < reports[-1]:
        raise ReportError("%s: no critical path reports followed by Max frequency lines after "
                          "'Routing complete.', so the hold check is not shown to have run" % path)
    section = after[reports[0]:verdicts[0]]
    counts = [int(m.group(1)) for m in map(HOLD_COUNT.match, section) if m]
    paths = [m.group(1) for m in map(HOLD_PATH.match, section) if m]
    if len(counts) > 1 or (paths and not counts) or (counts and counts[0] > 0 and not paths):
        raise ReportError("%s: unreadable hold section (%d count lines, %d paths)"
                          % (path, len(counts), len(paths)))
    if not counts:
        return 0, None, None
    worst = None
    start = next(i for i, line in enumerate(section) if HOLD_PATH.match(line))
    for line in section[start:]:
        match = HOLD_SEGMENT.match(line)
        if match:
            worst = float(match.group(2))
            break
    return counts[0], worst, paths[0]


def hold_line(count, worst, name):
    if count == 0:
        return "Hold check (nextpnr, after routing): 0 violations, PASS."
    return "Hold check (nextpnr, after routing): %d violations, worst %s ns on %s, FAIL." \
        % (count, "%.2f" % worst if worst is not None else "?", name)


def path_table(report, path, count):
    paths = section(report, "critical_paths", path)
    lines = ["| From | To | Delay (ns) | Logic levels | Startpoint | Endpoint |",
             "|---|---|---:|---:|---|---|"]
    ranked = sorted(paths, key=lambda p: -sum(step["delay"] for step in p["path"]))
    for entry in ranked[:count]:
        steps = entry["path"]
        if not steps:
            continue
        delay  = sum(step["delay"] for step in steps)
        levels = sum(1 for step in steps if step["type"] == "logic")
        lines.append("| %s | %s | %.3f | %d | `%s` | `%s` |"
                     % (clock_name(entry["from"].split(" ", 1)[-1]),
                        clock_name(entry["to"].split(" ", 1)[-1]), delay, levels,
                        steps[0]["from"]["cell"], steps[-1]["to"]["cell"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="nextpnr --report JSON of a routed run")
    parser.add_argument("--utilization", metavar="REPORT", help="print utilization only")
    parser.add_argument("--log", help="nextpnr log")
    parser.add_argument("--hold", metavar="LOG", help="check the hold result of a routed log only")
    parser.add_argument("--nextpnr-version", help="output of nextpnr-ecp5 --version, checked "
                        "against the versions whose hold log layout was verified")
    parser.add_argument("--elapsed", type=int, help="run time in seconds")
    parser.add_argument("--title", default="nextpnr run")
    parser.add_argument("--paths", type=int, default=5)
    arguments = parser.parse_args()

    try:
        if arguments.hold:
            try:
                with open(arguments.hold) as handle:
                    log_lines = handle.read().splitlines()
            except OSError as error:
                raise ReportError(str(error))
            count, worst, name = hold_check(log_lines, arguments.hold, arguments.nextpnr_version)
            print(hold_line(count, worst, name))
            return 1 if count else 0

        if arguments.utilization:
            print("\n".join(utilization_table(load(arguments.utilization),
                                              arguments.utilization)))
            return 0

        if not (arguments.report and arguments.log and arguments.elapsed is not None):
            raise ReportError("--report, --log and --elapsed are needed")
        report = load(arguments.report)
        try:
            with open(arguments.log) as handle:
                log_lines = handle.read().splitlines()
        except OSError as error:
            raise ReportError(str(error))

        clocks, failures = fmax_table(report, arguments.report, log_lines)
        hold = hold_line(*hold_check(log_lines, arguments.log, arguments.nextpnr_version))
        warnings = sum(1 for line in log_lines if line.startswith("Warning:"))
        lines = ["## %s" % arguments.title, "",
                 "Place and route took %d min %d s. The log holds %d warnings."
                 % (arguments.elapsed // 60, arguments.elapsed % 60, warnings), "",
                 "Utilization:", ""] + utilization_table(report, arguments.report) + \
                ["", "Clocks (%d failing):" % failures, ""] + clocks + ["", hold] + \
                ["", "Worst paths:", ""] + path_table(report, arguments.report, arguments.paths)
        print("\n".join(lines))
    except (ReportError, KeyError, TypeError, ZeroDivisionError) as error:
        print("flow_report: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
