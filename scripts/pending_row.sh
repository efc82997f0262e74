#!/usr/bin/env bash
# Project check against tb/pending
#
# Usage: pending_row.sh KEY COMMAND...
# A check that misses (exit 1) is OPEN when tb/pending has a row for KEY, and then exits 0.
# A check that cannot judge (any other failing exit) fails whatever the file holds, and a row
# whose check passes fails too, since the row must then be removed.
set -uo pipefail

key=$1
shift
pending=${PENDING:-tb/pending}

# Read the row
if [ ! -f "$pending" ]; then
  echo "pending: $pending is missing"
  exit 2
fi
row=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending")

# Run the check
"$@"
status=$?

# Judge it against the row
if [ "$status" -eq 0 ]; then
  if [ -n "$row" ]; then
    echo "pending: $key passes, so its row in $pending must be removed"
    exit 1
  fi
  exit 0
fi
if [ "$status" -eq 1 ] && [ -n "$row" ]; then
  echo "pending: $key OPEN: $row"
  exit 0
fi
if [ "$status" -eq 1 ]; then
  echo "pending: $key misses and has no row in $pending"
fi
exit "$status"
