#!/bin/bash
# ============================================================================
# run.sh
# state_limiter unit test with a negative run
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/state_limiter}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "FAIL state_limiter: $tool not found"; exit 1; }
done

iverilog -g2012 -Wall -Wno-timescale -s tb_state_limiter -o "$out/tb.vvp" \
    "$here/tb_state_limiter.sv" "$root/rtl/core/state_limiter.v" ||
    { echo "FAIL state_limiter: compile"; exit 1; }

vvp -n "$out/tb.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^\$finish\|finish called" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^PASS tb_state_limiter" "$out/run.log"; then
    echo "FAIL state_limiter"
    exit 1
fi

# The checks must fail on a wrong expectation
vvp -n "$out/tb.vvp" +inject_error > "$out/inject.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^FAIL tb_state_limiter" "$out/inject.log"; then
    echo "FAIL state_limiter: negative run passed with a wrong expectation"
    exit 1
fi
echo "negative run caught: $(grep -m1 ERROR "$out/inject.log")"

echo "PASS state_limiter"
