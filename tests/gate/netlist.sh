#!/bin/bash
# ============================================================================
# netlist.sh
# Verilog netlist of a synthesized variant, keyed on its JSON
# ============================================================================
#
# usage: tests/gate/netlist.sh A|B

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
variant=${1^^}
case "$variant" in
    A|B) ;;
    *) echo "netlist: variant must be A or B, not '$1'" >&2; exit 2 ;;
esac

for tool in yosys sha256sum; do
    command -v $tool >/dev/null || { echo "netlist: $tool not found" >&2; exit 1; }
done

json=$root/build/synth-${variant,,}/hcfw_top.json
out=$root/build/gate/netlist-${variant,,}
[ -f "$json" ] || { echo "netlist: $json missing, run synth-${variant,,} first" >&2; exit 1; }
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Key: netlist JSON, this script and tool version
# ----------------------------------------------------------------------------

key=$( { yosys -V; sha256sum "$json" "$0" | cut -d' ' -f1; } | sha256sum | cut -c1-16)
if [ -f "$out/key" ] && [ "$(cat "$out/key")" = "$key" ] && [ -f "$out/hcfw_top_netlist.v" ]; then
    echo "netlist-${variant,,}: up to date (key $key)"
    exit 0
fi
rm -f "$out/key" "$out/hcfw_top_netlist.v"

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

# The module is renamed so that the wrapper of tests/gate/hcfw_top_gate.v can
# take the name hcfw_top and the VARIANT parameter of the testbench.
yosys -q -l "$out/yosys.log" -p "read_json $json; rename hcfw_top hcfw_top_netlist; \
    tee -q -o $out/cells.txt stat; write_verilog -noattr $out/netlist_with_paths.v"

# Yosys names the local wires of an inlined function after its source file,
# with the tree's absolute path. The path is cut from the names, so that the
# netlist, and the build keyed on it, are the same in every checkout.
sed "s|$root/||g" "$out/netlist_with_paths.v" > "$out/hcfw_top_netlist.v"
rm "$out/netlist_with_paths.v"

echo "$key" > "$out/key"
echo "netlist-${variant,,}: $(wc -l < "$out/hcfw_top_netlist.v") lines (key $key)"
