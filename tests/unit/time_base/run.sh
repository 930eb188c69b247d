#!/bin/bash
# ============================================================================
# run.sh
# time_base unit test with a negative run
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/time_base}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "FAIL time_base: $tool not found"; exit 1; }
done

iverilog -g2012 -Wall -Wno-timescale -I "$root/rtl/include" -s tb_time_base -o "$out/tb.vvp" \
    "$here/tb_time_base.sv" "$root/rtl/top/time_base.v" "$root"/rtl/common/*.v ||
    { echo "FAIL time_base: compile"; exit 1; }

vvp -n "$out/tb.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^\$finish\|finish called" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_time_base" "$out/run.log"; then
    echo "FAIL time_base"
    exit 1
fi

# The checks must fail on a wrong expectation
vvp -n "$out/tb.vvp" +inject_error > "$out/inject.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL tb_time_base" "$out/inject.log"; then
    echo "FAIL time_base: negative run passed with a wrong expectation"
    exit 1
fi
echo "negative run caught: $(grep -m1 ERROR "$out/inject.log")"

echo "PASS time_base"
