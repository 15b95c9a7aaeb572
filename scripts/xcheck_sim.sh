#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${BUILD:-build}/xcheck
PLUSARGS=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) OUT=$2; shift 2 ;;
    --seed) PLUSARGS="$PLUSARGS +seed=$2"; shift 2 ;;
    --skip-reset) PLUSARGS="$PLUSARGS +skip_reset"; shift ;;
    *) echo "usage: $0 [--out DIR] [--seed N] [--skip-reset]"; exit 2 ;;
  esac
done
rm -rf "$OUT"
mkdir -p "$OUT"

# OUTPUTS THAT MUST BE KNOWN
# Checked in every cycle from the end of the power-up reset
CONTROL="disp_ready disp_credit iss_valid iss_dst_valid iss_src1_valid iss_src2_valid
  lsu_valid lsu_dst_valid lsu_src1_valid lsu_src2_valid
  axi_awready axi_wready axi_bvalid axi_arready axi_rvalid scan_out"
# Checked while their valid is asserted
QUALIFIED="axi_bresp axi_rresp axi_rdata iss_op iss_dst_tag iss_src1_tag iss_src2_tag
  lsu_op lsu_dst_tag lsu_src1_tag lsu_src2_tag"

# ELABORATION TO PLAIN VERILOG
# Icarus reads only part of the RTL's SystemVerilog, so Yosys elaborates it
# and writes it out again. The macros and the clock gate stay black boxes
# here and take their behavioural models in the simulation.
RTL=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODELS="models/fakeregfile_32x46.v models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_L.v"
if ! yosys -q -l "$OUT/yosys.log" -p "read_verilog -lib $MODELS; read_slang --top capua_iq $RTL; hierarchy -top capua_iq; proc; bwmuxmap; opt_clean; write_verilog -noattr $OUT/capua_iq_elab.v" > /dev/null 2>&1; then
  echo "xcheck_sim: FAIL (elaboration, see $OUT/yosys.log)"
  exit 1
fi

# SIMULATION
if ! iverilog -g2012 -o "$OUT/sim" -s xcheck_tb tb/xcheck_tb.sv "$OUT/capua_iq_elab.v" $MODELS > "$OUT/iverilog.log" 2>&1; then
  echo "xcheck_sim: FAIL (compile, see $OUT/iverilog.log)"
  exit 1
fi
timeout 900 vvp -n "$OUT/sim" $PLUSARGS > "$OUT/sim.log" 2>&1
status=$?

# VERDICT
grep '^UNKNOWN\|^xcheck_tb\|^checks start' "$OUT/sim.log" | head -24
failed=0
if [ $status != 0 ] || ! grep -q '^XCHECK PASS$' "$OUT/sim.log"; then
  failed=1
fi
for name in $CONTROL $QUALIFIED; do
  line=$(grep "^OUTPUT $name " "$OUT/sim.log")
  sampled=$(echo "$line" | awk '{ print $4 }')
  unknown=$(echo "$line" | awk '{ print $6 }')
  if [ -z "$line" ] || [ "$sampled" = 0 ] || [ "$unknown" != 0 ]; then
    echo "  $name: sampled ${sampled:-never}, unknown ${unknown:-?}"
    failed=1
  fi
done

if [ $failed != 0 ]; then
  echo "xcheck_sim: FAIL (log in $OUT/sim.log)"
  exit 1
fi
echo "xcheck_sim: PASS"
