#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# Line coverage of the RTL by the top-level cases
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = os.path.join(ROOT, "tests")
sys.path.insert(0, TESTS)

import run_tests     # noqa: E402

RTL      = os.path.join(ROOT, "rtl")
SUFFIX   = {"A": "", "B": "-b"}
VARIANTS = ("A", "B")

DATA_HEADER = "# SystemC::Coverage-3"
DATA_POINT  = re.compile(r"^C '((?:\x01[^\x01\x02]+\x02[^\x01]*)+)' (\d+)$")
INFO_LINE   = re.compile(r"^(TN|SF|DA|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):(.*)$")

# Blocks of uncovered lines listed in the report
BLOCKS_LISTED = 25


class CoverageError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case runs
# ----------------------------------------------------------------------------


def case_runs(cases_folder):
    """(test name, case, variant) of every top-level case run."""
    runs = []
    for name in sorted(os.listdir(cases_folder)):
        if not fnmatch.fnmatch(name, "top_*.py"):
            continue
        case = name[:-3]
        for variant in run_tests.case_variants(os.path.join(cases_folder, name)):
            runs.append(("case." + case + run_tests.VARIANT_SUFFIX[variant], case, variant))
    return runs


def binary_folder(variant):
    return os.path.join(ROOT, "build", "tb", "obj-cov" + SUFFIX[variant])


def case_folder(out, case, variant):
    return os.path.join(out, "cases", case + SUFFIX[variant])


