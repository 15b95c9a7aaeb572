#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${BUILD:-build}/entries
SIZES="12 24"
DISPATCH_TARGET=6.0
ISSUE_TARGET=8.0
while [ $# -gt 0 ]; do
  case $1 in
    --out) OUT=$2; shift 2 ;;
    --entries) SIZES=$2; shift 2 ;;
    --dispatch-target) DISPATCH_TARGET=$2; shift 2 ;;
    --issue-target) ISSUE_TARGET=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--entries \"12 24\"] [--dispatch-target N] [--issue-target N]"; exit 2 ;;
  esac
done
mkdir -p "$OUT"

# SOURCES FROM DESIGN.JSON
RTL=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
PERIOD=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

failed=0
for entries in $SIZES; do
  dir=$OUT/entries_$entries
  rm -rf "$dir"
  mkdir -p "$dir"

  # BENCH TOP WITH THE SIZE SET
  # Verilator takes -G only on the top and no defparam below the first
  # level, so the bench top is copied here with the parameter on dut.
  top=$dir/capua_iq_tb.sv
  sed "s/^  capua_iq dut (/  capua_iq #(.ENTRIES($entries)) dut (/" tb/capua_iq_tb.sv > "$top"
  if [ "$(grep -c "capua_iq #(.ENTRIES($entries)) dut (" "$top")" != 1 ]; then
    echo "entries_sim: ENTRIES $entries: dut instance not found in tb/capua_iq_tb.sv"
    failed=1
    continue
  fi
  files=""
  for f in $BENCH; do
    if [ "$f" = tb/capua_iq_tb.sv ]; then
      files="$files $top"
    else
      files="$files $f"
    fi
  done

  # BUILD
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --top-module capua_iq_tb --Mdir "$dir/obj" -j "${NUM_CORES:-4}" -o sim \
      models/*.v tb/models/*.v $RTL $files > "$dir/build.log" 2>&1; then
    echo "entries_sim: ENTRIES $entries: build failed, see $dir/build.log"
    failed=1
    continue
  fi

  # SUSTAINED WORKLOAD
  timeout 300 "$dir/obj/sim" +test=workload +period_ns="$PERIOD" > "$dir/workload.log" 2>&1
  status=$?
  log=$dir/workload.log
  size=$(sed -n 's/^design has \([0-9]*\) entries per queue$/\1/p' "$log")
  dispatch=$(sed -n 's/^FIGURE dispatch_per_cycle \([0-9.]*\)$/\1/p' "$log")
  issue=$(sed -n 's/^FIGURE issue_per_cycle \([0-9.]*\)$/\1/p' "$log")
  events=$(grep '^model events:' "$log" | sed 's/^model events: //')
  verdict=pass

  # Verilator adds its own report lines, which begin with "- ", after the
  # bench's last line.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict="bench failed (exit $status)"
  elif [ "$size" != "$entries" ]; then
    verdict="design reports ${size:-no} entries"
  elif [ -z "$dispatch" ] || [ -z "$issue" ]; then
    verdict="no throughput figures"
  elif ! awk -v a="$dispatch" -v b="$DISPATCH_TARGET" 'BEGIN { exit !(a + 0 >= b + 0) }'; then
    verdict="dispatch $dispatch per cycle below $DISPATCH_TARGET"
  elif ! awk -v a="$issue" -v b="$ISSUE_TARGET" 'BEGIN { exit !(a + 0 >= b + 0) }'; then
    verdict="issue $issue per cycle below $ISSUE_TARGET"
  fi
  echo "ENTRIES $entries: dispatch ${dispatch:-?} per cycle (target $DISPATCH_TARGET), issue ${issue:-?} per cycle (target $ISSUE_TARGET): $verdict"
  echo "  $events"
  [ "$verdict" = pass ] || failed=1
done

if [ $failed != 0 ]; then
  echo "entries_sim: FAIL (logs in $OUT)"
  exit 1
fi
echo "entries_sim: PASS"
