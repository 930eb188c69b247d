# ============================================================================
# test_ci_schedule.py
# Schedule replay checks on small graphs and bad files
# ============================================================================

import contextlib
import io
import os
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import ci_schedule  # noqa: E402
import run_tests    # noqa: E402

OUT = os.environ.get("HCFW_SCHEDULE_TEST_DIR") or tempfile.mkdtemp()


def tests_of(needs):
    return [run_tests.Test(name, ["true"], 1, needs=need) for name, need in needs]


def write(name, text):
    path = os.path.join(OUT, name)
    with open(path, "w") as stream:
        stream.write(text)
    return path


def main_status(*arguments):
    saved = sys.argv
    sys.argv = ["ci_schedule.py"] + list(arguments)
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            status = ci_schedule.main()
    finally:
        sys.argv = saved
    return status, output.getvalue()


class Replay(unittest.TestCase):
    """The replay starts tests as the runner does, longest chain first."""

    def test_chain_and_free_jobs(self):
        tests = tests_of([("build", None), ("case", "build"), ("unit", None), ("lint", None)])
        seconds = {"build": 10.0, "case": 30.0, "unit": 25.0, "lint": 5.0}
        times = ci_schedule.replay(tests, 2, seconds, seconds)
        self.assertEqual(times["build"], (0.0, 10.0))
        self.assertEqual(times["unit"], (0.0, 25.0))
        self.assertEqual(times["case"], (10.0, 40.0))
        self.assertEqual(times["lint"], (25.0, 30.0))

    def test_start_order_from_the_order_history(self):
        tests = tests_of([("x", None), ("y", None), ("z", None)])
        seconds = {"x": 10.0, "y": 10.0, "z": 20.0}
        right = ci_schedule.replay(tests, 2, seconds, seconds)
        wrong = ci_schedule.replay(tests_of([("x", None), ("y", None), ("z", None)]), 2,
                                   {"x": 30.0, "y": 30.0, "z": 1.0}, seconds)
        self.assertEqual(max(end for _, end in right.values()), 20.0)
        self.assertEqual(max(end for _, end in wrong.values()), 30.0)

    def test_longest_chain(self):
        tests = tests_of([("build", None), ("snapshot", "build"), ("case", "snapshot"),
                          ("unit", None)])
        seconds = {"build": 5.0, "snapshot": 40.0, "case": 20.0, "unit": 60.0}
        self.assertEqual(ci_schedule.longest_chain(tests, seconds),
                         (65.0, ["build", "snapshot", "case"]))

    def test_circular_needs_fail(self):
        tests = tests_of([("a", "b"), ("b", "a")])
        with self.assertRaises(ci_schedule.DurationError):
            ci_schedule.replay(tests, 2, {"a": 1.0, "b": 1.0}, {"a": 1.0, "b": 1.0})


class Cpu(unittest.TestCase):
    """Case and snapshot tests can take their simulation CPU time from a build folder."""

    def build(self, name, case_line, snapshot_line):
        build = os.path.join(OUT, name)
        os.makedirs(os.path.join(build, "tb", "top_x-b"), exist_ok=True)
        os.makedirs(os.path.join(build, "tests"), exist_ok=True)
        write(os.path.join(name, "tb", "top_x-b", "sim.log"), "TB END 1.0 ns\n" + case_line)
        write(os.path.join(name, "tests", "tb.snapshot.plain.b.log"),
              "snapshot plain\n" + snapshot_line + "PASS\n")
        return build

    def test_cpu_lines(self):
        build = self.build("cpu-good", "- Verilator: cpu 319.021 s on 1 threads; allocated 80 MB\n",
                           "cpu 380.5 s\n")
        tests = tests_of([("case.top_x.b", None), ("tb.snapshot.plain.b", None),
                          ("unit.x", None)])
        self.assertEqual(ci_schedule.cpu_times(build, tests),
                         {"case.top_x.b": 319.021 + ci_schedule.CASE_EXTRA,
                          "tb.snapshot.plain.b": 380.5 + ci_schedule.SNAPSHOT_EXTRA})

    def test_unparsed_cpu_line_fails(self):
        build = self.build("cpu-bad", "- Verilator: cpu n/a\n", "cpu 380.5 s\n")
        with self.assertRaises(ci_schedule.DurationError):
            ci_schedule.cpu_times(build, tests_of([("case.top_x.b", None)]))


class Files(unittest.TestCase):
    """A durations file with a line that does not parse stops the replay."""

    def test_committed_file_replays(self):
        status, output = main_status("--jobs", "15")
        self.assertEqual(status, 0, output)
        self.assertIn("predicted wall", output)

    def test_bad_lines_fail(self):
        bad = {"fields": "test\tseconds\ncase.top_x\t12.0\textra\n",
               "time": "test\tseconds\ncase.top_x\ttwelve\n",
               "negative": "test\tseconds\ncase.top_x\t-1\n",
               "twice": "test\tseconds\ncase.top_x\t1\ncase.top_x\t2\n",
               "empty": "# nothing\n"}
        for name, text in bad.items():
            path = write("durations-%s.tsv" % name, text)
            with self.assertRaises(ci_schedule.DurationError, msg=name):
                ci_schedule.read_durations(path)
            status, output = main_status("--durations", path)
            self.assertEqual(status, 1, name)
            self.assertIn("FAIL ci_schedule", output)

    def test_missing_file_fails(self):
        status, output = main_status("--durations", os.path.join(OUT, "no-such-file.tsv"))
        self.assertEqual(status, 1)
        self.assertIn("FAIL ci_schedule", output)


if __name__ == "__main__":
    unittest.main()
