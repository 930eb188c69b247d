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
    cp "$root/flow/pnr.sh" "$root/flow/flow.mk" "$out/tree/flow/"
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

# Placer and seed
plain=flow/pnr.sh:$(grep -n '^placement=' "$root/flow/pnr.sh" | cut -d: -f1)
guarded=flow/pnr.sh:$(grep -n 'floorplan" = 0 ] && placement=' "$root/flow/pnr.sh" | cut -d: -f1)
default=flow/pnr.sh:$(grep -n '^seed=' "$root/flow/pnr.sh" | cut -d: -f1)
make_seed=flow/flow.mk:$(grep -n '^SEED ?=' "$root/flow/flow.mk" | cut -d: -f1)

bad_copy flow/pnr.sh '/^placement=/s/--placer static/--placer heap/'
expect_failure placer "$plain: placer heap, the specification's placer is static"

bad_copy flow/pnr.sh '/floorplan" = 0/s/--placer static/--placer sa/'
expect_failure placer_without_regions "$guarded: placer sa, the specification's placer is static"

bad_copy flow/pnr.sh '/floorplan" = 0/s/ --seed "$seed"//'
expect_failure seed_not_passed "$guarded: placement does not pass --seed \"\$seed\" (seed not set)"

bad_copy flow/pnr.sh '/^placement=/s/--seed "$seed"/--seed 2/'
expect_failure seed_fixed "$plain: placement does not pass --seed \"\$seed\" (seed 2)"

bad_copy flow/pnr.sh 's/^seed=${3:-${SEED:-2}}$/seed=${3:-${SEED:-3}}/'
expect_failure seed_default "$default: default seed 3, the specification's seed is 2"

bad_copy flow/pnr.sh 's/^seed=${3:-${SEED:-2}}$/seed=${3:-$SEED}/'
expect_failure seed_no_default 'no default seed in: seed=${3:-$SEED}'

bad_copy flow/flow.mk 's/^SEED ?= 2$/SEED ?= 3/'
expect_failure make_seed "$make_seed: SEED 3, the specification's seed is 2"

bad_copy doc/specification.rst 's/^seed       2 /seed       4 /'
expect_failure spec_seed "$default: default seed 2, the specification's seed is 4"

bad_copy doc/specification.rst 's/^placer     static /placer     heap   /'
expect_failure spec_placer "$plain: placer static, the specification's placer is heap"

bad_copy doc/specification.rst '/^seed       2 /d'
expect_failure spec_no_seed "section 'Place and route settings' gives no seed"

bad_copy doc/specification.rst 's/^12.2 Place and route settings$/12.2 Implementation/'
expect_failure spec_no_section "no section 'Place and route settings'"

# Router and threads
routing=flow/pnr.sh:$(grep -n '^routing=' "$root/flow/pnr.sh" | cut -d: -f1)
router=flow/pnr.sh:$(grep -n '^router=' "$root/flow/pnr.sh" | cut -d: -f1)
threads=flow/pnr.sh:$(grep -n '^threads=' "$root/flow/pnr.sh" | cut -d: -f1)

bad_copy flow/pnr.sh 's/^router=${ROUTER:-router1}$/router=${ROUTER:-router2}/'
expect_failure router_default "$router: default router router2, the specification's router is router1"

bad_copy flow/pnr.sh 's/^threads=${THREADS:-1}$/threads=${THREADS:-4}/'
expect_failure threads_default "$threads: default thread count 4, the specification's thread count is 1"

bad_copy flow/pnr.sh 's/^threads=${THREADS:-1}$/threads=$THREADS/'
expect_failure threads_no_default 'no default threads in: threads=$THREADS'

bad_copy flow/pnr.sh '/^routing=/s/--router "$router"/--router router2/'
expect_failure router_fixed "$routing: routing does not pass --router \"\$router\" (--router router2)"

bad_copy flow/pnr.sh '/^routing=/s/ --threads "$threads"//'
expect_failure threads_not_passed "$routing: routing does not pass --threads \"\$threads\" (--threads not set)"

bad_copy doc/specification.rst 's/^threads    1 /threads    2 /'
expect_failure spec_threads "$threads: default thread count 1, the specification's thread count is 2"

bad_copy doc/specification.rst 's/^router     router1 /router     router2 /'
expect_failure spec_router "$router: default router router1, the specification's router is router2"

bad_copy doc/specification.rst '/^threads    1 /d'
expect_failure spec_no_threads "section 'Place and route settings' gives no threads"

echo "PASS flow_settings"
