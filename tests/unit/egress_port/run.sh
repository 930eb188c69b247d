#!/bin/bash
# ============================================================================
# run.sh
# Build and run the egress_port unit testbench
# ============================================================================
#
# The testbench runs twice: as written (must pass) and with one wrong
# expectation (must fail).

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/egress_port}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

sources=(
    "$root/tests/sim/ecp5_sim.v"
    "$root/rtl/shell/ingress_counter_bank.v"
    "$root/rtl/shell/egress_merge.v"
    "$root/rtl/shell/tx_mac.v"
    "$root/rtl/shell/rgmii_tx.v"
    "$root/rtl/shell/egress_port.v"
    "$here/tb_egress_port.sv"
)

for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

iverilog -g2012 -Wno-timescale -I "$root/rtl/include" -s tb_egress_port \
    -o "$out/tb.vvp" "${sources[@]}" || { echo "FAIL: compile"; exit 1; }

vvp -n "$out/tb.vvp" | tee "$out/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -qx PASS "$out/run.log"; then
    echo "FAIL: egress_port testbench"
    exit 1
fi

vvp -n "$out/tb.vvp" +wrong_expectation > "$out/wrong.log"
if [ $? -eq 0 ] || ! grep -q "^FAIL" "$out/wrong.log"; then
    echo "FAIL: wrong expectation was not caught"
    exit 1
fi
echo "wrong expectation caught: $(grep -m1 ERROR "$out/wrong.log")"

echo "PASS"
