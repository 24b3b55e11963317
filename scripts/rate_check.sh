#!/bin/bash
# Throughput at each SAD_ELEMS
set -uo pipefail
cd "$(dirname "$0")/.."

RATE_DIR=${RATE_DIR:-build/rate}
LIMIT=400
# Runs that also give the longest hold of an answer beat, "all" for every run of design.json
RATE_RUNS=${RATE_RUNS:-}
sizes=("$@")
if [ ${#sizes[@]} -eq 0 ]; then
    sizes=(8 16 24)
fi
for size in "${sizes[@]}"; do
    if ! [[ $size =~ ^[0-9]+$ ]]; then
        echo "rate: '$size' is not a SAD_ELEMS value"
        exit 1
    fi
done

# Collect the design and bench sources
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 1
mapfile -t run_args < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || exit 1
if [ "$RATE_RUNS" = all ]; then
    RATE_RUNS=$(printf '%s\n' "${run_args[@]}" | sed -n 's/^+test=\([a-z_]*\).*/\1/p' | grep -vx workload | tr '\n' ' ')
fi

failed=0
fail() {
    echo "rate S=$1 out_px_per_kcycle=${2:-none} FAIL: $3"
    failed=1
}

for size in "${sizes[@]}"; do
    dir=$RATE_DIR/$size
    rm -rf "$dir"
    mkdir -p "$dir/rtl" "$dir/tests"
    echo "rate: SAD_ELEMS $size in $dir"

    # Write the workload vectors at this size
    if ! python3 model/gen_cases.py --sad-elems "$size" --out "$dir/cases" workload $RATE_RUNS > "$dir/gen_cases.log" 2>&1; then
        fail "$size" "" "vector generation, see $dir/gen_cases.log"
        continue
    fi
    ln -s ../cases "$dir/tests/cases"

    # Copy the top level with its parameter changed, since the bench overrides none
    sed -E "s/(parameter[[:space:]]+SAD_ELEMS[[:space:]]*=[[:space:]]*)[0-9]+/\1$size/" rtl/mctf.v > "$dir/rtl/mctf.v"
    if ! grep -Eq "parameter[[:space:]]+SAD_ELEMS[[:space:]]*=[[:space:]]*$size\b" "$dir/rtl/mctf.v"; then
        fail "$size" "" "no SAD_ELEMS parameter to set in rtl/mctf.v"
        continue
    fi
    sources=()
    for file in $rtl_files; do
        if [ "$file" = rtl/mctf.v ]; then
            sources+=("$dir/rtl/mctf.v")
        else
            sources+=("$file")
        fi
    done

    # Build the bench
    echo "rate: S=$size building the bench"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
            -j 4 --build-jobs 4 --top-module mctf_tb --Mdir "$dir/obj" -o bench -Itb \
            tb/models/*.v "${sources[@]}" $bench_files > "$dir/build.log" 2>&1; then
        fail "$size" "" "bench build, see $dir/build.log"
        continue
    fi

    # Run the full-load workload where tests/cases holds this size's vectors
    echo "rate: S=$size running +test=workload"
    (cd "$dir" && timeout 900 obj/bench +verilator+seed+1 +test=workload > workload.log 2>&1)
    status=$?
    figure=$(sed -n 's/^FIGURE out_px_per_kcycle \([0-9]*\)$/\1/p' "$dir/workload.log" | tail -1)
    if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$dir/workload.log" || [ -z "$figure" ]; then
        grep -m 3 -E "FAIL|Error" "$dir/workload.log"
        fail "$size" "$figure" "workload run (exit $status), see $dir/workload.log"
        continue
    fi
    if [ "$figure" -lt "$LIMIT" ]; then
        fail "$size" "$figure" "below $LIMIT"
        continue
    fi
    echo "rate S=$size out_px_per_kcycle=$figure"
    wait_figure=$(sed -n 's/^FIGURE s_hist_wait_max \([0-9]*\)$/\1/p' "$dir/workload.log" | tail -1)
    if [ -z "$wait_figure" ]; then
        fail "$size" "$figure" "no s_hist_wait_max figure, see $dir/workload.log"
        continue
    fi
    echo "rate S=$size workload s_hist_wait_max=$wait_figure"

    # Run the other runs with their own settings for the answer hold
    for run in $RATE_RUNS; do
        args=$(printf '%s\n' "${run_args[@]}" | grep -E "^\+test=$run( |\$)" | head -1)
        if [ -z "$args" ]; then
            fail "$size" "$figure" "no run $run in design.json"
            continue
        fi
        echo "rate: S=$size running $args"
        (cd "$dir" && timeout 900 obj/bench +verilator+seed+1 $args > "$run.log" 2>&1)
        status=$?
        wait_figure=$(sed -n 's/^FIGURE s_hist_wait_max \([0-9]*\)$/\1/p' "$dir/$run.log" | tail -1)
        if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$dir/$run.log" || [ -z "$wait_figure" ]; then
            grep -m 3 -E "FAIL|Error" "$dir/$run.log"
            fail "$size" "$figure" "$run run (exit $status), see $dir/$run.log"
            continue
        fi
        echo "rate S=$size $run s_hist_wait_max=$wait_figure"
    done
done

if [ $failed -ne 0 ]; then
    echo "rate: FAIL"
    exit 1
fi
echo "rate: PASS, every size at $LIMIT or more"
