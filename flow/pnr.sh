#!/bin/bash
# ============================================================================
# pnr.sh
# Pack, place and route one variant and write its bitstream
# ============================================================================
#
# usage: flow/pnr.sh A|B pack|full [SEED]
# pack stops after packing (CI); full places, routes, reports and packs the
# bitstream. Each run is keyed on the content of its inputs.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
variant=${1^^}
mode=$2
seed=${3:-${SEED:-2}}

case "$variant" in
    A|B) ;;
    *) echo "pnr: variant must be A or B, not '$1'" >&2; exit 2 ;;
esac
case "$mode" in
    pack|full) ;;
    *) echo "pnr: mode must be pack or full, not '$mode'" >&2; exit 2 ;;
esac

for tool in nextpnr-ecp5 ecppack python3 sha256sum timeout; do
    command -v $tool >/dev/null || { echo "pnr: $tool not found" >&2; exit 1; }
done

cd "$root"
json=build/synth-${variant,,}/hcfw_top.json
[ -f "$json" ] || { echo "pnr: $json missing, run synth-${variant,,} first" >&2; exit 1; }

# FLOORPLAN=0 places without the shell regions, for a routed figure when the
# regions keep a run from completing.
floorplan=${FLOORPLAN:-1}
if [ "$mode" = pack ]; then
    out=build/pack-${variant,,}
elif [ "$floorplan" = 0 ]; then
    out=build/pnr-${variant,,}-seed$seed-nofloorplan
else
    out=build/pnr-${variant,,}-seed$seed
fi

# ROUTER=router2 routes on THREADS threads, for a congested run that the
# default router does not converge in its time limit.
router=${ROUTER:-router1}
threads=${THREADS:-1}
case "$router" in
    router1) ;;
    router2) [ "$mode" = full ] && out=$out-router2 ;;
    *) echo "pnr: ROUTER must be router1 or router2, not '$router'" >&2; exit 2 ;;
esac
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

device=(--85k --package CABGA554 --speed 8)
constraints=(--lpf constraints/hcfw_cabga554.lpf --lpf constraints/hcfw_clocks.lpf)
placement=(--placer static --seed "$seed" --pre-place flow/floorplan.py --pre-route flow/floorplan.py)
[ "$floorplan" = 0 ] && placement=(--placer static --seed "$seed")
routing=(--router "$router" --threads "$threads")

# ----------------------------------------------------------------------------
# Key: netlist, constraints, floorplan, settings and tool versions
# ----------------------------------------------------------------------------

key=$( { echo "$mode ${device[*]} ${constraints[*]} ${placement[*]} ${routing[*]}"
         nextpnr-ecp5 --version 2>&1
         ecppack --help 2>&1 | head -n 3
         sha256sum "$json" constraints/hcfw_cabga554.lpf constraints/hcfw_clocks.lpf \
                   flow/floorplan.py flow/pnr.sh; } | sha256sum | cut -c1-16)

if [ -f "$out/key" ] && [ "$(cat "$out/key")" = "$key" ]; then
    echo "$(basename "$out"): up to date (key $key)"
    [ "$mode" = pack ] || cat "$out/excerpt.md"
    exit 0
