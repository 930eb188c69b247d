#!/bin/bash
# ============================================================================
# run.sh
# Build and run the ingress_buffer unit testbench
# ============================================================================
#
# The testbench runs twice: as written (must pass) and with one wrong
# expectation (must fail).

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/ingress_buffer}
mkdir -p "$out"

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

sources=(
    "$root/rtl/common/reset_sync.v"
    "$root/rtl/common/sync_bit.v"
    "$root/rtl/common/sync_pulse.v"
    "$root/rtl/common/async_fifo.v"
    "$root/rtl/shell/ingress_counter_bank.v"
    "$root/rtl/shell/ingress_frame_ram.v"
    "$root/rtl/shell/ingress_queue.v"
    "$root/rtl/shell/ingress_write.v"
    "$root/rtl/shell/ingress_stream.v"
    "$root/rtl/shell/ingress_read.v"
    "$root/rtl/shell/ingress_buffer.v"
    "$here/tb_ingress_buffer.sv"
)

iverilog -g2012 -Wall -Wno-timescale -I "$root/rtl/include" -s tb_ingress_buffer \
    -o "$out/tb.vvp" "${sources[@]}" || { echo "FAIL: compile"; exit 1; }

vvp -n "$out/tb.vvp" | tee "$out/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -qx PASS "$out/run.log"; then
    echo "FAIL: ingress_buffer testbench"
    exit 1
fi

vvp -n "$out/tb.vvp" +wrong_expectation > "$out/wrong.log"
if [ $? -eq 0 ] || ! grep -q "^FAIL" "$out/wrong.log"; then
    echo "FAIL: wrong expectation was not caught"
    exit 1
fi
echo "wrong expectation caught: $(grep -m1 ERROR "$out/wrong.log")"

echo "PASS"
