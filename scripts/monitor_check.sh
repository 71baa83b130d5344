#!/bin/sh
# Runs the record monitor's self-test (tb/monitor/rng_monitor_check_tb.sv)
# with Verilator: a rec_clk at its period after reset must pass, one at half
# its period after reset must fail, and a short period before reset has
# acted is not judged. Any other outcome, or a tool that is missing or
# fails, exits non-zero.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
work=${TMPDIR:-/tmp}/rng_monitor_check.$$
trap 'rm -rf "$work"' EXIT
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rng_monitor_check_tb \
  -Mdir "$work/obj" "$root/tb/rng_bench_pkg.sv" "$root/tb/rng_record_monitor.sv" \
  "$root/tb/monitor/rng_monitor_check_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
good=$("$work/obj/Vrng_monitor_check_tb" +bad=0 | sed -n 's/^END failures=//p')
bad=$("$work/obj/Vrng_monitor_check_tb" +bad=1 | sed -n 's/^END failures=//p')
if [ -z "$good" ] || [ -z "$bad" ]; then echo "MONITOR CHECK FAIL: a run did not finish"; exit 1; fi
if [ "$good" -ne 0 ]; then echo "MONITOR CHECK FAIL: $good failures in the run with rec_clk at its period after reset"; exit 1; fi
if [ "$bad" -eq 0 ]; then echo "MONITOR CHECK FAIL: no failure with rec_clk at half its period after reset"; exit 1; fi
echo "MONITOR CHECK PASS: 0 failures at the period, $bad at half the period after reset"
