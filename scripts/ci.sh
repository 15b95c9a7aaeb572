#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
export NUM_CORES=${NUM_CORES:-8}
CONFIG=signoff/capua_iq.toml
RESULTS=$BUILD/flow/results/asap7/capua_iq/base
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
  fi
}

# REGISTER FILE VIEWS
# Sign-off reads the register files through run-time copies of their Liberty (signoff/capua_iq.toml).
step macro_libs bash scripts/macro_libs.sh "$BUILD/macro_libs"

# FUNCTION
step function signoff run $CONFIG -j "$NUM_CORES" --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci_function"
step four_state bash scripts/xcheck_sim.sh --out "$BUILD/xcheck"
step formal env BUILD="$BUILD" bash scripts/formal.sh

# FLOW THROUGH GLOBAL PLACEMENT
step flow make global-place BUILD="$BUILD"
if [ -f "$RESULTS/3_3_place_gp.odb" ]; then
  step gate scripts/flow_gate.sh "$RESULTS/3_3_place_gp.odb"
  step early signoff run $CONFIG -j "$NUM_CORES" --early "$RESULTS/3_3_place_gp.odb" --out "$BUILD/signoff/ci_early"
  step floorplan make -f flow/Makefile.flow BUILD="$BUILD/flow" check-floorplan
else
  echo "=== gate: FAILED (no placed database)"
  echo "=== early: FAILED (no placed database)"
  echo "=== floorplan: FAILED (no placed database)"
  failed=$((failed + 3))
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
