#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/protocol}
limit=${MODEL_LIMIT:-300}
mkdir -p "$out"
status=0

# build one model and run it; expect "pass" or the text of the failure it must show
check() {
    name=$1
    model=$2
    expect=$3
    rumur --output "$out/$name.c" "$model" || { echo "$name: rumur failed"; status=1; return; }
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "$name: cc failed"; status=1; return; }
    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]+[0-9]+ states,' "$out/$name.log" | awk '{print $1}')
    if [ "$code" -eq 124 ]; then
        echo "$name: FAIL, stopped after $limit s"
        status=1
    elif [ "$expect" = pass ]; then
        if [ "$code" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
            echo "$name: pass, $states states, $seconds s"
        else
            echo "$name: FAIL, $(grep -m1 -E 'failed|Assertion|undefined|error' "$out/$name.log")"
            status=1
        fi
    elif grep -q "$expect" "$out/$name.log"; then
        echo "$name: counterexample as expected ($expect), $states states, $seconds s"
    else
        echo "$name: FAIL, expected a counterexample with \"$expect\""
        status=1
    fi
}

# copy a model with one constant changed
variant() {
    sed "s/^  $2: [a-z0-9]*;/  $2: $3;/" "$1" > "$out/$4.m"
    grep -q "^  $2: $3;" "$out/$4.m" || { echo "$4: no constant $2"; status=1; }
}

# MESSAGES
check messages "$here/messages.m" pass

# PIPELINE, DISPATCH AND REPLAY
check pipeline "$here/pipeline.m" pass

# PIPELINE, WRITEBACK BURST
variant "$here/pipeline.m" WRITEBACK_BURST true pipeline_wide
variant "$out/pipeline_wide.m" LOAD_ENTRIES 4 pipeline_deep
variant "$out/pipeline_deep.m" MAX_ENTRIES 4 pipeline_burst
check pipeline_burst "$out/pipeline_burst.m" pass

# EACH FIX TURNED OFF
variant "$here/pipeline.m" FIX_DR1 false pipeline_no_dr1
check pipeline_no_dr1 "$out/pipeline_no_dr1.m" "no entry waits on a wakeup that has passed"

variant "$here/pipeline.m" FIX_DR2 false pipeline_no_dr2
check pipeline_no_dr2 "$out/pipeline_no_dr2.m" "confirmed with its"

variant "$here/pipeline.m" FIX_DR3 false pipeline_no_dr3
check pipeline_no_dr3 "$out/pipeline_no_dr3.m" "confirmed with its"

variant "$here/pipeline.m" FIX_DR3_STAGE false pipeline_no_dr3_stage
check pipeline_no_dr3_stage "$out/pipeline_no_dr3_stage.m" "confirmed with its"

variant "$here/pipeline.m" FIX_DR4 false pipeline_no_dr4
check pipeline_no_dr4 "$out/pipeline_no_dr4.m" "a ready entry holds marked sources"

variant "$here/pipeline.m" FIX_CLEAR_BYPASS false pipeline_no_clear_bypass
check pipeline_no_clear_bypass "$out/pipeline_no_clear_bypass.m" "a ready entry holds marked sources"

variant "$here/pipeline.m" FIX_SWAP_CANCEL false pipeline_no_swap_cancel
check pipeline_no_swap_cancel "$out/pipeline_no_swap_cancel.m" "no entry waits on a wakeup that has passed"

variant "$here/pipeline.m" FIX_STORE_CANCEL false pipeline_no_store_cancel
check pipeline_no_store_cancel "$out/pipeline_no_store_cancel.m" "no entry waits on a wakeup that has passed"

variant "$out/pipeline_burst.m" FIX_WB_SKIP false pipeline_no_wb_skip
check pipeline_no_wb_skip "$out/pipeline_no_wb_skip.m" "writeback buffer overflow"

exit $status
