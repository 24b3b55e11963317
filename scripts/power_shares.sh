#!/usr/bin/env bash
# Idle and half-load standard-cell power as shares of full load

set -euo pipefail
self=$(realpath "$0")
cd "$(dirname "$self")/.."

usage() {
  cat <<EOF
usage: $0 simulate --netlist FILE --cells FILE --work DIR [--source DIR]
       $0 measure  --netlist FILE (--spef FILE | --odb FILE) --work DIR [--idle-activity RUN] [--half-limit PCT]
       $0 selftest --netlist FILE (--spef FILE | --odb FILE) --work DIR
EOF
  exit 2
}

fail() {
  echo "power shares: FAIL $*"
  exit 1
}

RUNS="workload half idle"
PERIOD_NS=0.889
IDLE_LIMIT=15
HALF_LIMIT=60
JOBS=4

# Read the options
[ $# -ge 1 ] || usage
step=$1
shift
netlist=""
cells=""
spef=""
odb=""
work=""
source=.
idle_activity=idle
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --cells) cells=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --source) source=$2; shift 2 ;;
    --idle-activity) idle_activity=$2; shift 2 ;;
    --half-limit) HALF_LIMIT=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$netlist" ] && [ -n "$work" ] || usage
[ -f "$netlist" ] || fail "netlist $netlist is missing"
mkdir -p "$work"

# Report a command's wall time and peak memory from its /usr/bin/time log
report_time() {
  local label=$1 log=$2
  local wall peak
  wall=$(sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): //p' "$log")
  peak=$(sed -n 's/.*Maximum resident set size (kbytes): //p' "$log")
  echo "power shares: $label took $wall, peak memory $((${peak:-0} / 1024)) MB"
}

