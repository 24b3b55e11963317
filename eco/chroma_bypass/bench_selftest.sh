#!/bin/bash
# Chroma bypass runs on the patched and the release 1.1 design
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 rtl --design FILE --work DIR"
    echo "       $0 netlist --design FILE --netlist FILE --cells FILE --expect pass|fail --work DIR"
    exit 2
}

fail() {
    echo "eco1 bench selftest: FAIL, $*"
    exit 1
}

mode=${1:-}
[ -n "$mode" ] || usage
shift
design=""
netlist=""
cells=""
expect=""
work=""
while [ $# -gt 0 ]; do
    case $1 in
        --design) design=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --cells) cells=$2; shift 2 ;;
        --expect) expect=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$design" ] && [ -n "$work" ] || usage
[ -f "$design" ] || fail "design file $design is missing (make eco1-src)"

# Read the sources and the new runs from the patched design file
json() {
    python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print($1)" "$design"
}
patched_rtl=$(json '" ".join(design["files"])') || exit 1
release_rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench_files=$(json '" ".join(design["bench"]["files"])') || exit 1
rtl_models=$(ls tb/models/*.v)
ram_models="tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v"
mapfile -t new_runs < <(json '"\n".join(run for run in design["bench"]["plusargs"] if "+cases=" in run)')
[ "${#new_runs[@]}" -gt 0 ] || fail "$design lists no run with +cases="
period_ns=$(json 'design["clocks"][0]["period_ns"]') || exit 1

rm -rf "$work"
mkdir -p "$work"

# Build the patched bench around one design
build() {
    local name=$1
    shift
    echo "eco1 bench selftest: building the patched bench on the $name design"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
            -j 4 --build-jobs 4 --top-module mctf_tb --Mdir "$work/$name" -o bench -Itb \
            "$@" $bench_files > "$work/$name.build.log" 2>&1; then
        tail -20 "$work/$name.build.log"
        fail "bench build on the $name design, see $work/$name.build.log"
    fi
}

# Run one plusargs entry and give its verdict: pass, fail or none
run() {
    local name=$1 plusargs=$2
    local label log verdict
    label=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g')
    log="$work/$name.$label.log"
    # shellcheck disable=SC2086
    timeout 900 "$work/$name/bench" $plusargs +period_ns="$period_ns" > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)

    # A failure counts only when the first one is a compared output pixel or write-back beat
    case "$verdict" in
        "BENCH PASS") echo pass ;;
        "BENCH FAIL"*)
            if grep -m 1 '^BENCH FAIL' "$log" | grep -qE '^BENCH FAIL (m_pix beat [0-9]+ of segment [0-9]+ \(tile|wb\.hex entry)'; then
                echo fail
            else
                echo other
            fi
            ;;
        *) echo none ;;
    esac
    echo "eco1 bench selftest: $name $plusargs: ${verdict:-no verdict} ($log)" >&2
}

failed=0
case $mode in
    rtl)
        build patched $rtl_models $patched_rtl
        build release $rtl_models $release_rtl
        for plusargs in "${new_runs[@]}"; do
            test_name=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')

            # Every new run passes on the patched RTL
            verdict=$(run patched "$plusargs")
            if [ "$verdict" != pass ]; then
                echo "eco1 bench selftest: $test_name does not pass on the patched RTL"
                failed=$((failed + 1))
            fi

            # Release 1.1 ignores bit 2, so it passes the run where the bit has no effect
            # and fails the others
            verdict=$(run release "$plusargs")
            if [ "$test_name" = chroma_ignored ]; then
                expected=pass
            else
                expected=fail
            fi
            if [ "$verdict" != "$expected" ]; then
                echo "eco1 bench selftest: $test_name gives $verdict on the 1.1 RTL, $expected expected"
                failed=$((failed + 1))
            fi
        done
        ;;
    netlist)
        [ -f "$netlist" ] || fail "netlist $netlist is missing"
        [ -f "$cells" ] || fail "cell models $cells are missing"
        [ "$expect" = pass ] || [ "$expect" = fail ] || usage
        build netlist $ram_models "$netlist" "$cells"
        for plusargs in "${new_runs[@]}"; do
            test_name=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')

            # On a release 1.1 netlist the switch run must fail and the run where bit 2
            # has no effect must pass, which shows that the netlist bench works
            expected=$expect
            if [ "$expect" = fail ]; then
                case $test_name in
                    chroma_switch) ;;
                    chroma_ignored) expected=pass ;;
                    *) continue ;;
                esac
            fi
            verdict=$(run netlist "$plusargs")
            if [ "$verdict" != "$expected" ]; then
                echo "eco1 bench selftest: $test_name gives $verdict on $netlist, $expected expected"
                failed=$((failed + 1))
            fi
        done
        ;;
    *)
        usage
        ;;
esac

if [ $failed -ne 0 ]; then
    fail "$failed runs gave another verdict than expected"
fi
echo "eco1 bench selftest: PASS"
