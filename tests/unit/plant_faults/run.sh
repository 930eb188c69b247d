#!/bin/bash
# ============================================================================
# run.sh
# Planted-fault script tests
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)

for tool in python3 verilator yosys-config; do
    command -v $tool >/dev/null || { echo "FAIL plant_faults: $tool not found"; exit 1; }
done

if python3 "$here/test_plant_faults.py" -v 2>&1; then
    echo "PASS plant_faults"
else
    echo "FAIL plant_faults"
    exit 1
fi