# Build the bench around the netlist and record each run's activity over its window
# The bench and its test cases come from the source folder, the project root unless given.
# The runs start in that folder, since the bench reads its cases from tests/cases there.
simulate() {
  [ -f "$cells" ] || fail "cell models $cells are missing"
  [ -d "$source/tests/cases" ] || fail "no test cases in $source/tests/cases"
  work=$(realpath "$work")
  netlist=$(realpath "$netlist")
  cells=$(realpath "$cells")
  local binary=$work/obj/mctf_activity

  # Build the bench with SAIF recording
  # Most cells carry generated names such as _012345_, which Verilator leaves out of a
  # trace unless --trace-underscore is given.
  echo "power shares: building the bench of $source on $netlist"
  rm -rf "$work/obj"
  if ! /usr/bin/time -v verilator --binary --timing -j $JOBS --trace-saif --trace-underscore --top-module mctf_tb_activity \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      -Mdir "$work/obj" -o mctf_activity \
      "$source/tb/mctf_tb_stream_check.sv" "$source/tb/mctf_tb_dma.sv" "$source/tb/mctf_tb.sv" "$source/tb/mctf_tb_activity.sv" \
      "$netlist" "$cells" "$source/tb/models/fakeram_256x128.v" "$source/tb/models/fakeram_256x64.v" \
      > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    fail "the Verilator build failed, see $work/build.log"
  fi
  report_time "Verilator build" "$work/build.log"

  # Run each test in full, without recording, to check it and find its window
  echo "power shares: running $RUNS in full"
  cd "$source"
  for run in $RUNS; do
    /usr/bin/time -v "$binary" +test=$run +period_ns=$PERIOD_NS > "$work/$run.full.log" 2>&1 &
  done
  wait
  : > "$work/windows.txt"
  for run in $RUNS; do
    local log=$work/$run.full.log
    report_time "$run run" "$log"
    grep -q "^BENCH PASS" "$log" || fail "the $run run did not pass on the netlist, see $log"
    local last_beat end last_tile first second start stop
    read -r last_beat end < <(sed -n 's/^activity: last output beat at cycle \([0-9]*\), run ends at cycle \([0-9]*\)/\1 \2/p' "$log") || true
    [ -n "${end:-}" ] || fail "no end line in $log"

    # Full and half load: whole tile intervals, from the second output tile to the last.
    # Idle: from the last output beat to just before the run ends.
    if [ "$run" = idle ]; then
      start=$last_beat
      stop=$((end - 10))
    else
      last_tile=$(sed -n 's/^activity: tile \([0-9]*\) out at cycle.*/\1/p' "$log" | tail -1)
      start=$(sed -n 's/^activity: tile 1 out at cycle \([0-9]*\)$/\1/p' "$log")
      stop=$(sed -n "s/^activity: tile $last_tile out at cycle \([0-9]*\)$/\1/p" "$log")
      [ -n "$start" ] && [ -n "$stop" ] && [ "$last_tile" -ge 3 ] || fail "too few output tiles in $log"
    fi
    [ "$stop" -gt "$start" ] || fail "empty window for $run ($start to $stop)"
    echo "$run $start $stop" >> "$work/windows.txt"
    echo "power shares: $run window cycles $start to $stop ($((stop - start)) cycles)"
  done

  # Record from time zero to each window's start and to its end
  echo "power shares: recording activity up to each window's start and end"
  rm -f "$work"/*.saif
  while read -r run start stop; do
    echo "$run start $start"
    echo "$run end $stop"
  done < "$work/windows.txt" | xargs -P $JOBS -L 1 sh -c \
    '/usr/bin/time -v "$0" +test=$1 +period_ns='$PERIOD_NS' +activity='"$work"'/$1.$2.saif +stop_cycle=$3 > '"$work"'/$1.$2.log 2>&1' "$binary" || true
  while read -r run start stop; do
    for edge in start end; do
      local log=$work/$run.$edge.log
      local cycle
      cycle=$([ $edge = start ] && echo "$start" || echo "$stop")
      grep -q "^activity: stopped at cycle $cycle," "$log" || fail "the $run run did not stop at cycle $cycle, see $log"
      [ -s "$work/$run.$edge.saif" ] || fail "no activity file from the $run run up to cycle $cycle"
    done
    report_time "$run recording to the window end" "$work/$run.end.log"
    echo "power shares: $run.end.saif is $(du -m "$work/$run.end.saif" | cut -f1) MB"

    # Subtract the activity before the window from the activity up to its end
    python3 - "$work/$run.start.saif" "$work/$run.end.saif" "$work/$run.window.saif" <<'EOF'
import re
import sys

NET = re.compile(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)")


def read(path):
    values = {}
    scopes = []
    duration = None
    timescale = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION "):
                duration = int(text[10:-1])
            elif text.startswith("(TIMESCALE "):
                timescale = text
            elif text.startswith("(INSTANCE "):
                scopes.append(text[10:])
            elif text == "(NET":
                scopes.append(None)
            elif text == ")":
                if scopes:
                    scopes.pop()
            else:
                match = NET.match(line)
                if match:
                    values[("/".join(scope for scope in scopes if scope), match.group(1))] = (
                        int(match.group(3)), int(match.group(4)))
    if duration is None or not values:
        sys.exit(f"power shares: FAIL {path} has no duration or no nets")
    return duration, timescale, values


start_duration, timescale, before = read(sys.argv[1])
end_duration, _, after = read(sys.argv[2])
window = end_duration - start_duration
if window <= 0 or before.keys() != after.keys():
    sys.exit("power shares: FAIL the two recordings of a run do not match")

# Keep the block's scope and below, renamed to the netlist's top
prefix = "mctf_tb_activity/bench/dut"
tree = {}
for (scope, net), (high_after, toggles_after) in after.items():
    if scope != prefix and not scope.startswith(prefix + "/"):
        continue
    high_before, toggles_before = before[(scope, net)]
    high = high_after - high_before
    toggles = toggles_after - toggles_before
    if toggles < 0 or not 0 <= high <= window:
        sys.exit(f"power shares: FAIL {scope}/{net} has negative activity in the window")
    tree.setdefault(scope[len(prefix):].lstrip("/"), []).append((net, high, toggles))

with open(sys.argv[3], "w") as out:
    out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n{timescale}\n(DURATION {window})\n')
    out.write("(INSTANCE mctf\n")
    for scope in sorted(tree):
        if scope:
            out.write(f"(INSTANCE {scope}\n")
        out.write("(NET\n")
        for net, high, toggles in tree[scope]:
            out.write(f"({net} (T0 {window - high}) (T1 {high}) (TC {toggles}))\n")
        out.write(")\n")
        if scope:
            out.write(")\n")
    out.write(")\n)\n")
print(f"power shares: {sys.argv[3]}: {window} time units, {sum(len(nets) for nets in tree.values())} nets and pins")
EOF
  done < "$work/windows.txt"
  echo "power shares: activity of $RUNS written to $work"
}

# Report standard-cell power for each run at SS and compare the shares with their limits
measure() {
  [ -n "$spef" ] || [ -n "$odb" ] || usage
  [ -z "$spef" ] || [ -f "$spef" ] || fail "parasitics $spef are missing"
  [ -z "$odb" ] || [ -f "$odb" ] || fail "database $odb is missing"
  [ -f "$work/windows.txt" ] || fail "no windows in $work, run the simulate step first"

  for run in $RUNS; do
    local activity=$run
    [ "$run" = idle ] && activity=$idle_activity
    [ -s "$work/$activity.window.saif" ] || fail "no window activity for $activity in $work"
    POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_ODB=$odb POWER_SAIF=$work/$activity.window.saif \
      POWER_REPORT=$work/$run.power.rpt \
      openroad -no_init -no_splash -exit scripts/power_shares.tcl > "$work/$run.power.log" 2>&1 &
  done
  wait
  declare -A power
  for run in $RUNS; do
    local report=$work/$run.power.rpt
    [ -s "$report" ] || fail "no power report for $run, see $work/$run.power.log"
    power[$run]=$(sed -n 's/^cell_power_w \([-0-9.eE+]*\)$/\1/p' "$report")
    [ -n "${power[$run]}" ] || fail "no standard-cell power in $report"
    grep '^annotated' "$report" | sed "s/^/power shares: $run /"
  done

  awk -v full="${power[workload]}" -v half="${power[half]}" -v idle="${power[idle]}" \
      -v idle_limit=$IDLE_LIMIT -v half_limit=$HALF_LIMIT '
    function verdict(value, limit) { return value <= limit ? "PASS" : "FAIL" }
    BEGIN {
      if (full <= 0) { print "power shares: FAIL full-load power is not positive"; exit 1 }
      idle_share = 100 * idle / full
      half_share = 100 * half / full
      printf "measure: full_load_power_mw %.3f\n", 1000 * full
      printf "measure: half_load_power_mw %.3f\n", 1000 * half
      printf "measure: idle_power_mw %.3f\n", 1000 * idle
      printf "measure: idle_power_share_pct %.1f (limit %s) %s\n", idle_share, idle_limit, verdict(idle_share, idle_limit)
      printf "measure: half_power_share_pct %.1f (limit %s) %s\n", half_share, half_limit, verdict(half_share, half_limit)
      exit (idle_share <= idle_limit && half_share <= half_limit) ? 0 : 1
    }'
}

# Require a failure from the workload's activity in place of idle, and from a tightened limit
selftest() {
  local output
  echo "power shares self-test: the workload's activity given as the idle run's"
  if output=$("$self" measure --netlist "$netlist" ${spef:+--spef "$spef"} ${odb:+--odb "$odb"} \
      --work "$work" --idle-activity workload 2>&1); then
    echo "$output"
    fail "self-test: the check passed"
  fi
  echo "$output" | grep '^measure:'
  echo "$output" | grep -q '^measure: idle_power_share_pct .* FAIL$' || fail "self-test: no failing idle share"

  echo "power shares self-test: the half-load limit tightened to 1%"
  if output=$("$self" measure --netlist "$netlist" ${spef:+--spef "$spef"} ${odb:+--odb "$odb"} \
      --work "$work" --half-limit 1 2>&1); then
    echo "$output"
    fail "self-test: the check passed"
  fi
  echo "$output" | grep '^measure:'
  echo "$output" | grep -q '^measure: half_power_share_pct .* (limit 1) FAIL$' || fail "self-test: no failing half-load share"
  echo "power shares self-test: PASS, both bad inputs failed"
}

case $step in
  simulate) simulate ;;
  measure) measure ;;
  selftest) selftest ;;
  *) usage ;;
esac