fi
rm -f "$out/key" "$out"/*.bit "$out"/*.config "$out/report.json" "$out/routed.json"

# ----------------------------------------------------------------------------
# Pack only
# ----------------------------------------------------------------------------

if [ "$mode" = pack ]; then
    if ! nextpnr-ecp5 "${device[@]}" --json "$json" "${constraints[@]}" --pack-only \
            --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1; then
        grep -E "ERROR" "$out/nextpnr.log" | head -20 >&2
        echo "pack-${variant,,}: FAIL (log $out/nextpnr.log)" >&2
        exit 1
    fi
    python3 scripts/flow_report.py --utilization "$out/report.json"
    echo "$key" > "$out/key"
    echo "pack-${variant,,}: done (key $key)"
    exit 0
fi

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# A placement that cannot converge must end as a failure, not hold the flow.
# The stand-in run of runs/shell-floorplan.md took 139 minutes in all.
limit=${PNR_TIME_LIMIT:-21600}
start=$(date +%s)
status=0
timeout "$limit" nextpnr-ecp5 "${device[@]}" --json "$json" "${constraints[@]}" "${placement[@]}" "${routing[@]}" \
    --report "$out/report.json" --placed-svg "$out/placed.svg" --write "$out/routed.json" \
    --textcfg "$out/hcfw_top.config" -l "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 &
nextpnr_job=$!

# The strict legaliser of the static placer can stop making progress on some
# seeds without ending, so a log that stays unchanged for stall seconds ends
# the run. The slowest router progress seen was about 310 s per line.
stall=${PNR_STALL_LIMIT:-1800}
stalled=0
while kill -0 $nextpnr_job 2>/dev/null; do
    sleep 30
    age=$(( $(date +%s) - $(stat -c %Y "$out/nextpnr.log" 2>/dev/null || date +%s) ))
    if [ $age -gt $stall ]; then
        stalled=1
        pkill -P $nextpnr_job 2>/dev/null
        kill $nextpnr_job 2>/dev/null
        break
    fi
done
wait $nextpnr_job || status=$?
echo $(( $(date +%s) - start )) > "$out/elapsed_seconds"

# The routed SVG of the whole design is over 700 MB, so only placement is drawn
if [ -f "$out/placed.svg" ]; then
    scripts/flow_svg_png.sh "$out/placed.svg" "$out/placed.png" || status=1
    python3 scripts/flow_placement_png.py "$out/placed.svg" "$out/density.png" || status=1
fi
if [ -f "$out/report.json" ]; then
    python3 scripts/flow_report.py --report "$out/report.json" --log "$out/nextpnr.log" \
        --elapsed "$(cat "$out/elapsed_seconds")" --title "Variant $variant, seed $seed" \
        --nextpnr-version "$(nextpnr-ecp5 --version 2>&1)" > "$out/excerpt.md" || status=1
    cat "$out/excerpt.md"
fi

if [ $stalled = 1 ]; then
    echo "pnr-${variant,,}: FAIL, the log of nextpnr did not change for $stall s: $(tail -n 1 "$out/nextpnr.log") (log $out/nextpnr.log)" >&2
    exit 1
fi
if [ $status -eq 124 ]; then
    echo "pnr-${variant,,}: FAIL, nextpnr stopped after the $limit s limit (log $out/nextpnr.log)" >&2
    exit 1
fi

# A run whose only errors are missed clocks is routed and still packs, so the
# bitstream exists for the record, but the run ends as a failure.
timing_only=0
if [ $status -ne 0 ] && [ -f "$out/hcfw_top.config" ] && grep -q "^ERROR" "$out/nextpnr.log" \
        && ! grep "^ERROR" "$out/nextpnr.log" | grep -qv "^ERROR: Max frequency for clock .*FAIL at"; then
    timing_only=1
fi
if [ $status -ne 0 ] && [ $timing_only = 0 ]; then
    grep -E "ERROR" "$out/nextpnr.log" | head -20 >&2
    echo "pnr-${variant,,}: FAIL (log $out/nextpnr.log)" >&2
    exit 1
fi

# nextpnr checks hold after routing on every run but prints it only when a
# path fails, so a log that does not show its post-route timing report fails
# like one with a hold violation (runs/hold-check.md).
if ! python3 scripts/flow_report.py --hold "$out/nextpnr.log" --nextpnr-version "$(nextpnr-ecp5 --version 2>&1)"; then
    echo "pnr-${variant,,}: FAIL, hold check (log $out/nextpnr.log)" >&2
    exit 1
fi

# The RGMII and SRAM pins must keep their registers in the I/O cells, so
# their pin timing does not depend on the routing (runs/io-registers.md).
if ! python3 scripts/io_registers.py "$out/routed.json" --title "pnr-${variant,,}-seed$seed"; then
    echo "pnr-${variant,,}: FAIL, I/O register check (netlist $out/routed.json)" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Bitstream
# ----------------------------------------------------------------------------

ecppack --compress "$out/hcfw_top.config" --bit "$out/hcfw_top.bit"

if [ $timing_only = 1 ]; then
    grep "^ERROR" "$out/nextpnr.log" >&2
    echo "pnr-${variant,,}: FAIL, routed and packed with clocks below target (bitstream $out/hcfw_top.bit, log $out/nextpnr.log)" >&2
    exit 1
fi

echo "$key" > "$out/key"
echo "pnr-${variant,,}: done in $(cat "$out/elapsed_seconds") s, bitstream $out/hcfw_top.bit (key $key)"
