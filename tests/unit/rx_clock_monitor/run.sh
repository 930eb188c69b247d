#!/bin/bash
# ============================================================================
# run.sh
# rx_clock_monitor unit test with a negative run
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/rx_clock_monitor}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "FAIL rx_clock_monitor: $tool not found"; exit 1; }
done

iverilog -g2012 -Wall -Wno-timescale -I "$root/rtl/include" -s tb_rx_clock_monitor -o "$out/tb.vvp" \
    "$here/tb_rx_clock_monitor.sv" "$root/rtl/top/rx_clock_monitor.v" "$root"/rtl/common/*.v ||
    { echo "FAIL rx_clock_monitor: compile"; exit 1; }

vvp -n "$out/tb.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^\$finish\|finish called" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_rx_clock_monitor" "$out/run.log"; then
    echo "FAIL rx_clock_monitor"
    exit 1
fi

# The checks must fail on a wrong expectation
vvp -n "$out/tb.vvp" +inject_error > "$out/inject.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL tb_rx_clock_monitor" "$out/inject.log"; then
    echo "FAIL rx_clock_monitor: negative run passed with a wrong expectation"
    exit 1
fi
echo "negative run caught: $(grep -m1 ERROR "$out/inject.log")"

echo "PASS rx_clock_monitor"
