#!/usr/bin/env python3
# ============================================================================
# test_plant_faults.py
# Planted-fault operators, line following, table and verdicts
# ============================================================================

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import plant_faults  # noqa: E402

SCRIPT = os.path.join(ROOT, "scripts", "plant_faults.py")
WORK   = os.environ.get("BUILD_DIR", os.path.join(ROOT, "build", "unit", "plant_faults"))

GAP_LINE = "    wire gap_done   = (gap_count >= GAP - 4'd1) | ((gap_count >= GAP_SHORT - 4'd1) & in_valid);"


def row(**fields):
    values = {"id": "F90", "status": "live", "file": "rtl/shell/tx_mac.v",
              "operator": "swap_relational", "anchor": "gap_done ... gap_count >= GAP",
              "checks": ["flow.settings"], "original": GAP_LINE,
              "faulty": GAP_LINE.replace("gap_count >= GAP -", "gap_count > GAP -")}
    values.update(fields)
    return values


def script(*arguments):
    return subprocess.run([sys.executable, SCRIPT] + list(arguments), capture_output=True,
                          text=True, cwd=ROOT)


class Operators(unittest.TestCase):
    def test_invert_condition(self):
        self.assertEqual(plant_faults.invert_condition("        if (a && (b | c)) begin"),
                         [("        if (!(a && (b | c))) begin", "if ... a")])

    def test_swap_relational_skips_assignment(self):
        variants = plant_faults.swap_relational("            count <= (count < 3'd4) ? 1 : 0;")
        self.assertEqual(variants, [("            count <= (count <= 3'd4) ? 1 : 0;",
                                     "count ... count < 3'd4")])

    def test_constant_wraps_down_at_full_scale(self):
        variants = plant_faults.constant_off_by_one("    localparam [1:0] DATA = 2'd3;")
        self.assertEqual(variants, [("    localparam [1:0] DATA = 2'd2;", "DATA ... 2'd3")])

    def test_drop_reset_term(self):
        variants = plant_faults.drop_reset_term("        .rst_in  (power_on | host_reset_ref),")
        self.assertEqual([v[0] for v in variants], ["        .rst_in  (power_on),"])

    def test_lower_frequency(self):
        self.assertEqual(plant_faults.lower_frequency('FREQUENCY NET "tx_clk" 125 MHZ;'),
                         [('FREQUENCY NET "tx_clk" 112.5 MHZ;', 'FREQUENCY "tx_clk"')])

    def test_drop_flow_option_first_word(self):
        line = "constraints=(--lpf a.lpf --lpf b.lpf)"
        self.assertEqual([v[0] for v in plant_faults.drop_flow_option(line)],
                         ["constraints=(--lpf b.lpf)", "constraints=(--lpf a.lpf)"])


class Following(unittest.TestCase):
    def setUp(self):
        self.tree = tempfile.mkdtemp(dir=WORK)
        os.makedirs(os.path.join(self.tree, "rtl", "shell"))
        with open(os.path.join(ROOT, "rtl", "shell", "tx_mac.v")) as handle:
            self.lines = handle.read().split("\n")
        self.index = self.lines.index(GAP_LINE)

    def tearDown(self):
        shutil.rmtree(self.tree)

    def write(self, lines):
        with open(os.path.join(self.tree, "rtl", "shell", "tx_mac.v"), "w") as handle:
            handle.write("\n".join(lines))

    def test_moved_line(self):
        self.write(["// spare"] * 5 + self.lines)
        index, faulty, how = plant_faults.locate(row(), self.tree)
        self.assertEqual((index, faulty, how), (self.index + 5, row()["faulty"], "original line"))

    def test_rewritten_line(self):
        lines = list(self.lines)
        lines[self.index] = ("    wire gap_done = (gap_count >= GAP - 4'd1) |"
                             " (in_valid & (gap_count >= GAP_SHORT - 4'd1));")
        self.write(lines)
        index, faulty, how = plant_faults.locate(row(), self.tree)
        self.assertEqual(index, self.index)
        self.assertIn("(gap_count > GAP - 4'd1)", faulty)
        self.assertIn("anchor", how)

    def test_deleted_line(self):
        self.write(self.lines[:self.index] + self.lines[self.index + 1:])
        with self.assertRaisesRegex(plant_faults.FaultError, "line deleted"):
            plant_faults.locate(row(), self.tree)

    def test_ambiguous_anchor(self):
        lines = list(self.lines)
        lines[self.index] = lines[self.index].replace("gap_done   =", "gap_done =")
        lines.insert(self.index, lines[self.index].replace("in_valid", "in_ready"))
        self.write(lines)
        with self.assertRaisesRegex(plant_faults.FaultError, "matches 2 lines"):
            plant_faults.locate(row(), self.tree)


class Table(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(dir=WORK)
        self.path = os.path.join(self.folder, "faults.tsv")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def test_round_trip(self):
        rows = [row(), row(id="F91", faulty="", operator="drop_lpf_line")]
        plant_faults.write_table(rows, self.path)
        self.assertEqual(plant_faults.read_table(self.path), rows)

    def test_bad_status(self):
        plant_faults.write_table([row(status="dead")], self.path)
        with self.assertRaisesRegex(plant_faults.FaultError, "status"):
            plant_faults.read_table(self.path)

    def test_committed_table_is_current(self):
        shutil.copy(plant_faults.TABLE, self.path)
        result = script("--table", self.path, "draw")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        with open(plant_faults.TABLE) as committed, open(self.path) as redrawn:
            self.assertEqual(committed.read(), redrawn.read(), result.stdout)

    def test_draw_repeats(self):
        first, second = self.path, os.path.join(self.folder, "second.tsv")
        for path in (first, second):
            result = script("--table", path, "draw")
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        with open(first) as one, open(second) as two:
            self.assertEqual(one.read(), two.read())

    def test_deleted_line_leaves(self):
        plant_faults.write_table([row(original="gone", anchor="no_such_signal ... >=")],
                                 self.path)
        result = script("--table", self.path, "draw")
        self.assertIn("removed F90: rtl/shell/tx_mac.v: line deleted", result.stdout)
        self.assertNotIn("no_such_signal", open(self.path).read())


class Verdicts(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(dir=WORK)
        self.path = os.path.join(self.folder, "faults.tsv")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def test_fault_not_caught(self):
        plant_faults.write_table([row(id="F92")], self.path)
        result = script("--table", self.path, "run", "F92")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL F92: not caught by flow.settings", result.stdout)

    def test_check_that_does_not_exist(self):
        plant_faults.write_table([row(id="F93", checks=["unit.no_such_unit"])], self.path)
        result = script("--table", self.path, "run", "F93")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("check unit.no_such_unit did not run", result.stdout)

    def test_equivalent_is_not_run(self):
        plant_faults.write_table([row(id="F94")], self.path)
        self.assertEqual(script("--table", self.path, "mark", "F94").returncode, 0)
        result = script("--table", self.path, "run", "F94")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("listed as equivalent", result.stdout)


if __name__ == "__main__":
    os.makedirs(WORK, exist_ok=True)
    unittest.main()
