#!/bin/bash
# ============================================================================
# run.sh
# PLL check and report excerpt scripts, good and bad inputs
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cases=$root/tests/cases/flow_report
out=${BUILD_DIR:-$root/build/unit/flow_scripts}
mkdir -p "$out"

for tool in python3 ecppll; do
    command -v $tool >/dev/null || { echo "FAIL flow_scripts: $tool not found"; exit 1; }
done

fail() { echo "FAIL flow_scripts: $1"; exit 1; }

# PLL settings pass, and a VCO below its limit and a wrong phase are caught
python3 "$root/scripts/flow_pll_check.py" || fail "PLL check on the design"
python3 "$root/scripts/flow_pll_check.py" --override pll_tx_core.v:CLKOP_DIV=2 \
    > "$out/pll_bad.log" 2>&1 && fail "PLL check passed a 250 MHz VCO"
grep -q "vco 250.000 MHz outside" "$out/pll_bad.log" || fail "VCO limit not named"
python3 "$root/scripts/flow_pll_check.py" --override pll_state.v:CLKOS_FPHASE=3 \
    > "$out/phase_bad.log" 2>&1 && fail "PLL check passed a 99 degree sram_clk"
echo "PLL check caught: $(grep -m1 lags "$out/phase_bad.log" | sed 's/^ *//')"

# Report excerpt: clocks, a failing clock and the worst path
python3 "$root/scripts/flow_report.py" --report "$cases/report.json" --log "$cases/nextpnr.log" \
    --elapsed 125 --title "case" > "$out/excerpt.md" || fail "excerpt of a good report"
grep -q "^| tx_clk | 125.00 | 118.00 | -0.475 | FAIL |$" "$out/excerpt.md" || fail "tx_clk row"
grep -q "^Clocks (1 failing):" "$out/excerpt.md" || fail "failing clock count"
grep -q "| 8.470 | 1 | \`egress\[0\].tx.state_q\` |" "$out/excerpt.md" || fail "worst path row"
grep -q "2 min 5 s" "$out/excerpt.md" || fail "run time"

# A report without its fmax section is refused
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); del r['fmax']; json.dump(r, open(sys.argv[2], 'w'))" \
    "$cases/report.json" "$out/no_fmax.json"
python3 "$root/scripts/flow_report.py" --report "$out/no_fmax.json" --log "$cases/nextpnr.log" \
    --elapsed 1 > /dev/null 2> "$out/no_fmax.log" && fail "report without fmax accepted"
echo "report check caught: $(cat "$out/no_fmax.log")"

echo "PASS flow_scripts"
