#!/bin/bash
# ============================================================================
# run.sh
# Rule engine unit test, both variants, with a negative run
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/rule_engine}
seed=${SEED:-1}
mkdir -p "$out"

for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL rule_engine: $tool not found"
        exit 1
    fi
done

sources=(
    "$here/rule_engine_tb.sv"
    "$root/rtl/core/rule_engines.v"
    "$root/rtl/core/rule_engine.v"
    "$root/rtl/core/rule_lane.v"
    "$root/rtl/core/verdict_map.v"
)

for variant in A B; do
    iverilog -g2012 -I"$root/rtl/include" -o "$out/tb_$variant.vvp" \
        -P "rule_engine_tb.VARIANT=\"$variant\"" -P "rule_engine_tb.SEED=$seed" \
        "${sources[@]}" || { echo "FAIL rule_engine: compile of variant $variant"; exit 1; }
done

# The two variants and the run with a wrong expectation go in parallel.
vvp -n "$out/tb_A.vvp" > "$out/variant_a.log" 2>&1 &
run_a=$!
vvp -n "$out/tb_B.vvp" > "$out/variant_b.log" 2>&1 &
run_b=$!
vvp -n "$out/tb_A.vvp" +inject_error > "$out/inject.log" 2>&1 &
run_inject=$!

wait $run_a;      status_a=$?
wait $run_b;      status_b=$?
wait $run_inject; status_inject=$?

result=0

for variant in a b; do
    log="$out/variant_$variant.log"
    status_name="status_$variant"
    grep -E "^\s+|^\[" "$log"
    if [ "${!status_name}" -eq 0 ] && grep -q "^PASS rule_engines" "$log" \
        && ! grep -qE "^(FAIL|ERROR)" "$log"; then
        grep "^PASS" "$log"
    else
        grep -E "^(ERROR|FAIL)" "$log" | head -n 20
        echo "FAIL rule_engine: variant ${variant^^} (exit status ${!status_name})"
        result=1
    fi
done

# The check itself must fail on a wrong expectation.
if [ "$status_inject" -ne 0 ] && grep -q "^FAIL rule_engines" "$out/inject.log"; then
    echo "negative run: wrong expectation detected ($(grep -c '^ERROR' "$out/inject.log") errors shown)"
else
    echo "FAIL rule_engine: negative run passed with a wrong expectation"
    result=1
fi

if [ $result -eq 0 ]; then
    echo "PASS rule_engine"
else
    echo "FAIL rule_engine"
fi
exit $result
