#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${BUILD:-build}/formal
rm -rf "$OUT"
mkdir -p "$OUT"

# SPLIT READ OF THE EVENT COUNTERS
sby --prefix "$OUT/csr_counter_read" formal/csr_counter_read.sby > "$OUT/csr_counter_read.log" 2>&1
status=$?

for task in pdr induction cover; do
  result=$(cat "$OUT/csr_counter_read_$task/status" 2>/dev/null || echo "no result")
  echo "csr_counter_read $task: $result"
  case $result in
    PASS*) ;;
    *) status=1 ;;
  esac
done

exit $status
