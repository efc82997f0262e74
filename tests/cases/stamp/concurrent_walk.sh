#!/usr/bin/env bash
# Concurrent walk of stage stamps
# Builds a chain of four stages once, then lets four makes walk it at the same time, five times
# over, as the checks' own makes walk the flow's stamps beside make signoff. Nothing changed, so
# any stage that runs again, and any make that stops with an error, is a fault.
# usage: concurrent_walk.sh STAMP_MK WORK
# exit 0: no stage ran again and every make ended cleanly; 1: a fault; 2: the walk could not run
set -u
if [ $# -ne 2 ]; then
  echo "usage: concurrent_walk.sh STAMP_MK WORK" >&2
  exit 2
fi
stamp_mk=$1
work=$2
chain=tests/cases/stamp/chain.mk
makes=4
trials=5

if [ ! -s "$stamp_mk" ] || [ ! -s "$chain" ]; then
  echo "stamp_walk: $stamp_mk or $chain is missing"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work"

# 64 MB a stage, so that each stamp takes a tenth of a second to hash
head -c 64M /dev/urandom > "$work/input" || exit 2
if ! make -f "$chain" STAMP_MK="$stamp_mk" WORK="$work" all > "$work/first.log" 2>&1; then
  echo "stamp_walk: the first build failed, see $work/first.log"
  exit 2
fi
built=$(grep -c '^stage: ' "$work/first.log")
if [ "$built" -ne 4 ]; then
  echo "stamp_walk: the first build ran $built stages, not 4"
  exit 2
fi

reruns=0
errors=0
for trial in $(seq 1 $trials); do
  pids=()
  failed=0
  for k in $(seq 1 $makes); do
    make -f "$chain" STAMP_MK="$stamp_mk" WORK="$work" all > "$work/walk_${trial}_$k.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=$((failed + 1))
  done
  runs=$(cat "$work"/walk_${trial}_*.log | grep -c '^stage: ')
  echo "stamp_walk: trial $trial: $makes makes at once, $runs stages ran again, $failed makes stopped with an error"
  reruns=$((reruns + runs))
  errors=$((errors + failed))
done

if [ "$reruns" -gt 0 ] || [ "$errors" -gt 0 ]; then
  echo "stamp_walk: FAIL, $reruns stage runs and $errors failed makes over $trials trials with nothing changed ($stamp_mk)"
  exit 1
fi
echo "stamp_walk: PASS, no stage ran again over $trials trials of $makes makes ($stamp_mk)"
exit 0
