# Hold check of nextpnr-ecp5 in the place-and-route flow

## 1 What the source shows

Read from YosysHQ/nextpnr at commit a0356aa0fcf38e0a931e95be8492f0c45550577f
(`common/kernel/timing.cc`, `common/kernel/timing_log.cc`), the stored
version closest to the 0.11 release that holds the hold report strings of
the installed binary, with `common/kernel/command.cc` at 086bec98 (it has
`--placer-heap-no-ctrl-set` like the binary). Neither stored version is
exactly the binary's (the binary has no `--slack_redist_iter`, which
086bec98 still reads), so every finding below was checked on the installed
binary (section 2), which is what the flow relies on.

- `timing_analysis()` (timing.cc) sets `tmg.setup_only = false` and
  `tmg.with_clock_skew = true` with no condition. No option or setting
  enables or disables the hold check: `--timing-allow-fail`
  (`timing/allowFail`) only turns its errors into warnings.
- `TimingAnalyser::build_crit_path_reports()` calls
  `get_min_delay_violations()` when `setup_only` is false. That function
  takes every endpoint of class `TMG_REGISTER_INPUT`, skips launch domains
  that are asynchronous, skips launch/capture pairs that are neither the same
  domain nor in `clock_delays` (related clocks), and keeps paths with
  `hold_slack = arr.min - req.max + clock_to_clock <= 0`. Clock skew enters
  through the route delay of the launch and capture clock pins
  (`walk_forward`, `walk_backward`, segment `clk-skew`).
- `log_crit_paths()` (timing_log.cc) prints
  `%zu Hold/min time violations (showing 10 worst paths):` and one
  `Hold/min time violation for clock '...'` (same domain) or
  `... for path '...' -> '...'` (related clocks) per path, as errors or
  under `timing/allowFail` as warnings, **only when the count is above
  zero**. It prints nothing for a clean run.
- `log_crit_paths()` runs only when `timing_analysis()` is called with
  `print_path`, which is the final analysis of the router (after
  `Routing complete.` and `Checksum`); the post-placement analysis prints
  Fmax only. `Context::log_timing_results()` prints the critical path
  reports, then the hold section, then the `Max frequency` lines
  (`log_fmax`).
- An error of `log_nonfatal_error` makes nextpnr end with status 1 after
  writing all outputs (`had_nonfatal_error`, command.cc).
- The JSON report (`--report`) has no hold field: report.json holds
  `critical_paths`, `fmax` and `utilization` only, with or without
  violations. The Python API exposes `ctx.timing_result` with
  `clock_fmax` and `detailed_net_timings`, not the violations, so a
  `--post-route` hook cannot read them.

## 2 Small runs on this binary

nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8`, synthesized with
`yosys -p "synth_ecp5 -nowidelut -json x.json"`, in a scratch folder outside
the repository.

| Design | Options | Status | Hold lines in the log |
|---|---|---|---|
| good.v, 8-bit shift register, one clock | default | 0 | none; `Critical path report` lines after `Routing complete.`, then `Max frequency` |
| shift.v, 256-bit shift register, one clock | `--no-promote-globals` | 1 | `4 Hold/min time violations`, 4 x `ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN'` |
| the same | `--no-promote-globals --router router2` | 1 | 3 violations (router2 ends with router1, whose final analysis prints them) |
| the same | `--no-promote-globals --timing-allow-fail` | 0 | 4 violations as `Warning:` lines |
| the same | default (clock on a global) | 0 | none |
| rel.v, chain alternating between clk and clk_b = clk ^ inv (LUT) | `--no-promote-globals`, seeds 1 to 3 | 1 | 127, 21, 127 violations, all `for path` between the two clocks |
| unrel.v, the same chain on two clock pins | `--no-promote-globals`, seeds 1 to 3 | 0 | none |
| neg.v, the same chain on posedge and negedge of one clock | `--no-promote-globals`, seeds 1 to 3 | 0 | none |

The worst path of shift.v:

    ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
    Info:   clk-skew -0.61 -0.61 Net clk$TRELLIS_IO_IN (121,8) -> (120,8)
    Info:   clk-to-q  0.33 -0.28 Source sr_TRELLIS_FF_Q_234.Q
    Info:    routing  0.37  0.09 Net sr[233] (121,8) -> (120,8)
    Info:       hold -0.23 -0.14 Source sr_TRELLIS_FF_Q_235.M

A `--post-route` hook (exp/clkdelay.py) printed the route delay of the clock
net to the 256 flip-flop clock pins: 0.433 to 1.603 ns with the clock in the
fabric, 0.000 to 0.000 ns with the clock on a promoted global. The timing
model gives a global clock no skew, so shift.v has no violation there.

