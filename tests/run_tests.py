#!/usr/bin/env python3
# ============================================================================
# run_tests.py
# Test runner: unit tests, model tests and top-level cases
# ============================================================================

import argparse
import ast
import concurrent.futures
import fnmatch
import glob
import json
import os
import signal
import subprocess
import sys
import time

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = os.path.join(ROOT, "tests")
BUILD = os.path.join(ROOT, "build")

DURATIONS = os.path.join(TESTS, "durations.tsv")
SNAPSHOTS = os.path.join(TESTS, "tb", "snapshots.tsv")

# Units of the module boundary list. Each one that has RTL needs a unit test
# whose folder names its source file. The top level is tested by the cases.
RTL_UNITS = ("rx_port", "ingress_buffer", "egress_port", "rule_engines", "state_engine",
             "sram_ctrl", "host_interface")

# Test name suffix of each variant's testbench build and cases
VARIANT_SUFFIX = {"A": "", "B": ".b"}

UNIT_TIME_LIMIT  = 1200
BUILD_TIME_LIMIT = 1800
CASE_TIME_LIMIT  = 3600
FAULT_TIME_LIMIT = 3600

# Unit tests that simulate as long as a top-level case take the case limit.
# With a test on every core each simulation runs at about half its speed
# alone: unit.state_engine took 1,018.3 s in a full make check against 505.8 s
# in tests/durations.tsv, and unit.state_engine_second passed the unit limit.
LONG_UNITS = ("state_engine", "state_engine_latency", "state_engine_second",
              "state_engine_words")

# A check on a faulty copy fails when it takes longer than this many times its
# time on the tree, plus the margin in seconds
CHECK_SCALE  = 3
CHECK_MARGIN = 120


class Test:
    def __init__(self, name, command, limit, cwd=ROOT, needs=None, log=None, env=None,
                 scaled=False):
        self.name    = name
        self.command = command
        self.limit   = limit
        self.cwd     = cwd
        self.needs   = needs
        self.log     = log or os.path.join(BUILD, "tests", name + ".log")
        self.env     = env
        self.scaled  = scaled
        self.passed  = None
        self.reason  = ""
        self.seconds = 0.0


# ----------------------------------------------------------------------------
# Execution
# ----------------------------------------------------------------------------


def run(test):
    """Runs one test. A test passes only with exit status 0 and PASS on its last line."""
    os.makedirs(os.path.dirname(test.log), exist_ok=True)
    start = time.time()
    environment = dict(os.environ, **(test.env or {}))
    try:
        with open(test.log, "w") as log:
            process = subprocess.Popen(test.command, cwd=test.cwd, stdout=log,
                                       stderr=subprocess.STDOUT, start_new_session=True,
                                       env=environment)
            try:
                status = process.wait(timeout=test.limit)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                test.passed, test.reason = False, "time limit of %d s reached" % test.limit
                return test
    except OSError as error:
        test.passed, test.reason = False, "cannot run: %s" % error
        return test
    finally:
        test.seconds = time.time() - start

    lines = [line.strip() for line in open(test.log, errors="replace") if line.strip()]
    if status != 0:
        test.passed = False
        test.reason = "exit status %d: %s" % (status, first_error(lines))
    elif not lines or not lines[-1].startswith("PASS"):
        test.passed = False
        test.reason = "last output line is not PASS"
    else:
        test.passed = True
    return test


def first_error(lines):
    for line in lines:
        if line.startswith(("FAIL", "ERROR", "%Error", "%Fatal")) or "Error" in line:
            return line[:160]
    return lines[-1][:160] if lines else "no output"


# ----------------------------------------------------------------------------
# Test list
# ----------------------------------------------------------------------------


def unit_tests(skipped):
    tests = []
    folders = sorted(glob.glob(os.path.join(TESTS, "unit", "*")))
    rtl = {os.path.splitext(os.path.basename(path))[0]
           for path in glob.glob(os.path.join(ROOT, "rtl", "*", "*.v"))}
    for folder in folders:
        if not os.path.isdir(folder):
            continue
        name = os.path.basename(folder)
        script = os.path.join(folder, "run.sh")
        if os.path.exists(script):
            # A unit script that honours BUILD_DIR then never shares its build
            # folder with a run started by hand
            limit = CASE_TIME_LIMIT if name in LONG_UNITS else UNIT_TIME_LIMIT
            tests.append(Test("unit." + name, ["bash", script], limit,
                              env={"BUILD_DIR": os.path.join(BUILD, "tests", "unit", name)}))
        elif name in rtl:
            tests.append(Test("unit." + name, ["false"], 1))
            tests[-1].passed, tests[-1].reason = False, "RTL unit without run.sh"
        else:
            skipped.append(("unit." + name, "no run.sh, and no RTL unit of that name"))
    for unit in RTL_UNITS:
        if unit in rtl and not any(mentions(folder, unit + ".v") for folder in folders):
            tests.append(Test("unit." + unit, ["false"], 1))
            tests[-1].passed, tests[-1].reason = False, "RTL unit without a unit test"
    return tests


