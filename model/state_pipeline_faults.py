#!/usr/bin/env python3
# ============================================================================
# state_pipeline_faults.py
# Planted faults that the state pipeline model must catch
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

# ----------------------------------------------------------------------------
# Faults: name, first report expected, text replacements
# ----------------------------------------------------------------------------

WAIT_MASKS = """    slot[i].wait_p[j] := j != i & holder(j) & touches(slot[j].key, primary_of(k));
    slot[i].wait_s[j] := j != i & holder(j) & touches(slot[j].key, secondary_of(k));"""

DECIDE_END = """  if slot[i].writes = 0 then release(i); else slot[i].phase := WRITE; endif;"""

EARLY_WAIT_CLEAR = DECIDE_END + """
  for l: slot_t do
    if l != i & slot[l].phase != IDLE & slot[l].phase != DONE then
      slot[l].wait_p[i] := false;
      slot[l].wait_s[i] := false;
    endif;
  endfor;"""

ARRIVAL = """  rule "lookup request arrives"
    requests_left > 0 & order_queue[p].count < QUEUE_DEPTH & !request_fifo.valid"""

FAULTS = [
    ("place_reserves_p_only",
     'invariant "table and stash agree with completed requests"',
     [(WAIT_MASKS,
       """    slot[i].wait_p[j] := j != i & holder(j)
                         & reserves(slot[j].kind, slot[j].key, primary_of(k));
    slot[i].wait_s[j] := j != i & holder(j)
                         & reserves(slot[j].kind, slot[j].key, secondary_of(k));"""),
      ("procedure allocate(i: slot_t; kind: slot_kind_t; k: key_t);",
       """function reserves(kind: slot_kind_t; k: key_t; b: bucket_t): boolean;
begin
  if kind = PLACE then return primary_of(k) = b; endif;
  return touches(k, b);
end;

procedure allocate(i: slot_t; kind: slot_kind_t; k: key_t);""")]),

    ("stash_compare_before_wait",
     'invariant "table and stash agree with completed requests"',
     [("""    x := stash_of(s.key);
    s.stash_hit := x < STASH;
    if x < STASH then s.hit_index := x; endif;
""", ""),
      ("""  slot[i].kind       := kind;
  slot[i].key        := k;""",
       """  slot[i].kind       := kind;
  slot[i].key        := k;
  slot[i].stash_hit  := stash_of(k) < STASH;
  if stash_of(k) < STASH then slot[i].hit_index := stash_of(k); endif;""")]),

    ("lookup_s_group_skips_wait_s",
     'invariant "table and stash agree with completed requests"',
     [("""  return slot[i].phase = READ_S & !waiting_p(i) & !waiting_s(i);""",
       """  return slot[i].phase = READ_S & !waiting_p(i);""")]),

    ("step_group_skips_wait_s",
     'invariant "table and stash agree with completed requests"',
     [("""  return slot[i].phase = READ_P & slot[i].kind != LOOKUP
         & !waiting_p(i) & !waiting_s(i);""",
       """  return slot[i].phase = READ_P & slot[i].kind != LOOKUP
         & !waiting_p(i);""")]),

    ("lookup_p_group_waits_for_s_only",
     'invariant "table and stash agree with completed requests"',
     [("""  return slot[i].phase = READ_P & slot[i].kind = LOOKUP & !waiting_p(i);""",
       """  return slot[i].phase = READ_P & slot[i].kind = LOOKUP & !waiting_s(i);""")]),

    ("wait_clears_at_write_issue",
     "false miss of a live key",
     [(DECIDE_END, EARLY_WAIT_CLEAR)]),

    ("wait_clears_at_write_issue_updates",
     "lost update: table entry misses an update",
     [(DECIDE_END, EARLY_WAIT_CLEAR),
      (ARRIVAL, ARRIVAL + " & kind = UPDATE")]),

    ("wait_clears_at_write_issue_close",
     "hit on a key that is not live",
     [(DECIDE_END, EARLY_WAIT_CLEAR),
      (ARRIVAL, ARRIVAL + """
    & ((requests_left = REQUESTS) -> kind = CLOSE)
    & ((requests_left < REQUESTS) -> kind = UPDATE)""")]),

    ("results_ignore_port_order",
     "result matched with another lookup of its port",
     [("""               slot[i].older[j] & slot[j].unanswered
               & slot[j].port = slot[i].port""",
       """               slot[i].older[j] & slot[j].unanswered & false""")]),

    ("reset_leaves_lookups_waiting",
     'invariant "pipeline progresses while work is pending"',
     [("""        order_queue[p].entry[n].answered := true;
      endif;""", """      endif;""")]),

    ("reset_keeps_result_fifo",
     "result without a waiting lookup",
     [("""  undefine result_fifo;
  result_fifo.valid := false;
  undefine maint;
  maint.job   := NO_JOB;
  maint.issue := false;
  for b: bucket_t do""",
       """  undefine maint;
  maint.job   := NO_JOB;
  maint.issue := false;
  for b: bucket_t do""")]),

    ("relocate_skips_room_check",
     'invariant "table and stash agree with completed requests"',
     [("""        if matches(p, k, false) & !sw.entry.valid
           & p.overflow < OVERFLOW_MAX then""",
       """        if matches(p, k, false) & p.overflow < OVERFLOW_MAX then""")]),

    ("free_skips_expiry_check",
     'invariant "table and stash agree with completed requests"',
     [("""      if matches(p, k, false) then
        if p.entry.expired then""",
       """      if matches(p, k, false) then
        if true then""")]),

    ("place_in_s_keeps_count",
     'invariant "overflow counts exact"',
     [("""          sw.entry    := e;
          p.overflow  := p.overflow + 1;
          push_write(i, primary_of(k), p);
          push_write(i, secondary_of(k), sw);
          ok := true;""",
       """          sw.entry    := e;
          push_write(i, primary_of(k), p);
          push_write(i, secondary_of(k), sw);
          ok := true;""")]),

    ("move_home_keeps_secondary_bit",
     'invariant "entries live in their own buckets"',
     [("""      assert p.overflow > 0 "overflow count below zero on a move home";
      e.secondary := false;""",
       """      assert p.overflow > 0 "overflow count below zero on a move home";""")]),

    ("place_drops_stash_update",
     'invariant "live entries carry the last version"',
     [("""        e.version := stash[x].version;""", """        e.version := 0;""")]),

    ("open_skips_stash_compare",
     "false miss of a live key",
     [("""    s.stash_hit := x < STASH;""",
       """    s.stash_hit := x < STASH & s.request != OPEN;""")]),

    ("place_keeps_stash_entry",
     'invariant "no duplicate key in table and stash"',
     [("""        if ok then clear_stash_entry(stash[x]); endif;""", "")]),
]

