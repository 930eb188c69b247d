#!/bin/bash
# ============================================================================
# run.sh
# Equivalence proof of planted fault F08
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/faults/F08-proof}

for tool in python3 sby yosys yices-smt2; do
    command -v $tool >/dev/null || { echo "FAIL F08 proof: $tool not found"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
cp "$here/proof.sby" "$here/proof.vh" "$root"/rtl/include/hcfw_*.vh "$out/"

# Three copies of verdict_order with the invariant in each port: as built,
# with F08 planted through its table row, and with one header credit too many
python3 - "$root" "$out" <<'PYTHON' || { echo "FAIL F08 proof: copies not made"; exit 1; }
import os, sys
root, out = sys.argv[1:]
sys.path.insert(0, os.path.join(root, "scripts"))
import plant_faults

source = os.path.join(root, "rtl", "core", "verdict_order.v")
lines = open(source).read().split("\n")
row = [r for r in plant_faults.read_table() if r["id"] == "F08"][0]
index, faulty, _ = plant_faults.locate(row, root)

marker = [i for i, line in enumerate(lines) if line.strip() == "if (accept_here)"
          and "is_lookup" in lines[i + 1]]
if len(marker) != 1 or row["file"] != "rtl/core/verdict_order.v":
    sys.exit("verdict_order.v: no single place for the invariant")
insert = marker[0] - 1

def write(name, changes):
    copy = list(lines)
    for number, text in changes:
        copy[number] = text
    copy.insert(insert, '`include "proof.vh"')
    open(os.path.join(out, name), "w").write("\n".join(copy))

credits = [i for i, line in enumerate(lines) if line.strip() == "credits      <= QUEUE_FULL;"]
if len(credits) != 1:
    sys.exit("verdict_order.v: credit reset not found")
write("original.v", [])
write("planted.v", [(index, faulty)])
write("extra_credit.v", [(credits[0], lines[credits[0]].replace("QUEUE_FULL;",
                                                                  "QUEUE_FULL + 1'b1;"))])
PYTHON

cd "$out"
failed=0

# Both designs must be proved
for task in original planted; do
    sby -f proof.sby $task > $task.log 2>&1
    if grep -q "DONE (PASS" $task.log; then
        echo "$task: $(grep -m1 'successful proof' $task.log | sed 's/.*summary: //')"
    else
        reason=$(grep -m1 -E 'DONE|failed assertion' $task.log | sed 's/.*summary: //')
        echo "$task: not proved, $reason"
        failed=1
    fi
done

# One credit too many must break the room assertion
room_line=$(grep -n 'room\[p\]);' proof.vh | cut -d: -f1)
sby -f proof.sby extra_credit > extra_credit.log 2>&1
if grep -q "DONE (FAIL" extra_credit.log &&
        grep -q "failed assertion .* at proof.vh:$room_line\." extra_credit.log; then
    echo "extra_credit: $(grep -m1 'failed assertion' extra_credit.log | sed 's/.*summary: *//')"
else
    echo "extra_credit: the room assertion did not fail"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "FAIL F08 proof"
    exit 1
fi
echo "PASS F08 proof"
