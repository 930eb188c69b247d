#!/bin/bash
# ============================================================================
# run.sh
# Clock-crossing report on a typed-in log, good and bad
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
clean=$root/tests/cases/flow_crossings/nextpnr.log
check=$root/scripts/flow_crossings.py
out=${BUILD_DIR:-$root/build/unit/flow_crossings}
mkdir -p "$out"

command -v python3 >/dev/null || { echo "FAIL flow_crossings: python3 not found"; exit 1; }

fail() { echo "FAIL flow_crossings: $1"; exit 1; }

# Copy of the clean log, edited by sed expressions
bad_copy() {
    local label=$1
    shift
    sed "$@" "$clean" > "$out/$label.log"
    cmp -s "$clean" "$out/$label.log" && fail "sed $* left the log unchanged"
}

# Must fail on a bad copy and name the fault
expect_failure() {
    local label=$1 message=$2
    python3 "$check" "$out/$label.log" > "$out/$label.md" 2>&1 && fail "$label passed"
    grep -qF -- "$message" "$out/$label.md" || fail "$label: '$message' not reported"
    echo "caught $label: $(grep -F -m1 -- "$message" "$out/$label.md" | sed 's/^ *//')"
}

# Clean log, one pair of each kind
python3 "$check" "$clean" > "$out/clean.md" 2>&1 || { cat "$out/clean.md"; fail "clean log"; }
for row in \
    "| pins | core | synchronizer | 6.84 | 10.00 | 3.16 |" \
    "| ref | core | reset | 4.60 | 10.00 | 5.40 |" \
    "| rx3 | tx | gray pointer | 1.86 | 8.00 | 6.14 |" \
    "| state | core | fifo data | 3.56 | 20.00 | 16.44 |" \
    "| core | state | bus copy | 6.12 | 22.22 | 16.10 |" \
    "| tx | rx2 | snapshot clear | 2.73 | 48.00 | 45.27 |" \
    "| tx | rx6 | late clear | 2.61 | 40.00 | 37.39 |" \
    "| rx5 | core | held static | 3.32 | 582.00 | 578.68 |" \
    "| core | pins | pin output | 9.72 | - | - |" \
    "crossings: 9 pairs, 0 fail"; do
    grep -qF -- "$row" "$out/clean.md" || fail "clean log: no line '$row'"
done
echo "clean log: $(tail -n 1 "$out/clean.md")"

# Endpoints
bad_copy not_synchronizer \
    -e 's/regs\.sync_phy_irq_right\.chain_TRELLIS_FF_Q/regs.irq_status_TRELLIS_FF_Q/'
expect_failure not_synchronizer "irq_status_TRELLIS_FF_Q.M is no synchronizer"

bad_copy reset_not_synchronizer \
    -e 's/clock_reset\.sync_core_global\.chain_TRELLIS_FF_Q_1\.LSR/host_interface.regs.irq_status_TRELLIS_FF_Q.LSR/'
expect_failure reset_not_synchronizer "reset of host_interface.regs.irq_status_TRELLIS_FF_Q, no reset synchronizer"

sink='Sink port\[3\]\.ingress_buffer\.desc_fifo\.pointer_sync'
lut='port[3].ingress_buffer.desc_fifo.wr_gray_LUT4_Z'
bad_copy pointer_logic \
    -e "/$sink/i Info:                          Sink $lut.A" \
    -e "/$sink/i Info:      logic  0.00  1.86 Source $lut.F" \
    -e "/$sink/i Info:    routing  0.00  1.86 Net ${lut}_Z (21,80) -> (21,80)"
expect_failure pointer_logic "logic between gray pointer and synchronizer, 1 level"

# Bounds
bad_copy pointer_over_bound \
    -e 's/routing  1\.46  1\.86/routing  7.71  8.11/' \
    -e 's/setup  0\.00  1\.86/setup  0.00  8.11/' \
    -e 's/0\.40 ns logic, 1\.46 ns routing/0.40 ns logic, 7.71 ns routing/'
expect_failure pointer_over_bound "0.11 ns over the gray pointer bound of 8.00 ns"

bad_copy late_clear_over_bound \
    -e 's/routing  1\.52  1\.92/routing 39.52 39.92/' \
    -e 's/logic  0\.18  2\.10/logic  0.18 40.10/' \
    -e 's/routing  0\.51  2\.61/routing  0.51 40.61/' \
    -e 's/setup  0\.00  2\.61/setup  0.00 40.61/' \
    -e 's/0\.58 ns logic, 2\.03 ns routing/0.58 ns logic, 40.03 ns routing/'
expect_failure late_clear_over_bound "0.61 ns over the late clear bound of 40.00 ns"

bad_copy reset_copy_into_counter \
    -e 's/tx_snapshot_clear_copies\.copy\[6\]/tx_reset_copies.copy[6]/'
expect_failure reset_copy_into_counter "live_TRELLIS_FF_Q.DI is no synchronizer"

# Log structure
lines=$(grep -n "Sink mdio\$tr_io.T" "$clean" | cut -d: -f1)
head -n "$lines" "$clean" > "$out/truncated.log"
expect_failure truncated "section ends before its summary line"

bad_copy unparsed \
    -e '/Sink config_crossing\.config_sync\.dst_data/a Info:      hold  0.10  6.22 Source config_crossing.config_sync.dst_data.M'
expect_failure unparsed "unparsed line in a cross-domain section"

bad_copy step_sum -e 's/routing  0\.95  2\.07/routing  0.95  2.37/'
expect_failure step_sum "step totals do not add up"

bad_copy no_sections -e '/cross-domain path/,/^$/d'
expect_failure no_sections "no cross-domain section after routing"

bad_copy not_routed -e '/Routing complete\./d'
expect_failure not_routed "not a routed log"

bad_copy unknown_clock -e '/cross-domain path/s/\$glbnet\$state_clk/$glbnet$spare_clk/'
expect_failure unknown_clock "cannot map clock 'posedge \$glbnet\$spare_clk'"

bad_copy constraint -e 's/91\.50 MHz (PASS at 90\.00 MHz)/91.50 MHz (PASS at 80.00 MHz)/'
expect_failure constraint "log constrains \$glbnet\$state_clk to 80 MHz"

echo "PASS flow_crossings"
