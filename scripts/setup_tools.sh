#!/bin/bash
# ============================================================================
# setup_tools.sh
# Install the tools the build and tests use
# ============================================================================

set -euo pipefail

# Tool and Debian package pairs
declare -A package=(
    [python3]=python3
    [make]=make
    [g++]=g++
    [iverilog]=iverilog
    [verilator]=verilator
    [yosys]=yosys
    [nextpnr-ecp5]=nextpnr-ecp5
    [ecppack]=fpga-trellis
    [ecppll]=fpga-trellis
    [yosys-config]=yosys-dev
    [git]=git
    [sha256sum]=coreutils
    [timeout]=coreutils
)

missing=()
for tool in "${!package[@]}"; do
    command -v "$tool" >/dev/null 2>&1 || missing+=("${package[$tool]}")
done

if [ "${1:-}" = "--full" ]; then
    command -v rumur >/dev/null 2>&1 || missing+=(rumur)
    command -v rsvg-convert >/dev/null 2>&1 || missing+=(librsvg2-bin)
fi

if [ ${#missing[@]} -gt 0 ]; then
    echo "installing: ${missing[*]}"
    export DEBIAN_FRONTEND=noninteractive
    apt-get update -q
    apt-get install -y -q $(printf "%s\n" "${missing[@]}" | sort -u)
fi

# Trellis database, needed by the pin plan and the packer
database=${TRELLIS_DB:-}
for candidate in "$database" /usr/local/share/trellis/database /usr/share/trellis/database; do
    if [ -n "$candidate" ] && [ -f "$candidate/ECP5/LFE5U-85F/iodb.json" ]; then
        echo "trellis database: $candidate"
        exit 0
    fi
done
echo "error: Trellis database with ECP5/LFE5U-85F/iodb.json not found" >&2
exit 1
