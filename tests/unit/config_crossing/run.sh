#!/bin/bash
# ============================================================================
# run.sh
# config_crossing unit test with a negative run
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/config_crossing}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "FAIL config_crossing: $tool not found"; exit 1; }
done

iverilog -g2012 -Wall -Wno-timescale -I "$root/rtl/include" -s tb_config_crossing -o "$out/tb.vvp" \
    "$here/tb_config_crossing.sv" "$root/rtl/top/config_crossing.v" "$root/rtl/top/bus_sync.v" \
    "$root"/rtl/common/*.v ||
    { echo "FAIL config_crossing: compile"; exit 1; }

vvp -n "$out/tb.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^\$finish\|finish called" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_config_crossing" "$out/run.log"; then
    echo "FAIL config_crossing"
    exit 1
fi

# The checks must fail on a wrong expectation
vvp -n "$out/tb.vvp" +inject_error > "$out/inject.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL tb_config_crossing" "$out/inject.log"; then
    echo "FAIL config_crossing: negative run passed with a wrong expectation"
    exit 1
fi
echo "negative run caught: $(grep -m1 ERROR "$out/inject.log")"

echo "PASS config_crossing"
