#!/usr/bin/env python3
# ============================================================================
# run_case.py
# Generates, simulates and checks one top-level case
# ============================================================================

import argparse
import importlib.util
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import casekit       # noqa: E402
import check_case    # noqa: E402
import snapshot      # noqa: E402


def case_module(name, directory=None):
    path = os.path.join(directory or os.path.join(ROOT, "tests", "cases"), name + ".py")
    spec = importlib.util.spec_from_file_location("case_" + name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def load_case(name, directory=None, variant=None):
    module = case_module(name, directory)
    variants = casekit.case_variants(module)
    variant = variant or variants[0]
    if variant not in variants:
        raise casekit.CaseError("case %s runs for variants %s, not %s" %
                                (name, "".join(variants), variant))
    case = casekit.Case(name, variant)
    module.build(case)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--variant", choices=("A", "B"), default=None,
                        help="variant to run, the first that the case declares by default")
    parser.add_argument("--binary", default=None)
    parser.add_argument("--folder", default=None)
    parser.add_argument("--cases", default=None, help="folder of case files")
    parser.add_argument("--generate-only", action="store_true")
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("--coverage", action="store_true",
                        help="write the coverage data of a coverage build to coverage.dat "
                             "in the case folder")
    parser.add_argument("--snapshot", default=None,
                        help="run from the running bring-up snapshot of this name "
                             "(tests/tb/snapshot.py) instead of simulating the bring-up")
    arguments = parser.parse_args()
    if arguments.snapshot and arguments.coverage:
        print("FAIL: --snapshot and --coverage exclude each other")
        return 1

    if arguments.variant is None:
        try:
            arguments.variant = casekit.case_variants(case_module(arguments.case,
                                                                  arguments.cases))[0]
        except Exception as error:                  # a case that cannot be read fails
            print("FAIL: case file: %s: %s" % (type(error).__name__, error))
            return 1
    suffix = "-b" if arguments.variant == "B" else ""
    folder = os.path.abspath(arguments.folder or
                             os.path.join(ROOT, "build", "tb", arguments.case + suffix))
    binary = os.path.abspath(arguments.binary or
                             os.path.join(ROOT, "build", "tb", "obj" + suffix, "Vhcfw_tb"))

    # Stimulus and expected outcomes
    if not arguments.check_only:
        try:
            case = load_case(arguments.case, arguments.cases, arguments.variant)
            scenarios = case.generate(folder)
        except Exception as error:                  # a case that cannot be built fails
            print("FAIL: case generation: %s: %s" % (type(error).__name__, error))
            return 1
        print("generated %d frames, %d model scenarios, script ends at %.1f us" %
              (len(case.sends), len(scenarios), case.now / 1000.0))
        if arguments.generate_only:
            return 0

        # Simulation
        if not os.access(binary, os.X_OK):
            print("FAIL: no testbench binary %s" % binary)
            return 1
        expected = check_case.json.load(open(os.path.join(folder, "expected.json")))
        command = [binary, "+case=" + folder,
                   "+limit_us=%.1f" % expected["limit_us"],
                   "+drain_us=%.1f" % expected["drain_us"],
                   "+ref_ppm=%.3f" % expected["ref_ppm"]] + expected.get("plusargs", [])
        coverage = os.path.join(folder, "coverage.dat")
        if arguments.coverage:
            if os.path.exists(coverage):
                os.remove(coverage)
            command.append("+verilator+coverage+file+" + coverage)
        if arguments.snapshot:
            try:
                for line in snapshot.run_from(arguments.snapshot, case, folder, binary,
                                              expected["limit_us"], expected["drain_us"]):
                    print(line)
            except (snapshot.SnapshotError, OSError) as error:
                print("FAIL: snapshot: %s" % error)
                return 1
        else:
            with open(os.path.join(folder, "sim.log"), "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        cwd=folder)
            if result.returncode != 0:
                print("simulation exit status %d" % result.returncode)
        if arguments.coverage and not os.path.exists(coverage):
            print("FAIL: no coverage data %s" % coverage)
            return 1

    # Comparison with the model
    report = check_case.check(folder)
    for line in report.lines:
        print(line)
    for error in report.errors:
        print("ERROR: " + error)
    print("PASS" if not report.errors else "FAIL")
    return 0 if not report.errors else 1


if __name__ == "__main__":
    sys.exit(main())
