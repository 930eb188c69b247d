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

PLACEMENT = ('placement=(--placer static --seed "$seed" --pre-place flow/floorplan.py'
             ' --pre-route flow/floorplan.py)')
GUARDED   = '[ "$floorplan" = 0 ] && placement=(--placer static --seed "$seed")'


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

    def test_change_placer(self):
        variants = plant_faults.change_placer(PLACEMENT)
        self.assertEqual([v[1] for v in variants],
                         ["placement=( ... --placer static to heap",
                          "placement=( ... --placer static to sa"])
        self.assertEqual(variants[0][0], PLACEMENT.replace("--placer static", "--placer heap"))

    def test_change_placer_keeps_guard_in_anchor(self):
        variants = plant_faults.change_placer(GUARDED)
        self.assertEqual(variants[1], (GUARDED.replace("static", "sa"),
                                       '[ "$floorplan" = 0 ] && placement=( ... '
                                       '--placer static to sa'))

    def test_change_placer_needs_option(self):
        self.assertEqual(plant_faults.change_placer("device=(--85k --speed 8)"), [])
        self.assertEqual(plant_faults.change_placer("# --placer static"), [])

    def test_change_seed_default(self):
        self.assertEqual(plant_faults.change_seed("seed=${3:-${SEED:-1}}"),
                         [("seed=${3:-${SEED:-2}}", "seed default 1")])

    def test_change_seed_drops_option(self):
        self.assertEqual(plant_faults.change_seed(GUARDED),
                         [('[ "$floorplan" = 0 ] && placement=(--placer static)',
                           '[ "$floorplan" = 0 ] && placement=( ... --seed "$seed"')])
        self.assertEqual(plant_faults.change_seed('routing=(--router "$router")'), [])


class Strata(unittest.TestCase):
    def test_shared_file_split_by_operator(self):
        self.assertEqual(plant_faults.stratum_of(row(file="flow/pnr.sh",
                                                     operator="change_device")), "flow")
        self.assertEqual(plant_faults.stratum_of(row(file="flow/pnr.sh",
                                                     operator="change_placer")), "placement")
        self.assertEqual(plant_faults.stratum_of(row(file="flow/pnr.sh",
                                                     operator="change_seed")), "placement")

    def test_rtl_areas(self):
        expected = {"rtl/core/state_stash.v":     ("state_engine", ["unit.state_engine"]),
                    "rtl/core/verdict_order.v":   ("verdict_order", ["unit.verdict_order"]),
                    "rtl/shell/host_regs.v":      ("host_regs", ["unit.host"]),
                    "rtl/shell/ingress_write.v":  ("ingress", ["unit.ingress_buffer"]),
                    "rtl/shell/tx_mac.v":         ("rtl", ["unit.egress_port"]),
                    "rtl/shell/sram_ctrl.v":      ("sram_ctrl", ["unit.sram_ctrl"]),
                    "rtl/core/state_limiter.v":   ("limiter", ["unit.state_limiter"])}
        for path, (stratum, checks) in expected.items():
            self.assertEqual(plant_faults.stratum_of(row(file=path)), stratum, path)
            self.assertEqual(plant_faults.checks_for(path), checks, path)

    def test_operator_outside_its_stratum(self):
        with self.assertRaisesRegex(plant_faults.FaultError, "is in no pool"):
            plant_faults.stratum_of(row(file="flow/pnr.sh", operator="invert_condition"))
        with self.assertRaisesRegex(plant_faults.FaultError, "is in no pool"):
            plant_faults.stratum_of(row(file="rtl/core/verdict_map.v"))

    def test_every_check_is_a_unit_test(self):
        for _, checks in plant_faults.CHECKS:
            for check in checks:
                if check.startswith("unit."):
                    folder = os.path.join(ROOT, "tests", "unit", check[len("unit."):])
                    self.assertTrue(os.path.exists(os.path.join(folder, "run.sh")), check)

    def test_placement_pool(self):
        anchors = {c["anchor"] for c in plant_faults.candidates(ROOT, "placement")}
        for anchor in ("seed default 2",
                       "placement=( ... --placer static to heap",
                       'placement=( ... --seed "$seed"',
                       '[ "$floorplan" = 0 ] && placement=( ... --placer static to sa',
                       '[ "$floorplan" = 0 ] && placement=( ... --seed "$seed"'):
            self.assertIn(anchor, anchors)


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


