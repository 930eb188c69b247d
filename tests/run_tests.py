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
import os
import signal
import subprocess
import sys
import time

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = os.path.join(ROOT, "tests")
BUILD = os.path.join(ROOT, "build")

# Units of the module boundary list. Each one that has RTL needs a unit test
# whose folder names its source file. The top level is tested by the cases.
RTL_UNITS = ("rx_port", "ingress_buffer", "egress_port", "rule_engines", "state_engine",
             "sram_ctrl", "host_interface")

# Test name suffix of each variant's testbench build and cases
VARIANT_SUFFIX = {"A": "", "B": ".b"}

UNIT_TIME_LIMIT  = 1200
BUILD_TIME_LIMIT = 1800
CASE_TIME_LIMIT  = 3600


class Test:
    def __init__(self, name, command, limit, cwd=ROOT, needs=None, log=None, env=None):
        self.name    = name
        self.command = command
        self.limit   = limit
        self.cwd     = cwd
        self.needs   = needs
        self.log     = log or os.path.join(BUILD, "tests", name + ".log")
        self.env     = env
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
            tests.append(Test("unit." + name, ["bash", script], UNIT_TIME_LIMIT,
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
    """Lint of both variants, and synthesis and packing of each for the device."""
    tests = [Test("flow.lint", ["bash", "-c", "flow/lint.sh && echo PASS"], UNIT_TIME_LIMIT)]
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


def case_tests(cases_folder, binaries):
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
            tests.append(Test("case." + name + suffix, command, CASE_TIME_LIMIT,
                              needs="tb.build" + suffix))
    return tests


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
    parser.add_argument("--only", default="*", help="glob over test names")
    parser.add_argument("--jobs", type=int, default=max(1, (os.cpu_count() or 2) // 2))
    parser.add_argument("--cases", default=os.path.join(TESTS, "cases"))
    parser.add_argument("--known", default=os.path.join(TESTS, "known_failures.txt"))
    arguments = parser.parse_args()

    binaries = {"A": os.path.join(BUILD, "tb", "obj", "Vhcfw_tb"),
                "B": os.path.join(BUILD, "tb", "obj-b", "Vhcfw_tb")}
    skipped = []
    tests = []
    if arguments.suite in ("ci", "unit"):
        tests += unit_tests(skipped) + model_tests()
    if arguments.suite == "ci":
        tests += flow_tests()
    if arguments.suite in ("ci", "sim"):
        for variant, suffix in VARIANT_SUFFIX.items():
            tests.append(Test("tb.build" + suffix, ["bash", os.path.join(TESTS, "tb", "build.sh"),
                                                    os.path.dirname(binaries[variant])],
                              BUILD_TIME_LIMIT, env={"TB_VARIANT": variant}))
        tests += case_tests(arguments.cases, binaries)
    selected = [test for test in tests if fnmatch.fnmatch(test.name, arguments.only)]
    needed = {test.needs for test in selected if test.needs}
    tests = [test for test in tests if test in selected or test.name in needed]

    # Tests with a verdict already (missing run.sh) are not run
    pending = [test for test in tests if test.passed is None]
    first = [test for test in pending if test.needs is None]
    second = [test for test in pending if test.needs is not None]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(run, first))
        verdicts = {test.name: test.passed for test in tests}
        runnable = []
        for test in second:
            if verdicts.get(test.needs) is False:
                test.passed, test.reason = False, "cannot run: %s failed" % test.needs
            else:
                runnable.append(test)
        list(pool.map(run, runnable))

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
