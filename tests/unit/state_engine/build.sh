#!/bin/bash
# ============================================================================
# build.sh
# Shared build of the state engine unit testbench
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

for tool in verilator make g++ flock sha256sum; do
    command -v $tool >/dev/null || { echo "FAIL state_engine build: $tool not found"; exit 1; }
done

source "$here/sources.sh"
sources=("${state_engine_sources[@]}" "$here/tb_state_engine.sv")
options=(--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
         --x-assign 0 --x-initial 0 -I"$root/rtl/include" --top-module tb_state_engine "$@")

# Build folder keyed on the tool, the options and every source
key=$( { verilator --version; printf '%s\n' "${options[@]}"; cat "${sources[@]}" \
         "$root"/rtl/include/*.vh; } | sha256sum | cut -c1-16)
out=$root/build/unit/state_engine_shared/$key
mkdir -p "$out"

# unit.state_engine, unit.state_engine_second and unit.state_engine_latency
# start together and run the same binary. The first one builds it under the
# lock and the others wait for it. The build goes to a scratch folder that is
# renamed only when it is complete, so a build that was stopped is never
# taken for a finished one.
exec 9>"$out/lock"
flock 9

if [ ! -x "$out/obj/tb_state_engine" ]; then
    rm -rf "$out/scratch"
    verilator "${options[@]}" --Mdir "$out/scratch" -o tb_state_engine "${sources[@]}" \
        > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; echo "FAIL state_engine build"; exit 1; }
    mv "$out/scratch" "$out/obj"
fi

echo "$out/obj/tb_state_engine"
