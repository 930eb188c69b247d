#!/bin/bash
# ============================================================================
# run.sh
# DP16KD model under Icarus and Verilator, with a negative run
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/ecp5_bram}
mkdir -p "$out"

for tool in iverilog vvp verilator; do
    command -v $tool >/dev/null || { echo "FAIL ecp5_bram: $tool not found"; exit 1; }
done

sources=("$root/tests/sim/ecp5_bram_sim.v" "$here/tb_ecp5_bram.sv")

# Icarus
iverilog -g2012 -s tb_ecp5_bram -o "$out/tb.vvp" "${sources[@]}" ||
    { echo "FAIL ecp5_bram: Icarus compile"; exit 1; }
vvp -n "$out/tb.vvp" > "$out/icarus.log" 2>&1
status=$?
grep -v "finish called" "$out/icarus.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_ecp5_bram" "$out/icarus.log"; then
    echo "FAIL ecp5_bram: Icarus"
    exit 1
fi

# Verilator, as the netlist run uses the model
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module tb_ecp5_bram \
    -Mdir "$out/verilator" "${sources[@]}" > "$out/verilator_build.log" 2>&1 ||
    { echo "FAIL ecp5_bram: Verilator build"; tail -20 "$out/verilator_build.log"; exit 1; }
"$out/verilator/Vtb_ecp5_bram" > "$out/verilator.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^PASS tb_ecp5_bram" "$out/verilator.log"; then
    cat "$out/verilator.log"
    echo "FAIL ecp5_bram: Verilator"
    exit 1
fi

# The checks must fail on a wrong expectation
vvp -n "$out/tb.vvp" +inject_error > "$out/inject.log" 2>&1
if ! grep -q "^FAIL tb_ecp5_bram" "$out/inject.log"; then
    echo "FAIL ecp5_bram: negative run passed with a wrong expectation"
    exit 1
fi
echo "negative run caught: $(grep -m1 error "$out/inject.log")"

echo "PASS ecp5_bram"
