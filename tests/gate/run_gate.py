#!/usr/bin/env python3
# ============================================================================
# run_gate.py
# Smoke case of each variant on its synthesized netlist
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "tb"))

import check_case    # noqa: E402


def step(command, log, environment=None):
    """Runs one flow step into its log; True when it exits with 0."""
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(environment or {}))).returncode
    lines = [line.rstrip() for line in open(log) if line.strip()]
    for line in lines[-3:]:
        print("  " + line)
    return status == 0


# ----------------------------------------------------------------------------
# Netlist and build
# ----------------------------------------------------------------------------


def synthesize(variant, logs):
    return step(["flow/synth.sh", variant], os.path.join(logs, "synth-%s.log" % variant.lower()))


def build(variant, logs, jobs):
    name = variant.lower()
    print("netlist and build of variant %s" % variant)
    return step(["tests/gate/netlist.sh", variant], os.path.join(logs, "netlist-%s.log" % name)) \
        and step(["tests/gate/build.sh", variant], os.path.join(logs, "build-%s.log" % name),
                 {"GATE_BUILD_JOBS": str(jobs)})


# ----------------------------------------------------------------------------
# Case run and negative check
# ----------------------------------------------------------------------------


def run_case(variant, case, folder, log):
    binary = os.path.join(ROOT, "build", "gate", "obj-" + variant.lower(), "Vhcfw_tb")
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "tb", "run_case.py"),
                                 case, "--variant", variant, "--binary", binary,
                                 "--folder", folder],
                                cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    return status, time.time() - start


def wrong_expectation_fails(folder):
    """Flips one byte of the first expected frame in a copy of the run; the
    checker must then fail the copy."""
    copy = folder + "-wrong-frame"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(folder, copy)
    path = os.path.join(copy, "expected.json")
    expected = json.load(open(path))
    if not expected["frames"]:
        return False, "no expected frame to change"
    ident = sorted(expected["frames"], key=int)[0]
    frame = bytearray.fromhex(expected["frames"][ident]["hex"])
    frame[30] ^= 0x01
    expected["frames"][ident]["hex"] = frame.hex()
    json.dump(expected, open(path, "w"))
    report = check_case.check(copy)
    return bool(report.errors), "frame %s byte 30 changed: %s" % (
        ident, report.errors[0] if report.errors else "no error reported")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variants", nargs="+", choices=("A", "B"), default=["A", "B"])
    parser.add_argument("--case", default="top_gate_smoke")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of both builds together")
    parser.add_argument("--no-synth", action="store_true",
                        help="take the netlist JSON already in build/synth-*")
    arguments = parser.parse_args()

    logs = os.path.join(ROOT, "build", "gate", "logs")
    os.makedirs(logs, exist_ok=True)
    start = time.time()
    results = {}

    # Synthesis of both variants side by side, one core each
    if not arguments.no_synth:
        print("synthesis of %s" % " and ".join(arguments.variants))
        with concurrent.futures.ThreadPoolExecutor(len(arguments.variants)) as pool:
            done = dict(zip(arguments.variants,
                            pool.map(lambda variant: synthesize(variant, logs),
                                     arguments.variants)))
        for variant, passed in done.items():
            if not passed:
                results[variant] = "FAIL gate %s: synthesis" % variant

    # Builds side by side, sharing --jobs compile jobs between them
    building = [variant for variant in arguments.variants if variant not in results]
    jobs = max(1, arguments.jobs // max(1, len(building)))
    with concurrent.futures.ThreadPoolExecutor(max(1, len(building))) as pool:
        done = dict(zip(building, pool.map(lambda variant: build(variant, logs, jobs), building)))
    for variant, passed in done.items():
        if not passed:
            results[variant] = "FAIL gate %s: netlist or testbench build" % variant

    # Simulations side by side
    ready = [variant for variant in arguments.variants if variant not in results]
    folders = {variant: os.path.join(ROOT, "build", "gate", "%s-%s" % (arguments.case,
                                                                          variant.lower()))
               for variant in ready}
    print("simulation of %s at %s UTC" % (" and ".join(ready) or "none",
                                          time.strftime("%H:%M", time.gmtime())))
    with concurrent.futures.ThreadPoolExecutor(max(1, len(ready))) as pool:
        runs = {variant: pool.submit(run_case, variant, arguments.case, folders[variant],
                                     os.path.join(logs, "case-%s.log" % variant.lower()))
                for variant in ready}
    for variant in ready:
        status, seconds = runs[variant].result()
        log = os.path.join(logs, "case-%s.log" % variant.lower())
        lines = [line.rstrip() for line in open(log) if line.strip()]
        for line in lines[-12:]:
            print("  %s: %s" % (variant, line))
        if status != 0 or not lines or lines[-1] != "PASS":
            results[variant] = "FAIL gate %s: case %s in %.0f s" % (variant, arguments.case, seconds)
            continue
        caught, reason = wrong_expectation_fails(folders[variant])
        print("  %s: negative check with a wrong expected frame %s: %s" %
              (variant, "caught" if caught else "NOT caught", reason[:140]))
        if not caught:
            results[variant] = "FAIL gate %s: checker passed a wrong expected frame" % variant
        else:
            results[variant] = "PASS gate %s: case %s in %.0f s" % (variant, arguments.case,
                                                                    seconds)

    for variant in arguments.variants:
        print(results[variant])
    print("gate: %.0f s in all" % (time.time() - start))
    return 0 if all(results[variant].startswith("PASS") for variant in arguments.variants) else 1


if __name__ == "__main__":
    sys.exit(main())