The routed logs of efc8777 (variant A seeds 1 to 4, variant B seeds 2 and 3) show
critical path reports and Max frequency lines after `Routing complete.` and
no hold section: the check ran and found nothing. Seeds 1 and 4 of variant B
never completed routing and are refused.

## 3 The flow

No option is needed, since the check always runs after routing; the flow
must not pass `--timing-allow-fail`, and does not.
`scripts/flow_report.py --hold LOG` takes the last `Routing complete.` of the
log, requires critical path reports after it followed by `Max frequency`
lines (the hold section sits between them), and reads the count and the
worst path from that span. It fails on any violation, on a log without the
post-route report or cut off before its Max frequency lines, and, given
`--nextpnr-version`, on a version other than the one whose layout was
verified here (0.11.1), since older nextpnr prints the same critical path
reports with no hold check at all. flow/pnr.sh runs it after routing and
before the bitstream, so a hold failure fails the run even under
`--timing-allow-fail`; a run with violations also fails earlier on the
`ERROR` lines, which are never counted as timing-only. The excerpt of each
run has the line `Hold check (nextpnr, after routing): N violations, ...`.

Run through the changed flow/pnr.sh on a copy of the tree (a 256-bit shift
register on clk_ref as hcfw_top, FLOORPLAN=0), with a wrapper adding
`--no-promote-globals`:
seeds 2 and 3 routed clean (`0 violations, PASS`, bitstream written), seed 4
failed (`1 violations, worst -0.09 ns`, `pnr-a: FAIL`, no bitstream), seed 5
failed with 3 violations; seed 4 again with `--timing-allow-fail` added
ended in `pnr-a: FAIL, hold check`, no bitstream. Without the wrapper,
seed 1 routed clean.

tests/unit/flow_scripts checks the log reader on typed logs in
tests/cases/flow_hold: pass.log (clean), fail.log (2 violations, worst
-0.14 ns), missing.log (cut off before the Max frequency lines), and the
older tests/cases/flow_report/nextpnr.log (no routing at all).

## 4 What nextpnr does not check for hold

- **I/O paths.** TRELLIS_IO `O` is a `TMG_STARTPOINT` and `I`/`T` are
  `TMG_ENDPOINT`, so pad-to-register paths start in the asynchronous domain
  (skipped) and register-to-pad paths end at an endpoint that is not a
  register input (skipped). The LPF reader takes only LOCATE, IOBUF,
  FREQUENCY, BLOCK and SYSCONFIG (ecp5/lpf.cc), so there is no input or
  output delay to check against either. RGMII and SRAM pin hold, at the
  FPGA and at the PHY or SRAM, stays a hand budget (specification 11.3);
  runs/io-registers.md checks that these pins at least go through their
  I/O registers.
- **Unrelated clocks.** A pair of different clocks is checked only when
  `identify_related_domains()` finds exactly one common driver net,
  walking back through combinational outputs. EHXPLLL ports are
  `TMG_IGNORE`, so the PLL outputs (tx_clk and core_clk of one PLL, state_clk
  and sram_clk_shifted of the other) are unrelated to each other and to
  clk_ref, as are the eight rgmii_rxc pins. No hcfw log has a
  `Clock to clock delay` line, so no crossing of hcfw is checked for hold.
  unrel.v showed no hold report where rel.v, the same chain with a LUT clock,
  showed 21 to 127.
- **Opposite edges of one clock.** Posedge and negedge are separate domains
  and a clock is never related to itself, so posedge-to-negedge paths (the
  `drive_follow` flip-flops of sram_ctrl on the falling edge of state_clk)
  are not checked; neg.v showed no report. They have half a period of margin.
- **Global clock skew.** The route delay of a promoted global clock is 0 to
  every sink (section 2), so skew is zero for every hcfw clock; the check
  covers clk-to-q plus routing against the hold time, and skew only on
  clocks routed in the fabric.
- **Corners.** Routing has one delay used as minimum and maximum and cells
  take the min values of the one speed-grade database; there is no fast
  corner.
- **Asynchronous paths**: resets and other `TMG_STARTPOINT`/`TMG_ENDPOINT`
  ports, and cells of class `TMG_IGNORE`.
- **Before routing and in pack-only runs** nothing is printed; the report
  JSON never has it.
- nextpnr does not repair hold: the router adds no delay to short paths.

The related-clock result is not relied on: in rel.v the `clk-to-clk` term
was -0.18 ns (the LUT delay) on paths launched by the later clock clk_b,
that is, the source adds capture-minus-launch clock delay to the hold
slack where a later launch clock should add margin. Whether that sign is
wrong was not settled here; hcfw has no related pair.
