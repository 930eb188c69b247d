#!/bin/bash
# ============================================================================
# run.sh
# Proof that F16 shows only at a LIMIT_BURST of 0xFFFF
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/faults/F16-proof}

for tool in python3 sby yosys yices-smt2; do
    command -v $tool >/dev/null || { echo "FAIL F16 proof: $tool not found"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
cp "$here/proof.sby" "$here/masking.sv" "$out/"

# Two copies of state_limiter with their registers on probe ports: as built,
# and with F16 planted through its table row
python3 - "$root" "$out" <<'PYTHON' || { echo "FAIL F16 proof: copies not made"; exit 1; }
import os, sys
root, out = sys.argv[1:]
sys.path.insert(0, os.path.join(root, "scripts"))
import plant_faults

source = os.path.join(root, "rtl", "core", "state_limiter.v")
lines = open(source).read().split("\n")
row = [r for r in plant_faults.read_table() if r["id"] == "F16"][0]
index, faulty, _ = plant_faults.locate(row, root)
if row["file"] != "rtl/core/state_limiter.v":
    sys.exit("F16 is not a fault of state_limiter.v")

probes = [("tokens", 16, "tokens"), ("refill_due", 1, "refill_due"),
          ("flags", 3, "{has_three, has_two, has_one}"), ("take_before", 1, "take_before"),
          ("burst", 16, "burst"), ("clip_level", 16, "clip_level"),
          ("rate", 18, "{unlimited, rate_above_burst, rate}")]
header = [i for i, line in enumerate(lines) if line.strip() == "output wire        token_ok"]
end = [i for i, line in enumerate(lines) if line.strip() == "endmodule"]
if len(header) != 1 or len(end) != 1:
    sys.exit("state_limiter.v: port list or end not found")

def write(name, changes):
    copy = list(lines)
    for number, text in changes:
        copy[number] = text
    copy[end[0]:end[0]] = ["    assign probe_%s = %s;" % (probe, value) for probe, _, value in probes]
    copy[header[0]] += "".join(",\n    output wire [%d:0] probe_%s" % (width - 1, probe)
                               for probe, width, _ in probes)
    text = "\n".join(copy).replace("module state_limiter", "module limiter_" + name)
    open(os.path.join(out, name + ".v"), "w").write(text)

write("original", [])
write("planted", [(index, faulty)])
PYTHON

cd "$out"
failed=0

# The outputs of both copies must be proved equal
sby -f proof.sby masked > masked.log 2>&1
if grep -q "DONE (PASS" masked.log; then
    echo "masked: $(grep -m1 'successful proof' masked.log | sed 's/.*summary: //')"
else
    echo "masked: not proved, $(grep -m1 -E 'DONE|failed assertion' masked.log | sed 's/.*summary: *//')"
    failed=1
fi

# With LIMIT_BURST at 0xFFFF through the reset the buckets must differ after it
bucket_line=$(grep -n 'assert (original_tokens == planted_tokens);' masking.sv | cut -d: -f1)
sby -f proof.sby unmasked > unmasked.log 2>&1
if grep -q "DONE (FAIL" unmasked.log &&
        grep -q "failed assertion .* at masking.sv:$bucket_line\." unmasked.log; then
    echo "unmasked: $(grep -m1 'failed assertion' unmasked.log | sed 's/.*summary: *//')"
else
    echo "unmasked: the bucket assertion did not fail"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "FAIL F16 proof"
    exit 1
fi
echo "PASS F16 proof"
