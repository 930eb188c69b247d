#!/bin/bash
# ============================================================================
# flow_legalise_probe.sh
# Bound flip-flops moving in a running static placer
# ============================================================================
#
# usage: scripts/flow_legalise_probe.sh PID [SAMPLES [INTERVAL_S]]
#
# PID is a nextpnr-ecp5 started by flow/pnr.sh, whose interpreter holds the
# functions of flow/floorplan.py. gdb stops it between samples only for the
# time of one read of the cell sites.

set -euo pipefail

pid=${1:?usage: flow_legalise_probe.sh PID [SAMPLES [INTERVAL_S]]}
samples=${2:-3}
interval=${3:-20}

command -v gdb >/dev/null || { echo "legalise probe: gdb not found" >&2; exit 1; }
[ -d /proc/$pid ] || { echo "legalise probe: no process $pid" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ----------------------------------------------------------------------------
# Sample read inside nextpnr
# ----------------------------------------------------------------------------

cat > "$work/sample.py" <<EOF
def _legalise_probe(snapshot_path, report_path):
    import collections, json, os, re
    sites = {}
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and region_of(name) is not None and is_bound(name, cell):
            sites[name] = str(cell.bel) if cell.bel is not None else None
    previous = json.load(open(snapshot_path)) if os.path.exists(snapshot_path) else None
    json.dump(sites, open(snapshot_path, "w"))
    moved = collections.Counter()
    waiting = collections.Counter()
    for name, bel in sites.items():
        stem = "%s %s" % (region_of(name), re.sub(r"(_TRELLIS_FF_Q|\[).*", "", name))
        if previous is not None and previous.get(name) != bel:
            moved[stem] += 1
        if bel is None:
            waiting[stem] += 1
    with open(report_path, "w") as report:
        report.write("bound flip-flops %d, unplaced %d, moved since the last sample %s\n"
                     % (len(sites), sum(waiting.values()),
                        "-" if previous is None else sum(moved.values())))
        for stem, count in moved.most_common(8):
            report.write("  moved    %5d  %s\n" % (count, stem))
        for stem, count in waiting.most_common(8):
            report.write("  unplaced %5d  %s\n" % (count, stem))

_legalise_probe("$work/sites.json", "$work/report.txt")
EOF

cat > "$work/gdb.cmd" <<EOF
set pagination off
call (int)PyGILState_Ensure()
call (int)PyRun_SimpleString("exec(open('$work/sample.py').read())")
call (void)PyGILState_Release(\$1)
detach
quit
EOF

# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------

for sample in $(seq 1 "$samples"); do
    rm -f "$work/report.txt"
    result=$(timeout 120 gdb -p "$pid" -batch -x "$work/gdb.cmd" 2>&1 | grep '^\$2 = ' || true)
    if [ "$result" != '$2 = 0' ] || [ ! -s "$work/report.txt" ]; then
        echo "legalise probe: the sample read failed in process $pid (${result:-no result})," \
             "see the log of nextpnr for its Python error" >&2
        exit 1
    fi
    echo "sample $sample, $(date -u +%T)"
    cat "$work/report.txt"
    [ "$sample" -lt "$samples" ] && sleep "$interval"
done
exit 0
