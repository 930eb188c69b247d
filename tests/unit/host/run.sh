#!/bin/bash
# ============================================================================
# run.sh
# Host interface unit testbench, both variants
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/host}
mkdir -p "$out"

python3 "$root/tests/unit/host/make_vectors.py" "$out/vectors" || exit 1

sources=(
    "$root/tests/unit/host/tb_host_interface.sv"
    "$root/rtl/shell/host_interface.v"
    "$root/rtl/shell/host_spi.v"
    "$root/rtl/shell/host_regs.v"
    "$root/rtl/shell/counter_read_node.v"
    "$root/rtl/shell/rule_loader.v"
    "$root/rtl/shell/mdio_master.v"
    "$root/rtl/core/verdict_sequencer.v"
    "$root/rtl/core/drop_log.v"
    "$root/rtl/common/sync_bit.v"
    "$root/rtl/common/crc32_byte.v"
)

failed=0

# A flip guard of 4000 cycles outlasts the first rule of a load started at
# once after a commit, so that build sees a held lane write.
for configuration in A:64 B:64 A:4000; do
    variant=${configuration%%:*}
    guard=${configuration##*:}
    name=tb_${variant}_${guard}

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        -I"$root/rtl/include" --top-module tb_host_interface \
        -GVARIANT=\"$variant\" -GFLIP_GUARD=$guard \
        -Mdir "$out/$name" -o "$name" "${sources[@]}" > "$out/$name.build.log" 2>&1 \
        || { echo "run.sh: $name does not build"; tail -20 "$out/$name.build.log"; failed=1; continue; }

    "$out/$name/$name" +vectors="$out/vectors" > "$out/$name.log" 2>&1
    status=$?
    grep -E "^(----|FAIL|PASS|     )" "$out/$name.log"
    if [ $status -ne 0 ] || ! grep -q "^PASS" "$out/$name.log"; then
        echo "run.sh: $name failed (exit $status)"
        failed=1
    fi
done

# The testbench must fail on each planted wrong expectation
for planted in commit counter latency phy table; do
    "$out/tb_A_64/tb_A_64" +vectors="$out/vectors" +plant=$planted > "$out/planted_$planted.log" 2>&1
    status=$?
    if [ $status -eq 0 ] || ! grep -q "^FAIL" "$out/planted_$planted.log"; then
        echo "run.sh: planted wrong $planted expectation was not caught"
        failed=1
    else
        echo "run.sh: planted wrong $planted expectation caught (exit $status)"
    fi
done

if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
