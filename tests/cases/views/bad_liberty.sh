#!/bin/bash
# Liberty views that the view check must refuse

set -euo pipefail
case_name=$1
work=$2
mkdir -p "$work"

# Make the bad view, and its early view
early="$VIEWS/tte_peer/tte_peer_slow_early.lib"
expect='Liberty: '
case $case_name in

  # The partition's fast views in place of its slow ones
  wrong_corner)
    cp "$VIEWS/tte_peer/tte_peer_fast.lib" "$work/tte_peer_bad.lib"
    early="$VIEWS/tte_peer/tte_peer_fast_early.lib"
    ;;

  # The slow view read for hold as well, as though it had no early view
  late_as_early)
    cp "$VIEWS/tte_peer/tte_peer_slow.lib" "$work/tte_peer_bad.lib"
    early="$VIEWS/tte_peer/tte_peer_slow.lib"
    expect=' min (rise|fall): view'
    ;;

  # The slow view with the rising setup of win_valid 5 ps later than characterized
  # The falling edge's setup is larger and binds, so only a check of each edge on its own sees it.
  shifted_arc)
    expect='win_valid max rise'
    python3 - "$VIEWS/tte_peer/tte_peer_slow.lib" "$work/tte_peer_bad.lib" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r'pin\("win_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([\d.]+)"\)',
                text, re.S)
if not pin:
    sys.exit("bad_liberty: no setup arc of win_valid")
value = float(pin.group(1))
start, end = pin.span(1)
open(sys.argv[2], "w").write(text[:start] + f"{value + 5:.5f}" + text[end:])
print(f"bad_liberty: win_valid rising setup moved from {value:.2f} to {value + 5:.2f} ps")
PYTHON
    ;;
  *)
    echo "bad_liberty: no case $case_name"
    exit 2
    ;;
esac

# Time the bad view against the database's tables at the slow corner
cp "$VIEW_CHECK/tte_peer_func_slow.layout.txt" "$work/"
env DESIGN=tte_peer CORNER=slow LIBS="$VIEW_LIBS" MODEL_LIB="$work/tte_peer_bad.lib" MODEL_EARLY_LIB="$early" \
  PORTS_NETLIST="$VIEW_NETLIST" \
  VIEW_SDC="$VIEW_SDC" INPUT_TRANSITION_PS="$VIEW_INPUT_TRANSITION_PS" SLACKS="$work/tte_peer_func_slow.model.txt" \
  ${STA:-sta} -no_init -no_splash -threads 4 -exit flow/views/timing.tcl > "$work/timing.log" 2>&1

# Expect the check to fail
if python3 flow/views/check_views.py --only-liberty --views "$VIEWS" --check "$work" --levels tte_peer --corners slow \
    --resets core_rst_n ring_rst_n rx_rst_n --lib-tolerance "$VIEW_LIB_TOLERANCE_PS" --report "$work/report.txt" > "$work/check.log" 2>&1; then
  echo "bad_liberty: the view check passed the $case_name view"
  exit 1
fi
grep -m3 'FAIL' "$work/check.log" | sed 's/^/bad_liberty: /'
if ! grep -qE "FAIL.*$expect" "$work/check.log"; then
  echo "bad_liberty: the view check failed on the $case_name view, but not on '$expect'"
  exit 1
fi
echo "bad_liberty: the view check failed on the $case_name view, as it must"
