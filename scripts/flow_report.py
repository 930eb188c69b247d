#!/usr/bin/env python3
# ============================================================================
# flow_report.py
# Markdown excerpt of a nextpnr report and log
# ============================================================================

"""Prints utilization, Fmax per clock, worst paths and run time of one
nextpnr run as markdown. A missing or unparsable section is an error."""

import argparse
import json
import re
import sys

# Resources worth a line, in this order, when used
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYG", "EHXPLLL", "DCCA"]

MAX_FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz "
                           r"\((PASS|FAIL) at ([0-9.]+) MHz\)")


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
    parser.add_argument("--elapsed", type=int, help="run time in seconds")
    parser.add_argument("--title", default="nextpnr run")
    parser.add_argument("--paths", type=int, default=5)
    arguments = parser.parse_args()

    try:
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
        warnings = sum(1 for line in log_lines if line.startswith("Warning:"))
        lines = ["## %s" % arguments.title, "",
                 "Place and route took %d min %d s. The log holds %d warnings."
                 % (arguments.elapsed // 60, arguments.elapsed % 60, warnings), "",
                 "Utilization:", ""] + utilization_table(report, arguments.report) + \
                ["", "Clocks (%d failing):" % failures, ""] + clocks + \
                ["", "Worst paths:", ""] + path_table(report, arguments.report, arguments.paths)
        print("\n".join(lines))
    except (ReportError, KeyError, TypeError, ZeroDivisionError) as error:
        print("flow_report: error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
