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

# PHY reset at the full count of 250,000 ref cycles, about 20 ms simulated
sources=("$root/rtl/top/clock_reset.v" "$root"/rtl/common/*.v)
iverilog -g2012 -Wall -Wno-timescale -I "$root/rtl/include" -s tb_phy_reset -o "$out/phy.vvp" \
    "$here/tb_phy_reset.sv" "${sources[@]}" ||
    { echo "FAIL clock_reset: compile of tb_phy_reset"; exit 1; }

vvp -n "$out/phy.vvp" > "$out/phy.log" 2>&1
status=$?
grep -v "^\$finish\|finish called" "$out/phy.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_phy_reset" "$out/phy.log"; then
    echo "FAIL clock_reset: PHY reset count"
    exit 1
fi

# The count check must fail on a design one cycle short
iverilog -g2012 -Wall -Wno-timescale -I "$root/rtl/include" -s tb_phy_reset \
    -P tb_phy_reset.COUNT_OVERRIDE=249999 -o "$out/phy_short.vvp" \
    "$here/tb_phy_reset.sv" "${sources[@]}" ||
    { echo "FAIL clock_reset: compile of tb_phy_reset with a short count"; exit 1; }
vvp -n "$out/phy_short.vvp" > "$out/phy_short.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL tb_phy_reset" "$out/phy_short.log"; then
    echo "FAIL clock_reset: negative run passed with a PHY reset count of 249,999"
    exit 1
fi
echo "negative run caught: $(grep -m1 ERROR "$out/phy_short.log")"

echo "PASS clock_reset"
