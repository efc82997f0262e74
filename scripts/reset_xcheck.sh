#!/usr/bin/env bash
# Reset four-state check

set -u -o pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "reset_xcheck: usage: reset_xcheck.sh [--never-reset PORT] [tte_top] [tte_peer]"
  echo "reset_xcheck: 0 passed, 1 failed"
  exit 2
}

never_reset=""
levels=()
while [ $# -gt 0 ]; do
  case "$1" in
    --never-reset)
      [ $# -ge 2 ] && [ -n "$2" ] || usage
      never_reset="$2"
      shift 2
      ;;
    tte_top|tte_peer)
      levels+=("$1")
      shift
      ;;
    *)
      usage
      ;;
  esac
done
if [ ${#levels[@]} -eq 0 ]; then
  levels=(tte_top tte_peer)
fi

passed=0
failed=0

# Name the sources, bench and outputs of each level
level_config() {
  case "$1" in
    tte_top)
      design_file=design.json
      models="tb/models/ICGx1_ASAP7_75t_R.sv rtl/top/models/fakeram_256x64.sv rtl/top/models/fakeram7_64x256.sv"
      expected_outputs=4
      ;;
    tte_peer)
      design_file=designs/tte_peer.json
      models="tb/models/ICGx1_ASAP7_75t_R.sv"
      expected_outputs=6
      ;;
  esac
  bench=tests/cases/xcheck/$1_xcheck_tb.sv
}

fail_level() {
  echo "reset_xcheck: $1: $2"
  failed=$((failed + 1))
}

for level in "${levels[@]}"; do
  level_config "$level"
  work=build/checks/xcheck/$level${never_reset:+-never-$never_reset}
  mkdir -p "$work"
  rm -f "$work"/*.v "$work"/*.vvp "$work"/*.log

  # List the design's own files
  if ! files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design_file"); then
    fail_level "$level" "cannot read the file list of $design_file"
    continue
  fi

  # Elaborate with the synthesis front end
  # Icarus 13 cannot read the RTL's arrays of packed structures or array parameters, so read_slang
  # elaborates the sources and Icarus simulates the result. A multiplexer with an unknown select
  # then gives X wherever its inputs differ, as gates do, where an RTL if would take the else branch.
  echo "reset_xcheck: $level: elaborating $(echo $models $files | wc -w) files"
  if ! yosys -p "read_slang --top $level --ignore-assertions $models $files;
      hierarchy -check -top $level; proc; opt_clean; write_verilog -noattr $work/$level.v" \
      > "$work/elaborate.log" 2>&1; then
    tail -n 5 "$work/elaborate.log"
    fail_level "$level" "elaboration failed, see $work/elaborate.log"
    continue
  fi

  # Build the bench
  echo "reset_xcheck: $level: building $bench with iverilog -g2012"
  if ! iverilog -g2012 -o "$work/$level.vvp" -s "${level}_xcheck_tb" "$work/$level.v" "$bench" \
      > "$work/build.log" 2>&1; then
    tail -n 5 "$work/build.log"
    fail_level "$level" "build failed, see $work/build.log"
    continue
  fi

  # Simulate reset, release and 2 us of quiet operation
  echo "reset_xcheck: $level: simulating"
  plusargs=()
  if [ -n "$never_reset" ]; then
    plusargs+=("+never_reset=$never_reset")
  fi
  timeout 1800 vvp -n "$work/$level.vvp" "${plusargs[@]}" 2>&1 | tee "$work/simulate.log"
  status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    fail_level "$level" "simulation ended with status $status"
    continue
  fi

  # Count the verdicts
  level_passed=$(grep -c "^xcheck: result $level .* pass," "$work/simulate.log")
  level_failed=$(grep -c "^xcheck: result $level .* FAIL," "$work/simulate.log")
  if ! grep -q "^xcheck: done $level $expected_outputs outputs [1-9]" "$work/simulate.log" \
      || [ $((level_passed + level_failed)) -ne "$expected_outputs" ]; then
    fail_level "$level" "the bench did not finish with $expected_outputs verdicts"
    continue
  fi
  passed=$((passed + level_passed))
  failed=$((failed + level_failed))
done

echo "reset_xcheck: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
