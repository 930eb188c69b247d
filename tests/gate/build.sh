#!/bin/bash
# ============================================================================
# build.sh
# Verilator build of the testbench around one variant's netlist
# ============================================================================
#
# usage: tests/gate/build.sh A|B

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
variant=${1^^}
case "$variant" in
    A|B) ;;
    *) echo "FAIL: variant must be A or B, not '$1'"; exit 1 ;;
esac

for tool in verilator yosys-config sha256sum; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

netlist=$root/build/gate/netlist-${variant,,}/hcfw_top_netlist.v
out=$root/build/gate/obj-${variant,,}
cells=$(yosys-config --datdir)/ecp5
[ -f "$netlist" ] || { echo "FAIL: $netlist missing, run tests/gate/netlist.sh $variant"; exit 1; }
[ -f "$cells/common_sim.vh" ] || { echo "FAIL: no ECP5 cell models in $cells"; exit 1; }
mkdir -p "$out"

# TRELLIS_IO of the Yosys models compares its T input with z, which
# Verilator rejects as a tristate at the top level, so the models are
# included without it and the pad model of ecp5_sim.v takes its place.
awk '/^\(\* keep \*\)$/ { held = $0; next }
     /^module TRELLIS_IO\(/ { skip = 1; held = ""; next }
     skip && /^endmodule/ { skip = 0; next }
     skip { next }
     held != "" { print held; held = "" }
     { print }' "$cells/common_sim.vh" > "$out/common_sim_without_io.vh"
if grep -q "TRELLIS_IO" "$out/common_sim_without_io.vh" || ! grep -q "^module TRELLIS_FF" "$out/common_sim_without_io.vh"; then
    echo "FAIL: TRELLIS_IO could not be taken out of $cells/common_sim.vh"
    exit 1
fi

sources=(
    "$here/ecp5_cells.v"
    "$root/tests/sim/ecp5_sim.v"
    "$root/tests/sim/ecp5_bram_sim.v"
    "$root/tests/sim/zbt_sram.v"
    "$netlist"
    "$here/hcfw_top_gate.v"
    "$root/tests/tb/tb_pkg.sv"
    "$root/tests/tb/rgmii_peer.sv"
    "$root/tests/tb/spi_host.sv"
    "$root/tests/tb/mdio_phy.sv"
    "$root/tests/tb/hcfw_tb.sv"
)

# The netlist is flat, so the generated model is split into many small files
# and compiled at -O1. Verilator itself runs at its default optimization
# level rather than -O3, because its own pass over the netlist is the longest
# step of the build.
options=(
    --binary --timing -Wno-fatal -Wno-lint -Wno-style
    --x-assign 0 --x-initial 0 --timescale 1ns/1ps
    -I"$out" -I"$cells" -DHCFW_GATE -DHCFW_GATE_VARIANT="\"$variant\""
    --top-module hcfw_tb -GVARIANT="\"$variant\""
    --output-split 20000 --output-split-cfuncs 2000
    -o Vhcfw_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1"
)

# ----------------------------------------------------------------------------
# Key: sources, cell models, options and tool version
# ----------------------------------------------------------------------------

key=$( { verilator --version; echo "${options[@]}"; sha256sum "${sources[@]}" "$cells"/*.vh |
         cut -d' ' -f1; } | sha256sum | cut -c1-16)
if [ -f "$out/key" ] && [ "$(cat "$out/key")" = "$key" ] && [ -x "$out/Vhcfw_tb" ]; then
    echo "gate build ${variant}: up to date (key $key)"
    echo "PASS"
    exit 0
fi
rm -f "$out/key" "$out/Vhcfw_tb"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

start=$(date +%s)
verilator "${options[@]}" -Mdir "$out" -j "${GATE_BUILD_JOBS:-4}" "${sources[@]}" \
    > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/Vhcfw_tb" ]; then
    grep -E "%Error" "$out/build.log" | head -20
    echo "FAIL: gate testbench build of variant $variant"
    exit 1
fi
echo "$key" > "$out/key"
echo "gate build ${variant}: $(( $(date +%s) - start )) s (key $key)"
echo "PASS"
