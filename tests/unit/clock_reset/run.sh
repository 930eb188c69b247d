#!/bin/bash
# ============================================================================
# run.sh
# clock_reset unit test with a negative run
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/clock_reset}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "FAIL clock_reset: $tool not found"; exit 1; }
done

iverilog -g2012 -Wall -Wno-timescale -I "$root/rtl/include" -s tb_clock_reset -o "$out/tb.vvp" \
    "$here/tb_clock_reset.sv" "$root/rtl/top/clock_reset.v" "$root"/rtl/common/*.v ||
    { echo "FAIL clock_reset: compile"; exit 1; }

vvp -n "$out/tb.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^\$finish\|finish called" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_clock_reset" "$out/run.log"; then
    echo "FAIL clock_reset"
    exit 1
fi

# The checks must fail on a wrong expectation
vvp -n "$out/tb.vvp" +inject_error > "$out/inject.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL tb_clock_reset" "$out/inject.log"; then
    echo "FAIL clock_reset: negative run passed with a wrong expectation"
    exit 1
fi
echo "negative run caught: $(grep -m1 ERROR "$out/inject.log")"

echo "PASS clock_reset"
