#!/bin/bash
set -uo pipefail
export LC_ALL=C

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
out=""
break_chain=""
while [ $# -gt 0 ]; do
  case $1 in
    --break) break_chain=$2; shift 2 ;;
    *) if [ -z "$netlist" ]; then netlist=$1; else out=$1; fi; shift ;;
  esac
done
out=${out:-build/scan_shift}

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ -n "$netlist" ] || fail "usage: scripts/scan_shift_sim.sh NETLIST [OUTPUT_DIR] [--break CHAIN]"
[ -f "$netlist" ] || fail "netlist $netlist not found"
mkdir -p "$out"
rm -rf "$out/obj"

# NETLIST COPY
# A net that shares its name with an instance is renamed, because Verilog
# keeps both in one name space and the simulators reject the clash. With --break, the scan input of the middle flop of one
# chain is tied to scan_en, so the chain can be seen to fail.
python3 - "$netlist" "$out/netlist.v" "$out/cell_types" "$break_chain" <<'EOF' || fail "netlist copy failed"
import re
import sys

source, target, types_file, break_chain = sys.argv[1:5]
text = open(source).read()

instance_pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign'}

instances = {}
for match in instance_pattern.finditer(text):
    if match.group(1) in keywords:
        continue
    pins = {}
    for pin in pin_pattern.finditer(match.group(3)):
        pins[pin.group(1)] = pin.group(2)
    instances[match.group(2)] = (match.group(1), pins)

with open(types_file, 'w') as types:
    types.write('\n'.join(sorted({cell for cell, _ in instances.values()})) + '\n')

# Same name for a net and an instance
nets = set(re.findall(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;', text, re.M))
for name in sorted(nets & set(instances)):
    print(f"warning: net {name} shares its name with an instance, renamed {name}_net in the simulation copy")
    escaped = re.escape(name)
    text = re.sub(r'(^\s*wire\s+)' + escaped + r'(\s*;)', r'\g<1>' + name + r'_net\g<2>', text, flags=re.M)
    text = re.sub(r'\(\s*' + escaped + r'\s*\)', '(' + name + '_net)', text)

if break_chain:
    # Walk back from the chain's output through buffers, latches and flops
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ('Y', 'Q', 'QN'):
            if pin in pins:
                drivers[pins[pin]] = name
    net = f'scan_out[{break_chain}]'
    flops = []
    while net in drivers and len(flops) < 100000:
        cell, pins = instances[drivers[net]]
        if cell.startswith('SDFH'):
            flops.append(drivers[net])
            net = pins['SI']
        elif 'D' in pins:
            net = pins['D']
        elif 'A' in pins:
            net = pins['A']
        else:
            break
    if not flops:
        sys.exit(f"no flop found behind scan_out[{break_chain}]")
    victim = flops[len(flops) // 2]

    block = re.search(r'\s' + re.escape(victim) + r'\s*\((.*?)\);', text, re.S)
    pin = re.search(r'\.SI\s*\(\s*([^()]*?)\s*\)', block.group(1))
    start = block.start(1) + pin.start(1)
    text = text[:start] + 'scan_en' + text[block.start(1) + pin.end(1):]
    print(f"break: chain {break_chain}, flop {victim} ({len(flops) // 2 + 1} of {len(flops)} from scan_out), SI {pin.group(1)} -> scan_en")

open(target, 'w').write(text)
EOF

flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_[A-Z]+\s' "$out/netlist.v")
echo "netlist: $netlist"
echo "scan flops: $flops"
[ "$flops" -gt 0 ] || fail "no SDFH flops in the netlist"
grep -oE '^\s*DLLx[0-9]+_ASAP7_75t_[A-Z]+\s+\S+' "$out/netlist.v" | awk '{print "lockup latch: " $2}'

# CELL MODELS
# Cell behaviour comes from the Liberty functions of the slow libraries. The
# clock gate has no function there, so the project's own model stands in.
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
reads=""
for family in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT SLVT; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$lib" ] || fail "no $family $flavour library in $lib_dir"
    reads="$reads read_liberty -ignore_miss_func $lib;"
  done
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || fail "yosys could not read the libraries, see $out/cells.log"

# Physical-only cells have no ports in the netlist
grep -E '^(TAPCELL|FILLER|DECAP)' "$out/cell_types" | sed 's/.*/module &();\nendmodule/' > "$out/physical.v"

# Clock gates of other threshold voltages, swapped in by the ECO, behave as the LVT gate
sed -n 's/^\(ICGx1_ASAP7_75t_[A-Z]*\)$/\1/p' "$out/cell_types" | grep -vx ICGx1_ASAP7_75t_L | while read -r gate; do
  printf 'module %s (output GCLK, input CLK, input ENA, input SE);\n  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));\nendmodule\n' "$gate"
done > "$out/gates.v"

models=("$out/cells.v" "$out/physical.v" "$out/gates.v" "$root/tb/models/ICGx1_ASAP7_75t_L.v" "$root"/models/*.v)
missing=$(comm -23 "$out/cell_types" <(sed -n 's/^module \([A-Za-z0-9_$]*\).*/\1/p' "${models[@]}" | sort -u))
[ -z "$missing" ] || fail "no model for: $(echo $missing)"

# BUILD
start=$SECONDS
verilator --binary --timing -j "${NUM_CORES:-8}" --top-module scan_shift_tb -GFLOPS="$flops" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --Mdir "$out/obj" \
  "${models[@]}" "$out/netlist.v" "$root/tb/scan_shift_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "verilator build failed, see $out/build.log"; }
echo "build: $((SECONDS - start)) s"

# SHIFT
start=$SECONDS
"$out/obj/Vscan_shift_tb" > "$out/run.log" 2>&1
status=$?
grep -vE '^- ' "$out/run.log"
echo "simulation: $((SECONDS - start)) s"
[ $status = 0 ] || fail "simulation exited with $status"
grep -q '^SCAN SHIFT PASS' "$out/run.log" || exit 1
