#!/bin/bash
# ============================================================================
# run.sh
# ECP5 primitive models under Icarus and Verilator, with a negative run
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/ecp5_sim}
mkdir -p "$out"

for tool in iverilog vvp verilator; do
    command -v $tool >/dev/null || { echo "FAIL ecp5_sim: $tool not found"; exit 1; }
done

sources=("$root/tests/sim/ecp5_sim.v" "$here/tb_ecp5_sim.sv")

# Icarus
iverilog -g2012 -s tb_ecp5_sim -o "$out/tb.vvp" "${sources[@]}" ||
    { echo "FAIL ecp5_sim: Icarus compile"; exit 1; }
vvp -n "$out/tb.vvp" > "$out/icarus.log" 2>&1
status=$?
grep -v "finish called" "$out/icarus.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_ecp5_sim" "$out/icarus.log"; then
    echo "FAIL ecp5_sim: Icarus"
    exit 1
fi

# Verilator
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module tb_ecp5_sim \
    -Mdir "$out/verilator" "${sources[@]}" > "$out/verilator_build.log" 2>&1 ||
    { echo "FAIL ecp5_sim: Verilator build"; tail -20 "$out/verilator_build.log"; exit 1; }
"$out/verilator/Vtb_ecp5_sim" > "$out/verilator.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^PASS tb_ecp5_sim" "$out/verilator.log"; then
    cat "$out/verilator.log"
    echo "FAIL ecp5_sim: Verilator"
    exit 1
fi
echo "Verilator: $(grep '^PASS' "$out/verilator.log")"

# The checks must fail on a wrong expectation
vvp -n "$out/tb.vvp" +inject_error > "$out/inject.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "FAIL tb_ecp5_sim" "$out/inject.log"; then
    echo "FAIL ecp5_sim: negative run passed with a wrong expectation"
    exit 1
fi
echo "negative run caught: $(grep -m1 error "$out/inject.log")"

echo "PASS ecp5_sim"
