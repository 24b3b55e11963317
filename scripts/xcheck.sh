#!/bin/bash
# Four-state check after reset
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD_SECONDS=600
RUN_SECONDS=1800

usage() {
    echo "usage: scripts/xcheck.sh rtl --work DIR [--design FILE] [--source DIR]"
    echo "       scripts/xcheck.sh netlist --netlist FILE --cells FILE --work DIR [--source DIR]"
    echo "       scripts/xcheck.sh selftest --work DIR"
    exit 1
}

fail() {
    echo "xcheck $mode: FAIL $1"
    exit 1
}

# Read the arguments
mode=${1:-}
[ -n "$mode" ] || usage
shift
work=
netlist=
cells=
design=design.json
source=.
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=${2:-}; shift 2 ;;
        --netlist) netlist=${2:-}; shift 2 ;;
        --cells) cells=${2:-}; shift 2 ;;
        --design) design=${2:-}; shift 2 ;;
        --source) source=${2:-}; shift 2 ;;
        *) usage ;;
    esac
done

# Take the bench and the models from the source folder, the project root unless given.
# The design file lists the RTL from the project root.
BENCH=$source/tb/xcheck_tb.v
MACRO_MODELS=("$source/tb/models/fakeram_256x128.v" "$source/tb/models/fakeram_256x64.v")
GATE_MODEL=$source/tb/models/ICGx1_ASAP7_75t_R.v
case $mode in
    rtl|selftest) [ -n "$work" ] || usage ;;
    netlist) [ -n "$work" ] && [ -n "$netlist" ] && [ -n "$cells" ] || usage ;;
    *) usage ;;
esac

# Install Icarus if it is missing
if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "xcheck $mode: installing iverilog"
    export DEBIAN_FRONTEND=noninteractive
    apt-get update -qq
    apt-get install -y -qq iverilog
fi
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp is not available"
echo "xcheck $mode: $(iverilog -V 2>&1 | head -1)"

# Check the inputs
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "cannot read the RTL file list from $design"
echo "xcheck $mode: RTL from $design, bench from $source"
for file in $BENCH "${MACRO_MODELS[@]}" $GATE_MODEL $rtl_files ${netlist:+"$netlist"} ${cells:+"$cells"}; do
    [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

# Build and run one simulation; the log must end in the bench's verdict
simulate() {
    local label=$1
    shift
    local started=$SECONDS
    echo "xcheck $mode: building the $label with iverilog"
    if ! timeout $BUILD_SECONDS iverilog -g2012 -Wall -Wno-timescale -s xcheck_tb -o "$work/bench.vvp" \
            "$BENCH" "$@" "${MACRO_MODELS[@]}" > "$work/build.log" 2>&1; then
        tail -n 20 "$work/build.log"
        fail "the $label did not build, see $work/build.log"
    fi
    echo "xcheck $mode: build took $((SECONDS - started)) s"

    started=$SECONDS
    echo "xcheck $mode: simulating the $label"
    timeout $RUN_SECONDS vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1
    status=$?
    echo "xcheck $mode: simulation took $((SECONDS - started)) s, exit status $status"
    grep "^xcheck:" "$work/run.log"
    [ $status -eq 124 ] && fail "the simulation ran past $RUN_SECONDS s, see $work/run.log"
    [ $status -eq 0 ] || fail "vvp ended with status $status, see $work/run.log"

    # Require outputs that start unknown, so that an unknown would have been seen
    unknown=$(sed -n 's/^xcheck: \([0-9]*\) of [0-9]* control outputs unknown before the first clock edge$/\1/p' "$work/run.log")
    [ -n "$unknown" ] || fail "no start report in $work/run.log"
    [ "$unknown" -gt 0 ] || fail "every control output was known before the first clock edge, so the run could not see an unknown"
}

case $mode in
    rtl)
        simulate "RTL" $rtl_files $GATE_MODEL
        grep -q "^xcheck: FAIL" "$work/run.log" && fail "see $work/run.log"
        grep -q "^xcheck: PASS" "$work/run.log" || fail "no verdict in $work/run.log"
        echo "xcheck $mode: PASS"
        ;;

    netlist)
        simulate "netlist $netlist" "$netlist" "$cells"
        grep -q "^xcheck: FAIL" "$work/run.log" && fail "see $work/run.log"
        grep -q "^xcheck: PASS" "$work/run.log" || fail "no verdict in $work/run.log"
        echo "xcheck $mode: PASS"
        ;;

    selftest)
        # Remove the reset of m_pix_tvalid in a copy of its source
        original=rtl/mctf_synthesis.v
        copy=$work/mctf_synthesis.v
        awk 'previous ~ /if \(!port_rst_n\) begin/ && $0 ~ /^ *m_pix_tvalid <= 1.b0;$/ { removed++; previous = $0; next }
             { print; previous = $0 }
             END { exit removed == 1 ? 0 : 1 }' "$original" > "$copy" \
            || fail "found no single reset of m_pix_tvalid in $original"
        echo "xcheck $mode: removed the reset of m_pix_tvalid in $copy"
        diff "$original" "$copy"

        sources=()
        for file in $rtl_files; do
            if [ "$file" = "$original" ]; then
                sources+=("$copy")
            else
                sources+=("$file")
            fi
        done
        simulate "RTL without the m_pix_tvalid reset" "${sources[@]}" $GATE_MODEL
        if ! grep -q "^xcheck: FAIL m_pix_tvalid is " "$work/run.log"; then
            echo "xcheck self-test: FAIL, the check did not report m_pix_tvalid"
            exit 1
        fi
        echo "xcheck self-test: PASS, the check failed on m_pix_tvalid as it must"
        ;;
esac
