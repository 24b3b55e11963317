#!/bin/bash
# Proofs about mutant survivors
set -uo pipefail

mode=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)

# Gather the proof files, the RTL and the mutated copies in the work folder
rm -rf "$work"
mkdir -p "$work"
cp "$root"/formal/*.sv "$root"/formal/*.v "$root"/formal/*.sby "$work"/
ln -s "$root/rtl" "$work/rtl"
ln -s "$root/tb/models" "$work/models"
if ! "$root/formal/make_mutants.sh" "$root/rtl" "$work/mutants"; then
  echo "formal: FAIL, the mutated copies could not be written"
  exit 1
fi

# Run one task and compare its status with the expected one
passed=0
failed=0
check() {
  local file=$1 task=$2 expected=$3 status
  echo "formal: $file $task, expecting $expected"
  (cd "$work" && sby -f "$file.sby" "$task" > "${file}_$task.out" 2>&1)
  status=$(cut -d' ' -f1 "$work/${file}_$task/status" 2>/dev/null || echo ERROR)
  grep "summary: \(successful\|  failed\)\|DONE" "$work/${file}_$task.out" | sed 's/^/  /'
  if [ "$status" = "$expected" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "formal: $file $task gave $status, not $expected"
  fi
}

case $mode in
  proofs)
    check lvl2_return held_high PASS
    check sched_blend_gate rtl PASS
    check blend_l2_quiet rtl PASS
    check blend_l2_quiet state PASS
    check h0c_grant rtl PASS
    check blend_chroma_finish rtl PASS
    check blend_chroma_finish state PASS
    check blend_chroma_finish cover PASS
    ;;
  selftest)
    check lvl2_return held_low FAIL
    check lvl2_return free_gate FAIL
    check sched_blend_gate early_finish FAIL
    check sched_blend_gate early_start FAIL
    check blend_l2_quiet early_done FAIL
    check blend_l2_quiet level1_done FAIL
    check h0c_grant no_pause FAIL
    check blend_chroma_finish early_done FAIL
    check blend_chroma_finish free_grant FAIL
    ;;
  *)
    echo "usage: run_proofs.sh proofs|selftest WORK" >&2
    exit 2
    ;;
esac

echo "formal: $passed passed, $failed failed"
test $failed -eq 0
