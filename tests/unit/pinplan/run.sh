#!/bin/bash
# ============================================================================
# run.sh
# Pin plan generator tests
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)

command -v python3 >/dev/null || { echo "FAIL pinplan: python3 not found"; exit 1; }

if python3 "$here/test_pinplan.py" -v 2>&1; then
    echo "PASS pinplan"
else
    echo "FAIL pinplan"
    exit 1
fi
