#!/bin/bash
# Sign-off of the routed design: the sign-off command in full, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
export NUM_CORES=${NUM_CORES:-8}
CONFIG=signoff/capua_iq.toml
RESULTS=$BUILD/flow/results/asap7/capua_iq/base
OUT=$BUILD/signoff
mkdir -p "$OUT"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED (log $OUT/$name.log)"
    tail -5 "$OUT/$name.log"
    failed=$((failed + 1))
  fi
}

# SIGN-OFF COMMAND
# RECORD=1 renews runs/signoff.csv after a change that moves the main figures.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
step macro_libs bash scripts/macro_libs.sh build/macro_libs

# The sign-off command reads none of the hand-off views, so they are written beside it.
make --no-print-directory -j 3 views BUILD="$BUILD" > "$OUT/views_make.log" 2>&1 &
views_job=$!
wait_views() {
  wait "$views_job"
  local status=$?
  cat "$OUT/views_make.log"
  return $status
}
# Only SIGNOFF PASS passes. With a miss listed in signoff/pending the command ends with SIGNOFF OPEN
# and exits with 0.
run_signoff() {
  signoff run $CONFIG -j "$NUM_CORES" "${record[@]}" --out "$OUT/capua_iq" > "$OUT/signoff_command.log" 2>&1
  local status=$?
  cat "$OUT/signoff_command.log"
  [ "$status" = 0 ] && grep -q '^SIGNOFF PASS ' "$OUT/signoff_command.log"
}
step signoff run_signoff
tail -1 "$OUT/signoff.log"

# OWN CHECKS
step scan_shift bash scripts/scan_shift_sim.sh "$RESULTS/6_final.v" "$BUILD/scan_shift"
step layout_rules make --no-print-directory check-layout BUILD="$BUILD"
step four_state bash scripts/xcheck_sim.sh --out "$BUILD/xcheck"
step formal env BUILD="$BUILD" bash scripts/formal.sh
step entries bash scripts/entries_sim.sh --out "$BUILD/entries"
step views wait_views

# Here rather than in make views, so that a view that reads back wrong is listed with the other misses.
# Both corners run even when the first one fails.
step views_check make --no-print-directory -k views-check BUILD="$BUILD"
step views_check_test make --no-print-directory views-check-test BUILD="$BUILD"
step clock_pair make --no-print-directory -k clock-pair BUILD="$BUILD"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