class FollowingFlow(unittest.TestCase):
    def setUp(self):
        self.tree = tempfile.mkdtemp(dir=WORK)
        os.makedirs(os.path.join(self.tree, "flow"))
        with open(os.path.join(ROOT, "flow", "pnr.sh")) as handle:
            self.lines = handle.read().split("\n")
        self.plain = self.lines.index(PLACEMENT)
        self.guarded = self.lines.index(GUARDED)

    def tearDown(self):
        shutil.rmtree(self.tree)

    def write(self, lines):
        with open(os.path.join(self.tree, "flow", "pnr.sh"), "w") as handle:
            handle.write("\n".join(lines))

    def test_rewritten_placement_line(self):
        lines = list(self.lines)
        lines[self.plain] = ('placement=(--seed "$seed" --placer static'
                             ' --pre-place flow/floorplan.py)')
        lines[self.guarded] = GUARDED.replace(")", " --tmg-ripup)")
        self.write(lines)
        fault = row(file="flow/pnr.sh", operator="change_placer", original=PLACEMENT,
                    anchor="placement=( ... --placer static to sa",
                    faulty=PLACEMENT.replace("static", "sa"))
        index, faulty, how = plant_faults.locate(fault, self.tree)
        self.assertEqual((index, faulty), (self.plain, lines[self.plain].replace("static", "sa")))
        self.assertIn("anchor", how)

        fault = row(file="flow/pnr.sh", operator="change_seed", original=GUARDED,
                    anchor='[ "$floorplan" = 0 ] && placement=( ... --seed "$seed"', faulty="")
        index, faulty, how = plant_faults.locate(fault, self.tree)
        self.assertEqual((index, faulty), (self.guarded, lines[self.guarded].replace(
            ' --seed "$seed"', "")))

    def test_placer_removed(self):
        lines = [line.replace("--placer static ", "") for line in self.lines]
        self.write(lines)
        fault = row(file="flow/pnr.sh", operator="change_placer", original=PLACEMENT,
                    anchor="placement=( ... --placer static to heap", faulty="")
        with self.assertRaisesRegex(plant_faults.FaultError, "line deleted"):
            plant_faults.locate(fault, self.tree)


class Elaboration(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(dir=WORK)
        for name in ("one", "two"):
            os.makedirs(os.path.join(self.folder, name, "rtl", "core"))
            with open(os.path.join(self.folder, name, "rtl", "core", "a.v"), "w") as handle:
                handle.write("module a; endmodule\n")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def key(self, name, tools="verilator 5"):
        return plant_faults.design_key(os.path.join(self.folder, name), tools)

    def test_key_follows_the_rtl(self):
        self.assertEqual(self.key("one"), self.key("two"))
        with open(os.path.join(self.folder, "two", "rtl", "core", "a.v"), "a") as handle:
            handle.write("// changed\n")
        self.assertNotEqual(self.key("one"), self.key("two"))

    def test_key_follows_the_tools(self):
        self.assertNotEqual(self.key("one"), self.key("one", "verilator 6"))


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
        with open(self.path) as handle:
            self.assertNotIn("no_such_signal", handle.read())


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

    def test_placement_fault_caught(self):
        plant_faults.write_table([row(id="F95", file="flow/pnr.sh", operator="change_placer",
                                      anchor="placement=( ... --placer static to heap",
                                      original=PLACEMENT,
                                      faulty=PLACEMENT.replace("static", "heap"))], self.path)
        result = script("--table", self.path, "run", "F95")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS F95 caught by flow.settings", result.stdout)

    def test_new_rtl_stratum_must_build(self):
        original = "                if (tokens != 16'd0)"
        plant_faults.write_table([row(id="F96", file="rtl/core/state_limiter.v",
                                      operator="constant_off_by_one",
                                      anchor="if ... 16'd0", checks=["unit.state_engine"],
                                      original=original,
                                      faulty=original.replace("16'd0", "16'd0 +"))],
                                 self.path)
        result = script("--table", self.path, "run", "F96")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL F96: the faulty copy does not build", result.stdout)

    def test_equivalent_is_not_run(self):
        plant_faults.write_table([row(id="F94")], self.path)
        self.assertEqual(script("--table", self.path, "mark", "F94").returncode, 0)
        result = script("--table", self.path, "run", "F94")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("listed as equivalent", result.stdout)


if __name__ == "__main__":
    os.makedirs(WORK, exist_ok=True)
    unittest.main()
