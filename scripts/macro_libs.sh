#!/bin/bash
# Run-time copies of the register files' Liberty without internal power, for sign-off's power and
# IR runs. The requirements assume 1.2 mW per 128x64 and 0.6 mW per 32x46 register file, which the
# limits add to each instance, while the kit's Liberty also charges 1.35 pJ on every clock pin
# edge. Timing tables are left as they are.
set -euo pipefail

PLATFORM_LIB=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
OUT=${1:-build/macro_libs}
mkdir -p "$OUT"

for name in fakeregfile_128x64 fakeregfile_32x46; do
  source_lib=$PLATFORM_LIB/$name.lib
  if [ ! -f "$source_lib" ]; then
    echo "macro_libs: $source_lib not found" >&2
    exit 1
  fi
  sed -e '/_power(/,/}/ s/values *("[^"]*")/values ("0, 0")/' "$source_lib" > "$OUT/$name.lib"

  # Every energy table must be zeroed, and the timing must be untouched.
  tables=$(grep -c -E '(rise|fall)_power\(' "$source_lib" || true)
  zeroed=$(grep -c 'values ("0, 0")' "$OUT/$name.lib" || true)
  changed=$(diff "$source_lib" "$OUT/$name.lib" | grep -c '^>' || true)
  if [ "$tables" -eq 0 ] || [ "$zeroed" -lt "$tables" ] || [ "$changed" -gt "$tables" ]; then
    echo "macro_libs: $name has $tables energy tables, $zeroed zeroed, $changed lines changed" >&2
    exit 1
  fi
  echo "macro_libs: $name, $tables energy tables zeroed"
done
