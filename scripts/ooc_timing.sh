#!/bin/bash
# ============================================================================
# ooc_timing.sh
# Synthesize and place one unit alone, report Fmax
# ============================================================================
#
# usage: scripts/ooc_timing.sh TOP FREQ_MHZ OUT_DIR [yosys chparam args] -- FILE...

set -euo pipefail

top=$1
frequency=$2
out=$3
shift 3

parameters=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    parameters+=("$1")
    shift
done
shift

mkdir -p "$out"
root=$(cd "$(dirname "$0")/.." && pwd)

chparam=""
if [ ${#parameters[@]} -gt 0 ]; then
    chparam="chparam ${parameters[*]} $top;"
fi

yosys -q -l "$out/synth.log" -p "
    read_verilog -I$root/rtl/include $*;
    $chparam
    synth_ecp5 -nowidelut -top $top -json $out/$top.json"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$out/$top.json" --freq "$frequency" --placer static \
    --report "$out/report.json" --log "$out/pnr.log" --threads 1 -q

grep -E "Max frequency|Info: Device utilisation" -A 0 "$out/pnr.log" | tail -n 20
grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" "$out/pnr.log" | head -n 8
