#!/bin/bash
# ============================================================================
# run.sh
# Flow settings check, good tree and bad copies
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/flow_settings}
check=$root/scripts/flow_settings_check.py
mkdir -p "$out"

command -v python3 >/dev/null || { echo "FAIL flow_settings: python3 not found"; exit 1; }

fail() { echo "FAIL flow_settings: $1"; exit 1; }

# Copy of the files the check reads, edited by one sed expression
bad_copy() {
    local file=$1 expression=$2
    rm -rf "$out/tree"
    mkdir -p "$out/tree/doc" "$out/tree/constraints" "$out/tree/flow"
    cp "$root/doc/specification.rst" "$out/tree/doc/"
    cp "$root"/constraints/*.lpf "$out/tree/constraints/"
    cp "$root/flow/pnr.sh" "$out/tree/flow/"
    sed -i -e "$expression" "$out/tree/$file"
    cmp -s "$root/$file" "$out/tree/$file" && fail "sed '$expression' left $file unchanged"
}

# Must fail on a bad copy and name the fault
expect_failure() {
    local label=$1 message=$2
    python3 "$check" --root "$out/tree" > "$out/$label.log" 2>&1 && fail "$label passed"
    grep -qF -- "$message" "$out/$label.log" || fail "$label: '$message' not reported"
    echo "caught $label: $(grep -F -m1 -- "$message" "$out/$label.log" | sed 's/^ *//')"
}

# Design as committed
python3 "$check" > "$out/good.log" 2>&1 || { cat "$out/good.log"; fail "check of the design"; }

# Clock constraints
bad_copy constraints/hcfw_clocks.lpf 's/"core_clk"         100 MHZ/"core_clk"         90 MHZ/'
expect_failure core_frequency '"core_clk" is 90 MHz, clock core is 100 MHz'

bad_copy constraints/hcfw_clocks.lpf '/rgmii_rxc\[5\]/d'
expect_failure rx5_missing 'no FREQUENCY PORT "rgmii_rxc[5]" for clock rx5'

bad_copy constraints/hcfw_clocks.lpf '$a FREQUENCY NET "spare_clk" 50 MHZ;'
expect_failure extra_clock 'FREQUENCY NET "spare_clk" is no clock of the specification'

bad_copy constraints/hcfw_clocks.lpf '$a PERIOD NET "tx_clk" 8 NS;'
expect_failure unparsed 'unparsed line: PERIOD NET "tx_clk" 8 NS;'

# Specification clock table
bad_copy doc/specification.rst 's/^| state    | 90 MHz  /| state    | 95 MHz  /'
expect_failure table_changed '"state_clk" is 90 MHz, clock state is 95 MHz'

bad_copy doc/specification.rst 's/^7.1 Clock plan$/7.1 Clocks and PLLs/'
expect_failure no_table "no section 'Clock plan'"

# Place-and-route settings
bad_copy flow/pnr.sh 's/--speed 8/--speed 6/'
expect_failure speed 'device settings --85k --package CABGA554 --speed 6'

bad_copy flow/pnr.sh 's/ --lpf constraints\/hcfw_clocks.lpf//'
expect_failure clocks_not_passed 'constraints/hcfw_clocks.lpf is not passed to nextpnr'

bad_copy flow/pnr.sh 's/ --pre-place flow\/floorplan.py//'
expect_failure no_floorplan 'flow/floorplan.py are not set by --pre-place'

echo "PASS flow_settings"
