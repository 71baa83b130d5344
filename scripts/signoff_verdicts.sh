#!/usr/bin/env bash
# Prints one line for each verdict of make signoff and exits 1 unless every
# one is a pass. A log without its verdict line counts as a failure, and so
# does a log that is not newer than STAMP, which make signoff touches when it
# starts: such a log was left by an earlier run.
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
signoff_dir=${SIGNOFF_DIR:-$project/build/signoff}
reports=${REPORTS:-$signoff_dir/scripts}
build=${BUILD:-$project/build}
stamp=${STAMP:?STAMP names the file that make signoff touches at its start}
failed=0

if [ ! -f "$stamp" ]; then
  echo "FAIL start stamp $stamp is missing"
  failed=1
fi

# name, log, pattern of its verdict line, pattern of a pass
verdict() {
  local line stale=0
  line=$(grep -E "$3" "$2" 2>/dev/null | tail -1)
  if [ -z "$line" ]; then
    line="no verdict in $2"
  elif [ ! "$2" -nt "$stamp" ]; then
    line="older than this run's start: $2"
    stale=1
  fi
  if [ $stale -eq 0 ] && echo "$line" | grep -qE "$4"; then
    printf '%-4s %-22s %s\n' PASS "$1" "$line"
  else
    printf '%-4s %-22s %s\n' FAIL "$1" "$line"
    failed=1
  fi
}

for level in rng_channel rng_top; do
  verdict "$level sign-off" "$signoff_dir/$level.log" '^SIGNOFF ' '^SIGNOFF PASS'
done

for mode in func shift; do
  for corner in slow fast; do
    verdict "flat $mode $corner" "$reports/flat_${mode}_$corner.log" '^FLAT (PASS|FAIL)' '^FLAT PASS'
  done
done

for corner in slow fast; do
  verdict "clocks $corner" "$reports/clocks_$corner.log" '^CLOCKS (PASS|FAIL)' '^CLOCKS PASS'
  verdict "spread $corner" "$reports/spread_report_$corner.log" '^SPREAD (PASS|FAIL)' '^SPREAD PASS'
done

for level in rng_channel rng_top; do
  verdict "scan shift $level" "$reports/scan_$level.log" '^SCAN (PASS|FAIL)' '^SCAN PASS'
done

for level in rng_channel rng_top; do
  verdict "antenna GDS $level" "$reports/antenna_$level.log" '^ANTENNA (PASS|FAIL)' '^ANTENNA PASS'
done

verdict "four-state" "$reports/xprop.log" '^XPROP (PASS|FAIL)' '^XPROP PASS$'
verdict "IR split" "$reports/ir_split.log" '^IR SPLIT (PASS|FAIL)' '^IR SPLIT PASS'
verdict "floorplan rng_channel" "$build/channel/reports/check_floorplan.txt" 'failed$' ': 0 failed$'
verdict "floorplan rng_top" "$build/top/reports/check_floorplan.txt" 'failed$' ': 0 failed$'

if [ $failed -ne 0 ]; then
  echo "make signoff: FAIL"
  exit 1
fi
echo "make signoff: PASS"
