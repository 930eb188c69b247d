#!/bin/bash
# ============================================================================
# run.sh
# Build and run the rx_port unit testbench
# ============================================================================
#
# The testbench runs three times: on the generated cases (must pass), on the
# cases with one wrong expectation and with no input delay (both must fail).

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/rx_port}
mkdir -p "$out"

for tool in python3 iverilog vvp; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

python3 "$here/gen_frames.py" "$out/cases" || { echo "FAIL: generator"; exit 1; }
python3 "$here/gen_frames.py" "$out/planted" --plant >/dev/null || { echo "FAIL: generator"; exit 1; }

sources=(
    "$here/ecp5_io_models.v"
    "$root/rtl/common/crc32_byte.v"
    "$root/rtl/shell/rgmii_rx.v"
    "$root/rtl/shell/rx_mac.v"
    "$root/rtl/shell/header_parser.v"
    "$root/rtl/shell/rx_port.v"
    "$here/tb_rx_port.sv"
)

iverilog -g2012 -Wall -Wno-timescale -I "$root/rtl/include" -s tb_rx_port \
    -o "$out/tb.vvp" "${sources[@]}" || { echo "FAIL: compile"; exit 1; }
iverilog -g2012 -Wno-timescale -I "$root/rtl/include" -s tb_rx_port \
    -P tb_rx_port.DEL_VALUE=0 -o "$out/tb_no_delay.vvp" "${sources[@]}" ||
    { echo "FAIL: compile"; exit 1; }

vvp -n "$out/tb.vvp" +cases="$out/cases" | tee "$out/cases.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -qx PASS "$out/cases.log"; then
    echo "FAIL: rx_port testbench"
    exit 1
fi

vvp -n "$out/tb.vvp" +cases="$out/planted" > "$out/planted.log"
if [ $? -eq 0 ] || ! grep -qx FAIL "$out/planted.log"; then
    echo "FAIL: wrong expectation was not caught"
    exit 1
fi
echo "wrong expectation caught: $(grep -m1 ERROR "$out/planted.log")"

vvp -n "$out/tb_no_delay.vvp" +cases="$out/cases" > "$out/no_delay.log"
if [ $? -eq 0 ] || ! grep -qx FAIL "$out/no_delay.log"; then
    echo "FAIL: missing input delay was not caught"
    exit 1
fi
echo "missing input delay caught: $(grep -m1 violations "$out/no_delay.log")"

echo "PASS"
