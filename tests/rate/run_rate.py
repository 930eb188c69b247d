#!/usr/bin/env python3
# ============================================================================
# run_rate.py
# Builds, generates, simulates and checks one rate run
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def run_name(variant, secret, sizes):
    """Run folder name: variant, then -mixed and -zero where they apply."""
    return variant.lower() + ("-mixed" if sizes == "mixed" else "") + \
        ("-zero" if secret == "zero" else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--secret", choices=("keyed", "zero"), default="keyed")
    parser.add_argument("--sizes", choices=("64", "mixed"), default="64")
    parser.add_argument("--folder", default=None)
    parser.add_argument("--measure-ms", type=float, default=10.0)
    parser.add_argument("--warmup-ms", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--zero-preload", action="store_true",
                        help="preload hashed under the zero secret, which the secret check "
                             "must fail")
    arguments = parser.parse_args()

    name = arguments.variant.lower()
    folder = os.path.abspath(arguments.folder or os.path.join(
        ROOT, "build", "rate", run_name(arguments.variant, arguments.secret, arguments.sizes)))
    binary_folder = os.path.join(ROOT, "build", "rate", "obj-" + name)
    binary = os.path.join(binary_folder, "Vhcfw_tb")

    # Testbench with the rate probe bound in
    if not arguments.no_build:
        environment = dict(os.environ,
                           TB_VARIANT=arguments.variant,
                           TB_BUILD_JOBS=str(arguments.jobs),
                           OMP_NUM_THREADS=str(arguments.jobs),
                           TB_EXTRA_SOURCES=os.path.join(HERE, "rate_probe.sv"))
        result = subprocess.run([os.path.join(ROOT, "tests", "tb", "build.sh"), binary_folder],
                                env=environment)
        if result.returncode != 0:
            print("FAIL: rate testbench build")
            return 1
    if not os.access(binary, os.X_OK):
        print("FAIL: no testbench binary %s" % binary)
        return 1
    if arguments.build_only:
        return 0
    os.makedirs(folder, exist_ok=True)

    # Stimulus, preload and expected outcomes
    result = subprocess.run([sys.executable, os.path.join(HERE, "rate_case.py"),
                             "--variant", arguments.variant, "--folder", folder,
                             "--measure-ms", str(arguments.measure_ms),
                             "--warmup-ms", str(arguments.warmup_ms),
                             "--secret", arguments.secret, "--sizes", arguments.sizes] +
                            (["--zero-preload"] if arguments.zero_preload else []))
    if result.returncode != 0:
        print("FAIL: rate case generation")
        return 1
    expected = json.load(open(os.path.join(folder, "rate_expected.json")))

    # The window ends at its mark only if the counter reads at its start are done by then
    if expected["measure_reads_ns"] >= expected["measure_ns"]:
        print("FAIL: window of %.0f us is shorter than the counter reads at its start, %.0f us" %
              (expected["measure_ns"] / 1000.0, expected["measure_reads_ns"] / 1000.0))
        return 1

    # Simulation
    command = [binary, "+case=" + folder, "+limit_us=%.1f" % expected["limit_us"],
               "+drain_us=%.1f" % expected["drain_us"], "+ref_ppm=%.3f" % expected["ref_ppm"],
               "+preload=" + os.path.join(folder, "preload.hex")]
    started = time.time()
    with open(os.path.join(folder, "sim.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    print("simulation of %s: exit status %d, %.0f s" %
          (os.path.basename(folder), result.returncode, time.time() - started))

    # Comparison and figures
    result = subprocess.run([sys.executable, os.path.join(HERE, "rate_check.py"), folder])
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