# ----------------------------------------------------------------------------
# Planting and checking
# ----------------------------------------------------------------------------


def plant(text, changes, name):
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"fault {name}: the text to replace occurs "
                     f"{text.count(old)} times, the model has changed")
        text = text.replace(old, new)
    return text


def first_report(log):
    lines = log.splitlines()
    for n, line in enumerate(lines):
        if "error trace for the error" in line:
            for following in lines[n + 1:]:
                if following.strip():
                    return re.sub(r"^Assertion failed: \S+: ", "assertion ",
                                  following.strip())
    return None


def check(model_text, out, fault):
    name, expected, changes = fault
    work = out / name
    work.mkdir(parents=True, exist_ok=True)
    source = work / f"{name}.m"
    source.write_text(plant(model_text, changes, name))

    started = time.time()
    subprocess.run(["rumur", "--deadlock-detection", "off", "--threads", "1",
                    "--output", str(work / f"{name}.c"), str(source)],
                   check=True, capture_output=True)
    subprocess.run(["gcc", "-O2", "-mcx16", "-o", str(work / name),
                    str(work / f"{name}.c"), "-lpthread"],
                   check=True, capture_output=True)
    try:
        run = subprocess.run([str(work / name)], capture_output=True,
                             text=True, timeout=300)
        log = run.stdout
    except subprocess.TimeoutExpired as timeout:
        log = timeout.stdout.decode() if timeout.stdout else ""
        log += "\ntime-out after 300 s\n"
    (work / f"{name}.log").write_text(log)

    report = first_report(log)
    steps = len(re.findall(r"^(?:Rule|Startstate) .* fired\.$", log, re.M))
    caught = report is not None and expected in report
    return name, caught, report or "no error found", steps, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="planted faults of the state pipeline model")
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", action="append", default=[])
    arguments = parser.parse_args()

    model_text = pathlib.Path(arguments.model).read_text()
    out = pathlib.Path(arguments.out)
    faults = [f for f in FAULTS if not arguments.only or f[0] in arguments.only]
    if not faults:
        sys.exit("no fault selected")

    # Plant every fault before the first run, so a stale replacement stops
    # the target at once instead of after the runs of the faults before it.
    for name, _, changes in faults:
        plant(model_text, changes, name)

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda f: check(model_text, out, f), faults))

    missed = 0
    print(f"{'fault':36} {'result':7} {'steps':>5} {'time':>6}  first report")
    for name, caught, report, steps, seconds in results:
        missed += not caught
        print(f"{name:36} {'caught' if caught else 'MISSED':7} {steps:5d} "
              f"{seconds:5.0f}s  {report}")
    print(f"{len(results) - missed} of {len(results)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
