#!/bin/bash
# ============================================================================
# build.sh
# Verilator build of the top-level testbench
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
variant=${TB_VARIANT:-A}
coverage=${TB_COVERAGE:-0}
case "$coverage" in
    0) prefix=obj;     coverage_options=() ;;
    1) prefix=obj-cov; coverage_options=(--coverage-line) ;;
    *) echo "FAIL: TB_COVERAGE must be 0 or 1, not $coverage"; exit 1 ;;
esac
case "$variant" in
    A) out=${1:-$root/build/tb/$prefix} ;;
    B) out=${1:-$root/build/tb/$prefix-b} ;;
    *) echo "FAIL: TB_VARIANT must be A or B, not $variant"; exit 1 ;;
esac
mkdir -p "$out"

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }

sources=(
    "$root/tests/sim/ecp5_sim.v"
    "$root/tests/sim/zbt_sram.v"
    "$root"/rtl/common/*.v
    "$root"/rtl/shell/*.v
    "$root"/rtl/core/*.v
    "$root"/rtl/top/*.v
    ${TB_EXTRA_SOURCES:-}
    "$here/tb_pkg.sv"
    "$here/rgmii_peer.sv"
    "$here/spi_host.sv"
    "$here/mdio_phy.sv"
    "$here/hcfw_tb.sv"
    "$here/snapshot.cpp"
)

# The SRAM model counts on --x-assign 0 to show contention in two-state
# simulation. Warnings are left to the lint target. HCFW_SNAPSHOT adds the
# bring-up snapshot of snapshot.cpp (tests/tb/README.rst, section 8).
# --x-initial unique starts every variable without an initial value at zero,
# or random with +verilator+rand+reset+2 (tests/tb/README.rst, section 2).
verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign 0 --x-initial unique --timescale 1ns/1ps "${coverage_options[@]}" \
    -DHCFW_SNAPSHOT -I"$root/rtl/include" --top-module hcfw_tb -GVARIANT="\"$variant\"" \
    -o Vhcfw_tb -Mdir "$out" \
    -j "${TB_BUILD_JOBS:-$(nproc)}" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
    "${sources[@]}" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/Vhcfw_tb" ]; then
    grep -E "%Error" "$out/build.log" | head -20
    echo "FAIL: testbench build"
    exit 1
fi
echo "PASS"
