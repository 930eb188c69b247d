#!/usr/bin/env python3
# ============================================================================
# test_pinplan.py
# Pin plan generator: freshness and rejection of bad plans
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT      = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
GENERATOR = os.path.join(ROOT, "scripts", "pinplan.py")
COMMITTED = os.path.join(ROOT, "constraints", "hcfw_cabga554.lpf")


def run(*arguments):
    return subprocess.run([sys.executable, GENERATOR] + list(arguments), cwd=ROOT,
                          capture_output=True, text=True)


class PinPlan(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        with open(COMMITTED) as handle:
            self.text = handle.read()

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def assert_rejected(self, text, message):
        result = run("--check", self.write("bad.lpf", text))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn(message, result.stderr)

    # Committed plan
    def test_committed_matches_generator(self):
        path = os.path.join(self.folder.name, "fresh.lpf")
        result = run("--output", path)
        self.assertEqual(result.returncode, 0, result.stderr)
        with open(path) as handle:
            self.assertEqual(handle.read(), self.text, "committed LPF is stale")

    def test_committed_passes_check(self):
        result = run("--check", COMMITTED)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("210 signals", result.stdout)

    # Rejected plans
    def test_forced_duplicate(self):
        result = run("--output", os.path.join(self.folder.name, "x.lpf"),
                     "--force", "rgmii_txd[0]=H3")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("ball H3 used by both", result.stderr)

    def test_duplicate_ball(self):
        self.assert_rejected(self.text.replace('SITE "H1";', 'SITE "H3";'), "used by both")

    def test_rx_clock_on_general_pin(self):
        text = self.text.replace('"rgmii_rxc[6]" SITE "K25"', '"rgmii_rxc[6]" SITE "W23"')
        text = text.replace('"rgmii_rxd[25]" SITE "W23"', '"rgmii_rxd[25]" SITE "K25"')
        self.assert_rejected(text, "is not a PCLKT or GR_PCLK pin")

    def test_mixed_vccio(self):
        self.assert_rejected(self.text.replace('"spi_miso" IO_TYPE=LVCMOS33',
                                               '"spi_miso" IO_TYPE=LVCMOS25'),
                             "bank 7 mixes VCCIO")

    def test_missing_signal(self):
        text = "".join(line for line in self.text.splitlines(True) if "status_led[3]" not in line)
        self.assert_rejected(text, "planned signal status_led[3] has no pin")

    def test_configuration_bank(self):
        self.assert_rejected(self.text.replace('"phy_irq_n[1]" SITE "AA25"',
                                               '"phy_irq_n[1]" SITE "AA1"'),
                             "is in reserved bank 8")

    def test_missing_database(self):
        result = run("--database", os.path.join(self.folder.name, "none"),
                     "--output", os.path.join(self.folder.name, "x.lpf"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("iodb.json", result.stderr)


if __name__ == "__main__":
    unittest.main()