def run_cases(arguments, runs):
    out = arguments.out
    logs = os.path.join(out, "logs")
    tests = []

    # Coverage builds
    for variant in VARIANTS:
        if arguments.no_build:
            continue
        environment = {"TB_VARIANT": variant, "TB_COVERAGE": "1",
                       "TB_BUILD_JOBS": str(max(1, arguments.jobs // len(VARIANTS)))}
        tests.append(run_tests.Test(
            "tb.build" + run_tests.VARIANT_SUFFIX[variant],
            ["bash", os.path.join(TESTS, "tb", "build.sh"), binary_folder(variant)],
            run_tests.BUILD_TIME_LIMIT, env=environment,
            log=os.path.join(logs, "tb.build" + run_tests.VARIANT_SUFFIX[variant] + ".log")))

    # Cases
    skipped = []
    for name, case, variant in runs:
        if not any(fnmatch.fnmatch(name, glob) for glob in arguments.only.split(",")):
            continue
        if arguments.resume and run_verdict(out, name, case, variant) is None:
            skipped.append(name)
            continue
        command = [sys.executable, os.path.join(TESTS, "tb", "run_case.py"), case,
                   "--cases", arguments.cases, "--variant", variant,
                   "--binary", os.path.join(binary_folder(variant), "Vhcfw_tb"),
                   "--folder", case_folder(out, case, variant), "--coverage"]
        needs = None if arguments.no_build else "tb.build" + run_tests.VARIANT_SUFFIX[variant]
        tests.append(run_tests.Test(name, command, arguments.case_time_limit, needs=needs,
                                    log=os.path.join(logs, name + ".log")))
    if skipped:
        print("passed before, not run again: %s" % ", ".join(skipped))

    # Expected times, variant B runs taking the time of variant A where unknown
    history_path = os.path.join(out, "durations.json")
    history = run_tests.read_history(history_path, run_tests.DURATIONS)
    for name, _, variant in runs:
        if variant == "B" and name not in history and name[:-2] in history:
            history[name] = history[name[:-2]]
    order = dict(history)
    if arguments.shortest_first or arguments.breadth_first:
        order = {name: -seconds for name, seconds in
                 run_tests.expected_seconds(tests, history).items()}
    if arguments.breadth_first:
        first = {}
        for name, case, _ in runs:
            first.setdefault(case, name)
        for name, case, _ in runs:
            if name in order and first[case] != name:
                order[name] -= 1.0e6

    started = time.time()
    run_tests.schedule(tests, max(1, arguments.jobs), order)
    run_tests.write_history(history_path, tests, history)

    summary = {test.name: {"passed": bool(test.passed), "reason": test.reason,
                           "seconds": round(test.seconds, 1)} for test in tests}
    with open(os.path.join(out, "runs-%s.json" % time.strftime("%H%M%S", time.gmtime(started))),
              "w") as handle:
        json.dump({"commit": commit(), "started": time.strftime(
                       "%Y-%m-%d %H:%M:%S UTC", time.gmtime(started)),
                   "wall_seconds": round(time.time() - started, 1),
                   "jobs": arguments.jobs, "tests": summary}, handle, indent=1, sort_keys=True)
    for test in tests:
        print("%s  %-40s %7.1f s  %s" % ("PASS" if test.passed else "FAIL", test.name,
                                         test.seconds, test.reason))
    print("case runs: %.1f min wall, %.2f h summed" % (
        (time.time() - started) / 60.0, sum(test.seconds for test in tests) / 3600.0))


def run_verdict(out, name, case, variant):
    """None for a passed case run with its data, else the reason it counts as failed.
    run_case.py ends its output with PASS only when it exits with status 0, and
    the runner empties the log when the run starts, so the log holds the
    verdict of the last run even when its runner was stopped."""
    log = os.path.join(out, "logs", name + ".log")
    if not os.path.exists(log):
        return "was not run"
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    if not lines or not lines[-1].startswith("PASS"):
        return "did not pass: %s" % run_tests.first_error(lines)
    if not os.path.exists(os.path.join(case_folder(out, case, variant), "coverage.dat")):
        return "passed without a data file"
    return None


def commit():
    try:
        return subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def check_results(out, runs):
    """Every case run must have passed, by its log."""
    errors = []
    for name, case, variant in runs:
        reason = run_verdict(out, name, case, variant)
        if reason:
            errors.append("%s %s" % (name, reason))
    return errors


# ----------------------------------------------------------------------------
# Coverage data
# ----------------------------------------------------------------------------


def check_data(path):
    """Number of points of one data file. Any other line is an error."""
    try:
        lines = open(path, errors="replace").read().split("\n")
    except OSError as error:
        raise CoverageError("%s: %s" % (path, error))
    if not lines or lines[0] != DATA_HEADER:
        raise CoverageError("%s: no %s header" % (path, DATA_HEADER))
    points = 0
    for number, line in enumerate(lines[1:], 2):
        if line == "" and number == len(lines):
            continue
        if not DATA_POINT.match(line):
            raise CoverageError("%s line %d is not a coverage point: %r" % (path, number, line[:80]))
        points += 1
    if points == 0:
        raise CoverageError("%s holds no coverage points" % path)
    return points


def point_fields(line):
    match = DATA_POINT.match(line)
    fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
    return fields, int(match.group(2))


def merge(inputs, data, info):
    command = ["verilator_coverage", "--write", data, "--write-info", info] + inputs
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(data) or not os.path.exists(info):
        raise CoverageError("verilator_coverage merge into %s failed: %s" %
                            (data, (result.stdout + result.stderr).strip()[-400:]))
    check_data(data)


def read_info(path):
    """Count of every instrumented line, by source file."""
    files = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line == "end_of_record":
            current = None
            continue
        match = INFO_LINE.match(line)
        if not match:
            raise CoverageError("%s line %d is not understood: %r" % (path, number, line[:80]))
        key, value = match.groups()
        if key == "SF":
            current = files.setdefault(os.path.realpath(value), {})
        elif key == "DA":
            if current is None:
                raise CoverageError("%s line %d: DA outside a file record" % (path, number))
            fields = value.split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CoverageError("%s line %d: bad DA record %r" % (path, number, value))
            line_number, count = int(fields[0]), int(fields[1])
            current[line_number] = max(current.get(line_number, 0), count)
    return files


def rtl_files(files):
    rtl = os.path.realpath(RTL) + os.sep
    return {path: lines for path, lines in files.items() if path.startswith(rtl)}


def share(covered, total):
    return 100.0 * covered / total if total else 0.0


def totals(files):
    total = sum(len(lines) for lines in files.values())
    covered = sum(1 for lines in files.values() for count in lines.values() if count)
    return covered, total


def uncovered_blocks(files):
    """Runs of uncovered lines with no covered line between them."""
    blocks = []
    for path, lines in files.items():
        start = end = None
        size = 0
        for number in sorted(lines):
            if lines[number] == 0:
                if start is None:
                    start, size = number, 0
                end = number
                size += 1
            elif start is not None:
                blocks.append((size, path, start, end))
                start = None
        if start is not None:
            blocks.append((size, path, start, end))
    return sorted(blocks, key=lambda block: (-block[0], block[1], block[2]))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def relative(path):
    return os.path.relpath(path, os.path.realpath(ROOT))


def source_line(path, number):
    try:
        return open(path).read().split("\n")[number - 1].strip()
    except (OSError, IndexError):
        return ""


def report(arguments, runs, out):
    lines = []
    variant_files = {}

    # Data files of the passed runs
    errors = []
    left_out = 0
    inputs = {variant: [] for variant in VARIANTS}
    points = 0
    for name, case, variant in runs:
        if run_verdict(out, name, case, variant):
            left_out += 1
            continue
        path = os.path.join(case_folder(out, case, variant), "coverage.dat")
        points += check_data(path)
        inputs[variant].append(path)
    lines.append("data files: %d of %d case runs, coverage points read: %d" %
                 (sum(len(paths) for paths in inputs.values()), len(runs), points))
    if left_out:
        lines.append("partial: the figures below leave out %d case runs that did not pass "
                     "with their data" % left_out)

    # Merge by variant, then both
    for variant in VARIANTS:
        variant_files[variant] = {}
        if not inputs[variant]:
            errors.append("no data of variant %s" % variant)
            continue
        merge(inputs[variant], os.path.join(out, "merged-%s.dat" % variant.lower()),
              os.path.join(out, "merged-%s.info" % variant.lower()))
        variant_files[variant] = rtl_files(read_info(
            os.path.join(out, "merged-%s.info" % variant.lower())))
    if not any(inputs.values()):
        raise CoverageError("no case run passed with its data in %s" % out)
    merge([os.path.join(out, "merged-%s.dat" % variant.lower())
           for variant in VARIANTS if inputs[variant]],
          os.path.join(out, "merged.dat"), os.path.join(out, "merged.info"))
    files = rtl_files(read_info(os.path.join(out, "merged.info")))

    # Annotated sources of both variants
    annotated = os.path.join(out, "annotated")
    result = subprocess.run(["verilator_coverage", "--annotate", annotated, "--annotate-min", "1",
                             os.path.join(out, "merged.dat")], capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError("verilator_coverage --annotate failed: %s" %
                            (result.stdout + result.stderr).strip()[-400:])

    # Files of rtl/ without a line point
    sources = sorted(os.path.realpath(os.path.join(folder, name))
                     for folder, _, names in os.walk(RTL) for name in names
                     if name.endswith((".v", ".sv")))
    without = [relative(path) for path in sources if path not in files]

    # Per file
    lines.append("")
    lines.append("%-34s %7s %7s %8s %8s %8s" % ("file", "lines", "hit", "both", "A", "B"))
    rows = []
    for path in sorted(files):
        covered, total = totals({path: files[path]})
        columns = []
        for variant in VARIANTS:
            if path in variant_files[variant]:
                columns.append("%7.1f%%" % share(*totals({path: variant_files[variant][path]})))
            else:
                columns.append("%8s" % "-")
        rows.append((share(covered, total), relative(path), total))
        lines.append("%-34s %7d %7d %7.1f%% %s %s" % (relative(path), total, covered,
                                                    share(covered, total), *columns))
    for path in without:
        lines.append("%-34s %7s %7s %8s %8s %8s" % (path, "-", "-", "-", "-", "-"))

    # Totals
    lines.append("")
    for variant in VARIANTS:
        covered, total = totals(variant_files[variant])
        if total:
            lines.append("total variant %s %26d %7d %7.1f%%" % (variant, total, covered,
                                                               share(covered, total)))
        else:
            lines.append("total variant %s %26s %7s %8s" % (variant, "-", "-", "-"))
    covered, total = totals(files)
    merged_share = share(covered, total)
    lines.append("total both %31d %7d %7.1f%%" % (total, covered, merged_share))
    lines.append("files without a line point: %s" % (", ".join(without) or "none"))

    # Largest uncovered blocks
    lines.append("")
    lines.append("largest uncovered blocks, both variants:")
    for size, path, start, end in uncovered_blocks(files)[:BLOCKS_LISTED]:
        lines.append("  %3d  %-44s %s" % (size, "%s:%d-%d" % (relative(path), start, end),
                                          source_line(path, start)[:60]))

    # Verdict
    lines.append("")
    below = sorted(row for row in rows if row[0] < arguments.threshold)
    if merged_share < arguments.threshold:
        lines.append("files furthest below %.1f%%:" % arguments.threshold)
        for value, path, total in below[:10]:
            lines.append("  %-34s %7.1f%% of %d lines" % (path, value, total))
    return lines, merged_share, errors


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL by the top-level cases.")
    parser.add_argument("--jobs", type=int, default=5, help="case runs side by side")
    parser.add_argument("--threshold", type=float, default=90.0,
                        help="least share of RTL lines covered by both variants, percent")
    parser.add_argument("--cases", default=os.path.join(TESTS, "cases"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "cov"))
    parser.add_argument("--case-time-limit", type=int, default=3 * run_tests.CASE_TIME_LIMIT)
    parser.add_argument("--no-build", action="store_true",
                        help="use the coverage builds in build/tb as they are")
    parser.add_argument("--no-run", action="store_true",
                        help="report on the data and logs of the last runs")
    parser.add_argument("--only", default="*",
                        help="globs, comma separated, over the case runs to start; the report "
                             "still covers all")
    parser.add_argument("--resume", action="store_true",
                        help="run only the cases that have not passed with their data")
    parser.add_argument("--shortest-first", action="store_true",
                        help="start the shortest cases first, for a run that may be stopped")
    parser.add_argument("--breadth-first", action="store_true",
                        help="as --shortest-first, but every case runs for its first variant "
                             "before any runs for its second")
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    arguments.cases = os.path.abspath(arguments.cases)
    os.makedirs(arguments.out, exist_ok=True)

    try:
        runs = case_runs(arguments.cases)
    except (OSError, SyntaxError, ValueError) as error:
        print("FAIL: case list: %s" % error)
        return 1
    if not runs:
        print("FAIL: no top-level cases in %s" % arguments.cases)
        return 1
    if not arguments.no_run:
        run_cases(arguments, runs)

    errors = check_results(arguments.out, runs)
    try:
        lines, merged_share, data_errors = report(arguments, runs, arguments.out)
        errors += data_errors
    except CoverageError as error:
        for line in errors:
            print("ERROR: " + line)
        print("FAIL: %s" % error)
        return 1
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for error in errors:
        print("ERROR: " + error)
    if merged_share < arguments.threshold:
        print("ERROR: %.1f%% of the RTL lines covered, below %.1f%%" %
              (merged_share, arguments.threshold))
    if errors or merged_share < arguments.threshold:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
