#!/bin/bash
# ============================================================================
# run.sh
# Flow report scripts on good and bad inputs
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cases=$root/tests/cases/flow_report
hold=$root/tests/cases/flow_hold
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
python3 "$root/scripts/flow_pll_check.py" --override pll_state.v:CLKOS_FPHASE=2 \
    > "$out/phase_bad.log" 2>&1 && fail "PLL check passed a 90 degree sram_clk"
grep -q "lags CLKOP by 90.0 deg, sram_clk_shifted needs 81.0" "$out/phase_bad.log" \
    || fail "wrong sram_clk phase not named"
echo "PLL check caught: $(grep -m1 lags "$out/phase_bad.log" | sed 's/^ *//')"

# Report excerpt: clocks, a failing clock, the hold check and the worst path
python3 "$root/scripts/flow_report.py" --report "$cases/report.json" --log "$hold/pass.log" \
    --elapsed 125 --title "case" > "$out/excerpt.md" || fail "excerpt of a good report"
grep -q "^| tx_clk | 125.00 | 118.00 | -0.475 | FAIL |$" "$out/excerpt.md" || fail "tx_clk row"
grep -q "^Clocks (1 failing):" "$out/excerpt.md" || fail "failing clock count"
grep -q "| 8.470 | 1 | \`egress\[0\].tx.state_q\` |" "$out/excerpt.md" || fail "worst path row"
grep -q "2 min 5 s" "$out/excerpt.md" || fail "run time"
grep -q "^Hold check (nextpnr, after routing): 0 violations, PASS.$" "$out/excerpt.md" || fail "hold line"

# Hold check of a routed log (runs/hold-check.md): a clean log passes, a log
# with violations fails, and a log cut before the end of the post-route timing
# report, or one without it, is never read as zero violations
version="\"nextpnr-ecp5\" -- Next Generation Place and Route (Version nextpnr-0.11.1)"
python3 "$root/scripts/flow_report.py" --hold "$hold/pass.log" --nextpnr-version "$version" \
    > "$out/hold_pass.log" 2>&1 || fail "hold check of a clean log: $(cat "$out/hold_pass.log")"
python3 "$root/scripts/flow_report.py" --hold "$hold/fail.log" > "$out/hold_fail.log" 2>&1 \
    && fail "hold check passed a log with 2 violations"
grep -q "2 violations, worst -0.14 ns on 'posedge \$glbnet\$tx_clk', FAIL" "$out/hold_fail.log" \
    || fail "hold violations not named"
echo "hold check caught: $(cat "$out/hold_fail.log")"
for missing in "$hold/missing.log" "$cases/nextpnr.log"; do
    python3 "$root/scripts/flow_report.py" --hold "$missing" > "$out/hold_missing.log" 2>&1 \
        && fail "hold check passed $(basename "$missing") without its post-route report"
    python3 "$root/scripts/flow_report.py" --report "$cases/report.json" --log "$missing" \
        --elapsed 1 > /dev/null 2>&1 && fail "excerpt of $(basename "$missing") without its hold check"
    echo "hold check caught: $(cat "$out/hold_missing.log")"
done
python3 "$root/scripts/flow_report.py" --hold "$hold/pass.log" --nextpnr-version "nextpnr-0.7" \
    > "$out/hold_version.log" 2>&1 && fail "hold check passed an unverified nextpnr version"
python3 "$root/scripts/flow_report.py" --report "$cases/report.json" --log "$hold/fail.log" \
    --elapsed 1 > "$out/hold_excerpt.md" 2> /dev/null || true
grep -q "^Hold check (nextpnr, after routing): 2 violations" "$out/hold_excerpt.md" \
    || fail "excerpt hold line of a failing log"

# A report without its fmax section is refused
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); del r['fmax']; json.dump(r, open(sys.argv[2], 'w'))" \
    "$cases/report.json" "$out/no_fmax.json"
python3 "$root/scripts/flow_report.py" --report "$out/no_fmax.json" --log "$hold/pass.log" \
    --elapsed 1 > /dev/null 2> "$out/no_fmax.log" && fail "report without fmax accepted"
echo "report check caught: $(cat "$out/no_fmax.log")"

# I/O cell registers (runs/io-registers.md): a packed netlist whose pins and
# sram_dq enable go through their I/O logic passes; a pin driven or read by a
# fabric flip-flop, an I/O logic that only delays, an sram_dq enable from the
# fabric and an sram_dq pin without an enable fail by name, and so does a port
# missing from the netlist
io=$root/tests/cases/io_registers
python3 "$root/scripts/io_registers.py" "$io/good.json" --ports rgmii_txd,rgmii_rxd,sram_dq \
    > "$out/io_good.log" 2>&1 || fail "I/O registers of a good netlist: $(cat "$out/io_good.log")"
grep -q "1 of 1 sram_dq output enables in the tristate registers" "$out/io_good.log" \
    || fail "registered sram_dq enable not reported"
python3 "$root/scripts/io_registers.py" "$io/bad.json" --ports rgmii_txd,rgmii_rxd,sram_a,sram_dq \
    > "$out/io_bad.log" 2>&1 && fail "I/O registers passed pins in the fabric"
for pin in "rgmii_txd: output driven by fabric cell tx_fabric_q" \
           "rgmii_rxd: input read by fabric cell rx_fabric_q" \
           "sram_a: output: its I/O logic sram_a\$tr_io\$IOL is in mode NONE" \
           "sram_dq\[0\]: output enable driven by fabric cell sram_dq\[0\]\$tr_io\$invert_T" \
           "sram_dq\[0\]: output enable: taken from the fabric on T" \
           "sram_dq\[1\]: output enable: none, the pad always drives"; do
    grep -q "FAIL $pin" "$out/io_bad.log" || fail "I/O register fault not named: $pin"
done
echo "I/O register check caught: $(grep -c "FAIL " "$out/io_bad.log") lines, $(tail -n 1 "$out/io_bad.log")"
python3 "$root/scripts/io_registers.py" "$io/good.json" > "$out/io_missing.log" 2>&1 \
    && fail "I/O registers passed a netlist without the SRAM control ports"
grep -q "FAIL sram_we_n: port missing" "$out/io_missing.log" || fail "missing port not named"

# Wire demand estimate: two nets of known boxes, and a netlist with an
# unplaced cell is refused
demand=$root/tests/cases/flow_wire_demand
python3 "$root/scripts/flow_wire_demand.py" "$demand/placed.json" --window 5 5 3 3 \
    > "$out/demand.log" 2>&1 || fail "wire demand of a placed netlist"
grep -q "mean 1.4, 95th percentile 2.5, maximum 2.5$" "$out/demand.log" || fail "demand summary"
grep -q "^logic  *6  *54.5%$" "$out/demand.log" || fail "demand of the group logic"
grep -q "^window x 5 to 5, y 3 to 3: 2.5 per tile$" "$out/demand.log" || fail "demand window"
python3 -c "import json,sys; d=json.load(open(sys.argv[1])); del d['modules']['top']['cells']['logic.gate']['attributes']['NEXTPNR_BEL']; json.dump(d, open(sys.argv[2], 'w'))" \
    "$demand/placed.json" "$out/unplaced.json"
python3 "$root/scripts/flow_wire_demand.py" "$out/unplaced.json" > "$out/demand_bad.log" 2>&1 \
    && fail "wire demand accepted an unplaced cell"
echo "wire demand check caught: $(cat "$out/demand_bad.log")"

echo "PASS flow_scripts"