def mentions(folder, text):
    for path in glob.glob(os.path.join(folder, "*")):
        if os.path.isfile(path):
            with open(path, errors="replace") as stream:
                if text in stream.read():
                    return True
    return False


def model_tests():
    python = sys.executable
    zbt = os.path.join(BUILD, "tb", "zbt")
    zbt_script = (
        "set -o pipefail; mkdir -p %(out)s && verilator --binary --timing -Wno-fatal "
        "-Wno-lint -Wno-style --x-assign 0 --x-initial 0 -Mdir %(out)s -o zbt_test "
        "--top-module zbt_sram_test %(root)s/tests/sim/zbt_sram.v "
        "%(root)s/tests/tb/zbt_sram_test.sv > %(out)s/build.log 2>&1 || "
        "{ echo 'FAIL: build'; exit 1; }; "
        "%(out)s/zbt_test +verilator+error+limit+1000 > %(out)s/run.log 2>&1; "
        "grep -E '^(ok|FAIL)' %(out)s/run.log; "
        "grep -q 'ZBT MODEL TEST PASSED' %(out)s/run.log && echo PASS || "
        "{ echo FAIL; exit 1; }") % {"out": zbt, "root": ROOT}
    return [
        Test("model.refmodel", ["bash", "-c", "%s -m unittest -v refmodel.test_refmodel 2>&1 && "
                                "echo PASS" % python], UNIT_TIME_LIMIT, cwd=TESTS),
        Test("model.zbt_sram", ["bash", "-c", zbt_script], UNIT_TIME_LIMIT),
    ]


def flow_tests():
    """Lint of both variants, the flow settings, and synthesis and packing of each
    variant for the device."""
    tests = [Test("flow.lint", ["bash", "-c", "flow/lint.sh && echo PASS"], UNIT_TIME_LIMIT),
             Test("flow.settings", ["bash", "-c", "make --no-print-directory settings-check && "
                                    "echo PASS"], UNIT_TIME_LIMIT)]
    for variant in ("a", "b"):
        tests.append(Test("flow.pack_" + variant,
                          ["bash", "-c", "make --no-print-directory pack-%s && echo PASS" % variant],
                          BUILD_TIME_LIMIT))
    return tests


def case_variants(path):
    """Variants named by the VARIANTS or VARIANT assignment of a case file."""
    declared = ("A",)
    for node in ast.parse(open(path).read()).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and \
                getattr(node.targets[0], "id", None) in ("VARIANTS", "VARIANT"):
            value = ast.literal_eval(node.value)
            declared = (value,) if isinstance(value, str) else tuple(value)
            if node.targets[0].id == "VARIANTS":
                break
    if not declared or any(variant not in VARIANT_SUFFIX for variant in declared):
        raise ValueError("declared variants %r" % (declared,))
    return declared


def read_snapshots(path):
    """Rows of tests/tb/snapshots.tsv: (snapshot, variant, case, role)."""
    rows = []
    with open(path) as stream:
        lines = stream.readlines()
    for line in lines:
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "snapshot":
            continue
        if len(fields) != 4 or fields[1] not in VARIANT_SUFFIX or \
                fields[3] not in ("uses", "compare"):
            raise ValueError("bad row: %s" % line.strip())
        rows.append(tuple(fields))
    return rows


