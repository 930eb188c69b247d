# ============================================================================
# test_snapshot.py
# Bring-up snapshot: key, case checks, table and runner order, bad inputs
# ============================================================================
#
# Each check of snapshot.py that keeps a case from running on a wrong state
# is shown to pass on a good input and to fail on a bad one. No simulation
# runs here: the fork run itself is compared with a full run by the test
# tb.snapshot_same of make check.

import ast
import os
import shutil
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "tests", "tb"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import casekit        # noqa: E402
import run_case       # noqa: E402
import run_tests      # noqa: E402
import snapshot       # noqa: E402

OUT = os.environ.get("HCFW_SNAPSHOT_TEST_DIR", tempfile.gettempdir())


def segment_case(**options):
    case = casekit.Case("probe", "B")
    casekit.segment_bring_up(case, **options)
    return case


class Key(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(dir=OUT)
        self.binary = os.path.join(self.folder, "Vhcfw_tb")
        with open(self.binary, "wb") as stream:
            stream.write(b"binary one")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def test_key_of_case_equals_key_of_snapshot(self):
        base = snapshot.bring_up("segment", "B")
        case = segment_case(mark="ready")
        self.assertEqual(snapshot.key(case, len(base.script), self.binary),
                         snapshot.key(base, len(base.script), self.binary))

    def test_key_changes_with_binary(self):
        base = snapshot.bring_up("segment", "B")
        before = snapshot.key(base, len(base.script), self.binary)
        with open(self.binary, "ab") as stream:
            stream.write(b"\0")
        self.assertNotEqual(before, snapshot.key(base, len(base.script), self.binary))

    def test_key_changes_with_image(self):
        base = snapshot.bring_up("segment", "B")
        other = segment_case(rule_set=casekit.segment_rules(default_bits=0x7F))
        self.assertEqual(base.script, other.script[:len(base.script)])
        self.assertNotEqual(snapshot.key(base, len(base.script), self.binary),
                            snapshot.key(other, len(base.script), self.binary))

    def test_key_changes_with_options_and_peers(self):
        base = snapshot.bring_up("plain", "A")
        lines = len(base.script)
        reference = snapshot.key(base, lines, self.binary)
        base.plusargs.append("+fast_tick")
        self.assertNotEqual(reference, snapshot.key(base, lines, self.binary))
        base.plusargs.pop()
        base.ppm[3] = (0.0, 4.0)
        self.assertNotEqual(reference, snapshot.key(base, lines, self.binary))


class CaseCheck(unittest.TestCase):
    def test_case_of_the_snapshot_passes(self):
        self.assertEqual(snapshot.check_case(segment_case(), snapshot.bring_up("segment", "B")),
                         [])

    def test_other_image_refused(self):
        errors = snapshot.check_case(run_case.load_case("top_core_reset_rules", variant="B"),
                                     snapshot.bring_up("segment", "B"))
        self.assertTrue(errors and "image rules differs" in errors[0], errors)

    def test_other_script_refused(self):
        errors = snapshot.check_case(run_case.load_case("top_line_rate_64", variant="A"),
                                     snapshot.bring_up("plain", "A"))
        self.assertTrue(errors and errors[0].startswith("script line 3"), errors)

    def test_frame_from_bring_up_mark_refused(self):
        case = segment_case()
        case.send(0, casekit.udp("10.0.2.1", "10.100.2.1", 1000, 53, 1), "up", 9.0e6)
        errors = snapshot.check_case(case, snapshot.bring_up("segment", "B"))
        self.assertEqual(errors, ["frame 1 starts from mark up of the bring-up"])

    def test_clock_stop_from_bring_up_mark_refused(self):
        case = snapshot.bring_up("plain", "A")
        case.wait_scrub()
        case.stop_clock(2, "start", 7.0e6, 1.0e5, "back")
        errors = snapshot.check_case(case, snapshot.bring_up("plain", "A"))
        self.assertEqual(errors, ["clock stop of port 2 starts from mark start of the bring-up"])


class Serving(unittest.TestCase):
    """run_from refuses a missing, stale or dead snapshot before any fork."""

    def setUp(self):
        self.saved = snapshot.SNAP
        self.folder = tempfile.mkdtemp(dir=OUT)
        snapshot.SNAP = os.path.join(self.folder, "snap")
        self.binary = os.path.join(self.folder, "Vhcfw_tb")
        with open(self.binary, "wb") as stream:
            stream.write(b"binary")
        self.case = segment_case(mark="ready")
        self.where = snapshot.folder_of("segment", "B")
        os.makedirs(self.where)

    def tearDown(self):
        snapshot.SNAP = self.saved
        shutil.rmtree(self.folder)

    def run_from(self):
        return snapshot.run_from("segment", self.case, os.path.join(self.folder, "case"),
                                 self.binary, 9000.0, 40.0)

    def write_key(self, text):
        with open(os.path.join(self.where, "key"), "w") as stream:
            stream.write(text + "\n")

    def test_missing_snapshot_fails(self):
        with self.assertRaisesRegex(snapshot.SnapshotError, "no snapshot segment"):
            self.run_from()

    def test_stale_snapshot_fails(self):
        base = snapshot.bring_up("segment", "B")
        self.write_key(snapshot.key(base, len(base.script), self.binary))
        with open(self.binary, "ab") as stream:
            stream.write(b"rebuilt")
        with self.assertRaisesRegex(snapshot.SnapshotError, "is stale"):
            self.run_from()

    def test_snapshot_without_server_fails(self):
        base = snapshot.bring_up("segment", "B")
        self.write_key(snapshot.key(base, len(base.script), self.binary))
        with open(os.path.join(self.where, "ready"), "w") as stream:
            stream.write("pid 999999999\n")
        with self.assertRaisesRegex(snapshot.SnapshotError, "no running server"):
            self.run_from()


class Compare(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(dir=OUT)
        self.runs = [os.path.join(self.folder, name) for name in ("full", "fork")]
        for run in self.runs:
            os.makedirs(run)
            for name in snapshot.SAME_FILES:
                with open(os.path.join(run, name), "w") as stream:
                    stream.write("M up 1200000.000\n")
            with open(os.path.join(run, "sim.log"), "w") as stream:
                stream.write("TB VARIANT B\nTB END 8000000.000 ns, SRAM words written 1, 2\n")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def test_equal_runs_pass(self):
        self.assertEqual(snapshot.compare_runs(*self.runs), [])

    def test_changed_log_fails(self):
        with open(os.path.join(self.runs[1], "port3.out"), "a") as stream:
            stream.write("R 1.0 2.0 72 0 55\n")
        self.assertEqual(snapshot.compare_runs(*self.runs), ["port3.out differs"])

    def test_changed_end_fails(self):
        with open(os.path.join(self.runs[1], "sim.log"), "w") as stream:
            stream.write("TB END 8000000.000 ns, SRAM words written 1, 3\n")
        self.assertEqual(len(snapshot.compare_runs(*self.runs)), 1)


class Table(unittest.TestCase):
    def test_rows_name_declared_cases(self):
        rows = run_tests.read_snapshots(run_tests.SNAPSHOTS)
        for name, variant, case, role in rows:
            module = run_case.case_module(case)
            self.assertIn(variant, casekit.case_variants(module), case)
            self.assertIn(variant, snapshot.BRING_UPS[name][0], case)
        self.assertEqual(len(rows), len(set((row[1], row[2]) for row in rows)))

    def test_bad_row_refused(self):
        path = os.path.join(tempfile.mkdtemp(dir=OUT), "snapshots.tsv")
        with open(path, "w") as stream:
            stream.write("snapshot\tvariant\tcase\trole\nsegment\tB\ttop_gate_smoke\tuse\n")
        with self.assertRaises(ValueError):
            run_tests.read_snapshots(path)

    def test_row_without_case_test_fails(self):
        rows = run_tests.read_snapshots(run_tests.SNAPSHOTS)
        tests = run_tests.case_tests(os.path.join(ROOT, "tests", "cases"), {"A": "a", "B": "b"},
                                     rows)
        self.assertNotIn("tb.snapshots", [test.name for test in tests])
        rows.append(("segment", "B", "top_fragment_bypass", "uses"))
        tests = run_tests.case_tests(os.path.join(ROOT, "tests", "cases"), {"A": "a", "B": "b"},
                                     rows)
        self.assertEqual((tests[-1].name, tests[-1].passed), ("tb.snapshots", False))
        self.assertIn("case.top_fragment_bypass.b", tests[-1].reason)

    def test_each_variant_keeps_full_bring_ups(self):
        rows = run_tests.read_snapshots(run_tests.SNAPSHOTS)
        uses = {(row[2], row[1]) for row in rows if row[3] == "uses"}
        for variant in ("A", "B"):
            full = [name for name in os.listdir(os.path.join(ROOT, "tests", "cases"))
                    if name.startswith("top_") and name.endswith(".py") and
                    variant in casekit.case_variants(run_case.case_module(name[:-3])) and
                    (name[:-3], variant) not in uses]
            self.assertIn("top_core_reset_rules.py", full)
            self.assertIn("top_gate_smoke.py", full)


class Order(unittest.TestCase):
    """The runner counts a snapshot in the chain of every case that uses it."""

    def test_chain_of_a_snapshot(self):
        rows = run_tests.read_snapshots(run_tests.SNAPSHOTS)
        binaries = {"A": "a", "B": "b"}
        tests = run_tests.snapshot_tests(rows, binaries) + run_tests.case_tests(
            os.path.join(ROOT, "tests", "cases"), binaries, rows)
        tests.append(run_tests.Test("tb.build.b", ["true"], 1))
        byname = {test.name: test for test in tests}
        self.assertEqual(byname["case.top_tcp_paths.b"].needs, "tb.snapshot.segment.b")
        self.assertIn("--snapshot", byname["case.top_tcp_paths.b"].command)
        self.assertEqual(byname["case.top_core_reset_rules.b"].needs, "tb.build.b")
        self.assertEqual(byname["tb.snapshot.segment.b"].needs, "tb.build.b")
        expected = {test.name: 10.0 for test in tests}
        expected.update({"tb.build.b": 100.0, "tb.snapshot.segment.b": 400.0,
                         "case.top_new_secret.b": 500.0})
        order = run_tests.priorities(tests, expected)
        self.assertEqual(order["tb.snapshot.segment.b"], 900.0)
        self.assertEqual(order["tb.build.b"], 1000.0)


if __name__ == "__main__":
    unittest.main()
