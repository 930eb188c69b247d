#!/bin/bash
# ============================================================================
# run.sh
# sram_ctrl unit test against the ZBT model, with negative runs
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/sram_ctrl}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "FAIL sram_ctrl: $tool not found"; exit 1; }
done

iverilog -g2012 -Wall -Wno-timescale -s tb_sram_ctrl -o "$out/tb.vvp" \
    "$root/tests/sim/ecp5_sim.v" "$root/tests/sim/zbt_sram.v" "$root/rtl/shell/sram_ctrl.v" \
    "$here/tb_sram_ctrl.sv" > "$out/compile.log" 2>&1 ||
    { cat "$out/compile.log"; echo "FAIL sram_ctrl: compile"; exit 1; }

# Icarus 13 answers $isunknown of a concatenation with 1 whatever the value,
# so the model's two reports built on it are set aside; the testbench checks
# the same pins itself. Every other report of the model is an error.
blind='unknown CE#/ADV/LD# at clock edge|unknown WE# or address on a load cycle'

model_reports() {
    grep -E '^ERROR: \S+zbt_sram\.v:[0-9]+: sram[01]: ' "$1" | grep -Ev "$blind"
}

vvp -n "$out/tb.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^\$finish\|finish called\|^ *Time: .* Scope: \|zbt_sram\.v" "$out/run.log"
reports=$(model_reports "$out/run.log" | wc -l)
model_reports "$out/run.log" | head -n 5
echo "$reports SRAM model reports, $(grep -cE "$blind" "$out/run.log") set aside"
if [ $status -ne 0 ] || [ "$reports" -ne 0 ] || ! grep -q "^PASS tb_sram_ctrl" "$out/run.log"; then
    echo "FAIL sram_ctrl"
    exit 1
fi

# The pin checks must fail on a write data cycle expected one cycle late
vvp -n "$out/tb.vvp" +inject_error > "$out/inject.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL tb_sram_ctrl" "$out/inject.log" ||
        ! grep -q "outside a write data cycle" "$out/inject.log"; then
    echo "FAIL sram_ctrl: negative run passed with a wrong expectation"
    exit 1
fi
echo "negative run caught: $(grep -m1 "outside a write data cycle" "$out/inject.log")"

# A read in the cycle after a write must show both sides driving
vvp -n "$out/tb.vvp" +read_after_write > "$out/turnaround.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL tb_sram_ctrl" "$out/turnaround.log" ||
        ! grep -q "drive the data pins at once" "$out/turnaround.log"; then
    echo "FAIL sram_ctrl: no contention seen with a read after each write"
    exit 1
fi
echo "negative run caught: $(grep -m1 "drive the data pins at once" "$out/turnaround.log")"

echo "PASS sram_ctrl"