def snapshot_tests(rows, binaries):
    """One snapshot per bring-up and variant, and one comparison of a fork run
    with a full run of the same case for each row of role compare. A snapshot
    test leaves its run serving forks until stop_snapshots."""
    tests = []
    script = os.path.join(TESTS, "tb", "snapshot.py")
    for name, variant in sorted({(row[0], row[1]) for row in rows}):
        suffix = VARIANT_SUFFIX[variant]
        tests.append(Test("tb.snapshot.%s%s" % (name, suffix),
                          [sys.executable, script, "serve", name, "--variant", variant,
                           "--binary", binaries[variant]],
                          BUILD_TIME_LIMIT, needs="tb.build" + suffix))
    for name, variant, case, role in rows:
        if role == "compare":
            suffix = VARIANT_SUFFIX[variant]
            tests.append(Test("tb.snapshot_same.%s%s" % (name, suffix),
                              [sys.executable, script, "same", name, case, "--variant", variant,
                               "--binary", binaries[variant]],
                              CASE_TIME_LIMIT,
                              needs=["tb.snapshot.%s%s" % (name, suffix),
                                     "case.%s%s" % (case, suffix)]))
    return tests


def stop_snapshots():
    subprocess.run([sys.executable, os.path.join(TESTS, "tb", "snapshot.py"), "stop"],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def case_tests(cases_folder, binaries, snapshots=()):
    """Every case for each variant it declares. A case listed as a user of a
    bring-up snapshot runs from it and needs its test."""
    uses = {(case, variant): name for name, variant, case, role in snapshots if role == "uses"}
    tests = []
    for path in sorted(glob.glob(os.path.join(cases_folder, "top_*.py"))):
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            variants = case_variants(path)
        except (OSError, SyntaxError, ValueError) as error:
            tests.append(Test("case." + name, ["false"], 1))
            tests[-1].passed, tests[-1].reason = False, "case file: %s" % error
            continue
        for variant in variants:
            suffix = VARIANT_SUFFIX[variant]
            command = [sys.executable, os.path.join(TESTS, "tb", "run_case.py"), name,
                       "--cases", cases_folder, "--variant", variant,
                       "--binary", binaries[variant]]
            needs = "tb.build" + suffix
            if (name, variant) in uses:
                command += ["--snapshot", uses[(name, variant)]]
                needs = "tb.snapshot.%s%s" % (uses[(name, variant)], suffix)
            tests.append(Test("case." + name + suffix, command, CASE_TIME_LIMIT, needs=needs))
    listed = {"case.%s%s" % (case, VARIANT_SUFFIX[variant]) for _, variant, case, _ in snapshots}
    unknown = sorted(listed - {test.name for test in tests})
    if unknown:
        tests.append(Test("tb.snapshots", ["false"], 1))
        tests[-1].passed = False
        tests[-1].reason = "snapshots.tsv names no case test %s" % ", ".join(unknown)
    return tests


def fault_tests():
    """One test per planted fault. Each needs its checks to pass on this tree
    first, so a fault counts as caught only by a check that passes without it."""
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import plant_faults
    tests = []
    try:
        rows = plant_faults.read_table()
    except plant_faults.FaultError as error:
        tests.append(Test("fault.table", ["false"], 1))
        tests[-1].passed, tests[-1].reason = False, "cannot read: %s" % error
        return tests
    if not rows:
        tests.append(Test("fault.table", ["false"], 1))
        tests[-1].passed, tests[-1].reason = False, "no planted faults in %s" % plant_faults.TABLE
    for row in rows:
        if row["status"] != "live":
            continue
        command = [sys.executable, os.path.join(ROOT, "scripts", "plant_faults.py"), "run",
                   row["id"]]
        tests.append(Test("fault." + row["id"], command, FAULT_TIME_LIMIT, needs=row["checks"],
                          scaled=True))
    return tests


def collect(suite, cases_folder, skipped):
    """Every test of a suite, in the runner's list order."""
    binaries = {"A": os.path.join(BUILD, "tb", "obj", "Vhcfw_tb"),
                "B": os.path.join(BUILD, "tb", "obj-b", "Vhcfw_tb")}
    tests = []
    if suite in ("ci", "unit"):
        tests += unit_tests(skipped) + model_tests()
    if suite == "ci":
        tests += flow_tests()
        tests += fault_tests()
    if suite in ("ci", "sim"):
        for variant, suffix in VARIANT_SUFFIX.items():
            tests.append(Test("tb.build" + suffix, ["bash", os.path.join(TESTS, "tb", "build.sh"),
                                                    os.path.dirname(binaries[variant])],
                              BUILD_TIME_LIMIT, env={"TB_VARIANT": variant}))
        try:
            snapshots = read_snapshots(SNAPSHOTS)
        except (OSError, ValueError) as error:
            snapshots = []
            tests.append(Test("tb.snapshots", ["false"], 1))
            tests[-1].passed, tests[-1].reason = False, "snapshots.tsv: %s" % error
        tests += snapshot_tests(snapshots, binaries)
        tests += case_tests(cases_folder, binaries, snapshots)
    return tests


# ----------------------------------------------------------------------------
# Scheduling
# ----------------------------------------------------------------------------

# Expected seconds by name prefix of a test that no earlier run has timed
DEFAULT_SECONDS = (("case.", 480), ("fault.", 300), ("flow.pack", 330), ("tb.build", 180),
                   ("tb.snapshot_same", 120), ("tb.snapshot", 400),
                   ("unit.", 90), ("model.", 60), ("flow.", 30))


def requirements(test):
    if test.needs is None:
        return []
    return [test.needs] if isinstance(test.needs, str) else list(test.needs)


def needed_by(selected, tests):
    """Names of the tests that the selected ones need, directly or not."""
    needed = set()
    waiting = [need for test in selected for need in requirements(test)]
    while waiting:
        name = waiting.pop()
        if name not in needed:
            needed.add(name)
            waiting += [need for test in tests if test.name == name for need in requirements(test)]
    return needed


def expected_seconds(tests, history):
    expected = {}
    for test in tests:
        expected[test.name] = history.get(test.name, next(
            (seconds for prefix, seconds in DEFAULT_SECONDS if test.name.startswith(prefix)), 60))
    return expected


def priorities(tests, expected):
    """Expected seconds of a test and of the longest chain that waits for it."""
    dependents = {}
    for test in tests:
        for need in requirements(test):
            dependents.setdefault(need, []).append(test.name)
    memo = {}

    # A test met again inside its own chain counts as zero there, so that
    # circular needs end as failed tests in schedule, not in a recursion error.
    def chain(name):
        if name not in memo:
            memo[name] = 0
            memo[name] = expected.get(name, 0) + max(
                (chain(d) for d in dependents.get(name, [])), default=0)
        return memo[name]
    return {test.name: chain(test.name) for test in tests}


def startable(pending, verdicts, names, order, free):
    """Tests to start now, longest chain first, at most free of them. A test
    whose needs failed or are no tests is failed here and leaves pending."""
    ready = []
    for test in list(pending):
        needs = requirements(test)
        missing = [n for n in needs if n not in names]
        failed = [n for n in needs if verdicts.get(n) is False]
        if missing or failed:
            test.passed = False
            test.reason = ("cannot run: %s is not a test" % ", ".join(missing) if missing
                           else "cannot run: %s failed" % ", ".join(failed))
            verdicts[test.name] = False
            pending.remove(test)
        elif all(verdicts.get(n) for n in needs):
            ready.append(test)
    ready.sort(key=lambda test: -order[test.name])
    return ready[:max(0, free)]


def schedule(tests, jobs, history):
    """Runs each test once its needs have passed, longest chain first."""
    order = priorities(tests, expected_seconds(tests, history))
    names = {test.name for test in tests}
    pending = [test for test in tests if test.passed is None]
    verdicts = {test.name: test.passed for test in tests}
    running = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        while pending or running:
            ready = startable(pending, verdicts, names, order, jobs - len(running))
            if not running and not ready:
                for test in pending:
                    test.passed, test.reason = False, "cannot run: circular needs"
                break
            for test in ready:
                pending.remove(test)
                if test.scaled:
                    scale_limit(test, tests)
                running[pool.submit(run, test)] = test
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                test = running.pop(future)
                verdicts[test.name] = test.passed


def scale_limit(test, tests):
    """Gives a fault test the time limit of its checks on the faulty copy: a
    check that runs far longer than it did on this tree has stalled, and its
    own limit would hold CI for an hour."""
    seconds = max(t.seconds for t in tests if t.name in requirements(test))
    limit = int(CHECK_SCALE * seconds + CHECK_MARGIN)
    test.env = dict(test.env or {}, HCFW_CHECK_TIME_LIMIT=str(limit))


def read_history(path, recorded):
    """Seconds of each test: the committed record, then this machine's runs."""
    history = {}
    if os.path.exists(recorded):
        for line in open(recorded):
            fields = line.split()
            if fields and not line.startswith("#") and fields[0] != "test":
                history[fields[0]] = float(fields[1])
    try:
        with open(path) as handle:
            history.update(json.load(handle))
    except (OSError, ValueError):
        pass
    return history


def write_history(path, tests, history):
    for test in tests:
        if test.passed and test.seconds > 0:
            history[test.name] = round(test.seconds, 1)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(history, handle, indent=1, sort_keys=True)


def record_durations(path, history_path):
    """Writes the last time of each test on this machine as the start order of
    a clean clone, which has no history of its own."""
    seconds = read_history(history_path, path)
    try:
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    lines = ["# " + "=" * 76,
             "# durations.tsv",
             "# Expected seconds of each test, for the runner's start order",
             "# " + "=" * 76,
             "#",
             "# Generated by tests/run_tests.py --record-durations from this file and",
             "# the last passing run of each test in build/tests/durations.json, at",
             "# commit %s on %s. runs/test-suite.md names the runs." % (
                 commit, time.strftime("%Y-%m-%d", time.gmtime())),
             "# The figures set the start order and the replay of scripts/ci_schedule.py,",
             "# never a time limit.",
             "",
             "test\tseconds"]
    lines += ["%s\t%.1f" % (name, value)
              for name, value in sorted(seconds.items(), key=lambda item: (-item[1], item[0]))]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d tests" % (os.path.relpath(path, ROOT), len(seconds)))


# ----------------------------------------------------------------------------
# Known failures
# ----------------------------------------------------------------------------


def read_known(path):
    known = {}
    if not os.path.exists(path):
        return known
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) != 2:
            print("known_failures.txt line %d has no reason: %s" % (number, text))
            continue
        known[parts[0]] = parts[1]
    return known


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Runs the tests of hcfw.")
    parser.add_argument("--suite", choices=("ci", "sim", "unit"), default="ci")
    parser.add_argument("--only", action="append",
                        help="glob over test names, repeatable (default: every test)")
    parser.add_argument("--jobs", type=int, default=len(os.sched_getaffinity(0)),
                        help="tests run side by side (default: the cores this process may use)")
    parser.add_argument("--cases", default=os.path.join(TESTS, "cases"))
    parser.add_argument("--known", default=os.path.join(TESTS, "known_failures.txt"))
    parser.add_argument("--time-limit", type=int, help="cap on every test's time limit, seconds")
    parser.add_argument("--record-durations", action="store_true",
                        help="write the last times of this machine to tests/durations.tsv "
                             "and run nothing")
    arguments = parser.parse_args()

    history_path = os.path.join(BUILD, "tests", "durations.json")
    if arguments.record_durations:
        record_durations(DURATIONS, history_path)
        return 0

    skipped = []
    tests = collect(arguments.suite, arguments.cases, skipped)
    globs = arguments.only or ["*"]
    selected = [test for test in tests if any(fnmatch.fnmatch(test.name, g) for g in globs)]

    # A glob that selects nothing is a mistyped name, never an empty pass
    unmatched = [g for g in globs if not any(fnmatch.fnmatch(test.name, g) for test in tests)]
    if unmatched:
        print("run_tests: no test of suite %s matches %s" % (arguments.suite, ", ".join(unmatched)),
              file=sys.stderr)
        print("0 passed, 1 failed")
        return 1
    needed = needed_by(selected, tests)
    tests = [test for test in tests if test in selected or test.name in needed]

    if arguments.time_limit:
        for test in tests:
            test.limit = min(test.limit, arguments.time_limit)

    # Run, longest chain first. Snapshot runs stop with this process at the
    # latest (snapshot.cpp), and here when every test has ended.
    os.environ["HCFW_SNAPSHOT_OWNER"] = str(os.getpid())
    history = read_history(history_path, DURATIONS)
    try:
        schedule(tests, max(1, arguments.jobs), history)
    finally:
        if any(test.name.startswith("tb.snapshot.") for test in tests):
            stop_snapshots()
    write_history(history_path, tests, history)

    # Report
    known = read_known(arguments.known)
    passed = failed = 0
    unlisted = []
    for name, reason in skipped:
        print("SKIP  %-40s %s" % (name, reason))
    for test in tests:
        if test.passed:
            passed += 1
            note = ""
            if test.name in known:
                note = "  (listed as a known failure, now passes)"
            print("PASS  %-40s %6.1f s%s" % (test.name, test.seconds, note))
        else:
            failed += 1
            if test.name in known:
                print("FAIL  %-40s %6.1f s  %s [known: %s]" % (test.name, test.seconds, test.reason,
                                                              known[test.name]))
            else:
                unlisted.append(test.name)
                print("FAIL  %-40s %6.1f s  %s" % (test.name, test.seconds, test.reason))
    if unlisted:
        print("failures not in known_failures.txt: %s" % ", ".join(unlisted))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
