#!/usr/bin/env python3
# ============================================================================
# ci_schedule.py
# Wall time of make check replayed on N cores
# ============================================================================

import argparse
import heapq
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import run_tests  # noqa: E402


class DurationError(Exception):
    pass


# ----------------------------------------------------------------------------
# Durations
# ----------------------------------------------------------------------------


def read_durations(path):
    """Seconds per test from a durations file. Every line that is not a
    comment, a blank or the header must be one name and one time."""
    seconds = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise DurationError("%s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#") or fields == ["test", "seconds"]:
            continue
        if len(fields) != 2:
            raise DurationError("%s line %d: %d fields, expected 2: %r" %
                                (path, number, len(fields), line))
        try:
            value = float(fields[1])
        except ValueError:
            raise DurationError("%s line %d: %r is not a time" % (path, number, fields[1]))
        if not value >= 0 or value == float("inf"):
            raise DurationError("%s line %d: time %r out of range" % (path, number, fields[1]))
        if fields[0] in seconds:
            raise DurationError("%s line %d: %s given twice" % (path, number, fields[0]))
        seconds[fields[0]] = value
    if not seconds:
        raise DurationError("%s: no test times" % path)
    return seconds


# Seconds added to a simulation's own CPU time for the rest of its test: the
# case generation and check, or the start of a snapshot run
CASE_EXTRA     = 10.0
SNAPSHOT_EXTRA = 5.0


def cpu_times(build, tests):
    """Simulation CPU seconds of the case and snapshot tests that a make check
    left in a build folder: Verilator's end report of each case folder and
    the cpu line of each snapshot test's log."""
    seconds = {}
    for test in tests:
        name = test.name
        if name.startswith("case."):
            case = name[len("case."):]
            folder = case[:-len(".b")] + "-b" if case.endswith(".b") else case
            path, prefix, extra = os.path.join(build, "tb", folder, "sim.log"), \
                "- Verilator: cpu ", CASE_EXTRA
        elif name.startswith("tb.snapshot."):
            path, prefix, extra = os.path.join(build, "tests", name + ".log"), "cpu ", \
                SNAPSHOT_EXTRA
        else:
            continue
        try:
            with open(path, errors="replace") as stream:
                lines = [line for line in stream if line.startswith(prefix)]
        except OSError:
            continue
        if lines:
            try:
                seconds[name] = float(lines[-1][len(prefix):].split()[0]) + extra
            except (ValueError, IndexError):
                raise DurationError("%s: unparsed cpu line %r" % (path, lines[-1].strip()))
    return seconds


# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------


def replay(tests, jobs, order_history, run_seconds):
    """Start and end of each test when the runner orders by order_history and
    each test takes run_seconds. Every test is taken to pass."""
    order = run_tests.priorities(tests, run_tests.expected_seconds(tests, order_history))
    names = {test.name for test in tests}
    pending = [test for test in tests if test.passed is None]
    verdicts = {test.name: test.passed for test in tests}
    running = []
    times = {}
    now = 0.0
    while pending or running:
        ready = run_tests.startable(pending, verdicts, names, order, jobs - len(running))
        if not running and not ready:
            raise DurationError("circular needs: %s" % ", ".join(t.name for t in pending))
        for test in ready:
            pending.remove(test)
            end = now + run_seconds[test.name]
            times[test.name] = (now, end)
            heapq.heappush(running, (end, test.name))
        now, name = heapq.heappop(running)
        verdicts[name] = True
        while running and running[0][0] == now:
            verdicts[heapq.heappop(running)[1]] = True
    return times


def longest_chain(tests, seconds):
    """Names and length of the longest chain of needs."""
    by_name = {test.name: test for test in tests}
    memo = {}

    def chain(name):
        if name not in memo:
            needs = [n for n in run_tests.requirements(by_name[name]) if n in by_name]
            best = max((chain(n) for n in needs), key=lambda item: item[0], default=(0.0, []))
            memo[name] = (best[0] + seconds[name], best[1] + [name])
        return memo[name]
    return max((chain(test.name) for test in tests), key=lambda item: item[0])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def minutes(seconds):
    return "%d min %02d s" % divmod(int(round(seconds)), 60)


def main():
    parser = argparse.ArgumentParser(description="Replays the runner's schedule of a suite.")
    parser.add_argument("--jobs", type=int, default=15, help="tests side by side")
    parser.add_argument("--suite", choices=("ci", "sim", "unit"), default="ci")
    parser.add_argument("--durations", default=run_tests.DURATIONS,
                        help="seconds each test takes")
    parser.add_argument("--order", help="seconds that set the start order, as a clean clone "
                                        "reads them (default: --durations)")
    parser.add_argument("--cpu-from", action="append", default=[], metavar="BUILD",
                        help="take each case and snapshot at its simulation CPU time from "
                             "this build folder of a make check; repeatable, later ones win")
    parser.add_argument("--cases", default=os.path.join(run_tests.TESTS, "cases"))
    parser.add_argument("--last", type=int, default=5, help="last tests to end, listed")
    arguments = parser.parse_args()

    try:
        seconds = read_durations(arguments.durations)
        order_history = read_durations(arguments.order) if arguments.order else dict(seconds)
    except DurationError as error:
        print("FAIL ci_schedule: %s" % error)
        return 1

    skipped = []
    tests = run_tests.collect(arguments.suite, arguments.cases, skipped)
    broken = [test for test in tests if test.passed is False]
    if broken:
        for test in broken:
            print("FAIL ci_schedule: %s cannot run: %s" % (test.name, test.reason))
        return 1
    expected = run_tests.expected_seconds(tests, seconds)
    missing = sorted(test.name for test in tests if test.name not in seconds)
    unknown = sorted(set(seconds) - set(expected))
    from_cpu = {}
    try:
        for build in arguments.cpu_from:
            from_cpu.update(cpu_times(build, tests))
    except DurationError as error:
        print("FAIL ci_schedule: %s" % error)
        return 1
    expected.update(from_cpu)

    try:
        times = replay(tests, max(1, arguments.jobs), order_history, expected)
    except DurationError as error:
        print("FAIL ci_schedule: %s" % error)
        return 1
    wall = max(end for _, end in times.values())
    total = sum(expected.values())
    length, chain = longest_chain(tests, expected)

    print("tests              %d" % len(tests))
    print("without a time     %d%s" % (len(missing), (": " + ", ".join(
        "%s (%d s)" % (name, expected[name]) for name in missing)) if missing else ""))
    print("not in the suite   %d%s" % (len(unknown), (": " + ", ".join(unknown)) if unknown else ""))
    if arguments.cpu_from:
        print("from CPU time      %d case and snapshot tests" % len(from_cpu))
    print("test time          %.1f min" % (total / 60))
    print("test time / %-6d %s" % (arguments.jobs, minutes(total / max(1, arguments.jobs))))
    print("longest chain      %s  %s" % (minutes(length), " > ".join(
        "%s %.0f s" % (name, expected[name]) for name in chain)))
    print("last to end        %s" % ", ".join(
        "%s %.0f s" % (name, times[name][1]) for name in
        sorted(times, key=lambda n: -times[n][1])[:arguments.last]))
    print("predicted wall     %s on %d jobs (%.0f s)" % (minutes(wall), arguments.jobs, wall))
    return 0


if __name__ == "__main__":
    sys.exit(main())
